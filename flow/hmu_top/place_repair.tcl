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

# One pass, aimed 20 ps past the period. Aimed at the period itself, two
# passes stopped 56.6 ps short on the merge core's paths to the egress. Aimed
# 20 ps further, the first pass reached -20.2 ps, and a second lost 8.8 ps of
# that again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
puts "place repair: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
