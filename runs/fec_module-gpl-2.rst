fec_module global placement 2
=============================

The same RTL snapshot as run 1, with the scan controls bounded and supplies
connected after global placement. ``make fec_module-gpl`` passed its checks:

::

   PASS sdc_matches: fec_module_func.sdc read without a message
   PASS unconstrained: check_setup reports nothing
   PASS crossings_bounded: 1260 endpoints between clocks, each under a maximum delay
   PASS macros_legal: u_decode_buffer/g_bank\[0\].u_regfile R0 at 11.232 92.880
   PASS supply_connected: every supply pin is on its net

Time of each step on 6 threads:

==================  ======
step                time
==================  ======
synthesis (Yosys)   3 min 13 s
1_synth             22 s
2_1 to 2_4          1 min 29 s
scan swap           2 s
3_1 to 3_3          4 min 51 s
checks              1 min 20 s
==================  ======

The floorplan gives the receive part 102.8 um and the transmit column 13.8 um,
by cell area. Placement utilization (cells, taps and macros over the core) is
47.6% of 16,376 um2, and the floorplan check passed all 20 items.
