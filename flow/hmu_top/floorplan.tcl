# Outline, then scan flops in place of the top's own flops

set flow_dir [file dirname [info script]]
source [file join $flow_dir outline.tcl]

# The partition's swap serves here unchanged: every DFFHQN but a
# synchronizer's first stage becomes its SDFH twin with SE on scan_en.
source [file join $flow_dir .. hmu_link scan_swap.tcl]
