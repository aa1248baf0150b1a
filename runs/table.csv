run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
g1,track_group,place,0.200,0,-0.568,,,562241,chains stitched by location; ideal clocks
g2,track_group,cts,-0.414,-59.04,0.040,,,609131,repeaters every 100 um; group_clock_tree
g3,track_group,cts,0.008,0,0.049,,,593794,switches locked; 400 um; group_clock_tree
g4,track_group,grt,-0.547,-56.89,0.010,0,,595655,hold repair only; group_first_route
g5,track_group,route,0.001,0,0.022,0,0,592808,grt figures after setup repair; group_first_route
g5s,track_group,sign-off,-0.424,,-0.105,,0,592814,recovery; fanout and port buffer misses; group_first_route
g6,track_group,final,0.018,0,0.050,0,0,601356,ECO read -2.279 before repair; group_first_route
g7s,track_group,sign-off,0.058,0,0.045,0,0,601356,three slew pins over; group_first_route
g8,track_group,final,0.255,0,0.051,0,0,601840,current RTL; hand-off; group_hand_off
g8s,track_group,sign-off,0.254,0,0.051,0,0,601840,every layout and timing check passes; group_hand_off
t1,track_formatter,place,-0.530,-7.66,,,,5356917,trial group views; ideal clocks; top_global_route
t2,track_formatter,cts,,,,,,,stopped by RSZ-0060 (hold buffer limit); top_global_route
t3,track_formatter,cts,-0.434,-8.08,0.031,,,5404804,ring tree delayed; top_global_route
t4,track_formatter,cts,0.035,0,0.001,,,5403722,port buffers behind their pins; top_global_route
t5,track_formatter,grt,,,,9130,,,band 378 um; 15 rounds; top_global_route
t6,track_formatter,cts,0.102,0,0.062,,,5217542,routed group views; current RTL
t7,track_formatter,grt,,,,2748,,,band 378 um; Metal5 straps 40 um apart; 15 rounds; top_global_route
t8,track_formatter,grt,,,,1028,,,band 462 um; 15 rounds; top_global_route
t9,track_formatter,cts,-0.038,-0.038,0.059,,,5213234,SRAMs 100 um from the keep-out; top_global_route
t9g,track_formatter,grt,,,,73,,,same floorplan; 15 rounds; top_global_route
t10,track_formatter,grt,,,,,,,t9 floorplan with full extra rounds; stopped after 40 minutes still iterating; top_global_route
t9a,track_formatter,grt,,,,0,,,t9 tree; Metal3 adjustment 0.15; 25 rounds with congestion allowed; top_route
t9i,track_formatter,cts,,,,,,,t9 tree; shift IR estimate 1.775% VDD and 1.427% VSS; top_route
t11,track_formatter,cts,0.038,0,0.042,,,5215648,17 um margin feeds; 48 TopMetal2 pairs; interleaved band straps; IR 1.688% VDD 0.582% VSS; top_route
t12,track_formatter,cts,0.031,0,0.032,,,5215570,TopMetal2 starts with VDD; rows to 1.92 um of the keep-out; IR 0.602% and 0.594%; top_route
t12g,track_formatter,grt,,,,51,,,t12 tree; 100 rounds; stopped by the router at 51 in the SRAM channel; top_route
t13,track_formatter,cts,0.017,0,0.053,,,5217380,SRAM channel 144 um; IR 0.647% and 0.621%; 0 overflow in 11 rounds with congestion allowed; top_route
t14,track_formatter,grt,0.055,0,-0.031,0,,5225997,t13 floorplan; 56 s; 984 hold buffers (5.72%); top_route
t14,track_formatter,final,0.017,0,0.048,,0,5226997,one antenna net left (ratio 349); floorplan to GDS in 20 minutes; top_route
t14s,track_formatter,final,0.0097,,-0.781,,,,signoff without drc and lvs; antenna; shift hold and one load open; top_route
t15,track_formatter,final,0.008,0,0.051,,0,5228220,fix stage; 1055 hold buffers (6.08%); top_route
t15s,track_formatter,final,0.00087,,0.0514,,,,signoff without drc and lvs; every check passes; top_route
t15f,track_formatter,final,0.00087,,0.0514,,0,,whole signoff run: SIGNOFF PASS (30 checks); flat timing and phases fail in own checks; top_route
t16,track_formatter,final,0.008,0,0.051,,0,5228634,phase delay cells at the group pins (2 2 3); only new cells move; phases pass; scan_en window 0.660 to 1.139 ns at slow; top_route
t17,track_formatter,final,0.008,0,0.051,,0,5228482,phase delay cells (2 1 2); phases 8.236 ns; scan_en window 0.262 to 1.131 ns; flat timing -0.500 ns setup; top_route
t17f,track_formatter,final,0.0018,,0.0509,,0,,whole signoff run: SIGNOFF PASS (30 checks); IR 0.925%; top_route
g9,track_group,final,0.254,,0.051,,0,,whole signoff run on the GDS streamed without time stamps: SIGNOFF PASS (28 checks); top_route
x1,track_formatter,grt,-0.097,-1.005,0.054,0,,5228478,trial from scratch: group chan_ready 4.6 ns and core tree delayed to the groups' registers; stopped in the fix stage; top_route
g10,track_group,final,0.055,0,0.048,,0,602592,channel budgets 4.75 in and 4.85 out; clock-path slew limit; sign-off failed electrical (2.84 ns slew on a routed net) and clock-pin slew (198 ps typ); closure
t18a,track_formatter,grt,,,,34,,,balanced core tree and phase trees; incremental global route left 34 overflows (GRT-0116); closure
t18,track_formatter,final,0.191,0,0.051,,,5224847,full reroute where the incremental one fails; flat setup +0.116 ns but hold -0.747 ns on ring inputs; clock slew 0.802 ns on a group ring pin; closure
g11,track_group,final,0.057,,0.040,,0,,fix stage at the group: slow nets buffered and three clock pins; sign-off passes but record; closure
t19,track_formatter,final,0.054,0,0.045,,,5227050,"ring pins balanced; extra hold margin at group pins; flat hold passes and flat setup -0.219 ns; sign-off failed port buffers, chan_ready setup -0.015 ns, a shift hold and clock-pin slew; closure"
t20,track_formatter,final,0.205,0,0.030,,,5223872,scan_out bound instead of case analysis; fix-stage margins; flat setup -0.130 ns; sign-off failed two idle scan outputs (-0.832 ns); closure
t21,track_formatter,final,0.032,0,0.053,,0,5225790,scan_out ring arcs bound at 40 ns; sign-off failed one idle scan output (-0.367 ns) and one pin's capacitance (650 fF); flat setup -0.205 ns; one clock pin 0.846 ns; closure
t22a,track_formatter,final,-0.007,-0.007,0.037,,0,5220658,scan ports bound at a shift period; channel taps as stubs to the edge; post-route pass without setup sizing; sign-off setup -0.005 ns (cw_valid to cw_ready); flat setup -0.055 ns; closure
t22,track_formatter,final,0.126,0,0.050,,0,5220650,post-route pass sizes for setup with the SDC's uncertainty at the group pins; sign-off passes every check but the record (setup +0.061 ns hold +0.044 ns); flat setup -0.034 ns; clock slew 0.606 ns; closure
t23,track_formatter,final,0.095,0,0.052,,0,5221252,setup uncertainty 0.25 ns at the group pins through the flow and groups balanced to half a step; flat setup -0.081 ns; sign-off clock check failed two register clock pins at 157 ps (typical); withdrawn; closure
c4,track_formatter,final,0.126,0,0.050,,0,5220650,clean make signoff of 05dee1d; SIGNOFF PASS at both levels with t22's figures; flat setup -0.034 ns; closure
c6,track_formatter,final,0.185,0,0.056,,0,5220969,clean make signoff of c388973 (release 1.0 build); placement mirrored one more cell than c4; sign-off passes but the record of c4; release runs pass at d503233; flat setup -0.029 ns; release
c7,track_formatter,final,0.126,0,0.050,,0,5220650,flow of c6 rebuilt from 7c3bf0f; top identical to c4 and t22; its group's views also written with the derates added in a scratch folder to measure them; stopped before its sign-off; closure
c8,track_group,final,0.102,0,0.045,,0,602251,chan_ready budget 4.9 ns; views carry the group's own derates in their check arcs; release runs pass; release
c8,track_formatter,final,0.158,0,0.052,,0,5224836,clean make signoff of 0d781e2 resumed at 18bdf39; flat timing passes in every mode (setup +0.118 ns hold +0.050 ns); sign-off +0.049/+0.052 ns; release 1.1 build; release
c9,track_formatter,final,0.158,0,0.052,,0,5224836,clean make signoff of 66d778f without a stop; both levels byte-identical to c8; SIGNOFF PASS at both levels from make signoff; every own check passes; release
c10,track_group,final,0.098,0,0.051,,0,602760,clean make signoff of 49f2f6c; chains end on clk flops; own mirroring pass; SIGNOFF PASS; c11 byte-identical; release
c10,track_formatter,final,0.064,0,0.058,,0,5231254,same run; designed reset trees; sign-off failed clocks (three register clock pins at 249 ps typical); every own check passed; flat setup +0.044 ns; release
c11,both,final,,,,,,,second clean make signoff of 49f2f6c side by side with c10; every stage output byte-identical to c10; make stopped during own checks; release
c12,track_group,final,0.098,0,0.051,,0,602760,clean make signoff of 2fd848d (release 1.2 build); identical to c10; SIGNOFF PASS; release
c12,track_formatter,final,0.064,0,0.051,,0,5231341,post-route pass buffers three register clock pins; SIGNOFF PASS at both levels; release
c13,both,final,,,,,,,second clean make signoff of 2fd848d side by side with c12; every stage output byte-identical to c12; SIGNOFF PASS at both levels; release
d1,track_formatter,cts,0.080,0,0.054,,,5212898,designed core distribution on c12's placement: trunk and taps under the pins; switch at the die's middle; clusters by region split into gates and registers with per-gate trims; 361 hold cells; top_clock_tree
d1,track_formatter,grt,0.094,0,0.012,0,,5219964,same run (first trial of clusters by region only: grt setup -0.351 ns on cw_valid to a directly clocked register); 491 hold cells (2.92%); top_clock_tree
d2,track_formatter,grt,0.081,0,-0.004,0,,5219736,trunk to a branch midway between the taps and the west tap beside the SRAM column; small register clusters merged; 458 hold cells (2.72%); top_clock_tree
d3,track_formatter,grt,0.059,0,-0.083,0,,5210952,same with buf_8 at the tree builder's roots; clock power estimated 4.29 mW on placement parasitics against 6.62 mW for c12; hold repair took 27 minutes; top_clock_tree
d3,track_formatter,fix,,,,,,,same run with a double-width rule on the trunk nets: the fix stage's incremental route left eight trunk and tap nets open (DRT-0206); rule dropped; top_clock_tree
d4,track_formatter,final,0.080,0,-0.024,,0,5213218,d3's flow on the default wire at a 600 um pitch (built in d3's folder); the post-route pass's hold repair on placement estimates left column[30] to slot[28] at -0.024 ns; top sign-off failed slack only; top_clock_tree
d5,track_formatter,final,0.080,0,0.059,,,5213164,post-route pass and final stage of the release flow run on d4's fix database; same as c14's; top_clock_tree
c14,track_group,final,0.098,0,0.051,,0,602760,clean make signoff (release 1.3 build); every group stage output identical to c12; SIGNOFF PASS; release
c14,track_formatter,final,0.080,0,0.059,0,0,5213164,designed core clock distribution; clock power 4.67 mW (c12 6.98); register latency 3.170 ns; 613 hold cells (3.80%); SIGNOFF PASS at both levels; every own check passed; top_clock_tree
c15,both,final,,,,,,,second clean make signoff side by side with c14; every stage output byte-identical to c14; SIGNOFF PASS at both levels; release
p1,track_group,cts,,,,,,,c14's tree builder rerun on c14's placement; mean clock arrival 2.027 ns; clock network 9.52 mW on placement parasitics; group_power
p2,track_group,cts,,,,,,,designed tree built by script; gate roots behind the first repeater; clock network 4.81 mW; gated trees 0.3 ns late; group_power
p3,track_group,grt,,,,,,,gate roots on the root's net; stopped in the global-route repair by GRT-0228 (edge usage underflow); group_power
p3b,track_group,grt,-0.105,,0.130,0,,587920,p3 with the global-route repair outside the incremental router; 716 hold buffers; group_power
p4,track_group,final,-0.135,-0.182,0.078,,,588684,leaf and branch spread limits and gate drivers; chan_ready[0] to count[6]; clock network 5.13 mW; reviewed; group_power
p5,track_group,final,-0.034,-0.034,0.052,,,587768,column roots sg13g2_buf_16; leaves within 100 um; group_power
p6,track_group,grt,-0.314,-2.198,0.076,,,586683,branches sg13g2_buf_8; 533 hold buffers; ECO stage stopped by RSZ-0074; group_power
p7,track_group,final,0.026,0,0.064,,0,587372,roots raised at half a balance cell; sign-off 25.063 mW; clock network 5.17 mW; every check but record passed; group_power
p8,track_group,cts,,,,,,,p7 with the top's trunk wire in the clock estimates and two more changes; target 2.292 ns; stopped; group_power
p9,track_group,final,-0.023,-0.023,0.066,,,585021,p8 with the clock wire fitted to p4's routed nets; dropped; group_power
p7t,track_formatter,final,0.041,0,0.053,,,5213618,top on p7's views; flat setup +0.106 ns hold +0.053 ns; phases 8.358 and 9.300 ns; hold cells 3.96%; sign-off LVS stopped for want of the group's sign-off on the same build and DRC not ended when recorded; group_power
c16,track_group,final,0.026,0,0.064,0,0,587372,clean make signoff of 146ab3b (release 1.4 build); every stage output identical to p7; sign-off 25.06 mW; clock network 5.17 mW; 742 hold cells (3.02%); SIGNOFF PASS; release
c16,track_formatter,final,0.041,0,0.053,0,0,5213618,top on c16's group views; every stage output identical to p7t; block 124.97 mW; flat setup +0.106 ns hold +0.053 ns; phases 8.358 and 9.300 ns; 639 hold cells (3.96%); SIGNOFF PASS at both levels; every own check passed; release
c17,both,final,,,,,,,second clean make signoff of 146ab3b side by side with c16; every stage output byte-identical to c16; SIGNOFF PASS at both levels; release
c18,track_group,final,-0.014,-0.014,0.109,0,0,590883,clean build of 874f973 (configuration crossing cleared at clk edges); sign-off setup -0.0136 ns read_reserve into the seed gate; clock-pin slew 153.43 ps on six pair_seed registers; top stopped in routing; release
c19,both,route,,,,,,,second build of 874f973 beside c18; group identical to c18; stopped with c18; release
tp1,track_group,final,0.069,0,0.109,,,591005,c18's group through the post stage; setup repaired by one resize; five clock-pin buffers left pair_seed[37] at 225 ps typical (flow extraction); not signed off; release
tp2,track_group,final,0.069,0,0.109,,0,590892,c18's group through the post stage with the leaf sg13g2_buf_2 taken to sg13g2_buf_4; sign-off setup +0.065 ns hold +0.109 ns; clock-pin slew 123.66 ps; 25.127 mW; every check but record passed; release
c20,track_group,final,0.069,0,0.109,0,0,590892,clean build of fdf864c; every stage output identical to tp2; release
c20,track_formatter,final,0.058,0,0.035,0,0,5216158,top on c20's group views; sign-off setup +0.058 ns hold +0.035 ns; block 125.44 mW; release
c21,both,final,,,,,,,second clean build of fdf864c side by side with c20; every stage output byte-identical to c20; release
c22 (c297a29),track_group,final,0.013,0,0.081,,,590172,build of c297a29 with the group's derived outline at 1542.24 x 771.12 um; sign-off setup +0.020 ns hold +0.068 ns; stopped; release
c22 (c297a29),track_formatter,final,0.045,0,0.040,,,5402998,top on that group at 3240.48 x 2054.64 um, over both die-area goals; record run setup +0.043 ns and hold -0.031 ns (shift fast; scan_in[19] to u_group3/scan_in[3]); stopped; release
c22,track_group,final,0.080,0,0.058,0,0,587832,clean build of c4146dc with the outline held at 1512 x 756 um; sign-off setup +0.077 ns hold +0.058 ns; clock-pin slew 121.59 ps; 25.073 mW; release
c22,track_formatter,final,0.018,0,0.050,0,0,5214872,top on c22's group views; sign-off setup +0.010 ns hold +0.050 ns; block 125.57 mW; release
c23,both,final,,,,,,,second clean build of c4146dc side by side with c22; every stage output byte-identical to c22; release
c24,track_group,final,0.035,0,0.084,0,0,589944,clean build of 5a32083 (two-flop configuration acknowledge); sign-off setup +0.034 ns (chan_ready[1]) hold +0.084 ns; clock-pin slew 123.13 ps; 25.114 mW; release
c24,track_formatter,final,0.062,0,0.039,0,0,5209160,top on c24's group views; sign-off setup +0.073 ns (cw_valid to cw_ready) hold +0.044 ns; block 124.99 mW; release
c25,both,final,,,,,,,second clean build of 5a32083 side by side with c24; every stage output byte-identical to c24; release
x2,both,final,,,,,,,rebuild of 30eccea (release 1.7) for the antenna measure; group and top final figures as c24's; top GDS 82 gate polygons over the kit's antenna ratio with only the joined metal protected; first top attempt stopped in the ECO stage (GRT-0232) on flow files edited under it; antenna
c26,track_group,final,0.023,0,0.066,0,0,590268,clean build of 3d357de (diodes on every boundary pin); 284 diodes; sign-off setup +0.022 ns hold +0.066 ns; 25.09 mW; GDS passes make check-antenna; antenna
c26,track_formatter,final,0.039,0,0.068,0,0,5214483,top on c26's group views; 1155 diodes; sign-off setup +0.046 ns hold +0.029 ns; block 125.33 mW; GDS 6 gate polygons over the antenna ratio (frame_wrap[2] of u_group3 2995.6); antenna
c27,both,final,,,,,,,second clean build of 3d357de side by side with c26; every stage output byte-identical to c26; antenna
c29,track_group,final,0.043,0,0.062,0,0,591667,clean build of e9fe7cc..a12cdf9 (crossing launch waits for a write; 130 port diodes at the floorplan; ECO buffers on routed nets round a bank: four after -2.553 ns); sign-off setup +0.043 ns hold +0.062 ns; 25.16 mW; GDS passes make check-antenna; antenna
c29,track_formatter,final,0.056,0,0.050,0,0,5215628,top on c29's group views; post stage rerun after the reset rule's crash and the clock repeaters on diodes; sign-off setup +0.049 ns hold +0.050 ns; block 125.28 mW; GDS passes make check-antenna; antenna
