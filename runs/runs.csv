run,netlist,outline_um,stage_reached,wns_setup_slow_ps,tns_setup_ps,wns_hold_ps,gr_overflow,drc,cells,utilization_pct,run_time_s,result,change_for_next_run
r01,synthesized,302.616x86.130,place,-18.2,-21.5,,0,,,48.8,35,"stub outline; 40 scan outputs with two drivers","outline from the real netlist; scan_out drivers released"
r02,synthesized,309.744x88.290,place,13.3,0.0,,0,3668 (forecast),36696,44.9,28,"timing met at placement; crowding at the west edge of the wide street, 1575 of 3668 forecast markers","partial blockage tried in r03"
r03,synthesized,309.744x88.290,place,-26.1,-65.7,,0,2522 (forecast),,,60,"wide street forecast 584 markers instead of 1575, but 39 ps lost at placement","not adopted: r05 routed clean without it"
r04,synthesized,309.744x88.290,cts,-91.9,-188.5,,,,,,25,"SRAM clocks taken from the clk port net (up to 172 ps at the far SRAMs); clock-gate enables -232 ps before repair","SRAM taps climbed from the nearest launching register; port net excluded"
r05,synthesized,309.744x88.290,final+gds,-19.8,-49.5,5.2,0,0,44142,48.7,320,"routed and streamed; sign-off func SS -8.4 ps on 2 input ports; 20 ports without buffer; shift fails on ring scan ports (constraints)","port buffers; ECO repair in functional mode"
r06,synthesized,309.744x88.290,global route,-64.7,-292.5,-22.1,0,,,,110,"two delay stages under the first tree level: SRAM leads 33 to 78 ps, but SRAM read paths missed hold at the slow corner (SRAM has a typical view only)","delay stages dropped; supply nets excluded from port buffering"
r07,synthesized,309.744x88.290,final+gds,-19.5,-38.1,6.1,0,5938,,,400,"incremental global route around the global-route repairs: +27.3 ps at global route, but detailed routing left 5938 markers","reverted to a full route after the repairs"
r08,"re-synthesized (33,049 cells)",309.744x88.290,final+gds,-4.0,-7.0,6.5,0,0,44130,48.7,150,"sign-off: functional setup and hold met at SS/TT/FF (+26.4 ps setup at SS), port buffers pass; 32 pins over the slew limit on the scan_en tree; shift fails on ring scan ports (constraints)","scan_en timed free through the flow"
r09,"as r08",309.744x88.290,route,20.9,0.0,-0.3,0,7514 (iteration 5),,,100,"second setup repair in an incremental session after the full route: detailed routing did not converge","stopped; not adopted"
r10,"as r08",309.744x88.290,final,6.8,0.0,6.5,0,0,,,25,"ECO repair with a 10 ps setup margin on the r08 routed block","adopted"
r11,"re-synthesized (32,806 cells)",309.744x88.290,final,-18.4,-620.9,5.5,0,0,,,120,"scan_en free in every stage: no slew violations; worst path scan_en to a ring register under the crossing bound, which functional sign-off does not time","global placement back to functional timing (r13)"
r13,"re-synthesized (32,786 cells)",309.744x88.290,place,-33.0,-147.3,,0,,,,20,"global placement on functional timing: -33.0 ps against -152.9 ps with scan_en free","adopted"
r14,"re-synthesized (32,783 cells)",309.744x88.290,final+gds,4.9,0.0,5.2,0,0,47817,50.7,170,"sign-off: electrical 13/13, functional setup and hold met at every corner; shift fails on ring scan ports (constraints)","router-specific commands replaced by OpenROAD ones (ECO, tree options, extraction)"
r15,"as r14",309.744x88.290,eco,10.3,0.0,5.5,0,0,,,20,"ECO in OpenROAD commands (incremental global route, repair, detailed route) on the r14 filled block","adopted, with rounds for limits (r17)"
r16,"as r14",309.744x88.290,cts,-8.9,-8.9,5.2,,,,,33,"tree built without the router's own slew and skew options, slew limit set on the clock paths instead: skew 31.3 ps, latency 226 to 257 ps, SRAM leads 24.8 to 59.2 ps","adopted"
r17,"as r14",309.744x88.290,eco,11.2,0.0,5.6,0,0,,,34,"ECO rounds: pins over limits 58, 4, 1 after rounds 1 to 3","adopted"
r18,"re-synthesized (32,783 cells, 15,143 flops)",309.744x88.290,global route,-203.4,-2149.1,-43.0,10849 (congestion),,,,46,"global-route capacity cut by 0.25 on every layer: overflow and worse timing, hot spot unchanged at the SRAM 2 pin edge","reverted"
r19,"as r18",309.744x88.290,route,,,,0,27,,,167,"a second detailed-route call on the 43 markers left by the route stage: 27 left","not a cure; routing capacity changed instead (r18, r20)"
r20,"as r18",309.744x88.290,route,-86.6,-899.8,4.3,0,3,,,1105,"without changes the route left 43 markers at the south end of the SRAM 2 and SRAM 3 pin edges (M6); a 0.25 M6 cut in the south band left 3 after 18 min","kept; ECO gets up to three routing passes"
r21,"as r14",309.744x88.290,final+gds,4.4,0.0,7.9,0,0,44579,49.5,150,"flow on OpenROAD commands, one ECO round: routed -79.7 ps repaired to +4.4 ps; sign-off under the revised constraints: 3 pins over the slew limit, hold -6.6 ps at FF on scan_in[38] (now timed on ring_clk)","ECO rounds; the M6 band cut added afterwards"
r22,"as r18",309.744x88.290,eco,,,,0,3,,,1740,"the final flow on the newer netlist: detailed route left 3 markers after 19 min, the ECO's first routing pass 3 after 5 more","stopped; the r21 final files kept"
r23,"as r14",309.744x88.290,final+gds,4.4,0.0,7.9,0,0,44762,49.5,70,"the current ECO (two rounds) and final stage run on the r21 routed block under the revised constraints: hold -5.6 to +5.6 ps, pins over limits 4 to 0; delivered as build/layout/final.*","sign-off: slack 36/36, electrical 13/13, clocks 16/16; functional setup +16.3 ps at SS, hold +6.9 ps at FF"
r24,"RTL of fdbf009 (32,783 cells)",309.744x88.290,eco,,,,0,1,,,900,"make final from the tree stage: the ECO's three routing passes left one M6 short (tl_tx_data[676] to tl_tx_data[692]) at the foot of SRAM 2; extraction refused the layout (RCX-0577)","reroute the nets that markers name (r25)"
r25,"as r24",309.744x88.290,eco,,,,0,23,,,1300,"ECO destroyed and rerouted the wires of nets named by markers: 3 markers became 6, then 23; diverging, stopped","reverted; the cure belongs to the floorplan (pin order or strip height)"
r23s,"as r23",309.744x88.290,signoff,16.3,0.0,6.9,0,0,44762,44.0,1760,"whole sign-off: 27 checks pass; ir fails at 16.7% against 3% (SRAM 3); record had no row yet","denser grid over the SRAMs; --record"
r26a,"RTL of fdbf009 (32,783 cells)",309.744x88.290,global route,-44.3,-427.4,,264,,,,,"slack at placement; denser grid (M5 at 5.4 um, M7 to M9 at 10.8 um) on the first pair positions: overflow 264 tracks at the foot of SRAM 2's pin edge, as before","streets 2 and 3 widened (r26b)"
r26b,"as r26a",309.744x88.290,global route,-8.5,-21.2,,68,,,,,"slack at placement; streets 2 and 3 at 26 um (pairs at 98.172 and 157.626 um), M6 band cut kept: overflow 68 tracks","band cut dropped (r26d)"
r26c,"as r26a",309.744x88.290,global route,-17.2,-94.9,,311,,,,,"slack at placement; as r26b with a 55% partial blockage over the foot of street 2 during global placement: overflow 311 tracks","not adopted"
r26d,"as r26a",309.744x88.290,global route,-8.5,-21.2,,15,,,,,"slack at placement; as r26b without the M6 band cut: overflow 15 tracks at the first global route","adopted for r26"
r26e,"as r26a",309.744x88.290,global route,18.8,0.0,,208,,,,,"slack at placement; street 2 at 30 um, street 3 at 26 um, no band cut: overflow 208 tracks along the middle of SRAM 2's pin edge","not adopted"
r26,"RTL of fdbf009 (32,783 cells)",309.744x88.290,signoff,7.8,0.0,6.6,0,0,45947,50.3,250,"denser grid, streets 2 and 3 at 26 um, no band cut, SRAM lead aim 55 ps: routed clean in 35 s; sign-off fails only on the stale ir pending row (2.69% VDD, 2.19% VSS) and on record; SRAM leads 59.6 ps or more","M5 offset 3.672 um for the street edges; nets without loads removed"
r27,"as r26",309.744x88.290,final+gds,10.4,0.0,7.1,0,0,48247,51.3,310,"M5 offset: drop estimate 13.2 and 12.5 mV against 20.8 and 16.7 with r26's cell powers; ECO -34.8 to +11.2 ps in three rounds","clean-clone make signoff (r28)"
r28,"as r26, synthesized again",309.744x88.290,signoff,19.1,0.0,5.3,0,0,48239,51.3,2970,"make signoff on a clean clone with --record: SIGNOFF PASS; IR 1.67%; own checks pass but the clock check, which counted three unloaded driver pins","clock check leaves unloaded pins out; rerun passes, SRAM lead 49.3 ps"
r29,"as r28",309.744x88.290,signoff,19.1,0.0,5.3,0,0,48239,51.3,2280,"make signoff on a clean clone of the documented commit, no flags: SIGNOFF PASS with record 19 of 19; X-check, scan, floorplan and clock checks pass; views written; exit 0; final DEF identical to r28's","none; base revision signed off"
r30,"final revision, selective replay (32,834 cells)",309.744x88.290,final+gds,-21.2,-36.2,6.9,0,0,,44.3,,"frozen macros, grid and pins equal; port paths miss after the ECO (-11.0 ps), the setup repair stopped on scan_en paths","setup repair in functional mode (r31)"
r30a,"as r30",309.744x88.290,eco,,,,,297 shorts,,,,"ECO setup margin 30 ps, five rounds: round 2 left 297 shorts and no extraction","not adopted"
r31,"as r30",309.744x88.290,signoff,25.6,0.0,6.3,0,0,44501,44.3,,"setup repaired with scan_en at 0: ECO ends at +12.2 ps; sign-off fails only electrical (47 scan_en pins at 378 ps) and record","ECO repairs limits with scan_en free (r32)"
r32,"as r30; base as r29",309.744x88.290,final+gds,11.9,0.0,6.7,0,0,44497,44.3,,"ECO ends with no pin over its limit on both revisions (final +11.9 ps, base +11.0 ps)","clean-clone make signoff of both (r33)"
r33,"base fdbf009 and final a2de3aa",309.744x88.290,signoff,22.3,0.0,5.6,0,0,44561,44.0,3602,"make signoff on a clean clone with --record: SIGNOFF PASS on both revisions (final +25.4 ps, hold +6.3 ps, 44,497 cells, utilization 44.30%); all own checks and the frozen check pass; exit 0","release 1.0"
r34,"base and final as r33, port buffers on outputs, views from sign-off's extraction",309.744x88.290,signoff,,,,0,0,,44.0,,"models of r33 fail check-models (extraction, tl_rx_type shared net); with both fixes the base models pass; first port rule lost phy_tx_valid's buffer (electrical); final ECO left one slew pin after three rounds","logic-driven outputs buffered too; ECO rounds until clean, up to six (r35)"
r35,"base and final from d25c81a (port buffers, ECO up to six rounds)",309.744x88.290,signoff+release,26.1,0.0,5.8,0,0,44586,44.0,12228,"make release on a clean clone with --record: SIGNOFF PASS on both and signoff run --release PASS on both (final +23.1 ps, hold +6.3 ps, 44,654 cells); all own checks pass except check-models on the final revision's shift models (ring_rst_n 75 ps pessimistic); exit 2","find why the final shift model keeps the functional ring_rst_n path; release 1.0 then"
r36,"base and final from 79a681f (model check: shift reference with clock gates open)",309.744x88.290,signoff,,,,0,0,,44.0,420,"stopped in the base's sign-off when the shift reference's mean-arrival registers were found chosen with the gates closed; no results","hold scan_en at the leaves before the SDC is read (b74853f)"
r37,"base and final from b74853f (model check fixed)",309.744x88.290,signoff+release,26.1,0.0,5.8,0,0,44586,44.0,9849,"make release on a clean clone with --record: SIGNOFF PASS on both and signoff run --release PASS on both (final +23.1 ps, hold +6.3 ps, 44,654 cells); every own check passes on both, check-models all six sets of each; layouts equal r35's; exit 0","release 1.0"
r38,"views of r37 (release 1.0), both revisions",309.744x88.290,measurement,,,,,,44586,44.0,,"make measure-hold: 3,345 and 3,811 hold buffers on shift links, none between flops of one leaf buffer; input registers -5 to 14 ps from the mean at FF; input pin wires up to 32 fF; the model check on every port fails 2,910 and 3,482 figures at SS","chains along the clock tree (r39a); pin buffers and earlier input clocks tried (r39b to r39g)"
r39a,"base and final as r37, chains ordered along the clock tree",309.744x88.290,final+gds,10.3,0.0,7.3,0,0,41698,44.0,,"shift-link hold buffers 58 and 91 (r37: 3,332 and 3,798); ECO closes both revisions (+10.3 and +10.1 ps)","adopted (r40)"
r39b,"as r39a, BUFx2 fixed at every input pin",309.744x88.290,eco,-131.7,,,,,,,,"port hold buffers at global route 2,028 (2,427 without); ECO at -131.7 ps after round 1, 3,582 router violations in round 2","stopped; resizable pin buffer (r39c)"
r39c,"as r39a, BUFx2 at every input pin, sizable",309.744x88.290,global route,-275.8,,,,,,,,"repair sized pin buffers down to HB1xp67 delay cells; 751 port and 2,043 functional hold buffers","BUFx4f fixed (r39d)"
r39d,"as r39a, BUFx4f fixed at every input pin",309.744x88.290,eco,-74.4,,7.4,,,43491,,,"base closed and passed sign-off but the record; final ECO ended at -74.4 ps after six rounds, -50.7 ps with delay cells barred from slew and setup repair (phy_tx_ready)","pin buffers on buses and scan inputs only (r39e)"
r39e,"as r39a, BUFx4f at bus and scan input pins",309.744x88.290,eco,-133.9,,,,,,,,"base -133.9 ps with delay cells barred in the ECO; without, both revisions' ECO rounds drifted to -366 and -421 ps","sizable pin buffers, delay cells for hold only (r39f)"
r39f,"as r39a, BUFx4f at every input pin, sizable, delay cells for hold repair only",309.744x88.290,eco,-351.9,,,,,,,,"899 and 961 pins over their limits when the ECO started","stopped; no pin buffers"
r39g,"as r39b, bus input registers clocked earlier",309.744x88.290,global route,,,,,,,,,"input registers -10 ps from the mean at FF; port hold buffers 2,028 to 990, functional 872 to 1,924, total 2,978 to 2,996","not adopted"
r40,"base and final as r37 synthesized, chains along the clock tree (flow of this record)",309.744x88.290,signoff,17.8,0.0,7.3,0,0,41698,44.0,,"make signoff --record in a working copy: SIGNOFF PASS on both (final +31.9 ps, hold +7.2 ps, 42,072 cells); own checks pass except check-models (2,651 and 2,645 figures at SS, worst 53.6 and 57.2 ps at long-wired inputs); shift-link hold buffers 58 and 91","hold buffer recovery on the routed block; chain order weighing link length; release 1.1"
r41a,"base and final as r40, hold repair without padding",309.744x88.290,eco,10.7,0.0,6.7,0,0,40686,44.0,,"base: global route 2,143 hold buffers (2,992), 1,760 at the ports (2,427), ECO closed in two rounds; final: ECO rounds -113.9, -11.6, -5.9, -179.3, -208.1, -189.4 ps, the repair timing new nets as straight wires","delay cells for hold repair only"
r41b,"as r41a, delay cells barred from slew and setup repair",309.744x88.290,final+gds,12.9,0.0,5.2,0,0,40542,44.0,,"ECO closed both (final +10.3 ps in three rounds); sign-off slack base +25.4 and +3.9 ps, final +23.3 and +6.8 ps; port hold buffers 1,746 and 1,726; ECO started with 228 and 258 pins over their limits","limits at global route"
r41c,"as r41b, input hold repair left from the tree stage to global route",309.744x88.290,eco,-165.1,,8.0,,,,,,"ECO drifted on both revisions (base +9.0 ps in round 3 with one pin over its limit, -165.1 ps after round 6; final down to -147.9 ps)","not adopted"
r41d,"as r41b, hold margin 7 ps",309.744x88.290,eco,-157.3,,8.2,,,,,,"base ECO drifted (+15.0 ps in round 4, -157.3 ps after round 6); final closed in five rounds","not adopted"
r41e,"as r41b, slew and load limits repaired at global route",309.744x88.290,final+gds,10.7,0.0,5.8,0,0,40168,44.0,,"ECO started with 79 and 111 pins over their limits and closed both in three rounds (final +13.2 ps); sign-off slack base +18.5 and +4.9 ps, final +26.7 and +6.0 ps","adopted; release 1.1 from this flow"
r42,"base and final from 4f22304 (flow of r41e)",309.744x88.290,signoff+release,18.5,0.0,4.9,0,0,40168,44.0,9517,"make release on a clean clone with --record: SIGNOFF PASS on both and signoff run --release PASS on both (final +26.7 ps, hold +6.0 ps, 41,139 cells); own checks pass except check-models (3,570 and 3,743 figures at SS, worst 60.2 and 56.3 ps); port hold buffers 1,747 and 1,718, shift-link 55 and 66; make exit 2","release 1.1"
r43a,"base of r42, BUFx4f beside every input with a load, nearest place",309.744x88.290,eco,-116.2,,9.7,,,,,,"ECO stopped after three rounds (-139.6, -25.7, -116.2 ps); pin nets under the SRAMs up to 186 um, 89 global routes over 20 um high","pin nets bounded and routed first"
r43b,"as r43a, pin nets bounded to 1.15 times their distance plus 2 um and routed first, scan inputs buffered",309.744x88.290,eco,-176.6,,,,,,,,"2 pin-net global routes over 20 um high; ECO drifted over six rounds","bound the repairs' own nets too"
r43c,"as r43b, nets of the repairs' new cells bounded",309.744x88.290,eco,12.2,,11.0,,,,,,"ECO failed with 11 pins over their limits, all BUFx4f boundary buffers on 190 to 316 um back over the first pair","buffers on the loads' side"
r43d,"as r43c, load weight 0.9",309.744x88.290,eco,27.1,,,,,,,,"ECO failed on 2 pin nets of 197 um at the east foot of the third pair","load weight 0.5"
r43e,"as r43c, load weight 0.5",309.744x88.290,eco,13.1,,5.0,,,,,,"ECO failed on 2 boundary nets; sign-off +27.0 and +8.9 ps on the last round; models 49 (SS) and 32 (FF) figures outside, worst 13.2 ps","lower weight; bound the boundary nets"
r43f,"as r43e, boundary buffers' own nets bounded",309.744x88.290,eco,14.7,,5.5,,,,,,"ECO failed with 6 pins over their limits","not kept"
r43g,"as r43e, load weight 0.3",309.744x88.290,eco,10.7,,9.2,,,,,,"base closed: sign-off +22.3 and +7.3 ps, all model sets pass (worst 4.75 ps); final failed on 8 BUFx4f nets back over the first pair","BUFx8 where loads lie beyond an SRAM column"
r43h,"as r43g, BUFx8 for loads beyond an SRAM column, loads counted in synthesis",309.744x88.290,eco,10.1,,6.7,,,,,,"base closed: sign-off +25.9 and +5.6 ps, models pass (worst 4.02 ps); final failed on 5 BUFx8 nets of 229 to 280 um that repair_design left","reroute nets over a limit"
r43i,"as r43h, nets over a limit rerouted bounded and first",309.744x88.290,final+gds,10.6,,6.7,,,42479,,,"both closed; sign-off base +26.3 and +5.7 ps, final +28.3 and +7.9 ps; base models pass (worst 4.52 ps), final 15 figures outside (worst 11.6 ps) on 8 pin nets at the third pair's east foot","reroute long pin nets"
r43j,"as r43i, long pin nets call for a round",309.744x88.290,final+gds,24.3,,7.9,,,,,,"final: 12 to 7 long pin nets left; the reroute skipped nets with one cell pin","load weight 0.15"
r43k,"as r43j, load weight 0.15",309.744x88.290,eco,-77.9,,8.7,,82,,,,"base: 82 router violations at the third pair's west foot, extraction refused (RCX-0577); final closed, models 2 figures outside","nearest corner, new SRAM branches"
r43l,"as r43j, load weight 0, SRAM branches by lead and read hold",309.744x88.290,final+gds,12.4,,9.5,,,42466,,,"sign-off base +25.6 and +9.3 ps, final +13.8 and +8.1 ps; models 4 and 2 figures outside on 3 and 1 pin nets; functional hold buffers 514 and 104","reroute long pin nets (mended)"
r43m,"as r43l, long pin nets rerouted without their wire, rounds routed until clean",309.744x88.290,eco,12.5,,9.4,,3,,,,"base closed with no long pin net; final: three nets left open, extraction refused (RCX-0577)","pin nets keep their wire"
r43n,"as r43m, rerouted pin nets keep their wire",309.744x88.290,final+gds,15.1,,9.4,,,42463,,,"sign-off base +24.8 and +9.3 ps, final +15.5 and +8.1 ps; models 5 and 2 figures outside (worst 8.8 ps); check-clocks failed on SRAM 0 in shift mode (30.9 ps)","lead floor 52 ps"
r43t,"base and final of r42 from their placed databases, SRAM branches by lead and read hold",309.744x88.290,signoff slack,23.6,,9.1,,,,,,"functional hold buffers 274 and 349 (637 to 3 on the read data in the final); least routed SRAM lead 41.1 and 50.0 ps; mean arrival at SS 270.5 and 283.6 ps","adopted in r43l"
r43o,"as r43n, SRAM branches keep 52 ps of lead at the tree before the read hold",309.744x88.290,final+gds,29.3,0.0,9.9,0,,42744,,,"sign-off base +29.3 and +9.9 ps, final +18.7 and +4.4 ps; check-clocks passes (SRAM lead 53.0 and 54.1 ps); models 4 and 5 figures outside at SS (worst 12.8 and 8.1 ps) on 2 and 4 pin nets of 45 to 72 um; functional hold buffers 681 and 273","flow on main after r43; release 1.2 not yet run"
r43p,"final of r43o, the 1,713 nets whose guides lie near its 5 long pin nets routed again with the pin nets bounded and first (a probe outside the flow)",309.744x88.290,eco probe,,,,,622,,,,"the 5 pin nets came out 13.6 to 18.9 um (bounds 17.7 to 22.6 um); one detailed route left 622 violations; no timing run","reroute fewer neighbours of each long pin net"
r43q,"final of r43o, the 691 nets whose wires lie in the guides of its 5 long pin nets routed again with the pin nets bounded and first (a probe outside the flow)",309.744x88.290,eco probe,,,,701,568,,,,"the 5 pin nets came out 13.7 to 18.9 um (bounds 17.7 to 22.6 um); incremental global route overflow 701; three detailed routes left 603, 570 and 568 violations, 403 below 10 um, 307 on M6; no timing run","release 1.2 from the flow as it stands, the miss listed"
r44,"base and final from 9256b29 (flow of r43o), make release on a clean clone",309.744x88.290,signoff,29.3,0.0,9.9,0,0,42744,,,"base SIGNOFF PASS, equal to r43o; final SIGNOFF FAIL on clock slew: one register clock pin at 61.0 ps at TT (limit 60) on a leaf net routed over SRAM pair 3; static drop on VDD 2.21% and 2.02% at the clock root, where four SRAM isolation buffers stand beside it; power 97.8 and 97.9 mW; stopped after the final's sign-off","ECO holds register clock pins to 50 ps at SS (r44c)"
r44a,"base of r43o from its placed database, the SRAM branch with the most read hold slack among those that keep 52 ps of lead where none keeps 55 ps of read hold (a probe, not adopted)",309.744x88.290,signoff slack,24.8,,10.7,,,42691,,,"functional hold buffers 681 to 613 (street 1 488 to 410); SRAM 0 52.1 ps ahead with 34.5 ps of read hold, SRAM 1 unchanged; 8 pin nets over their bound against 2; models 6 figures outside at SS, worst 16.3 ps (phy_rx_data[223], 88 um)","not adopted; release 1.2 from the flow of r43o"
r44b,"base of r43o from its placed database, each SRAM isolation buffer 5.4 um further from the root for each one already on its side",309.744x88.290,eco (stopped),,,,,,,,,"a new tree and route: 18 pin nets over their bound after the first ECO round, against 2; stopped before any drop figure","not adopted"
r44c,"final of r44 from its filled layout, ECO with register clock pins held to 50 ps at SS (6 threads, a trial)",309.744x88.290,eco,14.8,,5.3,,,,,,"3 register clock pins over 50 ps before the ECO, none after the first round; clean after two rounds with no pin net over its bound","adopted as c8fcd2d; release 1.2 (r45)"
r45,"base and final from c8fcd2d, make release on a clean clone",309.744x88.290,signoff+release,29.3,0.0,9.9,0,0,42744,44.0,8218,"SIGNOFF PASS on both (final +15.6 ps, hold +3.7 ps, 42,604 cells); signoff run --release passed on both; check-models passes every set of the final (worst optimism 2.77 ps) and fails every set of the base at phy_rx_data[237] and [241] (4 figures, 12.84 ps at SS); static drop 2.21% and 2.02% on VDD","release 1.2"
r45a,"base of r45 from its filled layout, ECO reroute takes the long pin nets' wire too (a probe, 6 threads)",309.744x88.290,eco (stopped),15.7,,10.3,,,,,,"after three rounds phy_rx_data[237] and [241] within their bounds, phy_rx_data[106] and [58] long instead (68.3 and 60.0 um); stopped","not adopted"
r46a,"base and final of r45 from their clock trees, every pin net under an SRAM (1,111) held to M2-M4 from global route on (7 threads)",309.744x88.290,eco (base failed),23.6,,6.2,0,0,,,,"guides reach at most 12.0 um (36.5 in r45); no pin net over its bound after detailed route; final closed, sign-off slack/electrical/ir pass, models pass every set (worst 4.46 ps); base's second ECO round left 80 router violations at the feet of SRAM pair 3 (81 with the layers dropped in the ECO, 129 then 215 with the violations' nets routed again globally), extraction refused (RCX-0577)","hold only the pin nets that climb"
r46b,"as r46a, but only the pin nets whose global route climbed more than 2 um above the strip and their buffer held to M2-M4 and routed again (37 base, 29 final)",309.744x88.290,eco (base failed),,,,0,,,,,"no pin net over its bound after detailed route; final's ECO closed in two rounds (router's extraction +9.8, +7.2 ps); base's second ECO round left 61 violations at the west foot of pair 3 and the east foot of pair 1","route in the strip only the nets that come out long, in the ECO"
r46c,"base and final of r45 from their filled layouts, the ECO routes pin nets over their bound again on M2-M4 without their old wire once timing and limits are clean, as a trial taken back on router violations (7 threads)",309.744x88.290,signoff slack,31.4,,9.9,,0,42744,,,"base: strip rounds 3 and 4 routed phy_rx_data[241], [237] and then [226] within their bounds; sign-off slack/electrical/ir pass; models pass every set (worst 4.23 ps at SS); longest pin net 36.1 um (7.1 fF); final ECO and layout equal to r45's","adopted as c9f5664"
r46d,"base of r45 from its placed database, the tree stage up to the SRAM branches with every branch tried printed (a probe)",309.744x88.290,cts probe,,,,,,,,,"SRAMs 0 and 1: branches with 52 ps of lead leave at most 34.5 and 22.5 ps of read hold slack, those with 55 ps of read hold keep at most 33.0 and 39.0 ps of lead","flow unchanged; base functional hold buffers stay at 681"
r47,"base and final from c9f5664, make release on a clean clone",309.744x88.290,signoff+release,31.4,0.0,9.9,0,0,42744,44.0,8475,"SIGNOFF PASS on both (final +15.6 ps, hold +3.7 ps, 42,604 cells, the same layout as r45's); signoff run --release passed on both; check-models passes every set of both (worst optimism 4.23 ps base, 2.77 ps final); make release exit 0; static drop 2.22% and 2.02% on VDD","release 1.2"
