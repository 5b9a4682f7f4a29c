# Registers placed by the data flow before global placement

# The registers placed here are FIRM, so global placement keeps them and
# gathers the logic between them along the paths. post_place.tcl makes them
# movable again for legalization and repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Registers by name, without the escapes and the synthesis suffix
set ::registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  dict set ::registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "anchors: no register $name"
  }
  return [dict get $::registers $name]
}

proc bus {name width} {
  set insts {}
  for {set i 0} {$i < $width} {incr i} {
    lappend insts [register "$name\[$i\]"]
  }
  return $insts
}

# row grid
set ::anchor_dbu $dbu
set first_row [lindex [$block getRows] 0]
set ::site_width [[$first_row getSite] getWidth]
set ::row_height [[$first_row getSite] getHeight]
set ::row_origin [lindex [$first_row getOrigin] 1]
set ::row_orients {}
foreach row [$block getRows] {
  dict set ::row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set ::row_fill {}

# Puts an instance in the row nearest to y (um), right of x (um) and right of
# what this script already put in that row. Overlaps with taps are left to
# detailed placement.
proc anchor {inst x y} {
  set row [expr {round(($y * $::anchor_dbu - $::row_origin) / double($::row_height))}]
  set row_y [expr {$::row_origin + $row * $::row_height}]
  set left [expr {int(ceil($x * $::anchor_dbu / double($::site_width))) * $::site_width}]
  if {[dict exists $::row_fill $row_y]} {
    set left [expr {max($left, [dict get $::row_fill $row_y])}]
  }
  set orient R0
  if {[dict exists $::row_orients $row_y]} {
    set orient [dict get $::row_orients $row_y]
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  set width [[$inst getMaster] getWidth]
  dict set ::row_fill $row_y [expr {$left + 2 * $width}]
}

# Fills a box (um) row by row from the top, leaving a flop's width free
# after each flop for the logic around it.
proc anchor_box {insts x0 y0 x1 y1} {
  set x $x0
  set y [expr {$y1 - [microns $::row_height]}]
  foreach inst $insts {
    set width [microns [[$inst getMaster] getWidth]]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y - [microns $::row_height]}]
    }
    if {$y < $y0} {
      error "anchors: box $x0 $y0 $x1 $y1 too small"
    }
    anchor $inst $x $y
    set x [expr {$x + 2 * $width}]
  }
}

proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set core_x [microns [$core xMin]]

# egress output bank
# Each output register stands by its own pin, in the mapper's order, so the
# path to the port is one buffer long. The skid and queue registers are left
# to placement: put beside the output registers as well, they drew the read
# and queue wires of every slice into the 200 um of the pins, and the placed
# top's global route went from 36,000 to 166,000 tracks over capacity.
set out_x [expr {$core_x + 2.0}]
for {set s 0} {$s < 4} {incr s} {
  set bank [bus "u_core.u_egress.g_slice\[$s\].out_inverted" 256]
  for {set b 0} {$b < 256} {incr b} {
    anchor [lindex $bank $b] $out_x [pin_y "eg_data\[[expr {256 * $s + $b}]\]"]
  }
}
anchor [register u_core.u_egress.eg_valid] $out_x [pin_y eg_valid]

# egress control
# The count and the hold take eg_ready in their own cycle, so they stand near
# its pin, a little toward the merge core and the park buffer, which read
# them too. Each slice's copies select for the whole slice and stand at the
# middle of that slice's pins.
set ready_y [pin_y eg_ready]
set control {}
foreach name {count[0] count[1] count[2] hold drain_pending queued[0] queued[1] older skid_valid} {
  lappend control [register "u_core.u_egress.$name"]
}
anchor_box $control [expr {$core_x + 34.0}] [expr {$ready_y - 1.5}] [expr {$core_x + 42.0}] [expr {$ready_y + 1.5}]

for {set s 0} {$s < 4} {incr s} {
  set middle [expr {([pin_y "eg_data\[[expr {256 * $s}]\]"] + [pin_y "eg_data\[[expr {256 * $s + 255}]\]"]) / 2.0}]
  set copies {}
  foreach name {hold_copy drain_copy low_copy queued_copy[0] queued_copy[1] older_copy skid_copy valid_copy} {
    lappend copies [register "u_core.u_egress.g_slice\[$s\].$name"]
  }
  anchor_box $copies [expr {$core_x + 22.0}] [expr {$middle - 1.5}] [expr {$core_x + 30.0}] [expr {$middle + 1.5}]
}

puts "anchors: [llength [lsort -unique [dict keys $::row_fill]]] rows hold registers placed by the data flow"
