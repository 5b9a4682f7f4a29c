# Gated groups packed, anchored registers released, then the scan chains stitched

# gated register groups
# Timing-driven placement spreads the collection's 256-bit slot and output
# registers behind one clock gate over up to 200 um, and the tree below such
# a gate then runs five or six levels deep. Every such group of 64 or more
# registers whose middle 80% spread over more than 30 um is packed into a box
# at its median here, before legalization. The egress groups are left alone,
# since the landing registers' write wires to four way rows need the spread.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# Whether a box (um) overlaps a macro, a partition or the notch.
proc on_blocks {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    if {$x0 < [microns [$box xMax]] && $x1 > [microns [$box xMin]]
        && $y0 < [microns [$box yMax]] && $y1 > [microns [$box yMin]]} {
      return 1
    }
  }
  return 0
}

set packed 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {![string match {u_core.g_plane*} [string map {\\ {}} [$gate getName]]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set group {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend group $inst
    }
  }
  if {[llength $group] < 64} continue
  set xs [lmap inst $group { microns [lindex [$inst getLocation] 0] }]
  set ys [lmap inst $group { microns [lindex [$inst getLocation] 1] }]
  set spread [expr {max([percentile $xs 0.9] - [percentile $xs 0.1], [percentile $ys 0.9] - [percentile $ys 0.1])}]
  if {$spread <= 30.0} continue
  set width 24.0
  set height [expr {ceil([llength $group] / 8.0) * [microns $::row_height] + 0.3}]
  set x [percentile $xs 0.5]
  set y [percentile $ys 0.5]
  if {[on_blocks [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} continue
  set group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
  anchor_box $group [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]
  incr packed
}
puts "anchors: $packed gated groups packed at their medians"

# Registers that anchors.tcl held through global placement become movable
# again, so that legalization and repair may shift or size them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "anchors: $released registers released"

source [file join [file dirname [info script]] scan_stitch.tcl]
