Alkes-DDC power
===============

At 1.25 GHz the block draws 72.6 mW on the sign-off's workload at the typical
corner, and 55.4 mW of it is counted in the eight SRAM macros. The macro Liberty
views charge a fixed energy on every transition of a macro clock pin, whether or not
the macro is enabled, and the macros are enabled in only a small share of their
clock edges. Gating each macro clock pin with the macro's own enable is therefore
the measure that counts, and the standard cells, at 17.2 mW in all, offer little.

Measurement
-----------

The sign-off's power check reads the routed layout at the typical corner in mode
func, with that corner's parasitics and the activity of a gate-level run of the
workload test (Testbench runs, section Runs). The run lasts 10.28 us. It loads the
registers and tables first and then sets CONTROL.ENABLE, after which the data path
runs at R = 8 with random data in every lane and TREADY held high. The activity
comes from a run without cell delays, so glitch power is left out.

The SRAM views are typical-only. Each gives 1.345 pJ per transition of a clock pin,
0.013 pJ per transition of a signal pin and 128.9 uW of leakage, so every macro
figure below is an estimate. The sign-off adds the specification's 3 mW for each
SRAM macro, 3.125 mW at 1.25 GHz in the grade's limits, at any activity. This fixed
adder is part of the sign-off's macro figure but not of its instance report.

``scripts/power_breakdown.py`` reads one sign-off output folder and writes the tables
below:

.. code-block:: none

   make power-breakdown POWER_RUN=FOLDER [POWER_OUT=FILE] [POWER_FORMAT=plain]

It reads ``report.json``, the instance report ``power/instances.tsv`` (power of every
leaf instance), ``power/clocks.log`` (the sign-off's clock and sequential groups),
the macro views ``power/macro*.lib`` and the activity ``activity/activity.tcl``
(toggle rate and static probability of every pin). A missing file, a missing figure
or a line that it cannot read stops it with an error. The instance report must agree
with the sign-off's internal, switching and leakage figures, and with its clock,
register and combinational groups, within 0.001 mW. The fixed adder is the total
less those three figures, and it must equal both the macro figure less the macros'
own power and the limits' ``macro_mw`` summed over the macros.
``make check-power-breakdown-fault`` shows the script refusing a mangled line of the
instance report and of the activity, a folder without activity and a report without
a figure.

The tables are built as follows.

* By unit, an instance goes to the first level of its name. Synthesis flattens the
  logic and names most combinational cells by a bare number (``_46823_``), so their
  unit cannot be told from the name. They form a row of their own, and the units'
  rows hold their registers, clock gates, macros and the few cells that kept a
  hierarchical name. Of the other top-level cells, clock tree cells are those of the
  sign-off's clock group, hold buffers are named ``holdN``, timing repair cells
  ``rebufferN``, ``remapN`` and ``splitN``, port and electrical repair buffers
  ``inputN``, ``outputN``, ``load_slewN`` and ``wireN``, and spare cells ``spare_*``.
  Fill, tap and decap cells are found by cell name. The rest (scan port buffers and
  the scan output gates) are the top-level cells.
* A macro clock pin's power is its toggle rate times the mean of its Liberty rise
  and fall energy. The FIFO's register file has two clock pins, ``wclk`` on core_clk
  and ``rclk`` on acq_clk, and its internal power is split between them this way.
  What is left of a macro's internal power belongs to its other pins.
* The clock network is the sign-off's clock group. Clock gates are found by cell
  (``ICG*``), and buffers are sorted by name (``delay``, ``sram`` or ``macro``,
  ``leaf``). Each cell goes to the clock whose rate its fastest pin toggles at, and a
  cell slower than every clock sits behind a clock gate.
* A register is free-running when its clock pin toggles at the rate of a clock port.
* A macro's enable duty is the static probability of its enable pin over the run:
  ``ce_in`` for the SRAMs, ``wen_in`` for the register file's write port and
  ``ren_in`` for its read port, all active high. In a run without delays every
  enable changes just after an edge of its clock, so its share of time is its share
  of edges. The gated power of a pin is its power if it toggled only on enabled
  edges, and the saving is the difference.

The 1.25 GHz grade on the workload
----------------------------------

The figures are those of layout g3 (release 1.2) in run release13, the sign-off of
the release build at commit d41e17f.

.. list-table:: Runs
   :header-rows: 1

   * - Item
     - g3, release13 (d41e17f)
   * - level
     - alkes_ddc_1g25
   * - verdict
     - PASS
   * - workload window (ns)
     - 10276.4
   * - power (mW)
     - 72.56

.. list-table:: Power by type (sign-off figures)
   :header-rows: 1

   * - Type
     - mW
     - share (%)
   * - internal
     - 40.308
     - 55.5
   * - switching
     - 6.143
     - 8.5
   * - leakage
     - 1.113
     - 1.5
   * - fixed macro adder
     - 25.000
     - 34.5
   * - total
     - 72.563
     - 100.0

.. list-table:: Power by group (sign-off figures)
   :header-rows: 1

   * - Group
     - mW
     - share (%)
   * - clock network
     - 3.720
     - 5.1
   * - registers
     - 8.299
     - 11.4
   * - combinational
     - 5.189
     - 7.2
   * - standard cells
     - 17.208
     - 23.7
   * - macros, Liberty views
     - 30.356
     - 41.8
   * - macros, fixed adder
     - 25.000
     - 34.5
   * - total
     - 72.563
     - 100.0

The standard cells take 17.2 mW (23.7%): the clock network 3.7 mW, the registers
8.3 mW and the combinational cells 5.2 mW. The macros take 55.4 mW (76.3%), of which
25.0 mW is the fixed adder and 29.1 mW their clock pins.

Units
~~~~~

.. list-table:: Power by unit (instance report)
   :header-rows: 1

   * - Unit or kind
     - instances
     - standard cells (mW)
     - macros (mW)
     - total (mW)
     - share (%)
   * - u_band_filter
     - 1954
     - 1.398
     - 17.524
     - 18.922
     - 26.1
   * - u_lo_table
     - 504
     - 1.021
     - 7.187
     - 8.208
     - 11.3
   * - u_out_fifo
     - 235
     - 0.130
     - 5.644
     - 5.774
     - 8.0
   * - u_mixer
     - 921
     - 1.790
     - 0.000
     - 1.790
     - 2.5
   * - u_comb4_0
     - 505
     - 0.957
     - 0.000
     - 0.957
     - 1.3
   * - u_comb4_1
     - 501
     - 0.946
     - 0.000
     - 0.946
     - 1.3
   * - u_cic_0
     - 1027
     - 0.659
     - 0.000
     - 0.659
     - 0.9
   * - u_cic_1
     - 1015
     - 0.655
     - 0.000
     - 0.655
     - 0.9
   * - u_input_capture
     - 247
     - 0.598
     - 0.000
     - 0.598
     - 0.8
   * - u_core_control
     - 74
     - 0.114
     - 0.000
     - 0.114
     - 0.2
   * - u_regfile
     - 331
     - 0.063
     - 0.000
     - 0.063
     - 0.1
   * - u_output_stage
     - 202
     - 0.047
     - 0.000
     - 0.047
     - 0.1
   * - u_axil_slave
     - 95
     - 0.019
     - 0.000
     - 0.019
     - 0.0
   * - u_table_loader
     - 267
     - 0.017
     - 0.000
     - 0.017
     - 0.0
   * - u_core_rst_sync
     - 5
     - 0.005
     - 0.000
     - 0.005
     - 0.0
   * - u_acq_clk_mux
     - 2
     - 0.004
     - 0.000
     - 0.004
     - 0.0
   * - u_core_clk_mux
     - 2
     - 0.003
     - 0.000
     - 0.003
     - 0.0
   * - u_acq_rst_sync
     - 4
     - 0.003
     - 0.000
     - 0.003
     - 0.0
   * - u_ctl_rst_sync
     - 4
     - 0.002
     - 0.000
     - 0.002
     - 0.0
   * - u_ctl_clk_mux
     - 2
     - 0.002
     - 0.000
     - 0.002
     - 0.0
   * - logic named by synthesis
     - 33666
     - 4.389
     - 0.000
     - 4.389
     - 6.0
   * - top-level cells
     - 33
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - clock tree
     - 548
     - 3.585
     - 0.000
     - 3.585
     - 4.9
   * - hold buffers
     - 3507
     - 0.321
     - 0.000
     - 0.321
     - 0.4
   * - timing repair cells
     - 2295
     - 0.386
     - 0.000
     - 0.386
     - 0.5
   * - port and electrical repair buffers
     - 518
     - 0.093
     - 0.000
     - 0.093
     - 0.1
   * - spare cells
     - 572
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fill, tap and decap
     - 71328
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fixed macro adder
     - -
     - -
     - 25.000
     - 25.000
     - 34.5
   * - total
     - 120364
     - 17.208
     - 55.356
     - 72.563
     - 100.0

The three units that hold macros take 32.9 mW, of which 30.4 mW is in their macros.
Of the standard cells with a unit name, the mixer takes the most (1.8 mW). The
logic named by synthesis, 33,666 cells from every unit, takes 4.4 mW.

Macros
~~~~~~

.. list-table:: Macro clock pins
   :header-rows: 1

   * - Pin
     - clock
     - edges (MHz)
     - energy (pJ)
     - internal (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_band_filter.u_history_1.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_band_filter.u_nco_table.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_band_filter.u_taps_0.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_band_filter.u_taps_1.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - acq_clk
     - 799.9
     - 1.345
     - 2.152
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - core_clk
     - 1250.0
     - 1.345
     - 3.362
   * - total
     - 
     - -
     - -
     - 29.052

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - cell
     - clock pins (mW)
     - other pins and outputs (mW)
     - leakage (mW)
     - total (mW)
   * - u_band_filter.u_history_0.u_macro
     - fakeram7_128x64
     - 3.362
     - 0.009
     - 0.129
     - 3.500
   * - u_band_filter.u_history_1.u_macro
     - fakeram7_128x64
     - 3.362
     - 0.008
     - 0.129
     - 3.499
   * - u_band_filter.u_nco_table.u_macro
     - fakeram7_256x32
     - 3.362
     - 0.004
     - 0.129
     - 3.495
   * - u_band_filter.u_taps_0.u_macro
     - fakeram7_128x64
     - 3.362
     - 0.021
     - 0.129
     - 3.513
   * - u_band_filter.u_taps_1.u_macro
     - fakeram7_128x64
     - 3.362
     - 0.025
     - 0.129
     - 3.516
   * - u_lo_table.u_lo_table_0.u_macro
     - fakeram7_64x256
     - 3.362
     - 0.000
     - 0.129
     - 3.491
   * - u_lo_table.u_lo_table_1.u_macro
     - fakeram7_64x256
     - 3.362
     - 0.205
     - 0.129
     - 3.696
   * - u_out_fifo.u_out_fifo_ram.u_macro
     - fakeregfile_128x64
     - 5.514
     - 0.001
     - 0.129
     - 5.644
   * - fixed macro adder
     - 
     - -
     - -
     - -
     - 25.000
   * - total
     - 
     - 29.052
     - 0.273
     - 1.031
     - 55.356

Each core_clk macro pin takes 3.36 mW, and the register file's read pin on acq_clk
2.15 mW, so the nine pins take 29.05 mW. The signal pins and output nets add
0.27 mW, most of it on the 256-bit read data of the active LO table.

Clock network
~~~~~~~~~~~~~

.. list-table:: Clock network by kind
   :header-rows: 1

   * - Kind
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - root and trunk buffers
     - 33
     - 0.177
     - 0.250
     - 0.000
     - 0.428
   * - leaf buffers
     - 483
     - 1.023
     - 1.818
     - 0.001
     - 2.843
   * - macro branch buffers
     - 16
     - 0.104
     - 0.184
     - 0.000
     - 0.288
   * - delay buffers
     - 16
     - 0.018
     - 0.009
     - 0.000
     - 0.027
   * - register clock gates
     - 60
     - 0.089
     - 0.034
     - 0.004
     - 0.126
   * - macro clock gates
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock muxes and other cells
     - 3
     - 0.004
     - 0.005
     - 0.000
     - 0.009
   * - total
     - 611
     - -
     - -
     - -
     - 3.720

.. list-table:: Clock network by clock
   :header-rows: 1

   * - Clock
     - cells
     - total (mW)
   * - core_clk
     - 319
     - 3.206
   * - ctl_clk
     - 55
     - 0.174
   * - acq_clk
     - 14
     - 0.075
   * - behind clock gates
     - 223
     - 0.265
   * - total
     - 611
     - 3.720

The core_clk tree takes 3.2 mW of the 3.7 mW, and its leaf level most of that
(2.8 mW in 483 leaf buffers). The 60 register clock gates take 0.13 mW, and the 223
cells behind them 0.27 mW.

Registers
~~~~~~~~~

.. list-table:: Registers by clock
   :header-rows: 1

   * - Clock
     - registers
     - mW
     - share of registers (%)
   * - core_clk, free-running, output changes on at least 1% of edges
     - 3023
     - 6.048
     - 72.9
   * - core_clk, free-running, output changes on under 1% of edges
     - 662
     - 0.984
     - 11.9
   * - ctl_clk, free-running, output changes on at least 1% of edges
     - 5
     - 0.005
     - 0.1
   * - ctl_clk, free-running, output changes on under 1% of edges
     - 77
     - 0.059
     - 0.7
   * - acq_clk, free-running, output changes on at least 1% of edges
     - 4
     - 0.004
     - 0.0
   * - acq_clk, free-running, output changes on under 1% of edges
     - 51
     - 0.048
     - 0.6
   * - gated clock
     - 3916
     - 1.151
     - 13.9
   * - no clock edges
     - 52
     - 0.000
     - 0.0
   * - total
     - 7790
     - 8.299
     - 100.0

.. list-table:: Free-running registers whose output changes on under 1% of edges, by unit
   :header-rows: 1

   * - Unit
     - registers
     - mW
   * - u_band_filter
     - 138
     - 0.207
   * - u_cic_0
     - 140
     - 0.204
   * - u_cic_1
     - 138
     - 0.203
   * - u_out_fifo
     - 99
     - 0.120
   * - u_core_control
     - 68
     - 0.103
   * - u_lo_table
     - 55
     - 0.082
   * - u_regfile
     - 67
     - 0.051
   * - u_output_stage
     - 18
     - 0.029
   * - u_comb4_0
     - 19
     - 0.028
   * - u_comb4_1
     - 16
     - 0.024
   * - u_mixer
     - 9
     - 0.013
   * - u_input_capture
     - 7
     - 0.010
   * - u_axil_slave
     - 6
     - 0.005
   * - u_core_rst_sync
     - 3
     - 0.005
   * - u_acq_rst_sync
     - 3
     - 0.003
   * - u_ctl_rst_sync
     - 3
     - 0.002
   * - u_table_loader
     - 1
     - 0.001
   * - total
     - 790
     - 1.091

The registers on free-running core_clk take 7.0 mW of the registers' 8.3 mW, and
those behind the clock gates 1.2 mW. The free-running registers whose output
changes on under 1% of edges take 1.1 mW. They are spread over every unit, and most
are control flags and the upper bits of the recursive integrators, which change
with the lower bits of the same word.

Macro enables
~~~~~~~~~~~~~

.. list-table:: Macro enables and clock gating
   :header-rows: 1

   * - Pin
     - enable
     - duty (%)
     - edges kept (%)
     - pin (mW)
     - gated (mW)
     - saving (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - ce_in
     - 18.4
     - 100.0
     - 3.362
     - 0.618
     - 2.744
   * - u_band_filter.u_history_1.u_macro.clk
     - ce_in
     - 18.4
     - 100.0
     - 3.362
     - 0.618
     - 2.744
   * - u_band_filter.u_nco_table.u_macro.clk
     - ce_in
     - 6.6
     - 100.0
     - 3.362
     - 0.224
     - 3.139
   * - u_band_filter.u_taps_0.u_macro.clk
     - ce_in
     - 18.7
     - 100.0
     - 3.362
     - 0.627
     - 2.735
   * - u_band_filter.u_taps_1.u_macro.clk
     - ce_in
     - 18.7
     - 100.0
     - 3.362
     - 0.627
     - 2.735
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - ce_in
     - 0.0
     - 100.0
     - 3.362
     - 0.000
     - 3.362
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - ce_in
     - 37.9
     - 100.0
     - 3.362
     - 1.275
     - 2.087
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - ren_in
     - 1.8
     - 100.0
     - 2.152
     - 0.039
     - 2.113
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - wen_in
     - 1.2
     - 100.0
     - 3.362
     - 0.039
     - 3.324
   * - total
     - 
     - -
     - -
     - 29.052
     - 4.067
     - 24.985

.. list-table:: Signals
   :header-rows: 1

   * - Signal
     - static probability
     - transitions per us
   * - u_regfile.enable$_DFFE_PP_.QN
     - 0.6257
     - 0.19

CONTROL.ENABLE (register ``u_regfile.enable``, whose QN output is listed) is set in
37.4% of the run. The duties are taken over the whole run and are low for that
reason too. Divided by that share, they match the slot plan: the history and tap
tables are enabled in about half the cycles while the data path runs, the active LO
table (``u_lo_table_1``) in every cycle, and the NCO table in about 1 in 8 once its
writes (2.0% of the run on ``we_in``) are taken off. The shadow LO table is never
enabled, since the loader wrote only the table that became active. The register
file's write port is enabled once in 32 core_clk cycles and its read port once in
about 21 acq_clk cycles while the data path runs.

Measures
--------

Macro clock gating
~~~~~~~~~~~~~~~~~~

Every macro clock pin gets a clock gate of its own, enabled by the macro's enable.
On the workload this removes 25.0 mW, the total of the table above. The largest
items are the shadow LO table (3.36 mW), the register file's two ports (3.32 and
2.11 mW) and the NCO table (3.14 mW). The history and tap tables save 2.74 mW each,
and the active LO table 2.09 mW.

The gates add their own power. The register clock gates of g3 with the same cells
(ICGx8DC and ICGx6p67DC), clocked on every core_clk edge, take at most 7.2 uW each.
In g3 the last buffer of each macro branch (``clkbuf_leaf_N_sram_core_clk``)
charges the 25 fF macro pin at about 15 uW. Behind a gate that pin is charged only
on enabled edges, which pays for most of the gate, so the nine gates are expected to
change the total by less than 0.1 mW either way. An enable that is computed a cycle
earlier as a superset keeps more edges, and each additional 1% of a core_clk pin's
edges costs 0.034 mW.

The grade is then expected to draw about 47.6 mW on the workload (72.56 mW less
24.99 mW), 12.4 mW under the goal of 60.0 mW. While the data path runs, the saving is
smaller, about 18 mW: the history and tap tables keep half their edges, the active
LO table all of them, the NCO table 1 in 8 and the register file's ports 1 in 32 and
1 in 21. The sign-off judges the whole run, in which the macros are idle but for
their writes during the 62.6% of it that precedes ENABLE. Both figures rest on the
typical-only SRAM views and are estimates.

Standard cells
~~~~~~~~~~~~~~

The standard cells take 23.7% of the power: the clock network 5.1%, the registers
11.4% and the combinational cells 7.2%.

* Clock network (3.7 mW). The core_clk leaf level (2.8 mW) is the one item large
  enough to matter. Fewer or smaller leaf buffers could save a part of it, at most
  about 1 mW, at a cost in skew and insertion delay (the mean core_clk arrival of g3
  is 294 ps at SS, against an insertion limit of 350 ps).
* Registers (8.3 mW). Most of it (6.0 mW) is in free-running core_clk registers
  whose output changes on at least 1% of edges, mostly registers without an enable
  that load on every edge. The registers that rarely change take 1.1 mW, spread
  over many small groups and over words whose low bits keep changing, so new clock
  gates would save well under 1 mW after their own power, with a change of the RTL
  in every unit.
* Combinational cells (5.2 mW). The logic named by synthesis takes 4.4 mW, the hold
  buffers 0.3 mW and the timing repair cells 0.4 mW. Sizing recovery after routing
  would save a fraction of the first, and the hold buffers are needed.

None of these is needed for the goal, and none would save more than about 1 mW
(1.4% of the grade's power), so no standard-cell measure is taken.

Estimate and measurement
~~~~~~~~~~~~~~~~~~~~~~~~

The measured breakdown replaces the first estimate for release 1.4.

.. list-table:: Estimate and measurement on g3 (run release13)
   :header-rows: 1

   * - Item
     - Estimate (mW)
     - Measured (mW)
   * - Fixed adder for the eight SRAMs
     - about 25
     - 25.000
   * - Macro clock pins (nine)
     - about 29
     - 29.052
   * - Standard cells, clock tree included
     - 18 to 19
     - 17.208
   * - Saving from gating every macro clock pin
     - about 18
     - 24.985 on the workload, the gates within 0.1 mW, and about 18 while the data
       path runs

Comparison with a later layout
------------------------------

A later layout of the grade is compared with g3 by giving both sign-off folders:

.. code-block:: none

   make power-breakdown POWER_RUN=build/signoff/alkes_ddc_1g25 POWER_LABEL=g3 \
     POWER_COMPARE=build/signoff/alkes_ddc_1g25_lp POWER_COMPARE_LABEL=release-1.4

Each table then has a group of columns for each layout and a column with the change
from g3, and both folders are held to the same checks. The rows that judge macro clock
gating are the following.

* In the macro enable table, a gated pin keeps only part of its clock's edges. Edges
  kept close to the duty show a gate that removes every disabled edge, and the
  saving left on the new layout is near zero.
* In the clock network table, the macro clock gates row gives the gates' own power.
* The total power of the sign-off figures is the figure that the goal of 60.0 mW
  judges.

``POWER_SIGNALS`` names the register of CONTROL.ENABLE by its synthesized name. A
new netlist that names it otherwise needs the new name there.

Release 1.4
-----------

Release 1.4 gates every macro clock pin with the macro's own enable (Alkes-DDC
clocking, section Low-power revision). Its sign-off on layout lp2 (run lp2, commit
6e9ec3f) reads 47.65 mW on the same workload, against 72.56 mW on g3 and the goal
of 60.0 mW. The saving of 24.91 mW is the one that the breakdown of g3 predicted for
the macro clock pins (24.985 mW): the standard cells stay within 0.07 mW of g3's, and
the nine gates take 0.036 mW between them. The tables below come from ``make
power-breakdown`` with g3's folder first and release 1.4's second, so that the last
column is the change from g3.

.. list-table:: Power by type (sign-off figures)
   :header-rows: 1

   * - Type
     - mW, g3 (release13)
     - share (%), g3 (release13)
     - mW, release 1.4, lp2
     - share (%), release 1.4, lp2
     - change in mW
   * - internal
     - 40.308
     - 55.5
     - 15.467
     - 32.5
     - -24.841
   * - switching
     - 6.143
     - 8.5
     - 6.069
     - 12.7
     - -0.074
   * - leakage
     - 1.113
     - 1.5
     - 1.115
     - 2.3
     - +0.002
   * - fixed macro adder
     - 25.000
     - 34.5
     - 25.000
     - 52.5
     - +0.000
   * - total
     - 72.563
     - 100.0
     - 47.651
     - 100.0
     - -24.913

The fixed macro adder is power_mw less the internal, switching and leakage figures. It equals macro_power_mw less the macros' own power in the instance report, and the limits' macro_mw summed over the macros.

.. list-table:: Power by group (sign-off figures)
   :header-rows: 1

   * - Group
     - mW, g3 (release13)
     - share (%), g3 (release13)
     - mW, release 1.4, lp2
     - share (%), release 1.4, lp2
     - change in mW
   * - clock network
     - 3.720
     - 5.1
     - 3.788
     - 7.9
     - +0.068
   * - registers
     - 8.299
     - 11.4
     - 8.341
     - 17.5
     - +0.043
   * - combinational
     - 5.189
     - 7.2
     - 5.144
     - 10.8
     - -0.045
   * - standard cells
     - 17.208
     - 23.7
     - 17.273
     - 36.2
     - +0.066
   * - macros, Liberty views
     - 30.356
     - 41.8
     - 5.378
     - 11.3
     - -24.978
   * - macros, fixed adder
     - 25.000
     - 34.5
     - 25.000
     - 52.5
     - +0.000
   * - total
     - 72.563
     - 100.0
     - 47.651
     - 100.0
     - -24.913

The clock network, registers and combinational cells of the instance report, grouped as in power/clocks.log, match these figures within 0.001 mW.

.. list-table:: Macro clock pins
   :header-rows: 1

   * - Pin
     - clock
     - edges (MHz), g3 (release13)
     - internal (mW), g3 (release13)
     - edges (MHz), release 1.4, lp2
     - internal (mW), release 1.4, lp2
     - change in internal (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 229.7
     - 0.618
     - -2.744
   * - u_band_filter.u_history_1.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 229.7
     - 0.618
     - -2.744
   * - u_band_filter.u_nco_table.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 83.1
     - 0.224
     - -3.139
   * - u_band_filter.u_taps_0.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 233.3
     - 0.627
     - -2.735
   * - u_band_filter.u_taps_1.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 233.3
     - 0.627
     - -2.735
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 0.0
     - 0.000
     - -3.362
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - core_clk
     - 1250.0
     - 3.362
     - 474.1
     - 1.275
     - -2.087
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - acq_clk
     - 799.9
     - 2.152
     - 14.4
     - 0.039
     - -2.113
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - core_clk
     - 1250.0
     - 3.362
     - 14.4
     - 0.039
     - -3.324
   * - total
     - 
     - -
     - 29.052
     - -
     - 4.067
     - -24.985

Each pin's internal power is its toggle rate times the mean of its Liberty rise and fall energy. The register file's two clock pins are split this way, and what is left of its internal power belongs to its other pins.

.. list-table:: Macro enables and clock gating
   :header-rows: 1

   * - Pin
     - enable
     - duty (%), g3 (release13)
     - pin (mW), g3 (release13)
     - saving (mW), g3 (release13)
     - duty (%), release 1.4, lp2
     - pin (mW), release 1.4, lp2
     - saving (mW), release 1.4, lp2
     - change in pin (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - ce_in
     - 18.4
     - 3.362
     - 2.744
     - 18.4
     - 0.618
     - -0.000
     - -2.744
   * - u_band_filter.u_history_1.u_macro.clk
     - ce_in
     - 18.4
     - 3.362
     - 2.744
     - 18.4
     - 0.618
     - -0.000
     - -2.744
   * - u_band_filter.u_nco_table.u_macro.clk
     - ce_in
     - 6.6
     - 3.362
     - 3.139
     - 6.6
     - 0.224
     - 0.000
     - -3.139
   * - u_band_filter.u_taps_0.u_macro.clk
     - ce_in
     - 18.7
     - 3.362
     - 2.735
     - 18.7
     - 0.627
     - 0.000
     - -2.735
   * - u_band_filter.u_taps_1.u_macro.clk
     - ce_in
     - 18.7
     - 3.362
     - 2.735
     - 18.7
     - 0.627
     - 0.000
     - -2.735
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - ce_in
     - 0.0
     - 3.362
     - 3.362
     - 0.0
     - 0.000
     - 0.000
     - -3.362
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - ce_in
     - 37.9
     - 3.362
     - 2.087
     - 37.9
     - 1.275
     - -0.000
     - -2.087
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - ren_in
     - 1.8
     - 2.152
     - 2.113
     - 1.8
     - 0.039
     - 0.000
     - -2.113
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - wen_in
     - 1.2
     - 3.362
     - 3.324
     - 1.2
     - 0.039
     - 0.000
     - -3.324
   * - total
     - 
     - -
     - 29.052
     - 24.985
     - -
     - 4.067
     - 0.000
     - -24.985

The duty is the static probability of the enable over the workload. Edges kept is the pin's edge rate over its clock's. Gated is the pin's power if it toggled only on enabled edges, and the saving is the pin's power less that. The gates' own power is not counted.

.. list-table:: Clock network by kind
   :header-rows: 1

   * - Kind
     - cells, g3 (release13)
     - total (mW), g3 (release13)
     - cells, release 1.4, lp2
     - total (mW), release 1.4, lp2
     - change in total (mW)
   * - root and trunk buffers
     - 33
     - 0.428
     - 41
     - 0.503
     - +0.076
   * - leaf buffers
     - 483
     - 2.843
     - 517
     - 2.976
     - +0.133
   * - macro branch buffers
     - 16
     - 0.288
     - 6
     - 0.121
     - -0.167
   * - delay buffers
     - 16
     - 0.027
     - 3
     - 0.007
     - -0.020
   * - register clock gates
     - 60
     - 0.126
     - 60
     - 0.135
     - +0.009
   * - macro clock gates
     - 0
     - 0.000
     - 9
     - 0.036
     - +0.036
   * - clock muxes and other cells
     - 3
     - 0.009
     - 3
     - 0.010
     - +0.001
   * - total
     - 611
     - 3.720
     - 639
     - 3.788
     - +0.068

The clock network is the clock group of power/clocks.log. Gates are found by cell (ICG*), macro clock gates being those under a macro's wrapper. Buffers are sorted by name: delay buffers hold 'delay', macro branch buffers 'sram' or 'macro', leaf buffers 'leaf'.

Release 1.5
-----------

The three-MAC derivative runs at 1.2 GHz with release 1.4's macro clock gates. Its
sign-off on layout mac3l4 (run mac3l4, commit b5d533b) reads 48.44 mW on the
workload, against the goal of 55.0 mW and release 1.4's 47.65 mW at 1.25 GHz. The
lower clock rate takes about 4% off every clocked figure, and the third unit adds
its own. The history and tap tables are enabled in 12 of the 16 cycles of a frame
at R = 8 instead of 8, so their clock pins see half as many edges again (enable
duty 27.0 to 27.7% against 18.4 to 18.7%, 0.26 mW more at each of the four pins).
The band filter's standard cells take 1.5 mW more. The fixed macro adder is 3.0 mW a
macro at 1.2 GHz against 3.125 mW at 1.25 GHz, 1.0 mW less in all. The tables below
come from ``make power-breakdown`` with release 1.4's folder first and release
1.5's second, so that the last column is the change from release 1.4.

.. list-table:: Power by type (sign-off figures)
   :header-rows: 1

   * - Type
     - mW, release 1.4, lp2
     - share (%), release 1.4, lp2
     - mW, release 1.5, mac3l4
     - share (%), release 1.5, mac3l4
     - change in mW
   * - internal
     - 15.467
     - 32.5
     - 16.806
     - 34.7
     - +1.339
   * - switching
     - 6.069
     - 12.7
     - 6.520
     - 13.5
     - +0.451
   * - leakage
     - 1.115
     - 2.3
     - 1.110
     - 2.3
     - -0.004
   * - fixed macro adder
     - 25.000
     - 52.5
     - 24.000
     - 49.5
     - -1.000
   * - total
     - 47.651
     - 100.0
     - 48.437
     - 100.0
     - +0.786

The fixed macro adder is power_mw less the internal, switching and leakage figures. It equals macro_power_mw less the macros' own power in the instance report, and the limits' macro_mw summed over the macros.

.. list-table:: Power by group (sign-off figures)
   :header-rows: 1

   * - Group
     - mW, release 1.4, lp2
     - share (%), release 1.4, lp2
     - mW, release 1.5, mac3l4
     - share (%), release 1.5, mac3l4
     - change in mW
   * - clock network
     - 3.788
     - 7.9
     - 3.960
     - 8.2
     - +0.172
   * - registers
     - 8.341
     - 17.5
     - 8.491
     - 17.5
     - +0.150
   * - combinational
     - 5.144
     - 10.8
     - 5.632
     - 11.6
     - +0.487
   * - standard cells
     - 17.273
     - 36.2
     - 18.083
     - 37.3
     - +0.810
   * - macros, Liberty views
     - 5.378
     - 11.3
     - 6.354
     - 13.1
     - +0.976
   * - macros, fixed adder
     - 25.000
     - 52.5
     - 24.000
     - 49.5
     - -1.000
   * - total
     - 47.651
     - 100.0
     - 48.437
     - 100.0
     - +0.786

The clock network, registers and combinational cells of the instance report, grouped as in power/clocks.log, match these figures within 0.001 mW.

.. list-table:: Macro clock pins
   :header-rows: 1

   * - Pin
     - clock
     - edges (MHz), release 1.4, lp2
     - internal (mW), release 1.4, lp2
     - edges (MHz), release 1.5, mac3l4
     - internal (mW), release 1.5, mac3l4
     - change in internal (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - core_clk
     - 229.7
     - 0.618
     - 324.4
     - 0.873
     - +0.255
   * - u_band_filter.u_history_1.u_macro.clk
     - core_clk
     - 229.7
     - 0.618
     - 324.2
     - 0.872
     - +0.254
   * - u_band_filter.u_nco_table.u_macro.clk
     - core_clk
     - 83.1
     - 0.224
     - 78.7
     - 0.212
     - -0.012
   * - u_band_filter.u_taps_0.u_macro.clk
     - core_clk
     - 233.3
     - 0.627
     - 331.6
     - 0.892
     - +0.265
   * - u_band_filter.u_taps_1.u_macro.clk
     - core_clk
     - 233.3
     - 0.627
     - 331.3
     - 0.891
     - +0.264
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - core_clk
     - 0.0
     - 0.000
     - 0.0
     - 0.000
     - +0.000
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - core_clk
     - 474.1
     - 1.275
     - 449.2
     - 1.208
     - -0.067
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - acq_clk
     - 14.4
     - 0.039
     - 13.6
     - 0.037
     - -0.002
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - core_clk
     - 14.4
     - 0.039
     - 13.6
     - 0.037
     - -0.002
   * - total
     - 
     - -
     - 4.067
     - -
     - 5.022
     - +0.954

Each pin's internal power is its toggle rate times the mean of its Liberty rise and fall energy. The register file's two clock pins are split this way, and what is left of its internal power belongs to its other pins.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - cell
     - clock pins (mW), release 1.4, lp2
     - total (mW), release 1.4, lp2
     - clock pins (mW), release 1.5, mac3l4
     - total (mW), release 1.5, mac3l4
     - change in total (mW)
   * - u_band_filter.u_history_0.u_macro
     - fakeram7_128x64
     - 0.618
     - 0.756
     - 0.873
     - 1.007
     - +0.252
   * - u_band_filter.u_history_1.u_macro
     - fakeram7_128x64
     - 0.618
     - 0.755
     - 0.872
     - 1.007
     - +0.251
   * - u_band_filter.u_nco_table.u_macro
     - fakeram7_256x32
     - 0.224
     - 0.357
     - 0.212
     - 0.344
     - -0.012
   * - u_band_filter.u_taps_0.u_macro
     - fakeram7_128x64
     - 0.627
     - 0.778
     - 0.892
     - 1.044
     - +0.267
   * - u_band_filter.u_taps_1.u_macro
     - fakeram7_128x64
     - 0.627
     - 0.780
     - 0.891
     - 1.059
     - +0.278
   * - u_lo_table.u_lo_table_0.u_macro
     - fakeram7_64x256
     - 0.000
     - 0.129
     - 0.000
     - 0.129
     - +0.000
   * - u_lo_table.u_lo_table_1.u_macro
     - fakeram7_64x256
     - 1.275
     - 1.616
     - 1.208
     - 1.560
     - -0.056
   * - u_out_fifo.u_out_fifo_ram.u_macro
     - fakeregfile_128x64
     - 0.077
     - 0.208
     - 0.073
     - 0.204
     - -0.004
   * - fixed macro adder
     - 
     - -
     - 25.000
     - -
     - 24.000
     - -1.000
   * - total
     - 
     - 4.067
     - 30.378
     - 5.022
     - 30.354
     - -0.024

release 1.4, lp2: the fixed adder is 25.000 mW for 8 macros, as the limits' macro_mw give (25.000 mW). release 1.5, mac3l4: the fixed adder is 24.000 mW for 8 macros, as the limits' macro_mw give (24.000 mW).

.. list-table:: Clock network by kind
   :header-rows: 1

   * - Kind
     - cells, release 1.4, lp2
     - total (mW), release 1.4, lp2
     - cells, release 1.5, mac3l4
     - total (mW), release 1.5, mac3l4
     - change in total (mW)
   * - root and trunk buffers
     - 41
     - 0.503
     - 72
     - 0.624
     - +0.121
   * - leaf buffers
     - 517
     - 2.976
     - 536
     - 3.013
     - +0.037
   * - macro branch buffers
     - 6
     - 0.121
     - 6
     - 0.094
     - -0.027
   * - delay buffers
     - 3
     - 0.007
     - 13
     - 0.045
     - +0.038
   * - register clock gates
     - 60
     - 0.135
     - 65
     - 0.135
     - -0.000
   * - macro clock gates
     - 9
     - 0.036
     - 9
     - 0.040
     - +0.004
   * - clock muxes and other cells
     - 3
     - 0.010
     - 3
     - 0.010
     - +0.000
   * - total
     - 639
     - 3.788
     - 704
     - 3.960
     - +0.172

The clock network is the clock group of power/clocks.log. Gates are found by cell (ICG*), macro clock gates being those under a macro's wrapper. Buffers are sorted by name: delay buffers hold 'delay', macro branch buffers 'sram' or 'macro', leaf buffers 'leaf'.

.. list-table:: Macro enables and clock gating
   :header-rows: 1

   * - Pin
     - enable
     - duty (%), release 1.4, lp2
     - pin (mW), release 1.4, lp2
     - saving (mW), release 1.4, lp2
     - duty (%), release 1.5, mac3l4
     - pin (mW), release 1.5, mac3l4
     - saving (mW), release 1.5, mac3l4
     - change in pin (mW)
   * - u_band_filter.u_history_0.u_macro.clk
     - ce_in
     - 18.4
     - 0.618
     - -0.000
     - 27.1
     - 0.873
     - 0.000
     - +0.255
   * - u_band_filter.u_history_1.u_macro.clk
     - ce_in
     - 18.4
     - 0.618
     - -0.000
     - 27.0
     - 0.872
     - 0.000
     - +0.254
   * - u_band_filter.u_nco_table.u_macro.clk
     - ce_in
     - 6.6
     - 0.224
     - 0.000
     - 6.6
     - 0.212
     - 0.000
     - -0.012
   * - u_band_filter.u_taps_0.u_macro.clk
     - ce_in
     - 18.7
     - 0.627
     - 0.000
     - 27.7
     - 0.892
     - 0.000
     - +0.265
   * - u_band_filter.u_taps_1.u_macro.clk
     - ce_in
     - 18.7
     - 0.627
     - 0.000
     - 27.6
     - 0.891
     - -0.000
     - +0.264
   * - u_lo_table.u_lo_table_0.u_macro.clk
     - ce_in
     - 0.0
     - 0.000
     - 0.000
     - 0.0
     - 0.000
     - 0.000
     - +0.000
   * - u_lo_table.u_lo_table_1.u_macro.clk
     - ce_in
     - 37.9
     - 1.275
     - -0.000
     - 37.5
     - 1.208
     - -0.000
     - -0.067
   * - u_out_fifo.u_out_fifo_ram.u_macro.rclk
     - ren_in
     - 1.8
     - 0.039
     - 0.000
     - 1.7
     - 0.037
     - 0.000
     - -0.002
   * - u_out_fifo.u_out_fifo_ram.u_macro.wclk
     - wen_in
     - 1.2
     - 0.039
     - 0.000
     - 1.1
     - 0.037
     - 0.000
     - -0.002
   * - total
     - 
     - -
     - 4.067
     - 0.000
     - -
     - 5.022
     - 0.000
     - +0.954

The duty is the static probability of the enable over the workload. Edges kept is the pin's edge rate over its clock's. Gated is the pin's power if it toggled only on enabled edges, and the saving is the pin's power less that. The gates' own power is not counted.


Release 1.6
-----------

Release 1.6 puts the band tables on the two-port register file. Each table access
still clocks exactly one macro pin, the read pin or the write pin, with the same
energy per edge in the kit's views, so the macros' own power is unchanged (6.351 mW
against 6.354 mW). The sign-off's power check did not run on release 1.6 (its locked
``macro_mw`` then named fakeram7_128x64, which the level does not have), so the
figures below come from the project's stand-in (``make GRADE=mac3rf check-power-standin``),
which adds the sign-off's own instance report on the workload at TT and the
specification's 3 mW for each macro. On release 1.5 the same sum gives the
sign-off's 48.437 mW to within 0.001 mW (run mac3power). Layout rf2 reads 48.18 mW
against the goal of 50.0 mW (run rf2).

.. list-table:: Power by type (mW)
   :header-rows: 1

   * - Type
     - Release 1.5, mac3l4 (sign-off)
     - Release 1.6, rf2 (stand-in)
     - change
   * - internal
     - 16.806
     - 16.511
     - -0.295
   * - switching
     - 6.520
     - 6.549
     - +0.029
   * - leakage
     - 1.110
     - 1.120
     - +0.010
   * - fixed macro adder
     - 24.000
     - 24.000
     - 0
   * - total
     - 48.437
     - 48.182
     - -0.255

.. list-table:: Power by part (mW)
   :header-rows: 1

   * - Part
     - Release 1.5, mac3l4
     - Release 1.6, rf2
   * - standard cells
     - 18.083
     - 17.830
   * - band tables, Liberty
     - 4.117 (four fakeram7_128x64)
     - 4.115 (four fakeregfile_128x64)
   * - other macros, Liberty
     - 2.237
     - 2.237
   * - fixed macro adder, 3 mW a macro
     - 24.000
     - 24.000

The four added macro gates take 0.002 mW in all. The standard cells take 0.25 mW
less, mostly internal power, with 233 fewer synthesized cells.

The power grid keeps release 1.0's pitch, and the stand-in of the sign-off's drop check, the open layout tool's analysis of the grid
with each instance's power from the same report, reads 0.959% on VDD and 1.029% on
VSS (``make GRADE=mac3rf check-ir-standin``). On release 1.5 that analysis reads
1.180% and 1.189%, against the sign-off's 1.19% and 1.18%.

Release 1.7
-----------

Release 1.7 changes only the table channel's grant and acknowledge logic, a few
gates at each level, and lays every level out again, with the layout steps aimed at
each level's reset settling floor. The sign-off's power on the workload at TT, with
the specification's 3 mW for each macro, is within 0.3 mW of the previous release's
at every level: 0.21 and 0.13 mW higher on the 1.2 GHz block and the grade, 0.08 and
0.29 mW lower on the low-power revision and the three-MAC derivative, and equal on
the register-file derivative. The register-file
derivative's figure is the sign-off's own, with the limits as locked.

.. list-table:: Power on the workload at TT (mW, an estimate: macro models)
   :header-rows: 1

   * - Level
     - Previous release (layout)
     - Release 1.7 (layout)
     - Goal
   * - 1.2 GHz block
     - 69.38 (flow8)
     - 69.59 (e17)
     - none
   * - 1.25 GHz grade
     - 72.57 (metal7)
     - 72.70 (e17g)
     - none
   * - low-power revision
     - 47.65 (lp2)
     - 47.57 (e17lp)
     - 60.0
   * - three-MAC derivative
     - 48.44 (mac3l4)
     - 48.15 (e17m3)
     - 55.0
   * - register-file derivative
     - 48.18 (rf2, stand-in)
     - 48.18 (e17rf)
     - 50.0
