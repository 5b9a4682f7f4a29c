# Register file pins: reached on M4 from the channel only

# The M4 supply bars of fakeregfile_128x64 stop 24 nm behind its pins. A via
# dropped onto a pin from M5 needs an M4 patch of minimum area, which the
# router lays inward across the bar, so M5 and V4 are blocked over a strip
# along each pin edge. The pins are then entered on their own M4 tracks from
# outside the macro. The strips are made after the grid, which keeps its straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(0.1 * $dbu)}]
set margin [expr {round(0.048 * $dbu)}]

set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  foreach layer {M5 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$centre - $half_width}] [expr {[lindex $ys 0] - $margin}] \
      [expr {$centre + $half_width}] [expr {[lindex $ys end] + $margin}]
  }
  incr strips
}
puts "pin access: M5 and V4 kept off the pin edges of $strips register files"
