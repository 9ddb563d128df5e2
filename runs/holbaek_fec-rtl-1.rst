holbaek_fec RTL comparison 1
============================

holbaek_fec sign-off 1 and 2 failed ``rtl``: 17,140 and 17,145 registers'
next states and 1,084 and 1,080 macro inputs differed from the RTL, and the
check named 35 registers of the RTL without a partner in the netlist
(``u_reset.partition_pipe[0][1]``,
``g_column[3].u_logic.u_tx_frame.issue_address[6]``, and others). Those were
registers that synthesis had merged with an equal one: the reset controller
kept one two-stage pipeline for each of its nine destinations, all fed by
the same synchronizer, and ``issue_address[7:3]`` of each column was
registered from the same bits as ``issue_seq[4:0]``.

Change
------

``hb_reset_ctrl`` now has one pipeline (``reset_pipe``) that drives every
destination, and ``hb_tx_frame`` forms the replay memory's address from
``issue_seq[4:0]`` and a register of the beat alone. The bench passed 20 of
20 runs on the new RTL (``make bench``, 165 s; the same figures, 9 cycles a
flit, decode latency 27, replay latency 6). The crossing entry of the reset
state names ``u_reset/reset_pipe*``.

Check
-----

The top was synthesized again and taken to its floorplan (scan flops
swapped, chains not yet stitched) with ``make holbaek_fec-grt NUM_CORES=6``.
A copy of ``2_floorplan.odb`` as the final database of a variant of its own
went through the comparison alone:

::

   signoff run signoff/holbaek_fec.toml --only rtl -D results=/var/cache/holbaek/rtlcheck -j 3 --out build/signoff/rtl_floorplan

   FAIL  rtl          6 of 7 items passed, 44 s
           fail pending/*: nothing fails under the pending row holbaek_fec:rtl: remove the row
           note: compared only with scan_en = 0, scan_mode = 0

   ports      the same port bits as the RTL
   outputs    2098 of 2098 outputs proved equal to the RTL
   registers  20147 of 20147 registers' next states proved equal to the RTL
   clocks     20147 of 20147 registers' clocks and edges proved equal to the RTL
   resets     20147 of 20147 registers' resets and sets proved equal to the RTL
   macros     3184 of 3184 macro inputs proved equal to the RTL

Every register is proved, with no random runs. The merged copies were the
cause: the registers behind the resets that they drove had no matching
start in the RTL. The pending row is removed. The final netlist of this
synthesis has not been compared yet; the comparison runs in the next whole
sign-off run of the top.
