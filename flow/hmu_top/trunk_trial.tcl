# Trial trunk on the placed top, timed at the slow corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

source [file join [file dirname [info script]] trunk.tcl]

# latency at each tap, after legalization
set latencies [tap_latencies]
set report [open $::env(TRUNK_REPORT) w]
puts $report "tap           x (um)   y (um)   early (ps)   late (ps)   pin"
foreach tap $taps {
  lassign $tap name x y pins
  set pin [lindex $pins 0]
  lassign [dict get $latencies $name] early late
  puts $report [format "%-12s %8.1f %8.1f %12.1f %11.1f   %s" $name $x $y $early $late \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
set lates [lmap pair [dict values $latencies] { lindex $pair 1 }]
set lowest [tcl::mathfunc::min {*}$lates]
set highest [tcl::mathfunc::max {*}$lates]
puts $report [format "spread %.1f ps, from %.1f to %.1f ps" [expr {$highest - $lowest}] $lowest $highest]
puts $report "buffers [llength $trunk_cells], nets [llength $trunk_nets]"
close $report

report_clock_latency -clock core_clk -digits 1
write_def $::env(TRUNK_DEF)
