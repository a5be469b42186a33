# Timing repair at global routing buffers to the kit's limits alone, and some of its inverters
# came out over 300 fF at sign-off. The same margins as the earlier repairs are applied to its
# result before detailed routing.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
