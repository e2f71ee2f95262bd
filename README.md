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
and eight SRAM macros. It comes in five levels: the block at 1.2 GHz, a 1.25 GHz
grade on the same outline with a clip indicator, a low-power revision of the grade
that gates the clock of every SRAM macro, a derivative with three complex MAC
units (23 taps per band at the widest span) on an outline of its own, and that
derivative with its four band tables on the kit's two-port register file.

![layout](runs/layout_release17.png)

**Release 1.7 is commit 4443708, and it is signed off at every level.** It mends two faults that every
earlier release has in the table channel between the register port and the table
macros, at a reset of one clock domain alone: a ctl reset during a waiting table
write could write zero to taps 0 and 1 of copy 0 or to NCO entry 0, and a table
write stored as the core's reset took effect was answered SLVERR (Alkes-DDC design
review, TR-1 and TR-2). A table write now ends OKAY and written, or SLVERR and
unchanged, and a ctl reset changes no entry that no access addressed. Nothing else
changes at the ports or in the register map, and CONFIG and REVISION read as in the
level's previous release. The mend is the patch set `eco/release-1.7`, which every
level's sources inherit, and each level is laid out from its sources with the pins
of its previous release. Each level's layout keeps the core reset's assertion
settling at SS at or above that of the level's previous release (Alkes-DDC
clocking, section Resets and crossings; design review TR-3). The testbench
reproduces both table faults cycle by cycle in its runs `ctl_reset` and
`core_reset`, which fail on the sources without the mend (`make
check-reset-tests-fault`). Built from a clean checkout with `make signoff` (run
`release17s`, commit 4443708, with an empty build folder and HOME, 3,223 s), every
level ends **SIGNOFF PASS** (30 checks for the 1.2 GHz block, 31 for each other
level, the record check passing), every own check passes on the five layouts, and
the five layouts rebuilt bit for bit those of runs e17, e17g, e17lp, e17m3 and
e17rf. Under the release bars (`signoff run --release` on the same build, run
`release17sr`) every level also ends SIGNOFF PASS. The commits after 4443708 change
only documents and run records. The run records are `runs/release17.rst` and
`runs/release17s.rst`.

## Targets and results

Each column is one level's release layout of release 1.7, signed off with
`--record` (run named in the header), with the project's own checks on it (`make
[GRADE=...] own-checks`). The five layouts are of commit ad4aad5, whose flow is that
of 4443708, and run `release17s` at 4443708 rebuilt every one of them bit for bit,
with the record check passing at every level. The goals of a level's limits are met
wherever the level has them: hold at FF at least 8 ps in both modes, and power and
die area as in the rows below.

| Target | Limit | 1.2 GHz block (e17) | 1.25 GHz grade (e17g) | low power (e17lp) | three MACs (e17m3) | register files (e17rf) |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks; PASS, 30 checks in release17s; also under the release bars (release17sr) | PASS, 30 checks; PASS, 31 checks in release17s; also under the release bars | PASS, 30 checks; PASS, 31 checks in release17s; also under the release bars | PASS, 30 checks; PASS, 31 checks in release17s; also under the release bars | PASS, 30 checks; PASS, 31 checks in release17s; also under the release bars |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | ≥ 0 | +28.4 ps (TT +120.3, FF +158.1) | +30.7 ps (TT +110.4, FF +146.0) | +10.2 ps (TT +94.2, FF +134.6) | +32.5 ps (TT +116.7, FF +152.6) | +22.8 ps (TT +110.6, FF +148.3) |
| Hold, func, SS / TT / FF | ≥ 0 | +30.2 / +18.3 / +9.4 ps | +26.6 / +16.6 / +9.1 ps | +26.8 / +18.6 / +12.2 ps | +29.2 / +21.8 / +12.1 ps | +37.2 / +22.6 / +12.2 ps |
| Hold, shift, SS / TT / FF | ≥ 0 | +30.2 / +18.3 / +9.4 ps | +26.6 / +17.8 / +8.9 ps | +23.0 / +16.9 / +11.8 ps | +25.7 / +20.1 / +12.1 ps | +37.2 / +22.6 / +12.2 ps |
| Clocks per output at the widest span (bench) | ≤ 16 | 16 | 16 | 16 | 16 | 16 |
| Input samples per clock (bench) | ≥ 8 | 8 | 8 | 8 | 8 | 8 |
| Integrator and MAC accumulator loops in one cycle, setup at SS (own path check) | ≥ 0 | 43.7 / 95.5 ps | 41.7 / 60.7 ps | 65.8 / 91.2 ps | 28.1 / 53.4 ps | 47.3 / 93.2 ps |
| Die area | ≤ 23,300 um² (block and grades); ≤ 24,800 and ≤ 24,300 um² (derivatives' goal and bound) | 23,233 um² (120.85 x 192.24 um) | 23,233 um² (120.85 x 192.24 um) | 23,233 um² (120.85 x 192.24 um) | 24,765 um² (124.79 x 198.45 um) | 24,122 um² (123.23 x 195.75 um) |
| Placed cells (with taps and spares, no fill or macros) | about 50,000 | 46,160 | 49,120 | 48,903 | 53,158 | 54,038 |
| Starting utilization | 52% | 52.2 % | 52.5 % | 52.4 % | 52.0 % | 51.7 % |
| SLVT share of cells | ≤ 32% | 12.6 % | 12.9 % | 14.4 % | 11.7 % | 13.8 % |
| Hold-buffer area | < 8% of cell area | 2.9 % (2402 cells) | 4.2 % (3644 cells) | 4.2 % (3688 cells) | 3.1 % (2962 cells) | 4.2 % (3905 cells) |
| Insertion core / ctl / acq, SS | ≤ 350 / 420 / 350 ps | 305.7 / 300.5 / 159.1 ps | 326.2 / 321.0 / 161.2 ps | 309.6 / 318.1 / 159.0 ps | 309.6 / 305.5 / 168.1 ps | 314.1 / 310.8 / 162.2 ps |
| scan_clk insertion, core / ctl / acq branch, SS | ≤ 350 ps | 314.8 / 290.7 / 227.7 ps | 336.7 / 274.8 / 188.6 ps | 317.5 / 287.9 / 244.6 ps | 320.1 / 316.1 / 196.5 ps | 324.4 / 264.4 / 188.9 ps |
| Skew within each group, SS | ≤ 80 ps | at most 27.4 ps | at most 26.9 ps | at most 22.4 ps | at most 21.5 ps | at most 21.6 ps |
| Group offsets against the schedule, SS | within 20 ps of intent | core to ctl 5.2 ps; tables -43.7 / -43.5 / -41.4 ps | core to ctl -0.3 ps; tables -41.7 / -42.0 / -40.8 ps | core to ctl 7.9 ps; tables -28.1 / -27.4 / -25.3 ps | core to ctl -0.7 ps; tables -28.4 / -28.6 / -27.5 ps | core to ctl 2.4 ps; tables -45.1 / -41.8 / -40.5 / -35.9 ps |
| Static IR drop, fed from the chip's bumps | ≤ 3% per rail | 1.55% VDD, 1.69% VSS | 1.61% VDD, 1.74% VSS | 0.95% VDD, 1.01% VSS | 1.19% VDD, 1.19% VSS | 0.97% VDD, 1.02% VSS |
| Power on the workload, typical corner (an estimate: macro models) | goals: none, none, ≤ 60.0, ≤ 55.0, ≤ 50.0 mW | 69.59 mW | 72.70 mW | 47.57 mW | 48.15 mW | 48.18 mW |
| DRC beyond a stock block, router violations, LVS | 0 | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Equivalence of the final netlist with the synthesized one | proved | proved | proved | proved | proved | proved |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Coverage of lines and branches | 90% | 99.8% / 98.4% | 99.8% / 98.5% | 99.8% / 98.5% | 99.8% / 98.5% | 99.8% / 98.5% |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 |
| Mutant survivors (sign-off's numbering) | listed | 8, 15, 16, 92, 104 | 8, 15, 16, 104 | 8, 12, 16, 17, 104 | 8, 12, 15, 16, 105 | 8, 13, 16, 17, 105 |
| rtl compare points on random runs, not proved | listed | 826 of 24339 | 826 of 24348 | 826 of 24357 | 970 of 25737 | 970 of 26029 |
| Reset assertion settling at SS, core / ctl / acq (own check) | core at least the level's floor (Alkes-DDC clocking, section Resets and crossings) | 306.2 / 831.8 / 761.9 ps (floor 246.2 ps) | 202.7 / 766.0 / 750.2 ps (floor 151.2 ps) | 289.1 / 811.6 / 720.2 ps (floor 203.6 ps) | 236.0 / 837.0 / 779.0 ps (floor 173.2 ps) | 223.8 / 879.8 / 728.8 ps (floor 166.0 ps) |
| Scan shift through every chain (own check) | all 16 | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass |
| Control outputs after reset, four-state simulation (own check) | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown |
| Timing model port arcs against the port budgets, SS / TT / FF (own check) | all within | 4,440 of 4,440 | 4,440 of 4,440 at the grade's budgets | 4,440 of 4,440 at the grade's budgets | 4,440 of 4,440 | 4,440 of 4,440 |
| Drop count unit bench (own check) | passes | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact | 19 reads, 318 drops, exact |
| Clip unit bench (own check) | passes | no clip in this level | 44 reads, 19 clipping outputs | 44 reads, 19 clipping outputs | 44 reads, 19 clipping outputs (bench built at three units) | 44 reads, 19 clipping outputs |
| Pins and size against release 1.0's LEF (own check) | equal | 391 of 391 pins, 0 differences | through the frozen check against the 1.2 GHz layout | through the frozen check against the 1.2 GHz layout | release 1.0's ports on an outline of its own (frozen check) | release 1.0's ports on an outline of its own (frozen check) |
| Router markers at block shapes against the kit's SRAM views and the copies (own check) | none | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| Spare cells: share of the cells, reach of each kind (own check) | about 1%; every core point within 25 um | no spares in this level | 0.96% (468 and 104 tie cells); within 22.3 um | 0.97% (468 and 104 tie cells); within 22.4 um | 0.99% (522 and 116 tie cells); within 21.4 um | 1.05% (558 and 124 tie cells); within 22.6 um |
| Macro clock gates: enabled edges missed, disabled edges passed, twelve runs and the scan_en run on RTL and final netlist (own check) | 0, 0 | no gates in this level | no gates in this level | 0, 0 at each of the nine gates | 0, 0 at each of the nine gates | 0, 0 at each of the thirteen gates |

## What is closed and what is open

The RTL of release 1.0 is frozen at commit cb48b81, and `rtl/` and `tb/` stay as
they were released. Every later change to the RTL, the reference model and the
testbench is a patch set in `eco/`, applied in order to a copy (release 1.1's
`eco/`, then `eco/release-1.7`, `eco/release-1.3`, `eco/release-1.4`,
`eco/release-1.5` and `eco/release-1.6` for the levels that have them).

Closed for release 1.7:

- The mend at every level (`eco/release-1.7`, Alkes-DDC design review TR-1 and TR-2,
  Alkes-DDC clocking, section Resets and crossings). A grant of the band filter's
  table channel and of the LO table needs the loader's live request, a table write
  is acknowledged at the edge that stores it, and the acknowledges have no reset
  and hold until the loader drops its request. The reset stays out of the grant
  logic.
- The two table sequences in the runs `ctl_reset` and `core_reset` of the
  testbench, on the sources of every level at both clock periods and at gate level
  in each sign-off. Without the mend they find 33 entries zeroed that no access
  addressed (17 at three MAC units) and 6 writes answered SLVERR but made; with it
  none (`make check-reset-tests-fault` requires the failures on the unmended sources).
- Every level laid out again and signed off with `--record`: the 1.2 GHz block
  (e17, 29 checks), the 1.25 GHz grade (e17g, 30), the low-power revision (e17lp,
  30), the three-MAC derivative (e17m3, 30) and the register-file derivative (e17rf,
  30) each end SIGNOFF PASS. Every own check passes on the five layouts (runs
  e17own, e17gown, e17lpown, e17m3own and e17rfown).
- The core reset's assertion settles at SS in at least each level's floor, the
  settling of its previous release (for the three-MAC derivative the higher figure
  of its first release 1.7 layout): 306.2 ps against 246.2 ps on
  the 1.2 GHz block, 202.7 against 151.2 on the grade, 289.1 against 203.6 on the
  low-power revision, 236.0 against 173.2 on the three-MAC and 223.8 against 166.0
  on the register-file derivative (Alkes-DDC clocking, section Release 1.7). The
  layout steps aim the paths from each reset synchronizer's `rst_hold` at the floor
  and a 20 ps guard, a maximum delay that only the layout steps read, and `make
  check-paths` fails under the floor (`make check-paths-fault` has a case).
- The 1.2 GHz block keeps release 1.0's 391 pins and size exactly (`make
  check-pins`), and the other levels' frozen checks take their ports, pins, pin
  order and outline from its layout.
- Every level reads run-time copies of the register file's, the 256x32's and the
  128x64's views, with the M4 supply stripes moved clear of the pins, and routes a
  second detailed pass with keep-outs at the kit's stripe ends. Every level has 0
  markers at block shapes with either view (`make check-kit-views`).
- The register-file derivative's power, IR drop and power goal, with the limits as
  now locked, which name only its own macros: 48.18 mW against the goal of 50.0
  mW, and 0.97% / 1.02% drop on VDD / VSS (run e17rf), from the sign-off's own
  checks. `signoff/pending` is empty.
- The landing checks take every level through global placement with the flow's
  checks in both modes, the floorplan and scan check, equivalence of the placed
  netlist and the sign-off's early check, five levels side by side
  (`scripts/ci.sh`). Run `ci11` at commit 14ff8f6, from a fresh clone with an empty
  HOME, beside one sign-off run, passed 26 of 26 steps in 583 s.
- Release 1.6's sources beside release 1.5's, both with the mend, are equal at every
  output and every band-table access through the twelve runs (`make
  release-lockstep`, 908,693 edges, 10,295 writes and 235,887 reads), and the
  mutant survivors of both derivatives differ at no port that the specification
  fixes (`make mutant-lockstep`, with and without GRADE=mac3rf).
- The interface and the specification state the clip edge at a core reset, the acq
  reset's stream edge, the edges of CORE_RESET and SWAP_COUNT, misaligned addresses
  and bits outside the fields, the staging registers, the ctl reset of the register
  port, a pending retune at a core reset, a swap with the write that clears ENABLE,
  the FIFO's words at the end of a run, E0 when both rules apply, the read data of a
  table access in a core reset, the stream's latency, and the E registers of a run.

Open or listed for release 1.7:

- At the first stage of the FIFO's read pointer synchronizer, the hold delay that
  the shift-mode crossing from the acq branch of scan_clk needs still stands
  between the gate that merges the core reset and the stage's data input (seven
  buffers, 238 ps at SS, on the grade), so the reset passes it. The flow's aim
  bounds it, and every level keeps its floor, but a repair of that crossing ahead of
  the gate, which would give the reset that time back, is not made.
- CONFIG and REVISION read as in each level's previous release, so software cannot
  tell release 1.7 from the release before it by a register.
- The 1.25 GHz levels start at 52.5% (grade) and 52.4% (low-power revision)
  utilization, over the specification's 52%, because synthesis at 800 ps adds cells
  on release 1.0's fixed outline, as in releases 1.2 and 1.4. The register-file derivative's core is 2242 sites, two more
  than the outline rule's round-up, for the register files' pin access.
- The ECO stages of releases 1.1 and 1.3, their reference netlists and their
  sign-off configurations (`signoff/alkes_ddc_eco.toml`,
  `signoff/alkes_ddc_1g25_eco.toml`) stay in the tree, outside the build and the
  landing checks. They run at commit 5e1ba66.
- The SRAM and register file models are typical-only, so power, drop and the macro
  paths are estimates. DRC was judged on the sign-off's default sample of 52 of the
  260 windows of each layout, and the rules that stock blocks also break are not
  judged. Between 826 and 970 compare points a level against the RTL (multiplier
  products) rest on random runs of 20,000 cycles rather than a proof, and the
  equivalence holds with scan_en and scan_mode at 0. The lockstep and mutant runs
  are simulations with the bench's default seed, not proofs.
- The sign-off adds the specification's 3 mW for each SRAM macro to the power that
  its Liberty view already gives, so the macros count for most of each level's power
  (53.25 of the 69.59 mW on the 1.2 GHz block), and the drop is read at about twice
  the macro power that the specification takes. The static drop assumes the bump
  lattice of the floorplan document, which the integration notes ask the chip to
  meet.
- Mutant survivors remain under the bars at every level, in the sign-off's
  numbering 8, 15, 16, 92 and 104 on the 1.2 GHz block, 8, 15, 16 and 104 on the
  grade, 8, 12, 16, 17 and 104 on the low-power revision, and 8, 12, 15, 16 and 105
  and 8, 13, 16, 17 and 105 on the derivatives. They are the slot constant of the
  NCO read, the NCO angle load in reset, the band-select first tag's reset, a macro
  clock gate held open (caught by the macro gate check), the LO table snoop's write
  flag and, on the 1.2 GHz block, whose bench lacks release 1.3's clip tests, the
  sequencer's output enable (run record Mutant survivors, section Release 1.7).
- The macro enables are not held low in scan mode (Alkes-DDC interface, section
  Scan mode).
- A chip step that runs a DRC deck on a GDS merged with the kit's SRAM views will see
  M4.S.2 markers inside the macros, between a pin and a stripe of the kit's view
  (Alkes-DDC integration notes, section SRAM views).
- The timing model check reads each arc at one transition and one load against the
  mean clock arrival, and the models leave out the exceptions that name inner pins.
  The reset assertion has one resolving register, and its settling time is judged
  with an assumed time constant, since the kit gives none.

The coarse LO lies on an 18.75 MHz grid, so at R = 16 and above some window
centres cannot pass the comb and the integrator-comb. The reachable offset for
each R is derived in the document Reachable window offset, and the driver picks
the nearest coarse LO.

## Earlier releases

Each earlier release rebuilds at its own commit with `make signoff`, and run
`release16` at commit b4958e3 rebuilt releases 1.0 to 1.6 bit for bit. Releases 1.0
to 1.6 have the two table faults that release 1.7 mends. Their run records are in
`runs/`.

| Release | Level | Change | Commit | Sign-off at its commit |
|---|---|---|---|---|
| 1.0 | alkes_ddc | two MAC units at 1.2 GHz | 7cd12b4 | SIGNOFF PASS, also under the release bars (release10, release10r) |
| 1.1 | alkes_ddc | STATUS.DROP_COUNT, a functional ECO on release 1.0's routed database | 9372ae3 | SIGNOFF PASS, also under the release bars (release11s, release11sr) |
| 1.2 | alkes_ddc_1g25 | release 1.1 at 1.25 GHz on release 1.0's outline, with spare cells | db089d6 | SIGNOFF PASS, also under the release bars (release12, release12r) |
| 1.3 | alkes_ddc_1g25 | STATUS.CLIP and CONFIG.REVISION, a metal-only change on release 1.2's layout | d41e17f | SIGNOFF PASS, also under the release bars (release13, release13r) |
| 1.4 | alkes_ddc_1g25_lp | a clock gate at every SRAM macro clock pin | 32f7c6b | SIGNOFF PASS, also under the release bars (release14, release14r) |
| 1.5 | alkes_ddc_mac3 | three MAC units on an outline of its own | 0d7ac06 | SIGNOFF PASS, also under the release bars (release15, release15r) |
| 1.6 | alkes_ddc_mac3rf | the band tables on the two-port register file | b4958e3 | SIGNOFF OPEN on power, IR drop and the power goal, whose limits then named a macro that the level lacks (release16) |
| 1.7, first layouts | all five levels | the table channel mend, laid out without the reset settling floors | 75736a6 | SIGNOFF PASS, also under the release bars (release17, release17r); the core reset's settling at SS is under the floor on four levels (158.1, 61.8, 129.5 and 156.3 ps on the 1.2 GHz block, the grade, the low-power revision and the register-file derivative) |

## Using it

```
make test        # landing checks: the bench on every level's sources, coverage and mutants on the register-file derivative's, the clip bench, and for every level the flow through global placement with its checks, the floorplan and scan check, equivalence of the placed netlist and the early sign-off
make final views own-checks # the block at 1.2 GHz: layout to GDS in build/flow, the hand-off views (LEF, func and shift models at SS, TT and FF, netlist, SPEF, SDC of both modes), the own checks
make GRADE=1g25 final views own-checks # the 1.25 GHz grade in build/grade_1g25
make GRADE=1g25lp final views own-checks # its low-power revision in build/grade_1g25lp
make GRADE=mac3 final views own-checks # the three-MAC derivative in build/grade_mac3
make GRADE=mac3rf final views own-checks # the register-file derivative in build/grade_mac3rf
make [GRADE=...] refresh-views # copy a level's LEF and timing models into views/release-1.7/LEVEL/
make [GRADE=...] clock-trial # the clock-tree trial of a level with gated macro clocks
make check-reset-tests-fault # the two table sequences must fail on the sources without the mend
make release-lockstep # the register-file derivative's sources beside the three-MAC derivative's through the twelve runs, every output and table access
make [GRADE=mac3rf] mutant-lockstep # the mutant survivors beside the unchanged derivative through the twelve runs
make power-breakdown POWER_RUN=FOLDER [POWER_COMPARE=FOLDER] # power by class, unit, macro pin and clock tree from sign-off runs
make signoff     # every level to GDS, the sign-off command and the own checks of each
```

`make signoff` builds the source trees and the 1.2 GHz block's layout first, whose
pins the other levels keep, and then runs the five levels in chains, two at a time
(SIGNOFF_JOBS): each level's layout and views, its sign-off configuration
(`signoff/alkes_ddc.toml`, `signoff/alkes_ddc_1g25.toml`,
`signoff/alkes_ddc_1g25_lp.toml`, `signoff/alkes_ddc_mac3.toml`,
`signoff/alkes_ddc_mac3rf.toml`) and its own checks. It fails if any step did. Each
layout keeps its thread count, so it comes out the same.

The project needs the `signoff` command (the sign-off), the ASAP7 kit of the flow
scripts, and the synthesis, layout, simulation and equivalence tools named in
`tools/`, whose README gives their versions and the step each one runs. `build/`
is where everything is built; it is not part of the repository.

The hand-off LEF and the six timing models of release 1.7 are committed in
`views/release-1.7/LEVEL/`, and each sign-off configuration holds its level's copies
to each rebuild. The views of earlier releases stay in `views/` (release 1.0) and
`views/release-1.1/` to `views/release-1.6/`. The GDS, netlists and SPEF are built,
never committed. The integration notes say what each release changes for the chip.

The documents are in `doc/`: the specification, the interface (ports, registers,
collisions and resets), the band filter, the floorplan, clocking and the skew
schedule, power, integration notes, the design review and the reachable offset.
