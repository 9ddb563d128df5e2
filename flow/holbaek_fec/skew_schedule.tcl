# planned clock offsets, each {pin-pattern offset_ps reason}; a pattern is
# matched against flat pin names, with * and ? as wildcards
set skew_schedule {}
