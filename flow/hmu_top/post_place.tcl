# Anchored registers released, then the scan chains stitched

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
