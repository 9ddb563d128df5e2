holbaek_fec sign-off 4
======================

The top built from synthesis with the flow of holbaek_fec clock tree 7 and
the repair after global route (global routes 10 and 11, commit a6f40a2),
detailed route on 10 threads (``make holbaek_fec-final NUM_CORES=10``:
1 h 6 min 35 s, 0 violations), the edge ECO with no marker to mend
(``make holbaek_fec-edge-eco``, commit 2cfd1f7, 5 min 45 s with its report
and stream), and the partition of fec_module sign-off 6 (variant ``eco``).
The pending rows of routing, LVS, DRC and IR drop were taken out first.

::

   signoff run signoff/holbaek_fec.toml -D variant=edge -D partition_variant=eco -j 12 --record
   SIGNOFF OPEN holbaek_fec (not signed off): 25 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   real    46m8.023s

=====================  =======================================  ==========================================
group                  sign-off 3                               sign-off 4
=====================  =======================================  ==========================================
routing                fail: 42 shorts (band's first row)       pass, 0 router violations
lvs                    fail: VSS to three PHY data ports        pass
drc                    fail: one M3.S.6 marker                  pass (265 of 1,323 windows)
ir                     fail: VSS 13.87% in the band             pass: VDD 1.82%, VSS 1.89% (limit 2.2%)
setup, func SS         -63.4 ps, 296 endpoints, -5.30 ns        -3.5 ps, 4 endpoints, -8.5 ps in all
hold, SS               -116.0 ps                                -117.7 ps, 1 endpoint (``scan_in[3]``)
hold, FF               -79.5 ps, 1,050 endpoints                -80.4 ps, 13 endpoints, -114.4 ps in all
port skew, core_clk    107.9 ps, 33 of 2,113 registers          67.8 ps at FF, 15 of 2,113 (limit 50 ps)
clock slew, TT         82.3 ps at 4 pins                        86.9 ps at 1 pin (limit 60 ps)
slew, SS               35 pins, worst 0.396 ns                  30 pins, worst 0.409 ns (limit 0.32 ns)
ports without buffer   10                                       9
cells                  50,241                                   50,241 (bar 42,000)
power, TT              267.1 mW                                 266.9 mW
=====================  =======================================  ==========================================

Every other group passed as in sign-off 3: rtl (20,147 of 20,147
registers), equiv, bench (20 of 20), coverage (99.75% lines, 99.71%
branches), mutants (30 of 30; control 18 of 20), gatesim, crossings, grid,
parasitics, sdc, constrained, exceptions, levels and goals.

The misses:

- Setup: ``u_module2/hdr_status[5]`` to the clock gate enable of column 2's
  transmit buffer entry 8 (-3.5 ps), and three more endpoints.
- Hold: ``scan_in[3]`` straight to ``u_module0/scan_in[3]``. Sign-off counts
  that input from the ideal ``rx_clk0`` edge (``rx_clk0`` has no register at
  the top), and the partition's view asks 60.8 ps of hold after its pin
  clock at 61 ps; the flow counted it from the partition's pin and inner
  arrival and saw +68 ps, so no delay was added. At FF 12 more endpoints
  miss, by 34 ps in all.
- Port skew: ``g_column[0].u_logic/u_rx_deliver/adp_rx_valid`` at 691.8 ps
  against the port registers' mean of 624.6 ps at SS.
- Clock slew: one pin, ``g_column[3].u_logic/u_link/event_uncorrectable``.
- Electrical: 30 pins over the slew limit at SS (worst
  ``g_column[2].u_logic/u_tx_frame/_1754_/Y``), and 9 ports that meet logic
  without a buffer (``adp_rx1_ready`` to ``adp_rx3_ready``, ``rx_rst0_n``,
  ``scan_in[3]`` and four more).
- Size: 50,241 cells against the bar of 42,000.

Figures written to ``runs/signoff.csv`` by ``--record``; clock latency
624.6 ps (the port registers' mean at SS), clock skew 135.4 ps across the
top's own sinks.

Own checks
----------

``bash flow/scripts/own_checks.sh`` after the run (48 min 35 s, beside a CI
run): 6 passed, 3 open, 0 failed.

::

   OPEN fec_module_layout (5 s): utilization 56.56% (the row of fec_module sign-off 6)
   PASS holbaek_fec_layout (7 s): hold buffers 8.411% of the cell area (14,965 BUFx2), 0.00% SLVT, channels 10.368 um
   PASS fec_module_scan_shift (37 s)
   PASS holbaek_fec_scan_shift (178 s)
   PASS fec_module_clock_skew (33 s)
   OPEN holbaek_fec_clock_skew (474 s): core_clk 451.3 to 744.4 ps (mean 673.0), skew 165.7 ps after offsets; rx_clk<m> 307.3 ps, 26.5 ps
   OPEN flat_timing (2106 s): setup -20.9 ps at SS in func (204 endpoints); hold +18.7 ps at SS, -14.8 ps at FF in both modes (211 endpoints)
   PASS fec_module_xcheck (13 s)
   PASS holbaek_fec_xcheck (62 s)

Against sign-off 3: flat insertion 744.4 ps and skew 165.7 ps (were 812.7
and 232.4 ps), flat setup -20.9 ps (was -67.4 ps), flat hold at FF
-14.8 ps (was -48.3 ps), hold-buffer area 8.41% (was 8.74%).
