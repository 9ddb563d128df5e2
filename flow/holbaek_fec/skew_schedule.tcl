# planned clock offsets, each {pin-pattern offset_ps reason}; a pattern is
# matched against flat pin names, with * and ? as wildcards
#
# No offset is planned at the top. The replay memories' clock pins are
# driven from two tree levels above the register leaf buffer nearest to them
# (MACRO_CLOCK_LEVELS in flow/holbaek_fec/config.mk) so that they arrive
# with the strip's registers, not ahead of them: on the routed layout of
# clock tree 8 (variant tr) the earliest, column 2's, came at 526.6 ps at SS
# and the strip's earliest register at 530.6 ps. Any spread between them
# counts as skew in the clock check.
set skew_schedule {}
