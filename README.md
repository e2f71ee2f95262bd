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

The block is **not signed off**. The layout meets setup at every corner and hold
in the functional mode, and the open items are listed below and in
`signoff/pending`.

## Targets and results

Figures from the first full sign-off run `full1` (layout of commit 53bb46d,
configuration of commit 8937df4), the function run `function1` (commit 79cf2f2)
and the project's own target check on the same layout. The run records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | ≥ 0 | +26.6 ps (TT +131.9, FF +168.2) | full1 |
| Hold, func, SS / FF | ≥ 0 | +25.5 / +10.8 ps | full1 |
| Hold, shift, SS / FF | ≥ 0 | **−45.6 / −30.6 ps** | full1 |
| Clocks per output at the widest span | ≤ 16 | 16 | function1 |
| Input samples per clock | ≥ 8 | 8 | function1 |
| Band pin to mixer product register | ≤ 5 cycles | 5 register stages | RTL, specification |
| Placed cells (no taps, fill or macros) | about 50,000 with taps | 47,924 (+2,742 taps) | full1 |
| Starting utilization | 52% | 52.0% | own check on full1's layout |
| SLVT share of cells | ≤ 32% | 10.6% | own check |
| Hold-buffer area | < 8% of cell area | 5.7% | own check |
| Insertion delay core / ctl / acq, SS | ≤ 350 / 420 / 350 ps | 319.9 / 232.2 / 172.3 ps | own check |
| Skew within each register group, SS | ≤ 80 ps | 44.4 / 12.4 / 16.0 ps | own check |
| Group offsets against the schedule, SS | within 20 ps of intent | **core to ctl −40.3 ps; macro groups +10 to +33 ps against −40** | own check |
| scan_clk insertion, shift | ≤ 350 ps | **362.8 ps** | own check |
| Static IR drop per rail | ≤ 3% | not measured (power did not run) | full1 |
| Router violations | 0 | 0 | full1 |
| DRC beyond a stock block | 0 | **2,616 (V6 spacing in the grid)** | full1 |
| Mutants caught | 26 of 30, 14 of 20 in control | **25 of 30**, control passed | function1 |
| Coverage of lines and branches | 90% | passed | function1 |

## What is closed and what is open

The RTL is frozen at commit cb48b81. After it, an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and coverage runs in the
landing checks.

Closed: the specification and interface, the reference model and the testbench
(eleven runs, all passing), the RTL at full size, constraints for both modes, the
flow from synthesis to GDS with scan chains and clock gates, equivalence of the
placed and final netlists with the RTL, routing with no violation, LVS, clocks,
constraint and exception checks.

Open, each with its figure in `signoff/pending`: hold in shift mode, port buffers
and one slew, V6 spacing in the power grid, the skew schedule (the early macro
offset is not built yet, and the core-to-ctl offset is 40 ps at SS), scan_clk
insertion in shift mode, power and IR drop (they run on the workload, which had a
bench fault in full1), gate-level simulation (same cause), one mutant short of the
bar, and the figure record (`runs/signoff.csv`).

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
