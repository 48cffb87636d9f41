# Finishing settings of the compact derivative

source flow/fcsa_chip/settings/finish.tcl

# Density fill for the kit's extra rules
set ::env(FCSA_FILL_EXTRA_RULES) 1
