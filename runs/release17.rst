Release 1.7: table writes across a reset of one domain, at every level
======================================================================

Release 1.7 mends two faults of the table channel between the register side
(ctl_clk) and the table macros (core_clk), which every earlier release has
(Alkes-DDC design review, TR-1 and TR-2). A ctl reset in the ctl_clk cycle in
which a table write is accepted could write zero to taps 0 and 1 of copy 0 or to
NCO entry 0, and a table write stored as the core's reset took effect was answered
SLVERR. The mend is the patch set of release 1.7 (Release 1.7 patch set), applied to
release 1.1's tree, so that every level inherits it, and every level is laid out
again from its tree: the block at 1.2 GHz from release 1.1's tree, the 1.25 GHz grade
from release 1.3's, and the low-power revision and the two three-MAC derivatives from
releases 1.4, 1.5 and 1.6.

Tests
-----

Two table sequences in the top-level testbench reproduce the faults cycle by cycle.
They run at the end of the runs ``ctl_reset`` and ``core_reset``, since the
sign-off admits at most twelve runs in a design description.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Input
     - Without the mend
     - With the mend
   * - ctl reset during a waiting write (in ``ctl_reset``)
     - 48 writes (the commit of taps 90 and 91 of each channel, NCO entry 200),
       each accepted 224 to 239 core_clk cycles into a run restarted by a core
       reset, with ctl_rst_n falling half a core_clk cycle after the accepting
       edge; the core reset's phase steps over every offset against the frame
     - 33 entries changed that no access addressed at two MAC units (taps 0 and 1
       of copy 0 of both channels, NCO entry 0), 17 at three
     - 0 changed; 30 of the 48 writes made at two units, 22 at three, the rest not
       started
   * - core reset after a write (in ``core_reset``)
     - an NCO entry, a tap pair commit and an LO word commit, each with core_rst_n
       falling 0 to 8 core_clk edges after the accepting edge (27 writes)
     - 6 writes answered SLVERR with the entry written (pin falling after A+2 and
       A+3)
     - 21 OKAY and written, 6 SLVERR and unchanged (A+0 and A+1)

``make check-reset-tests-fault`` builds release 1.1's tree without the mend and
requires both runs to fail with these lines. It also refuses a tree with the mend.

.. code-block:: none

   ERROR: at edge 18887: tap 0 of copy 0 of channel 0 reads 00000000, 05140960 before; no access
     addressed it (commit of TAPS_0 taps 90 and 91 accepted at word 225 of a run restarted by a core reset)
   ERROR: at edge 29863: NCO entry 0 reads 00000000, 00007fff before; no access addressed it
     (NCO entry 200 accepted at word 230 of a run restarted by a core reset)
   ERROR: at edge 31913: NCO entry 37 with core_rst_n falling 2 core_clk edges after the edge
     that accepted it: SLVERR and the entry written; expected OKAY and written, or SLVERR and unchanged

The mend
--------

The first form of the mend (layouts r17, r17g and r17rf) held grants off while the
core's reset was asserted, besides needing the loader's live request, and kept the
acknowledges through the reset. The bench passed on every level, and layout r17 of
the 1.2 GHz block ended SIGNOFF PASS with 29 checks, but the reset's path to the
macro pins became the worst path from ``rst_hold``, and the core reset's settling at
SS fell from 267.1 ps (release 1.0) to 90.2 ps, about six time constants on the
bound of Alkes-DDC clocking, section Resets and crossings.

.. code-block:: none

   reset assertion settling at SS, ps (layout r17)
   synchronizer       clock      period worst end from rst_hold                        path  settling
   u_core_rst_sync    core_clk    833.3 u_band_filter.u_nco_table.u_macro/addr_in[7]  743.2      90.2

The second form keeps the reset out of the grant logic. A band filter table write is
acknowledged at the edge that stores it, as LO table writes already were, and both
acknowledges have no reset and hold until the loader drops its request. A write
granted in the cycle before the core's registers are reset is stored at that edge
and acknowledged at it, and STATUS.CORE_RESET rises at the same edge, so the loader
sees both together and answers OKAY. Band filter table writes are acknowledged one
core_clk cycle earlier than before, within the interface's bound of 2R + 16 core
cycles. The runs above are those of the second form, on the five levels' trees at
both clock periods with the simulator, and in the sign-off's bench (lock, design and
bench pass on all five configurations). Its layouts are the a17 set below.

Layouts
-------

Each level is laid out by its own flow from its tree, at eight threads, with the
settings of its previous release. Three settings now hold for every level, in the
common settings: the run-time copies of the register file's, the 256x32's and the
128x64's views, and the second detailed route with keep-outs at the kit's stripe
ends. Before release 1.7 the 1.2 GHz block read the kit's views of the two SRAMs,
and only the low-power revision and the derivatives ran the second pass.

.. list-table:: Layout runs of release 1.7
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - r17
     - 1.2 GHz block, first form of the mend
     - SIGNOFF PASS with 29 checks, but the core reset's settling at SS fell to
       90.2 ps; the mend was changed (above)
   * - r17g, r17rf
     - 1.25 GHz grade and register-file derivative, first form
     - not finished: r17rf's sign-off was ended by the machine's memory limit
       (exit 137) while several runs shared it, and r17g's was stopped when the
       mend changed
   * - a17
     - 1.2 GHz block, kit's SRAM views
     - SIGNOFF FAIL on drc: two M4.S.2 markers at the NCO table's pin edge, where the
       kit's view ends a supply stripe 24 nm from its pins
   * - b17
     - 1.2 GHz block, the copies
     - SIGNOFF PASS with 29 checks; 2 router markers at the register file against
       the kit's view (own check)
   * - a17g
     - 1.25 GHz grade, one detailed route
     - 3 router markers at the register file against the kit's view (own check); its
       sign-off was stopped
   * - c17, c17g
     - 1.2 GHz block and 1.25 GHz grade, the copies and the second pass
     - c17 SIGNOFF PASS with 29 checks and every own check passing; c17g failed
       the port buffer check (below)
   * - d17g
     - 1.25 GHz grade with its port buffer restored
     - SIGNOFF PASS with 30 checks; every own check passes; core reset settling
       61.8 ps at SS (below)
   * - a17lp, a17m3, a17rf
     - low-power revision, three-MAC and register-file derivatives
     - SIGNOFF PASS with 30 checks each; every own check passes

.. code-block:: none

   a17   FAIL  drc   3 of 4 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (67.03, 115.50),
             (67.00, 115.50); stock blocks have none
   b17   FAIL kit views kit: markers at block shapes, 2 at fakeregfile_128x64; 0 of the views' own
   a17g  FAIL kit views kit: markers at block shapes, 3 at fakeregfile_128x64; 0 of the views' own
   c17   kit views kit: PASS, no marker at block shapes, 0 of the views' own
   c17g  kit views kit: PASS, no marker at block shapes, 0 of the views' own

The NCO table of the 1.2 GHz block is mirrored (MY), so its pins face east at x =
67.05 um, and the default window sample of the new layout drew that edge. Release
1.0's layout read the same views and passed on its sample, which held none of these
pins (Alkes-DDC integration notes, section SRAM views). The settings that release
1.2 brought in for the grade now hold for the block as well, and the kit-view check
joins the block's own checks.

The 1.25 GHz grade's layout c17g then failed the sign-off's port buffer check:
``ctl_rst_n`` met its reset synchronizer's OR gate with no buffer between, because
timing repair had removed the port's buffer (the route step's repair removed 91
buffers and the clock step's 219). The port-buffer loop of the placement became a
procedure that the route step calls again after its repair, and it put one buffer
back on that layout (d17g). On the other four levels every port kept its buffer, so
the procedure inserts nothing there and their layouts stand as they were.

.. code-block:: none

   c17g  FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ctl_rst_n
   d17g  5_route.log: port buffer: ctl_rst_n

Sign-off
--------

Each level's sign-off ran with ``--record`` on its release layout and wrote the
level's figures to ``runs/signoff.csv``. Figures beside each level's previous
release, from that release's record:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF, func / shift (ps)
     - Power at TT (mW)
     - Drop VDD / VSS
     - Synthesized cells
   * - 1.2 GHz block
     - flow8 (release 1.0)
     - PASS, 30
     - +31.9
     - +9.9 / +9.9
     - 69.38
     - 1.57% / 1.69%
     - 41,029
   * -
     - c17
     - PASS, 29
     - +35.2
     - +10.9 / +10.9
     - 69.73
     - 1.55% / 1.69%
     - 41,642
   * - 1.25 GHz grade
     - metal7 (release 1.3)
     - PASS, 30
     - +33.4
     - +10.4 / +8.9
     - 72.57
     - 1.61% / 1.75%
     - 42,558
   * -
     - d17g
     - PASS, 30
     - +25.3
     - +10.1 / +10.1
     - 72.61
     - 1.63% / 1.74%
     - 42,303
   * - low-power revision
     - lp2 (release 1.4)
     - PASS, 30
     - +30.7
     - +12.5 / +12.5
     - 47.65
     - 0.95% / 1.02%
     - 41,885
   * -
     - a17lp
     - PASS, 30
     - +28.0
     - +12.2 / +12.2
     - 47.40
     - 0.95% / 1.01%
     - 42,164
   * - three-MAC derivative
     - mac3l4 (release 1.5)
     - PASS, 30
     - +29.6
     - +12.4 / +10.5
     - 48.44
     - 1.19% / 1.18%
     - 46,775
   * -
     - a17m3
     - PASS, 30
     - +24.6
     - +11.3 / +11.3
     - 48.15
     - 1.40% / 1.19%
     - 46,840
   * - register-file derivative
     - rf2 (release 1.6)
     - OPEN, 27
     - +31.3
     - +10.9 / +10.9
     - 48.18 (stand-in)
     - 0.96% / 1.03% (stand-in)
     - 46,542
   * -
     - a17rf
     - PASS, 30
     - +29.9
     - +11.2 / +11.2
     - 48.02
     - 0.97% / 1.02%
     - 46,263

In a run with ``--record`` the record check is not applicable. The 1.2 GHz block's
configuration has no frozen table, so it passes 29 checks where the other levels,
which freeze their ports against its layout, pass 30. The register-file derivative's power
and IR drop checks run now that the locked limits name only its macros, and its
three pending rows are gone. The sign-off's 48.02 mW and 0.97% / 1.02% stand within
0.2 mW and 0.01 points of the stand-ins' readings of release 1.6's layout.

Own checks
----------

Every own check passes on the five release layouts (runs c17own, d17gown, a17lpown,
a17m3own and a17rfown, ``make [GRADE=...] own-checks``). The 1.2 GHz block adds two:
its abstract has release 1.0's 391 pins and size exactly (``make check-pins``), and
no router marker stands at a block shape with the kit's SRAM views (``make
check-kit-views``). The README's table gives every figure. The core reset's settling
at SS, which Alkes-DDC clocking, section Release 1.7, judges, is:

.. list-table::
   :header-rows: 1

   * - Level
     - Previous release (layout)
     - Release 1.7 (layout)
   * - 1.2 GHz block
     - 267.1 ps (flow8)
     - 158.1 ps (c17)
   * - 1.25 GHz grade
     - 151.2 ps (metal7)
     - 61.8 ps (d17g)
   * - low-power revision
     - 203.6 ps (lp2)
     - 129.5 ps (a17lp)
   * - three-MAC derivative
     - 158.9 ps (mac3l4)
     - 173.2 ps (a17m3)
   * - register-file derivative
     - 166.0 ps (rf2)
     - 156.3 ps (a17rf)

On d17g the path from ``rst_hold`` ends at the first stage of the FIFO's read pointer
synchronizer, whose data input lies behind seven hold buffers (238 ps). The data
input also takes the read pointer from acq_clk, and the flow repairs hold on every
path into the register in both modes. Which path asked for the buffers was not
traced, and the grade's figure is listed as open.

.. code-block:: none

   u_core_rst_sync.rst_hold$_DFF_P_/QN   405.8
   rebuffer466/Y (BUFx8)                 701.4
   _80263_/Y (AND2x2)                    748.7
   hold3972 ... hold7218 (7 buffers)     986.2
   u_out_fifo.u_read_sync.stage1[0]/D    986.3   required 1048.1   slack 61.8

Function beside the earlier trees
---------------------------------

``make release-lockstep`` runs release 1.6's tree beside release 1.5's, both with
the mend, through the twelve runs of the bench: every output equal at every edge
(908,693 edges) and every band-table access equal slot by slot (10,295 writes and
235,887 reads), in 24 s. The mutant survivors of both derivatives ran beside their
trees (run mut17, run record Mutant survivors, section Release 1.7): none differs at a port
that the specification fixes.

Not run or not checked
----------------------

- Gate-level runs of the two table sequences ran inside each level's sign-off
  (gatesim, 24 of 24 at every level); the sequences' own summary lines were read
  from the RTL runs only.
- DRC was judged on the sign-off's default sample of 52 windows of each layout. No
  further sample was drawn.
- The lockstep and mutant runs are simulations with the bench's default seed.

Release build
-------------

Run release17 is ``make signoff THREADS=8`` at commit 75736a6 in a fresh clone with
an empty build folder and an empty HOME. It ended rc 0 after 4,230 s. Every level ends
SIGNOFF PASS with the record check passing, every own check passes, and every layout
came out bit for bit as its run above (SHA-256 of the final DEF and netlist).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Layout
     - DEF / netlist
   * - alkes_ddc
     - SIGNOFF PASS, 30 checks
     - c17
     - fce896aa / aaa5b85f
   * - alkes_ddc_1g25
     - SIGNOFF PASS, 31 checks
     - d17g
     - 1dfc36f4 / a3088aba
   * - alkes_ddc_1g25_lp
     - SIGNOFF PASS, 31 checks
     - a17lp
     - 12437249 / fa08226e
   * - alkes_ddc_mac3
     - SIGNOFF PASS, 31 checks
     - a17m3
     - 461c7200 / d16f5fa7
   * - alkes_ddc_mac3rf
     - SIGNOFF PASS, 31 checks
     - a17rf
     - e6ff5c44 / 4076564b

The port-buffer step of the route inserted nothing on the four levels other than the
grade (no "port buffer" line in their route logs). The three layouts made before the
common settings moved (a17lp, a17m3, a17rf) are equal to their rebuilds, so the move
left them as they were.

From the register-file derivative's report in run release17, whose power and drop
checks release 1.6 could not run:

.. code-block:: none

   PASS  power   48.02 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD 0.96757 % (at most 3), 6.77 mV at u_band_filter.u_taps_1.u_macro (117.962, 17.736)
                 drop/VSS 1.0203 % (at most 3), 7.14 mV at u_band_filter.u_taps_0.u_macro (117.962, 177.6)
   PASS  goals   24122 (at most 24300); 48.019 (at most 50); 0.011234 (at least 0.008) in func and shift
   PASS  record  0 figures are not in runs/signoff.csv; 0 recorded figures were not measured
   SIGNOFF PASS alkes_ddc_mac3rf: 31 passed; not applicable: antenna, levels, faults

Release bars
------------

Run release17r is ``signoff run signoff/LEVEL.toml --release`` on the build of run
release17, each level with its own output folder, two at a time. Every level ends
SIGNOFF PASS: alkes_ddc with 30 checks, alkes_ddc_1g25, alkes_ddc_1g25_lp,
alkes_ddc_mac3 and alkes_ddc_mac3rf with 31 each.
