# Finishing settings of the compact derivative

source flow/fcsa_chip/settings/finish.tcl

# Density fill with the kit's GatPoly end caps
set ::env(FCSA_FILL_END_CAPS) 1
