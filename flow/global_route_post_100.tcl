# without the stock repair the flow has not estimated the routed parasitics yet, and the design
# repair of the release 1.1 hook needs them
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/global_route_post.tcl
