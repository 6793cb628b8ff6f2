run,level,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,area um2,record
tile-synth-1,lsc_tile,21ca6bb,synthesis,+15.7 (estimate),0,,,,4766 cells,lanes-and-first-synthesis.rst
tile-place-1,lsc_tile,21ca6bb,global placement,+50.4,0,-10.0 (fast),0 (3 edges over with free tracks),,5776 placed,tile-first-placement.rst
tile-cts-1,lsc_tile,21ca6bb,clock tree,+12.4,0,+10.0,,,,tile-first-route.rst
tile-grt-1,lsc_tile,21ca6bb,global route,+28.8,0,+10.0,0,,,tile-first-route.rst
tile-route-1,lsc_tile,21ca6bb,detailed route and sign-off groups,+39.0,0,+9.2,0,0,6006 cells,tile-first-route.rst
tile-signoff-1,lsc_tile,c69bb3b,whole sign-off (FAIL: gatesim scan run),+39.0,0,+9.2,0,0,6006 cells,tile-signoff-1.rst
top-place-9,cuphea_lsc,af2a819,placement and repair,+87.5,0,+22.8 (slow),0 (1 edge over with free tracks),,17727 cells,top-first-pass.rst
top-place-22,cuphea_lsc,af2a819,placement and repair,+78.2,0,+23.8 (slow),,,,top-first-pass.rst
top-route-23,cuphea_lsc,af2a819,global route,-9.3,-350.5,-3.1,0 (12 edges over with free tracks),,,top-first-pass.rst
top-route-24,cuphea_lsc,af2a819,detailed route and extraction,+11.5,0,-12.0,0,0,,top-first-pass.rst
top-route-25,cuphea_lsc,af2a819,ECO repair after route; sign-off slack group +6.9 setup +0.04 hold,+1.2,0,+3.6,0,0,,top-first-pass.rst
tile-signoff-2,lsc_tile,49089ca,whole sign-off: SIGNOFF PASS,+39.0,0,+9.2,0,0,6006 cells,tile-signoff-2.rst
tile-route-2,lsc_tile,b14bbbb,synthesis to GDS and views (T1 takes tag and inactive flag),+30.8 (flow),0,+10.2 (flow),0,0,30272 cells,tile-signoff-3.rst
tile-signoff-3,lsc_tile,b14bbbb,whole sign-off with --record: SIGNOFF PASS,+39.6,0,+9.8,0,0,5993 um2 cells,tile-signoff-3.rst
top-whole-1,cuphea_lsc,18c87e4,whole sign-off of top-route-25 (FAIL: structure crossings ir record),+6.9,0,+0.04,0,0,17711 cells,top-signoff-1.rst
top-route-34,cuphea_lsc,8052ea3,routed with chains 32 to 35 and the table grid (old tile),-0.2 (flow),-0.2,-6.1 (flow),0,0,,top-signoff-1.rst
top-check-35,cuphea_lsc,213414b,sign-off slack and ir on top-route-35 (old tile),-6.4,,-0.2,0,,,top-signoff-1.rst
top-route-40,cuphea_lsc,213414b,synthesis to GDS with the new tile,+51.3 (flow),0,+9.9 (flow),0,0,17459 cells,top-signoff-2.rst
top-signoff-1b,cuphea_lsc,213414b,whole sign-off of top-route-40 beside the tile's run (FAIL: levels only),+47.0,0,+1.3,0,0,17443 cells,top-signoff-2.rst
flat-1,cuphea_lsc,4be63d8,flat timing of top-signoff-1b and tile-signoff-3 (FAIL: insertion 606.9 ps),+38.6,0,+9.8,,,,top-signoff-2.rst
top-route-42,cuphea_lsc,1661429,clock tree to GDS with the pair nodes driving the tile pins,+36.9 (flow),0,+10.0 (flow),0,0,,top-signoff-2.rst
top-signoff-2,cuphea_lsc,1661429,whole sign-off with --record: SIGNOFF PASS,+31.4,0,+9.8,0,0,4831 um2 cells,top-signoff-2.rst
flat-2,cuphea_lsc,1661429,flat timing of top-signoff-2 and tile-signoff-3: PASS (insertion 592.6 ps; skew 84.3 ps),+38.6,0,+9.6,,,,top-signoff-2.rst
scan-2,cuphea_lsc,1661429,shift of all 36 chains on the final netlists: PASS,,,,,,,top-signoff-2.rst
netsim-2,cuphea_lsc,1661429,bist table and workload runs on the final netlists: PASS (9 of 9),,,,,,,top-signoff-2.rst
release-1,both,305fabe,make signoff on a clean clone: 17 steps passed; both levels SIGNOFF PASS with the record check; layouts equal to the signed-off ones,+31.4,0,+9.8,0,0,,top-signoff-2.rst
clock-trials,both,4a12822,trials of the clock trunk and tile tree (wide and spaced wires; spans; BUFx24; inverters; tile tree settings; SLVT cells),,,,,,,clock-insertion.rst
tile-route-3,lsc_tile,5325048,synthesis to GDS and views with the SLVT clock tree,+35.7 (flow),0,+6.5 (flow),0,0,30272 cells,clock-insertion.rst
tile-whole-4,lsc_tile,5325048,whole sign-off of tile-route-3 (FAIL: record only; power 4.70 mW against 4.47),+42.9,0,+5.8,0,0,,top-signoff-3.rst
tile-signoff-4,lsc_tile,5325048,whole sign-off with --record: SIGNOFF PASS,+42.9,0,+5.8,0,0,6008 um2 cells,top-signoff-3.rst
top-route-44,cuphea_lsc,4a12822,SLVT trunk and tree with the strip at 184 ps (FAIL at the flow's shift hold: -4.2 ps),+58.4 (flow),0,-4.2 (flow),0,0,,clock-insertion.rst
top-check-46,cuphea_lsc,fb8410b,sign-off slack electrical clocks ir of top-route-46 (FAIL: three scan input ports without a buffer),,,,0,,,clock-insertion.rst
top-route-47,cuphea_lsc,6373f97 with 21662d3,synthesis to GDS with the SLVT tile and the scan input buffers held,+50.1 (flow),0,+10.1 (flow),0,0,17668 cells,top-signoff-3.rst
top-signoff-3,cuphea_lsc,6373f97 with 21662d3,whole sign-off with --record: SIGNOFF PASS,+49.8,0,+9.5,0,0,4926 um2 cells,top-signoff-3.rst
flat-3,cuphea_lsc,6373f97 with 21662d3,flat timing of top-signoff-3 and tile-signoff-4: PASS (insertion 514.0 ps; skew 79.7 ps),+38.4,0,+9.1,,,,clock-insertion.rst
tile-route-4,lsc_tile,54cd39c,trial: the tile's repairs with 14 ps of hold in hand,+35.3 (flow),0,+12.2 (flow),0,0,,clock-insertion.rst
tile-signoff-5,lsc_tile,54cd39c,whole sign-off of tile-route-4: SIGNOFF PASS (not kept),+41.9,0,+11.3,0,0,,clock-insertion.rst
top-route-48,cuphea_lsc,54cd39c,trial: the top with the tile of tile-route-4,+39.3 (flow),0,+10.2 (flow),0,0,,clock-insertion.rst
flat-4,cuphea_lsc,54cd39c,flat timing of the trial (setup fell to +16.3 ps at a lane input; not kept),+16.3,0,+10.2,,,,clock-insertion.rst
handoff-2,both,54cd39c,make handoff on the trial's layouts: every view read back,,,,,,,handoff-3.rst
top-route-49,cuphea_lsc,852b501,top-route-47 rebuilt after the trial: same DEF figures and reports,+50.1 (flow),0,+10.1 (flow),0,0,,top-signoff-3.rst
tile-signoff-6,lsc_tile,852b501,whole sign-off of the rebuilt tile-route-3: SIGNOFF PASS with the record check,+42.9,0,+5.8,0,0,,top-signoff-3.rst
top-signoff-5,cuphea_lsc,852b501,whole sign-off of top-route-49: SIGNOFF PASS with the record check (figures equal to top-signoff-3),+49.8,0,+9.5,0,0,,top-signoff-3.rst
scan-3,cuphea_lsc,852b501,shift of all 36 chains on the final netlists: PASS,,,,,,,top-signoff-3.rst
netsim-3,cuphea_lsc,852b501,bist table and workload runs on the final netlists: PASS (9 of 9),,,,,,,top-signoff-3.rst
vt-3,both,852b501,SLVT share of the final netlists: tile 2.4% and top 5.0%,,,,,,,top-signoff-3.rst
handoff-3,both,852b501,make handoff on the final layouts: every view read back,,,,,,,handoff-3.rst
timed-1,cuphea_lsc,852b501,final netlists with routed delays at SS and FF: shift PASS (36 chains at both corners); table and BIST BENCH PASS but FAIL on timing checks at snapshot[26],,,,,,,timed-netlists-1.rst
drc-whole-1,lsc_tile,3037dd5,the flow's DRC deck on the whole tile: no run finished (up to 64 min),,,,,,,drc-whole-1.rst
watch-1,cuphea_lsc,e352be0,timed table runs at SS and FF with the snapshot register watched: PASS at both; each failed check set off by its scan input alone with the scan enable at 0,,,,,,,timed-netlists-2.rst
drc-2,lsc_tile,e352be0,the flow's DRC deck on the whole tile in tiles of 20 um at 5 threads: stopped after 52 min at WELL.GATE.EX.2,,,,,,,drc-whole-1.rst
release-1,both,e352be0,make signoff SIGNOFF_OPTIONS=--release from a clean clone: 28 of 28 steps pass; SIGNOFF PASS at both levels with the release bars; layouts equal byte for byte to tile-route-3 and top-route-47,+42.9 tile / +49.8 top / +38.4 flat,0,+5.8 tile / +9.5 top / +9.1 flat,0,0,10774 / 125550,release-1.rst
watch-2,cuphea_lsc,b61aace,timed bist_fault run at SS and FF: PASS at both,,,,,,,timed-netlists-2.rst
post-bench-1,both,b61aace,signoff --only bench coverage gatesim mutants (top) and bench (tile) after the bist_fault run: PASS; top mutants 29 and 17,,,,,,,release-1.rst
post-model-1,cuphea_lsc,b61aace,signoff --only lock design macros rtl equiv crossings structure with the table model that takes a fault: PASS,,,,,,,release-1.rst
drc-3,lsc_tile,e352be0,the flow's DRC deck on the whole tile from M2.W.1 on in deep mode at 5 threads: stopped by its 2 h limit at V1.AUX.1 (24 of 151 rules),,,,,,,drc-whole-1.rst
rebuild-1,both,b578b9e,make tile-final tile-views top-final on a fresh build folder: final DEF files equal byte for byte to release-1's,,,,,,,revb-eco-1.rst
tile-signoff-7,lsc_tile,b578b9e,whole sign-off: SIGNOFF PASS,+42.9,0,+5.8,0,0,10774,revb-eco-1.rst
top-signoff-6,cuphea_lsc,b578b9e,whole sign-off: SIGNOFF PASS,+49.8,0,+9.5,0,0,125550,revb-eco-1.rst
revb-eco-1,cuphea_lsc-revb,before 483b2f6,ECO to the final database without tap buffers (flow report),-13.6,-60.0,+9.4,,,125550,revb-eco-1.rst
revb-eco-2,cuphea_lsc-revb,before 483b2f6,ECO with a tap buffer at each released net's driver (flow report),+41.2,0,+10.1,,,125550,revb-eco-1.rst
revb-eco-3,cuphea_lsc-revb,before 483b2f6,ECO with the review's fixes: a chain link moved a shared buffer and rewired released logic (flow report),-14.1,-14.1,+10.1,,,125550,revb-eco-1.rst
revb-eco-4,cuphea_lsc-revb,before 483b2f6,ECO with the chain link fixed: one new net over the slew limit (flow report),+47.2,0,+10.1,,,125550,revb-eco-1.rst
revb-eco-5,cuphea_lsc-revb,483b2f6,ECO with the electrical repair after legalization: no violation (flow report),+47.2,0,+10.1,,0,125550,revb-eco-1.rst
revb-layout-1,cuphea_lsc-revb,483b2f6,signoff --only logic timing layout decks goals: all pass but the bench goals not run,+50.7,0,+9.5,0,0,125550,revb-eco-1.rst
revb-signoff-1,cuphea_lsc-revb,483b2f6,whole sign-off with --record: SIGNOFF PASS; 119 cells added 0 removed 0 moved 299 nets routed again,+50.7,0,+9.5,0,0,125550,revb-eco-1.rst
revb-flat-1,both,483b2f6,flat timing of revision B with the tiles in every mode at SS and FF: PASS,+39.2,0,+9.1,,,,revb-eco-1.rst
release-2,both,d846714,make signoff SIGNOFF_OPTIONS=--release SIGNOFF_MEMORY_GB=44 from a clean clone for release 1.0 and revision B: 56 steps and 0 failed in 3 h 54 min; SIGNOFF PASS at every level and revision with the release bars; layouts equal byte for byte to release-1 and revb-eco-5,+42.9 tile / +49.8 top / +50.7 revision B / +38.4 and +39.2 flat,0,+5.8 tile / +9.5 top / +9.5 revision B / +9.1 flat,0,0,10774 / 125550,release-2.rst
bist-race-1,cuphea_lsc,bbfe122,RTL bench bist-race (TAP BIST start against a CTRL write, offsets -60 to +20 ns in 0.1 ns steps): FAIL, 40 of 801 trials break the interface manual (19 runs with bist_refused set; 40 with lane_ready high in the first three cycles of a run); revision B the same,,,,,,,bist-race-1.rst
release-3,both,b57fb87,make signoff SIGNOFF_OPTIONS=--release from a clean clone for release 1.0 and revision B with the extraction steps and the booking step runner: 60 steps and 0 failed in 2 h 17 min; SIGNOFF PASS at every level and revision with the release bars; layouts and sign-off figures equal to release-2,+42.9 tile / +49.8 top / +50.7 revision B / +38.4 and +39.2 flat,0,+5.8 tile / +9.5 top / +9.5 revision B / +9.1 flat,0,0,10774 / 125550,release-3.rst
bist-race-2,cuphea_lsc,4fbfc56,RTL bench bist-race with every table read back after each trial: FAIL at seed 1 with 40 of 801 trials (19 runs with bist_refused set; 40 with lane_ready in the run and their requests held through it) as in bist-race-1; 541718 lane maps read back and none lost or wrong; revision B the same and 40 and 39 of 801 at seeds 2 and 3 with none lost,,,,,,,bist-race-2.rst
bist-race-2-revc,cuphea_lsc-revc,4fbfc56,RTL bench bist-race with every table read back after each trial at seeds 1 to 3: PASS; 0 of 801 trials fail at each seed; 553527 / 548051 / 550967 lane maps read back and none lost or wrong; no request held through a run,,,,,,,bist-race-2.rst
revc-eco-1,cuphea_lsc-revc,a234429,five ECO trials on revision B's routed top; the fifth meets every mode (flow report): 25 cells of the change and 1 of the electrical repair added and 4 removed; 47 nets routed again,+47.2,0,+10.1,,0,125550,revc-eco-1.rst
revc-signoff-1,cuphea_lsc-revc,f3678ec,whole sign-off with --record: SIGNOFF PASS; 26 cells added 4 removed 0 moved 69 nets routed again; mutants 29 of 30 and 17 of 20,+50.7,0,+9.5,0,0,125550,revc-eco-1.rst
revc-flat-1,both,f3678ec,flat timing of revision C with the tiles in every mode at SS and FF: insertion 514.0 / 367.3 ps and skew 79.7 / 63.8 ps,+38.1,0,+9.1,,,,revc-eco-1.rst
revc-bench-1,cuphea_lsc-revc,a234429,revision C's bench patch on revision B: bist_ctrl_start fails 26 checks and every other run passes; on revision C the sign-off bench passes,,,,,,,revc-bench-1.rst
revc-mutants-1,cuphea_lsc-revc,2a73248,mutants: sign-off draw 29 of 30 and 17 of 20 (revc-signoff-1); second draw (--seed 2) 26 of 30 and 18 of 20 before and 28 of 30 and 18 of 20 after the runs wtag_bits and tap_running; four survivors argued equivalent at the ports,,,,,,,revc-mutants-1.rst
release-4,all,7cc546a,make signoff SIGNOFF_OPTIONS=--release from a clean clone for release 1.0 and revisions B and C: 88 steps and 0 failed in 4 h 36 min (over the four-hour bound; the four sign-off runs went one after another behind the timed runs); SIGNOFF PASS at every level and revision with the release bars; layouts equal byte for byte to release-3 and revc-signoff-1,+42.9 tile / +49.8 top / +50.7 revision B / +50.7 revision C / +38.1 flat C,0,+5.8 tile / +9.5 top / +9.5 revisions B and C / +9.1 flat,0,0,10774 / 125550,release-4.rst
revd-bench-1,cuphea_lsc,8ef19de,revision D's bench patch: fairness and tap_power_up fail on revision C and pass on revision D; function checks pass with 12 runs, coverage 100% and mutants 29 of 30 and 17 of 20,,,,,,,revd-bench-1.rst
revd-route-1,cuphea_lsc,aae45a5,final: revision D's top from synthesis with a lockup latch at every change of strip tap (8 in the top's chains),+60.0 (flow),0,+9.7 (fast),2,0,125550 / 45168 placed,revd-route-1.rst
tile-signoff-8,lsc_tile,aae45a5,sign-off of the tile rebuilt byte for byte: SIGNOFF PASS,+42.9,0,+5.8,0,0,10774,revd-route-1.rst
revd-signoff-1,cuphea_lsc,aae45a5,sign-off of revision D with --record: SIGNOFF PASS (30 passed),+58.4,0,+9.4,0,0,125550,revd-route-1.rst
revd-flat-1,all,aae45a5,flat timing of revision D in every mode at SS and FF: pass; insertion 508.5 and 363.4 ps; skew 75.5 and 60.4 ps,+41.6,0,+9.1,,,,revd-route-1.rst
revd-timed-1,all,aae45a5,36-chain shift of revision D with routed delays at SS and FF: pass with 0 failed timing checks,,,,,,,revd-route-1.rst
fourstate-2,cuphea_lsc,aae45a5,four-state netlist check with the TAP reset before and after rst_n: revision D 32 of 32 runs pass; revision C fails 4 of 32,,,,,,,revd-route-1.rst
revd-handoff-1,all,aae45a5,hand-off views of revision D written and read back; TAP inputs from the falling edge of TCK,,,,,,,revd-route-1.rst
release-5,all,0a1d658,make signoff SIGNOFF_OPTIONS=--release from a clean clone for revision D: SIGNOFF PASS for lsc_tile and cuphea_lsc with the release bars; 45 steps and 7 failed in 1 h 50 min (the six timed BIST-bench runs at SS on their timing checks and the watched flops' bad case); layouts byte for byte those of tile-route-3 and revd-route-1,+42.9 tile / +58.4 top / +41.6 flat,0,+5.8 tile / +9.4 top / +9.1 flat,0,0,10774 / 125550,release-5.rst
seed2-table,cuphea_lsc,0a1d658,timed table run at SS at seed 2 by hand: PASS with no failed timing check (seed 1 fails 27 checks at the first clock edge),,,,,,,release-5.rst
seed2-ctrl-end,cuphea_lsc,0a1d658,timed bist_ctrl_end run at SS at seed 2 by hand: FAIL on one setup check at ctrl_write_pending (1 ps) at 27.54 us and none at start-up,,,,,,,release-5.rst
watch-3,cuphea_lsc,657cd05,watched flops' bad case on bist_ctrl_end at FF: the run fails on snapshot[14]'s checks with the pins named the other way round,,,,,,,release-5.rst
probe-1,cuphea_lsc,0a1d658,timed bist_ctrl_end at SS with the clocks and AHB-Lite inputs printed: the bench shortens one fabric cycle to 1.18 ns before a timed CTRL write and the shell's clock delay does not follow; cause of the ctrl_write_pending check,,,,,,,release-5.rst
probe-2,cuphea_lsc,0a1d658,timed SS table run at seed 1 again from release-5's files with the clocks and two flops printed and every net dumped for 1.4 ns: the shell's delayed clocks start unknown so 4843 flops turn unknown as the logic settles from the random start and the unknowns reach D pins at the first edge; cause of the 27 start-up checks,,,,,,,timed-mend-1.rst
bench-cycles-1,cuphea_lsc,4f5d16d,block bench on revision D's RTL with the clock check: all 12 runs pass at seeds 1 to 3 with no cycle shorter than rated; with release 1.3's CTRL write placement bist_ctrl_end fails on 15 hclk cycles (shortest 1.179 ns) and refusal+bist_ctrl_start on 6,,,,,,,timed-mend-1.rst
timed-mend-1,cuphea_lsc,022a9b6,layouts rebuilt byte for byte; timed table at SS and FF at seeds 1 to 3 and bist_fault and bist_ctrl_end at SS at seed 1 pass with no failed timing check; the watched flops' and the lead bad cases fail as they must,,,,,,,timed-mend-1.rst
release-6,all,022a9b6,make signoff SIGNOFF_OPTIONS=--release from a clean clone for release 1.3.1 (revision D): 47 steps and 0 failed in 1 h 32 min; SIGNOFF PASS for lsc_tile and cuphea_lsc with the release bars; every timed run at SS and FF passes with no failed timing check; layouts byte for byte those of tile-route-3 and revd-route-1,+42.9 tile / +58.4 top / +41.6 flat,0,+5.8 tile / +9.4 top / +9.1 flat,0,0,10774 / 125550,release-6.rst
timed-seeds-1,cuphea_lsc,022a9b6,timed BIST / bist_fault / table_full / bist_ctrl_start / bist_ctrl_end runs at SS and FF at seeds 2 and 3 (20 runs): all pass with no failed timing check,,,,,,,timed-mend-1.rst
