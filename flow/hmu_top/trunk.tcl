# core_clk trunk: root mux at the port, regional gates and ungated taps at
# their places, and a buffered tree between them on M6 and M7

set block [ord::get_db_block]
set clock_cells {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Names are matched without the escapes that the database keeps before brackets.
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_inst {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Puts a cell on the nearest row to {x y} in microns, counting the distance
# along x to a row that ends short of x; the legalizer settles it later.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set distance [expr {$dx + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# The cells between a gate's enable register and its enable pin: those within
# three levels before the pin that the register reaches.
proc enable_cone {gate register} {
  set behind {}
  set frontier [list [driver_of [$gate findITerm ENA]]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach inst $frontier {
      if {$inst eq "" || $inst eq $register || $inst in $behind} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      lappend behind $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [driver_of $input]
        }
      }
    }
    set frontier $next
  }
  set reached {}
  set frontier [list $register]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {$cell in $behind && $cell ni $reached} {
            lappend reached $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

# Moves a point out of macros and the notch to the nearest free edge.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set margin 3.0
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    set x0 [expr {[microns [$box xMin]] - $margin}]
    set y0 [expr {[microns [$box yMin]] - $margin}]
    set x1 [expr {[microns [$box xMax]] + $margin}]
    set y1 [expr {[microns [$box yMax]] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  list $x $y
}

# root mux
# It stands at the core_clk pin, with its select inverters beside it. It is
# an SLVT cell like the trunk buffers, which takes 25 ps off every tap against
# the RVT mux of synthesis.
set root_mux [find_inst {u_clocks\.u_mux_core\.u_mux$}]
$root_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$port_pin getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]
place_near $root_mux $port_x [expr {$port_y + 2.0}]
lappend clock_cells $root_mux
foreach inst [find_insts {u_clocks\.u_mux_core\.u_select}] {
  place_near $inst [expr {$port_x + 3.0}] [expr {$port_y + 2.0}]
  lappend clock_cells $inst
}
set root_net [[$root_mux findITerm Y] getNet]
set root_x $port_x
set root_y $port_y

# scan_clk
# It reaches only the root mux. Placement left a chain of repair buffers on it
# from wherever the mux stood then, so the chain is taken out, and the port
# buffer drives the mux's scan input from beside the pin.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_buffer ""
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_buffer [$iterm getInst]
  }
}
if {$scan_buffer eq "" || ![string match BUF* [[$scan_buffer getMaster] getName]]} {
  error "scan_clk has no port buffer"
}
set scan_pin [$root_mux findITerm B1]
$scan_pin disconnect
set scan_net [[$scan_buffer findITerm Y] getNet]
set chain {}
set nets [list $scan_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan_clk reaches [$inst getName] besides the root mux"
    }
    lappend chain $inst
    lappend nets [[$inst findITerm Y] getNet]
  }
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
$scan_pin connect $scan_net
$scan_buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
place_near $scan_buffer [expr {([microns [$scan_box xMin]] + $port_x) / 2.0}] [expr {$port_y + 2.0}]
lappend clock_cells $scan_buffer
puts "trunk: [llength $chain] repair cells taken off scan_clk"

# link clock muxes
# Each stands just outside its partition's lnk_clk pin, so that the link clock
# meets the partition within its 60 ps. They and the cfg_clk mux are SLVT
# cells too, since in shift mode each adds its delay to a trunk tap.
foreach partition [find_insts {^u_lk[ab][0-3]$}] {
  set link [string range [$partition getName] 2 end]
  lassign [pin_centre [$partition findITerm lnk_clk]] x y
  set box [$partition getBBox]
  if {$x > [microns [$box xMax]] - 1.0} {
    set x [expr {$x + 3.0}]
  } else {
    set y [expr {$y + 3.0}]
  }
  foreach inst [find_insts "u_clocks\\.u_mux_${link}\\."] {
    place_near $inst $x $y
    lappend clock_cells $inst
  }
}

foreach mux [find_insts {^u_clocks\.u_mux_(cfg|lk[ab][0-3])\.u_mux$}] {
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# cfg_clk mux at its pin
set cfg_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
foreach inst [find_insts {u_clocks\.u_mux_cfg\.}] {
  place_near $inst [microns [$cfg_box xMin]] [expr {[microns [$cfg_box yMax]] + 2.0}]
  lappend clock_cells $inst
}

# The tree step puts a chain of delay buffers in front of each enable
# register's clock pin. The first of them is placed here, so that the trunk is
# balanced on the loads it keeps: balanced with the registers' own clock pins
# on the taps, the untrimmed gate taps came out 12 to 17 ps early after the
# tree step. Returns the buffer's input pin.
proc enable_clock_input {enable x y} {
  global block clock_cells
  set name [string map {. _ [ _ ] _} [string map {\\ {}} [$enable getName]]]_clock_delay0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
  place_near $buffer $x $y
  lappend clock_cells $buffer
  set pin [$enable findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm Y] connect $delayed
  $pin connect $delayed
  return [$buffer findITerm A]
}

# regional gates
# A partition gate stands below its partition's core_clk pin, a way gate in the
# middle of its way's row. The enable register and the logic to the gate's
# enable come along, on the gate's own tap.
set taps {}
foreach k {0 1 2 3 4 5 6 7} link {lka0 lka1 lka2 lka3 lkb0 lkb1 lkb2 lkb3} {
  set gate [find_inst "u_clocks\\.u_gate_part${k}\\.u_icg$"]
  lassign [pin_centre [[$block findInst u_$link] findITerm core_clk]] x y
  set y [expr {[microns [[[$block findInst u_$link] getBBox] yMin]] - 3.0}]
  place_near $gate $x $y
  lappend clock_cells $gate
  set enable [find_inst "u_clocks\\.part_en\\\[$k\\\]"]
  foreach inst [concat [list $enable] [enable_cone $gate $enable]] {
    place_near $inst [expr {$x + 3.0}] $y
    lappend clock_cells $inst
  }
  set enable_clock [enable_clock_input $enable [expr {$x + 4.0}] $y]
  lappend taps [list part$k $x $y [list [$gate findITerm CLK] $enable_clock]]
}
foreach w {0 1 2 3} {
  set gate [find_inst "u_clocks\\.u_gate_way${w}\\.u_icg$"]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  if {$x1 < $x0} {
    error "way $w clock reaches no SRAM"
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  place_near $gate $x $y
  lappend clock_cells $gate
  # The way's enable comes from the park buffer, clocked some 450 ps after the
  # tap, so the gate is an SLVT cell, whose enable setup time at SS is about
  # 40 ps against 60 to 67 ps for the RVT one.
  $gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  set enable [find_inst "u_clocks\\.way_busy\\\[$w\\\]"]
  foreach inst [concat [list $enable] [enable_cone $gate $enable]] {
    place_near $inst $x [expr {$y + 1.0}]
    lappend clock_cells $inst
  }
  set enable_clock [enable_clock_input $enable [expr {$x + 1.0}] [expr {$y + 1.0}]]
  lappend taps [list way$w $x $y [list [$gate findITerm CLK] $enable_clock]]
}

# scan taps
# In test mode the cfg and link root muxes pass the core root on, so each
# mux's scan input is a tap of its own, where the mux stands. It then meets
# scan_clk when the partition gates do, and a partition's two clock ports
# get it at nearly the same time in shift mode.
foreach mux [find_insts {^u_clocks\.u_mux_(cfg|lk[ab][0-3])\.u_mux$}] {
  regexp {u_mux_([a-z0-9]+)} [$mux getName] -> root
  set pin [$mux findITerm B1]
  lassign [pin_centre $pin] x y
  lappend taps [list scan_$root $x $y [list $pin]]
}

# ungated taps
# The rest of the root's loads go to five regions by their place in the
# hierarchy. Each region's tap stands at the centre of its sinks and drives
# them through a tap buffer, under which the tree builder makes the region tree.
source [file join [file dirname [info script]] regions.tcl]
set regions $::tap_regions
set tap_pins {}
foreach tap $taps {
  lappend tap_pins {*}[lindex $tap 3]
}
set region_sinks [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $tap_pins} continue
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  foreach {region pattern} $regions {
    if {$pattern eq "" || [regexp $pattern $name]} {
      dict lappend region_sinks $region $iterm
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
# A clock gate among the sinks counts by the registers behind it.
proc sink_points {iterm} {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return [list [pin_centre $iterm]]
  }
  set points {}
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend points [pin_centre $load]
    }
  }
  return $points
}
dict for {region sinks} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $sinks {
    foreach point [sink_points $iterm] {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  set tap_buffer [odb::dbInst_create $block $buffer_master trunk_tap_$region]
  place_near $tap_buffer $x $y
  lappend clock_cells $tap_buffer
  set region_net [odb::dbNet_create $block ${region}_tap_clk]
  $region_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $region_net
  }
  [$tap_buffer findITerm Y] connect $region_net
  lappend taps [list $region $x $y [list [$tap_buffer findITerm A]]]
  puts [format "trunk: region %-13s %5d sinks (%d registers), tap at %6.1f %6.1f" $region [llength $sinks] $count $x $y]
}

# tree
# The taps are split in halves along the longer side of their spread, again and
# again, and each pair of halves is joined at the point of the L-shaped path
# between their roots that gives both the same delay. The delay model is
# 0.36 ps/um of repeated line on M6 and M7 at their own width and 28 ps a
# buffer, as timed on the placed top of 376e733. Every line longer than 150 um
# gets evenly spaced repeaters, and joins closer than 75 um get no buffer. A
# tap found late by some ps starts with that delay (trunk_offsets, tap name to
# ps), so the joins above it give it less line.
set ps_per_um 0.36
set buffer_ps 28.0
set span 150.0
set trunk_offsets {}
set trunk_cells {}
set trunk_nets {}

proc path_point {x0 y0 x1 y1 distance} {
  set across [expr {abs($x1 - $x0)}]
  if {$distance <= $across} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set up [expr {$distance - $across}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $up : -$up)}]]
}

# Of the two L-shaped paths between a pair, the join takes the point nearer
# the root, since the line from the root to the top join is common to every
# tap and a join on the far side of its pair adds its detour to all of them.
proc join_point {x0 y0 x1 y1 distance} {
  global root_x root_y
  lassign [path_point $x0 $y0 $x1 $y1 $distance] ax ay
  lassign [path_point $y0 $x0 $y1 $x1 $distance] by bx
  if {abs($bx - $root_x) + abs($by - $root_y) < abs($ax - $root_x) + abs($ay - $root_y)} {
    return [list $bx $by]
  }
  return [list $ax $ay]
}

proc join_taps {taps} {
  global ps_per_um buffer_ps joins trunk_offsets span
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] name x y pins
    set delay [expr {[dict exists $trunk_offsets $name] ? [dict get $trunk_offsets $name] : 0.0}]
    return [dict create name $name x $x y $y delay $delay pins $pins children {}]
  }
  set xs [lmap tap $taps { lindex $tap 1 }]
  set ys [lmap tap $taps { lindex $tap 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $taps]
  set half [expr {[llength $sorted] / 2}]
  set a [join_taps [lrange $sorted 0 [expr {$half - 1}]]]
  set b [join_taps [lrange $sorted $half end]]
  set length [expr {abs([dict get $a x] - [dict get $b x]) + abs([dict get $a y] - [dict get $b y])}]
  set distance [expr {($length + ([dict get $b delay] - [dict get $a delay]) / $ps_per_um) / 2.0}]
  set distance [expr {max(0.0, min($length, $distance))}]
  lassign [join_point [dict get $a x] [dict get $a y] [dict get $b x] [dict get $b y] $distance] x y
  set buffered [expr {$length > $span / 2}]
  set delay [expr {$buffered * $buffer_ps + max([dict get $a delay] + $distance * $ps_per_um, \
    [dict get $b delay] + ($length - $distance) * $ps_per_um)}]
  return [dict create name join[incr joins] x $x y $y delay $delay pins {} buffered $buffered \
    children [list $a $b]]
}

# The router's rule that keeps a net on given layers comes with the tools.
# Without it the trunk's layers are left to the router.
if {[info exists ::env(PNR_RULES)]} {
  source $::env(PNR_RULES)
}
if {[info commands keep_net_on_layers] eq ""} {
  proc keep_net_on_layers {net layers} {}
}

# A net takes its driver's name with _clk added, since a netlist may not give
# a net and a cell the same name.
proc clock_net {name} {
  global block trunk_nets
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  keep_net_on_layers ${name}_clk M6-M7
  assign_ndr -ndr trunk_spacing -net ${name}_clk
  lappend trunk_nets $net
  return $net
}

proc clock_buffer {name x y} {
  global block buffer_master trunk_cells
  lassign [clear_of_macros $x $y] x y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  place_near $buffer $x $y
  lappend trunk_cells $buffer
  return $buffer
}

proc build_line {from_x from_y to_x to_y net load_pins name} {
  global span
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(ceil($length / $span))}]
  for {set s 1} {$s < $stages} {incr s} {
    lassign [path_point $from_x $from_y $to_x $to_y [expr {$length * $s / $stages}]] x y
    set repeater [clock_buffer ${name}_repeater$s $x $y]
    [$repeater findITerm A] connect $net
    set net [clock_net ${name}_line$s]
    [$repeater findITerm Y] connect $net
  }
  foreach load $load_pins {
    $load connect $net
  }
}

# Builds a node's buffer and the repeated lines to its children, and returns
# the node's input pin. Two children closer than half a span share their
# parent's line at a plain branch, without a buffer of their own.
proc build_node {node} {
  if {![llength [dict get $node children]]} {
    return [dict get $node pins]
  }
  if {![dict get $node buffered]} {
    set pins {}
    foreach child [dict get $node children] {
      lappend pins {*}[build_node $child]
    }
    return $pins
  }
  set name trunk_[dict get $node name]
  set buffer [clock_buffer $name [dict get $node x] [dict get $node y]]
  set x [microns [lindex [$buffer getLocation] 0]]
  set y [microns [lindex [$buffer getLocation] 1]]
  set net [clock_net $name]
  [$buffer findITerm Y] connect $net
  foreach child [dict get $node children] {
    set pins [build_node $child]
    build_line $x $y [dict get $child x] [dict get $child y] $net $pins ${name}_[dict get $child name]
  }
  return [list [$buffer findITerm A]]
}

# The mux drives only the first trunk buffer beside it.
proc build_trunk {} {
  global taps root_mux root_net joins
  set joins 0
  set tree [join_taps $taps]
  set top_pins [build_node $tree]
  lassign [pin_centre [$root_mux findITerm Y]] x y
  set first [clock_buffer trunk_root [expr {$x + 2.0}] $y]
  [$first findITerm A] connect $root_net
  set net [clock_net trunk_root]
  [$first findITerm Y] connect $net
  build_line $x $y [dict get $tree x] [dict get $tree y] $net $top_pins trunk_root
  return [dict get $tree delay]
}

proc remove_trunk {} {
  global trunk_cells trunk_nets
  foreach net $trunk_nets {
    odb::dbNet_destroy $net
  }
  foreach inst $trunk_cells {
    odb::dbInst_destroy $inst
  }
  set trunk_cells {}
  set trunk_nets {}
}

# Latest rising arrival of core_clk at each tap, in ps. The first report after
# an edit can come back empty while the timing graph is rebuilt, so it is asked
# twice.
# With several corners loaded, trunk_scene names the slow one.
proc tap_latencies {} {
  global taps
  estimate_parasitics -placement
  set scene [expr {[info exists ::trunk_scene] ? [list -scene $::trunk_scene] : {}}]
  set found {}
  foreach tap $taps {
    set pin [lindex $tap 3 0]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text { report_arrival {*}$scene -digits 2 [get_pins $name] }
    if {$text eq ""} {
      with_output_to_variable text { report_arrival {*}$scene -digits 2 [get_pins $name] }
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at $name: $text"
    }
    dict set found [lindex $tap 0] [list $early $late]
  }
  return $found
}

# Builds the trunk, and builds it again with half of each tap's lateness
# against the mean as its offset, six times or until the taps lie within 12 ps
# of each other; the best build is kept. Half is taken, since repeaters come in
# whole stages and a full correction overshoots.
proc balance_trunk {} {
  global trunk_offsets trunk_latencies
  set best {}
  for {set round 1} {$round <= 6} {incr round} {
    set planned [build_trunk]
    set trunk_latencies [tap_latencies]
    set lates [lmap pair [dict values $trunk_latencies] { lindex $pair 1 }]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    puts [format "trunk: round %d, planned %.0f ps below the top, %.1f ps from earliest to latest tap" $round $planned $spread]
    if {$best eq "" || $spread < [lindex $best 0]} {
      set best [list $spread $trunk_offsets]
    }
    if {$spread <= 12.0} {
      return
    }
    dict for {name pair} $trunk_latencies {
      set offset [expr {[dict exists $trunk_offsets $name] ? [dict get $trunk_offsets $name] : 0.0}]
      dict set trunk_offsets $name [expr {$offset + 0.5 * ([lindex $pair 1] - $mean)}]
    }
    remove_trunk
  }
  set trunk_offsets [lindex $best 1]
  build_trunk
  set trunk_latencies [tap_latencies]
  puts [format "trunk: kept the build with %.1f ps from earliest to latest tap" [lindex $best 0]]
}

# A tap still more than 22 ps ahead of the latest, or more than 12 ps ahead of
# the planned 390 ps ("Core clock trunk plan", Taps), gets a trim buffer in
# front of its pins, slow (RVT) for a lead over 35 ps and fast (SLVT) below,
# for three rounds at most. Only the early outliers are trimmed, because every
# trim adds latency and the taps need only lie within 30 ps of each other.
set trunk_plan 390.0
proc trim_trunk {} {
  global taps trunk_latencies block trunk_plan
  set masters [list [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
  for {set round 1} {$round <= 3} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap pair [dict values $trunk_latencies] { lindex $pair 1 }]]
    set trimmed 0
    foreach tap $taps {
      lassign $tap name x y pins
      set late [lindex [dict get $trunk_latencies $name] 1]
      set lead [expr {$latest - $late}]
      set short [expr {$trunk_plan - $late}]
      if {$lead <= 22.0 && $short <= 12.0} continue
      set master [lindex $masters [expr {max($lead, $short) > 35.0}]]
      set net [[lindex $pins 0] getNet]
      set trim [odb::dbInst_create $block $master trunk_trim_${name}_$round]
      place_near $trim $x [expr {$y + 1.5}]
      lappend ::trunk_cells $trim
      foreach pin $pins {
        $pin disconnect
      }
      [$trim findITerm A] connect $net
      set out [clock_net trunk_trim_${name}_$round]
      [$trim findITerm Y] connect $out
      foreach pin $pins {
        $pin connect $out
      }
      incr trimmed
    }
    if {!$trimmed} break
    set trunk_latencies [tap_latencies]
    set lates [lmap pair [dict values $trunk_latencies] { lindex $pair 1 }]
    puts [format "trunk: trim round %d, %d taps, %.1f ps from earliest to latest tap" $round $trimmed \
      [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
  }
}

# The root's loads are the taps now; the tree takes them over.
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
# The trunk keeps double spacing but the layers' own width. The router writes
# wide wires on M6 and M7 at the least width, with no extra spacing, since the
# cuts below them would have to be as wide, while the estimates price a wide
# rule at its width. With a double-width rule the taps were timed 55 to 65 ps
# earlier than the same trunk without it, which is what extraction then read.
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
create_ndr -name trunk_spacing -spacing {M6:M7 *2}
balance_trunk
trim_trunk

# legalize and hold
detailed_placement
foreach inst [concat $trunk_cells $clock_cells] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $trunk_cells [list $root_mux]] { $inst getName }]
puts "trunk: [llength $trunk_cells] buffers, [llength $trunk_nets] nets"
