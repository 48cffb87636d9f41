# Scan settings of the compact derivative

source flow/fcsa_chip/settings/scan.tcl

# Chain order by clock gate
# Release 1.1's routed repair put 731 hold buffers on scan inputs where a
# chain steps from one clock gate's branch to another's. The derivative's
# chains take each branch's registers in one run.
set scan_gate_branches 1
