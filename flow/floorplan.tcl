# scan flops
# scan_replace crashes once the power grid exists, so the swap happens here
scan_replace

# macros, pins and blockages
set query $::env(OBJECTS_DIR)/floorplan_query.odb
write_db $query
exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(FLOW_DIR)/floorplan.py place $query \
  $::env(OBJECTS_DIR)/floorplan_place.tcl $::env(OBJECTS_DIR)/floorplan_registers.tcl >@ stdout 2>@ stderr
file delete $query
source $::env(OBJECTS_DIR)/floorplan_place.tcl
