# Timing of a saved stage at one corner, with ideal clocks before the tree

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  report_clock_skew
  report_clock_latency
}

# Worst slack, total negative slack and failing endpoints of one path group.
proc group_figures {group delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e9]
  set worst "-"
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst ne "-"} {
    set worst [format %.1f $worst]
  }
  list $worst [format %.1f $total] $failing
}

puts "summary (ps): group, setup WNS, TNS, failing endpoints, hold WNS, TNS, failing endpoints"
foreach group [lsort [sta::path_group_names]] {
  puts [format "summary %-14s %8s %9s %6d   %8s %9s %6d" $group {*}[group_figures $group max] \
    {*}[group_figures $group min]]
}

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach group [lsort [sta::path_group_names]] {
  report_checks -path_group [list $group] -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
}
report_checks -path_delay min -group_path_count 1 -digits 1
