fec_module PHY inputs 2 (late budget of 390 ps, global route)
=============================================================

A trial of the remedy that fec_module PHY inputs 1 and the flat timing of
make signoff 3 point to: the partition's PHY receive inputs given a late
budget of 390 ps at its pins in the flow, in place of the specification's
350 ps, so that the top's port buffer (34.7 ps at SS) and the derate on its
rx_clk port buffer fit inside it. Sign-off's mode kept 350 ps. The change,
in a scratch clone of 8245408 (``/var/cache/holbaek/phy390``, not
committed), was one line of ``flow/sdc/fec_module_func.sdc``:

::

   set_input_delay {*}$rx -max [expr {[info exists ::env(SIGNOFF_MODE)] ? 350 : 390}] $phy_in

The partition was built from synthesis through global route with ``make
fec_module-grt NUM_CORES=4`` (12 min 56 s, beside CI). Its global route's
repair (``5_1_grt.log``), against that of make signoff 3 at 350 ps on 8
threads:

=================================  =====================  =====================
figure                             350 ps (make signoff   390 ps (this run)
                                   3)
=================================  =====================  =====================
setup endpoints before the repair  75                     238
worst setup before the repair      -79.2 ps               -61.4 ps
buffers removed, cells resized     90, 29                 245, 210 (140 Vt)
worst setup after the repair       +0.1 ps                +0.2 ps
hold endpoints, buffers inserted   157, 157               176, 152
worst hold after the repair        +8.0 ps (margin met)   +1.7 ps (RSZ-0064,
                                                          margin of 8 ps not
                                                          met)
=================================  =====================  =====================

Every worst endpoint of both runs is a ``u_rx_syndrome/beat_data``
register. With 40 ps more of late budget the repair still meets setup, by
taking out hold buffers and swapping Vt, but the inputs' window between the
late budget and the early one (which counts from the rx_clk edge at the
pin) is then too narrow for the flow's 8 ps hold margin at FF: the last
endpoint keeps 1.7 ps. So the late budget alone does not close the flat
miss with margin. Narrowing the early side too, by a shorter rx tree in the
partition (its rx_clk reaches its registers after 260 ps on average at SS,
which the hold buffers must add to every PHY input), is the remedy that
would widen the window. Neither a detailed route nor a sign-off was run on
this trial, and no top was built on it.
