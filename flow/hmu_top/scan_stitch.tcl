# The top's eight chains, stitched by clock region and location after global placement

source [file join [file dirname [info script]] .. common scan_chains.tcl]
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each chain stays behind one root mux, so that shifting never crosses between
# the core and cfg trees and needs no lock-up latch. The core domain takes
# chains 32 to 38 and cfg_clk, with a few hundred flops, chain 39, as the
# constraints assume. Flops behind the core's clock gates count with the root.
set ::scan_roots {u_clocks.u_mux_core.u_mux core_clk u_clocks.u_mux_cfg.u_mux cfg_clk}
set chains {core_clk {32 33 34 35 36 37 38} cfg_clk {39}}

# Returns the root clock of a flop and the load of the root net that its clock
# passes, the flop itself or the outermost clock gate above it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set load $inst
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    set name [string map {\\ {}} [$cell getName]]
    if {[dict exists $::scan_roots $name]} {
      return [list [dict get $::scan_roots $name] $load]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set load $cell
    set net [$input getNet]
  }
  return ""
}

# core_clk regions
# The trunk gives each region a tap of its own, and the region trees then
# reach their registers from about 540 ps (register block) to 750 ps (merge
# core) at SS. A shift hop from an early region into a late one misses hold
# by that difference, so every chain runs through the regions from the latest
# tree to the earliest. The enable registers of the partition and way gates
# hang on the gates' taps, behind delay chains, and come between the
# collections and the register block. The tree step holds the register
# block's word gates back by about 90 ps, so the flow words come ahead of the
# block's ungated registers.
set region_order {merge egress collection_b collection_a gates words register}

proc core_region {load} {
  set name [string map {\\ {}} [$load getName]]
  if {[regexp {^u_clocks\.(part_en|way_busy)\[} $name]} {
    return gates
  }
  if {[regexp {^u_core\.u_regs\.g_flow_word\[[0-9]+\]\.u_word_gate\.} $name]} {
    return words
  }
  foreach {region pattern} $::tap_regions {
    if {$pattern eq "" || [regexp $pattern $name]} {
      return $region
    }
  }
}

# flops by root clock and region
set groups {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  lassign [clock_root $inst] clock load
  if {![dict exists $chains $clock]} {
    error "[$inst getName] is clocked from no chained root"
  }
  set region [expr {$clock eq "core_clk" ? [core_region $load] : "all"}]
  dict lappend groups [list $clock $region] $inst
}

# scan_in buffers
# The RTL leaves the top's scan inputs unloaded, so placement's port buffering
# passed them by. Each gets its buffer here, at the pin.
proc scan_in_buffer {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} return
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_in_buffer_$chain"]
  set output [odb::dbNet_create $block "scan_in_net_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
}

# Each region is cut into as many strips as the domain has chains, and chain
# k takes strip k of every region in turn, so that the lengths stay within a
# few flops of each other.
set band [expr {int(10.0 * $dbu)}]
dict for {clock numbers} $chains {
  set order [expr {$clock eq "core_clk" ? $region_order : "all"}]
  set ordered [lrepeat [llength $numbers] {}]
  foreach region $order {
    if {![dict exists $groups [list $clock $region]]} continue
    set flops [dict get $groups [list $clock $region]]
    set parts [strips $flops [llength $numbers] $band]
    for {set k 0} {$k < [llength $numbers]} {incr k} {
      lset ordered $k [concat [lindex $ordered $k] [lindex $parts $k]]
    }
    puts "scan: $clock region $region, [llength $flops] flops"
  }
  foreach chain $numbers flops $ordered {
    scan_in_buffer $chain
    stitch $chain $flops
    puts "scan: chain $chain on $clock, [llength $flops] flops"
  }
}

global_connect
