run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
flow,53bb46d,final,+20.7,0,+7.7,0,not run,7103,flow's own timing at SS; MAC_UNITS 2; 47924 cells
flow_mac3,8937df4,place,+36.0,0,-9.1,not run,not run,7304,MAC_UNITS 3 record run; placement only
full1,8937df4,final,+26.6,0,-45.6,0,2616,7103,sign-off: func met at SS TT FF; shift hold fails; bench bug voided function checks
flow2,none,final,+23.8,0,+10.1,0,not run,not kept,"RTL of 6fe25bf with flow scripts between commits, not kept; flow's own timing, both modes; V6 cut pitch, port buffers, hold repair in both modes, kept clock muxes; SRAM clocks hung on register tree nets ended up to 121 ps off the schedule"
flow3,none,final,not kept,not kept,not kept,not kept,not run,not kept,"RTL of 6fe25bf with flow scripts between commits, not kept; SRAM pins on a tree of their own; delay buffers in front of the pins overshot (one moved a pin 65 ps), the tables ended 16 to 19 ps after the registers instead of 40 ps before"
flow4,none,final,+21.5,0,+8.5,0,not run,6985,"RTL of 6fe25bf with flow scripts between commits, not kept; delay buffers moved ahead of the driving tree buffer; all own targets pass; 2924 hold buffers (3.5%)"
quick4,none,final,+29.4,0,+8.2,0,not run,6985,"RTL of 6fe25bf with flow scripts between commits, not kept; sign-off slack, electrical and clocks on flow4: shift hold met; 16 scan_out ports without a buffer"
flow5,6b37b82,final,+26.7,0,+9.7,0,not run,6979,"flow run from the working tree before commit 6b37b82 took it in; every port buffered, LVT clock muxes, scan_clk root buffer; scan_clk core branch 310.1 ps; early macro clock -40 ps"
quick5,6b37b82,final,+30.3,0,+9.4,0,not run,6979,"flow run from the working tree before commit 6b37b82 took it in; sign-off slack, electrical and clocks on flow5: all items pass but four pending rows under which nothing fails"
dr11zero,6b37b82,final,+21.0,0,+9.6,0,not run,7093,"flow run from the working tree before commit 6b37b82 took it in; flow5's placement with the macro clocks at offset 0 for DR-11: 4087 hold buffers (4.9%), NCO address setup slack 48.9 ps"
flow6,6b37b82,final,+26.7,0,+9.7,0,not run,6979,"flow5 rebuilt from a clean build directory with the committed flow; every figure equal to flow5's"
full2,6b37b82,final,+30.3,0,+9.4,0,0,6979,"sign-off on flow6: every layout and function check passes; stale pending rows, mutants 25 of 30 and the record open; IR fed along whole M9 pins 1.08%"
ir1,6b37b82,final,+30.3,0,+9.4,0,not run,6979,"power and IR of full2's layout fed from bumps at 50 um: 41.2% VDD, 47.6% VSS; the grid had no horizontal layer above M2 outside the macros"
gridC,none,final,+21.5,0,+10.0,0,not run,not kept,"trial in a copy: M9 2.0 um, M8 2.0 um at 8 um with the other net's stacks removed; bump checkerboard drop 40.7% VDD, 30.2% VSS"
gridE,none,final,+30.2,0,+11.5,0,not run,not kept,"trial in a copy: M9 2.0 um, M8 0.4 um at 2.7 um on rails of its net; drop 2.2% VDD, 10.4% VSS with the 50 um lattice"
gridF,none,final,+26.9,0,+10.4,0,not run,not kept,"trial in a copy: gridE with M9 3.0 um; VSS drop 8.0%"
gridG,none,final,+24.1,0,+10.1,0,2773,not kept,"trial in a copy: M8 0.4 um at 1.62 um, also over the macros; drop 1.58% VDD, 1.60% VSS; 2764 V8 width markers"
gridG3,none,final,+24.7,0,+10.1,0,0,not kept,"trial in a copy: gridG with the stacks' own V8 cuts removed under same-net M8; drc, routing, lvs, grid pass"
flow7,efb7af3,final,+24.7,0,+10.1,0,not run,see full3,"the committed grid; equal to gridG3"
full3,efb7af3,final,+32.5,0,+8.8,0,0,6938.7,"sign-off on flow7, recorded: SIGNOFF OPEN, 27 checks pass, mutants 25 of 30 open; IR from bumps 1.58% VDD, 1.60% VSS; power 69.5 mW"
phaseA,none,final,+24.7,0,+10.1,0,not run,not kept,"gridG3's layout, bump lattices moved 25 um east: drop 2.14% VDD, 1.01% VSS"
phaseB,none,final,+24.7,0,+10.1,0,not run,not kept,"gridG3's layout, bump lattices moved 25 um north: drop 1.04% VDD, 2.16% VSS"
release1,cdcb885,final,+32.5,0,+8.8,0,0,6938.7,"make signoff from a clean checkout with an empty HOME: layout to GDS and views, sign-off SIGNOFF OPEN (28 pass, the figure record within its bounds, mutants open), every own check passes; figures equal to full3"
m1,464e1d3,rtl,not run,not run,not run,not run,not run,not kept,"design, bench, coverage and mutants: mutants 27 of 30 and 18 of 20 (14 and 19 caught by the scan and acq_reset runs); coverage 99.8% / 98.4%"
full4,464e1d3,final,+32.5,0,+8.8,0,0,6938.7,"sign-off on flow7 with the new bench runs and views: SIGNOFF PASS, 29 checks pass; mutants 27 of 30 and 18 of 20; figure record unchanged"
flow8,eb322be,final,+28.2,0,+10.1,0,not run,6980.1,"flow's own timing at SS; grid without M8 stack pads: rails to M5 straps under M9, M8 straps 1.6 um at 5.4 um"
g1,eb322be,final,not run,not run,not run,not run,0 M8.S.6/S.8,not kept,"drc and ir on flow8: M8.S.6 and M8.S.8 0 (1,384 and 227 in full3); drop 1.57% VDD, 1.69% VSS"
gfinal,eb322be,final,+31.9,0,+9.9,0,0,6980.1,"layout, placement, routing, parasitics, timing, grid, ir, drc and power on flow8: all pass"
gphaseA,eb322be,final,not run,not run,not run,not run,not run,not kept,"flow8, bump lattices moved 25 um east: drop 2.29% VDD, 1.11% VSS"
gphaseB,eb322be,final,not run,not run,not run,not run,not run,not kept,"flow8, bump lattices moved 25 um north: drop 1.09% VDD, 2.24% VSS"
regfile_view,c03b542,final,not run,not run,not run,not run,2 kit view / 0 copy,not kept,"router check of flow7's routed DEF against the kit's fakeregfile_128x64 LEF and the flow's copy; flow8 gives 1 / 0 (run full5's own checks)"
full5,110277d,final,+31.9,0,+9.9,0,0,6980.1,"sign-off on flow8, recorded: SIGNOFF PASS, 29 checks pass; mutants 27 of 30; drop 1.57% VDD, 1.69% VSS; power 69.4 mW; own checks pass"
release10,7cd12b4,final,+31.9,0,+9.9,0,0,6980.1,"release 1.0: make signoff from a clean checkout with an empty HOME; layout identical to flow8; SIGNOFF PASS, 30 checks pass with the figure record; every own check passes"
release10r,7cd12b4,final,+31.9,0,+9.9,0,0,6980.1,"release 1.0: signoff run --release in the same checkout: SIGNOFF PASS under the release bars, 30 checks pass"
ecofull0,e2bb1ec,final,+32.2,0,+9.0,0,0,6993.3,"drop count ECO, first whole sign-off: FAIL parasitics, power, ir (new register names not escaped as the database's), equiv open at 42 output-stage bits; 26 other checks pass"
eco1,c0e715d,final,+28.1,0,+10.1,0,0,6993.3,"drop count ECO on flow8 (make eco-final): 162 cells added, 45 removed, 0 moved; ctl_clk chains 338 and 338; the stage's own timing, SS setup and FF hold"
ecofull1,c0e715d,final,+32.2,0,+9.7,0,0,6993.3,"sign-off of the ECO configuration on eco1, recorded: SIGNOFF OPEN, 29 checks pass, equiv open (42 output-stage product bits undecided against the resynthesis); every own check passes on eco1"
release11,1552fce,final,+32.2,0,+9.7,0,0,6993.3,"release 1.1: make signoff from a clean checkout with an empty HOME; both layouts identical to flow8 and eco1; release 1.0 SIGNOFF PASS (30 checks), ECO SIGNOFF OPEN (30 pass, equiv open); every own check passes on both"
release11r,1552fce,final,+32.2,0,+9.7,0,0,6993.3,"release 1.1: signoff run of the ECO configuration with --release in the same checkout: SIGNOFF FAIL on equiv alone (42 output-stage product bits undecided), 30 checks pass"
sta12,da50bba,final,+25.7,0,+10.1,not run,not run,6993.3,"timing only, on eco1's routed layout and parasitics with release 1.0's functional constraints (1.2 GHz): the path check at SS and FF and sessions reading the layout alike; the 1.2 GHz column of the 1.25 GHz grade's table"
sta1g25,da50bba,final,-7.7,-22.0,+10.1,not run,not run,6993.3,"timing only, on eco1's routed layout and parasitics with the 1.25 GHz grade's functional constraints (FLOW_GRADE=1g25): 42 endpoints under 10 ps at SS and 6 of them failing, all in carry chains and wide selects; hold at FF as in sta12; core reset settling 212.9 ps; the target check passes with release 1.0's schedule"
spares0,none,final,+24.3,0,+10.4,not read,not run,not kept,"1.25 GHz grade on release 1.0's floorplan database without spare cells, for comparison with spares1; flow's own timing; uncommitted scripts on da50bba"
spares1,none,final,+18.6,0,+10.6,not read,not run,7042.4,"1.25 GHz grade on release 1.0's floorplan database with 52 spare clusters (468 spare and 104 tie cells, 1.01% of 46217 cells, within 22.3 um of every core point); spare check passes and refuses its faults; sign-off placement, structure, equiv, crossings, constrained and clocks pass on release 1.0's configuration; uncommitted scripts on da50bba"
ecoref1,9372ae3,final,not run,not run,not run,not run,not run,6993.3,"equiv of the ECO configuration alone on eco1 with the reference of make eco-reference (the patched synthesis with release 1.0's cones of the 42 output-stage scale products): every point decided in 59 s; failed only on the pending row with nothing under it, then removed"
release11s,9372ae3,final,+32.2,0,+9.7,0,0,6993.3,"release 1.1 signed off: make signoff from a clean checkout with an empty HOME, 3446 s; both layouts identical to flow8 and eco1; release 1.0 SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31 checks, equiv proved against the reference); every own check passes on both"
release11sr,9372ae3,final,+32.2,0,+9.7,0,0,6993.3,"release 1.1: signoff run of the ECO configuration with --release in the same checkout: SIGNOFF PASS, 31 checks (a first attempt with --record was refused at once)"
g1,1184151,final,+24.1,0,+9.7,0,not run,7117.2,"1.25 GHz grade, first layout without spare cells (make GRADE=1g25 final, uncommitted grade block of the Makefile as committed in 1184151); flow's own slack; partial sign-off (timing, frozen, placement, routing, structure) passed: setup +28.9 ps, hold +9.1 ps; own targets pass, starting utilization 52.5%"
g2,9e45361,final,+25.2,0,+10.0,0,2,7229.1,"grade with 52 spare clusters after global placement; flow's own slack"
gfull2,9e45361,final,+33.4,0,+1.9,0,2,7229.1,"whole sign-off of g2: FAIL on drc (2 M4.S.2 markers between the NCO table's we_in pin and its own M4 supply stripe in the kit's view), rebuilt (views not yet committed), record (no row yet); 28 checks pass; every own check passes on g2"
g3,19b7201,final,+25.2,0,+10.0,0,0,7229.1,"grade reading run-time copies of the 256x32 and 128x64 SRAM views with the M4 stripes at 0.096 um; routed figures as g2; every own check passes (make GRADE=1g25 own-checks)"
grec,19b7201,final,+33.4,0,+1.9,0,0,7229.1,"whole sign-off of g3 with --record: SIGNOFF PASS, 30 checks; power 72.56 mW, drop 1.61% VDD / 1.75% VSS; hold at FF in shift +1.9 ps is the smallest margin"
drc10s2,9e45361,final,not run,not run,not run,0,30,6980.1,"DRC only, release 1.0's layout flow8 with --seed 2: FAIL, 30 M4.S.2 markers at pins of the kit's 256x32 and 128x64 SRAM views (NCO table and history table 1); the default sample of the release runs held none"
drcg3s2,19b7201,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 with --seed 2: PASS"
ecorec,19b7201,final,+32.2,0,+9.7,0,0,6993.3,"whole sign-off of the ECO configuration on eco1 with --record: SIGNOFF PASS, 30 checks; renews synth_cells to the reference netlist's 41,127"
release12,db089d6,final,+33.4,0,+1.9,0,0,7229.1,"release 1.2 signed off: make signoff THREADS=8 from a clean checkout with an empty HOME, 5689 s; release 1.0 SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31), grade SIGNOFF PASS (31, figures as grec to the last digit); every own check passes on the three layouts; DEFs and netlists bit for bit those of flow8, eco1 and g3"
release12r,db089d6,final,+33.4,0,+1.9,0,0,7229.1,"release 1.2: signoff run of the grade's configuration with --release in the same checkout: SIGNOFF PASS, 31 checks, 1309 s; mutants 27 of 30 and 18 of 20"
ci4,db089d6,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME: 8 of 8 steps pass in 17.2 minutes, beside run release12"
drcg3s3,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 3 -j 3: PASS in 1652 s; 19887 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s4,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 4 -j 3: PASS in 1677 s; 20152 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s5,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 5 -j 3: PASS in 1659 s; 20278 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s6,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 6 -j 3: PASS in 1576 s; 20612 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s7,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 7 -j 3: PASS in 1595 s; 18298 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s8,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 8 -j 3: PASS in 1620 s; 19834 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s9,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 9 -j 3: PASS in 1561 s; 19950 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s10,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 10 -j 3: PASS in 1570 s; 20374 markers lie in 14 rules that stock blocks break too (not judged)"
drcg3s11,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 11 -j 3: PASS in 1756 s; 19261 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s12,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 12 -j 3: PASS in 1783 s; 20995 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s13,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 13 -j 3: PASS in 1716 s; 20522 markers lie in 13 rules that stock blocks break too (not judged)"
drcg3s14,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 14 -j 3: PASS in 1708 s; 20266 markers lie in 14 rules that stock blocks break too (not judged)"
drcg3s15,db089d6,final,not run,not run,not run,0,0,7229.1,"DRC only, grade layout g3 as rebuilt by release12, --seed 15 -j 3: PASS in 1810 s; 20330 markers lie in 13 rules that stock blocks break too (not judged)"
drcwin1,a60ffcf,final,not run,not run,not run,not run,0,7229.1,"make drc-windows on the DRC samples of g3 (release12, release12r, drcg3s3 to drcg3s15): 188 of the 260 windows read by passing runs; make check-drc-windows-fault refuses a run with a window file removed and a report without a drc verdict"
ci5,d9571fe,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME: 8 of 8 steps pass in 17.3 minutes, alone on the machine"
holdshift1,0410fbd,final,+33.4,0,+1.9,not run,not run,7229.1,"signoff --only timing on g3: shift hold at FF +1.92 ps on scan_in[1] to even_sample[48]/SI; with runs holdshift2 to holdshift7 (layout sessions) it gives the cause of the gap to the flow's +10.0 ps (clocking document, section Hold in shift at FF)"
kitviews1,b8551c5,final,not run,not run,not run,not run,not run,not run,"make check-kit-views on flow8, eco1 and g3: 1, 1 and 0 router markers at block shapes with the kit's views (the register file's VDD stripe on flow8 and eco1), none with the copies; none of a view's own"
metal1,none,eco,not run,not run,not run,not run,not run,7229.1,"trial of the release 1.3 layout step with uncommitted scripts on 0410fbd, before its configuration was committed: DRT-0073, four branch pins on held wires of other nets without an access point"
metal2,none,eco,not run,not run,not run,not run,not run,7229.1,"trial as metal1 with each tapped net's wiring held by its branch: routed, then stopped at its wire check on a tie net that kept only its driver"
metal3,none,eco,+25.2,0,+10.0,not run,not run,7229.1,"trial as metal2, without hold fixes: completed; flow's timing after the change, shift hold FF +10.0 ps"
metal4,49362db,eco,+25.2,0,+11.1,not run,0,7229.1,"first recorded layout run of release 1.3: 63 nets rerouted; signoff --only frozen (m13a) FAIL layer M6 and V5 on net2697 and net2700, the scan nets of two hold fixes rerouted whole"
metal5,12581cd,eco,+25.2,0,+11.1,not run,18,7229.1,"two hold fixes dropped: frozen, equiv, rtl, structure, crossings PASS (m13b); the router's check finds 18 overlap markers of branch pieces on the tapped nets' own wires"
metal6,ecf8e1a,eco,+25.2,0,+11.1,not run,0,7229.1,"pieces on the tapped nets' own wires dropped or cut back: the router's check of the joined wires finds no marker; in build/metal6"
metal7,ecf8e1a,eco,+25.2,0,+11.1,not run,0,7229.1,"make GRADE=1g25 metal-final: the release 1.3 layout, DEF c7b09208 and netlist fc71e434 as metal6; 26 new, 17 tapped, 14 rerouted nets; flow's timing"
m13,4de3eca,signoff,+33.4,0,+8.9,not run,0,7229.1,"signoff --record on metal7: SIGNOFF PASS, 30 checks; hold FF func +10.4 shift +8.9 ps; 0 cells added, removed, moved, resized; 57 nets rerouted; 72.57 mW; drop 1.61/1.75%; mutants 27/30, 19/20"
m13own,4de3eca,checks,not run,not run,not run,not run,0,7229.1,"make metal-own-checks on metal7: every own check passes, three spare flops stitched, 16 chains shift, clip bench 44 reads, kit views no marker at block shapes, 26 spares used, remaining reach up to 28.7 um"
drcm13s1,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 1: PASS in 687 s, beside other runs; 19459 markers lie in 12 rules that stock blocks break too (not judged)"
drcm13s2,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 2: PASS in 1013 s, beside other runs; 19060 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s3,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 3: PASS in 776 s, beside other runs; 19887 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s4,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 4: PASS, beside other runs; 20152 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s5,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 5: PASS in 647 s, beside other runs; 20278 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s6,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 6: PASS in 698 s, beside other runs; 20614 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s7,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 7: PASS in 684 s, beside other runs; 18298 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s8,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 8: PASS in 1301 s, beside other runs; 19838 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s9,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 9: PASS in 657 s, beside other runs; 19954 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s10,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 10: PASS in 752 s, beside other runs; 20374 markers lie in 14 rules that stock blocks break too (not judged)"
drcm13s11,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 11: PASS in 462 s, beside other runs; 19261 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s12,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 12: PASS in 480 s, beside other runs; 20995 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s13,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 13: PASS in 2561 s, at low priority beside other runs; 20522 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s14,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 14: PASS in 674 s, beside other runs; 20270 markers lie in 14 rules that stock blocks break too (not judged)"
drcm13s16,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 16: PASS in 837 s, beside other runs; 19390 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s17,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 17: PASS in 712 s, beside other runs; 19466 markers lie in 13 rules that stock blocks break too (not judged)"
drcm13s18,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 18: PASS in 431 s, beside other runs; 18658 markers lie in 14 rules that stock blocks break too (not judged)"
drcm13s19,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 19: PASS in 1022 s, beside other runs; 20455 markers lie in 12 rules that stock blocks break too (not judged)"
drcm13s20,d41e17f,final,not run,not run,not run,0,0,7229.1,"DRC only, release 1.3 layout metal7, --seed 20: PASS in 1269 s, beside other runs; 21257 markers lie in 14 rules that stock blocks break too (not judged)"
drcwin13,1f69aa9,final,not run,not run,not run,not run,0,7229.1,"make drc-changed-windows and check-drc-changed-windows on metal7: 38 listed windows (22 of changed wiring, 20 at the edited SRAM views' pin edges); 20 passing samples (m13 and drcm13s1 to s20 but s15) read 33 of them and 198 of the die's 260; unread: 0 5 (scan_hold_1 wiring), 7 8 and 7 9 (NCO table), 11 2 (history_1, taps_1), 11 19 (taps_0)"
faults13,d41e17f,checks,not run,not run,not run,not run,not run,not run,"fault targets on metal7: check-spares-used-fault, check-kit-views-fault, check-clip-fault, check-metal-reference-fault, check-drc-changed-windows-fault and check-stitch each refuse their bad inputs"
mut13,d41e17f,checks,not run,not run,not run,not run,not run,not run,"mutant survivors 8, 15, 16 and 103 of m13 in lockstep with the RTL through the twelve runs and a stress run: no effect at the ports that the specification fixes (runs/mutants.rst)"
release13,d41e17f,signoff,+33.4,0,+8.9,not run,0,7229.1,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME: rc 0 after 9204 s; SIGNOFF PASS for releases 1.0 (30), 1.1 (31), 1.2 (31) and 1.3 (31); every own check passes; flow8, eco1, g3 and metal7 rebuilt bit for bit"
release13r,d41e17f,signoff,+33.4,0,+8.9,not run,0,7229.1,"signoff run signoff/alkes_ddc_1g25_eco.toml --release on release13's build: SIGNOFF PASS, 31 checks, 1661 s; mutants 27/30 and 19/20"
ci6,1f69aa9,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME: 11 of 11 steps pass in 2570 s, at low priority beside the release build"
power13,b5a18d0,checks,not run,not run,not run,not run,not run,7229.1,"make power-breakdown on release13's sign-off of g3: 72.56 mW = 25.0 fixed macro adder + 29.05 on the nine macro clock pins + 17.2 standard cells (+ other macro pins and leakage); enable duties 0 to 37.9%; expected saving from gating 24.99 mW"
lpsynth1,ab3ebc9,synth,not run,not run,not run,not run,not run,11009.9,"make GRADE=1g25lp synth: 41893 cells, nine ICGx8DC macro gates; bench on the patched RTL with signoff --only design,bench (run lp-bench1): PASS, 18 of 18"
lptrial1,d8ec018,cts,+17.2,0,+15.0,not run,not run,not kept,"clock step for gated pins and make GRADE=1g25lp clock-trial on 4_cts: macro pin slew 33.4-35.2 ps SS, gate delay 36.0-39.6 ps SS, offsets -39.8 to -44.3 ps (intent -40), FIFO -7.9/-6.9 (0), enable slack >= 121.4 ps SS, >= 439.7 ps FF; an earlier try left rclk at +14.2 ps behind an extra tree level"
lp1,d8ec018,final,+30.7,0,+12.5,0,0,7133.5,"first layout of release 1.4 (make GRADE=1g25lp final): SIGNOFF PASS, 30 checks, power 47.65 mW; own checks: kit views FAIL with 2 markers at the register file against the kit's view (lp1own), drop count bench lacked the gate wrapper (fixed in 2c1636a)"
lpko1,none,route,not run,not run,not run,0,512,not kept,"trial in a copy: M4 keep-outs of the kit's stripe ends before the only detailed route: 512 router markers at 105 register file pins; not kept"
lp2,6e9ec3f,final,+30.7,0,+12.5,0,0,7133.5,"release 1.4 layout: second detailed route with the kit stripe keep-outs (f2fefaa); signoff --record: SIGNOFF PASS, 30 checks; power 47.65 mW (goal <= 60.0); hold FF func/shift +12.5/+12.5 (goals >= 8); drop 0.95/1.02%; mutants 26/30, 19/20; coverage 99.8/98.5"
lp2own,6e9ec3f,checks,not run,not run,not run,not run,0,7133.5,"make GRADE=1g25lp own-checks on lp2: all pass; kit views 0/0; targets through the gates (offsets -47.3/-47.3/-49.0, FIFO -13.8/-7.7 ps SS; pin slew 42.9-43.8 ps); macro gates 24 runs, 0 missed, 0 passed while closed; core reset settling 203.6 ps"
lp1own,d8ec018,checks,not run,not run,not run,not run,2,7133.5,"make GRADE=1g25lp own-checks on lp1: all pass but check-kit-views (2 markers at block shapes with the kit's register file view, 0 with the copy) and check-drop-count (its file list lacked the gate wrapper)"
faults14,32f7c6b,checks,not run,not run,not run,not run,not run,not run,"fault targets of the new and extended checks on lp2: check-targets-gates-fault (ICGx1 slew 380.7 ps, gate on a register leaf), clock-trial-fault (gate removed, pin open, enable open), check-macro-gates-fault (misses, tied, renamed, held open), check-kit-views-fault, check-power-breakdown-fault, check-xprop-fault, check-drop-count-fault and check-clip-fault each refuse their bad inputs"
release14,32f7c6b,signoff,+30.7,0,+12.5,not run,0,7133.5,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME: rc 0 after 9641 s; SIGNOFF PASS for releases 1.0 (30), 1.1 (31), 1.2 (31), 1.3 (31) and 1.4 (31); every own check passes; flow8, eco1, g3, metal7 and lp2 rebuilt bit for bit"
release14r,32f7c6b,signoff,+30.7,0,+12.5,not run,0,7133.5,"signoff run signoff/alkes_ddc_1g25_lp.toml --release on release14's build: SIGNOFF PASS, 31 checks, 1272 s; mutants 26/30 and 19/20"
ci7,74036d2,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME, with nothing else running on the machine: 13 of 13 steps pass in 970 s (bench on every release's sources 43-48 s each, release 1.4's bench, coverage and mutants 180 s, flow through placement 370 s, early sign-off 169 s)"
mac3bench,cfac7b3,signoff,not run,not run,not run,not run,not run,not run,"signoff run signoff/alkes_ddc_mac3.toml --only lock,design,bench before any layout: lock 3/3, design 14/14, bench 18/18; every run prints MAC_UNITS 3, taps at R = 8: 23"
mac3-mut,cfac7b3,signoff,not run,not run,not run,not run,not run,not run,"--only coverage,mutants on the derivative's sources: coverage 3/3, mutants 26/30 and 19/20; survivors 8, 12, 15, 16 and 104 (release 1.4's 8, 12, 16, 17 and 103)"
mac3fp,cfac7b3,floorplan,not run,not run,not run,not run,not run,7323.5,"first synthesis with scan flops (46,783 cells) and floorplan sessions for the outline: 7,240.8 um2 of standard cells and 82.7 um2 of taps, core 2271 sites by 727 rows at 52.0%"
mac3l1,cfac7b3,final,+27.2,0,+9.9,0,0,not run,"first layout, FIFO register file flush with the core edge; placed setup +22.4 ps at SS; second detailed route left 7 markers against the kit's stripe keep-outs at three register file pins; check-kit-views: 7 markers with the kit's view, 0 with the copy"
mac3trial1,cfac7b3,cts,not run,not run,not run,not run,not run,not run,"clock-tree trial on mac3l1's first placement: pin slews 33.5-35.2 ps SS, gate delays 36.2-37.4 ps SS, offsets -27.9 to -30.4 ps (intent -40), enable slack >= 91.5 ps SS"
mac3t1,cfac7b3,final,+25.8,0,+11.7,0,0,not run,"trial: FIFO register file 12 nm west of the core edge; second detailed route 0 markers; check-kit-views 0 and 0"
mac3t2,cfac7b3,final,+23.7,0,+4.6,0,0,not run,"trial: FIFO register file 24 nm west of the core edge; second detailed route 0 markers; check-kit-views 0 and 0"
mac3l2,d7bd6ef,signoff,+31.3,0,+11.6,0,0,7810.6,"layout with the 12 nm gap: sign-off 30 checks pass, record not yet written, 48.04 mW; own checks all pass but check-targets: scan_clk ctl branch insertion 354.1 ps at SS (limit 350), a repair buffer from timing-driven global placement on the scan_clk net"
mac3l3,d7bd6ef,final,+25.8,0,+11.7,0,0,not run,"scan_clk root net held out of repair only after the port buffers: layout the same as mac3l2, since the buffer came from global placement; stopped before its views"
mac3l4,b5d533b,signoff,+29.6,0,+10.5,0,0,7909.2,"--record: SIGNOFF PASS, 30 checks; 48.44 mW; hold FF func +12.4, shift +10.5 ps; drop 1.19% VDD, 1.18% VSS; coverage 99.8/98.5%; mutants 26/30 and 19/20; gatesim 24/24; rtl 973 of 25,737 points on random runs"
mac3l4own,b5d533b,checks,+21.0,0,+11.5,not run,0,7909.2,"make GRADE=mac3 own-checks on mac3l4: all pass (utilization 52.0%, insertion 313.1/314.4/171.5 ps, scan_clk branches 323.4/268.6/200.0 ps, table offsets -33.1/-33.3/-31.5 ps, kit views 0/0, spares 522 + 116 tie within 21.4 um, clip 44 reads, macro gates 0 missed 0 passed closed, third unit 369 registers, clock trial PASS)"
mac3placed,b5d533b,place,+32.1,0,not run,not run,not run,not run,"check-paths-placed on mac3l4's placement, ideal clocks, placement wires: worst setup +32.1 ps at SS; third unit select +429.5 ps, holding-register adds +71.3 ps"
ci8,5d5e4c3,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME, with nothing else running on the machine: 15 of 15 steps pass in 788 s (the derivative's bench with coverage and mutants 133 s, flow through placement 286 s, early sign-off 150 s)"
faults15,0d7ac06,checks,not run,not run,not run,not run,not run,not run,"fault targets on the derivative (mac3l4): check-third-unit-fault (two-unit netlist, missing netlist), check-utilization-fault (51.0%), check-clip-units-fault (CONFIG at the other count, no default), check-paths-three-unit-fault (groups on a two-unit layout), clock-trial-fault, check-targets-fault, check-kit-views-fault, check-power-breakdown-fault, check-spares-fault, check-scan-fault, check-model-fault, check-xprop-fault, check-drop-count-fault, check-paths-fault, mutant-lockstep-fault (caught mutant 96) and check-macro-gates-fault (misses, tied, renamed, held open at three units) each refuse their bad inputs"
release15,0d7ac06,signoff,+29.6,0,+10.5,not run,0,7909.2,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME, four chains two at a time: rc 0 after 6913 s; SIGNOFF PASS for releases 1.0 (30), 1.1 (31), 1.2 (31), 1.3 (31), 1.4 (31) and 1.5 (31); every own check passes; flow8, eco1, g3, metal7, lp2 and mac3l4 rebuilt bit for bit"
release15r,0d7ac06,signoff,+29.6,0,+10.5,not run,0,7909.2,"signoff run signoff/alkes_ddc_mac3.toml --release on release15's build: SIGNOFF PASS, 31 checks, 1265 s"
mac3rfbench,b4958e3,signoff,not run,not run,not run,not run,not run,not run,"signoff run signoff/alkes_ddc_mac3rf.toml --only lock,design,bench: lock 3/3, design 14/14, bench 18/18; every run prints MAC_UNITS 3, taps at R = 8: 23 (first run before any layout on the working tree, whose wrapper assertion was later made safe for unknown enables; repeated at b4958e3)"
rflockstep,9c63ac2,rtl,not run,not run,not run,not run,not run,not run,"make release-lockstep: release 1.6's tree beside release 1.5's through the twelve bench runs, every output equal at 835,520 edges, every band-table access equal slot by slot (8,909 writes, 212,923 reads); release-lockstep-fault refuses a late history write (ports) and a write moved one slot with its address and data (table accesses)"
rf1,uncommitted,final,+21.2,0,+12.7,0,0,not run,"working tree before 9aa747a, the flow of 5632aec without the level's clock-branch settings; first layout at 2242 sites by 717 rows, register files 30 nm off the east edge: placed setup +22.1 ps; global route 3 gcell edges over adjusted capacity with free tracks, none at the stream slots; kit-view check 0 and 0 at all five register files; clock-tree trial 13 pins, table offsets -26.3 to -33.4 ps (late branch); sign-off: frozen failed (the start layout's macro not listed), power and ir refused on the locked macro_mw"
rf2,5632aec,signoff,+31.3,0,+10.9,0,0,7849.1,"SLVT macro branch and chosen delay cells: --record, SIGNOFF OPEN with 27 checks passing, open only power, ir and the power goal (pending, tool); hold FF func +10.9, shift +10.9 ps; coverage 99.8/98.5%; mutants 26/30 and 19/20; gatesim 24/24; rtl 969 of 26,029 points on random runs"
rf2own,fdc7db5,checks,+26.5,0,+12.3,not run,0,7849.1,"make GRADE=mac3rf own-checks on rf2: all pass (target check run again after the schedule section was written): utilization 51.9%, table offsets -42.1/-44.0/-43.9/-43.0 ps at SS, insertion 297.5/281.0/161.2 ps, scan_clk branches 307.9/291.5/189.0 ps, kit views 0/0, spares 558 + 124 tie within 22.6 um, macro gates 0 missed 0 passed closed at 13 gates with the scan_en run, clock trial 13 pins, table writes +186.8 ps setup / +27.6 ps hold"
rf-mut,9c63ac2,rtl,not run,not run,not run,not run,not run,not run,"make GRADE=mac3rf mutant-lockstep: survivors 8, 13, 16, 17, 104 of release 1.6's draw show no difference at a fixed port; 13 (NCO gate held open) caught by the macro gate check"
mac3power,b4958e3,signoff,not run,not run,not run,not run,not run,not run,"signoff run signoff/alkes_ddc_mac3.toml --only power,ir on the rebuilt mac3l4: 48.437 mW, drop 1.19% VDD, 1.18% VSS; the stand-ins read 48.437 mW and 1.180% / 1.189%"
rf-standin,b4958e3,checks,not run,not run,not run,not run,not run,not run,"make check-power-standin check-ir-standin on run rf2: 48.182 mW (goal 50.0), drop 0.959% VDD and 1.029% VSS (limit 3%)"
faults16,b4958e3,checks,not run,not run,not run,not run,not run,not run,"fault targets on rf2: check-floorplan-fault, check-kit-views-fault, clock-trial-fault, check-utilization-fault, check-paths-fault, check-targets-fault, check-clip-units-fault, release-lockstep-fault each refuse their bad inputs; check-macro-gates-fault (9 cases) and the stand-ins' faults (6 and 3) on rf1"
release16,b4958e3,signoff,+31.3,0,+10.9,not run,0,7849.1,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME, five chains two at a time: rc 0 after 9122 s; SIGNOFF PASS for releases 1.0 (30), 1.1 (31), 1.2 (31), 1.3 (31), 1.4 (31) and 1.5 (31), release 1.6 SIGNOFF OPEN with 28 passing and only power, ir and the power goal pending; every own check passes; flow8, eco1, g3, metal7, lp2, mac3l4 and rf2 rebuilt bit for bit"
ci9,1ef8315,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME, with nothing else running on the machine: 17 of 17 steps pass in 779 s (release 1.6's bench with coverage and mutants 128 s, flow through placement 249 s, early sign-off 165 s)"
r17,82b1120,signoff,+32.8,0,+7.6,not read,0,6963.4,"1.2 GHz block with the first form of the mend (grants held off in the core reset): SIGNOFF PASS with 29 checks, but the core reset's settling at SS fell to 90.2 ps at u_band_filter.u_nco_table.u_macro/addr_in[7]; mend changed"
r17rf,82b1120,signoff,not run,not run,not run,not read,not run,not run,"register-file derivative, first form of the mend: sign-off ended by the machine's memory limit (exit 137); not repeated, the mend changed"
a17,ddf9585,signoff,+35.2,0,+10.9,not read,2,6994.2,"1.2 GHz block with the kit's SRAM views: SIGNOFF FAIL on drc, 2 M4.S.2 markers at the NCO table's pin edge (67.03, 115.50)"
b17,70c692d,signoff,+35.2,0,+10.9,not read,0,6994.2,"1.2 GHz block with the copies of the SRAM views: SIGNOFF PASS with 29 checks; own kit-view check 2 markers at the register file with the kit's view"
a17g,ddf9585,route,not run,not run,not run,not read,not run,not run,"1.25 GHz grade with one detailed route: own kit-view check 3 markers at the register file with the kit's view; sign-off stopped"
c17,1d20d1c,signoff,+35.2,0,+10.9,0,0,6994.2,"1.2 GHz block, release layout: SIGNOFF PASS with 29 checks (--record); own checks pass (c17own), kit views 0 / 0, pins 391 of 391 equal to release 1.0's"
c17g,1d20d1c,signoff,not run,not run,not run,1 edge by 1 track (free tracks),not run,not run,"1.25 GHz grade with the second route pass: kit views 0 / 0; sign-off failed electrical, ctl_rst_n without a port buffer after timing repair; stopped"
d17g,116e92b,signoff,+25.3,0,+10.1,1 edge by 1 track (free tracks),0,7184.5,"1.25 GHz grade, release layout, port buffer restored on ctl_rst_n: SIGNOFF PASS with 30 checks (--record); own checks pass (d17gown); core reset settling 61.8 ps at SS"
a17lp,ddf9585,signoff,+28.0,0,+12.2,2 edges by 2 tracks (free tracks),0,7159.8,"low-power revision, release layout: SIGNOFF PASS with 30 checks (--record), 47.40 mW (goal 60.0); own checks pass (a17lpown)"
a17m3,ddf9585,signoff,+24.6,0,+11.3,0,0,7834.9,"three-MAC derivative, release layout: SIGNOFF PASS with 30 checks (--record), 48.15 mW (goal 55.0); own checks pass (a17m3own)"
a17rf,ddf9585,signoff,+29.9,0,+11.2,1 edge by 1 track (free tracks),0,7843.1,"register-file derivative, release layout: SIGNOFF PASS with 30 checks (--record), power 48.02 mW (goal 50.0) and drop 0.97% / 1.02% by the sign-off; own checks pass (a17rfown)"
lockstep17,ddf9585,checks,not run,not run,not run,not run,not run,not run,"make release-lockstep: release 1.6's tree beside release 1.5's, both mended, equal at 908693 edges and 10295 writes and 235887 reads of the band tables over twelve runs"
mut17,ddf9585,checks,not run,not run,not run,not run,not run,not run,"make mutant-lockstep (4 survivors) and make GRADE=mac3rf mutant-lockstep (5 survivors): none differs at a port that the specification fixes"
release17,75736a6,signoff,+24.6,0,+10.1,not run,0,not run,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME, five chains two at a time: rc 0 after 4230 s; SIGNOFF PASS for alkes_ddc (30), alkes_ddc_1g25 (31), alkes_ddc_1g25_lp (31), alkes_ddc_mac3 (31) and alkes_ddc_mac3rf (31); every own check passes; c17, d17g, a17lp, a17m3 and a17rf rebuilt bit for bit"
ci10,bcca28b,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME, with nothing else running on the machine: 26 of 26 steps pass in 456 s (every level placed, checked in both modes, proved equal to its RTL and given the early sign-off, five levels side by side)"
release17r,75736a6,signoff,+24.6,0,+10.1,not run,0,not run,"signoff run --release on the build of run release17, one output folder a level: SIGNOFF PASS for alkes_ddc (30), alkes_ddc_1g25 (31), alkes_ddc_1g25_lp (31), alkes_ddc_mac3 (31) and alkes_ddc_mac3rf (31)"
e17,ad4aad5,signoff,+28.4,0,+9.4,1 edge by 1 track (free tracks),0,6960.4,"1.2 GHz block, release layout with the reset settling aim: SIGNOFF PASS with 29 checks (--record), power 69.59 mW; core reset settling at SS 306.2 ps (floor 246.2); own checks pass (e17own)"
e17g,ad4aad5,signoff,+30.7,0,+8.9,2 edges by up to 2 tracks,0,7216.9,"1.25 GHz grade, release layout with the reset settling aim: SIGNOFF PASS with 30 checks (--record), power 72.70 mW; core reset settling at SS 202.7 ps (floor 151.2); own checks pass (e17gown)"
e17lp,ad4aad5,signoff,+10.2,0,+11.8,2 edges by 1 track,0,7212.2,"low-power revision, release layout with the reset settling aim: SIGNOFF PASS with 30 checks (--record), power 47.57 mW; core reset settling at SS 289.1 ps (floor 203.6); own checks pass (e17lpown)"
e17m3,ad4aad5,signoff,+32.5,0,+12.1,1 edge at capacity,0,7838.9,"three-MAC derivative, release layout with the reset settling aim: SIGNOFF PASS with 30 checks (--record), power 48.15 mW; core reset settling at SS 236.0 ps (floor 173.2); own checks pass (e17m3own)"
e17rf,ad4aad5,signoff,+22.8,0,+12.2,2 edges by 1 track,0,7896.4,"register-file derivative, release layout with the reset settling aim: SIGNOFF PASS with 30 checks (--record), power 48.18 mW; core reset settling at SS 223.8 ps (floor 166.0); own checks pass (e17rfown)"
check17,32a89f1,checks,not run,not run,not run,not run,not run,not run,"make [GRADE=...] check-paths with the settling floors on the first release 1.7 layouts of run release17: fails on c17 (158.1 ps under 246.2), d17g (61.8 under 151.2), a17lp (129.5 under 203.6) and a17rf (156.3 under 166.0); passes on a17m3 (173.2 at 173.2)"
release17s,4443708,signoff,+10.2,0,+8.9,not run,0,not run,"make signoff THREADS=8 in a fresh clone with an empty build folder and HOME, five chains two at a time: rc 0 after 3223 s; SIGNOFF PASS for alkes_ddc (30), alkes_ddc_1g25 (31), alkes_ddc_1g25_lp (31), alkes_ddc_mac3 (31) and alkes_ddc_mac3rf (31); every own check passes; e17, e17g, e17lp, e17m3 and e17rf rebuilt bit for bit"
release17sr,4443708,signoff,+10.2,0,+8.9,not run,0,not run,"signoff run --release on the build of run release17s, one output folder a level: SIGNOFF PASS for alkes_ddc (30), alkes_ddc_1g25 (31), alkes_ddc_1g25_lp (31), alkes_ddc_mac3 (31) and alkes_ddc_mac3rf (31)"
ci11,14ff8f6,ci,not run,not run,not run,not run,not run,not run,".ci/run in a fresh clone with only PATH and an empty HOME, beside one sign-off run: 26 of 26 steps pass in 583 s (every level placed with the reset settling aim, checked in both modes, proved equal to its RTL and given the early sign-off)"
