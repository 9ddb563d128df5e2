# planned clock offsets, each {pin-pattern offset_ps reason}; a pattern is
# matched against flat pin names, with * and ? as wildcards
#
# No offset is planned in the partition. The decode buffers' read and write
# clock pins each get a buffer of their own, driven from the net above the
# ungated registers' leaf buffer nearest to the pin (clock::attach_macros
# in flow/lib/clock.tcl), so that they stand at the leaf level; and the
# solver loops' registers share their gates' trees. Any spread between the
# read clocks and the registers is not planned and counts as skew.
set skew_schedule {}
