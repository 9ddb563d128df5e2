holbaek_fec set-back 2
======================

The partitions 2.16 um (eight rows) below the north edge, as in set-back 1,
with each PHY port's buffer placed by script in that band rather than by
the placer. Variant ``setback2``, from the synthesis of holbaek_fec clock
tree 5 (the same RTL and SDC), ``PARTITION_SETBACK=2.16`` with the new
hooks given on the command line, 2 threads to global placement and 6 to
global route, beside the partition's runs.

What the hooks do
-----------------

- ``flow/holbaek_fec/tapcell.tcl``: the platform's taps and row cut, then
  eight rows over each partition's width between its north edge and the
  core's (the row cut leaves none there, since the band is narrower than the
  2 um macro row halo), with the orientation of the stock rows at each
  height and taps at both ends and every 25 um:

  ::

     band: 32 rows and 224 taps above the partitions

- ``flow/holbaek_fec/global_place.tcl`` (``flow/lib/band.tcl``), before
  global placement: a ``BUFx2_ASAP7_75t_R`` on each PHY data port and a
  ``BUFx4_ASAP7_75t_R`` on each ``rx_clk<m>``, in the band row whose first
  free place lies nearest its port, fixed, supplies joined by hand and kept
  from the flow's buffer removal (do-not-touch). The first try left the
  buffers' supply pins unconnected, since ``global_connect`` skips a
  do-not-touch cell (check-gpl: 4,136 supply pins off their nets).

  ::

     band: 2068 PHY port buffers, at most 0.360 um beside their pins

Results
-------

``make holbaek_fec-gpl`` passed its 15 checks. Clock tree 5 on this
placement balanced as on the base one (strip 721.4 ps, partitions 727.8 to
730.2 ps at SS after four delay buffers), setup repair ended at +0.2 ps and
hold repair stopped at -75.4 ps after 305 buffers (RSZ-0064). Global route
had overflow at first and none after three extra iterations:

::

   M2             1456289        363210           24.94%             0 /  0 /  0
   M3             1957838        508473           25.97%             0 /  0 /  0
   Total          8681626       1294298           14.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 891843 um
   [INFO GRT-0014] Routed nets: 78471

With global-route parasitics in a separate session: setup -113.7 ps at SS
(column 1's ``memory_data`` and replay memory write data), hold -59.7 ps at
SS and -92.5 ps at FF; the PHY inputs of partition 0 meet setup with
+27.7 ps and hold with +189 ps at the partition's pins in the flow's view.
Against the base placement's global route 7 (ports on the pins): setup
-76.5 ps, hold -106.3 and -115.2 ps, 884,072 um of wire.

Global route warned 1,001 times that PHY ports lay outside the die: a pin
of 37 dbu centred half its height below the edge was rounded 1 nm past it
(``phy_tx1_data[109]`` at y 209.483 to 209.521 um, die 209.520 um).
``flow/holbaek_fec/pins.tcl`` now moves such a pin down by 1 nm and stops
if a pin still reaches past the edge.

The set-back is the flow's default from here (``PARTITION_SETBACK ?= 2.16``
and the two hooks in ``flow/holbaek_fec/config.mk``).
