# Net rules of laypnr that OpenROAD's commands have no word for. The flow's
# scripts call these procedures, and do without them under another tool.

# Keeps a net's wire on a range of layers, such as M6-M7.
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Effort of setup repair. The top's rows are mostly empty, so repair may
# spend area on a near miss, and may rebuild the deep cones of the park
# buffer's lookup.
proc setup_repair_effort {} {
  set_opt_config -area_per_period 20
  set_effort high
}
