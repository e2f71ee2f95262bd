# Alkes-DDC

Alkes-DDC is the zoom decimator of a frequency-interleaved oscilloscope
acquisition ASIC. It takes two of the four converter bands (four 10-bit lanes per
band per clock), mixes each down with a coarse LO from a 64-word table, decimates
it by a parallel-input comb (÷4), an order-3 integrator-comb (÷8 to ÷512) and a
complex band filter (÷2) whose last slot rotates the result by a fine NCO, adds
the two bands at the crossover, scales and requantizes to 16-bit I and Q, and
streams the words through a two-clock FIFO to a 64-bit AXI4-Stream master. A
32-bit AXI4-Lite port loads the registers and tables. It is one flat block,
`alkes_ddc`, in the ASAP7 kit at a 1.2 GHz core clock, with two complex MAC units
and eight SRAM macros, and a 1.25 GHz grade of the same block on the same outline,
whose metal-only revision adds a clip indicator and whose low-power revision gates
the clock of every SRAM macro. A derivative with three complex MAC units, 23 taps
per band at the widest span, has an outline of its own at 1.2 GHz, and its
area-recovery revision puts the four band tables on the kit's two-port register file.

![layout](runs/layout.png)

**Release 1.6, the register-file derivative `alkes_ddc_mac3rf`, is commit b4958e3,
and it is not signed off: its sign-off ends SIGNOFF OPEN, because the sign-off's power
and IR drop checks cannot run on it.** It is release 1.5's design with the four band
tables on fakeregfile_128x64 (`eco/release-1.6`, `make GRADE=mac3rf`), cycle for
cycle release 1.5 at every port (`make release-lockstep`: 835,520 edges and every
table access equal through the twelve bench runs), on a die of 123.23 x 195.75 um
(24,122 um², 2.6% less than release 1.5's, against the locked bound of 24,300 um²)
with release 1.0's ports on the same edges in the same order. Its layout rf2, signed
off with `--record` (run `rf2`, layout of commit 5632aec), passes 27 checks: setup
+31.3 ps at SS, hold at FF +10.9 ps in func and in shift, and every own check passes
(run `rf2own`). The locked limits give the power of each macro for fakeram7_128x64,
which this level no longer has, and the sign-off refuses the key, so power, IR drop
and the power goal stand as pending rows whose reason starts with 'tool:', and the
project's own stand-ins read 48.18 mW against the goal of 50.0 mW and 0.96% / 1.03%
drop on VDD / VSS (run `rf-standin`). Built from a clean checkout with `make signoff` (run `release16`, commit b4958e3,
9,122 s), releases 1.0 to 1.5 each end **SIGNOFF PASS** (30, 31, 31, 31, 31 and 31
checks), release 1.6 ends SIGNOFF OPEN with 28 checks passing and only its three
pending items open, every own check passes on the seven layouts, and the seven
layouts rebuilt bit for bit (flow8, eco1, g3, metal7, lp2, mac3l4 and rf2). The
commits after b4958e3 change only documents and run records. The run record is
`runs/release16.rst` and the layout picture `runs/layout_mac3rf.png`.

**Release 1.5, the three-MAC derivative `alkes_ddc_mac3`, is commit 0d7ac06, and it
is signed off.** It is
release 1.4's design with the default of MAC_UNITS set to 3 (`eco/release-1.5`,
`make GRADE=mac3`), so CONFIG[1:0] reads 3 and each band filter takes 23 taps at
R = 8, at the specification's clocks, on an outline of its own (124.79 x 198.45 um,
52.0% starting utilization from its first synthesis) with release 1.0's ports on the
same edges in the same order. Its layout mac3l4, signed off with `--record` (run
`mac3l4`, commit b5d533b), ends **SIGNOFF PASS** with 30 checks: setup +29.6 ps at
SS, hold at FF +12.4 ps in func and +10.5 ps in shift without an ECO, 48.44 mW on the
workload against the goal of 55.0 mW, and every own check passes (run `mac3l4own`).
Built from a clean checkout with `make signoff` (run `release15`, 6,913 s),
releases 1.0 to 1.5 each end **SIGNOFF PASS** (30, 31, 31, 31, 31 and 31 checks),
every own check passes on the six layouts, and the six layouts rebuilt bit for bit
(flow8, eco1, g3, metal7, lp2 and mac3l4). Release 1.5 under the release bars (run
`release15r`) also ends SIGNOFF PASS. The commits after 0d7ac06 change only
documents and run records. The run record is `runs/release15.rst` and the layout
picture `runs/layout_mac3.png`.

**Release 1.4, the low-power revision of the 1.25 GHz grade, is commit 32f7c6b, and
it is signed off.**
It lays out the grade again with release 1.3's function, register map and REVISION,
and puts a clock gate (ICGx8DC) in front of each of the nine SRAM macro clock pins,
enabled by the macro's own enable, so that a macro sees only the edges at which it
is enabled (`eco/release-1.4`, `make GRADE=1g25lp`). Power on the sign-off's
workload at TT falls from 72.56 mW (g3) to 47.65 mW against the goal of 60.0 mW
(Alkes-DDC power). The layout, lp2, drops into release 1.0's place with the same
pins and outline, and its sign-off with `--record` (run `lp2`, commit 6e9ec3f) ends
**SIGNOFF PASS** with 30 checks, hold at FF +12.5 ps in both modes without an ECO,
and every own check passing (run `lp2own`). Built from a clean checkout with `make
signoff` (run `release14`), releases 1.0 to 1.4 each end **SIGNOFF PASS** (30, 31,
31, 31 and 31 checks), every one of the project's own checks passes on the five
layouts, and the five layouts rebuilt bit for bit (flow8, eco1, g3, metal7 and lp2).
Release 1.4 under the release bars, `signoff run --release` on the same build (run
`release14r`), also ends SIGNOFF PASS. The commits after 32f7c6b change only
documents and run records. The run record is `runs/release14.rst` and the layout
picture `runs/layout_1g25_lp.png`.

**Release 1.3, a metal-only change on the 1.25 GHz grade, is commit d41e17f, and it
is signed off.** It adds STATUS[4] CLIP, a sticky flag set by every output whose
requantization saturates, and CONFIG[7:4] REVISION, which reads 1 (see the interface
document, section Clip), to the grade's routed layout g3 on its spare cells: 26
spares wired, no cell added, removed, moved or resized, fill as it was, every
standing wire held, and only M1 to M5 and V1 to V4 changed (`make metal-final`,
`eco/release-1.3`). Built from a clean checkout with `make signoff` (run
`release13`), releases 1.0, 1.1 and 1.2 and release 1.3's ECO configuration each end
**SIGNOFF PASS** (30, 31, 31 and 31 checks), every one of the project's own
checks passes on the four layouts, and the four layouts rebuilt bit for bit (flow8,
eco1, g3 and metal7). Release 1.3 under the release bars, `signoff run --release` on
the same build (run `release13r`), also ends SIGNOFF PASS. The record is in
`runs/release13.rst`, and the picture of the layout with only the changed wiring
drawn, from layout metal7, in `runs/layout_1g25_eco.png`.

**Release 1.2, the 1.25 GHz grade, is commit db089d6, and it is signed off.** It is release 1.1's
design laid out again for a core clock of 1.25 GHz (ctl_clk 625 MHz) on release 1.0's
outline, with release 1.0's pins in the same order and the same LEF pins, so it drops
into the same place on the chip. It carries spare cells for later metal-only ECOs.
Built from a clean checkout with `make signoff` (run `release12`), release 1.0, the
ECO configuration of release 1.1 and the grade each end **SIGNOFF PASS** (30, 31 and
31 checks), every one of the project's own checks passes on the three layouts, and
the three layouts rebuilt bit for bit (release 1.0 as flow8, release 1.1 as eco1, the
grade as g3). The grade under the release bars, `signoff run --release` on the same
build (run `release12r`), also ends SIGNOFF PASS. The record is in
`runs/release12.rst`, the grade's run record in `runs/grade1g25.rst`, and its layout
picture, from run release12 and identical to g3's, in `runs/layout_1g25.png`.

**Release 1.1 is commit 9372ae3, and it is signed off.** It is release 1.0 with one
register field more, STATUS[23:16] DROP_COUNT, the number of words dropped at the
FIFO write side, saturating at 255 (see the interface document, section Drop count).
The change was made as a functional ECO on the routed database of release 1.0: 140
cells of changed logic, 21 repair buffers and one inverter added, 45 dead gates
removed, no standing cell, port or pin moved (`make eco-final`, run record `eco1`,
and `eco/`). Built from a clean checkout with `make signoff` (run `release11s`),
release 1.0 ends **SIGNOFF PASS** and the ECO configuration ends **SIGNOFF PASS**
with 31 checks, and every one of the project's own checks passes on both layouts.
The ECO configuration under the release bars, `signoff run --release` on the same
build (run `release11sr`), also ends SIGNOFF PASS. Both layouts rebuilt bit for bit
equal to runs `flow8` and `eco1`, and the records are in `runs/release11s.rst` and
`runs/eco1.rst`. The first build of
release 1.1, commit 1552fce (run `release11`), had left the equivalence of 42
output-stage product bits undecided; commit 9372ae3 changed only the reference of
that proof (below), not the design or the layout.

**Release 1.0 is commit 7cd12b4**, and it is signed off. Built from a clean checkout
with `make signoff` (run `release10`), it ends **SIGNOFF PASS** with every check
passing and nothing pending, and every one of the project's own checks passes. The
sign-off under the release bars, `signoff run --release` on the same build (run
`release10r`), also ends SIGNOFF PASS. `make` rebuilds its routed database bit for
bit, and its views in `views/` are unchanged. The DRC verdicts of releases 1.0 and
1.1 rest on the sign-off's default sample of windows: another sample finds markers
inside the kit's views of two SRAMs (weaknesses, below).

## Targets and results

Release 1.0: run `release10` at commit 7cd12b4 (MAC_UNITS = 2), the sign-off command
and the project's own checks on the layout that `make signoff` rebuilt, bit for bit
that of run `flow8` (flow of commit eb322be). Release 1.1: run `release11s` at commit
9372ae3, the same on the ECO layout `eco1`, which `make signoff` rebuilt there; its
figures are those of runs `release11` and `ecofull1` but for the equivalence.
Release 1.2: run `grec` at commit 19b7201 on layout `g3` (the grade's sign-off and
its figure record), with the project's own checks on g3 (`make GRADE=1g25
own-checks`); run `release12` at commit db089d6 rebuilt g3 bit
for bit and repeated every figure of the column, with the record check passing.
Release 1.3: run `m13` at commit 4de3eca on the ECO's layout `metal7` (its sign-off
with `--record`), with the project's own checks on metal7 (`make metal-own-checks`,
run `m13own`); run `release13` at commit
d41e17f rebuilt metal7 bit for bit and repeated every figure of the column, with
the record check passing. Release 1.4: run `lp2` at commit 6e9ec3f on layout `lp2`
(its sign-off with `--record`), with the project's own checks on lp2 (`make
GRADE=1g25lp own-checks`, run `lp2own`); run `release14` at commit 32f7c6b rebuilt
lp2 bit for bit and repeated every figure of the column, with the record check
passing. Release 1.5: run `mac3l4` at commit b5d533b on layout `mac3l4` (its
sign-off with `--record`), with the project's own checks on mac3l4 (`make GRADE=mac3
own-checks`, run `mac3l4own`); run `release15` at commit 0d7ac06 rebuilt mac3l4 bit
for bit and repeated every figure of the column, with the record check passing. Its limits are release 1.0's but for the cell
ceiling, the power goal and the die area goal of its own outline. Release 1.6: run
`rf2` on layout `rf2` (its sign-off with `--record`, layout of commit 5632aec), with
the project's own checks on rf2 (`make GRADE=mac3rf own-checks`, run `rf2own`) and the
stand-ins of the power and drop checks (run `rf-standin`); run `release16` at commit b4958e3 rebuilt rf2 bit for bit and repeated every figure
of the column, with the record check passing. Its limits
are release 1.5's with a power goal of 50.0 mW and a die bound of 24,300 um².

| Target | Limit | Release 1.0 (release10) | Release 1.1 (release11s) | Release 1.2, 1.25 GHz (release12) | Release 1.3, metal change (m13) | Release 1.4, low power (lp2) | Release 1.5, three MACs (mac3l4) | Release 1.6, register files (rf2) |
|---|---|---|---|---| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks; also under the release bars (release11sr) | PASS, 30 checks (grec); PASS, 31 checks in release12; also under the release bars (release12r) | PASS, 30 checks (m13); PASS, 31 checks in release13; also under the release bars (release13r) | PASS, 30 checks (lp2); PASS, 31 checks in release14; also under the release bars (release14r) | PASS, 30 checks (mac3l4); PASS, 31 checks in release15; also under the release bars (release15r) | OPEN, 27 checks pass; power, ir and the power goal pending (tool: the locked macro_mw names a macro the level lacks) (rf2); OPEN, 28 checks pass in release16; the release bars not run (they admit no open item) |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | ≥ 0 | +31.9 ps (TT +113.3, FF +153.1) | +32.2 ps (TT +114.8, FF +152.4) | +33.4 ps at 800 ps (TT +116.3, FF +152.9) | +33.4 ps at 800 ps (TT +116.4, FF +152.7) | +30.7 ps at 800 ps (TT +109.5, FF +147.1) | +29.6 ps (TT +119.3, FF +154.7) | +31.3 ps (TT +127.2, FF +163.1) |
| Hold, func, SS / TT / FF | ≥ 0 | +27.7 / +16.4 / +9.9 ps | +28.5 / +18.0 / +9.7 ps | +27.3 / +14.6 / +5.4 ps | +27.6 / +18.6 / +10.4 ps | +35.8 / +22.3 / +12.5 ps (goal ≥ 8 ps at FF) | +32.8 / +21.2 / +12.4 ps (goal ≥ 8 ps at FF) | +35.1 / +22.0 / +10.9 ps (goal ≥ 8 ps at FF) |
| Hold, shift, SS / TT / FF | ≥ 0 | +20.8 / +14.3 / +9.9 ps | +20.8 / +14.3 / +9.7 ps | +18.4 / +9.2 / +1.9 ps | +27.6 / +18.2 / +8.9 ps (goal ≥ 8 ps at FF) | +35.8 / +22.3 / +12.5 ps (goal ≥ 8 ps at FF) | +32.8 / +21.2 / +10.5 ps (goal ≥ 8 ps at FF) | +31.9 / +22.0 / +10.9 ps (goal ≥ 8 ps at FF) |
| Slew, capacitance, port buffers, clock slew | kit and specification limits | all met; worst slew 0.282 of 0.32 ns | all met; worst slew 0.282 ns | all met | all met | all met; macro pins 42.9 to 43.8 ps behind their gates | all met; macro pins 43 to 44 ps behind their gates | all met; macro pins 42.6 to 43.2 ps behind their gates |
| Clocks per output at the widest span (bench) | ≤ 16 | 16 | 16 | 16 (at +period_ns=0.8) | 16 (at +period_ns=0.8) | 16 (at +period_ns=0.8) | 16 (23 taps per band at R = 8) | 16 (23 taps per band at R = 8) |
| Input samples per clock (bench) | ≥ 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Band pin to mixer product register | 5 cycles | 5 register stages | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| Integrator (47 bits, the widest add) and MAC accumulator loops in one cycle, setup at SS (own path check) | ≥ 0 | | | | | +39.3 / +50.9 ps | +50.0 / +66.0 ps | +44.7 / +66.5 ps |
| Die area | ≤ 23,300 um² | 23,233 um² (120.85 x 192.24 um) | unchanged | release 1.0's outline (frozen ports, pins, pin order, outline) | release 1.2's (frozen base layers) | release 1.0's outline (frozen ports, pins, pin order, outline) | 24,765 um² (124.79 x 198.45 um), its own outline; goal ≤ 24,800 um² from its first synthesis | 24,122 um² (123.23 x 195.75 um), its own outline; bound ≤ 24,300 um² in its locked limits |
| Placed cells (no fill or macros) | about 50,000 | 46,274 + 2,742 taps | 46,391 + 2,742 taps | 48,456 + 572 spare and tie cells + 2,742 taps | release 1.2's, in their places; 26 spares now used | 47,369 + 572 spare and tie cells + 2,742 taps | 53,229 + 638 spare and tie cells + 2,835 taps | 52,694 + 682 spare and tie cells + 2,628 taps |
| ECO: cells added, moved; nets rerouted | ≤ 172, 0; ≤ 832 (set from the patch) | | 162, 0; 412 | | 0, 0; 57 (goals 0, 0; ≤ 63, set before the layout runs) | |  |  |
| ECO: ports, pins, outline, placement, clock tree, logic kept | no change beyond the listed exceptions | | kept | | base layers, ports, pins, pin order, outline and clock tree kept (3 new sinks listed), M6 to M9 and V5 to V8 unchanged | |  |  |
| Starting utilization | 52% | 52.0% | unchanged (same floorplan) | 52.5% (listed: synthesis at 800 ps adds 105 um²) | 52.5% (release 1.2's placement) | 52.4% | 52.0% (held within 0.5 points) | 51.9% (held within 0.5 points) |
| SLVT share of cells | ≤ 32% | 10.4% | 10.4% | 12.5% | 12.5% | 13.7% | 11.2% | 13.2% |
| Hold-buffer area | < 8% of cell area | 3.6% (2,933 cells) | 3.6% (2,949 cells) | 4.0% (3,507 cells) | 4.0% (3,507 cells) | 3.4% (2,988 cells) | 4.0% (3,722 cells) | 3.5% (3,297 cells) |
| Insertion core / ctl / acq, SS | ≤ 350 / 420 / 350 ps | 297.2 / 286.2 / 163.0 ps | 297.2 / 286.2 / 163.0 ps | 319.8 / 326.6 / 169.5 ps | 319.9 / 326.6 / 169.5 ps; new flops 318.1, 318.2 and 322.9 ps | 298.4 / 298.2 / 167.1 ps | 313.1 / 314.4 / 171.5 ps | 297.5 / 281.0 / 161.2 ps |
| scan_clk insertion, core / ctl / acq branch, SS | ≤ 350 ps | 306.3 / 257.3 / 230.8 ps | 306.4 / 257.4 / 230.8 ps | 329.0 / 260.6 / 233.9 ps | 329.1 / 260.6 / 233.9 ps | 307.8 / 269.6 / 231.5 ps | 323.4 / 268.6 / 200.0 ps (354.1 ps on the ctl branch of mac3l2, fixed) | 307.9 / 291.5 / 189.0 ps |
| Skew within each group, SS | ≤ 80 ps | at most 24.3 ps | at most 24.3 ps | at most 20.3 ps | at most 20.3 ps | at most 16.5 ps | at most 19.1 ps | at most 28.9 ps |
| Group offsets against the schedule, SS | within 20 ps of intent | core to ctl −5.3 ps; tables −43.5 / −43.3 / −41.6 ps against −40 | core to ctl −4.8 ps; tables −43.5 / −43.3 / −41.5 ps | core to ctl +7.5 ps; tables −49.2 / −49.6 / −48.2 ps | core to ctl +7.6 ps; tables −49.2 / −49.6 / −48.2 ps | core to ctl +1.7 ps; tables −47.3 / −47.3 / −49.0 ps at the macro pins behind their gates | core to ctl +4.3 ps; tables −33.1 / −33.3 / −31.5 ps at the macro pins | core to ctl −8.8 ps; tables −42.1 (LO) / −44.0 (read) / −43.9 (write) / −43.0 (NCO) ps at the macro pins |
| Static IR drop, fed from the chip's bumps | ≤ 3% per rail | 1.57% VDD, 1.69% VSS; at most 2.29% with the bumps moved 25 um (gphaseA, gphaseB) | 1.57% VDD, 1.69% VSS | 1.61% VDD, 1.75% VSS | 1.61% VDD, 1.75% VSS | 0.95% VDD, 1.02% VSS | 1.19% VDD, 1.18% VSS | pending (tool); own stand-in 0.96% VDD, 1.03% VSS (rf-standin) |
| Power on the workload, typical corner (an estimate: macro models) | none | 69.4 mW | 69.4 mW | 72.6 mW | 72.6 mW | 47.65 mW (goal ≤ 60.0 mW in release 1.4's limits) | 48.44 mW (goal ≤ 55.0 mW in release 1.5's limits) | pending (tool); own stand-in 48.18 mW (goal ≤ 50.0 mW in release 1.6's limits) |
| DRC beyond a stock block, router violations, LVS | 0 | 0, 0, clean | 0, 0, clean | 0, 0, clean (with the SRAM view copies) | 0, 0, clean; the changed windows in further samples (below) | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| M8 spacing markers of the grid (M8.S.6, M8.S.8) | 0 | 0, 0 (1,384 and 227 before, g1) | 0, 0 | 0, 0 | 0, 0 (M8 unchanged) | 0, 0 | 0, 0 | 0, 0 |
| Equivalence of the final netlist with the synthesized one | proved | proved | proved, against the reference of `make eco-reference` | proved | proved, against the reference of `make metal-reference` | proved, against the synthesis of the patched RTL | proved, against the synthesis of the derivative's RTL | proved, against the synthesis of the level's RTL |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Coverage of lines and branches | 90% | 99.8% / 98.4% | 99.8% / 98.4% | 99.8% / 98.4% | 99.8% / 98.5% | 99.8% / 98.5% | 99.8% / 98.5% | 99.8% / 98.5% |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 (survivor 12, a gate held open, is caught by the macro gate check) | 26 of 30 / 19 of 20 (survivor 12, a gate held open, is caught by the macro gate check) | 26 of 30 / 19 of 20 (survivor 13, a gate held open, is caught by the macro gate check) |
| Scan shift through every chain (own check) | all 16 | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass (the layout's own chain report) | 16 chains pass | 16 chains pass | 16 chains pass |
| Control outputs after reset, four-state simulation (own check) | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown |
| Timing model port arcs against the port budgets, SS / TT / FF (own check) | all within | 4,440 of 4,440 | 4,440 of 4,440 | 4,440 of 4,440 at the grade's budgets | 4,440 of 4,440 | 4,440 of 4,440 | 4,440 of 4,440 | 4,440 of 4,440 |
| Drop count unit bench (own check) | passes | | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact |
| Clip unit bench (own check) | passes | | | | 44 reads, 19 clipping outputs | 44 reads, 19 clipping outputs | 44 reads, 19 clipping outputs (bench built at three units) | 44 reads, 19 clipping outputs |
| Router markers at block shapes against the kit's SRAM views (own check) | none in releases 1.3 and 1.4 | 1 (register file, reported) | 1 (reported) | 0 | 0 | 0 (2 on the first layout lp1, moved by the route step's second pass) | 0 (7 on the first layout mac3l1, cleared by moving the register file 12 nm) | 0 at all five register files, 30 nm off the east core edge |
| Spare cells: share of the cells, reach of each kind (own check) | about 1%; every core point within 25 um | | | 0.97% (468 and 104 tie cells); within 22.3 um | 26 used; 442 unused, 0.91%; remaining reach up to 28.7 um (reported) | 0.99% (468 and 104 tie cells); within 22.3 um | 0.98% (522 and 116 tie cells); within 21.4 um | 1.06% (558 and 124 tie cells); within 22.6 um |
| Macro clock gates: enabled edges missed, disabled edges passed, twelve runs on RTL and final netlist (own check) | 0, 0 | | | | | 0, 0 at each of the nine gates | 0, 0 at each of the nine gates | 0, 0 at each of the thirteen gates; every gate passes its edges with scan_en high and its macro disabled |
| Reset assertion settling at SS, core / ctl / acq (own check) | judged in the clocking document | 267.1 / 960.4 / 741.3 ps | 246.2 / 830.4 / 741.3 ps | 153.3 / 961.0 / 597.4 ps (core listed) | 151.2 / 951.7 / 597.4 ps (core listed) | 203.6 / 760.0 / 581.7 ps | 158.9 / 855.7 / 663.2 ps | 166.0 / 734.7 / 632.8 ps |

The block is one flat level, so there is no flat timing across a hierarchy to run.
The worst setup path of each group of paths and the worst hold path are given in the
run records of `full5` (release 1.0), `eco1` (before and after the ECO) and
`grade1g25` (release 1.1 at 1.2 GHz beside the grade at 1.25 GHz).

## What is closed and what is open

The RTL of release 1.0 is frozen at commit cb48b81, and `rtl/` and `tb/` stay as
they were released. Release 1.1's changes to the RTL, the reference model and the
testbench are patches in `eco/`, which `make eco-tree` applies to a copy.

Closed for release 1.0: the specification and interface, the reference model and
the testbench (twelve runs, all passing), the RTL at full size, constraints for both
modes, the flow from synthesis to GDS with scan chains, clock gates and the skew
schedule (early macro clock of −40 ps), a supply grid with no M8 spacing markers,
the hand-off views (LEF, timing models of both modes at SS, TT and FF held to the
port budgets, netlist, SPEF, constraints of both modes), and every sign-off check.

Closed for release 1.1: the drop count specified (interface, section Drop count, and
design review DR-25 to DR-27), the model, RTL and bench patches (the bench checks the
count on every STATUS read of its twelve runs, and a unit bench, `make
check-drop-count`, drives the two cases that the ports cannot reach), the ECO stage
on release 1.0's routed database, its own sign-off configuration with a frozen table
and goals set from the patch before the first run, its views (LEF and the six timing
models committed in `views/release-1.1`), and every own check on its layout.

Closed for release 1.1 since run `release11`: the equivalence of the ECO netlist.
Its reference, files.synth of the ECO configuration, is built by `make
eco-reference` before any layout step: the synthesis of the patched RTL, with the
fan-in cones of the output stage's two scale products taken from release 1.0's
synthesis of the same unit, whose RTL the patch does not touch (the step stops if
that RTL or a cone input's name differs). What each check then proves for release
1.1 (run record `release11s`):

| Check | Proves | Against |
|---|---|---|
| equiv | every register's next state, clock and reset, and every output, of the ECO's final netlist, with scan_en and scan_mode at 0 | the reference: the 42 scale product registers against release 1.0's synthesis, every other point, each cell that the patch adds among them, against the synthesis of the patched RTL |
| rtl | the ECO's final netlist, 24,339 compare points | the patched RTL: 827 points (MAC, mixer and the 42 scale products) rest on 64 random runs of 20,000 cycles, as in release 1.0; the 17 registers that the patch adds or changes (`drop_count[7:0]`, `drop_late`, `s_axil_rdata[23:16]`) are all proved |
| gatesim | the twelve bench runs | on the reference and on the final netlist, 24 of 24 |

So the 42 output-stage products are proved against release 1.0's synthesis, and
against the RTL only by random runs.

Closed for release 1.2, the 1.25 GHz grade: the grade's limits and constraints
(core_clk 800 ps, ctl_clk 1600 ps, the same shares of the cycle at the ports), its
timing plan made on release 1.1's layout before the first layout (Alkes-DDC clocking,
section 1.25 GHz grade, runs sta12 and sta1g25), the design review rows DR-28 to
DR-30 and RR-1 to RR-4, the layout by release 1.0's flow with the grade's settings
(`make GRADE=1g25`), the spare cells with their own check (Alkes-DDC floorplan,
section Spare cells), the views (LEF and the six timing models in
`views/release-1.2`), every sign-off check and every own check on layout g3, and the
frozen ports, pins, pin order and outline against release 1.0, and the release build
of all three releases from a clean checkout (runs release12 and release12r).

Open or listed for release 1.2: the starting utilization is 52.5%, over the
specification's 52%, because synthesis at 800 ps adds 105 um² to the cells on the
fixed outline; the core reset's settling time at SS fell to 153.3 ps (10 time
constants, about one unresolved first edge in two years at one reset a minute),
because the worst reset path now ends at the FIFO's read pointer synchronizer at the
east edge, which the clocking document accepts for a reset and lists; hold at FF in
shift mode keeps only +1.9 ps at sign-off (the flow repairs to 10 ps; the cause of
the gap, the flow's port reference and its extraction, is given in the clocking
document, section Hold in shift at FF, and release 1.3 lifts it to +8.9 ps); the grade reads run-time copies
of the 256x32 and 128x64 SRAM views (below).

Closed for release 1.3, the metal-only change on the grade: STATUS[4] CLIP and
CONFIG[7:4] REVISION specified (interface, section Clip, with the read window, the
collisions and the resets), the model, RTL and bench patches in `eco/release-1.3`
(the clip tests in the impulse run, so the bench keeps twelve runs, and a unit
bench, `make check-clip`), the equivalence reference from the synthesis of the
patched RTL with the grade's cones elsewhere (`make metal-reference`), the edit list
on 26 spare cells of layout g3 with every standing wire held and only branches of
17 tapped nets routed (`make metal-final`, Release 1.3 ECO), its configuration with
the frozen base layers, pins, outline, clock tree and layers M6 to M9 and V5 to V8
and goals set before the layout runs, two spare buffers that lift shift hold at FF
from +1.9 to +8.9 ps at sign-off (clocking document, section Hold in shift at FF,
which gives the cause of the grade's gap), the own checks made ready for used
spares (chain trace through a spare mux, the layout's own chain report, spare flops
in the targets check, used spares in the spare check, all three kit SRAM views in
the kit-view check), the views in `views/release-1.3`, the design review rows MR-1
to MR-5, and every sign-off check and own check on layout metal7 (runs m13 and
m13own). The release build of all four releases from a clean checkout
(runs release13 and release13r) closes it.

Open or listed for release 1.3: two scan inputs (from `scan_in[3]` and
`scan_in[6]`) keep the grade's hold gap at FF in shift (+8.9 and +10.0 ps at
sign-off), because a buffer on them would reroute nets that use the frozen M6
(the first layout run, metal4, failed the frozen layers on them); after the change
the reach to the unused spares of each kind but the AOI gate exceeds the floorplan's
25 um near the used clusters (up to 28.7 um); the flow's own path check reads the
band enable outputs' hold at FF 9.1 ps lower than on g3, because its port reference
register moved, while the sign-off's func hold at FF is +10.4 ps; the per-leaf
arrival at the existing sinks of the two touched clock leaves was not reported
apart (the groups' insertion and skew moved by at most 0.1 ps); the core reset's
settling at SS is 151.2 ps (153.3 ps on g3, listed as there); the sign-off's DRC
reads 52 windows a sample, and 20 samples of layout metal7 read 33 of the 38
windows that hold a changed wire or via or lie at the pin edges of the three edited
SRAM views, all passing; the five that no sample drew, four at SRAM pin edges
without changed wiring and one with part of a hold buffer's route at the west edge,
are listed (run record release13).

Closed for release 1.4, the low-power revision of the grade: the power breakdown
of g3 measured before any change (Alkes-DDC power: 25.0 mW fixed macro adder, 29.05
mW on the nine macro clock pins, 17.2 mW in standard cells, so no standard-cell
measure is taken), the RTL patch in `eco/release-1.4` with a gate of its own in
front of every macro clock pin and an assertion in each macro wrapper, the macro
gate check on RTL and netlist (`make check-macro-gates`), which also catches mutant
survivor 12 (a gate held open), the clock step for gated branches and the
clock-tree trial before the layout (clocking document, section Low-power revision,
with the enable budget of each gate), the targets check through the gates, the
shift hold gap fixed in the flow (the constraints read again after global routing
and a 15 ps hold margin: +12.5 ps at FF in both modes at sign-off, goals of 8 ps),
a second detailed route that keeps the wiring clear of the kit's SRAM stripe ends
(0 kit-view markers), the views in `views/release-1.4`, the design review rows LP-1
to LP-4, the integration notes, and every sign-off check and own check on layout
lp2 (runs lp2, lp2own and faults14), and the release build of all five releases
from a clean checkout (runs release14 and release14r).

Open or listed for release 1.4: the SRAM models are typical-only, so
the 47.65 mW and the macro paths are estimates, as in every release; DRC was judged
on the sign-off's default sample of 52 windows of lp2, with no further samples; the
lockstep runs of mutant survivors 8, 16, 17 and 103 were not repeated, since their
units are unchanged; no bench run gives a gate an edge with scan_en high and its
macro disabled.

Closed for release 1.5, the three-MAC derivative: the lock copy with its limits,
the patch set `eco/release-1.5` that sets MAC_UNITS to 3 on the top module (no
synthesis parameter, no bench copy; every bench run prints MAC_UNITS 3 and 23 taps
at R = 8, run mac3bench before any layout), the outline from the first synthesis
with scan flops (Alkes-DDC floorplan, section Three-MAC derivative) with its die area
goal committed before the first placement, release 1.0's floorplan scaled with the
units where the plan puts them, spare cells at 0.98%, release 1.4's gated clock
step with the clock-tree trial on the first placement, placed timing at SS of
+32.1 ps before routing, path groups for the third unit's select and the
holding-register adds, hold at FF at least 8 ps in both modes from the flow
(+12.4 and +10.5 ps), the scan_clk net kept out of repair (the ctl branch of
mac3l2 read 354.1 ps), the own RTL runs on the derivative's tree with the clip bench
following the tree's unit count, the check that the synthesized netlist holds the
third unit, the mutant survivors run in lockstep at three units (`make
mutant-lockstep`: none differs at a fixed port), the power breakdown beside release
1.4 (Alkes-DDC power, section Release 1.5), the views in `views/release-1.5`, the
integration notes for the new footprint, the design review rows MV-1 to MV-4, the
statement for every release that a scan test can write the SRAM tables and that the
start-up steps follow it (interface, section Scan mode), and every sign-off check and
own check on layout mac3l4 (runs mac3l4, mac3l4own and faults15), and the release
build of all six releases from a clean checkout (runs release15 and release15r).

Open or listed for release 1.5: the landing checks, which now run coverage and mutants on
the derivative's sources, passed 15 of 15 steps in 788 s at commit 5d5e4c3 with
nothing else running on the machine (run `ci8`). As in release 1.4, the SRAM models are typical-only, DRC was
judged on the default sample of 52 windows, no bench run gives a gate an edge with
scan_en high and its macro disabled, and 973 of 25,737 rtl compare points rest on
random runs. The table pins lead the registers by about 31 to 33 ps at SS against
the intent of 40 ps, within the 20 ps tolerance, and why the lead is smaller than on
the grade was not examined. The core reset settles in 158.9 ps at SS, listed as on
the grade. The macro enables are not held low in scan mode; the reason is given in
the interface, section Scan mode. Mutant survivors 8, 15, 16 and 104 of release
1.5's draw have no effect at the ports that the specification fixes in the lockstep
runs (simulations with the bench's default seed, not proofs), so no test was added,
and survivor 12 is caught only by the macro gate check.

Closed for release 1.6, the register-file derivative: the lock copy with its limits
(and release 1.5's die bound, now locked), the patch set `eco/release-1.6` with a
table wrapper that sends each access to the port of its kind in its slot (write mask
tied high, an assertion that the two enables are never high together), the lockstep
of the new tree beside release 1.5's through the twelve bench runs at every output
and every table access (`make release-lockstep`, with a fault the ports cannot see),
coverage and the sign-off's mutants on the new tree with the survivors in lockstep
(run rf-mut: none differs at a fixed port; survivor 13 is caught by the macro gate
check), the interface statement on a read after a write of the same word, the
outline from the first synthesis (Alkes-DDC floorplan, section Register-file
derivative) with the register files' gap derived from the core width (0 kit-view
markers at all five), the first floorplan judged at global route and kept, thirteen
macro clock gates with the macro gate check on RTL and final netlist and a scan_en
run that gives every gate edges with its macro disabled (a weakness listed since
release 1.4, closed for every release that runs the check), the write pins as rows of
their own in the skew schedule with the cause of the smaller table lead found and
fixed for this level (Alkes-DDC clocking, section Why the table pins lead by less:
tables at −42.1 to −44.0 ps), the table-write path group (+186.8 ps setup, +27.6 ps
hold), the cause of release 1.5's multiplier path found (threshold mix left by
placement repair and leaf skew; run record release16, no fix needed), the power
breakdown beside release 1.5 (Alkes-DDC power, section Release 1.6), the views in
`views/release-1.6`, the integration notes for the new footprint, the design review
rows RF-1 to RF-3, and every own check on rf2. The release build of all seven releases from a clean
checkout (run release16) closes everything but the three pending items.

The landing checks, which now run coverage and mutants on release 1.6's sources and
the bench on every release's, passed 17 of 17 steps in 779 s at commit 1ef8315 with
nothing else running on the machine (run `ci9`).

Open or listed for release 1.6: the sign-off's power and IR drop checks and the
power goal are pending rows ('tool:'), because the locked limits give `macro_mw` for
fakeram7_128x64, which the level no longer has, and the sign-off refuses a key
without an instance; included files cannot be overridden, so the level cannot reach
SIGNOFF PASS nor pass the release bars while that limit stands. The project's
stand-ins read 48.18 mW (goal 50.0) and 0.96% / 1.03% (limit 3%); the drop stand-in
is another tool's analysis, which matched the sign-off on release 1.5 within 0.012
points. The outline rule gave 2240 sites, and the core is 2242 sites wide so that
the register files' gap stays within the floorplan check's edge tolerance. As before,
the SRAM and register file models are typical-only, DRC was judged on the default
sample of 52 windows, and 969 of 26,029 rtl compare points rest on random runs. The
lockstep and mutant runs are simulations with the bench's default seed, not proofs.
The core reset settles in 166.0 ps at SS, listed as on the grade.

Also open in every release: mutant survivors 8, 15 and 16 (all modules) and 103
(control) remain under the bars (91 is caught in release 1.3's bench; in release
1.4's draw they are 8, 16, 17 and 103, beside the new survivor 12, which only the
project's macro gate check catches), as described in the run record of the mutant
survivors.

Weaknesses of release 1.1 (run record `eco1`): the LEF keeps its size and pins but
its obstruction shapes differ from release 1.0's where the new cells lie; the new
logic loads standing register outputs that the ECO may not buffer, which costs the
ctl-to-core group 73 ps of setup at SS (+58.5 ps left) and shortens the reset
settling on core_clk to 246.2 ps; two drops in one ctl_clk cycle and drops during a
ctl reset are reached only by the unit bench, not at the ports. The landing checks,
which now also run the function checks of the patched sources and the grade's
bench, passed in 17.2 minutes from a fresh clone at commit db089d6 with an empty
HOME (run `ci4`, 8 of 8 steps, with the release build of run release12 beside them
on the same machine), and again in 17.3 minutes at commit d9571fe (run `ci5`). They
now run the bench on every release's sources and coverage and mutants only on
release 1.4's, which hold every earlier patch, and passed 13 of 13 steps in 16.2
minutes at commit 74036d2 with nothing else running on the machine (run `ci7`).

A weakness of releases 1.0 and 1.1 found on the grade: the kit's views of the
fakeram7_256x32 and fakeram7_128x64 SRAMs end an M4 supply stripe 24 nm from 19 and
34 of their signal pins, against the 40 nm of rule M4.S.2. The sign-off's DRC sample
of the grade's layout g2 drew one of them (run gfull2), and a DRC-only run of release
1.0's layout with another sample of windows (`--seed 2`, run drc10s2) found 30 such
markers, all at pins of the NCO table and of one history table. Releases 1.0 and 1.1
read the kit's views and passed on the default sample, which held none of these
pins, so their DRC sign-off rests on that sample. No wire can remove the markers,
which lie between a macro's own pin and its own stripe. The grade reads run-time
copies of the two views with the stripes moved to 0.096 um, as every release does
for the register file's view; releases 1.0 and 1.1 are left as released, so that
they still rebuild bit for bit.

What the checks leave out: the DRC deck ran on 52 of the die's 260 windows (on the
grade, 13 more samples and the release runs read 188 of the 260, all passing: runs
drcg3s3 to drcg3s15 and drcwin1 in the run record release12; on release 1.3, 20
samples read 198 of the 260, run drcwin13 in the run record release13), and the
rules that stock blocks also break are not judged (20,240 markers in 14 such rules
in full5, none of them M8.S.6 or M8.S.8). The flow and the sign-off read a copy of the
kit's fakeregfile_128x64 LEF with its M4 supply stripes moved from 0.048 to 0.096 um,
because the kit's view leaves 24 nm between the stripes and the signal pins. Against
the kit's own view the router's check finds one M4 spacing marker at the FIFO RAM's
edge on flow8 (run record regfile_view, `make check-regfile-view`), and the macro's
real layout is not in the kit. The final netlist is proved equal to the synthesized
netlist, and the synthesized netlist to the RTL, with scan_en and scan_mode at 0; 826
of the 24,312 compare points against the RTL (multiplier products) rest on 64 random
runs of 20,000 cycles rather than a proof (full5). The
SRAM models have a typical view only, so power, drop and the macros' hold margins
are estimates. The sign-off adds the specification's 3 mW for each SRAM macro to the
power that its Liberty view already gives (29.3 mW for the eight), so the macros
count for 53.3 of the 69.4 mW and the drop is read at about twice the macro power
that the specification takes. The static drop assumes the bump lattice of the
floorplan document, which the integration notes ask the chip to meet. The timing
model check reads each arc at one transition and one load against the mean clock
arrival, and the models leave out the exceptions that name inner pins. The project's path check reads the band_enable
output 21.5 ps tighter than the sign-off does, a gap only partly explained (run
record full5). The reset
assertion has one resolving register, and its settling time is judged with an
assumed time constant, since the kit gives none.

The coarse LO lies on an 18.75 MHz grid, so at R = 16 and above some window
centres cannot pass the comb and the integrator-comb. The reachable offset for
each R is derived in the document Reachable window offset, and the driver picks
the nearest coarse LO.

## Using it

```
make test        # landing checks: the bench on every release's sources, coverage and mutants on release 1.6's, the clip bench, flow through placement, equivalence, early sign-off, floorplan
make final views # release 1.0: layout to GDS, and the hand-off views (LEF, func and shift models at SS, TT and FF, netlist, SPEF, SDC of both modes)
make eco-final eco-views # release 1.1: the drop count ECO on release 1.0's database, and its views in build/eco
make refresh-views refresh-eco-views # copy the LEF and the timing models into views/ and views/release-1.1/
make own-checks eco-own-checks # the project's own checks on each layout
make GRADE=1g25 final views own-checks # release 1.2: the 1.25 GHz grade in build/grade_1g25
make GRADE=1g25 refresh-views # copy its LEF and timing models into views/release-1.2/
make GRADE=1g25 metal-final metal-views metal-reference # release 1.3: the metal-only change on the grade in build/metal
make metal-own-checks metal-refresh-views # its own checks, and its LEF and models into views/release-1.3/
make GRADE=1g25lp final views own-checks # release 1.4: the low-power revision of the grade in build/grade_1g25lp
make GRADE=1g25lp clock-trial refresh-views # its clock-tree trial, and its LEF and models into views/release-1.4/
make GRADE=mac3 final views own-checks # release 1.5: the three-MAC derivative in build/grade_mac3
make GRADE=mac3 clock-trial refresh-views # its clock-tree trial, and its LEF and models into views/release-1.5/
make GRADE=mac3rf final views own-checks # release 1.6: the register-file derivative in build/grade_mac3rf
make GRADE=mac3rf clock-trial refresh-views # its clock-tree trial, and its LEF and models into views/release-1.6/
make release-lockstep # release 1.6's tree beside release 1.5's through the twelve runs, every output and table access
make check-power-standin check-ir-standin STANDIN_RUN=FOLDER # release 1.6's stand-ins of the sign-off's power and drop checks
make [GRADE=mac3rf] mutant-lockstep # the mutant survivors beside the unchanged derivative through the twelve runs
make power-breakdown POWER_RUN=FOLDER [POWER_COMPARE=FOLDER] # power by class, unit, macro pin and clock tree from sign-off runs
make signoff     # every release to GDS, the sign-off command and the own checks of each
```

`make signoff` runs `signoff/alkes_ddc.toml` on release 1.0,
`signoff/alkes_ddc_eco.toml` on release 1.1, `signoff/alkes_ddc_1g25.toml` on
release 1.2, `signoff/alkes_ddc_1g25_eco.toml` on release 1.3 and
`signoff/alkes_ddc_1g25_lp.toml` on release 1.4, `signoff/alkes_ddc_mac3.toml` on
release 1.5 and `signoff/alkes_ddc_mac3rf.toml` on release 1.6, each followed by its
own checks, and fails if any step did (release 1.6's sign-off ends SIGNOFF OPEN on its
pending rows, which exits 0). It builds the source trees and release 1.0's layout
first and then runs the releases in five chains, two at a time (SIGNOFF_JOBS); each layout keeps its thread count, so it
comes out the same.

The project needs the `signoff` command (the sign-off), the ASAP7 kit of the flow
scripts, and the synthesis, layout, simulation and equivalence tools named in
`tools/`, whose README gives their versions and the step each one runs. `build/`
is where everything is built; it is not part of the repository.

The hand-off LEF and the six timing models are committed in `views/` (release 1.0),
`views/release-1.1/`, `views/release-1.2/`, `views/release-1.3/`,
`views/release-1.4/`, `views/release-1.5/` and `views/release-1.6/`, generated by `make views`, `make
eco-views`, `make GRADE=1g25 views`, `make metal-views`, `make GRADE=1g25lp views`,
`make GRADE=mac3 views` and `make GRADE=mac3rf views` and copied by `make refresh-views`, `make
refresh-eco-views`, `make GRADE=1g25 refresh-views`, `make metal-refresh-views`,
`make GRADE=1g25lp refresh-views`, `make GRADE=mac3 refresh-views` and `make
GRADE=mac3rf refresh-views`; each sign-off
configuration holds its own to each rebuild. The GDS, netlists and SPEF are built,
never committed. The integration notes say what releases 1.1 to 1.6 change for the
chip.

The documents are in `doc/`: the specification, the interface (ports, registers,
collisions and resets), the band filter, the floorplan, clocking and the skew
schedule, power, integration notes, the design review and the reachable offset.
