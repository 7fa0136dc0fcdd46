run,what,stage,wns_ns,tns_ns,hold,overflow,drc,area
001,first synthesis,synthesis,n/a,n/a,n/a,n/a,n/a,"part 16,888 cells; top 30,851 cells"
002,bench and mutants,RTL,n/a,n/a,n/a,n/a,n/a,n/a
003,"first placement, part",detailed placement,-2.14,-1198,not run,n/a,n/a,"52.0% of the core"
003,"first placement, top",detailed placement,-7.58,-785,not run,n/a,n/a,"46.1% of the spine rows"
004,crossbar slot pools,synthesis,n/a,n/a,n/a,n/a,n/a,"top 27,032 cells"
005,"placed timing, part",detailed placement,+0.20,0,not run,n/a,n/a,"53.1% of the core"
005,"placed timing, top",detailed placement,+0.14,0,not run,n/a,n/a,"47.1% of the spine rows"
006,"partition routed, first sign-off",GDS,-0.472,-1.751,-0.010,0,0,"54.6% of the core, 329,450 um2 of cells"
007,mutants after the crossbar rewrite,RTL,n/a,n/a,n/a,n/a,n/a,"top 23 of 30, partition 27 of 30"
008,scan shift-capture-shift simulation,placed netlists,n/a,n/a,n/a,n/a,n/a,"8 chains of 1,514 to 1,515 flops, all pass"
009,"partition repaired after routing, signed off",GDS,+0.297,0,+0.031,0,0,"54.6% of the core, 328,758 um2 of cells"
010,four-state reset simulation,placed netlists,n/a,n/a,n/a,n/a,n/a,"16 control outputs defined, pass"
011,"partition at the frozen outline, 230 um queue band",global route,n/a,n/a,n/a,189,n/a,"1,605.12 x 1,031.94 um"
011,"partition, placement density 0.45",global route,n/a,n/a,n/a,199,n/a,"1,605.12 x 1,031.94 um"
011,"partition, 180 um queue band, clock trim, signed off",GDS,+0.084,0,+0.040,0,0,"57% of the core, 322,470 um2 of cells"
012,"top first pass, unrepaired",GDS,-2.049,-29.98,+0.006,0,6,"34,624 cells, 481,197 um2"
013,make signoff (top sign-off stopped in DRC),GDS,-2.078 (flat),-30.09,+0.040,0,6,"partition SIGNOFF PASS; top 10 checks failed"
014,"partition, fitted wire capacitance",repair stage,+0.487,0,+0.025,0,0,"1,605.12 x 1,031.94 um"
014,"top, fitted wire capacitance, repair stopped (GRT-0703)",detailed route,-0.014,-0.014,-0.053,0,0,n/a
014,"top repair stage outside the incremental route, on the same detailed route",repair stage,+0.100,0,+0.045,0,0,"6 cells changed, 11 nets rerouted"
015,"both levels rebuilt, top repaired on extracted wires; sign-off subset",GDS,+0.073,0,+0.062,0,0,"routing 10 opens, 2 drivers on scan_out, 227 ports unbuffered"
016,"both levels closed; every layout check of sign-off passes at both levels",GDS,+0.050,0,+0.021 (flat),0,0,"part 23,348 cells, top 35,859 cells"
017,"first clean make signoff: SIGNOFF PASS at both levels, 17 own steps pass (commit c72867e)",GDS,+0.050,0,+0.021 (flat),0,0,"part 23,348 cells, top 35,859 cells"
018,"release bars at both levels: SIGNOFF PASS, 17 own steps pass (commit 0f6f107)",GDS,+0.050,0,+0.021 (flat),0,0,"views with pg_pin Liberty and resolved SDC"
019,"release bars at both levels: SIGNOFF PASS, 17 own steps pass (commit a0ef4ef)",GDS,+0.050,0,+0.021 (flat),0,0,"part 23,348 cells, top 35,859 cells"
020,"release 1.0: SIGNOFF PASS at both levels with the release bars, 17 own steps pass (commit 4108209)",GDS,+0.050,0,+0.021 (flat),0,0,"part 23,348 cells, top 35,859 cells"
021,"power of release 1.0 (run 020) by class, unit and register group, and register load activity on the RTL workload",sign-off reports,n/a,n/a,n/a,n/a,n/a,"154.45 mW: flops 60.95, SRAMs 39.19, clock tree 32.64"
022,"trial partition with clock gates (RTL 46d1663, repair stage of f603fb4): 23.59 mW against 29.89 mW; split margin 0.15 ns and Metal3 at 0.45 from it",GDS,+0.472,0,+0.026,0,0,"part 21,509 cells, 315,952 um2"
023,"release 1.1 build from a clean clone of f603fb4, carried to ee2814a through the top's fanout split and second repair round",GDS,+0.200,0,+0.026,0,0,"part 21,698 cells (317,828 um2), top 512,163 um2"
024,"release bars on the release 1.1 candidate (f162f84): SIGNOFF PASS at both levels, 117.61 mW; own flat clock spread 0.630 ns over 0.6 ns",GDS,+0.200,0,+0.020 (flat),0,0,"part 21,698 cells, top 34,743 cells"
025,"release 1.1 rebuilt from a clean clone of af55b44, carried to a18c906 for the top's repair stage: gated branches' wires read, flat clock balance by chain, antenna values in the partition abstract (top diodes 2,873 to 410); flat spread 0.584 ns",GDS,+0.331,0,+0.025,0,0,"part 317,420 um2, top 498,011 um2"
026,"release 1.1 (5f92c4e): SIGNOFF_RELEASE=1 make signoff on run 025's build, SIGNOFF PASS at both levels with the release bars, 17 of 17 own steps, 117.63 mW",GDS,+0.331,0,+0.004 (flat),0,0,"part 21,656 cells, top 32,675 cells"
027,"release 1.2 candidate from a clean clone of 339f937: spares at both levels, partition clock balanced on extracted wires (0.226 ns), flat spread 0.430 ns, flat hold +0.068 ns, strict antenna clean; partition sign-off fails one clock-pin slew (150.81 ps at typical), fixed in 1d8ed6c",GDS,+0.317,0,+0.044,0,0,"part 22,592 cells, top 32,868 cells"
028,"release 1.2 build from a clean clone of 9526e59 (leaf split of 1d8ed6c): partition SIGNOFF PASS recorded, worst clock slew 123.5 ps, spread 0.241 ns; spine registers spread 0.459 ns, flat spread 0.485 ns over the 0.45 ns target; top sign-off not run",GDS,+0.258 (top repair),0,+0.045,0,0,"part 22,631 cells, 329,600 um2"
029,"release 1.2 build from a clean clone of 19da027 (spine subtree balance in the top's repair stage): SIGNOFF PASS recorded at both levels, flat spread 0.410 ns, strict antenna clean on both GDS",GDS,+0.278,0,+0.045,0,0,"part 22,631 cells, top 32,956 cells"
030,"release 1.2 (fd4700a): SIGNOFF_RELEASE=1 make signoff on run 029's build, SIGNOFF PASS at both levels with the release bars, 17 of 17 own steps, 118.07 mW",GDS,+0.278,0,+0.066 (flat),0,0,"part 22,631 cells, top 32,956 cells"
031,"design revision 2 as a metal-only change on run 029's routed top, three tries: equivalence fixed for invalid FSM states, register nets named as the RTL, the clock nets' non-default rule lifted while routing (372 to 56 nets with new wires); sign-off 31 of 32, record not yet taken",GDS,+0.278 (flat),0,+0.066 (flat),0,0,"top 32,956 cells, 17 spares taken"
032,"release 1.3 build: clean clone of 1517129, SIGNOFF_RECORD=1 make signoff in one run (10,319 s): SIGNOFF PASS recorded for mps_part, mps_top and mps_top_eco, 31 of 31 own steps; the changed top equals run 031's third try",GDS,+0.278,0,+0.066 (flat),0,0,"top 32,956 cells, 0 added, 17 spares taken, 284 nets rerouted"
033,"release 1.3 (8b97e10): SIGNOFF_RELEASE=1 make signoff on run 032's build, SIGNOFF PASS for mps_part, mps_top and mps_top_eco with the release bars, 31 of 31 own steps, 118.10 mW",GDS,+0.278,0,+0.066 (flat),0,0,"top 32,956 cells, 0 added, 17 spares taken"
034,"release 1.4 build: both levels built again on a new machine with an empty build folder (run 032's figures), then SIGNOFF_RECORD=1 make signoff at 71a8423 with the moved ready reset pin (5,089 s): SIGNOFF PASS recorded for mps_part, mps_top and mps_top_eco, 33 of 33 own steps, the top's floorplan check on the placed and the changed top among them",GDS,+0.278,0,+0.066 (flat),0,0,"top 32,956 cells, 0 added, 17 spares taken, 5 pins moved, 288 nets rerouted"
035,"release 1.4 (dd47671): SIGNOFF_RELEASE=1 make signoff on run 034's build, SIGNOFF PASS for mps_part, mps_top and mps_top_eco with the release bars, 33 of 33 own steps, 118.10 mW",GDS,+0.278,0,+0.066 (flat),0,0,"top 32,956 cells, 0 added, 17 spares taken, 5 pins moved"
036,"revision 1 mended: rtl/ clears AWREADY and ARREADY by the AXI4-Lite reset alone, revision 1's bench takes revision 2's port tests (core_reset fails on the old RTL, passes on the new); a new top layout from the mended RTL missed setup (-0.197 ns after repair, 1 fanout violation), so revision 1 is made as a metal-only change of release 1.2's base layers (one pin, 2 nets, 0 violations)",GDS,-0.197 (new layout),-0.885,+0.082 (new layout),0,0,"new layout abandoned; metal-only change: 0 cells changed, 230 nets rerouted"
037,"release 1.5 (639854c): SIGNOFF_RELEASE=1 make signoff on run 036's build (4,999 s), SIGNOFF PASS for mps_part, mps_top (revision 1, frozen among its 32 checks) and mps_top_eco with the release bars, 36 of 36 own steps, the floorplan check and the strict antenna deck on both changed tops among them",GDS,+0.278,0,+0.066 (flat),0,0,"top 32,956 cells, 0 added; revision 1: 1 pin moved, 230 nets rerouted"
