# Routed partition against its constraints, the router's checks and the pending list

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc check {name passed detail} {
  puts "check $::env(MODE) $::env(CORNER) $name [expr {$passed ? "pass" : "FAIL"}] $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Open rows of the pending list as NAME:CHECK:ITEM patterns, in which only * is
# special, since item names hold brackets. A row without an item covers the
# whole check.
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string index $key 0] eq "#"} continue
    if {[llength [split $key :]] < 3} {
      append key :*
    }
    lappend pending [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $key]
  }
  close $file
}

proc listed {key} {
  foreach pattern $::pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# design and constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# A level whose extraction failed is timed on wires estimated from placement,
# and the missing parasitics fail unless the pending list names them.
if {[file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  set known [listed "$level:parasitics:*"]
  check parasitics $known "no extracted parasitics in $::env(SPEF_FILE)[expr {$known ? ", listed as pending, wires estimated from placement" : ""}]"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set sdc_log [file rootname $::env(ODB_FILE)].$mode.$corner.sdc.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set_propagated_clock [all_clocks]

set file [open $sdc_log]
set unmatched [lsearch -all -inline -regexp [split [read $file] "\n"] {not found|does nothing|matches nothing}]
close $file
check constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints match nothing [lrange $unmatched 0 2]"

set setup_report [file rootname $::env(ODB_FILE)].$mode.$corner.setup.txt
check_setup -unconstrained_endpoints -verbose > $setup_report
set file [open $setup_report]
set text [read $file]
close $file
# The timer also lists inputs that drive nothing, and data pins that only a
# set_max_delay bounds, so each name is looked at again: an input port is
# left to the structure checks, and a pin counts if some path to it is timed.
set unconstrained {}
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $name]
  if {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
  lappend unconstrained $name
}
check endpoints_constrained [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"

# placement and macros
check placement_legal [expr {![catch {check_placement -verbose} message]}] [string range $message 0 200]

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || $x % $grid || $y % $grid} {
    lappend bad_macros [$inst getName]
  }
}
check macros_legal [expr {[llength $bad_macros] == 0}] "[llength $bad_macros] macros unfixed, off the core or off the grid $bad_macros"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check supplies_connected [expr {$unconnected == 0}] "$unconnected supply pins on no net"
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net} message]}]
  check grid_$net $joined [expr {$joined ? "every shape joined" : [string range $message 0 200]}]
}

# routing
set routed [design_is_routed -verbose]
check nets_routed $routed [expr {$routed ? "every signal net routed" : "unrouted nets, listed above"}]
set markers 0
if {[file exists $::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  set markers [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
  close $file
  set known [listed "$level:routing:rules/*"]
  check router_drc [expr {$markers == 0 || $known}] "$markers router violations[expr {$known ? ", listed as pending" : ""}]"
} else {
  check router_drc 0 "no router report $::env(DRC_REPORT)"
}

# slack, setup at the slow corner and hold at the fast one
if {$corner eq "SS"} {
  set kind setup
  set slack [worst_slack -max]
} else {
  set kind hold
  set slack [worst_slack -min]
}
set known [listed "$level:slack:$kind/$mode/$corner"]
check ${kind}_slack [expr {$slack >= 0 || $known}] "worst $kind slack [format %.1f $slack] ps in $mode at $corner[expr {$known ? ", listed as pending" : ""}]"

if {$failures} {
  error "$failures checks failed in $mode at $corner"
}
