fec_module placement 1
======================

Detailed placement stopped:

::

   [WARNING DPL-0004] Placed in rows check failed (480).
   [ERROR DPL-0033] detailed placement checks failed.

The 480 cells were the row-end taps next to the macros (4 macros by 120 rows).
The tap step cut the rows 2 um from each macro, and the floorplan then placed a
hard placement blockage 3 um wide over the pin edge, so each row-end tap west
of a macro stood inside a blockage. The blockage was dropped. The tap step now
cuts the rows 3 um (``MACRO_ROWS_HALO_X = MACRO_CHANNEL``) to each side of a
macro, which keeps the pin channel free of cells without a blockage, and the
floorplan check judges the channel by the rows.
