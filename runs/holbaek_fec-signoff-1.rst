holbaek_fec sign-off 1
======================

The first whole sign-off run of the top, on the final layout of holbaek_fec
detailed route 2 (``runs/holbaek_fec-route-3.rst``) and the partition of
fec_module route 2: ``signoff run signoff/holbaek_fec.toml -j 12 --record``,
90 min (DRC on 265 of the die's 1,323 windows took most of it), with 3-thread
flat checks beside it for its last half hour.

::

   SIGNOFF FAIL holbaek_fec (not signed off): 8 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, sdc; open: size,
   ir, parasitics, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

Eleven of the failed groups (gatesim, equiv, placement, macros, grid,
routing, antenna, power, drc, lvs, corners) failed only on their own pending
rows, written before the top had a layout: everything else in them passed,
and the rows are gone. The misses:

::

   FAIL  rtl          fail registers: 17140 of 19872 registers' next states differ from the RTL
                      fail macros: 1084 of 3184 macro inputs differ from the RTL
                      note: 35 registers of the RTL have no partner: u_reset.partition_pipe[0][1],
                            g_column[3].u_logic.u_tx_frame.issue_address[6], ...
   FAIL  structure    fail unread_input: 20 unread inputs not listed under [[allow]]: apb_pwdata[12], ...
   FAIL  crossings    fail unlisted/func: u_reset.partition_pipe[1][1] (core_clk) to u_apb.u_core_state_sync.stage1 (apb_clk)
                      fail synchroniser/u_reset/shared_pipe*: matches no crossing
   FAIL  sdc          fail input_delay/func: scan_in[0], ...: [0, 0] ns against the mean clock arrival at SS (max above 0)
   OPEN  size         fail cells: 50376 cells (at most 42000), buffers and ties aside
   OPEN  parasitics   fail SS: 2068 of 73352 loaded nets have no or partial parasitics: phy_rx0_data[0], ...
   OPEN  electrical   fail slew/func/SS: 33 pins over; worst g_column[0].u_logic/u_tx_frame/_1802_/Y 0.4262 ns (at most 0.32)
                      fail port_buffers: 2078 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.093351 ns, u_module0/hdr_status[5] to g_column[0].u_logic/u_tx_buffer/g_entry[1].u_gate/u_icg/ENA; 67 endpoints
                      fail hold/func/SS: -0.14354 ns, phy_rx0_data[16] to u_module0/phy_rx_data[16]; 1141 endpoints
                      fail hold/func/FF: -0.11563 ns, phy_rx0_data[16] to u_module0/phy_rx_data[16]; 2421 endpoints
                      fail removal/shift/SS: -0.052755 ns, apb_rst_n to u_reset/u_apb_sync/stage1$_DFF_PN0_/RESETN
   OPEN  clocks       fail port_skew/func/FF/core_clk: 0.097284 ns (at most 0.05); 18 of 2113 port registers over
                      fail slew/func/TT: 112.3 ps (at most 60), g_column[2].u_logic/u_tx_buffer/count[3]$_SDFF_PP0_/CLK
   OPEN  ir           fail drop/VDD: 10.181 % (at most 2.2), 71.3 mV at u_module1 (234.792, 154.797)
                      fail drop/VSS: 8.8459 % (at most 2.2), 61.9 mV at u_module2 (393.336, 154.413)
   OPEN  levels       fail fec_module: build/signoff/fec_module/report.json says FAIL

Passed outright: lock, design, bench (20 of 20), coverage, mutants, goals
(9 cycles a flit, decode latency 27 cycles, replay latency 6), exceptions
and constrained. The figures went to ``runs/signoff.csv`` (setup -93.4 ps,
hold -143.5 ps, 262.9 mW, 740,591 um of wire, 55,209 cells after
synthesis).

What followed:

- structure: ``apb_pwdata[31:12]`` are unread by design (the register map
  has no writable bit above 11); an ``[[allow]]`` entry with that reason.
- crossings: synthesis merged ``u_reset/shared_pipe`` into the equal
  ``u_reset/partition_pipe[1]``; the entry names ``partition_pipe`` now.
- sdc: the functional scan budgets of chains 0 to 15 are 50 ps, which the
  early run passes (25 of 25).
- rtl: the 35 RTL registers without a partner are ones that synthesis
  merged with equal registers; why 17,140 next states differ was not found.
- parasitics: the PHY ports stand on the partition pins without a wire (a
  wire inside the overlap stops the flow's extraction, see the route
  record).
- ir: the top's M8 and M9 straps (1.6 um at 32.4 um) and one source point
  a bump carry the four partitions' 46.9 mW each; the grid needs wider
  straps and bump-sized sources.
- slack and clocks: the tree (``runs/holbaek_fec-cts-3.rst``) and an ECO on
  the routed database.

Own checks on the same layouts
------------------------------

``make clock-skew LEVEL=holbaek_fec STAGE=final`` (sign-off's netlists and
SS parasitics, flat):

::

   FAIL inputs: 2068 drivers whose parasitics miss some loads, first phy_rx0_data[0]
   FAIL insertion: core_clk latest sink 826.4 ps (u_module0/u_decode_buffer/g_bank[0].u_regfile/rclk), limit 600 ps
   FAIL skew: core_clk 239.8 ps after offsets, from g_column[2].u_logic/u_tx_frame/u_ram/u_macro/clk to u_module0/u_decode_buffer/g_bank[0].u_regfile/rclk, limit 100 ps
   PASS insertion: rx_clk0 latest sink 244.4 ps (u_module0/u_decode_buffer/g_bank[3].u_regfile/wclk), limit 350 ps
   PASS skew: rx_clk0 33.0 ps after offsets, ..., limit 80 ps

``make flat-timing`` (both modes, SS and FF, each corner in its own
session):

::

   FAIL setup: func SS: WNS -103.8 ps, TNS -2385.2 ps, 67 endpoints below zero
   FAIL hold: func SS: WNS -543.7 ps, TNS -739267.4 ps, 1615 endpoints below zero
   FAIL hold: func FF: WNS -390.4 ps, TNS -580147.6 ps, 3041 endpoints below zero
   FAIL hold: shift SS: WNS -543.7 ps, TNS -739369.2 ps, 1617 endpoints below zero
   FAIL hold: shift FF: WNS -390.4 ps, TNS -580226.4 ps, 3044 endpoints below zero

The hold misses lie nearly all inside the partitions, on their ``rx_clk``
to ``core_clk`` crossings (``u_dispatch/raw_header``,
``u_dispatch/g_held.held_syndromes``, ``g_solver.u_solver/delta`` and
``theta``, 128 endpoints each per partition): the check reads the top's SDC
alone, not the partition's exceptions for those crossings, so these
figures do not judge the design and the check needs them.

Layout checks and scan shift passed on the final databases (route record).
