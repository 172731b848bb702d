run,date,commit,hist_depth,stage,clk_core_wns_ns,clk_core_tns_ns,clk_mac_wns_ns,clk_reg_wns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
place-1,2026-12-25,24d5fc1,4,placement,-6.064,-5665.854,-0.031,7.758,-0.248,n/a,n/a,n/a,36458,settings to queue counters through the filter comparison and a 48-bit subtraction on the queue pop
place-2,2026-12-25,24d5fc1+,4,placement,-0.024,-0.034,-0.188,0.35,-0.247,n/a,n/a,892380,38228,RTL with the registered trace decision before its commit (fd91324); hold not repaired
place-3,2026-12-25,fd91324,2,placement,-3.929,-125.394,-0.183,8.307,-0.248,n/a,n/a,876981,34682,abc without a delay target gave a 32-bit ripple incrementer in the packer
place-4,2026-12-25,4a37c6d+,2,placement,-0.294,-2.258,-0.174,9.916,-0.248,n/a,n/a,878162,35616,abc with map {D} at 60% of the period; prefetch region 69.3% against 55%
place-5,2026-12-25,0d1098a,2,placement,-0.531,-1.801,-0.171,9.932,-0.245,n/a,n/a,873177,35616,FIFO column at 630 um: every region at most 52.2%; 48-bit timestamp incrementer 0.53 ns late
place-6,2026-12-25,3019861+,2,placement,0.046,0.000,-0.188,0.556,-0.244,n/a,n/a,915898,36483,seven-word prefetch and lone-channel grant; timestamp in three counters; mot prefetch north of the frame buffers
cts-1,2026-12-25,4d00cbf,2,clock tree,-0.024,-0.059,0.103,9.92,0.027,n/a,n/a,1033608,47290,stock tree at clusters of 8 and 150 um; SRAM clocks on early taps; clk_mac registers behind six delay buffers; 908 hold buffers
route-1,2026-12-26,56ba84d,2,detailed route (4 passes),-2.599,-104.389,0.131,9.44,-0.107,1685,7015,1061300,48980,trial route: global router gives no track over the SRAMs; setup -3.60 ns and hold -0.081 ns in signoff
route-2,2026-12-26,3de845d+,2,global route (repaired),-0.654,-8.768,0.275,9.384,-0.009,0,n/a,1038441,47597,database of run cts-1; SRAM master a core master during global routing so Metal5 over the SRAMs is open; overflow 0 before and after repair
route-3,2026-12-26,3de845d+,2,global route (two repair rounds),-1.415,-16.391,0.479,10.004,0.012,0,n/a,1074804,48644,back-to-back SRAM gap 2 um; placement repaired to 0.4 ns margin without sg13g2_buf_1; setup -3.271 ns after the first round; 236 nets detoured over twice their span (mot settings through the dsp channel; vertical crossings of the prefetch strip)
route-4,2026-12-26,3de845d+,2,first global route,-7.343,-374.682,0.571,10.187,-0.576,0,n/a,1107247,n/a,settings copies held in their port's band by name and repair to 0.8 ns slew: 6431 repeaters at placement; 39 extra global-route passes and 23% more wire than route-2; dropped
route-5,2026-12-26,f0e4433,2,first global route (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,repair to 0.8 ns slew and re-tapped SRAM clocks without the held settings copies: 6328 repeaters at placement; setup -0.55 ns after the tree; the first global route still clearing overflow after 35 extra passes; stopped
route-5b,2026-12-26,f0e4433+,2,global route (two repair rounds),-0.788,-12.348,0.553,10.036,-0.456,0,n/a,1065989,n/a,the flow of route-5 at 1.5 ns slew (6 threads): 4946 repeaters at placement; setup -0.139 ns after the tree; first global route -2.071 ns; hold -0.456 ns from a 0.78 ns clock skew between neighbouring cpu FIFO registers
route-6,2026-12-26,92976ce,2,global route (two repair rounds),-0.229,-2.156,0.581,10.048,-0.365,0,n/a,1064342,n/a,tree of route-5b; clock nets on Metal4 and Metal5 (6 threads); first global route -1.401 ns and hold -0.031 ns; hold -0.365 ns on 674 FIFO-to-prefetch paths after the last reroute moved the clock arrivals
route-6d,2026-12-26,92976ce,2,detailed route (24 passes; stopped in antenna repair),n/a,n/a,n/a,n/a,n/a,0,3,n/a,n/a,global route of route-6 at 8 threads; 3 router violations after 24 passes (1 h 32 min); 335 antenna nets; diode legalization failed on the fill (DPL-0036) and no database was written
route-7,2026-12-26,92976ce+,2,detailed route (8 passes; trial),-1.888,-56.002,0.755,9.995,-0.470,0,773,1064342,48033,global route of route-6; ROUTE_PASSES=8 ANTENNA_ROUNDS=0 ECO_ROUNDS=0 at 14 threads (41 min); extracted in the flow with the typical rules; the sign-off run of this layout is in runs/route-7.rst
route-8,2026-12-26,129500b,2,detailed route (24 passes; antenna round stopped),-1.881,-55.561,0.755,9.995,-0.470,0,3,1064342,48033,global route of route-6 at 12 threads (1 h 34 min); extracted in a session of its own with the typical rules; 335 antenna nets; the stage's antenna round placed 491 diodes and its next pass left 20076 router faults; stopped
route-8a,2026-12-26,a6a8680,2,final (no ECO round) and sign-off,-2.722,n/a,n/a,n/a,-0.411,0,3,1064300,48033,checkpoint of route-8 with ECO_ROUNDS=0; signoff whole: SIGNOFF OPEN with 22 passed; 3 DRC markers and 3 LVS shorts (route-7: 49322 and 49); figures of signoff at the slow and fast corners; runs/route-8.rst
route-8e,2026-12-26,98287fb,2,timing ECO round (unfinished),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,one ECO round on the route-8 checkpoint at 12 threads: SRAM tap move; 491 diodes; 84 clock split buffers; 493 hold buffers; 3533 nets rewired; its detailed route was at pass 17 (158 faults) when this row was written
route-9,2026-12-26,6c570d0,2,global route (two repair rounds),-0.971,-6.251,0.551,9.685,-0.115,0,n/a,n/a,n/a,release build from a clean clone with make route THREADS=8 (synthesis to global route in 21 min); pins clear of the grid's via stacks; round 1 had setup -0.671 and hold +0.006 ns; detailed route running at landing
route-10,2026-12-26,d66433b,2,global route (two repair rounds and antenna repair); detailed route unfinished,-5.632,-254.289,0.579,9.849,-0.341,0,n/a,n/a,n/a,release build from a clean clone with make signoff THREADS=12; wire model fitted to route-8a's extraction; 304 antenna diodes at global route and none left; 78 clock split buffers at the tree; round 1 -4.453 and round 2 -10.887 ns setup; detailed route at 553 faults after pass 15 and 1371 after pass 17 at 20:33 (passes of 15 to 30 minutes on a few hard places); runs/route-10.rst
route-10g,2026-12-26,44637aa,2,global route probes (no repair),-5.034,-213.7,n/a,n/a,n/a,0,n/a,n/a,n/a,scripts/global_route_probe.tcl on route-10's tree at 3 threads: without congestion iterations setup -0.909 ns with vertical overflow 10412 (9753 over the SRAMs); with 50 iterations 308 nets detoured over twice their span (+335 mm); critical-net preference 30%: -3.450 ns and 100%: -6.211 ns
route-9d,2026-12-26,9af0ec5,2,detailed route (unfinished),n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,the route-9 global route (commit 6c570d0) routed by the current detailed-route stage at 10 threads; 165 router faults after pass 15 at 20:33 with passes of 6 to 20 minutes; no final views
route-11,2026-12-26,cabc3c8+,2,global route (two repair rounds and antenna repair),-0.313,-2.093,0.685,10.123,0.008,0,n/a,n/a,n/a,frame buffers flush with the north edge; prefetch region 474 x 536 um below them; netlist of route-10; 8 threads; first global route -2.474 ns; 5.42 m of wire; 0 antenna nets left; cpu read FIFO's SRAM clock lead 0.177 ns slow; runs/route-11.rst
route-11w,2026-12-26,cabc3c8+,2,global route (two repair rounds and antenna repair),-0.640,-13.730,0.564,10.128,-0.077,0,n/a,n/a,n/a,as route-11 with the prefetch region 810 x 308 um; 7 threads; first global route -6.384 ns; 5.56 m of wire; 7 antenna nets left; cpu read FIFO's SRAM clock lead 0.004 ns slow; detailed route started as a measure of routing time
route-11a,2026-12-26,cabc3c8+,2,global route probe (no repair),-5.574,-914.8,n/a,n/a,n/a,0,n/a,n/a,n/a,tree of route-11 with layer adjustments 0.45 0.35 0.1 in place of 0.2 0.1 0 (4 threads): 5.76 m of wire against 5.40 m; not adopted
route-12,2026-12-26,610fd7e,2,final and sign-off,-1.300,-10.31,0.689,10.132,-0.116,0,0,1071269,48222,release build from a clean clone with make signoff THREADS=7 (synthesis to GDS 1 h 18 min; detailed route clean after 17 passes in 51 min); SIGNOFF FAIL only on three pending rows with nothing left under them; routing DRC and LVS clean; open: setup (slow-corner max RC) hold clock-pin slew electrical antenna (88 nets); runs/route-12.rst
route-12e,2026-12-26,610fd7e,2,timing ECO round (stopped),n/a,n/a,n/a,n/a,n/a,n/a,279,n/a,n/a,make eco ECO_ROUNDS=1 on route-12's routed block (5 threads): 176 diodes and 167 repair cells; 584 nets rerouted; detailed route stalled at 223 to 280 faults (shorts with supply straps over the FIFO column); stopped in pass 21
route-12x,2026-12-27,d61b215,2,timing ECO round (ended with faults),-2.012,-18.700,0.528,9.912,-0.334,n/a,17,n/a,n/a,flow/eco.tcl with parasitics per corner and ECO_ROUNDS=1 on route-12's routed block (6 threads): read -1.300 ns and -0.116 ns as signoff does; repaired to +0.107 and +0.050 ns estimated; 737 nets rerouted; detailed route ended with 17 faults on one repeater net routed across the FIFO column; -2.012 ns after the round; not adopted
route-13,2026-12-27,d61b215,2,final (detailed route with 418 faults),-0.873,-3.437,0.574,10.183,-0.023,0,418,n/a,n/a,release build from a clean clone with make signoff THREADS=8; parasitics per corner as signoff reads them and margins 0.4 ns setup 0.1 ns hold; global route -0.892 ns with all 30 misses in the capture units distance logic; detailed route 418 faults after 24 passes (2 h 4 min) mostly two repair nets guided across the FIFO column on Metal4; final-stage figures at scaled capacitance; runs/route-13.rst
route-14,2026-12-27,897ae03,2,final and sign-off (detailed route with 4 faults),-0.400,-0.883,0.934,10.163,-0.008,0,4,1086920,48696,make signoff THREADS=8 from a clean clone: distance counted in capture; SRAM pin registers at their pins; status snapshot in the register block; Metal2-Metal4 closed over the SRAMs; global route -0.287 ns after antennas; detailed route 4 Metal5 shorts over the dsp read FIFO after 24 passes (47 min); sign-off setup -0.400 ns (4 endpoints; flush marks) hold -0.008 ns; clocks pass; 2 slew and 1 capacitance pins; 87 antenna nets; DRC clean; runs/route-14.rst
route-14e,2026-12-27,897ae03,2,timing ECO round,-1.850,-19.318,0.940,10.164,0.002,n/a,3,n/a,n/a,make eco ECO_ROUNDS=1 on route-14's routed block (4 threads): 154 diodes; 57 buffers and 17 resized cells; 258 nets rerouted in 17 passes; 3 faults left; flush start to marks -1.850 ns; not adopted; runs/route-14e.rst
route-15,2026-12-27,2c4570b,2,global route repair round 1 (stopped),-2.013,-18.517,0.850,9.483,0.051,0,n/a,n/a,n/a,compressor delta in halves; abc target 35%; pin-register cones; frame-buffer midpoints; first global route -6.014 ns against route-14's -1.354 ns; stopped and withdrawn; runs/route-15.rst
route-16,2026-12-27,cb98bae,2,final and sign-off (detailed route with 5 faults),0.331,0.000,0.827,10.038,0.051,0,5,1081710,48521,make signoff THREADS=8 from a clean clone: flush start through a register; global route -0.045 ns after antennas; detailed route 5 Metal5 shorts just inside macro pin edges after 24 passes (58 min); sign-off setup +0.331 ns hold +0.051 ns at every corner and mode; clocks pass (77 ps; port skew 0.488 ns); 5 SRAM input slew pins; 118 antenna nets; DRC clean; LVS 2 shorts; runs/route-16.rst
eco-1,2026-12-27,cb98bae+,2,functional ECO and sign-off,0.141,0.000,0.812,10.036,0.050,n/a,0,1083400,48639,make eco-layout THREADS=4 on route-16's routed block: 84-cell patch with the replaced logic left in place; 110 cells added (13 diodes) and none moved; 183 nets rerouted; sign-off setup +0.141 ns hold +0.050 ns; frozen equiv routing LVS DRC pass; 668 ps clock slew on u_config.idle_close_reg; one capacitance pin and 6 new antenna nets on base nets that the router moved; gatesim fails on the synthesized netlist as well; runs/eco-1.rst
eco-2,2026-12-27,cb98bae+,2,functional ECO and partial sign-off,0.140,0.000,0.822,10.039,0.050,n/a,1,n/a,48640,make eco-layout THREADS=4 on route-16's routed block: new flops at their clock leaves; antenna faults that the base lacks repaired; repair round on extracted parasitics after every route (first extraction -0.178 ns; one buffer); 111 cells added and one resized; 196 nets rerouted; sign-off --only frozen equiv slack clocks electrical antenna routing structure: setup +0.140 ns hold +0.050 ns; route-16's 118 antenna nets and 5 SRAM slew pins only; 1 short (route-16's own); runs/eco-2.rst
route-17,2026-12-27,0b16556,2,final and sign-off (eco stage at 787e341),-0.850,-1.677,0.611,9.939,0.020,0,0,1083200,48658,make signoff THREADS=8 from a clean clone: Metal5 obstruction at macro pin edges; two-deep hold loops and two-drive registers at SRAM inputs; compressor fix CR-3; routed-antenna diodes (119; 1 net left); detailed route clean after 14 passes (56 min); setup -0.850 ns on the packer's grant-to-mark chain after the antenna repair at global route; port skew 0.628 ns; 1 slew pin (frame buffer 1 B_MEN); DRC clean; floorplan check 1 register outside the mot channel; runs/route-17.rst
route-18,2026-12-27,18717be,2,global route (stopped twice),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,repair after the antenna repair at global route on route-17's tree: incremental repair stopped with EST-0104 (5efbde7); diode-only antenna repair ahead of the repair rounds stopped with DPL-0036 on an SRAM (18717be); withdrawn in 7f441c3; runs/route-18.rst
route-17e,2026-12-27,c3db155,2,eco stage and sign-off,-1.076,-1.980,0.606,9.939,0.020,0,0,n/a,48662,make signoff THREADS=8 in a clean clone on route-17's routed stages: diode rounds 101/10/1/0 nets (118 diodes); timing round with slew repair of one net (1 buffer) and sizeup/swap (4 cells); 19 nets rerouted; setup -0.852 to -1.076 ns; antennas and electrical clean; runs/route-17e.rst
eco-3,2026-12-27,ee274c7,2,functional ECO (stopped),-0.302,n/a,n/a,n/a,0.028,n/a,n/a,n/a,n/a,make eco-layout THREADS=4 on route-17e's routed block: 91-cell patch proved; 123 cells added and 4 resized; antenna faults of the ECO 0 after three rounds; repair on extracted parasitics saw the base's own misses and its legalization stopped with DPL-0033 (eco_cell_45 over a sized-up base cell); runs/eco-3.rst
eco-4,2026-12-27,0689b05,2,functional ECO (stopped),-0.742,n/a,n/a,n/a,0.030,n/a,n/a,n/a,n/a,make eco-layout THREADS=4 on route-17e's routed block with the legalization fix: eco-3's DPL-0033 gone; extracted -2.543 ns then -0.742 ns after round 1 (130 added 9 resized); round 2 repair stopped with RSZ-0074 (rebuffer from stale global routes); runs/eco-4.rst
route-19,2026-12-27,320d22b,2,final and sign-off,0.149,0.000,0.369,9.972,0.053,0,0,1088832,48917,make signoff THREADS=8 from a clean clone: packer mark from pending_words alone (RTL freeze row); tree stage balances port registers (2 buffers); pin registers 20 um inside the macro span; setup -0.143 ns at global route after the antenna repair; detailed route clean after 14 passes (54 min); eco stage diode rounds 105/6/2 nets with 1 left (payload_limit[0] at a scan input; ratio 401); signoff: slack and clocks pass (setup +0.149 hold +0.053 port skew 0.400); antenna 1 net; all own checks pass; runs/route-19.rst
route-19e,2026-12-27,04d3ae8,2,eco stage and sign-off,0.153,0.000,0.369,9.974,0.053,0,0,1088872,48921,make signoff THREADS=8 in a clean clone on route-19's routed stages: diode rounds 105/6/2 nets then round 4 buffers the one pin a diode did not protect; 0 antenna nets; setup +0.153 hold +0.053; SIGNOFF PASS for btu (28 checks); runs/route-19e.rst
route-19e-eco,2026-12-27,04d3ae8,2,functional ECO and sign-off,-0.108,-0.441,n/a,n/a,0.053,0,0,1091250,49041,make signoff-eco in route-19e's run: 80-cell patch; 120 added 2 resized 206 nets rerouted; extracted -0.180/-0.126/-0.108 ns; SIGNOFF OPEN for btu_eco (28 passed; slack open); views stopped on the ECO SPEF's date and passed after it was set; runs/route-19e.rst
eco-6,2026-12-27,7aa00df,2,functional ECO (trial),-1.878,-45.841,0.350,9.974,0.052,0,0,n/a,n/a,"flow/eco_functional.tcl by hand at 6 threads on route-19e's base: patch of 71 cells without buffer chains (was 80); base cells on ECO paths may be resized; try 1 stopped with DPL-0033 (size past a row end); try 2 extracted -0.181/-0.073/-1.878 ns, the last on a base net rerouted at twice its capacitance; 114 added 3 resized; runs/eco-6.rst"
route-20,2026-12-28,0a43867,2,final and sign-off,0.153,0.000,0.369,9.974,0.053,0,0,1088872,48921,"make signoff THREADS=8 from an empty build in a clean clone of 7aa00df, advanced to 6e0e719, 1e7afcb (ECO stage files) and 0a43867 (pending list) while it ran; base DEF and netlist byte-identical to route-19e; SIGNOFF PASS for btu (28 checks); every own check passes; views of both revisions built and checked; release 1.0; runs/route-20.rst"
route-20-eco,2026-12-28,0a43867,2,functional ECO and sign-off,0.100,0.000,0.357,9.974,0.053,0,0,1090880,49030,"make signoff-eco in route-20: 71-cell patch without buffer chains; extracted -0.181 then +0.100 ns (base cells on the ECO paths sized, extraction read after each pass); round 1 handed on; 109 added 3 resized 195 nets rerouted; SIGNOFF PASS for btu_eco (29 checks); ECO own checks pass; runs/route-20.rst"
route-21,2026-12-28,0c2fe62,2,sign-off of btu,0.153,0.000,n/a,n/a,0.053,0,0,1088900,48921,"rebuild of release 1.0 (make global-route THREADS=8, make gds THREADS=4, signoff -j 4) for comparison; SIGNOFF PASS for btu with route-20's figures; runs/route-22.rst"
route-22,2026-12-28,1f45504,2,final and sign-off,-0.450,-0.698,n/a,n/a,0.043,0,0,1019800,47562,"make signoff THREADS=8 from an empty build in a clean clone: lighter tree, rebuilt latency chains, scan by leaf, SRAM lead, buf_8 repeaters, packer region rule; 54.731 mW; SIGNOFF FAIL for btu (slack, port skew 0.589, 3 pins over capacitance); ECO lane stopped on a shared digest file; runs/route-22.rst"
route-26,2026-12-28,61bbf16,2,tree (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"whole packer-to-packer cone in the packer region (518 cells); late port flops moved one at a time hung six flops on the dsp channel-1 clock gate output, branch 0.930 ns late; full build stopped at the tree stage; runs/route-27.rst"
route-26b,2026-12-28,7aab9cd,2,global route (stopped),-13.671,-810.276,-1.407,10.080,-0.434,0,n/a,n/a,n/a,"route-26's placement, late branches move their top clock input (port registers within 0.189 ns at the tree); first global route -13.7 ns on prefetch pending-word counts routed round the FIFO column; stopped in repair; runs/route-27.rst"
route-27,2026-12-28,641b8a6,2,final and sign-off,0.268,0.000,0.826,9.957,0.059,0,0,1015229,47264,"make signoff THREADS=8 from an empty build in a clean clone, 3 h 01 min: packer region by edge crossings (314 cells), late port branches moved, ECO repairs capacitance; 54.347 mW, port skew 0.277; SIGNOFF PASS for btu and every own check; runs/route-27.rst"
route-27-eco,2026-12-28,641b8a6,2,functional ECO and sign-off,0.183,0.000,n/a,n/a,0.059,0,0,1017300,47374,"ECO lane of route-27: 110 added 3 resized 197 nets rerouted; rounds -1.238 +0.164 +0.183; SIGNOFF FAIL for btu_eco on one pin at 362.7 fF (u_prefetch_mot_wr.pending_words[6]_reg/Q); ECO own checks pass; runs/route-27.rst"
eco-7,2026-12-28,61bbf16,2,functional ECO layout (stopped),-2.726,n/a,n/a,n/a,0.045,0,n/a,n/a,n/a,"ECO layout stage on route-22's base in a scratch checkout at 4 threads: extracted -2.847 then -2.726 on u_prefetch_mot_rd.pending_words[9]_reg/D (resized flop's D net rerouted at 0.47 pF); stopped writing eco/cells.txt after its checkout's script changed under it; runs/route-27.rst"
eco-8,2026-12-28,c3d2242,2,functional ECO and sign-off,0.169,0.000,n/a,n/a,0.059,0,0,1017164,47369,"make signoff-eco THREADS=8 on a copy of route-27's build: one net over the kit's capacitance limit buffered beside its driver; round 1 handed on; 105 added 3 resized 190 nets rerouted; SIGNOFF PASS for btu_eco (29 checks); ECO own checks pass; runs/route-27.rst"
route-28,2026-12-28,f3b6076,2,final and sign-off,0.268,0.000,0.826,9.957,0.059,0,0,1015229,47264,"release 1.1: make signoff THREADS=8 from an empty build in a clean clone, uninterrupted, 3 h 24 min, exit 0; base layout equals route-27's; 54.347 mW, port skew 0.277; SIGNOFF PASS for btu (28 checks) and every own check; runs/route-28.rst"
route-28-eco,2026-12-28,f3b6076,2,functional ECO and sign-off,0.169,0.000,n/a,n/a,0.059,0,0,1017164,47369,"ECO lane of route-28: one net over the kit's capacitance limit buffered; round 1 handed on; 105 added 3 resized 190 nets rerouted (as eco-8); SIGNOFF PASS for btu_eco (29 checks); ECO own checks, views and check-views pass; runs/route-28.rst"
route-29,2026-12-30,f25149c,2,final and sign-off,0.007,0.000,0.529,10.034,0.070,0,0,1033700,48781,"make gds THREADS=8 in a clean clone of f25149c (RTL repairs, spare cells, prefetch count rule), 4 h 31 min; detailed route 24 passes, 1 short left and cleared by the eco stage; lanes of make signoff at 2e26a1b: SIGNOFF FAIL for btu (electrical: _45039_/Y 303.5 fF over 300), check-floorplan fails on one prefetch cell, functional ECO stopped on spare registers (fixed in 5cad4d1, not rerun); 55.133 mW, spares 1,435 cells 18,449 um2 0.383 mW; runs/route-29.rst"
route-30,2026-12-30,beefbfc+973820b,2,final (sign-off stopped),-0.280,-0.370,0.286,10.033,0.012,n/a,n/a,n/a,n/a,"make signoff THREADS=8 in a clean clone of beefbfc (prefetch strip blockage), clone at 973820b from the detailed route on (eco stage of 973820b); floorplan check passes; eco round 1 -0.028, round 2 -0.280 (resizer estimate and a whole-block global route that detoured _02248_ to 209 fF, slew 3.03 ns); lanes stopped by the session end, no verdict; runs/route-30.rst"
route-30f,2026-12-30,d05e17d,2,eco stage and sign-off,0.221,0.000,0.280,10.033,0.015,0,0,1036639,48985,"make signoff THREADS=8 in route-30's clone at d05e17d: eco stage (sizing on extracted wires, incremental global route of touched nets) on route-30e's antenna database, route-30 base stages; 0 router faults; SIGNOFF PASS for btu (28 checks), every own check passes; 55.242 mW, port skew 0.467 (spare register); runs/route-30f.rst"
route-30e,2026-12-30,28fbb4d,2,antenna and eco stages and sign-off,0.349,0.000,0.247,10.033,0.015,n/a,141,1036600,n/a,"make antenna then make signoff THREADS=8 in route-30's clone at 28fbb4d: antenna stage of its own, sizing on extracted wires, box guides for rerouted nets; 141 router faults (shorts to supply nets over the frame buffers); SIGNOFF FAIL for btu (routing, drc, lvs), setup +0.191 at sign-off; runs/route-30e.rst"
route-30f-eco,2026-12-30,d05e17d,2,functional ECO and sign-off,0.051,0.000,n/a,n/a,0.012,0,0,1040613,49151,"ECO lane of route-30f: patch 85 cells, 166 added and 1 resized after repair and antenna rounds; round 0 handed on (+0.110 extracted; rounds 1 and 2 read -0.601 and -0.008); SIGNOFF PASS for btu_eco (29 checks), frozen 0 changes; ECO own checks, views and check-views pass; port skew 0.491 (spare register); runs/route-30f.rst"
