set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set site_width 0.054
set row_height 0.27
set strip 5.0                                    ;# west and east port register strips
set channel 12.0                                 ;# widest channel between partitions
set column_channel 9.7                           ;# aim of the two column channels, which give
                                                 ;# the engines the width of their third product stage

# PARTITIONS
set engines {}
set transforms {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    svr_bin_engine { lappend engines [$inst getName] }
    svr_transform { lappend transforms [$inst getName] }
  }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 4 || [llength $transforms] != 1} {
  error "floorplan: expected four engines and one transform, found $engines and $transforms"
}
set transform [lindex $transforms 0]

set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set transform_master [[$block findInst $transform] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set transform_width [ord::dbu_to_microns [$transform_master getWidth]]
set transform_height [ord::dbu_to_microns [$transform_master getHeight]]

# Channels are whole sites and rows. place_macro then moves each block by up to
# a track onto the routing grid, so they are aimed 0.2 um under the limit.
set x_channel [expr {floor(($column_channel - 0.2) / $site_width + 1e-6) * $site_width}]
set y_channel [expr {floor(($channel - 0.2) / $row_height + 1e-6) * $row_height}]

set needed_width [expr {2 * $strip + $transform_width + 2 * $x_channel + 2 * $engine_width}]
set needed_height [expr {2 * $engine_height + $y_channel}]
if {$needed_width > $die_ux + 1e-6 || $needed_height > $die_uy + 1e-6 || $transform_height > $die_uy + 1e-6} {
  error "floorplan: partitions need $needed_width x $needed_height um, the die is $die_ux x $die_uy um"
}

# COLUMNS
# The transform and the two engine columns follow each other with one channel
# between each pair. Width left over goes evenly to the west and east strips.
set inner_width [expr {$transform_width + 2 * $x_channel + 2 * $engine_width}]
set transform_x [expr {$core_lx + ceil((($die_ux - $inner_width) / 2 - $core_lx) / $site_width - 1e-6) * $site_width}]
set west_x [expr {$transform_x + $transform_width + $x_channel}]
set east_x [expr {$west_x + $engine_width + $x_channel}]

# ROWS
# The spine channel is centred on the die. The transform is centred too, so
# that its spectrum pins at its mid-height meet the spine.
set middle [expr {$die_uy / 2}]
set spine_low [expr {$core_ly + floor(($middle - $y_channel / 2 - $core_ly) / $row_height + 0.5) * $row_height}]
set spine_high [expr {$spine_low + $y_channel}]
set south_y [expr {$spine_low - $engine_height}]
set transform_y [expr {$core_ly + floor(($middle - $transform_height / 2 - $core_ly) / $row_height + 0.5) * $row_height}]

# PLACEMENT
# Engines 0 and 1 form the north row with their pins facing south onto the spine.
# Engines 2 and 3 are the same block mirrored about x, so their pins face north.
place_macro -macro_name $transform -location [list $transform_x $transform_y] -orientation R0
place_macro -macro_name [lindex $engines 0] -location [list $west_x $spine_high] -orientation R0
place_macro -macro_name [lindex $engines 1] -location [list $east_x $spine_high] -orientation R0
place_macro -macro_name [lindex $engines 2] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [lindex $engines 3] -location [list $east_x $south_y] -orientation MX

# CHECK
# place_macro moves a block onto the routing tracks, so the channels are measured again.
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [box_of $transform] - - transform_ux -
lassign [box_of [lindex $engines 0]] west_lx north_ly west_ux -
lassign [box_of [lindex $engines 1]] east_lx - east_ux -
lassign [box_of [lindex $engines 2]] - - - south_uy
set channels [list \
  "transform to west engines" [expr {$west_lx - $transform_ux}] \
  "middle" [expr {$east_lx - $west_ux}] \
  "spine" [expr {$north_ly - $south_uy}]]
foreach {name width} $channels {
  puts [format "floorplan: %s channel %.3f um" $name $width]
  if {$width > $channel + 1e-6} {
    error "floorplan: the $name channel is $width um wide"
  }
}
puts [format "floorplan: west strip %.3f um, east strip %.3f um" [lindex [box_of $transform] 0] [expr {$die_ux - $east_ux}]]

# PINS
# The pins follow the partitions, so they are placed here rather than before the macros.
source [file join [file dirname [info script]] pins.tcl]
