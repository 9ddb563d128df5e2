Flow checks on bad inputs
=========================

Each check of the placed partition was run once on an input made to break it,
from the database of global placement run 2.

``make check-gpl-bad`` writes a copy of the functional SDC without the input
delays of the top-facing ports and without the bound on the holding register,
with one false path to a pin that does not exist, and a copy of the database in
which one macro is moved onto another and left unfixed and one scan flop is
taken off VDD. ``make check-gpl`` on them fails in every section but the first:

::

   FAIL sdc_matches: [WARNING STA-0363] pin 'u_missing/stage1/D' not found.
   FAIL unconstrained: Warning: There are 260 input ports missing set_input_delay.
   FAIL unconstrained: Warning: There are 259 unconstrained endpoints.
   FAIL crossings_bounded: rx_clk to core_clk at g_solver[2].u_solver/... has no maximum delay
   FAIL macros_legal: u_decode_buffer/g_bank\[1\].u_regfile R0 at 11.232 92.880 status PLACED, overlaps u_decode_buffer/g_bank\[0\].u_regfile
   FAIL supply_connected: g_solver\[0\].u_chien_forney/degree_forney_q\[0\]$_DFF_P_/VDD is not on a POWER net

``make check-floorplan-bad`` applies the edit kept with the test cases (a macro
mirrored to MX, another moved 20 um onto rows, ``phy_tx_data[0]`` over the
receive part, one scan input cut) and reads the settings kept beside it, which
route up to M7. The floorplan check fails in each of the five sections that the
edit touches:

::

   FAIL routing_layers: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M7, target M2 to M5
   FAIL macro_orientation: u_decode_buffer/g_bank\[0\].u_regfile MX, pins on the west edge
   FAIL keep_outs: u_decode_buffer/g_bank\[1\].u_regfile: 74 rows within the 3.0 um channel or the 2.0 um halo, ...
   FAIL pin_sides: phy_tx_data[0] at 10.000 142.560, target top edge, transmit part
   FAIL chains: chain 0 on core_clk, 1000 flops does not reach scan_out[0]
   FAIL chains: 734 scan flops on no chain

A missing input is reported under ``inputs`` or ``database`` and stops the
check, and the ORFS session that runs the placement check also exits non-zero
on a Tcl error, which stopped an early version of it. The report reader was
given edited copies of a passing report and a missing file:

=============================  ==========================================================
input                          reader's verdict
=============================  ==========================================================
end line removed               FAIL: the report has no end line, so the check stopped early
a stray line added             FAIL: unparsed line: stray text
one section's line removed     FAIL: section sdc_matches is missing
no report                      FAIL: no report /tmp/none.rpt
=============================  ==========================================================

Each gave exit code 1.
