run,date,block,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
port-p1,2026-12-25,csa_port,place,-55.0,-9069.1,not run,not run,not run,4382.1,28227
port-p2,2026-12-25,csa_port,place,3.5,0.0,not run,not run,not run,4368.6,27819
port-p3,2026-12-25,csa_port,place,0.4,0.0,not run,not run,not run,4509.1,28574
port-p4,2026-12-25,csa_port,place,25.6,0.0,not run,not run,not run,3208.7,20066
top-p1,2026-12-25,csa_top,place,-441.1,-975021.9,not run,not run,not run,60204.6,75552
port-p5,2026-12-25,csa_port,place,21.7,0.0,not run,not run,not run,3211.7,20113
top-p2,2026-12-25,csa_top,place,-293.9,-6218.2,not run,not run,not run,58715.4,61785
port-p6,2026-12-25,csa_port,place,22.7,0.0,not run,not run,not run,3211.0,20098
port-p7,2026-12-25,csa_port,place,23.6,0.0,not run,not run,not run,3209.4,20162
top-p3,2026-12-25,csa_top,place,-282.8,-20699.0,not run,not run,not run,58591.2,57861
port-p8,2026-12-25,csa_port,place,23.6,0.0,not run,not run,not run,3209.1,20159
port-p9,2026-12-25,csa_port,place,23.6,0.0,not run,not run,not run,3209.1,20159
port-p10,2026-12-25,csa_port,place,38.7,0.0,not run,not run,not run,3230.1,20302
top-p4,2026-12-25,csa_top,place,-0.1,-0.1,not run,not run,not run,58659.8,57703
port-p11,2026-12-25,csa_port,place,17.8,0.0,not run,not run,not run,3217.1,20200
top-p5,2026-12-25,csa_top,place,0.5,0.0,not run,not run,not run,58538.1,57570
port-r1,2026-12-25,csa_port,grt (detailed route: 202 markers after 8 iterations),-2.6,-2.6,positive at FF after repair (flow),0,202 (router; not final),3585.4,22733
top-r1,2026-12-25,csa_top,grt (on the partition's tree views),-186.7,-1007.6,33.5 at FF (flow),0,not run,59655.3,65297
port-r2,2026-12-25,csa_port,final and sign-off (SIGNOFF FAIL),-4.6 (sign-off SS; flow +57.0),not kept,-8.0 at FF (sign-off),0,3 (sign-off DRC; 74 router markers),3596.8,22890
top-r2,2026-12-25,csa_top,final and partial sign-off (run cut off),-93.5 (sign-off SS; flow +86.5),not kept,-1.1 at FF (flow and sign-off),0,not judged (145 router markers),not kept,65297
port-r3,2026-12-26,csa_port,final and sign-off (SIGNOFF FAIL),-1.3 (sign-off and flow at SS),-1.3,-4.8 in scan shift at SS (sign-off),0,6 (sign-off DRC; 159 router markers),3537.2,22815
top-r3,2026-12-26,csa_top,final and sign-off (SIGNOFF FAIL),-64.2 (sign-off and flow at SS),-1963.5 (flow),-0.7 at FF (sign-off),0,4 (sign-off DRC on sampled windows; 64 router markers),59832.6,69138
port-r4,2026-12-26,csa_port,final and sign-off (SIGNOFF FAIL),-15.7 (sign-off SS; flow -17.2),-45.1 (flow),-6.3 in scan shift at SS (sign-off),0,0 (sign-off DRC; 0 router markers),3530.4,22728
port-r5,2026-12-26,csa_port,final and sign-off (SIGNOFF PASS),+5.0 (sign-off SS; flow +5.0 after the ECO),0.0,+6.2 in scan shift at FF (sign-off),0,0 (sign-off DRC; 0 router markers),3399.0,21477
port-r6,2026-12-27,csa_port,final and sign-off (SIGNOFF PASS),+8.8 (sign-off SS; flow +8.8 after the ECO),0.0,+8.9 (sign-off),0,0 (sign-off DRC; 0 router markers),3383.3,21324
top-p6,2026-12-26,csa_top,place,-19.9,-32.2,not run,not run,not run,58764.4,58570
top-p7,2026-12-26,csa_top,place,-25.5,-25.5,not run,not run,not run,58757.2,58348
top-p8,2026-12-26,csa_top,cts (global route stopped: GRT-0229 then overflow not removed),-17.8 (flow at SS),-123.0 (flow),positive after repair (flow),overflow (not converged),not run,59226.1,62602
top-r4,2026-12-26,csa_top,final and sign-off (SIGNOFF FAIL: slack and electrical open),-17.8 (sign-off SS),-170.1 (sign-off),-0.5 at FF; -30.7 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59414.2,64087
top-r5,2026-12-27,csa_top,final and sign-off (SIGNOFF FAIL: slack and electrical open),-25.3 (sign-off SS),-1096 (sign-off),met in both functional modes; -19.2 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59443.9,63259
top-r6,2026-12-27,csa_top,final and sign-off (SIGNOFF OPEN: slack open on scan-shift hold and four tool: rows),+2.5 (sign-off SS),0 (sign-off),+7.4 at FF in both functional modes; -0.8 in scan shift at FF on 1 endpoint (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59423.0,63490
top-r6-eco,2026-12-27,csa_top,ECO stage with threshold-voltage hold repair and sign-off (slack open only on four tool: rows once the stale scan-shift row is removed),+2.5 (sign-off SS),0 (sign-off),+7.4 at FF in both functional modes; +1.5 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59423.0,63490
release-1.0,2026-12-27,both,make signoff from a clean checkout (csa_port SIGNOFF PASS; csa_top SIGNOFF OPEN: slack open only on four tool: rows; clock report FAIL),+2.5 (sign-off SS),0 (sign-off),+7.4 at FF in both functional modes; +1.5 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59423.0,63490
top-r7,2026-12-27,csa_top,final and sign-off (SIGNOFF OPEN: slack open only on four tool: rows; clock report over on T1 flops and hierarchy skew),+2.1 (sign-off SS),0 (sign-off),+4.7 at FF in fabric-locked mode and scan shift (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59398.3,63019
top-r7-eco,2026-12-28,csa_top,ECO stage (early-group trim; T1 trim room per corner) on the routed top-r7 and sign-off (SIGNOFF OPEN: slack open only on four tool: rows; clock report over on T1 flops only),+2.1 (sign-off SS),0 (sign-off),+4.7 at FF in fabric-locked mode; +4.2 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),59398.3,63019
port-r7,2026-12-28,csa_port,three ECO routes and sign-off (SIGNOFF FAIL: routing 12 M5 spacing errors and record; slew and setup fixed by the ECO),+7.7 (sign-off SS),0 (sign-off),+3.4 (sign-off),0,12 (sign-off routing: M5 spacing beside the wide clock distribution),3399.9,21479
rtl-paired-misses,2026-12-28,csa_port,synthesis only (make synth-csa_port on c0b5c2d; before: 20334 cells and 2908.6 um2),not run,not run,not run,not run,not run,2922.1,20376
rtl-flush-status,2026-12-28,csa_port,synthesis in the flow (de30d52; before: 20376 cells and 2922.1 um2),not run,not run,not run,not run,not run,2920.5,20428
port-r8,2026-12-28,csa_port,make signoff in a fresh clone on de30d52 (SIGNOFF FAIL: clock slew 7 pins at TT; 3 M5 spacing errors beside the wide clock distribution; record),+35.0 (sign-off SS),0 (sign-off),+5.7 (sign-off FF),0,3 (sign-off routing: M5 spacing after the ECO),3420.8,21633
port-r9,2026-12-28,csa_port,clock tree to sign-off on the placement of port-r8 with the leaf slew bound and the ECO's reroute of the wide clock nets,+10.8 (sign-off SS),0 (sign-off),+7.1 (sign-off FF),0,0 (sign-off routing and DRC on 36 windows; 0 router markers),3422.7,21655
top-r8,2026-12-28,csa_top,make signoff on de30d52 with port-r8 views; route to sign-off by hand after the recipe stopped (SIGNOFF FAIL: levels on port-r8; record; slack open only on four tool: rows),+6.5 (sign-off SS),0 (sign-off),+5.2 at FF in fabric-locked mode; +2.1 in scan shift at FF (sign-off),0,0 (sign-off DRC; 0 router markers),9373.2,63321
signoff-clean-2,2026-12-29,csa_port,make signoff in a fresh clone of c6afbcc on de30d52: every stage to sign-off (SIGNOFF PASS; final database equal to port-r9's),+10.8 (sign-off SS),0 (sign-off),+7.1 (sign-off FF),0,0 (sign-off routing and DRC; 0 router markers),3422.7,21655
top-r9,2026-12-29,csa_top,make signoff on de30d52 with the views of signoff-clean-2; ECO again after cecf670 (SIGNOFF OPEN: slack open only on four tool: rows; clock report over on T1 flops),+3.6 (sign-off SS),0 (sign-off),+3.5 at FF in fabric-locked mode; +4.1 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),9368.5,63228
port-r10,2026-12-29,csa_port,make signoff in a fresh clone of 68c3e75: every stage to sign-off (SIGNOFF PASS; every database equal to port-r9's),+10.8 (sign-off SS),0 (sign-off),+7.1 (sign-off FF),0,0 (sign-off routing and DRC; 0 router markers),3422.7,21655
top-r10,2026-12-29,csa_top,make signoff on 68c3e75 with the views of port-r10 (SIGNOFF OPEN: slack open only on four tool: rows; clock report over on T1 flops; every database equal to top-r9's),+3.6 (sign-off SS),0 (sign-off),+3.5 at FF in fabric-locked mode; +4.1 in scan shift at FF (sign-off),0,0 (sign-off DRC on 231 windows; 0 router markers),9368.5,63228
