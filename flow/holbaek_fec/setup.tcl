# Clock wires are estimated on M5, where the global router puts the tree's
# nets (M2 to M5 on every top so far), not on M7: with M7's estimate the
# tree builder drew leaves that took up to 196.5 ps once routed on the lower
# layers (holbaek_fec global route 6, u_apb/access), and the final tree read
# 112.3 ps of clock slew at TT (holbaek_fec sign-off 1) against 60.
set_wire_rc -clock -layer M5
