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
# logic area in synthesis, so it gets that share of the height below the row.
set read_share 0.4

set macro_width [[[dict get $macros 0] getMaster] getWidth]
set macro_height [[[dict get $macros 0] getMaster] getHeight]
set gap [expr {([$core dx] - 4 * $macro_width) / 4}]
set y [expr {[$core yMin] + int($read_share * ([$core dy] - $macro_height) / $row_height) * $row_height}]
foreach lane [lsort -integer [dict keys $macros]] {
  set inst [dict get $macros $lane]
  set x [expr {[$core xMax] - ($lane + 1) * $macro_width - $lane * $gap}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts "macro [$inst getName]: lane $lane at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
