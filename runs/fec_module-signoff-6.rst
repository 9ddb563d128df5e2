fec_module rebuild and sign-off 6
=================================

The partition rebuilt from the committed files on a new machine, with an
empty build folder: ``make fec_module-final NUM_CORES=8`` (about 52 min from
synthesis to the final report; detailed route 39 min, clean after its last
pass), ``make fec_module-eco NUM_CORES=8``, the views from the ECO's final
database and SPEF, then ``signoff run signoff/fec_module.toml -D variant=eco
-j 4 --record`` (32 min 29 s, beside the top's flow):

::

   SIGNOFF PASS fec_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rebuild gave the layout of fec_module route 3 again: the ECO mended the
same 15 endpoints with the same 32 swaps, and every figure in
``runs/signoff.csv`` is unchanged (setup +15.5 ps, hold +0.9 ps, 47.62 mW,
7,734.18 um2 of cells, 301,574 um of wire, 46,798 cells after synthesis).
The views read the same mean clock arrivals inside the partition: core_clk
246.5 ps at SS and 156.8 ps at FF, rx_clk 204.6 and 131.8 ps.

The own layout check on the final database reads the same 56.56%
utilization (over the 52 to 56% window, pending as before), 0% SLVT and
6,257 hold buffers (5.90% of the cell area).
