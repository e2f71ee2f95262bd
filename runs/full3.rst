Third full sign-off run (full3)
===============================

Run full3 is the whole sign-off command on the layout of run flow7, which is the
flow of commit efb7af3 (MAC_UNITS = 2) with the M8 grid of run record grid and the
static drop fed from the chip's bumps. It was run with ``--record`` and wrote the
figure record ``runs/signoff.csv``.

.. code-block:: none

   PASS  lock, placement, size, grid, structure, design, bench, coverage, equiv,
         macros, crossings, parasitics, electrical, slack, corners, lvs, routing,
         gatesim, rtl, power, drc, ir, constrained, clocks, exceptions, sdc, goals
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5787 % (at most 3), 11.1 mV at clkbuf_leaf_6_sram_core_clk (101.412, 1.35)
         drop/VSS 1.5994 % (at most 3), 11.2 mV at u_band_filter.u_taps_1.u_macro (111.412, 12.264)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alkes_ddc (not signed off): 27 passed; open: mutants; not applicable:
         frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - full3
   * - Setup slack, func, SS / TT / FF (ps)
     - +30.3 / +124.4 / +158.4
     - +32.5 / +129.7 / +163.3
   * - Hold slack, func, SS / TT / FF (ps)
     - +27.0 / +16.6 / +9.4
     - +30.4 / +18.4 / +8.8
   * - Hold slack, shift, SS / TT / FF (ps)
     - +27.0 / +16.6 / +9.4
     - +30.4 / +18.4 / +8.8
   * - Worst slew, SS (ns, limit 0.32)
     - 0.3144
     - 0.2265
   * - Static drop, VDD / VSS
     - 1.08% / 1.00%, fed along every M9 pin
     - 1.58% / 1.60%, fed from bumps
   * - Power on the workload, TT (mW)
     - 69.4
     - 69.5, of which the macros 53.3
   * - Cell area (um²)
     - 6,979.1
     - 6,938.7
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught, all modules / control
     - 25 of 30 / 18 of 20
     - 25 of 30 / 18 of 20

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, as the command draws them, and
17 rules that stock blocks also break were not judged (14 in full2). The three new
ones were read from the deck's markers: M8.S.6 (1,384 markers, 120 nm beside an M8
edge of 120 to 500 nm) and M8.S.8 (227, 1 um beside an M8 edge of 1 um or more) lie
between the new M8 straps and the M8 pads of the rail stacks or the strap of the
other net, which keep the LEF's spacing of 40 nm and 0.41 um; M4.S.4 (8) is a tip
spacing of signal wires. The grid therefore breaks two spacing rules of the kit's
deck that the sign-off does not judge. The
equivalence of the final netlist with the RTL holds with scan_en and scan_mode at
0, and 826 of 24,312 compare points rest on 20,000 random cycles rather than a
proof. The macros' power is Liberty's plus the specification's 3 mW each, so power
and drop are estimates. Survivors 15, 16 and 91 of the mutant draw were not proved
equivalent (see the run record of the mutant survivors).

The project's own checks on the same layout all passed: starting utilization
52.0%, SLVT share 9.6%, hold-buffer area 3.0% (2,501 cells), insertion, skew and
schedule offsets in both modes at SS and FF, the scan shift through all 16 chains,
the four-state run after reset, and the floorplan check.
