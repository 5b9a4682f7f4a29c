# hmu_top, functional mode, flat timing with the partitions' own netlists (ps)

# partition crossings
# Inside each partition the elastic buffer's Gray pointers, its error toggles
# and the synchronized levels cross between the link clock and the gated core
# clock into sync_bit. The partition bounds each by half a core period. At the
# top a link clock reaches only its own partition, so the bound is restated for
# each instance by that instance's link clock.
foreach link {lka0 lka1 lka2 lka3 lkb0 lkb1 lkb2 lkb3} {
  set_max_delay 400 -ignore_clock_latency -from [get_clocks ${link}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ${link}_clk] -to [get_clocks core_clk]
  set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ${link}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ${link}_clk]
}
