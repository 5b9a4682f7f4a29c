# Flat timing of the top with each partition's own netlist and parasitics

set mode $::env(MODE)
set corner $::env(CORNER)
set block $::env(BLOCK)
set title "flat timing $mode $corner"

proc stop {message} {
  global title
  puts "FAIL $title: $message"
  exit 1
}

# inputs
foreach name {LIB_FILES TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "missing input: $name is not set"
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      stop "missing input $path"
    }
  }
}

# design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hmu_top

set instances [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  stop "no instance of $block in hmu_top"
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
}
report_parasitic_annotation

# constraints
# The top's constraints come first. Paths that stay inside a partition between
# its own clocks are bounded only by the partition's constraints, so a flat run
# needs those bounds restated for each instance in a further file.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Worst slack, total negative slack and failing endpoints of a path group.
proc figures {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return {- 0.0 0}
  }
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]
}

# report
set groups [lsort [sta::path_group_names]]
if {[llength $groups] == 0} {
  stop "no path group, so nothing was timed"
}
puts "$title: [llength $instances] $block instances with their own parasitics"
set format "%-6s %-6s %-14s %10s %12s %8s %10s %12s %8s"
puts [format $format mode corner group "setup WNS" TNS failing "hold WNS" TNS failing]
set misses 0
foreach group $groups {
  set setup [figures $group max]
  set hold [figures $group min]
  puts [format $format $mode $corner $group {*}$setup {*}$hold]
  incr misses [expr {[lindex $setup 2] + [lindex $hold 2]}]
}
if {$misses} {
  puts "FAIL $title: $misses failing endpoints"
  exit 1
}
puts "$title: PASS"
