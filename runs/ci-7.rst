CI with the new top grid
========================

A fresh clone of commit e1f065e (the partition's macro clock buffers on the
M5 straps and its PHY input hold counted from the rx_clk edge, the top's new
grid, bump map and grid ECO, flat timing with the partition's crossing
exceptions), run as CI runs it (``.ci/run`` with an empty HOME), in
27 min 29 s. The partition's detailed route ran beside it on 8 threads.

::

   PASS fec_module-gpl (767 s)
   PASS xcheck-top (155 s)
   PASS signoff-holbaek_fec (1514 s)
   PASS signoff-fec_module (1447 s)
   function check took 1649 s
   ci: 16 passed, 0 failed
