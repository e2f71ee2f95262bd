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
and eight SRAM macros.

![layout](runs/layout.png)

**Release 1.0 is commit 7cd12b4**, and it is signed off. Built from a clean checkout
with `make signoff` (run `release10`), it ends **SIGNOFF PASS** with every check
passing and nothing pending, and every one of the project's own checks passes. The
sign-off under the release bars, `signoff run --release` on the same build (run
`release10r`), also ends SIGNOFF PASS. The run record of release 1.0 is in `runs/`.

## Targets and results

Figures from run `release10` at commit 7cd12b4 (MAC_UNITS = 2): the sign-off
command and the project's own checks on the layout that `make signoff` rebuilt,
which is bit for bit that of run `flow8` (flow of commit eb322be). Run `full5` on
flow8 gave the same sign-off figures and wrote the figure record `runs/signoff.csv`,
which `release10` and `release10r` matched.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | ≥ 0 | +31.9 ps (TT +113.3, FF +153.1) | release10 |
| Hold, func, SS / TT / FF | ≥ 0 | +27.7 / +16.4 / +9.9 ps | release10 |
| Hold, shift, SS / TT / FF | ≥ 0 | +20.8 / +14.3 / +9.9 ps | release10 |
| Slew, capacitance, port buffers, clock slew | kit and specification limits | all met; worst slew 0.282 of 0.32 ns | release10 |
| Clocks per output at the widest span | ≤ 16 | 16 | release10 (bench) |
| Input samples per clock | ≥ 8 | 8 | release10 (bench) |
| Band pin to mixer product register | 5 cycles | 5 register stages | RTL, specification |
| Die area | ≤ 23,300 um² | 23,233 um² (120.85 x 192.24 um) | release10 |
| Placed cells (no fill or macros) | about 50,000 | 46,274 + 2,742 taps | release10 (flow8) |
| Starting utilization | 52% | 52.0% | own check, release10 |
| SLVT share of cells | ≤ 32% | 10.4% | own check, release10 |
| Hold-buffer area | < 8% of cell area | 3.6% (2,933 cells) | own check, release10 |
| Insertion core / ctl / acq, SS | ≤ 350 / 420 / 350 ps | 297.2 / 286.2 / 163.0 ps | own check, release10 |
| scan_clk insertion, core / ctl / acq branch, SS | ≤ 350 ps | 306.3 / 257.3 / 230.8 ps | own check, release10 |
| Skew within each group, SS | ≤ 80 ps | at most 24.3 ps | own check, release10 |
| Group offsets against the schedule, SS | within 20 ps of intent | core to ctl −5.3 ps; tables −43.5 / −43.3 / −41.6 ps against −40 | own check, release10 |
| Static IR drop, fed from the chip's bumps | ≤ 3% per rail | 1.57% VDD, 1.69% VSS; at most 2.29% with the bumps moved 25 um | release10; gphaseA, gphaseB (flow8) |
| Power on the workload, typical corner | none | 69.4 mW (an estimate: macro models) | release10 |
| DRC beyond a stock block, router violations, LVS | 0 | 0, 0, clean | release10 |
| M8 spacing markers of the grid (M8.S.6, M8.S.8) | 0 | 0, 0 (1,384 and 227 before) | release10; g1 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | release10 |
| Coverage of lines and branches | 90% | 99.8% / 98.4% | release10 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | release10 |
| Scan shift through every chain | all 16 | 16 chains pass | own check, release10 |
| Control outputs after reset, four-state simulation | none unknown | none unknown | own check, release10 |
| Timing model port arcs against the port budgets, SS / TT / FF | all within | 4,440 of 4,440 | own check, release10 |
| Reset assertion settling at SS, core / ctl / acq | judged in the clocking document | 267.1 / 960.4 / 741.3 ps | own check, release10 |

The block is one flat level, so there is no flat timing across a hierarchy to run.
The worst setup path of each group of paths and the worst hold path are given in the
run record of `full5`, whose own checks ran on the same layout.

## What is closed and what is open

The RTL is frozen at commit cb48b81. After it, an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and coverage runs in the
landing checks. No RTL change has been made since.

Closed: the specification and interface, the reference model and the testbench
(twelve runs, all passing), the RTL at full size, constraints for both modes, the
flow from synthesis to GDS with scan chains, clock gates and the skew schedule
(early macro clock of −40 ps), a supply grid with no M8 spacing markers, the hand-off
views (LEF, timing models of both modes at SS, TT and FF held to the port budgets,
netlist, SPEF, constraints of both modes), and every sign-off check.

Open: nothing in the sign-off. Mutant survivors 8, 15 and 16 (all modules) and 91 and
103 (control) remain under the bars, as described in the run record of the mutant
survivors.

What the checks leave out: the DRC deck ran on 52 of the die's 260 windows, and the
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
make test        # landing checks: function, flow through placement, equivalence, early sign-off, floorplan
make final views # layout to GDS, and the hand-off views (LEF, func and shift models at SS, TT and FF, netlist, SPEF, SDC of both modes)
make refresh-views # copy the LEF and the timing models into views/ after a layout change
make signoff     # rebuild to GDS, the sign-off command, then the project's own checks (model, paths, targets, scan, ...)
```

The project needs the `signoff` command (the sign-off), the ASAP7 kit of the flow
scripts, and the synthesis, layout, simulation and equivalence tools named in
`tools/`, whose README gives their versions and the step each one runs. `build/`
is where everything is built; it is not part of the repository.

The hand-off LEF and the six timing models are committed in `views/`, generated by
`make views` and copied by `make refresh-views`; the sign-off holds them to each
rebuild. The GDS, netlists and SPEF are built, never committed.

The documents are in `doc/`: the specification, the interface (ports, registers,
collisions and resets), the band filter, the floorplan, clocking and the skew
schedule, integration notes, the design review and the reachable offset.
