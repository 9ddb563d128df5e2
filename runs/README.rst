Flow runs
=========

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, from placement parasitics and ideal clocks unless a record says
otherwise. No run has reached the clock tree or routing, so no DRC count is
known yet (n/a).

==========================  ============  ========  =========  ========  ========  ===  =========  ==========================
run                         stage         WNS (ps)  TNS (ps)   hold      overflow  DRC  area um2   record
==========================  ============  ========  =========  ========  ========  ===  =========  ==========================
fec_module synthesis 1      synthesis     n/a       n/a        n/a       n/a       n/a  7,314      fec_module-synth-1.rst
fec_module gpl 1            3_3 gpl       n/a       n/a        n/a       n/a       n/a  7,893      fec_module-gpl-1.rst
fec_module gpl 2            3_3 gpl       n/a       n/a        n/a       n/a       n/a  7,893      fec_module-gpl-2.rst
fec_module place 1          3_5 failed    n/a       n/a        n/a       n/a       n/a  n/a        fec_module-place-1.rst
fec_module place 2          3_5 placed    -14.7     -1,822     -8.6 FF   1.24      n/a  7,792      fec_module-place-2.rst
fec_module place 3          3_5 placed    +87.2     0          -6.1 FF   1.32      n/a  7,796      fec_module-place-3.rst
fec_module early 1          --early       n/a       n/a        n/a       n/a       n/a  n/a        fec_module-early-1.rst
checks on bad inputs        checks        n/a       n/a        n/a       n/a       n/a  n/a        checks-bad-inputs.rst
holbaek_fec gpl 1           3_3 gpl       n/a       n/a        n/a       n/a       n/a  n/a        holbaek_fec-gpl-1.rst
holbaek_fec place 1         3_5 placed    -182.3    -145,167   -10.2 FF  1.29      n/a  90,125     holbaek_fec-place-1.rst
CI flow check 1             3_3 gpl       n/a       n/a        n/a       n/a       n/a  n/a        ci-1.rst
CI flow check 2             3_3 gpl       n/a       n/a        n/a       n/a       n/a  n/a        ci-2.rst
==========================  ============  ========  =========  ========  ========  ===  =========  ==========================

The WNS and TNS of fec_module place 2 and holbaek_fec place 1 are all
scan-enable pins under a bound that the flow alone sets. Their worst paths from
registers have +184.9 ps and +36.0 ps. The area of holbaek_fec includes its
partitions and replay memories. Areas are of cells
and macros, without taps. Overflow is the global placer's estimate of routing
congestion at the end of its routability passes (1.0 is full). At 1.24, with
5.9% of its tiles over capacity, it could not reach its target, so the
partition is likely to be hard to route on M2 to M5.
