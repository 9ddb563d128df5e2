CI flow check 1
===============

``.ci/flow_check.sh`` ran in a copy of the working tree without ``build/``,
with design descriptions written for the run, on 6 threads for the partition
and one for the top's synthesis beside it. It took 787 s:

::

   PASS fec_module-gpl (668 s)
   FAIL check-floorplan (6 s)
   PASS check-gpl-bad (33 s)
   PASS check-floorplan-bad (7 s)
   FAIL holbaek_fec-synth
   FAIL early (73 s)

The floorplan check reported a broken chain:

::

   FAIL chains: chain 1 on core_clk, 1567 flops does not reach scan_out[1]
   FAIL chains: 167 scan flops on no chain

The chain was whole. The check looked for the next scan input at most four
buffers behind a flop's output, and placement had buffered the output of
``u_correct/held_slot[1]`` (a select with a fanout over 100) five deep. The
check now follows up to 16 buffers, and passes on the same database.

The top's synthesis stopped when ORFS read the netlist, because the partition
has no LEF yet (``ORD-2013``), and a black box kept the parameters of its RTL
(``fec_module #(.NUM_SOLVERS(...), .s(...))``), which OpenSTA refused as a
syntax error. A canonicalization hook now strips the parameters of black boxes,
and CI builds only the top's netlist (``make holbaek_fec-netlist``), which is
what the early run of the top reads. The early run of the top failed for want
of its configuration, written since. The partition's early run passed.
