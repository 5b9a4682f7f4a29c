# Setup repair on the legal placement

# Global placement buffers only for slew and load, so the long hauls between
# the macros and the ports leave it with weak slew buffers in series. A setup
# pass over every failing end here rebuffers them before the tree, against
# ideal clocks.
if {[info exists ::env(PNR_RULES)]} {
  source $::env(PNR_RULES)
}
if {[info commands setup_repair_effort] ne ""} {
  setup_repair_effort
}

# A pass that starts far off the period stops early, so a second pass runs
# if the first improved the worst slack. A third made it worse again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set pass 1} {$pass <= 2} {incr pass} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
  set previous $worst
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "place repair: pass $pass, worst slack [format %.1f $worst]"
  if {$worst >= 0 || $worst <= $previous + 1.0} break
}
