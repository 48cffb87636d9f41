run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
002a,5fee406,place,-12.33,-98.57,,,,1761535,scan chains by location; the scan inputs and one spi_clk to tx_clk_div hop miss
002b,9cce49d,place,1.15,0.00,,,,1756969,scan chains by clock domain with at most two crossings; setup repaired after placement
003a,a969920,final,-3.61,-3.61,0.16,12,1,1804915,first route and GDS; spi_miso misses its output budget; gated ref_clk branches 1.3 ns late
003b,ea2639b,final,-2.84,-2.84,0.18,9,1,1809622,gates built before the nets above; tap buffers; SPI mux at its pad; metal fill only
003c,1f6b97b,final,1.32,0.00,0.16,2,1,1811924,SPI output launched on the rising edge; divider and SPI output register found by query; shift mode misses through the SPI domain
005,1f6b97b,signoff,-8.594,,-0.776,,8,1811924,"first whole sign-off on run 003c; func mode met at every corner; shift pin budget, SPI placement, port layer and density open"
004,05477f4,final,1.33,0.00,0.21,11,0,1819318,SPI port in a region at the west end; own tiled fill passes density; ports on TopMetal1; test inputs buffered at their pads; shift mode misses on tx_clk output timing and one SPI hold endpoint
007,1e2134f,final,1.30,0.00,0.13,16,0,1834031,frozen outline of 210 rows; hold repaired in both modes at both corners and the slack check passes; held test net buffered; ref_clk spread 0.701 and 0.730 ns at slow and clock slew on 9 gated pins open
008,704acaf,final,1.30,0.00,0.13,15,0,1834698,every clock gate behind one tree buffer; bank taps and SPI test clock delayed one stage; ref_clk spread 0.396 and 0.505 ns at slow; clock slew 115.3 ps; routed sign-off checks pass
009,adfc79b,signoff,1.303,0.00,0.081,,0,1834698,SIGNOFF PASS on the frozen design with the fill aligned to the die origin; every own check passes
010,b3120cd,signoff,1.265,0.00,0.083,,0,1833383,"SIGNOFF PASS with the pads where the pad ring document puts them, clock delays chosen by query and the crosstalk ECO; every own check and the crosstalk summary pass"
011,17b5640,signoff,1.265,0.00,0.083,,0,1833383,release 1.0: SIGNOFF PASS under the release bars with the record check against run 010; every own check passes
012,7b2b8cb,signoff,1.265,0.00,0.083,,0,1834537,release 1.1: functional ECO on release 1.0's layout (488 patch gates; 514 added and 363 removed with repair and the lane delay cells); SIGNOFF PASS on both configurations; every own check of both releases passes
013,c23ffc5,signoff,1.265,0.00,0.083,,0,1834537,release 1.1: SIGNOFF PASS under the release bars on both configurations with the record check against run 012; every own check of both releases passes
014,6851b62,drc,,,,,37742,1834537,the kit's extra DRC rules on releases 1.0 and 1.1 through the sign-off drc check: GFil.j 29158/29164; Pad.kR 7533; Pad.gR 1044; Slt.c.TM1 1 on each; 67 minutes each
015,79ff375,signoff,1.028,0.00,0.035,22,1,1853626,release 2.0 compact derivative (155 rows; 6986154 um2): every check passes but drc (GFil.g global GatPoly density 13.96%); figures recorded; fill mended in 6d0b1ba and drc and lvs run again
016,975a470,signoff,1.028,0.00,0.035,22,0,1853626,release run of the three releases: SIGNOFF PASS on all three under the release bars; every own check passes but release 2.0's pin list check (its list was not yet committed)
017,1bbd6d4,signoff,1.028,0.00,0.035,22,0,1853626,release 2.0: SIGNOFF PASS under the release bars on the three configurations with the record checks; every own check of the three releases passes
018,40e4a52,signoff,1.265,0.00,0.083,,0,1834537,release 1.2: DRC ECO on release 1.1 (8 supply bond pad TopVia2 arrays removed; 1 pad link narrowed to 26 um; fill end caps); SIGNOFF PASS with the kit's extra rules (863 rules; 0 markers against 37742 in run 014); figures recorded
019,8af7b29,signoff,1.265,0.00,0.083,,0,1834537,release 1.2: make signoff --release from a clean checkout; SIGNOFF PASS under the release bars on the four configurations with the record checks; every own check of the four releases passes; 81 minutes
020,f336332,signoff,1.028,0.00,0.035,22,0,1853626,power breakdown of release 2.0 from run 019's power check: core 13.695 of 38.346 mW; clock pins 6.304 mW and tree cells 4.177 mW
021,027d44b,signoff,1.054,0.00,0.009,12,0,1852024,release 2.1 (clock gates on idle registers; tree settings): SIGNOFF PASS with the kit's extra rules; 35.817 mW on the workload with 11.169 mW in the core (18.4% below release 2.0); 18 trials before it
022,027d44b,signoff,1.054,0.00,0.009,12,0,1852024,make signoff --release from a clean checkout with five releases: SIGNOFF PASS on releases 1.0 to 2.0; release 2.1 failed only its record check (rows committed later); every own check passes; 108 minutes
023,0107f0e,signoff,1.054,0.00,0.009,12,0,1852024,release 2.1 under the release bars from a clean checkout: SIGNOFF PASS with the record check; every own check passes; 22 minutes
024,9c6c4b9,signoff,1.029,0.00,0.060,14,0,1847821,release 2.1 again: FIFO entries without a reset (equal to release 2.0's RTL with gates as enables); transmit lane buffers; tap reach 1.1 mm: SIGNOFF PASS with the kit's extra rules; 35.663 mW with 11.014 mW in the core (19.6% below release 2.0)
025,6f59674,signoff,1.029,0.00,0.060,14,0,1847821,make signoff --release from a clean checkout with five releases: SIGNOFF PASS on every configuration with its record check; the five final DEFs as released; every own check passes; 109 minutes
026,6295c7a,eco,1.029,0.00,0.060,,0,1847846,release 2.2 ECO on release 2.1's final database: first plan (receive FIFO write side too) dropped after review R1; 3 gates for 2 changed clears with no repair; nets rerouted 26 against a first goal of 16
027,48dea8d,signoff,1.029,0.00,0.060,,0,1847846,release 2.2 recorded: SIGNOFF PASS with the kit's extra rules; 35.664 mW; cells added 3 of 6; nets rerouted 26 of 32; every own check passes; strict antenna deck clean
028,5025fe0,signoff,1.029,0.00,0.060,,0,1847846,make signoff --release from a clean checkout with six releases: SIGNOFF PASS on every configuration with its record check; releases 1.0 to 2.1 at their released final DEFs and release 2.2 at run 027's (733b282c65a4); every own check passes; 136 minutes
029,d7be8a6,signoff,1.265,0.00,0.083,,0,1834561,release 1.3: release 2.2's functional ECO on release 1.2's final database (3 gates for 2 clears; no repair); SIGNOFF PASS with the kit's extra rules (863 rules; 0 markers); cells added 3 of 6; nets rerouted 9 of 32; every own check passes; strict antenna deck clean
030,876491b,signoff,1.265,0.00,0.083,,0,1834561,make signoff --release from a clean checkout with seven releases: SIGNOFF PASS on every configuration with its record check; releases 1.0 to 2.2 at their released final DEFs and release 1.3 at run 029's (8be89771e418); every own check passes; 163 minutes with the sign-off command at 12 cores
031,fe11903,signoff,0.773,0.00,0.088,0,0,1848591,release 2.3 layouts with planned ref_clk leaves (21 layouts): layout 21 spread 0.357/0.460 ns (goal 0.55); insertion 2.785/2.888 ns; tx_clk_div 2.943 ns; divider 0.900 ns from the registers' mean in shift; 36.233 mW; sign-off without --record passes 30 checks and fails record (no row)
032,fe11903,trial,,,,157,,,release 2.3's clock script on release 2.0's netlist: not passed; spread 0.937 ns and tx_clk_div sinks 4.0 ns on layout 18's script; global routing overflow 157 on layout 21's; two probes not in the repository
033a,15d29fb,signoff,0.671,0.00,0.059,,0,1849181,release 2.4 recorded: release 2.2's layout with the drain ECO (4 gates) and two gate pairs on each receive lane; SIGNOFF PASS with the kit's extra rules; receive spread 0.368 ns over both edges; 35.684 mW; cells added 154 of 176; nets rerouted 212 of 472; every own check passes; strict antenna deck clean
033b,15d29fb,signoff,1.265,0.00,0.083,,0,1835034,release 1.4 recorded: release 1.3's layout with the drain ECO (42 gates) and a gate pair on each receive lane; SIGNOFF PASS with the kit's extra rules; receive spread 0.375 ns over both edges; cells added 85 of 168; nets rerouted 233 of 680; every own check passes; strict antenna deck clean
034,5edafbb,signoff,1.265,0.00,0.083,,0,1835034,signoff run --release on releases 2.4 and 1.4 one at a time: SIGNOFF PASS under the release bars with the record check matching run 033 (18 of 18 figures each); release 2.4's figures as run 033a; no make signoff from a clean checkout
035a,dd7a7a8,signoff,1.265,0.00,0.083,,0,1836814,release 1.5 recorded: release 1.4's layout with the slot release ECO (253 gates for 163) and 119 repair cells; SIGNOFF PASS with the kit's extra rules; offer_reuse fails on release 1.4's RTL with 5 lines and passes; cells added 372 of 506; nets rerouted 971 of 2076; 37.674 mW; every own check passes; strict antenna deck clean
035b,dd7a7a8,signoff,0.671,0.00,0.058,,0,1851939,release 2.5 recorded: release 2.4's layout with the slot release ECO (251 gates for 172) and 204 repair cells; SIGNOFF PASS with the kit's extra rules; cells added 455 of 502; nets rerouted 1098 of 2028; 35.693 mW; setup with crosstalk +0.076 ns; ref_clk spread 0.674 ns; every own check passes; strict antenna deck clean
036,7a0b078,signoff,1.265,0.00,0.083,,0,1836814,make -j2 signoff SIGNOFF_FLAGS=--release from a clean checkout: every layout rebuilt to its released or recorded DEF; SIGNOFF PASS under the release bars on releases 1.5 and 2.5 with the record check (18 of 18 each) and every own check passing (15 of 15 each); 67 minutes; release 2.5's figures as run 035b
037a,7af7c77,signoff,1.265,0.00,0.083,,0,1836814,release 1.5 with the supply vias stage: four TopVia2 arrays over the core supply pads' own removed; SIGNOFF PASS under the release bars; the pad ring DRC passes and its bad case fails release 1.4's GDS on TV2.a and TV2.b; final DEF 0ff111c858b8
037b,7af7c77,signoff,0.671,0.00,0.058,,0,1851939,release 2.5 with the supply vias stage: four TopVia2 arrays over the core supply pads' own removed; SIGNOFF PASS under the release bars; the pad ring DRC passes and its bad case fails release 2.4's GDS on TV2.a and TV2.b; final DEF 6538e55fc7f6
