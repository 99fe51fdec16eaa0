run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
place_01,"68,925 cells, 10,971 registers",placed,-0.297,-3.459,-0.687,-,-,-,reset released through a chain of 28 buffers; lane 0 scale path
place_02,"66,141 cells, 10,897 registers",global placement,-2.359,-33.424,-0.722,-,-,-,lane 1 scale to complex multiplier over long wires
place_02,"66,141 cells, 10,897 registers",placed,-3.276,-47.576,-0.688,-,-,-,reset and scan enable trees rebuilt; no setup repair
place_02,"66,141 cells, 10,897 registers",placed,-1.273,-10.843,-0.688,-,-,-,setup repair after the stitch
place_03,"66,141 cells, 10,897 registers",global placement,-1.482,-6.265,-0.724,0.099,-,"2,490,138",platform technology LEF
place_03,"66,141 cells, 10,897 registers",placed,0.551,0.000,-0.684,0.099,-,"2,548,226",early sign-off passes; scan chains of 1364 fail the check
place_04,"66,116 cells, 10,897 registers",global placement,-2.153,-44.535,-0.724,0.099,-,"2,493,533",eight threads
place_04,"66,116 cells, 10,897 registers",placed,0.560,0.000,-0.681,0.099,-,"2,549,376",setup repair without pin swaps; equivalence in 17 s
place_05,"66,116 cells, 10,897 registers",global placement,-0.662,-5.443,-0.725,0.0995,-,"2,488,594",twelve scan chains
place_05,"66,116 cells, 10,897 registers",placed,0.033,0.000,-0.687,0.0995,-,"2,546,649",chains of 908 and 909; floorplan check passes
place_06,"66,117 cells, 10,897 registers",global placement,0.455,0.000,-0.720,0.0995,-,"2,488,594",decision ring rewritten for the mutant reading
place_06,"66,117 cells, 10,897 registers",placed,-1.214,-3.046,-0.693,0.0995,-,"2,546,649",legalization after the repair undid it in lane 1
place_07,"66,117 cells, 10,897 registers",placed,0.562,0.000,-0.693,0.0988,-,"2,547,070",second repair round after legalization
place_08,"66,158 cells, 10,897 registers",placed,-1.028,-5.203,-0.686,-,-,-,trial: synchronizer stages kept off stretch ends; not in this revision
route_01,"66,158 cells, 10,897 registers",clock tree,0.565,0.000,0.100,-,-,"2,596,805",SRAM tree from the port 0.76 to 0.80 ns ahead; hclk and clk_fe delayed at their roots to the core's latency
route_01,"66,158 cells, 10,897 registers",global route,0.100,0.000,0.084,0 edges,-,"2,619,810",wires over 600 um buffered; 13 tracks over at the strip before repair
route_01,"66,158 cells, 10,897 registers",routed,0.548,0.000,0.067,-,0,"2,619,837",no router violation in 54 s
route_01,"66,158 cells, 10,897 registers",ECO,0.547,0.000,0.067,-,0,"2,619,906",slew and load on extracted wires; delay cell for shift-mode removal of the core reset
route_01,"66,158 cells, 10,897 registers",sign-off,0.174,0.000,0.003,-,0,"2,619,906",full_2: crossings open on two scan chain joins; all else passes
route_01,"66,158 cells, 10,897 registers",sign-off,0.174,0.000,0.003,-,0,"2,619,906",full_3: SIGNOFF OPEN with 29 checks passed; crossings open on two scan chain joins
route_02,"66,168 cells, 11,045 registers",sign-off,-0.366,-0.575,0.064,0 edges,0,"2,619,906",full_4 and full_5: crossings pass; setup misses on the sample buffer read multiplexer
place_09,"66,168 cells, 11,045 registers",placed,0.425,0.000,-0.678,-,-,-,write-back registers held in a region over their channel
place_10,"67,046 cells, 11,240 registers",global route,-3.363,-131.223,-0.498,GRT-0115,-,-,read register stage per sample macro pair; write-back region over the whole channel crowded the channel mouths; stopped before detailed routing
place_11,"67,046 cells, 11,240 registers",ECO,0.347,0.000,0.028,0 edges,0,-,write-back registers in a band of eight rows mid-channel
place_11,"67,046 cells, 11,240 registers",sign-off,-0.094,-0.094,0.001,0 edges,0,-,full_6: setup misses on the 4:1 sample read multiplexer; crossings fail on one scan join at a synchronizer; shift hold at +0.001 ns
route_03,"67,046 cells, 11,240 registers",placed,0.544,0.000,-0.692,-,-,-,synchronizer stages kept together in the chains; crossing paths held to 0.5 ns
route_03,"67,046 cells, 11,240 registers",routed,-0.103,-0.293,0.081,0 edges,0,"2,659,806",no router violation
route_03,"67,046 cells, 11,240 registers",ECO,0.515,0.000,0.078,0 edges,0,"2,660,093",routed repair with a 0.5 ns setup margin
route_03,"67,046 cells, 11,240 registers",sign-off,0.335,0.000,0.065,0 edges,0,"2,660,093",full_8: SIGNOFF PASS with 29 checks passed
route_03,"67,046 cells, 11,240 registers",sign-off,0.335,0.000,0.065,0 edges,0,"2,660,093",make signoff from an empty build folder at 8a02ae0: SIGNOFF PASS with 30 checks passed
route_04,"67,046 cells, 11,240 registers",sign-off,0.330,0.000,0.045,0 edges,0,"2,640,751",full_11: SIGNOFF PASS; release_a0 with views: SIGNOFF PASS, 31 passed
release_11,"62,233 cells, 11,240 registers, 305 inferred clock gates",sign-off,0.119,0.000,0.076,0 edges,0,"2,600,982",full_13: SIGNOFF PASS with 30 checks passed; power 87.20 mW
release_11,"62,233 cells, 11,240 registers, 305 inferred clock gates",sign-off,0.133,0.000,0.067,0 edges,0,"2,616,057",full_14: SIGNOFF PASS with 30 checks passed; power 86.95 mW; SRAM pins on tie cells of their own; B0 full_b0_4: SIGNOFF PASS with 31 passed
release_11,"62,233 cells, 11,240 registers, 305 inferred clock gates",sign-off,0.133,0.000,0.067,0 edges,0,"2,616,057",make signoff from an empty build folder at e6a0f07: A0 SIGNOFF PASS with 31 passed and B0 with 32; final DEFs equal full_14 and full_b0_4
release_12,"62,233 cells, 11,240 registers and 180 spare flip-flops, 1,943 spare cells",sign-off,0.405,0.000,0.080,-,0,"2,643,792",full_16: SIGNOFF PASS with 30 checks passed; power 89.34 mW; 726 delay cells; B0 by metal only on the spares full_b0_5: SIGNOFF PASS with 31 passed (0 cells added or moved; base layers held)
release_12,"62,233 cells, 11,240 registers and 180 spare flip-flops, 1,943 spare cells",sign-off,0.405,0.000,0.080,-,0,"2,643,792",make signoff from an empty build folder at 0a56e1a: A0 SIGNOFF PASS with 31 passed and B0 with 32; final DEFs equal full_16 and full_b0_5
release_12,"62,233 cells, 11,240 registers and 180 spare flip-flops, 2,060 spare cells",sign-off,0.277,0.000,0.110,-,0,"2,651,121",full_17: floor sites at twice B0's census with margin; SIGNOFF PASS with 30 checks passed; power 89.13 mW; 893 delay cells; B0 by metal only on the spares full_b0_6: SIGNOFF PASS with 31 passed (0 cells added or moved; base layers held; 422 nets rerouted)
release_12,"62,233 cells, 11,240 registers and 180 spare flip-flops, 2,060 spare cells",sign-off,0.277,0.000,0.110,-,0,"2,651,121",make signoff from an empty build folder at 5e73bf1: A0 SIGNOFF PASS with 31 passed and B0 with 32; final DEFs equal full_17 and full_b0_6
fast_on_full17,"62,233 cells, release 1.2's A0 layout (full_17) timed with the 160 MHz grade's constraints",sign-off,-0.615,-47.020,0.110,-,-,"2,651,121","246 of 23,906 setup endpoints under 0 ns at 6.25 ns, in 53 groups: the failing set before any RTL change"
fast_grade,"62,829 cells, release 1.2's RTL synthesized at 6.25 ns, 11,240 registers and 184 spare flip-flops, 2,090 spare cells",placed,0.153,0.000,-0.664,-,-,-,"placed slack inside the plan's bound for RTL cuts (about -0.31 ns), so no cut was built"
fast_base0,"62,829 cells, the fast grade's first routed layout",sign-off,0.496,0.000,-0.008,-,0,-,"slack, electrical and clocks only: removal of fe_rst_n at the front-end synchronizer in shift mode at the fast corner missed by 8 ps"
fast_2,"62,829 cells, the fast grade with delay cells before fe_rst_n's reset pins",sign-off,0.376,0.000,0.090,-,0,"2,663,295","SIGNOFF PASS with 30 passed at 6.25 ns; power 99.53 mW; 735 delay cells; real write data of the lanes keeps 3.48 ns of room (fast_1 was the same layout without committed views and record)"
release_13,"A0, B0 and the 160 MHz grade (62,829 cells)",sign-off,0.376,0.000,0.090,-,0,"2,663,295","make signoff from an empty build folder at 09e0c3d: A0 SIGNOFF PASS with 31 passed, B0 with 32, chest_fast with 31; final DEFs equal full_17, full_b0_6 and fast_2"
base0,"fast B0 on the mended fast A0 (188 spares), as first built",sign-off,-5.311,-66.25,0.096,-,0,-,"slack and electrical only: 55 endpoints miss behind the decode _021561_, whose fanout buffer stood 386 um off; slew over the limit on 9 pins"
r1,"base0 with reader buffers and lifts through inverter pairs",sign-off,-2.974,-8.913,0.105,-,0,-,"slack and electrical only: only ack_rdata[16..20] miss; floor paths and floor registers meet; slew over the limit on 2 read-back pins"
r3,"r1 with spares kept and the read-back a21oi gates beside the read data",sign-off,-1.930,-5.82,0.127,-,0,-,"slack and electrical only: ack_rdata[16..20] still miss; 321 fF on floor_k[0]; not kept"
r4,"r1 with spares kept (the fast grade's settings)",sign-off,-2.348,-6.689,0.102,-,0,-,"slack and electrical only: ack_rdata[16..20] miss by 0.300 to 2.348 ns, every other path meets (worst +0.284 ns, A0's); the read side needs spares beside the register file's read data in A0"
