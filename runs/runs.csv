record,change,stage reached,synth cells,placed cells,wns func (ns),wns flow (ns),tns (ns),worst hold (ns),overflow,drc,die (um),utilization (%)
00_core_metal5.rst,Metal5 stripes over the standard cells,grid (PDN-0179),21944,,,,,,,,4529.28 x 910.98,
01_capture_regions.rst,capture regions in global placement,global place (GPL-0305),18691,,,,,,,,4463.04 x 899.64,
01_capture_regions.rst,capture registers moved after global placement,detailed place,18735,,0.873,-0.010,-0.020,-0.458,0.10,,4464.00 x 899.64,
02_east_keepout.rst,soft blockages east of slot 2,detailed place,18735,,0.728,0.035,0.000,-0.452,0.10,,4464.00 x 899.64,
03_scan_mode_held.rst,scan_mode held in the flow,detailed place,18735,,,0.632,0.000,-0.553,0.10,,4464.00 x 899.64,
04_no_routability.rst,global placement without routability mode,detailed place,18735,,,0.798,0.000,-0.517,0.10,,4464.00 x 899.64,
05_full_rtl.rst,full RTL,detailed place,21944,28316,0.932,0.518,0.000,-0.576,0.10,,4529.28 x 910.98,54.3
06_num_directions.rst,NUM_DIRECTIONS 4 to 6 (size),detailed place,21944,28316,0.932,0.518,0.000,-0.576,0.10,,4529.28 x 910.98,54.3
07_scan_chains.rst,scan chains stitched by location,scan stitch,21944,,,0.494,0.000,,,,4529.28 x 910.98,
08_clock_trunk.rst,buf_16 trunk to mid-channel and binary trunk,clock tree,21944,,,0.049,0.000,0.055,,,4529.28 x 910.98,
09_balanced_tree.rst,wide gates cloned per tap and branches balanced,clock tree,22826,,,0.044,0.000,0.050,,,4536.96 x 910.98,
10_first_full_pass.rst,frozen RTL to GDS and a whole sign-off run,GDS and sign-off,22792,31328,-0.293,-0.315,-3.339,-0.066,181,114,4536.96 x 910.98,55.5
11_output_registers.rst,output registers in a column west of slot 2 and port buffers at their pins,detailed place,22792,29328,0.261,0.114,0.000,-0.516,,,4536.96 x 910.98,54
11_output_registers.rst,ECO edits on the trial's global route (no detailed route),global route,22792,31656,0.188,,0.000,-0.004,,,4536.96 x 910.98,55.7
11_output_registers.rst,ECO on the routed base of 22c7d96 (pins east; 165 repeaters; trunk nets held),routed and extracted (no GDS),22792,31794,0.762 (func_eco),,0.000,0.015,,0,4536.96 x 910.98,55.7
12_closure_trials.rst,macro obstructions; band cells; Metal4 clock RC; antenna repair (pass2),GDS-less final,22792,31600,,0.401,0.000,0.013,0,0,4536.96 x 910.98,56
13_clean_run.rst,clean make final of 22c7d96 and a whole sign-off run,sign-off,22792,31694,0.529,0.597,0.000,0.010,0,0,4536.96 x 910.98,56
14_release_run.rst,both revisions from one clean build and sign-off (base SIGNOFF PASS; ECO routing and drc),sign-off,22792,31941,0.301,0.546,0.000,0.022,0,0,4536.96 x 910.98,55.6
15_eco_routing.rst,ECO with the held clock nets replaced by obstructions while routing,sign-off,22792,32047,0.301,,0.000,0.022,,0,4536.96 x 910.98,55.7
16_clean_signoff.rst,one clean make signoff of 17ec23e (both revisions SIGNOFF PASS),sign-off,22792,31941,0.301,0.546,0.000,0.022,0,0,4536.96 x 910.98,55.7
17_antenna_margin.rst,repair_antennas -ratio_margin 10 after the antenna rounds (no diode inserted; not adopted),final,22792,31941,,0.546,0.000,0.032,0,,4536.96 x 910.98,
18_spares_rc_first_run.rst,"spares, sign-off RC at each corner, bank diodes; stopped on the ECO clock comparison (+12 ps skew)",eco,22792,32610,,0.432,0.000,0.016,0,0,4536.96 x 910.98,
19_clean_signoff.rst,"clean make signoff of 8c3a023: both SIGNOFF PASS; own checks: ECO clock comparison +12 ps (pending), clock_report fault on spare flops fixed in 8105d9e",sign-off,22792,32610,0.432,0.432,0.000,0.016,0,0,4536.96 x 910.98,55.9
19_clean_signoff.rst (release),"--release at 1acb6c4 in the same build: both SIGNOFF PASS (record passed); own checks all pass but eco_clock",sign-off,22792,32610,0.432,0.432,0.000,0.016,0,0,4536.96 x 910.98,55.9
20_clock_branch_probes.rst (P1),"clock branch nets at twice the spacing on Metal4 and Metal5; ECO with the branch rule taken off while routing stopped (357 clock wires changed)",eco,22792,32623,,0.363,0.000,-0.010,0,0,4536.96 x 910.98,
20_clock_branch_probes.rst (P1),"the same, branch nets held like the trunk in the ECO: eco_clock passes (skew +0.0 ps slow)",eco,22792,32623,,0.363,0.000,-0.010,0,0,4536.96 x 910.98,
20_clock_branch_probes.rst (P2),"output-path nets at twice the spacing instead (not adopted): eco_clock passes (skew -3 ps slow)",eco,22792,32584,,0.386,0.000,-0.008,0,0,4536.96 x 910.98,
20_clock_branch_probes.rst (P3),"diodes from the strict antenna reading on the runs/19 route: strict reading 201.83 to 179.34",post-route,22792,,,,,,,,4536.96 x 910.98,
20_clock_branch_probes.rst (P4),"post-route stage on P1 (hold repair and strict diodes): hold +0.032 ns, strict 194.07, eco_clock passes",eco,22792,32670,,0.409,0.000,0.032,0,,4536.96 x 910.98,
21_clean_signoff.rst (first run),"clean make signoff --record of d497418: SIGNOFF FAIL on both (3 shorts, 3 Metal2 spaces from the post-route stage's held clock nets); eco_clock passes, strict antenna 194.07",sign-off,22792,32670,0.627,0.409,0.000,0.032,0,6,4536.96 x 910.98,
21_clean_signoff.rst (second run),"post-route stage routes with the clock nets' rules off (57d7ba4): stopped on a moved trunk balance net",post-route,22792,,,,,,,,4536.96 x 910.98,
21_clean_signoff.rst (third run),"post-route stage keeps moved clock nets (4457f15), rebuilt from the stage: izola_rms_eco SIGNOFF PASS 30; izola_rms FAIL routing and drc (one Metal4 space against a restored wide trunk wire); strict antenna 182.04 on both",sign-off,22792,32669,0.623,0.429,0.000,0.032,0,2,4536.96 x 910.98,
21_clean_signoff.rst (fourth run),"second route with the trunk held (91f8078), copy of the build: izola_rms routing fails on the same two Metal4 spaces (router saw none); drc and ECO not in at the record",sign-off,22792,,,,,,,2,4536.96 x 910.98,
22_trunk_space.rst (P5a),"post-route router sees the trunk under a stand-in rule of its width: no trunk net moved; routing fails on 5 Metal4 spaces (width of a routed wire not read)",sign-off (routing only),22792,,,,,,,5,4536.96 x 910.98,
22_trunk_space.rst (P5b),"stand-in of default width and 0.52 um spacing: 283 first-pass violations, 25 trunk nets moved; rejected at the stage",post-route,22792,,,,,,,,4536.96 x 910.98,
22_trunk_space.rst (P5c),"second route in the post-route session with net14368 destroyed and the trunk held: routed through the obstructions; rejected at the database",post-route,22792,,,,,,,,4536.96 x 910.98,
22_trunk_space.rst (P5d),"stage 13_trunk_space (6a9daa0): 1 net within the trunk spacing routed again in its own session; routing, lvs, antenna pass",sign-off (routing lvs antenna),22792,,,0.429,0.000,0.032,0,0,4536.96 x 910.98,
22_trunk_space.rst (clean run),"clean make signoff --record of 66d400d (flow of 6a9daa0): SIGNOFF PASS izola_rms (29) and izola_rms_eco (30), own checks all pass; strict antenna 182.04 on both; correlation 0 rows over 20 ps",sign-off,22792,32669,0.623,0.429,0.000,0.032,0,0,4536.96 x 910.98,55.9
22_trunk_space.rst (release),"--release at 8843191 in the same build: SIGNOFF PASS izola_rms (30) and izola_rms_eco (31), record passed; own checks all pass",sign-off,22792,32669,0.623,0.429,0.000,0.032,0,0,4536.96 x 910.98,55.9
23_a1_patch.rst (base digest),"fresh clone of bf7d0a9 built from empty to final (135 min): synthesized netlist, final netlist and 164165 instances equal to release 1.3's build; stage databases 2_scan to 11_route byte-identical",final,22792,32669,0.623,0.404,0.000,0.032,0,,4536.96 x 910.98,55.9
23_a1_patch.rst (A-F),"A1 patch stage trials: dont_touch spares, DRT-0155 on a narrow layer range, unrouted new nets and gained pins, GRT crash on old wires, held wires lost at end_incremental",A1 patch (stopped),22678,,,,,,,,4536.96 x 910.98,
23_a1_patch.rst (G-I),"held nets and branch nets; Metal4/Metal5 jogs; guides above Metal3 removed (DRT-0218), then lowered to Metal3: no base net changed from Via3 up, a gated clock leaf net moved",A1 patch (stopped),22678,,,,,,,,4536.96 x 910.98,
23_a1_patch.rst (J),"clock nets near the patch held: stage passes; sign-off fails routing (13 repeated Via1 cuts, 2 shorts), parasitics (_08105_), electrical (slew 3.157 ns), power/ir (wrong event polarity in the patch list)",A1 sign-off (fail),22678,32669,0.623,,0.000,0.032,,,4536.96 x 910.98,
23_a1_patch.rst (K),"anchor keep-out cut to Metal1: 45 violations from the eighth pass on",A1 route (stopped),22678,,,,,,,45,4536.96 x 910.98,
23_a1_patch.rst (L),"keep-out of the anchor pin's shapes, corrected patch list: 0 violations; sign-off fails routing (12 repeated cuts, 4 shorts), parasitics, frozen (net13441 Via3), equiv (new registers unmatched by name); rtl, electrical, slack, power, ir pass",A1 sign-off (fail),22678,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (M),"as L with merge_branch: no repeated cut; parasitics and electrical pass, frozen fails on net13441 (Via3)",A1 sign-off (fail),22678,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (N),"register names on the new flops' nets, nets with shapes from Via3 up held near the patch: 0 router violations, no base net changed from Via3 up; sign-off frozen, parasitics, electrical, slack pass; routing fails (4 places), equiv fails on error_event_q[5] (unreachable state decode)",A1 sign-off (fail),22678,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (N2),"as N with the frame controller's not-active decode of the A1 netlist (_13288_): 0 router violations, no base net changed from Via3 up; sign-off equiv, rtl, frozen, parasitics, electrical, slack pass; routing fails (2 Via1, 5 Metal2 spaces, 2 shorts at held nets' shapes)",A1 sign-off (fail),22678,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (N3),"held region widened to 250 um and nets within 3 um of an anchor held: 112 base nets moved, 11 router violations left after 20 passes; not kept",A1 route (fail),22678,,,,,,,11,4536.96 x 910.98,
23_a1_patch.rst (P),"crossing registers' reset pins to tie-high nets, lost nets with Via3-up shapes pruned, second session holding every net near a change: 0 router violations; full sign-off fails routing, antenna, lvs (2 shorts) and drc",A1 sign-off (fail),22649,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (Q),"as P with the second session routing free nets afresh and router patches obstructed: 0 router violations; equiv, frozen, lvs, parasitics, electrical, slack pass; routing (net1659) and antenna (_08323_) fail",A1 sign-off (fail),22649,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (R),"base nets without Via3-up shapes that gain a pin routed again whole, branches from the driver's Metal1-Metal3 island: 0 router violations; antenna passes, routing fails at _08006_ (branch via 0.42 um from the net's own via)",A1 sign-off --only (fail),22649,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (S),"branch via in line with the net's own via bridged on Metal2: 0 router violations; whole sign-off passes every check but record (no row yet); own checks pass",A1 sign-off (record only),22649,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
23_a1_patch.rst (S ECO),"ECO made from S's A1, clock wires compared as shapes: 0 of 1,395 clock wires changed, 264 cells disturbed (0.81%), own checks pass",ECO stage,22649,32768,0.629,,0.000,0.032,,0,4536.96 x 910.98,
24_clean_signoff_a1.rst,"clean make signoff --record of 468bd2f from an empty folder, three revisions: SIGNOFF PASS izola_rms (29), izola_rms_a1 (30), izola_rms_eco (30), every own check passing",sign-off (pass),22780,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
25_release_1_4.rst,"make signoff --release of 6389f97 (documents, records and the clean run's generated files against 468bd2f) in the build of runs/24: SIGNOFF PASS izola_rms (30), izola_rms_a1 (31), izola_rms_eco (31), every own check passing; release 1.4",release (pass),22780,32669,0.623,,0.000,0.032,,0,4536.96 x 910.98,
