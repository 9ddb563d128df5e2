# After detailed routing, before the stock flow's check that every net is
# routed. The PHY ports stand on the partitions' own pins, so their 2,068
# nets (phy_*, rx_clk<m>) join a port and a pin whose shapes overlap and get
# no wire. The first complete detailed route of the top (holbaek_fec global
# route 4, 2 h 15 min) stopped at that check with "Design has unrouted
# nets" and wrote no database. The database is written here first, and the
# nets that the check counts are listed.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
design_is_routed -verbose
