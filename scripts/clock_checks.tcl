# Clock tree checks of a layout at one corner and mode

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set layout $::env(LAYOUT)
set title "clock checks $level $mode $corner"

# Limits of the requirements, in ps. A tree is named after the port or root mux
# that starts it, and its kind follows from that name. The patterns take the
# hierarchy separator of a flat layout as any character.
set root_muxes {u_clocks?u_mux_*}
set tree_kinds {
  core {core_clk u_clocks?u_mux_core*}
  link {lnk_clk lk*_clk u_clocks?u_mux_lk*}
}
set limits {
  core {insertion 650 skew 120 region_skew 60}
  link {insertion 380 skew 60}
}
set trunk_tolerance 15

# A region is the set of sinks below one regional gate or one ungated tap.
set region_roots {u_clocks?u_gate_part* u_clocks?u_gate_way* trunk_tap_*}
set regional_gates {u_clocks?u_gate_part*?u_icg u_clocks?u_gate_way*?u_icg}

set rows {}
set misses 0

proc row {check item value limit result} {
  global rows misses mode corner
  lappend rows [list $mode $corner $check $item $value $limit $result]
  if {$result eq "FAIL"} {
    incr misses
  }
}

proc ps {value} {
  format %.1f $value
}

proc judge {value limit} {
  expr {$value <= $limit ? "pass" : "FAIL"}
}

proc stop {message} {
  global title
  puts "FAIL $title: $message"
  exit 1
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# inputs
foreach name {SPEF TRUNK_PLAN BLOCK_LATENCY} {
  set $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
foreach path [concat $layout $::env(SDC) $::env(LIB_FILES) $SPEF $TRUNK_PLAN $BLOCK_LATENCY] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}

# design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

# parasitics
if {$SPEF ne ""} {
  read_spef $SPEF
  set parasitics "extracted, $SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints
# The slew limits on clock paths are kept as the constraints set them, since
# the timer offers no query for them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set clock_path 0
  set words {}
  foreach word $args {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {![string match -* $word]} {
      lappend words $word
    }
  }
  if {$clock_path} {
    lassign $words value objects
    foreach clock $objects {
      lappend clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 sdc_set_max_transition $args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# With scan_en held at 1 an ICG passes no rising edge in the timer, so in
# shift mode it is let free here, to carry scan_clk through the gates.
if {$mode eq "shift" && [llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# clock network
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $net] 1
}
if {[dict size $clock_nets] == 0} {
  stop "no clock reaches any pin"
}

# Walks back from a clock net to the root of its tree and to the nearest region
# root on the way: returns {tree region}.
set net_roots {}
proc roots {net} {
  global net_roots clock_nets region_roots root_muxes
  set name [get_full_name $net]
  if {[dict exists $net_roots $name]} {
    return [dict get $net_roots $name]
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port]} {
    set found [list [get_full_name $port] {}]
  } else {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      stop "clock net $name has [llength $driver] drivers"
    }
    set instance [get_full_name [get_cells -of_objects $driver]]
    if {[matches $instance $root_muxes]} {
      set found [list $instance {}]
    } else {
      set upstream {}
      foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        set input [get_nets -quiet -of_objects $pin]
        if {[llength $input] && [dict exists $clock_nets [get_full_name $input]]} {
          lappend upstream $input
        }
      }
      if {[llength $upstream] != 1} {
        stop "$instance has [llength $upstream] clock inputs"
      }
      lassign [roots [lindex $upstream 0]] tree region
      if {$region eq "" && [matches $instance $region_roots]} {
        set region $instance
      }
      set found [list $tree $region]
    }
  }
  dict set net_roots $name $found
  return $found
}

# latency inside hardened blocks, from their own run of this script
set block_latency {}
if {$BLOCK_LATENCY ne ""} {
  set stream [open $BLOCK_LATENCY]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 0} continue
    if {[llength $line] != 6 || ![string is double [lindex $line 4]] || ![string is double [lindex $line 5]]} {
      stop "cannot read the block latency line '$line'"
    }
    lassign $line master port line_mode line_corner early late
    if {$line_mode eq $mode && $line_corner eq $corner} {
      dict set block_latency $master/$port [list $early $late]
    }
  }
  close $stream
}

# sinks by tree and region
# A sink's latency is the latest rising arrival, so the spread is the skew
# of the clock edges without the on-chip variation between early and late.
set trees {}
set regions {}
set sink_counts {}
set block_sinks 0
foreach net_name [dict keys $clock_nets] {
  set net [get_nets $net_name]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    lassign [roots $net] tree region
    dict incr sink_counts $tree
    dict incr sink_counts [list $tree $region]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double $arrival] || abs($arrival) > 1e6} {
      stop "no clock arrives at [get_full_name $pin]"
    }
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    set latencies [list $arrival]
    if {[dict exists $block_latency $key]} {
      lassign [dict get $block_latency $key] early late
      set latencies [list [expr {$arrival + $early}] [expr {$arrival + $late}]]
      incr block_sinks
    }
    foreach latency $latencies {
      dict lappend trees $tree $latency
      dict lappend regions [list $tree $region] $latency
    }
  }
}
if {[dict size $trees] == 0} {
  stop "no register clock pin on the clock network"
}

proc kind {tree} {
  global tree_kinds
  dict for {kind patterns} $tree_kinds {
    if {[matches $tree $patterns]} {
      return $kind
    }
  }
  return ""
}

# insertion delay and skew
set latency_lines {}
foreach tree [lsort [dict keys $trees]] {
  set values [dict get $trees $tree]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  lappend latency_lines [list $level $tree $mode $corner [ps $earliest] [ps $latest]]
  set kind [kind $tree]
  if {$kind eq ""} {
    row "insertion delay" $tree [ps $latest] - info
    row "skew" $tree [ps [expr {$latest - $earliest}]] - info
    continue
  }
  set limit [dict get $limits $kind insertion]
  row "insertion delay" "$tree ([dict get $sink_counts $tree] sinks)" [ps $latest] $limit [judge $latest $limit]
  set limit [dict get $limits $kind skew]
  set skew [expr {$latest - $earliest}]
  row "skew" $tree [ps $skew] $limit [judge $skew $limit]
}
# Sinks outside every region, such as the gates' enable flops at their taps,
# count for the whole tree only. A tree without gates or taps is one region.
foreach key [lsort [dict keys $regions]] {
  lassign $key tree region
  set kind [kind $tree]
  if {$kind eq "" || ![dict exists $limits $kind region_skew]} continue
  set values [dict get $regions $key]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set count [dict get $sink_counts $key]
  set limit [dict get $limits $kind region_skew]
  if {$region ne ""} {
    row "region skew" "$region ($count sinks)" [ps $skew] $limit [judge $skew $limit]
  } elseif {[dict get $sink_counts $tree] == $count} {
    row "region skew" "$tree ($count sinks)" [ps $skew] $limit [judge $skew $limit]
  } else {
    row "region skew" "$tree, outside the regions ($count sinks)" [ps $skew] - info
  }
}
if {[info exists ::env(LATENCY_OUT)]} {
  set stream [open $::env(LATENCY_OUT) w]
  foreach line $latency_lines {
    puts $stream $line
  }
  close $stream
}

# trunk latency against the plan
# The plan gives the latest arrival at SS in functional mode, so only that
# corner and mode are held to it.
set gates [get_cells -quiet $regional_gates]
if {[llength $gates] && $TRUNK_PLAN eq ""} {
  stop "[llength $gates] regional gates but no trunk plan"
}
if {$TRUNK_PLAN ne "" && $mode eq "func" && $corner eq "ss"} {
  set stream [open $TRUNK_PLAN]
  set text [read $stream]
  close $stream
  # The taps table is the list table whose header names the clock pin and the plan.
  set planned {}
  set header {}
  set cells {}
  set in_table 0
  foreach line [split $text \n] {
    if {[string match {.. list-table::*} [string trim $line]]} {
      set in_table 1
      set table {}
      continue
    }
    if {!$in_table} continue
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      lappend table [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      set last [lindex $table end]
      lset table end [concat $last [list [string trim $cell]]]
    } elseif {[regexp {^\S} $line]} {
      set in_table 0
      if {[llength $table] && [lsearch [lindex $table 0] "clock pin"] >= 0} {
        set header [lindex $table 0]
        set cells [lrange $table 1 end]
      }
    }
  }
  if {[llength $table] && [lsearch [lindex $table 0] "clock pin"] >= 0} {
    set header [lindex $table 0]
    set cells [lrange $table 1 end]
  }
  set pin_column [lsearch $header "clock pin"]
  set plan_column [lsearch $header "plan (ps)"]
  if {$pin_column < 0 || $plan_column < 0} {
    stop "no taps table with the columns 'clock pin' and 'plan (ps)' in $TRUNK_PLAN"
  }
  foreach cell_row $cells {
    set pin_name [string map {` ""} [lindex $cell_row $pin_column]]
    set plan [lindex $cell_row $plan_column]
    if {[llength $cell_row] != [llength $header] || ![string is double -strict $plan]} {
      stop "cannot read the trunk plan row '$cell_row'"
    }
    dict set planned $pin_name $plan
  }
  foreach gate $gates {
    set pin_name "[get_full_name $gate]/CLK"
    if {![dict exists $planned $pin_name]} {
      row "trunk latency" $pin_name - - FAIL
    }
  }
  dict for {pin_name plan} $planned {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      row "trunk latency" $pin_name "not in the layout" $plan FAIL
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    set result [expr {abs($latency - $plan) <= $trunk_tolerance ? "pass" : "FAIL"}]
    row "trunk latency" $pin_name [ps $latency] "$plan +/- $trunk_tolerance" $result
  }
}

# enables of the regional gates
if {$mode eq "func"} {
  foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/ENA]
    foreach {check property} {"enable setup slack" slack_max "enable hold slack" slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        row $check [get_full_name $pin] unconstrained 0 FAIL
      } else {
        row $check [get_full_name $pin] [ps $slack] ">= 0" [expr {$slack >= 0 ? "pass" : "FAIL"}]
      }
    }
  }
}

# slew on the clock paths
set worst {}
set over {}
foreach net_name [dict keys $clock_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_slew_limits $name]} {
        set value [dict get $clock_slew_limits $name]
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    set tree [lindex [roots [get_nets $net_name]] 0]
    if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
      dict set worst $tree [list $slew [get_full_name $pin] $limit]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $limit]
    }
  }
}
dict for {tree entry} $worst {
  lassign $entry slew pin limit
  if {$limit eq ""} {
    row "clock slew" "$tree, worst at $pin" [ps $slew] - info
  } else {
    row "clock slew" "$tree, worst at $pin" [ps $slew] $limit [judge $slew $limit]
  }
}
set listed [lmap entry [dict values $worst] { lindex $entry 1 }]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $entry slew pin limit
  if {$pin ni $listed} {
    row "clock slew" $pin [ps $slew] $limit FAIL
  }
}

# report
puts "$title: layout $layout, parasitics $parasitics"
if {[llength $clock_slew_limits] == 0} {
  puts "$title: the constraints set no clock-path slew limit, so slews are shown but not judged"
}
if {$block_sinks} {
  puts "$title: $block_sinks block clock pins include the latency inside their block"
}
set format "%-6s %-6s %-20s %-64s %10s %14s %s"
puts [format $format mode corner check item value limit result]
foreach entry $rows {
  puts [format $format {*}$entry]
}
if {$misses} {
  puts "FAIL $title: $misses misses"
  exit 1
}
puts "$title: PASS"
