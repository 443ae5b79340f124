source $::env(FLOW_COMMON_DIR)/macros.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_x0 + $core_x1) / 2}]

# data macros
# Two columns against the west and east edges, from the south edge up. The pins are on
# the west side of the macro, so the west column is mirrored and both face the
# channel in the middle, where the way select and the SEC-DED logic sit.
set data [macros_of fakeram7_64x256]
lassign [macro_size [lindex $data 0]] data_width data_height
set y $core_y0
foreach {west east} $data {
  lassign [put_macro $west $core_x0 $y MY] x placed_y
  put_macro $east [expr {$core_x1 - $data_width}] $placed_y R0
  set y [expr {$placed_y + $data_height + $::macro_step_y - 1e-6}]
}

# tag macros
# A block of two columns back to back under the snoop and control pins: ways 0 and 1
# face west, ways 2 and 3 face east. The block stands 14 um below the north edge to
# leave the pins a band of rows for their port flops.
set tags [macros_of fakeram_32x46]
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_top [expr {$core_y1 - 14.0}]
set tag_x [expr {$core_middle - $tag_width}]
lassign [put_macro [lindex $tags 0] $tag_x [expr {$tag_top - $tag_height}] R0] tag_x tag_upper
lassign [put_macro [lindex $tags 1] $tag_x [expr {$tag_upper - $tag_height - 0.5}] R0] tag_x tag_lower
set tag_east [expr {$tag_x + $tag_width + $::macro_step_x}]
put_macro [lindex $tags 2] $tag_east $tag_upper MY
put_macro [lindex $tags 3] $tag_east $tag_lower MY

# check-bit macro
# Centered under the tag block, above the channel between the data columns, where
# the SEC-DED encoder and decoder sit.
set check [macros_of fakeram7_128x64]
lassign [macro_size [lindex $check 0]] check_width check_height
put_macro [lindex $check 0] [expr {$core_middle - $check_width / 2}] \
  [expr {$tag_lower - 6.0 - $check_height}] R0
