holbaek_fec global route 9 (band rows mended)
=============================================

The top built again from synthesis with the band's rows in its six inner
row heights and the flow's timing of the ``core_rst_n`` removal
(``make holbaek_fec-final NUM_CORES=10``, started after sign-off 3):

::

   band: 24 rows and 168 taps above the partitions
   band: 2068 PHY port buffers, at most 0.378 um beside their pins
   clock: balance 4: strip registers 643.0 ps, partition registers 644.4 644.0 643.4 642.9 ps, gap 0.7 ps

Setup repair after the tree ended at -42.1 ps (three endpoints, the last
``u_module0/core_srst_n``). Hold repair stopped with 12,595 buffers at
-71.0 ps on the ``core_rst_n`` removal at ``u_reset/u_core_sync/stage1``
(RSZ-0064, -178 ps in all), which the flow now times. Tree 6, on the
placement before the band's mend (4 threads, without that timing), had
ended at its margin with 12,362 buffers.

Global route 9 had no overflow (M2 25.38%). With global-route parasitics
in a separate session: setup -93.1 ps at SS (column 1's replay memory
``wd_in``), hold -30.1 ps at SS and -110.2 ps at FF (``u_reset/reset_pipe[0]``
-73.4 ps, ``u_rx_deliver`` pointers -69.2 ps), against -98.5, -6.7 and
-37.3 ps for global route 8. Detailed route started from here, and the
session ended with it in progress.
