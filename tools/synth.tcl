# Synthesis of one level. make passes the design and the libraries by environment
# variables (see flow/flow.mk).

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# libraries
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
# The macro views are in ns and pF, so they come after the cells, which set the units.
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# Registers keep their RTL names and are never joined or dropped as constant,
# so that the sign-off RTL check pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -effort $::env(SYNTH_EFFORT)

# reports
report_results > $reports/$top.results.txt
report_cell_usage -flat > $reports/$top.cells.txt
report_estimate -path_count 4 > $reports/$top.estimate.txt
report_checks -path_count 20 > $reports/$top.paths.txt
write_netlist $::env(SYNTH_NETLIST)
