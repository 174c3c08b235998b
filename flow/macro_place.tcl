# interface registers at the macro pin edges, held in place through global placement
# the macro placer refuses fixed cells, so they are placed once it has passed
source $::env(OBJECTS_DIR)/floorplan_registers.tcl
