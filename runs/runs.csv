run,commit_or_state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,note
layout-0,a21617d,route,-18.7,-1712.0,5.7,31,0,56687,116975,first routed layout; setup at global route; 16650 hold buffers after the tree; vectorless IR 30% at 856 mW
layout-1,2c72c62 + grid and clock changes,route,,,,,6,58118,120285,pipelined RTL; M5 every 2.7 um and dense M8/M9 mesh; macro clock buffers; shorts at an accumulator stopped extraction
layout-2,layout-1 + M5 kept off macro pin edges,route,14.7,0.0,10.0,,6,58118,120285,same six markers at the accumulator pins; channel at 69% of its rows
layout-3,layout-2 + 12 um accumulator channel,route,,,,56,287,58118,120285,accumulator pins a quarter track off M5
layout-4,layout-3 + pins between M5 tracks,floorplan,,,,,,58118,120285,stopped: report buffer pushed off the core
layout-5,layout-4 + search both ways,route,22.3,0.0,10.0,,0,58118,120285,IR 1.82% VDD 1.32% VSS at 162.5 mW; insertion 388.1 ps at SS (bank 17 behind a BUFx4)
layout-6,layout-5 + BUFx12f at every macro clock pin,route,19.9,0.0,10.0,62,3,58118,120285,three markers at one accumulator pin
layout-7,layout-6 + route clean-up,final,18.0,0.0,6.3,62,0,58118,120285,extracted timing at SS and FF; IR 1.82% VDD 1.36% VSS; insertion 366.9 ps; SLVT 10.9% of 151114; ECO no-op
signoff-full2,ab733bd + flow scripts of 00:28,signoff,15.8,0.0,-93.3,,0,58118,120460,first whole sign-off run (flow8 layout): SIGNOFF FAIL on mutants crossings slack(hold shift/bist) electrical(scan_out buffers) record; power 149.2 mW; IR fed at M9 pins 0.65%
eco-1,layout-7 + make eco (flow shift bist),eco,23.2,0.0,5.1,,0,58118,120285,sign-off slack subset: all modes met; shift round added 80 hold buffers for 36 ahb-to-core handshake ends
signoff-pd-ir,layout-7,signoff,,,,,,58118,120285,sign-off power and ir subset with the bumps: 150.1 mW workload; drop VDD 1.62% VSS 1.38%; pass
flow10,7d48e43,eco,17.7,0.0,5.3,0,0,58118,120460,scan_out buffers and chain ends moved off first stages; ECO shift round 166 nets; GDS from the ECO DEF
signoff-full3,7d48e43 layout,signoff,22.6,0.0,-2.2,,0,58118,120460,second whole run: SIGNOFF FAIL 25 pass; core_rst_n port buffer; shift hold -2.2 ps FF; stale mutant and record rows; mutants 90% and 75%
ecotest2,030a5cf ECO on flow10,eco,22.6,0.0,5.8,,0,58118,120460,port buffers at core_rst_n test_mode and 4 scan inputs; 5 ps hold margin; sign-off slack and electrical pass
signoff-full4,a59a9b7,signoff,22.6,0.0,5.8,,0,58118,120460,third whole run: SIGNOFF PASS 28 pass; mutants 90% and 75%; power 149.8 mW; IR 1.71% VDD 1.39% VSS; written to runs/signoff.csv
signoff-function2,ac68fca,signoff,,,,,,58118,120460,function checks only on the new full-scale vectors: PARTIAL 6 pass; mutants 96.7% and 75%; gatesim 24 of 24
signoff-full5,24a2452,signoff,22.6,0.0,5.8,,0,58118,120460,fourth whole run: SIGNOFF PASS 28 pass; mutants 96.7% and 75%; figures otherwise as full4; written to runs/signoff.csv
flow12-cts,1efe0c7,cts,12.9,0.0,10.0,,,58118,120460,chains ordered by clock leaf after the tree; hold buffers 4773 (15900 in flow10) of which 186 on scan links (13298)
flow12,1efe0c7,eco,17.4,0.0,8.7,34,0,58118,120460,global route 8055 hold buffers (21226) and 1.430 m of wire; ECO port rounds buffered 32 inputs (36 buffers); 139224 cells (151740); sign-off slack and electrical pass (quick12)
signoff-full6,5e3f480,signoff,17.4,0.0,8.7,,0,58118,120460,fifth whole run on flow12: SIGNOFF PASS 29 pass incl. rebuilt and outline goals; power 148.7 mW; IR 1.71% VDD 1.43% VSS; written to runs/signoff.csv
release1,8b74a21,signoff,17.4,0.0,8.7,,0,58118,120460,release run on a fresh clone with an empty build folder: SIGNOFF PASS 30 pass with --release; final DEF identical to flow12; project-checks pass; 92 min
split12-func,release1 databases (flow12),cts and grt analysis,,,,,,58118,120460,functional hold split at FF in func with hold buffers taken out: 3011 flop ends across two clock gates (5285 buffers) of which 2885 shadow to broadcast copies in u_gram_reg (5062 buffers; effective skew 14.5 ps); 467 macro inputs; 182 port inputs
outline-fixed,ff57959,eco,,,,,0,58118,120460,fixed die and core on the unchanged netlist: final DEF byte for byte flow12's (runs/pd_8_gram_copies.rst)
t1fwd,ff57959 + trial,grt,,,,,0,58118,120460,broadcast gates one tree net up: 2467 hold cells after the tree and 4186 at global route (8055 in 1.0)
t2hb,ff57959 + trial,grt,,,,,0,58118,120460,HB1 to HB4 for hold repair: 3938 after the tree and 8152 at global route
t3lead,ff57959 + trial,route,,,,,0,58118,120460,gates up to four nets 22 ps before the earliest shadow gate: 5804; copies fixed but 757 broadcast-to-lane ends at the tree
t4fine,ff57959 + trial,route,,,,,3,58118,120460,nearest net 22 ps ahead at the gate and floor 104 ps: 4360 hold cells; 3 router markers
t5comb,ff57959 + trial,route,,,,,0,58118,120460,t4fine with HB1 to HB4: 3605 hold cells
t6grt,ff57959 + trial,route,,,,,0,58118,120460,t5comb with hold repaired at global route only: 3994
t7lead,ff57959 + trial,route,,,,,0,58118,120460,t6grt with 26 ps lead and floor 100 ps: 3908
t9hb24,ff57959 + trial,route,,,,,0,58118,120460,t5comb with margin 9 ps and HB2 to HB4 only: 3095
t10hbonly,ff57959 + trial,route,,,,,0,58118,120460,t9hb24 with the buffers barred during hold repair: 3052
flow14,5a919b9 with floor 156 ps,eco,12.1,0.0,5.2,,0,58118,120460,lead and floor at the flops; root buffer for the read clock mux enable: 3053 at routing and 3201 final; bist view period 667.9 ps
power14,flow14,signoff --only power,,,,,,58118,120460,workload power 148.56 mW at TT (1.0: 148.74); hold cells 0.32 mW (0.55)
t11buf,5a919b9 + trial,route,,,,,0,58118,120460,flow14 with a buffer of its own for gates short of the lead: 3190; not kept
flow15,5a919b9,eco,3.6,0.0,5.2,,0,58118,120460,floor 148 ps: 2682 hold cells at routing and 2839 final (8182 in 1.0); no router violation; bist view period 676.4 ps; ECO view setup 3.6 ps
full7,b1151b6 (flow15),signoff,9.4,0.0,8.7,,0,58118,120460,whole run with --record on flow15: SIGNOFF FAIL 28 passed; clocks failed on one pin (read clock mux enable flop 81.2 ps slew at TT against 60); its runs/signoff.csv was not kept
flow16,c80d79a,eco,18.8,0.0,5.2,,0,58118,120460,enable flop on the earliest tree net within 40 um: 2674 hold cells at routing and 2836 final; bist view period 661.2 ps; final DEF b7d87112
full8,6fcbec6 (flow16),signoff,28.8,0.0,6.6,,0,58118,120460,whole run with --record on flow16: SIGNOFF PASS 29 pass; power 148.61 mW; IR 1.71% VDD 1.38% VSS; 133916 placed cells; project-checks pass; written to runs/signoff.csv
release2,792c37a,signoff,28.8,0.0,6.6,,0,58118,120460,release 1.1 run on a fresh clone with an empty build folder: SIGNOFF PASS 30 pass with --release; final DEF identical to flow16; project-checks pass; 82 min
ci12,ee7f037,ci,,,,,,,,make ci through .ci/run on a fresh clone with an empty build folder and HOME: passed in 3887 s; constraint and SDC audit 3177 s; machine shared with spare trials
spares127,1e0fb17,spares,17.0,0.0,8.6,,0,58118,120460,127 spare groups at an 18 um planning reach after the ECO (ECO DEF = flow16's); flow timing; replaced by 123 groups at 19 um
full9,d830b8c (spares127),signoff,,,,,,58118,120460,whole run with --record on the 127 groups; stopped after 30 minutes when 19 um was found to reach; no record kept
flow17,8bd1a07,spares,17.1,0.0,8.3,,0,58118,120460,123 spare groups (2091 cells) at a 19 um planning reach; flow timing; ECO DEF = flow16's b7d87112; final DEF 5268cdca
full10,deeea6a (flow17),signoff,28.0,0.0,6.7,,0,58118,120460,whole run with --record on flow17: SIGNOFF PASS 30 pass; frozen 2091 added 0 moved; power 149.167 mW; 136007 placed cells; project-checks pass; written to runs/signoff.csv
release3,f8afdee,signoff,28.0,0.0,6.7,,0,58118,120460,release 1.2 run on a fresh clone with an empty build folder: SIGNOFF PASS 30 pass with --release (lock n/a in that clone); final DEF identical to flow17; GDS SPEF and netlist SHA-256 equal to full10's build; project-checks pass; 80 min
ci13,be97228,ci,,,,,,,,make ci through .ci/run on a fresh clone with an empty build folder and HOME: passed in 3102 s; constraint and SDC audit 2456 s; machine otherwise idle
power16,73af718 (flow16 ECO DEF),power,,,,,,58118,,signoff --only power on the ECO DEF of a rebuilt flow17 (final DEF MD5 5268cdca): 148.614 mW as full8; base of make power-delta
power17,73af718 (flow17),power,,,,,,58118,,signoff --only power on flow17 rebuilt from an empty build folder: 149.167 mW as full10; make power-delta puts 10.4 uW outside the spare line (5.8 on sinks of spare leaves; 5.7 switching on nets near the new wires)
ci14,9f97612,ci,,,,,,,,make ci through .ci/run on a fresh clone with an empty build folder and HOME: passed in 3380 s; constraint and SDC audit 2620 s; power-delta-bad passed
v1,867d0bf + trial settings,spares,12.5,,4.9,,0,58118,133898,1.3 trial: placement keeps no timing buffers (GPL_KEEP_OVERFLOW 0); tree nets loaded by the moves after the tree sized back; flow timing; latest core_clk sink 403.0 ps at SS with spares (377.1 before them); power p13_v1 147.539 mW
v2,867d0bf + trial settings,spares,15.2,,5.5,,0,58118,133919,1.3 trial: v1 with leaves aimed at 45 ps at SS; tree skew 24.5 ps at the tree stage; latest sink 364.4 ps with spares; power p13_v2 147.359 mW
v3,867d0bf + trial settings,spares,10.5,,7.3,,0,58118,134279,1.3 trial: v2 with set_opt_config -spend_slack 1 from global placement; power p13_v3 148.288 mW; dropped
v5,867d0bf + trial settings,spares,10.3,,5.1,,0,58118,134855,1.3 trial: v2 with leaves aimed at 55 ps; free-running spare leaf within 10 um; latest sink 359.4 ps; power p13_v5 146.343 mW; clocks check 63.5 ps at TT on spare pins of one leaf (c13_v5)
v8,4ef29cd (XOR off),spares,9.2,,5.4,,0,58118,134856,1.3 trial: v5 with SLVT to LVT on global routes where 25 ps of setup stays (6756 cells); power p13_v8 145.562 mW
v7,4ef29cd,spares,12.7,,5.4,,0,58118,134844,1.3 trial: v8 with XOR2/XNOR2 to xp5 too (6209 LVT and 7461 xp5 moves); power p13_v7 143.896 mW; sign-off t13_v7: setup +13.1 ps at SS and 60.4 ps clock slew at TT on spare pins (fail); make hold-margin gave 9.8 ps
flow18,3360683,spares,20.1,0.0,5.4,,0,58118,134966,release 1.3 layout: v7 with hold margin 10 ps; ECO setup margin 20 ps (flow +3.2 to +20.1 ps); at most four spare pins a leaf; 131 spare groups at an 18 um planning reach; insertion 248.2 to 358.0 ps at SS; 2977 hold cells; LEF unchanged
p13_main,3360683 (flow18),power,,,,,,58118,,signoff --only power on flow18: 144.294 mW (1.2 149.167); every class at or below 1.2's plus 0.1 mW
full11,5229070 (flow18),signoff,20.2,0.0,8.4,,0,58118,134966,whole run with --record on flow18: SIGNOFF FAIL 29 passed; electrical failed (5 flop inputs at up to 409 ps slew at SS behind XOR2xp5 on stale routes); power 144.294 mW; IR 1.49% VDD 1.21% VSS; clock slew 46.0 ps at TT; frozen 2227 added 0 moved; project-checks stopped
flow19,971717e,spares,20.5,0.0,5.0,,0,58118,134965,release 1.3 layout: flow18 rebuilt from global route with the recovery's 200 ps output slew check (14 moves undone on the new routes; 6342 LVT and 7609 xp5 moves); no input over 250 ps at SS in the flow's extraction; insertion 247.0 to 357.4 ps; 2977 hold cells; 131 spare groups
full12,2ba4826 (flow19),signoff,20.1,0.0,7.8,,0,58118,134965,whole run with --record on flow19: SIGNOFF PASS 30 pass; power 144.315 mW; IR 1.49% VDD 1.21% VSS; clock slew 47.9 ps at TT; frozen 2227 added 0 moved 0 resized 0 removed; 57 min; written to runs/signoff.csv
rebuild19,0054503,spares,20.5,0.0,5.0,,0,58118,134965,make final at 8 threads from an empty build folder on this machine: final DEF MD5 d153486eea1c18a0775e64d3d382001a as flow19; 13 min 41 s
flow20-a,working tree: the mends of f1fa4d1 but with the port gates on core_reset inside cov_ingest and selector; no flow fix,cts,,,,,,58118,,first layout of the mended RTL (gate on core_reset): the tree's rebalance step stopped on clknet_leaf_7 which kept none of its old loads (empty mean arrival); cts.tcl now skips such a net
flow20-b,working tree: as flow20-a with the cts fix,spares,13.0,0.0,7.5,,0,58118,,flow timing after spares 13.0 ps (lane det1 from search_ctrl cfg_noise); rpt_valid from u_core_reset.stage2 with 27.2 ps at SS and stage2 clocked 324.5 ps against the port registers' 263.8 ps mean; the port gates moved to the core_rst_n pin
flow20-c,working tree: f1fa4d1 with the cts fix and no scan fix,place,,,,,,58118,,global placement stopped in scan stitching: a band's cut left chains with runs of ahb_clk synchronizer first stages only; scan.tcl now moves such a run to the nearest chain with a run of that clock (3 flops moved)
flow20,092af96,spares,10.1,0.0,9.6,,0,58118,134616,layout of the mended RTL: chains of 1631 to 1637 flops with 6 lockup latches; flow timing 10.1 ps in the union SDC (scan inputs of Gram shadow flops) and 17.8 ps in func and capture at SS; 123 spare groups at 18 um; final DEF MD5 2fbbd551534443d237e799f56ce30b88 in the worktree and again in the main clone; 12 to 14 min
func13,8dacffc,signoff,,,,,,,121167,signoff --only lock design bench coverage mutants on the mended RTL and tests: 5 pass; mutants 96.7% and 75% with the same six survivors; coverage 99.2% and 97.9%; 9 min
full13,1473be9 (flow20),signoff,25.2,0.0,6.1,,0,58118,134616,whole run with --record on flow20: SIGNOFF PASS 30 pass; power 143.864 mW; IR 1.50% VDD 1.26% VSS; clock slew 45.7 ps at TT; port skew 26.3 ps of 34 at SS; frozen 2091 added 0 moved 0 resized 0 removed; 2198 hold cells; written to runs/signoff.csv
ci15,5857e26,ci,,,,,,,,make ci through .ci/run on a fresh clone with an empty build folder and an empty HOME under env -i: passed in 3955 s; constraint and SDC audit 2966 s; make clock-insertion beside it for its first 25 minutes
func14,35d0686 (RTL bench and cases of that commit),signoff,,,,,,,,signoff --only lock design bench coverage mutants: 5 pass in 8.8 min; mutants 96.7% and 75% with the same six survivors (numbered 19 93 94 98 103 104 in this draw)
directed1,10a4611,function,,,,,,,,make directed-cases: unmodified RTL 13 of 13 runs pass; mutant twiddle_15137 caught by case=kept_boundary (beam 7 metric 56430 for beam 8 metric 55491); 4 min 8 s
probe1,10a4611,model,,,,,,,,python3 model/twiddle_probe.py -j 8: 39 of 62 one-digit twiddle changes change no report of any case; output in runs/twiddle_probe.txt; 83 s
ci16,3e855a0,ci,,,,,,,,make ci through .ci/run on a fresh clone with an empty build folder and an empty HOME under env -i: passed in 4821 s; constraint and SDC audit 3760 s; directed cases in the function half; no other run on the machine
