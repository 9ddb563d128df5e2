# Clock wires are estimated on M7, where the trunk runs, not at the platform's
# 51 ohm/um average. The router puts the clock nets on M2 to M5, so the
# estimate is low, and the final tree reads slower than the tree step's
# (holbaek_fec sign-off 2). An estimate on M5 was tried (holbaek_fec clock
# tree 5): hold repair after the tree then stopped at -147 ps after 703
# buffers (RSZ-0064), against none left after 12,362 with M7 on the same
# placement (holbaek_fec clock tree 6).
set_wire_rc -clock -layer M7
