# Functional constraints with one that matches nothing

source constraints/func.sdc

set_false_path -to [get_pins u_core/u_no_such_unit/state_q/D]
