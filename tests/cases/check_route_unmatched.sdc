# hmu_link functional constraints with one exception that names no pin, which
# the routed-design check must reject

source constraints/hmu_link.func.sdc

# stale exception from an earlier netlist
set_false_path -hold -to [get_pins u_out.no_such_register/D]
