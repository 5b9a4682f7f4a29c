# Both modes, and M6 held back in the array's east pin channel

source [file join [file dirname [info script]] modes.tcl]

# The wires of slices 2 and 3 cross the east column on M6 and drop to their
# pins in the channel between the columns, where detailed routing left
# spacing faults on M6 among the vias down to the pins. Global routing is
# given half of M6 there, so that passing wires take the way gaps instead.
set block [ord::get_db_block]
set west_edge ""
set east_edge ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.u_park\.g_way\[0\]\.g_slice\[2\]\.} $name]} {
    set west_edge [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
  if {[regexp {^u_core\.u_park\.g_way\[3\]\.g_slice\[3\]\.} $name]} {
    set east_edge [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
if {$west_edge eq "" || $east_edge eq ""} {
  error "grt: no macros of slices 2 and 3"
}
set_global_routing_region_adjustment [list $west_edge $bottom $east_edge $top] -layer M6 -adjustment 0.5
puts [format "grt: M6 at half capacity in the east pin channel, x = %.1f to %.1f um" $west_edge $east_edge]
