# Register files: one row across the core, between the link and core sides

# Macro k holds lane k of every entry. Its pins face west (R0), read data at the
# south end of the pin column and write data above, so reads leave toward the SW
# core pins and writes arrive from the NE link pins. Lane 0 stands at the east
# edge, next to its pins, and the gaps west of each macro are the pin channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  dict set macros $lane $inst
}
if {[dict size $macros] != 4} {
  error "expected four register files, found [dict size $macros]"
}

# The read side (cell reader, output bank, registers) has about 40% of the
# logic area, but the read data of lanes 0 to 2 must also pass under the row
# to the west pins, since the macros block every horizontal layer. With 40% of
# the height below the row, global routing ran out of tracks there first, so
# the read side gets half.
set read_share 0.5

# Pins on tracks
# The pins are M4 stubs on the west edge. Each must lie on an M4 track, and the
# via onto it from M5 on an M5 track, or the router finds no access point. The
# macro's corner therefore moves down and left to the first place where its
# first pin meets both track grids and x stays on the site grid.
set tech [[ord::get_db] getTech]
set master [[dict get $macros 0] getMaster]
set pin [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]

# The first value at or below the given one whose pin lands on the track grid
# and which keeps the given step from the base.
proc snap {value pin tracks base step} {
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  for {set v [expr {$base + (($value - $base) / $step) * $step}]} {$v > $base} {set v [expr {$v - $step}]} {
    if {($v + $pin - $origin) % $pitch == 0} {
      return $v
    }
  }
  error "no place on the track grid below $value"
}

set macro_width [$master getWidth]
set macro_height [$master getHeight]
set gap [expr {([$core dx] - 4 * $macro_width) / 4}]
set y [expr {[$core yMin] + int($read_share * ([$core dy] - $macro_height) / $row_height) * $row_height}]
set y [snap $y $pin_y $m4_tracks [$core yMin] 1]
foreach lane [lsort -integer [dict keys $macros]] {
  set inst [dict get $macros $lane]
  set x [expr {[$core xMax] - ($lane + 1) * $macro_width - $lane * $gap}]
  set x [snap $x $pin_x $m5_tracks [$core xMin] $site_width]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts "macro [$inst getName]: lane $lane at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
