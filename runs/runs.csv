level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
svr_bin_engine,global_place,-121.8,-10208.0,-17.0,0.099,,7947,61801,"RTL at 76d7c57 (M = 2); SS setup and FF hold with ideal clocks; overflow is the placer's density overflow; worst paths start at rst_n, which is not registered at the pin"
svr_bin_engine,detail_place,-119.4,-9643.4,-17.1,,,7950,61842,"same run; worst register-to-register path -38.8 ps (twiddle product in u_xform/u_split/u_mult)"
svr_transform,global_place,-60.2,-1616.8,-17.1,0.100,,8793,68371,"RTL at 76d7c57 (M = 2); SS setup and FF hold with ideal clocks; worst path is the twiddle product of u_fft_b stage 0"
svr_transform,detail_place,-55.6,-1355.8,-17.3,,,8798,68419,"same run"
svr_bin_engine,place_repair,-70.4,-4610.8,-7.4,,,7979,62103,"RTL at 76d7c57; ORFS repair_timing after detailed placement with ideal clocks (side branch, not used by the tree); remaining misses start at rst_n"
svr_transform,place_repair,0.1,0.0,-7.6,,,8837,68795,"RTL at 76d7c57; ORFS repair_timing after detailed placement with ideal clocks (side branch, not used by the tree); 195 cells resized"
svr_slice,detail_place,48.1,0.0,1.8,0.098,,1178,8852,"RTL at a2161b3; partitions from stand-in views written from their 3_place.odb at 76d7c57, so figures are estimates; SS setup and FF hold with ideal clocks; worst path is a monitor sum (u_monitor.sum[1]); overflow is the placer's density overflow"
svr_bin_engine,global_place,-84.2,-1875.6,-16.9,0.099,,8036,62697,"RTL at 1b8ab37 (engine reset registered at its port); worst paths are level_q and mu_q, loaded straight from the frame_start port"
svr_bin_engine,detail_place,-52.5,-1504.5,-17.1,,,8039,62733,"same run; worst register-to-register -35.9 ps (u_xform/u_split/u_mult); SLVT 24.4%"
svr_transform,cts,-16.6,-167.5,-22.0,,,9199,71936,"RTL at 76d7c57; tree with array clocks on the register tree, SDC read again, repair; setup before and hold after hold repair (2722 buffers, SI pins worst); estimated parasitics"
svr_bin_engine,global_place,-100.2,-2591.8,-16.8,0.0999,,8135,63528,"RTL at 4219d37 (repository 45c5fff, M = 2); SS setup and FF hold with ideal clocks; overflow is the placer's density overflow"
svr_bin_engine,detail_place,-29.4,-493.2,-17.1,,,8138,63561,"same run, before the setup repair; worst u_xform/u_split/u_mult/im_cos[28] (twiddle product)"
svr_bin_engine,place_repair,-4.1,-23.9,-16.9,,,8139,63573,"same run, setup repair inside the placement stage (3_place.odb); worst u_xform/u_pre/u_mult/im_sin[24]; SLVT 25.7%; floorplan check passes"
svr_transform,global_place,-32.1,-586.4,-17.4,0.0992,,8760,68059,"RTL at 4219d37 (repository 45c5fff, M = 2); SS setup and FF hold with ideal clocks; overflow is the placer's density overflow"
svr_transform,detail_place,-32.0,-688.5,-17.7,,,8763,68090,"same run, before the setup repair; worst u_frame/frame_block"
svr_transform,place_repair,-2.7,-19.9,-17.5,,,8764,68107,"same run, setup repair inside the placement stage (3_place.odb); worst u_fft_b stage 0 twiddle product im_sin[26]; SLVT 27.1%; floorplan check passes"
svr_slice,detail_place,5.5,0.0,,0.193,,,8852,"RTL at 4219d37 with partition views from their repaired placements (d525001); estimates (placed views, ideal clocks); worst path is the bounded APB crossing into u_regs.hold_rdata"
svr_bin_engine,route (pass 1),-3.8,-5.0,,0,0,8484,66186,"flow at 70157bc, six threads; sign-off read -2.9 ps output setup, VDD drop 1.37%, 196 pins over 120 ps, clock pin 69.8 ps at TT; port registers 18.5 ps short of hold after the tree until the 30 ps port budget"
svr_transform,global_route (pass 1),,,,,,,,"incremental route after 30 minutes of repair failed with congestion (GRT-0116); repair at global route skipped from then on"
svr_slice,global_route (trial),,,,924,,,,"on pass 1 views; seven nets from the west strip crossed the transform, which blocked M1 to M6; the transform then routed to M5 with M6 left open"
svr_bin_engine,final (pass 2),-7.3,-81.5,4.8,0,0,8476,66014,"sign-off at SS/FF; flow report -4.1 ps; 0 router violations; DRC deck clean; IR 1.37% VDD"
svr_transform,final (pass 2),-15.5,-103.0,-3.7,0,0,9121,70930,"sign-off at SS/FF; flow report TNS -113 ps; repair at global route skipped; 0 router violations; IR 1.04% VSS"
svr_slice,final (pass 2),0.0,0.0,,0,0,,9910,"on the routed partitions' views; flat timing -15.5 ps setup at SS, +0.2 ps hold at FF; top drop up to 15.6% (VSS)"
svr_bin_engine,repair round (pass 3),-3.6,-4.1,8.0,0,0,8481,66065,"pass-2 database repaired (51 added, 47 resized, 26 constant-net drivers sized up, scan_in[0] buffered), every net routed again, 1 threshold swap; sign-off at SS/FF; slew 196 -> 0 pins; IR 1.37% VDD"
svr_transform,repair round (pass 3),-27.0,-153.5,2.0,0,0,9140,71112,"pass-2 database repaired (182 added, 293 resized, 50 constant-net drivers), every net routed again (repair reached +4.5 ps before the route, -42.1 ps after), 44 threshold swaps; sign-off at SS/FF; slew 335 -> 0 pins"
svr_slice,repair round (pass 3),3.6,0.0,8.9,0,0,1314,9933,"rebuilt on the repaired partitions' views with the reworked M7/M8/M9 grid and view GDS with renamed vias; round added 100, resized 1, 3 threshold swaps; sign-off: LVS and DRC clean, IR 2.54% VDD / 2.08% VSS; flat setup -27.0 ps at SS, hold -7.7 ps at FF"
svr_bin_engine,stepping B ECO (trial),-0.4,-0.4,6.0,0,0,,68520,"flow report only, not judged by sign-off: 542 added, 26 resized (0.84%); hold with 10 ps uncertainty; 37 pins over 90 ps"
svr_bin_engine,detail_place (pass 4),-73.1,-1483.5,-17.0,,,8201,64185,"RTL at 96b7e4a (names kept through synthesis, engine unchanged), core widened to 164.43 um, array and edge straps, 15 ps setup margin; 49.90% at floorplan; SS setup and FF hold with ideal clocks"
svr_bin_engine,place_repair (pass 4),-5.1,-39.3,-17.0,,,8207,64245,"same run, setup repair after detailed placement (15 ps margin not reached)"
svr_bin_engine,global_route (pass 4),-46.9,-360.5,,0,,,,"same run, repair at global route; worst u_xform/u_split/u_mult/im_cos[27] (17 x 12 twiddle product)"
svr_bin_engine,repair round (pass 4),-29.3,-62.8,5.6,0,0,,68624,"flow report; routed -20.4 ps, sizing and pin swaps reached -2.8 ps on the extracted wires, routing the 496 changed nets (66,312 wires kept) lost 26 ps; 61 added, 116 resized"
svr_transform,detail_place (pass 4),-22.4,-22.4,-17.5,,,8770,66507,"RTL at 96b7e4a (three-stage twiddle products), stores in the east column, core widened to 88.884 um, array and edge straps, 15 ps setup margin; 51.19% at floorplan; ideal clocks"
svr_transform,place_repair (pass 4),4.7,0.0,-17.5,,,8770,66507,"same run, setup repair after detailed placement"
svr_transform,global_route (pass 4),0.0,0.0,,0,,,,"same run, repair at global route ran again with no congestion error (M5 demand 24,643 to 15,778 with the stores moved)"
svr_transform,repair round (pass 4),5.3,0.0,5.6,0,0,,71918,"flow report; routed +16.5 ps, hold -8.7 ps mended (84 hold buffers), 270 nets routed again (68,879 wires kept), one threshold swap on port_buffer_1; 86 added, 50 resized"
svr_slice,repair round (pass 4),-37.6,,9.5,0,0,1403,17439,"flow report on the closure pass views; routed +10.5 ps, round repair +12.4 ps, 209 nets routed again (10,756 wires kept), -80.0 ps after the route of the round's BUFx2 wire buffers, 15 threshold swaps; sign-off -41.5 ps at SS (scan_in[12] to u_engine_2), hold +9.5 ps; IR 1.70%/1.68%; DRC and LVS clean"
svr_bin_engine,global_route (pass 5),15.0,0.0,,0,,,,"RTL 394fb9a (three-stage twiddle products), die 168.912 x 107.46 um, 49.91% at floorplan; flow report after global-route repair with its 15 ps margin"
svr_bin_engine,repair round (pass 5),7.9,0.0,5.9,0,0,8510,67222,"flow report, round of 4412cd9; routed +16.2 ps, hold -4.4 ps mended (129 hold buffers, 2 BUFx6f port buffers), 312 nets routed again; the first round with BUFx2 port buffers ended at -1.64 ps; sign-off +8.0 ps, hold +5.8 ps, SIGNOFF PASS"
svr_slice,repair round (pass 5),3.3,0.0,10.1,0,0,1417,17667,"third build of the pass (2cff54a) on the new engine views: scan ports at the channel feet, repeaters on nets over 60 um, pclk leaves split and moved; routed -0.8 ps, round +5.1 ps, -8.9 ps after the route of 123 nets, 13 threshold swaps; flat +3.3 ps at SS, hold +5.3 ps at FF"
svr_transform,stepping B ECO (pass 5),1.4,0.0,1.3,0,0,9168,72004,"fecc8a5; 586 added, 250 resized (1.16%), 1,981 nets routed again; sign-off +1.7 ps, hold +1.4 ps with 10 ps uncertainty, SIGNOFF PASS"
svr_bin_engine,stepping B ECO (pass 5),7.2,0.0,1.9,0,0,,67353,"fecc8a5; 505 added, 193 resized (1.04%), 1,673 nets routed again; sign-off OPEN on 6 pins at FF up to 92.6 ps against 90 ps"
svr_slice,stepping B ECO (pass 5),13.9,0.0,9.3,0,0,,17696,"6eef783 on the partitions' ECO views; the round added 98 and resized 19 (frozen check 98 and 39, 0.77%), 244 nets routed again; sign-off +26.2 ps, hold +9.1 ps, OPEN on 8 pins up to 146.4 ps on the pclk chain's port nets under u_engine_3"
svr_bin_engine,repair round (clean build),7.8,0.0,6.0,0,0,8510,67222,"make signoff from an empty build (8bd71a2), 7 threads; routed +16.2 ps, hold -4.4 ps mended, 289 nets routed again; no transition miss after the swaps; sign-off +7.9 ps, hold +6.1 ps, SIGNOFF PASS"
svr_transform,repair round (clean build),2.3,0.0,5.6,0,0,9120,71918,"same run, built from synthesis (the second pass had kept the closure pass's database); routed +16.5 ps, the round's route of its changed nets cost 3.9 ps; sign-off +1.9 ps, hold +5.6 ps, SIGNOFF PASS"
svr_bin_engine,stepping B ECO (clean build),6.8,0.0,2.3,0,0,8554,67354,"same run; 522 added, 192 resized (1.06%), 1,690 nets routed again, no second round needed; sign-off +7.2 ps, hold +2.1 ps, worst transition 79.9 ps at FF, SIGNOFF PASS"
svr_transform,stepping B ECO (clean build),1.8,0.0,1.6,0,0,9171,72006,"same run; 611 added, 245 resized (1.19%), 2,000 nets routed again, the route's first attempt stopped at DRT-1231 and its second passed; sign-off +2.0 ps, hold +1.4 ps, SIGNOFF PASS"
svr_slice,repair round (clean build),11.4,0.0,8.9,0,0,1402,17312,"same run, third slice build (f1dcf51) on this run's partition views: pclk chain ports beside the APB pins, leg-aware repeaters, 100 um wire rule; routed -3.0 ps, round +11.3 ps, 182 nets routed again, no transition miss left; sign-off +11.4 ps, hold +8.8 ps, SIGNOFF PASS"
svr_slice,stepping B ECO (clean build),6.8,0.0,10.0,0,0,1413,17399,"same run on the partitions' stepping-B views; 131 added, 67 resized (1.14%), 414 nets routed again, route of the changed nets -18.5 ps and 12 threshold swaps back to +6.8 ps; sign-off +6.8 ps, hold +8.4 ps, SIGNOFF PASS"
svr_bin_engine,FF Liberty replay (clean build),,,6.1,,,,,"release 1.0's 6_final.odb with sign-off's FF.spef, func at FF (scripts/ff_liberty.sh at caf0698): the flow's fast Liberty alone and sign-off's FF files are the same 17 files and agree at all 12,039 endpoints (+6.11 ps, spec_data[9]); the flow's two-corner session +5.91 ps with 28 STA-1111, 14 unconditional RVT XOR/XNOR/HA arcs dropped, up to 5.8 ps more slack on 682 register endpoints that have 42.5 ps or more; final report +1.46 ps from its single SPEF read"
svr_transform,FF Liberty replay (clean build),,,5.6,,,,,"same run: both Liberty sets +5.63 ps (frame_start) and equal at all 13,593 endpoints; two-corner session +5.60 ps, up to 5.8 ps more slack on 665 register endpoints that have 38.3 ps or more; final report +2.48 ps from its single SPEF read, +5.60 ps with the SPEF read for each corner"
svr_slice,sign-off with scan_en timed in shift (1.0.1),11.4,0.0,8.8,0,0,1402,17312,"release 1.0 database; constraints/svr_slice_shift.sdc in shift; SIGNOFF OPEN on constrained crossings/shift (tool row), every other check passes; scan_en hold in shift +26.2 ps at FF flat"
svr_slice,stepping B sign-off with scan_en timed in shift (1.0.1),6.8,0.0,4.3,0,0,1413,17399,"release 1.0 stepping B database; worst hold now scan_en to u_regs.hold_rdata[13] at FF in shift; SIGNOFF OPEN on constrained crossings/shift (tool row); scan_en hold +14.7 ps at FF flat"
svr_bin_engine_m3,final (first trial),7.3,0.0,-4.0,0,0,,72379,"derivative M = 3 at its derived shape, stepping B rules; repair round twice (setup -27.3 ps after the first route of changed nets, -9.0 after threshold swaps, +7.3 after the second round); 28 pins over 90 ps at FF on tie nets of stage 1's unity twiddle; hold -4.0 ps on 13 spectrum port registers; 56.0 mW, drop 0.65%"
svr_transform_m3,final (first trial),8.2,0.0,-13.6,0,0,9344,71850,"derivative M = 3 at its derived shape; SIGNOFF FAIL on slack and electrical: one tree net stretched 80 um to two array buffers (139 ps at SS, 145 at FF) and a leaf behind it makes frame_start_raw miss hold at FF; 71.2 mW, drop 0.64%; DRC, LVS, bench, coverage, mutants pass"
svr_slice_m3,global_route (first trial),,,-26.2,GRT-0232,,,,"on the first trial's partition views; 853 hold buffers at the tree stage, then the route stage's hold repair stopped at -26.2 ps on the merge's input registers after 326 more and the incremental route ended in congestion"
svr_transform_m3,final (second attempt),-1.7,-1.7,1.0,0,0,9361,72070,"e1ba087: clock repeaters on nets over 60 um after release 1.0's tree hook (3 buffers on 2 nets); one repair round, no transition miss; SIGNOFF FAIL on setup only (frame_run to u_frame/frame_block); own skew 65.6 ps against the 40 ps share"
svr_bin_engine_m3,final (third build),8.1,0.0,0.3,0,0,9106,70787,"c893fce: derivative tree hook (constant nets split into 342 ties, port-fed registers buffered to 10 ps over the hold margin, 136 buffers); one repair round, no transition miss; SIGNOFF PASS and --release PASS; own skew 47.6 ps at SS against the 40 ps share; 56.0 mW, drop 0.65%"
svr_transform_m3,final (third attempt),7.3,0.0,3.0,0,0,9347,72140,"c893fce: 4 array clock buffers moved to the nearest net of their tree level, no clock repeaters, constant nets split into 662 ties; one repair round, no transition miss; SIGNOFF PASS and --release PASS; own skew 40.2 ps at SS against the 40 ps share; 71.2 mW, drop 0.64%"
svr_slice_m3,final (second build),18.2,0.0,-0.5,0,,,,"acc1b96: scan chains shortened by 2-opt (3,085 to 2,377 um on chain 20); 614 hold buffers at the tree stage, 48 at global route; round at the flow's 10 ps of hold margin twice; sign-off slack (partial run) misses hold in shift at FF by 0.5 ps from scan_en to u_regs.ack"
svr_slice_m3,final (third build),16.6,0.0,12.5,0,0,,12428,"d4a7ffa: round at 15 ps of hold margin (618 changes, then a second pass for 6 transition misses); whole sign-off run passes 27 checks and fails levels (the partitions' GDS written again after their runs), tool row open on constrained crossings/shift; flat timing, clock tree (568.8 ps, 92.8 ps at SS), scan shift and reset pass"
svr_bin_engine_m3,final (fourth build),8.3,0.0,2.6,0,0,9078,70684,"81c3fcf, make m3-signoff from an empty build: leaf clusters of 20 sinks within 20 um and the arrays' clock buffers as BUFx12f; SIGNOFF PASS; own skew 37.2 ps at SS (40 ps share, 47.6 ps on the third build); 55.2 mW, drop 0.65%"
svr_transform_m3,final (fourth build),7.3,0.0,3.0,0,0,9347,72140,"81c3fcf, make m3-signoff from an empty build, flow unchanged for the transform: SIGNOFF PASS with the third build's 14 recorded figures unchanged; own skew 40.2 ps at SS as before"
svr_slice_m3,final (fourth build),6.8,0.0,12.9,0,0,1552,12606,"81c3fcf, make m3-signoff from an empty build on the fourth build's partition views: 829 hold buffers at the tree stage, 54 at global route, round of 626 changes then 38; SIGNOFF OPEN on the tool row alone (28 pass), drop 1.74% (sum 2.40%), 295.2 mW; own whole-slice skew 107.6 ps at SS misses 100 ps"
svr_slice_m3,final (fifth build),10.2,0.0,14.9,0,0,1591,12851,"197cdbd, the slice alone from its tree stage on the fourth build's partition views, with the top's register trees balanced (43 delay buffers): 709 hold buffers at the tree stage, 23 at global route, round of 789 changes then 40; SIGNOFF OPEN on the tool row alone (28 pass), 295.8 mW, drop 1.74%; own whole-slice skew 73.7 ps and insertion 583.1 ps at SS pass"
svr_transform_m3,final (sixth build),8.9,0.0,4.0,0,0,9447,72660,"422a33e, from its tree stage on the fourth build's placement, with its tree balanced at the leaves (170 delay buffers); SIGNOFF PASS whole (27) and with --release (28); 73.5 mW (clock 10.59 mW), drop 0.64%; own skew 34.0 ps at SS (40 ps share) and insertion 236.4 ps pass"
svr_slice_m3,final (sixth build),1.6,0.0,11.5,0,0,1578,12687,"422a33e, from its floorplan on the sixth build's transform views and the fourth build's engine views: 38 delay buffers and 791 hold buffers at the tree stage, 303 at global route, round of 712 changes; SIGNOFF OPEN on the tool row alone (28 pass), 298.2 mW, drop 1.74%; worst setup the bounded APB crossing; every own check passes"
svr_bin_engine_m3,final (seventh build),8.3,0.0,2.6,0,0,9078,70684,"054358c, make m3-signoff from an empty build in 209 minutes: the fourth build's stage reports, netlist and sign-off figures exactly; SIGNOFF PASS whole (27) and with --release (28)"
svr_transform_m3,final (seventh build),8.9,0.0,4.0,0,0,9447,72660,"054358c, same run: the sixth build's stage reports, netlist and sign-off figures exactly; SIGNOFF PASS whole (27) and with --release (28)"
svr_slice_m3,final (seventh build),1.6,0.0,11.5,0,0,1578,12687,"054358c, same run: the sixth build's stage reports, netlist and sign-off figures exactly; SIGNOFF OPEN on the tool row alone (28 pass); --release SIGNOFF FAIL on constrained alone (29 pass); every own check passes in the run's own-m3 step"
svr_slice,sign-off with scan_en held in shift (1.0.2),11.4,0.0,8.8,0,0,1402,17312,"408f255, release 1.0 database; shift reads svr_slice.sdc alone (scan_en and test_mode at 1); SIGNOFF PASS whole (29); timed endpoints 5,684, exceptions 12; scan_en hold in shift +26.2 ps at FF flat"
svr_slice,stepping B sign-off with scan_en held in shift (1.0.2),6.8,0.0,8.4,0,0,1413,17399,"408f255, release 1.0 stepping B database; SIGNOFF PASS whole (30); worst hold scan_in[17] to u_engine_3/scan_in[1] at FF, +4.3 ps before; scan_en hold +14.7 ps at FF flat"
svr_slice_m3,sign-off with scan_en held in shift (2.0.1),1.6,0.0,11.5,0,0,1578,12687,"408f255, seventh build (054358c); outline goal now in the specification's limits; SIGNOFF PASS whole (29); scan_en hold +19.3 ps at FF flat"
svr_bin_engine_v3,global_place,-63.1,-140.7,-20.9,0.0996,,7566,58081,"14984ab, release 3.0 netlist at its derived shape (163.566 x 101.25 um, 49.98% at floorplan), six threads; SS setup and FF hold with ideal clocks; overflow is the placer's density overflow; worst path the output port err_data[8] before the placement repair"
svr_transform_v3,global_place,-1.8,-2.7,-21.6,0.0997,,6985,52228,"14984ab, release 3.0 netlist at its derived shape (77.004 x 213.84 um, 51.98% at floorplan), six threads; the placer's routability estimate 77.0 on 7.99% of tiles (release 2.0: 58.0 on 6.21%)"
svr_bin_engine_v3,detail_place,12.2,0.0,-21.0,,,7572,58167,"same run, after the placement repair (+14.9 ps before it); 137 pins over 90 ps, all in twiddle tables (release 2.0: 356)"
svr_transform_v3,detail_place,0.2,0.0,-21.5,,,6990,52288,"same run, after the placement repair (-0.9 ps before it); 284 pins over 90 ps, all in twiddle tables (release 2.0: 608)"
svr_bin_engine_v3,cts,15.2,0.0,-1.0,,,7881,60637,"release 2.0's tree hook and settings: 77 ties on constant nets, 86 port-fed registers buffered, 185 hold buffers"
svr_transform_v3,cts,10.1,0.0,-7.9,,,7508,56358,"release 2.0's balanced tree hook: 4 array clock buffers moved, 234 delay buffers (25.7 ps of spread with placement parasitics), 126 ties, 46 port-fed registers buffered, 2,284 hold buffers"
svr_bin_engine_v3,global_route,5.0,0.0,-2.4,0,,7889,60716,"151 hold buffers at global route; 285,450 um of wire"
svr_transform_v3,global_route,8.8,0.0,-0.6,0,,7523,56520,"159 hold buffers at global route; 258,762 um of wire"
svr_bin_engine_v3,route,17.9,0.0,1.1,0,0,7889,60716,"routed database before the repair round, extracted; 198,820 um of wire"
svr_transform_v3,route,13.4,0.0,-0.3,0,0,7523,56520,"routed database before the repair round, extracted; 175,447 um of wire"
svr_bin_engine_v3,final (first trial),7.5,0.0,4.4,0,0,7898,60832,"repair round once (116 added, 7 resized), its reroute routed at the second attempt after DRT-1231; sign-off slack, electrical and clocks pass (skew 30.4 ps); 54.0 mW, drop 0.63%; DRC from the router, sign-off drc not run"
svr_transform_v3,final (first trial),3.2,0.0,2.7,0,0,7530,56609,"repair round once (89 added, 5 resized), its reroute stopped twice on DRT-1231 and routed every signal net at the third attempt (-6.0 ps, +4.4 ps after one threshold swap); sign-off slack, electrical and clocks pass (skew 30.5 ps); 72.0 mW, drop 0.58%; DRC from the router, sign-off drc not run"
svr_bin_engine,final (rebuild),7.9,0.0,6.1,0,0,8510,65382,"daa0730, make signoff from an empty build after the access-check mend; synthesized netlist byte-identical to release 1.0's; SIGNOFF PASS whole (27) with the stop_access run, every recorded figure unchanged"
svr_transform,final (rebuild),1.9,0.0,5.6,0,0,9120,69134,"daa0730, same build; SIGNOFF PASS whole (27), every recorded figure unchanged"
svr_bin_engine_m3,final (rebuild),8.3,0.0,2.6,0,0,9078,70684,"daa0730, make m3-signoff from an empty build; SIGNOFF PASS whole (27), every recorded figure unchanged"
svr_transform_m3,final (rebuild),8.9,0.0,4.0,0,0,9447,72660,"daa0730, same build; SIGNOFF PASS whole (27), every recorded figure unchanged"
svr_transform,final (rebuild; run again),1.9,0.0,5.6,0,0,9120,69134,"ad11929, the rebuild's transform judged again on its GDS as rewritten by a second build-svr_transform step (same layout, new header date); SIGNOFF PASS whole (27), every recorded figure unchanged"
svr_slice,final (rebuild),11.4,0.0,8.8,0,0,1402,17312,"ad11929, the rebuild's slice; SIGNOFF PASS whole (29) after the transform's run again (the first run failed levels alone); 12 of 12 bench runs; every recorded figure unchanged; own checks pass, hold buffers 3.82%"
svr_bin_engine,stepping B ECO (rebuild),7.2,0.0,2.1,0,0,8554,67354,"ad11929, stepping B's round on the rebuild: 522 added, 192 resized as recorded; slack columns are sign-off's; SIGNOFF PASS whole (28), every recorded figure unchanged; hold buffers 1.75%"
svr_transform,stepping B ECO (rebuild),2.0,0.0,1.4,0,0,9171,72006,"ad11929, same: 611 added, 245 resized; slack columns are sign-off's; SIGNOFF PASS whole (28), every recorded figure unchanged; hold buffers 2.03%"
svr_slice,stepping B ECO (rebuild),6.8,0.0,8.4,0,0,1413,17399,"ad11929, same: 131 added, 57 resized and 12 threshold swaps; slack columns are sign-off's; SIGNOFF PASS whole (30), every recorded figure unchanged; hold buffers 4.41%"
svr_slice_m3,final (rebuild),1.6,0.0,11.5,0,0,1578,12687,"daa0730 build, judged at ad11929; SIGNOFF PASS whole (29), 12 of 12 bench runs, every recorded figure unchanged; own checks pass, hold buffers 8.24%"
