run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
floorplan trial on a placeholder netlist,detailed placement,0.000,0.000,not timed,not routed,not routed,9313,floorplan_trial.rst
r1 RTL e12e130 CKPT_DEPTH 32 stock place stage,detailed placement,-0.352,-39.205,-0.012 ideal clocks,not routed,not routed,17843,first_placement.rst
r1 setup repair trial on the r1 database,detailed placement,-0.022,-0.027,-0.012 ideal clocks,not routed,not routed,17861,placement_repair.rst
r2 setup repair at placement,detailed placement and trial global route,-0.022,-0.091,-0.012 ideal clocks,0 (global route),not routed,17854,placement_repair.rst
r3 r2 without routability passes,detailed placement and trial global route,-0.017,-0.045,-0.010 ideal clocks,0 (global route),not routed,17764,placement_repair.rst
r4 r3 settings from a clean folder,detailed placement,-0.017,-0.045,-0.010 ideal clocks,not routed,not routed,17764,placement_repair.rst
r5 RTL c64f899 CKPT_DEPTH 24 on an estimated outline,detailed placement,-0.037,-1.201,-0.009 ideal clocks,not routed,not routed,16686,checkpoint_depth_24.rst
r6 RTL c64f899 on the outline derived from r5,detailed placement and trial global route,-0.016,-0.471,-0.009 ideal clocks,0 (global route),not routed,16671,checkpoint_depth_24.rst
r7 commit 7a76b21 clock tree and repair,clock tree (hold repair stopped at RSZ-0060),0.002,0.000,-0.053,not routed,not routed,18186,clock_tree.rst
r7 global route of the r7 tree (clocks on M5 to M7 and on M4 to M7),global route (stopped with overflow),not read,not read,not read,not cleared after 30 to 90 extra iterations,not routed,18186,clock_tree.rst
r8 commit 292348a clock tree with stitching by clock net,clock tree,0.0015,0.000,0.0045,not routed,not routed,17723,first_route.rst
r8 global route,global route,-0.0351,-1.782,-0.0069,0 after 5 extra iterations,not routed,17723,first_route.rst
r8 detailed route (RCX extraction before repair),detailed route,-0.0962,-3.404,-0.0234,0,0 after 4 iterations,17723,first_route.rst
r8 sign-off run on the GDS (commit 55fb749),final,-0.0962,not read,-0.0234 (func FF); -0.299 (shift SS),0,routing and drc fail on the database written after extraction,17723,first_route.rst
r9 commit 1a99a17 clean clone; clock tree with ring_clk balanced and reset removal timed,clock tree,-0.0012,-0.001,0.0050 in the clk_core group; the flow SDC's scan_en into ring_clk hold reads -31.1 ns (see second_route.rst),not routed,not routed,17763,second_route.rst
r9 global route,global route,-0.0292,-0.395,not read (same scan_en check),0 at 29.4% usage,not routed,17763,second_route.rst
r9 detailed route (RCX extraction before the routed repair),detailed route,-0.0670,-1.496,not read (same scan_en check),0,0 after 8 passes,17763,second_route.rst
r9 sign-off run on the repaired routes and GDS (flow 0a23fcd; make signoff with --record),final,-0.0249,-0.149,+0.0017 (func FF); -0.0398 (shift SS on three scan inputs),0,routing drc and lvs pass,17787,second_route.rst
trial on r9's tree (4_cts.odb) with flow 1e81a96: repair on the global route at 1.2 times the layer resistance; 4 threads,global route,+0.0007,0.000,-0.0423 (scan_in[9] timed as a clk_core port by r9's constraints),0 at 29.4% usage,not routed,18137,third_route.rst
trial on r9's routes (5_4_eco_in.odb) with flow 1e81a96: threshold swaps alone,detailed route,+0.0053,0.000,-0.0199 (FF; not repaired by swaps),0,0 (no wire changed),17763,third_route.rst
r10 first start commit 1e81a96 (double-spacing rule on the clock root nets); stopped after the global route,global route,-0.4636,-74.823,-0.2200,0 after 28 extra passes; 874389 um,not routed,17763,third_route.rst
r10 commit 41aef8a clean clone 12 threads; clock tree,clock tree,-0.0012,-0.001,+0.0003,not routed,not routed,17763,third_route.rst
r10 global route after its repair (1.2 times the layer resistance),global route,+0.0007,0.000,+0.0118,0 at 29.4% usage,not routed,18138,third_route.rst
r10 detailed route (RCX extraction before the threshold swaps),detailed route,-0.0220,-0.048,+0.0026,0,0 after 6 passes,18138,third_route.rst
r10 routed after five threshold swaps,detailed route,+0.0081,0.000,+0.0026,0,0 (no wire changed),18138,third_route.rst
r10 sign-off run on the routed database and GDS (commit 41aef8a; make signoff with --record),final,+0.0080,0.000,+0.0026 (func FF; shift and capture +0.0026),0,drc passes; routing and lvs fail on 15 open nets,18138,third_route.rst
r10 routes through the routed stage of 0cefa09 (swaps applied apart) and finished; whole sign-off run not recorded,final,-0.0069,-0.007,+0.0026,0,routing drc and lvs pass,18138,third_route.rst
r11 global route after repair (hold repair keeping 20 ps of setup; commit d4fcdb7),global route,+0.0085,0.000,+0.0052,0,not routed,18138,fourth_route.rst
r11 detailed route (extraction before the threshold swaps),detailed route,-0.0131,-0.025,-0.0002,0,0 after 8 passes,18138,fourth_route.rst
r11 routed after 65 threshold swaps chosen on the extraction,detailed route,+0.0201,0.000,-0.0002,0,0 (no wire changed),18138,fourth_route.rst
r11 sign-off run on the routed database and GDS (commit d4fcdb7; make signoff with --record),final,+0.0201,0.000,-0.0002 (func FF; shift and capture -0.0002),0,routing drc and lvs pass; one pin at 320.4 ps slew,18138,fourth_route.rst
r11 routes through the routed stage of 7a4279c and 13aa5e2 apart (67 swaps) and finished; whole sign-off run not recorded: SIGNOFF PASS,final,+0.0201,0.000,+0.0085 (flow extraction),0,routing drc and lvs pass; no slew or capacitance over,18138,fourth_route.rst
r12 clock tree (commit c50ffa2; make signoff from a clean clone),clock tree,-0.0012,-0.0012,+0.0003,not routed,not routed,17763,closing_rebuild.rst
r12 global route after its repair (1.2 times the resistance),global route,+0.0085,0.000,+0.0052,0,not routed,18138,closing_rebuild.rst
r12 detailed route (extraction before the threshold swaps),detailed route,-0.0131,-0.025,-0.0002,0,0 after 8 passes,18138,closing_rebuild.rst
r12 routed after 67 threshold swaps chosen on the extraction (setup hold and slew),detailed route,+0.0201,0.000,+0.0085,0,0 (no wire changed),18138,closing_rebuild.rst
r12 sign-off run on the routed database and GDS (commit c50ffa2; make signoff with --record): SIGNOFF PASS,final,+0.0201,0.000,+0.0051 (func FF; shift +0.0068),0,routing drc and lvs pass; no slew or capacitance over,18138,closing_rebuild.rst
trial: port-register branch (IBP_PORT_BRANCH_LATE=15) on r12's placement through the global route's repair,global route,-0.0242,-0.175,+0.0047,0,not routed,18187,closing_rebuild.rst
trial: double spacing on 39 upper clk_core clock nets of r12's tree (global route before repair),global route,-0.2980,-53.389,-0.1376,0 after 12 extra passes,not routed,17763,closing_rebuild.rst
r12 release run (signoff --release on r12's build; figures compared with runs/signoff.csv): SIGNOFF PASS 29 checks,final,+0.0201,0.000,+0.0051 (func FF),0,routing drc and lvs pass,18138,closing_rebuild.rst
trial: second setup and hold round on the port-branch trial's global route (fresh global route then repair; 1.2 times R),global route,+0.0323,0.000,+0.0131,0,not routed,18213,closing_rebuild.rst
trial: double spacing on M6 and M7 only for the 39 upper clk_core nets of r12's tree (global route before repair),global route,-0.2979,-55.950,-0.1383,0 after 12 extra passes,not routed,17763,closing_rebuild.rst
trial: double spacing on every layer for the 39 upper clk_core nets with all clock nets on M6 and M7 (global route before repair),global route,-0.1233,-2.972,-0.0656,0 after 2 extra passes,not routed,17763,closing_rebuild.rst
r13 global route after two repair rounds (port-register branch on; commit 3a88e94),global route,+0.0357,0.000,+0.0133,0 after 5 extra passes,not routed,18194,branch_rebuild.rst
r13 detailed route (extraction before the threshold swaps),detailed route,-0.0148,-0.015,+0.0038,0,0 after 8 passes,18194,branch_rebuild.rst
r13 sign-off run on the routed database and GDS (commit 3a88e94; make signoff with --record): SIGNOFF PASS 27 checks (lock not applicable); ir-loads and views could not start (no PYTHON_EXE) and passed when run again,final,+0.0223,0.000,+0.0038 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18194,branch_rebuild.rst
trial: six leaf clock buffers of the latest port registers swapped to SLVT on r13's routes (port registers -15.7 to +24.6 ps at SS),detailed route,+0.0223,0.000,+0.0038,0,no wire changed,18194,branch_rebuild.rst
r14 detailed route (extraction before the routed stage; spares; commit 5ae39ab),detailed route,+0.0190,0.000,+0.0009,0,0 after 8 passes,18190,release_rebuild.rst
r14 sign-off run on the routed database and GDS (commit 5ae39ab; make signoff with --record): SIGNOFF FAIL on clocks (two lockup latch clock pins 92.5 ps at TT); figures and ir-loads failed on a leaf clock buffer without sinks and passed by hand with the fixed check,final,+0.0227,0.000,+0.0009 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18190,release_rebuild.rst
r15 detailed route (extraction before the routed stage; lockup latches at the launching flop; commit dbc10a2),detailed route,+0.0093,0.000,+0.0026,0,0 after 8 passes,18202,release_rebuild.rst
r15 sign-off run on the routed database and GDS (commit dbc10a2; make signoff with --record): SIGNOFF FAIL on the stale pending clock-slew row only (worst clock pin 49.7 ps at TT); every project check passed,final,+0.0222,0.000,+0.0066 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18202,release_rebuild.rst
r16 sign-off run on the routed database and GDS (release commit 7cf4153 rebuilt clean; make signoff with --record): SIGNOFF PASS; every project check passed; make signoff exit 0; every figure equal to r15,final,+0.0222,0.000,+0.0066 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18202,release_rebuild.rst
r16 metal1 trial (release 1.3 change on a copy of r16's build; other nets held as special wiring; scripts of commit a66357a): SIGNOFF FAIL on routing and drc; 27 checks passed; 0 cells added or moved; 30 nets rerouted,final,+0.0217,0.000,+0.0066 (FF; scan SI path),0,14 corner spacing (routing) and 2 M3.S.6 (drc) between new and held wires; lvs pass,18202,metal1_change.rst
r16 metal1 second trial (release 1.3 change on a copy of r16's build; other nets held as FIXED wiring; scripts of commit 5092efe; four route rounds releasing three scan-enable nets): SIGNOFF FAIL on record alone (no --record); 29 checks passed; 0 cells added or moved; 32 nets rerouted; every change project check passed,final,+0.0222,0.000,+0.0066 (FF; scan SI path),0,routing drc and lvs pass,18202,metal1_change.rst
r18 sign-off run on the routed database and GDS (commit 7201ee5 rebuilt clean; make signoff with --record): SIGNOFF PASS holme_ibp with 28 passed; every project check passed; make signoff exit 0; base figures and DEF equal to r16,final,+0.0222,0.000,+0.0066 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18202,metal1_change.rst
r18 metal1 (release 1.3 change made by make metal1 in the same make signoff; four route rounds releasing three scan-enable nets): SIGNOFF PASS holme_ibp_metal1 with 29 passed; 0 cells added or moved; 32 nets rerouted; every change project check passed; routed DEF equal to the second trial's,final,+0.0222,0.000,+0.0066 (FF; scan SI path),0,routing drc and lvs pass,18202,metal1_change.rst
make metal1 RUN=r16 NUM_CORES=4 (clean clone of 7201ee5 over a copy of r16's build; 171 minutes): same three nets released; routed DEF equal to r18's,metal1 route,not timed,not timed,not timed,0,0 route violations,18202,metal1_change.rst
t19b trial of release 1.4's RTL with the plain clk_core synchronizer (commit dd94b2f's RTL; make final NUM_CORES=8; stopped in the detailed route when the test-mode fix came),global route,+0.0276,0.000,+0.0116,0,not routed,18206,release_1_4_rebuild.rst
r19 first start on commit dd94b2f (stopped at the global route: the early sign-off of the same commit failed constrained in shift and capture),global route,not finished,not finished,not finished,not finished,not routed,not finished,release_1_4_rebuild.rst
r19 sign-off run on the routed database and GDS (commit 15c4ec3 rebuilt clean; make signoff with --record; 107 minutes): SIGNOFF FAIL holme_ibp with 26 passed and rtl failed (prefetch queue words merged by synthesis); every project check passed,final,+0.0290,0.000,+0.0012 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18127,release_1_4_rebuild.rst
r20 sign-off run on the routed database and GDS (commit dc605d4 rebuilt clean; make signoff with --record; 107 minutes): SIGNOFF PASS holme_ibp with 27 passed; every project check passed; make signoff exit 0; routed DEF equal to r19's,final,+0.0290,0.000,+0.0012 (FF; scan SI path),0,routing drc and lvs pass; no slew or capacitance over,18127,release_1_4_rebuild.rst
