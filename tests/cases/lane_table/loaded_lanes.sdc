# Functional constraints with two loaded lanes

source constraints/func.sdc

# Load the board trace of rx_data[7] with 3 pF, so that its slow falling edge
# at the pad misses setup and widens the receive spread
set_load 3.0 [get_ports {rx_data[7]}]

# Load tx_data[12] with 16 pF instead of 10 pF, which widens the transmit
# spread while the lane stays inside its window
set_load 16.0 [get_ports {tx_data[12]}]
