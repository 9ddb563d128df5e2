fec_module sign-off 1
=====================

The first whole ``signoff run signoff/fec_module.toml`` (12 jobs, about
25 minutes) on the routed partition of the trial outline, before the open
items were listed:

::

   FAIL  slack        43 of 45 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  routing      3 of 8 items passed
   FAIL  ir           0 of 2 items passed

Every other group passed (lock, design, placement, size, structure, grid,
macros, crossings, parasitics, electrical, corners, equiv, rtl, bench,
exceptions, clocks, constrained, sdc, coverage, power, mutants) or did not
apply (frozen, rebuilt, antenna, levels, goals, faults).

- gatesim: every run, on the synthesized and on the final netlist, fails
  when the flops start at ones, with the top's assertion at
  ``hb_rx_deliver.sv:176`` firing in ``g_column[0]``. Not diagnosed yet.
- routing, lvs, drc: the six router markers between neighbouring
  ``tx_data`` pins (fec_module global route 1 to 3, detailed route).
- ir: 1.66% on VDD and 1.71% on VSS (11.6 and 11.9 mV) at
  ``u_decode_buffer/g_bank[0].u_regfile``, against 0.8%.
- slack: setup at SS in func -8.4 ps from ``u_correct/held_slot[1]`` to
  ``skid_data[208]`` (2 endpoints), the slot select fanning out to the
  correction stage, and removal at FF in shift -2.7 ps at the rx reset
  synchronizer.

- record: ``runs/signoff.csv has no row for fec_module``, since the run
  was made without ``--record``.

Each stands as a row in ``signoff/pending``. The run took 24 min 27 s.
