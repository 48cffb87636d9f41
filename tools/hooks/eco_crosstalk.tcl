# laypnr crosstalk-aware repair of the routed ECO

# Time neighbours' coupling in the repair, with every other factor of the
# sign-off aim at 1 or 0, and without the aim's layout parts and fitted terms,
# which follow the tree with the port clocks and add terms with no basis in
# wires. The noise cures stay off (repair.tcl), so only paths that miss with
# coupling are changed.
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -pins 0 -ports 0
set_signoff_parts -layout 0 -fitted_terms 0
puts "eco: repair with crosstalk, aim [get_signoff_aim]"
