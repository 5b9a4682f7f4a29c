# Pins: egress on the west edge, links on the notch edges, the rest on the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

proc bits {name first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# The nearest track of a layer to a place along an edge, in microns. Pins
# off their layer's tracks have no access point for the router.
proc on_track {layer along edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "vertical"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($along * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins alternate between two layers, so that each layer keeps twice the pitch.
proc pin_row {names layers edge fixed start pitch} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % 2}]]
    set along [on_track $layer [expr {$start + $i * $pitch}] $edge]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed]
    }
    incr i
  }
}

set west 0.2
set south 0.2
set notch_west [expr {$notch_x / double($dbu) - 0.2}]
set notch_south [expr {$notch_y / double($dbu) - 0.2}]

# egress, in the mapper's order from north to south
# Packed into 200 um in front of the park buffer's read side, so that the
# eg_ready tree to the output bank stays short.
set egress [concat [bits eg_data 0 511] eg_valid eg_ready [bits eg_data 512 1023]]
set egress_span 200.0
set egress_pitch [expr {$egress_span / ([llength $egress] - 1)}]
set array_bottom [$die yMax]
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
  set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
}
set egress_top [expr {($array_bottom + $array_top) / 2.0 / $dbu + $egress_span / 2.0}]
pin_row $egress {M4 M6} vertical $west $egress_top [expr {-$egress_pitch}]

# links
# Each partition's pins stand in front of it on its notch edge, ordered like its
# own: lanes 2-3 toward its north edge, then clock, reset, up, valid and sop,
# then lanes 0-1 toward its east edge.
proc link_pins {link} {
  return [concat [bits ${link}_data 255 128] ${link}_clk ${link}_rst_n ${link}_up \
    ${link}_valid ${link}_sop [bits ${link}_data 127 0]]
}

foreach {outer inner} {u_lka0 u_lka2 u_lka1 u_lka3} {
  set box [[$block findInst $outer] getBBox]
  set span_top [expr {[$box yMax] / double($dbu) + 6.0}]
  set span_bottom [expr {[$box yMin] / double($dbu) - 6.0}]
  set names [concat [link_pins [string range $outer 2 end]] [link_pins [string range $inner 2 end]]]
  set pitch [expr {($span_top - $span_bottom - 1.0) / [llength $names]}]
  pin_row $names {M4 M6} vertical $notch_west [expr {$span_top - 0.5}] [expr {-$pitch}]
}

foreach {outer inner} {u_lkb1 u_lkb3 u_lkb0 u_lkb2} {
  set box [[$block findInst $outer] getBBox]
  set span_west [expr {[$box xMin] / double($dbu) - 6.0}]
  set span_east [expr {[$box xMax] / double($dbu) + 6.0}]
  set names [concat [link_pins [string range $outer 2 end]] [link_pins [string range $inner 2 end]]]
  set pitch [expr {($span_east - $span_west - 1.0) / [llength $names]}]
  pin_row $names {M5 M7} horizontal $notch_south [expr {$span_west + 0.5}] $pitch
}

# clock, resets and test
# core_clk enters right below the inner corner, where the trunk starts.
set corner [expr {$notch_x / double($dbu)}]
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 $corner horizontal] $south]
place_pin -pin_name core_rst_n -layer M5 -location [list [on_track M5 [expr {$corner - 6.0}] horizontal] $south]
place_pin -pin_name scan_clk -layer M5 -location [list [on_track M5 [expr {$corner + 6.0}] horizontal] $south]
place_pin -pin_name test_mode -layer M5 -location [list [on_track M5 [expr {$corner + 9.0}] horizontal] $south]
place_pin -pin_name scan_en -layer M5 -location [list [on_track M5 [expr {$corner + 12.0}] horizontal] $south]

# register port
set register [concat cfg_clk cfg_rst_n cfg_req cfg_we [bits cfg_addr 0 11] [bits cfg_wdata 0 31] \
  cfg_ack [bits cfg_rdata 0 31]]
set register_start [expr {$corner - 20.0 - [llength $register]}]
pin_row $register {M5 M7} horizontal $south $register_start 1.0

# scan chains
# Plane A's chains (0 to 15) come in west of the register port, under plane A.
# Each plane B partition's four chains come in right below its own scan pins,
# those of the inner row 10 um west of the outer row's, and the top's own (32
# to 39) east of core_clk, so that no chain crosses the die to reach its
# partition.
proc chain_pins {first last} {
  set names {}
  foreach in [bits scan_in $first $last] out [bits scan_out $first $last] {
    lappend names $in $out
  }
  return $names
}
set plane_a [chain_pins 0 15]
pin_row $plane_a {M5 M7} horizontal $south [expr {$register_start - 10.0 - [llength $plane_a]}] 1.0
foreach link {lkb0 lkb1 lkb2 lkb3} k {4 5 6 7} inner {1 1 0 0} {
  set scan_pin [[$block findInst u_$link] findITerm {scan_in[0]}]
  set x [expr {[lindex [$scan_pin getAvgXY] 1] / double($dbu)}]
  set names [chain_pins [expr {4 * $k}] [expr {4 * $k + 3}]]
  pin_row $names {M5 M7} horizontal $south [expr {$x - 4.0 - 10.0 * $inner}] 1.0
}
pin_row [chain_pins 32 39] {M5 M7} horizontal $south [expr {$corner + 18.0}] 1.0
