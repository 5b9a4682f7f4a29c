# Trunk, then the region trees below its taps, one tap net at a time

set flow_dir [file dirname [info script]]
set ::trunk_scene slow
uplevel #0 [list source [file join $flow_dir trunk.tcl]]
set block [ord::get_db_block]

# Region trees are priced as M5 wire (19 ohm/um), not at the platform's 51
# ohm/um average, which made the builder buffer them far more deeply than
# their routes need.
set_wire_rc -clock -layer M5

# The GCLK nets of the clock gates that a net drives.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend nets [$gated getNet]
    }
  }
  return $nets
}

# flow table clocks
# The register files come off merge_tap_clk before its tree and get a tree of
# their own after it (below).
set merge_net [$block findNet merge_tap_clk]
set hung_pins {}
foreach iterm [$merge_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} {
    $iterm disconnect
    lappend hung_pins $iterm
  }
}
set merge_flops {}
foreach iterm [$merge_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
    lappend merge_flops [$iterm getInst]
  }
}
puts "cts: [llength $hung_pins] register file clock pins taken off merge_tap_clk"

# region trees
# Each ungated region and each way gets its own trees, the nets behind the
# region's clock gates included, which the builder leaves alone unless named.
# Partition gates drive a single pin 3 um away and need no tree.
set tap_nets {}
foreach region {collection_a collection_b register egress merge} {
  lappend tap_nets [$block findNet ${region}_tap_clk]
}
foreach w {0 1 2 3} {
  set gate [find_inst "u_clocks\\.u_gate_way${w}\\.u_icg$"]
  lappend tap_nets [[$gate findITerm GCLK] getNet]
}

# slice gates
# The wide cell registers load through one gate per 256-bit slice. Each such
# gate moves to the middle of its own registers before its region's tree is
# built, so that the tree below it stays within its slice.
proc centre_gate {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} return
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -real $xs] $middle]
  set y [lindex [lsort -real $ys] $middle]
  place_near $gate {*}[clear_of_macros $x $y]
}

set slice_gates 0
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    if {[regexp {\.g_slice\[[0-9]+\]\.} [string map {\\ {}} [$gate getName]]]} {
      centre_gate $gate
      incr slice_gates
    }
  }
}
puts "cts: $slice_gates slice gates moved to the middle of their registers"

# The trees below a region's gates are built first, each on its own. The
# region's tree is built after them, so that it counts the time behind each
# gate and balances its ungated registers against the gated ones.
set_dont_use $::env(DONT_USE_CELLS)
foreach net $tap_nets {
  set gated [lmap item [gated_nets $net] { $item getName }]
  puts "cts: trees on [llength $gated] gated nets, then on [$net getName]"
  if {[llength $gated]} {
    clock_tree_synthesis -clk_nets $gated -max_skew 60
  }
  clock_tree_synthesis -clk_nets [list [$net getName]] -max_skew 60
}

# cfg_clk tree
# The register port's registers hang on the cfg_clk mux, which drove them at
# up to 660 ps of slew without a tree, and that slew raised their hold time to
# 90 ps.
set cfg_net [[[find_inst {u_clocks\.u_mux_cfg\.u_mux$}] findITerm Y] getNet]
puts "cts: tree on [$cfg_net getName]"
clock_tree_synthesis -clk_nets [list [$cfg_net getName]] -max_skew 20

proc latest_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register file clocks
# The two clock pins of a register file load 25 fF each. Copies of the nearest
# leaf buffers drove them at up to 300 ps of slew, 70 to 230 ps after the flow
# table's flops. They now get a tree of their own from the merge tap, which
# the delay chains below bring to the mean arrival of the table's flops.
# The root stands beside the merge tap, so that the tap's own net stays short.
set table_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] register_file_clock]
lassign [pin_centre [[$block findInst trunk_tap_merge] findITerm Y]] x y
place_near $table_root [expr {$x + 2.0}] [expr {$y + 1.0}]
[$table_root findITerm A] connect $merge_net
set table_net [odb::dbNet_create $block register_file_clk]
$table_net setSigType CLOCK
[$table_root findITerm Y] connect $table_net
foreach iterm $hung_pins {
  $iterm connect $table_net
}
global_connect
clock_tree_synthesis -clk_nets [list register_file_clk] -max_skew 20
set table_clocks {}
foreach inst $merge_flops {
  if {[string match {u_core.u_table.*} [string map {\\ {}} [$inst getName]]]} {
    lappend table_clocks [$inst findITerm CLK]
  }
}
puts "cts: [llength $hung_pins] register file clock pins on their own tree, [llength $table_clocks] table flops to meet"

# SRAMs of the ways, register files and enable registers at the taps
# A way gate drives only its way's four SRAMs, the register files' tree is
# shallow, and the enable registers of the twelve gates hang on their taps
# directly. All would be clocked far ahead of the registers they talk to,
# which costs hold buffers on every input and sets the block-wide skew. A
# chain of clock buffers in front of each brings them to the mean arrival of
# the landing registers (the register files to that of the table's flops), as
# hanging them on the register tree would. The gates stay at their taps.
# Puts one more buffer in front of a group of clock pins on one net.
proc delay_pins {pins name x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
  place_near $buffer $x $y
  set net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm Y] connect $delayed
  foreach iterm $pins {
    $iterm connect $delayed
  }
}

set landing_clocks {}
foreach inst [find_insts {^u_core\.u_egress\.g_slice\[[0-3]\]\.g_land\[[01]\]\.landed\[[0-9]*[05]\]}] {
  lappend landing_clocks [$inst findITerm CLK]
}

# groups: name, pins to delay, pins to measure, pins to meet
set delay_groups [list [list register_file_clock_delay [list [$table_root findITerm A]] $hung_pins $table_clocks]]
foreach w {0 1 2 3} {
  set gate [find_inst "u_clocks\\.u_gate_way${w}\\.u_icg$"]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set rams {}
  foreach inst [find_insts "^u_core\\.u_park\\.g_way\\\[$w\\\]\\..*u_macro$"] {
    lappend rams [$inst findITerm clk]
  }
  lappend delay_groups [list way${w}_clock_delay $loads $rams $landing_clocks]
}
foreach inst [find_insts {^u_clocks\.(part_en|way_busy)\[[0-9]\]}] {
  set name [string map {. _ [ _ ] _} [string map {\\ {}} [$inst getName]]]
  set pin [$inst findITerm CLK]
  lappend delay_groups [list ${name}_clock_delay [list $pin] [list $pin] $landing_clocks]
}

# register block's word gates
# The flow words load the table's learn registers directly, and those are
# clocked about 250 ps after them. The block's ungated registers, whose paths
# into the table's address decode have little setup slack, stay early, and
# only the word gates are held back, by as much as the word writes' hold (67
# ps at FF) and the words' read into core_rdata (99 ps of setup at SS) allow.
# A group with an offset and no pins to meet aims that far past its own first
# arrival, and one with both aims that far past the pins it meets.
set word_delay 90.0
foreach gate [find_insts {^u_core\.u_regs\.g_flow_word\[[0-9]+\]\.u_word_gate\.u_icg$}] {
  set name [string map {. _ [ _ ] _} [string map {\\ {}} [$gate getName]]]
  set pin [$gate findITerm CLK]
  lappend delay_groups [list ${name}_clock_delay [list $pin] [list $pin] {} $word_delay]
}

# link muxes in shift mode
# In test mode a link mux passes the core root from its own trunk tap, and its
# partition's gate passes the same root from another, so both clock ports of
# the partition meet scan_clk from equal taps. The gate and its short wire
# take longer than the mux, which put the lnk_clk pin up to 80 ps ahead of the
# core_clk pin and broke hold into the link-to-core synchronizers. A chain in
# front of each mux's scan input brings the lnk_clk pin level with the
# core_clk pin. The mux's own delay is read on its functional input, since
# the flow times only func mode.
foreach partition [find_insts {^u_lk[ab][0-3]$}] {
  set link [string range [$partition getName] 2 end]
  set mux [find_inst "u_clocks\\.u_mux_${link}\\.u_mux$"]
  set mux_delay [expr {[latest_arrival [$partition findITerm lnk_clk]] - [latest_arrival [$mux findITerm A1]]}]
  lappend delay_groups [list ${link}_scan_clock_delay [list [$mux findITerm B1]] [list [$mux findITerm B1]] \
    [list [$partition findITerm core_clk]] [expr {-$mux_delay}]]
}

# Each round adds as many buffers as the lead asks at the delay per buffer
# measured so far, 25 ps to start with, and no chain grows past 16.
foreach group $delay_groups {
  lassign $group name pins measured aim offset
  lassign [pin_centre [lindex $pins 0]] x y
  set step 25.0
  set added 0
  set previous ""
  set fixed ""
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    if {$offset ne "" && [llength $aim]} {
      set target [expr {[mean [lmap pin $aim { latest_arrival $pin }]] + $offset}]
    } elseif {$offset ne ""} {
      if {$fixed eq ""} {
        set fixed [expr {[mean [lmap pin $measured { latest_arrival $pin }]] + $offset}]
      }
      set target $fixed
    } else {
      set target [mean [lmap pin $aim { latest_arrival $pin }]]
    }
    set lead [expr {$target - [mean [lmap pin $measured { latest_arrival $pin }]]}]
    if {$previous ne "" && $previous - $lead > 5.0} {
      set step [expr {($previous - $lead) / $count}]
    }
    puts [format "cts: %s %.1f ps ahead of its registers, %d buffers added" $name $lead $added]
    if {$lead < 15.0} break
    set count [expr {min(16 - $added, max(1, int(round($lead / $step))))}]
    if {$count <= 0} break
    for {set i 0} {$i < $count} {incr i} {
      incr added
      delay_pins $pins $name$added [expr {$x + 1.0}] [expr {$y - $added * 0.27}]
    }
    set previous $lead
  }
}
