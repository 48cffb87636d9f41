# Power grid settings

set ring_width 20.0
set ring_spacing 5.0
set ring_core_offset 4.0
set strap_width 8.0
set strap_spacing 5.0
set strap_pitch 120.0
set macro_strap_width 3.0
set macro_strap_pitch 20.0
set rail_width 0.44

# Pad links: net, pad pin, layer and centre from the pad's west edge
set pad_links {
    VDD vdd Metal3    20.0
    VSS vss TopMetal1 60.0
}
set pad_link_width 30.0
