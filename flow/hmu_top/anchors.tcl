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
# path to the port is one buffer long. The skid and queue registers of the
# same bit stand beside it, so that each slice's gated groups stay within
# the slice's 50 um of pins.
set out_x [expr {$core_x + 2.0}]
for {set s 0} {$s < 4} {incr s} {
  set banks {}
  foreach name {out_inverted skid_part g_queue[0].held g_queue[1].held} {
    lappend banks [bus "u_core.u_egress.g_slice\[$s\].$name" 256]
  }
  for {set b 0} {$b < 256} {incr b} {
    set y [pin_y "eg_data\[[expr {256 * $s + $b}]\]"]
    foreach bank $banks {
      anchor [lindex $bank $b] $out_x $y
    }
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

# landing registers
# Each slice's landing registers write the four ways of that slice's column
# and feed its output bank, so they stand in the middle gap between way rows,
# beside the column's pin edge. Plane A's register is above plane B's.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend rams $inst
  }
}
set ram_ys [lsort -real -unique [lmap inst $rams { microns [[$inst getBBox] yMin] }]]
set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
set middle_row [expr {[llength $ram_ys] / 2}]
set gap_bottom [expr {[lindex $ram_ys [expr {$middle_row - 1}]] + $ram_height + 2.0}]
set gap_top [expr {[lindex $ram_ys $middle_row] - 2.0}]
set gap_middle [expr {($gap_bottom + $gap_top) / 2.0}]

for {set s 0} {$s < 4} {incr s} {
  set column {}
  foreach inst $rams {
    if {[string match "*g_slice\\\[$s\\\]*" [string map {\\ {}} [$inst getName]]]} {
      lappend column $inst
    }
  }
  set ram [lindex $column 0]
  set box [$ram getBBox]
  # pins on the west edge, so MY turns them east
  if {[$ram getOrient] eq "MY"} {
    set edge [microns [$box xMax]]
    set centre [expr {$edge - 4.0}]
  } else {
    set edge [microns [$box xMin]]
    set centre [expr {$edge + 4.0}]
  }
  anchor_box [bus "u_core.u_egress.g_slice\[$s\].g_land\[0\].landed" 256] \
    [expr {$centre - 12.0}] $gap_middle [expr {$centre + 12.0}] $gap_top
  anchor_box [bus "u_core.u_egress.g_slice\[$s\].g_land\[1\].landed" 256] \
    [expr {$centre - 12.0}] $gap_bottom [expr {$centre + 12.0}] $gap_middle
}

# merge cell registers
# The cell body passes the merge pipe as two plain register stages on its way
# to the landing registers. They stand in a column east of the array, level
# with the middle way gap, one row of blocks for each slice, so that each
# slice's gated groups stay compact.
set array_east 0
foreach inst $rams {
  set array_east [expr {max($array_east, [microns [[$inst getBBox] xMax]])}]
}
set column_x [expr {$array_east + 4.0}]
set block_w 22.0
set block_h 9.0
for {set s 0} {$s < 4} {incr s} {
  set top [expr {$gap_middle + 2 * $block_h * (2 - $s)}]
  foreach p {0 1} {
    set y0 [expr {$top - ($p + 1) * $block_h}]
    foreach stage {r_part c_part} column {1 0} {
      set x0 [expr {$column_x + $column * ($block_w + 2.0)}]
      anchor_box [bus "u_core.u_merge.g_cell\[$p\].g_slice\[$s\].$stage" 256] \
        $x0 $y0 [expr {$x0 + $block_w}] [expr {$y0 + $block_h}]
    }
  }
}

puts "anchors: [llength [lsort -unique [dict keys $::row_fill]]] rows hold registers placed by the data flow"
