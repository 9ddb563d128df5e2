fec_module synthesis 1
======================

The first complete partition RTL was synthesized with ORFS at the slow corner
(``CORNER = WC``, LVT first, then RVT and SLVT), hierarchically with every
module kept, an empty adder map and ``SYNTH_ARGS = -noabc``. Clock gates come
from the ``clock_gate`` wrapper as ``ICGx1_ASAP7_75t_R`` (92 of them). The RTL
was a snapshot of the working tree taken during its development, so the counts
will move with it.

Cells by unit at ``NUM_SOLVERS = 4`` (``make fec_module-units``), solver units
summed over their four copies:

==========================  ======  ==========
unit                        cells   area (um2)
==========================  ======  ==========
g_solver.u_chien_forney     13,550  1,723.0
g_solver.u_solver           11,485  1,447.4
u_correct                   9,692   1,464.8
u_tx_encoder                5,890   939.5
u_rx_syndrome               3,385   568.6
u_dispatch                  610     93.5
u_decode_buffer             517     86.5
u_header                    257     34.6
u_rx_slots                  131     18.2
u_rx_reset_sync, top        11      1.3
macros (fakeregfile_64x64)  4       936.3
total                       45,532  7,313.7
==========================  ======  ==========

With ``NUM_SOLVERS = 8`` (``make fec_module-count SOLVERS=8``) the partition
has 70,503 cells, so each solver with its Chien and Forney unit costs about
6,200 cells. Every allowed value is above the estimate of 27,000 cells, and 4
is the nearest. The netlist holds 6,031 flops, 11,689 XNOR2 and 2,703 buffers.

The plan's 118 by 76 um partition would be 84% full at synthesis, so the core
was sized from these figures instead (see the floorplan settings): 116.64 by
140.4 um of core in a 118.8 by 142.56 um partition. The top outline then no
longer fits 170 um of height. This is an open problem for the plan, unless the
RTL shrinks.
