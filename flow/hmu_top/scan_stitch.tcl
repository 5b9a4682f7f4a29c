# The top's eight chains, stitched by location after global placement

source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each chain stays behind one root mux, so that shifting never crosses between
# the core and cfg trees and needs no lock-up latch. The core domain takes
# chains 32 to 38 and cfg_clk, with a few hundred flops, chain 39, as the
# constraints assume. Flops behind the core's clock gates count with the root.
set ::scan_roots {u_clocks.u_mux_core.u_mux core_clk u_clocks.u_mux_cfg.u_mux cfg_clk}
set chains {core_clk {32 33 34 35 36 37 38} cfg_clk {39}}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    set name [string map {\\ {}} [$cell getName]]
    if {[dict exists $::scan_roots $name]} {
      return [dict get $::scan_roots $name]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set clock [clock_root $inst]
  if {![dict exists $chains $clock]} {
    error "[$inst getName] is clocked from no chained root"
  }
  dict lappend domains $clock $inst
}

set band [expr {int(10.0 * $dbu)}]
dict for {clock numbers} $chains {
  set ordered [strips [dict get $domains $clock] [llength $numbers] $band]
  foreach chain $numbers flops $ordered {
    stitch $chain $flops
    puts "scan: chain $chain on $clock, [llength $flops] flops"
  }
}

global_connect
