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

The block is **not signed off**. The whole sign-off run `full3` ends SIGNOFF OPEN:
every check passes except the mutant bar, where the testbench caught 25 of 30
mutants and 26 are needed. The testbench has since gained a scan run and a timed
check of the FIFO clear, and run `m1` (design, bench, coverage and mutants only)
catches 27 of 30. A whole sign-off run on this testbench has not been made yet.

## Targets and results

Figures from the sign-off run `full3` on the layout of run `flow7` (commit efb7af3,
MAC_UNITS = 2), and from the project's own target, scan and four-state checks on
the same layout. The run records are in `runs/`, and `runs/signoff.csv` holds the
figure record that `full3` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | ≥ 0 | +32.5 ps (TT +129.7, FF +163.3) | full3 |
| Hold, func and shift, SS / TT / FF | ≥ 0 | +30.4 / +18.4 / +8.8 ps | full3 |
| Slew, capacitance, port buffers, clock slew | kit and specification limits | all met; worst slew 0.227 of 0.32 ns | full3 |
| Clocks per output at the widest span | ≤ 16 | 16 | full3 (bench) |
| Input samples per clock | ≥ 8 | 8 | full3 (bench) |
| Band pin to mixer product register | 5 cycles | 5 register stages | RTL, specification |
| Placed cells (no fill or macros) | about 50,000 | 45,920 + 2,742 taps = 48,662 | flow7 |
| Starting utilization | 52% | 52.0% | own check, flow7 |
| SLVT share of cells | ≤ 32% | 9.6% | own check, flow7 |
| Hold-buffer area | < 8% of cell area | 3.0% (2,501 cells) | own check, flow7 |
| Insertion core / ctl / acq, SS | ≤ 350 / 420 / 350 ps | 301.3 / 291.5 / 162.5 ps | own check, flow7 |
| scan_clk insertion, core / ctl / acq branch, SS | ≤ 350 ps | 310.6 / 281.9 / 229.0 ps | own check, flow7 |
| Skew within each group, SS | ≤ 80 ps | at most 23.9 ps | own check, flow7 |
| Group offsets against the schedule, SS | within 20 ps of intent | core to ctl −3.6 ps; tables −45.7 / −45.7 / −43.8 ps against −40 | own check, flow7 |
| Static IR drop, fed from the chip's bumps | ≤ 3% per rail | 1.58% VDD, 1.60% VSS; at most 2.16% with the bumps moved 25 um | full3; phaseA, phaseB |
| Power on the workload, typical corner | none | 69.5 mW (an estimate: macro models) | full3 |
| DRC beyond a stock block, router violations, LVS | 0 | 0, 0, clean | full3 |
| Gate-level runs, synthesized and final netlists | all pass | 22 of 22 | full3 |
| Coverage of lines and branches | 90% | 99.8% / 98.4% | full3 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (full3: **25 of 30**) | m1 |
| Scan shift through every chain | all 16 | 16 chains pass | own check, flow7 |
| Control outputs after reset, four-state simulation | none unknown | none unknown | own check, commit 83bfa4d |

The block is one flat level, so there is no flat timing across a hierarchy to run.

`make signoff` from a clean checkout of commit cdcb885 (run `release1`) rebuilt
the layout to GDS and its views, gave SIGNOFF OPEN with the same figures as `full3`
(28 checks passed, the figure record among them, and the mutant bar open), and
passed every one of the project's own checks.

## What is closed and what is open

The RTL is frozen at commit cb48b81. After it, an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and coverage runs in the
landing checks. No RTL change has been made since.

Closed: the specification and interface, the reference model and the testbench
(twelve runs, all passing), the RTL at full size, constraints for both modes, the
flow from synthesis to GDS with scan chains, clock gates and the skew schedule
(early macro clock of −40 ps), and every sign-off check but one: timing in both modes
at SS, TT and FF, electrical limits, clocks, constraints and exceptions, crossings,
equivalence, gate-level simulation, power, static drop from the chip's bumps,
routing, DRC, LVS and the goals.

Open: a whole sign-off run on the current testbench. The mutant bar, missed in
full3 with 25 of 30, is met in run m1 with 27 of 30, after the interface specified
the FIFO clear after an acq reset and scan mode's hold on every reset, and the bench
checked both. Survivor 8 changes only behaviour that the interface leaves free, and
15 and 16 showed no difference at the ports but were not proved equivalent (see the
run record of the mutant survivors).

What the checks leave out: the DRC deck ran on 52 of the die's 260 windows, and the
rules that stock blocks also break are not judged. Among those, the M8 straps of the
grid add markers of two M8 spacing rules of the kit's deck (M8.S.6, 1,384, and
M8.S.8, 227, in the windows read in full3): the straps keep the spacing of the LEF's
rules (0.04 um beside a strap under 0.5 um wide), while the deck asks 1 um beside an
M8 edge of 1 um or longer. This is listed as a weakness of the grid; it is not
judged by the sign-off and was not resolved. The final netlist is proved equal
to the RTL with scan_en and scan_mode at 0, and 826 of 24,312 compare points rest on
random simulation. The SRAM models have a typical view only, so power, drop and the
macros' hold margins are estimates. The sign-off adds the specification's 3 mW for
each SRAM macro to the power that its Liberty view already gives (29.3 mW for the
eight), so the macros count for 53.3 of the 69.5 mW and the drop is read at about
twice the macro power that the specification takes. The static drop assumes the bump lattice of the
floorplan document, which the integration notes ask the chip to meet.

The coarse LO lies on an 18.75 MHz grid, so at R = 16 and above some window
centres cannot pass the comb and the integrator-comb. The reachable offset for
each R is derived in the document Reachable window offset, and the driver picks
the nearest coarse LO.

## Using it

```
make test        # landing checks: function, flow through placement, equivalence, early sign-off, floorplan
make final views # layout to GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC)
make signoff     # rebuild to GDS, the sign-off command, then the project's own checks
```

The project needs the `signoff` command (the sign-off), the ASAP7 kit of the flow
scripts, and the synthesis, layout, simulation and equivalence tools named in
`tools/`, whose README gives their versions and the step each one runs. `build/`
is where everything is built; it is not part of the repository.

The documents are in `doc/`: the specification, the interface (ports, registers,
collisions and resets), the band filter, the floorplan, clocking and the skew
schedule, integration notes, the design review and the reachable offset.
