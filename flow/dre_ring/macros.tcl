source $::env(FLOW_COMMON_DIR)/macros.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# staging macros
# Against the west and east edges just under the band of side pins, pins facing
# the middle, where extraction writes them and the output register reads them.
set staging [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $staging 0]] staging_width staging_height
set staging_top [expr {$core_y1 - 18.0}]
lassign [put_macro [lindex $staging 0] $core_x0 [expr {$staging_top - $staging_height}] MY] x staging_y
put_macro [lindex $staging 1] [expr {$core_x1 - $staging_width}] $staging_y R0

# context macros
# Straight under the staging macros in the same columns, next to the line queue
# that starts their reads.
set contexts [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $contexts 0]] context_width context_height
set context_y [expr {$staging_y - $::macro_step_y - $context_height}]
put_macro [lindex $contexts 0] $core_x0 $context_y MY
put_macro [lindex $contexts 1] [expr {$core_x1 - $context_width}] $context_y R0
