# After global route, before its database is written: the electrical repair
# (slew, capacitance, fanout) with global-route parasitics, and the nets that
# it changed routed again. holbaek_fec sign-off 3 found 35 pins over the
# slew limit at SS. The stock repair after global route, which repairs
# timing as well, stays off (SKIP_INCREMENTAL_REPAIR): its hold repair took
# 7 minutes for 260 of 5,330 endpoints (holbaek_fec clock tree 7, v3r).
estimate_parasitics -global_routing
repair_design
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
