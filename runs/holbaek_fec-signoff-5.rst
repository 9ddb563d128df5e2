holbaek_fec sign-off 5 (global route 15 routed)
===============================================

The layout of holbaek_fec global route 15 (variant pb2d: the flow of
f3deaf9, with a buffer on every port, the electrical repair after global
route with its margins, and the register tree's moves) routed and signed
off. A first detailed route on 8 threads was stopped by the kernel (signal
9, out of memory at 18 GB) while make signoff 2's top sign-off ran beside
it; the second, on 10 threads, took 55 min 26 s with 0 violations. Then the
fill, final report and stream, ``make holbaek_fec-edge-eco EDGE_FROM=pb2d``
(no marker to mend), and ``signoff run signoff/holbaek_fec.toml -D
variant=edge -D partition_variant=eco -j 10 --record``, 41 min 51 s:

::

   SIGNOFF FAIL holbaek_fec (not signed off): 25 passed; failed: clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only on its pending row: every one of its 16 items
passed, and the 17th says ``nothing fails under the pending row
holbaek_fec:clocks: remove the row``. The row is removed. The group was not
run again after that.

========================  ===================================  ===================================
item                      sign-off 4                           sign-off 5
========================  ===================================  ===================================
port register skew (SS)   67.2 ps, 15 of 2,113 over            42.4 ps, 0 over (TT 35.3, FF 32.7)
clock slew (TT)           86.9 ps at 1 pin                     45.7 ps, 0 pins over 60 ps
ports without a buffer    9                                    0
slew over 0.32 ns (SS)    30 pins, worst 0.409 ns              4 pins, worst 0.341 ns
setup (SS)                -3.5 ps, 4 endpoints                 -35.4 ps, 24 endpoints; -58.2 ps
                                                               at the output scan_out[15]
hold (SS)                 -117.7 ps (scan_in[3])               +4.0 ps
hold (TT)                 -92.8 ps                             -10.1 ps, 4 endpoints
hold (FF)                 -80.4 ps, 13 endpoints               -29.6 ps, 271 endpoints
IR drop                   1.82% / 1.89%                        1.89% (worst rail)
power                     266.9 mW                             266.8 mW
========================  ===================================  ===================================

Hold at FF misses mostly at the partitions' ``tx_data`` inputs (201 at
``u_module1``, 35 at ``u_module0``), and at ``scan_in[0]`` to ``scan_in[2]``
into ``u_module0``; the flow's repair after global route read -0.4 ps at FF
there with global-route parasitics, so the routed layout and sign-off's
extraction move these paths by up to 30 ps at FF. Setup misses at column
0's ``u_tx_frame`` and at ``u_tx_buffer`` clock gate enables, from
``u_module0/hdr_status[5]``. Neither was read further in this run.

Routing, LVS, DRC, IR drop, power, parasitics, gatesim, equiv, rtl, bench,
coverage, mutants, crossings, sdc, constrained, exceptions, levels and goals
pass. ``--record`` wrote the run's 17 main figures to ``runs/signoff.csv``.
The project's own checks were not run on this layout.
