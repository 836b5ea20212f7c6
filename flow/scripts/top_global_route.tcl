# the window cutters' select nets fan out to over a hundred multiplexers on long M2 and M3 wires, where global-route
# estimates read as little as half the slew that extraction gives (195 ps against 377 ps on cutter[6]), so the top's
# nets are repaired once more to a fraction of the limit before detailed routing
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
