# planned clock offsets, each {pin-pattern offset_ps reason}; a pattern is
# matched against flat pin names, with * and ? as wildcards
#
# No offset is planned in the partition. The decode buffers' read and write
# clock pins each get a buffer of their own, driven from the net above the
# nearest ungated register's leaf buffer (clock::attach_macros in
# flow/lib/clock.tcl), so that they stand at the leaf level; and the
# solver loops' registers share their gates' trees. The read clocks came
# 50 ps after the partition's registers on the layout of fec_module
# sign-off 6; that is not planned and counts as skew.
set skew_schedule {}
