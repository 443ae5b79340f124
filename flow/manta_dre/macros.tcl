source $::env(OBJECTS_DIR)/floorplan/macros.tcl
