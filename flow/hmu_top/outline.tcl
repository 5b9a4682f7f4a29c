# L outline: the northeast corner belongs to the SerDes PCS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# notch, 0.4 W by 0.45 H, snapped to the site and row grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set notch_x [expr {[$die xMax] - int(round(0.4 * $width / $site_width)) * $site_width}]
set notch_y [expr {[$die yMax] - int(round(0.45 * $height / $row_height)) * $row_height}]
puts "notch: x >= [expr {$notch_x / double($dbu)}] um, y >= [expr {$notch_y / double($dbu)}] um"

# rows
# Rows that reach into the notch are cut back to its vertical edge, less one
# site, so that no cell of ours abuts the PCS.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / $site_width - 1}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

# placement blockage
create_blockage -region [list [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# routing obstructions on every metal
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
}
