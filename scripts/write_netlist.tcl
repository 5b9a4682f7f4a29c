# Verilog netlist of a layout, for the checks that simulate or trace it

set layout $::env(LAYOUT)
set netlist $::env(NETLIST)
if {![file exists $layout]} {
  puts "FAIL netlist: missing input $layout"
  exit 1
}

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

# Physical cells carry no logic, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "netlist: $netlist from $layout"
