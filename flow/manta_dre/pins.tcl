# The floorplan is computed in Python from a snapshot of this database, which already
# holds the partitions, the ports and the routing tracks. Its plan places the pins here
# and the partitions at the macro placement step.
set snapshot $::env(OBJECTS_DIR)/floorplan_start.odb
set plan $::env(OBJECTS_DIR)/floorplan
write_db $snapshot
exec openroad -python -exit -no_splash $::env(DESIGN_DIR)/floorplan.py $snapshot $plan >@ stdout 2>@ stderr
source $plan/pins.tcl
