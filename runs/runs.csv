run,date,commit,hist_depth,stage,clk_core_wns_ns,clk_core_tns_ns,clk_mac_wns_ns,clk_reg_wns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
place-1,2026-12-25,24d5fc1,4,placement,-6.064,-5665.854,-0.031,7.758,-0.248,n/a,n/a,n/a,36458,settings to queue counters through the filter comparison and a 48-bit subtraction on the queue pop
place-2,2026-12-25,24d5fc1+,4,placement,-0.024,-0.034,-0.188,0.35,-0.247,n/a,n/a,892380,38228,RTL with the registered trace decision before its commit (fd91324); hold not repaired
place-3,2026-12-25,fd91324,2,placement,-3.929,-125.394,-0.183,8.307,-0.248,n/a,n/a,876981,34682,abc without a delay target gave a 32-bit ripple incrementer in the packer
place-4,2026-12-25,4a37c6d+,2,placement,-0.294,-2.258,-0.174,9.916,-0.248,n/a,n/a,878162,35616,abc with map {D} at 60% of the period; prefetch region 69.3% against 55%
place-5,2026-12-25,0d1098a,2,placement,-0.531,-1.801,-0.171,9.932,-0.245,n/a,n/a,873177,35616,FIFO column at 630 um: every region at most 52.2%; 48-bit timestamp incrementer 0.53 ns late
place-6,2026-12-25,3019861+,2,placement,0.046,0.000,-0.188,0.556,-0.244,n/a,n/a,915898,36483,seven-word prefetch and lone-channel grant; timestamp in three counters; mot prefetch north of the frame buffers
cts-1,2026-12-25,4d00cbf,2,clock tree,-0.024,-0.059,0.103,9.92,0.027,n/a,n/a,1033608,47290,stock tree at clusters of 8 and 150 um; SRAM clocks on early taps; clk_mac registers behind six delay buffers; 908 hold buffers
route-1,2026-12-26,56ba84d,2,detailed route (4 passes),-2.599,-104.389,0.131,9.44,-0.107,1685,7015,1061300,48980,trial route: global router gives no track over the SRAMs; setup -3.60 ns and hold -0.081 ns in signoff
