Alkes-DDC design review
=======================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
hazards. Each finding below was shown with a failing case, and each was fixed in the
plan or the specification without easing a requirement. A second review of the fixed
plan found six more cases, DR-12 to DR-17, which are fixed in the specification. A
review of the routed block against its sign-off reports and documents found DR-18 to
DR-24, which are fixed in the testbench, the interface, the flow and the documents.
The RTL was not changed for them. A later change to the architecture is reviewed the
same way and adds rows here: the drop count of release 1.1 (STATUS.DROP_COUNT) gave
DR-25 to DR-27, found on the specification before the RTL was patched. The plans for
signing off release 1.1 and for the 1.25 GHz grade (release 1.2) were reviewed in the
same way, which gave the rows marked RR. Release 1.1's routed layout, timed at the
grade's clocks before the grade's first layout, gave DR-28 to DR-30. The plan for
release 1.3, a metal-only change on the grade that adds STATUS.CLIP and
CONFIG.REVISION on spare cells, was reviewed before its first layout run, which gave
the rows marked MR. The plan for release 1.4, a low-power layout of the grade that
gates the clock of every SRAM macro, was reviewed against the grade's RTL, clock step
and run records and the kit's SRAM and clock-gate views before its RTL was patched,
which gave the rows marked LP. The plans for the three-MAC derivative (release 1.5)
and for its band tables on the two-port register file (release 1.6) were reviewed
before their first layouts, which gave the rows marked MV and RF. Two faults of the
table channel at a reset of one clock domain, shared by the RTL of every release up
to 1.6, gave the rows marked TR, mended by release 1.7 at every level.

A finding is high when it gives wrong output data, a corrupted table or a protocol
violation in normal use, medium when it costs a stated capability or a target, and
low when it costs only a record, a document or a check of the hand-off.
Bench runs are named by their plusarg. ``tests/run_mac_units.sh`` runs the impulse
case at the MAC_UNITS value that the sign-off bench does not use.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two bands with NCO_FREQ 0x0800_0000 and 0xF800_0000 drift 22.5 degrees apart
       per output. Carried across a retune, their phase difference was 0, 90, 180 or
       270 degrees depending on a boundary count that software cannot see, so a tone
       at the crossover could cancel.
     - high
     - Both phase accumulators restart at each retune boundary and when ENABLE
       rises, so the first output of a tune has the phase NCO_PHASE.
     - ``retune``, several retunes with a crossover tone
   * - DR-2
     - With LANE_ROTATE at 1 the LO lanes were rotated while the comb still took
       lane 0 as the earliest sample. A tone 37.5 MHz from fs/4 then left an image at
       -26 dBc inside a 75 MHz window.
     - high
     - Samples stay in time order. The rotate is a funnel shift of the LO lanes over
       the current and the previous word, which delays the LO by 0 to 3 samples.
     - ``rotate``, LANE_ROTATE 1 and 3
   * - DR-3
     - At R = 8 with two units, the product of tap 14 reached the accumulator after
       the rotation slot had taken the sum. With three units the shared unit's last
       product for band 1 fell in band 1's rotation slot, and 8 of 23 taps were lost.
     - high
     - The finished sum and the shared unit's partial sum move through a separate
       adder into a holding register per band, and the held sum is rotated in a slot
       of the next frame. T stays 8 x MAC_UNITS - 1.
     - ``impulse``, and ``tests/run_mac_units.sh`` at the other MAC_UNITS
   * - DR-4
     - Moving the window from the crossover of bands 0 and 1 to that of bands 1 and
       2 changed BAND_SEL, which could change only with ENABLE low, so the stream
       stopped and refilled.
     - medium
     - BAND_SEL has a shadow copy that swaps with the LO table. band_enable covers
       both pairs while the retune is pending.
     - ``retune``, bands (0, 1) to (1, 2) with no output missing
   * - DR-5
     - The 64-word LO table puts the coarse LO on an 18.75 MHz grid. At R = 64 a
       window centred 9 MHz off the grid left the recursive stage with its upper edge
       29 dB down and an alias only 3.2 dB down, which the fine NCO cannot undo.
     - medium
     - None in hardware, because the table length is fixed. The reachable offset for
       each R is derived in Reachable window offset, the driver picks the nearest
       coarse LO, and the limit is stated for integration.
     - ``offset_limit`` at the limit of one narrow span, and
       ``scripts/offset_limit.py``
   * - DR-6
     - With both FIFO pointers at 5, a core reset cleared the write pointer in one
       step, a change of three Gray bits. A reset shorter than an acq_clk period, or
       one with acq_clk stopped, never reached the read side, which then read about
       250 stale words.
     - high
     - The FIFO is cleared by a request and acknowledge handshake between its two
       sides, so neither pointer moves while the other side uses it. This replaces
       the combined reset first planned (see DR-13).
     - ``core_reset``, with a pulse shorter than one core period and with acq_clk
       stopped
   * - DR-7
     - After an odd number of retunes, a core reset alone returned the active
       selection to table 0, which held half of the next tune, while ENABLE stayed 1.
       Later writes then went to the wrong shadow.
     - medium
     - The active selection and the pending retune are held in the register file on
       ctl_clk and cleared only by a ctl reset, which also clears ENABLE. The data
       path restarts on the same tables.
     - ``core_reset``, after an odd number of retunes
   * - DR-8
     - Software held the core in reset while loading tables. The first table write
       never completed, and all later accesses, including the one that would
       release the reset, queued behind it.
     - medium
     - A table access during a core reset ends at once with SLVERR and writes
       nothing. STATUS.CORE_RESET shows the reset.
     - ``regs``
   * - DR-9
     - With TREADY low and a beat presented, the plan both kept the beat until it was
       accepted and forced TVALID low in reset, which breaks AXI4-Stream for one reset
       or the other.
     - medium
     - An acq reset drops the presented beat and holds TVALID low for the whole
       reset. A core reset alone keeps the presented beat until it is accepted.
     - ``acq_reset`` and ``core_reset``, TREADY low at the reset, under stream
       protocol assertions
   * - DR-10
     - With ctl_clk on the north edge and scan_clk on the south, one mode needed a
       212 um trunk to the ctl registers, about 110 to 125 ps. That broke either the
       350 ps insertion limit of scan_clk or the match of ctl_clk to core_clk.
     - medium
     - ctl_clk and ctl_rst_n moved to the south edge beside core_clk and scan_clk,
       with the core and ctl clock muxes at the pins. The scan_clk branch to the acq
       mux on the east edge is held to 350 ps.
     - the project's target check on the routed layout (runs flow5 to flow7):
       insertion, skew and the core-to-ctl offset in both modes at SS and FF, with
       the offset 0.6 ps at SS and scan_clk 310.1 ps on its core branch (flow6)
   * - DR-11
     - Each macro input needs 50 ps of hold. An early macro clock relieves that hold
       and costs setup on the macro inputs, the 256-bit LO write bus from ctl_clk
       among them. The plan had cost and benefit reversed and gave the read paths as
       the reason, though they fit at offset 0 (about 450 of 833 ps).
     - medium
     - The skew schedule gives input-hold relief as the reason, checks the setup cost
       on the write buses, and marks the read-side hold margin as an estimate on the
       typical-only macro model.
     - runs dr11zero (offset 0) and flow5 (offset -40 ps) on the same placement:
       4,087 against 2,918 hold buffers, and the setup slack of each macro input
       bus, given in Alkes-DDC clocking, section Early macro clock
   * - DR-12
     - A retune swapped the band pair but left LANE_ROTATE as it was, so after a live
       retune the new bands ran with the old rotation and were misphased.
     - high
     - LANE_ROTATE has an active and a shadow copy, which swap with BAND_SEL and the
       LO table at the same word.
     - ``retune``, with LANE_ROTATE different in the two tunes
   * - DR-13
     - A core reset cleared the FIFO read logic asynchronously while it fed live
       stream registers, so TVALID could go metastable or a beat could carry parts of
       two words.
     - high
     - The FIFO is cleared by a request and acknowledge handshake, and all resets
       act synchronously in each domain.
     - ``core_reset`` and ``acq_reset``, in mid-traffic
   * - DR-14
     - The retune swap did not wait for the newly enabled bands to deliver data, so
       the first words of the new tune could enter as zeros.
     - medium
     - A boundary is taken only when band_valid of both new bands is high at the
       decision edge E0 + B - 16. Otherwise the next boundary is tried.
     - ``retune``, with a new band held invalid past a boundary
   * - DR-15
     - After a retune the NCO phase was one output ahead of the phase that the same
       tune has after ENABLE, so the crossover phase depended on how the tune was
       reached.
     - high
     - The phase counter restarts at the first output of the new tune, whose sum is
       the first one rotated with NCO_PHASE.
     - ``retune``, each tune checked against the model
   * - DR-16
     - A reset asserted asynchronously into synchronous logic could cut a table write
       in flight and corrupt a macro word.
     - high
     - Each reset passes a reset synchronizer. The pin clears both of its stages at
       once, and the assertion reaches the registers through one more register on a
       clock edge, with 267.1 ps (core), 960.4 ps (ctl) and 741.3 ps (acq) to settle
       at SS. The release passes both stages. A macro write is therefore complete or
       not started, except when that register resolves late at the first edge, whose
       chance is bounded in Alkes-DDC clocking, section Resets and crossings (DR-21).
     - ``ctl_reset`` and ``core_reset``, with a table write in flight, and ``make
       check-paths`` for the settling at SS
   * - DR-17
     - After a core reset or a new ENABLE, history words of the previous run entered
       the first outputs.
     - medium
     - History words not yet written in the current run read as zero at the MAC
       operand.
     - ``core_reset`` and ``spans``, each run after one with data
   * - DR-18
     - The outline that 52% starting utilization gives was derived in the floorplan
       document but bound nowhere, so a larger die would have passed every check.
     - low
     - The die area is a goal of the sign-off, at most 23,300 um², the derived die of
       120.85 x 192.24 um with only rounding left.
     - sign-off goals, runs full4 and full5 (23,233 um²)
   * - DR-19
     - A stream consumer could not tell which words an acq reset loses. The interface
       gave neither the length of the FIFO clear nor when STATUS.OVERFLOW shows a
       drop, nor that scan mode holds every reset off. A synchronizer that let an acq
       reset asserted before scan entry act at the second and third scan_clk edges
       (mutant 14) dropped the presented beat and the queued words, and a clear that
       ended three cycles early (mutant 19) kept a word that should be lost, and no
       run failed.
     - medium
     - The interface gives each step of the clear in edges of its clock, with one
       cycle of uncertainty for each crossing, the first word kept and when a STATUS
       read shows the drop. A section on scan mode states that every register is out
       of reset from the first scan_clk edge. The reference model holds the clear's
       edges.
     - ``acq_reset`` (two timed resets, both ends of the clear, the OVERFLOW reads)
       and ``scan`` (four entries with reset pins asserted); mutants 27 of 30 in runs
       full4 and full5
   * - DR-20
     - The M8 straps (0.4 um at 1.62 um) left 0.05 um to the other net's M8 pads on
       the rail stacks and 0.41 um between the VDD and VSS straps. The kit's deck asks
       0.12 um (M8.S.6) and 1 um beside an edge of 1 um or longer (M8.S.8): 1,384 and
       227 markers in the windows of run full3. The sign-off does not judge these rules,
       but a chip would not accept the grid.
     - medium
     - The rails join M5 straps under the M9 straps, which reach M8 through stacks only
       where they cross it, so M8 holds only straps, 1.6 um wide at 5.4 um with 1.1 um
       between the nets. Both markers fell to 0, and the drop from the bumps is at most
       2.29% in the three bump positions.
     - runs g1, gfinal, gphaseA, gphaseB and glvs (run record grid), and full5
   * - DR-21
     - The clocking document said that each reset pin is sampled by a two-stage
       synchronizer. The assertion clears both stages at once and reaches the domain
       through one plain register whose input changes at the pin's own time, so it has
       one register of settling, not two.
     - low
     - The document describes the synchronizer as built and gives the settling time
       of the assertion at SS in each domain, one period less the worst path from that
       register through its fan-out. The smallest, 267.1 ps on core_clk, is judged
       enough in the document, so the RTL stays as it is.
     - ``make check-paths`` (reset settling) on layout flow8
   * - DR-22
     - The flow reads a copy of the kit's fakeregfile_128x64 LEF with its M4 supply
       stripes moved from 0.048 to 0.096 um, and the reason, a fault of the kit's view,
       was given only in the flow settings.
     - low
     - The integration notes and the README state it, and the router's check against
       the kit's own view measures what the copy hides: one M4 spacing marker on
       layout flow8 (two on flow7), none with the copy.
     - ``make check-regfile-view``, run record regfile_view and run full5's own checks
   * - DR-23
     - No run record showed a timing path, so the limiting logic of each part of the
       design could not be read from what landed.
     - low
     - A check gives the worst setup path at SS and the worst hold path at FF for each
       group of paths, and fails on a group that matches nothing. The closure run's
       record gives them.
     - ``make check-paths`` and ``make check-paths-fault``, run record full5
   * - DR-24
     - The layout picture of the README showed mainly the M8 and M9 straps, so the
       macros, pins and placement could not be read.
     - low
     - The picture leaves out the supply nets, the signal wires and the filler cells.
       A second picture shows the supply grid alone.
     - ``runs/layout.png`` and ``runs/layout_grid.png``, from layout flow8
   * - DR-25
     - A drop reaches the register file at the ctl_clk edge at which a write of 1 to
       STATUS bit 3 takes effect. If the clear wins, the word is lost from the count
       while OVERFLOW, where a new overflow wins, stays set, so the two disagree.
     - high
     - The count is set to the drops of that edge, 0, 1 or 2, the way OVERFLOW is set
       by a new overflow, so no drop is lost and OVERFLOW is 1 exactly when
       DROP_COUNT is not 0 (Alkes-DDC interface, section Drop count).
     - bench run ``backpressure`` of release 1.1 (a clear placed on each core_clk
       phase around a drop, the count and OVERFLOW checked after each); the
       agreement of OVERFLOW and DROP_COUNT is checked on every STATUS read of every
       run
   * - DR-26
     - The count crosses from the write side on core_clk to the register read on
       ctl_clk. A ctl_clk counter fed from the OVERFLOW pulse, which is held for two
       core_clk cycles, counts two drops on neighbouring core_clk edges as one. Pushes
       come far apart in every run today, but the count must not rest on that.
     - high
     - The count is a ctl_clk register and is read in its own domain. The write side
       holds each drop in a pair of flag registers for two core_clk cycles, and each
       ctl_clk edge adds the flags of the two core_clk edges before it, so every drop
       is counted exactly once. The core_clk to ctl_clk paths are timed both ways.
     - bench run ``backpressure`` of release 1.1 (drops under back-pressure at the
       narrowest and the widest span, and saturation at 255 without wrap); two drops
       at one ctl_clk edge cannot be reached from the ports, so the unit bench of
       ``make check-drop-count`` drives them; sign-off timing of the flag registers to
       the count in both modes
   * - DR-27
     - A reset of one domain alone in mid-traffic. A ctl reset must clear the count
       with OVERFLOW, a core reset must keep it, and the drops of an acq reset's FIFO
       clear must be counted, while the words lost with the FIFO's contents are not
       drops. A core reset clears the write side's flags, so a drop at one of its
       last two edges can be lost.
     - medium
     - The specification gives each reset's effect on the count and states that a
       drop at the last two core_clk edges before a core reset may go uncounted,
       together with OVERFLOW, so that the two still agree.
     - bench runs ``core_reset``, ``ctl_reset`` and ``acq_reset`` of release 1.1
       (each reset alone in mid-traffic with the count checked after it, and a STATUS
       read in the first ctl_clk cycle after each reset ends); drops reaching the
       register file during a ctl reset in ``make check-drop-count``
   * - DR-28
     - At 1.25 GHz release 1.1's layout fails setup at SS on 6 endpoints and keeps
       less than 10 ps on 36 more, and the grade closes them with SLVT cells (10.4%
       of the cells today, at most 32%) and sizing. An SLVT cell is faster at FF as
       well, so a short path through it can lose its hold margin, and any useful
       skew toward a capture register is taken from hold. The worst hold at FF is
       already 10.1 ps, the repair margin.
     - medium
     - SLVT cells go only on the cones of paths below the setup margin, hold repair
       follows every setup repair in both modes at both corners with its 10 ps
       margin, and the grade adds no skew group. Hold buffers are held to the
       specification's 8% of standard-cell area, which the grade does not scale.
     - the path check's hold at FF and the target check's SLVT share and hold-buffer
       area on the grade's layout g3 (hold 10.1 ps in func and 6.8 ps in shift,
       SLVT 12.5%, hold buffers 4.0%), the sign-off's hold in both modes at every
       corner (run grec, +1.9 ps in shift at FF the least); release 1.1 at the
       grade's clocks in Alkes-DDC clocking, section 1.25 GHz grade (run sta1g25)
   * - DR-29
     - The band inputs get 520 ps outside at 800 ps, which leaves 280 ps inside the
       block against 291.3 ps at 1.2 GHz. On release 1.1's layout the worst band
       input keeps 20.9 ps, and the three or four hold buffers in front of every
       capture register take 128 ps of the 280 ps on average at SS. They are there
       for scan shift, which holds the inputs 0 ps after the edge, against 40 ps in
       func. A grade layout that pads more, or clocks the capture registers early,
       can lose the rest.
     - medium
     - The capture registers stay at offset 0, within 30 ps of the mean arrival. An
       early capture group trades setup for hold at nearly the rate of the buffers,
       and is kept for a layout in which the band input keeps less than 10 ps
       (Alkes-DDC clocking, section 1.25 GHz grade).
     - the path check's group band input to capture at SS and FF on layout g3 (52.6
       and 53.8 ps), and the sign-off's port budgets (run grec)
   * - DR-30
     - With release 1.0's bound of 833 ps kept at a core_clk period of 800 ps, two
       successive increments of the write pointer could reach the read side's
       first stage with their Gray bits out of order, and the read side could see
       a pointer that was never written. The FIFO clear also counts its settling in
       cycles, so the new ratio of acq_clk to core_clk (1250 to 800 ps, against
       1250 to 833.33 ps) sets how far the acknowledge trails the cleared pointer.
     - high
     - The grade's constraints bound every path into a first stage, and from a
       reset pin, to 800 ps. The acknowledge trails the cleared pointer by at least
       3,200 ps on the write side and 2,500 ps on the read side, more than one
       receiving period plus the bound (2,050 and 1,600 ps), so the RTL stays as it
       is. On release 1.1's layout the longest bounded path keeps 485.8 ps of the
       bound (run sta1g25).
     - the grade's sign-off timing against the bound of 0.8 ns in its limits, and
       bench runs ``core_reset``, ``acq_reset`` and ``backpressure`` with
       ``+period_ns=0.8`` (run grec)
   * - RR-1
     - The equivalence reference of an ECO is built from release 1.0's synthesized
       netlist and the same edit list that patches the layout. A wrong edit is then
       on both sides and the proof passes it, and that netlist also lacks the scan
       nets that the edit list rewires.
     - high
     - The reference is the synthesis of the patched RTL. Only the fan-in cones of
       the output stage's two scale products, a unit whose RTL the patch does not
       touch, are taken from release 1.0's synthesis, joined by the names of their
       input registers (``make eco-reference``, which stops if the unit's RTL or a
       cone input's name differs). Every cell that the patch adds is proved against a
       synthesis that the edit list did not produce.
     - the ECO configuration's equiv on that reference (run ``ecoref1``, every point
       decided, and the release run ``release11s``); the rtl check's list of
       unproved points read for the 17 registers that the patch adds or changes, none
       of them listed (run record ``release11s``); ``make check-eco-reference-fault``
   * - RR-2
     - The sign-off's size check admits a synthesized netlist of up to 1.5 times
       the cell count of the limits, so the grade's 100,000 admits 150,000 logic
       cells, three times the planned size.
     - low
     - None in the limits, since the grade keeps the value of the released limits.
       The floorplan check's utilization band on the fixed outline bounds the size
       far more tightly.
     - ``make check-floorplan`` on the grade's layout g3 (53.2% after placement)
   * - RR-3
     - Insertion, skew and hold-buffer bounds scaled with the period to 800 ps
       (336, 403 and 76.8 ps) would fail a grade layout with 345 ps of insertion
       that meets the specification, and a hold-buffer budget raised with them
       would relax a target.
     - medium
     - The grade keeps the specification's 350 and 420 ps of insertion, 80 ps of
       skew, offsets within 150 ps of nominal and 20 ps of intent, and 8% of
       hold-buffer area. Only the schedule's offsets and the reset settling are
       derived again, in Alkes-DDC clocking, section 1.25 GHz grade.
     - ``make check-targets`` on the grade's layout g3 (insertion 319.8, 326.6 and
       169.5 ps, skew at most 20.3 ps, hold buffers 4.0%)
   * - RR-4
     - Release 1.0's core leaves 97 um² (1.5%) over the first synthesis at 52%. The
       drop count's cells, about 1% of spare cells and the area that synthesis
       adds at the faster clock push the grade past it on the fixed outline.
     - medium
     - The grade holds 52% as release 1.0's check does. Spare cells, added after
       global placement, are reported apart, and growth past 52% is listed with its
       cause rather than met with a new outline.
     - ``make check-floorplan`` and the target check's starting utilization on the
       grade's placement (52.5% on layouts g1 to g3, listed in the README with its
       cause)
   * - MR-1
     - Most core_clk leaves near the output stage come out of its four clock gates.
       A clip flag on a gated leaf keeps its last value while the gate is closed, so
       CLIP is set again at every ctl_clk edge and cannot be cleared while ENABLE is
       0. On ungated leaves the two flags sit in clusters about 20 um apart with no
       hold buffer between them, while the grade keeps only 5.4 ps (func) and 1.9 ps
       (shift) of hold at FF.
     - high
     - Both core flags hang on one ungated core_clk leaf
       (``clknet_leaf_226__08604_``), and CLIP on an ungated ctl_clk leaf
       (``clknet_leaf_16__08605_``). The layout step times hold at FF in both modes
       on every new link and on the existing registers of both leaves. The spare
       buffers of clusters 4_5 and 5_5 stay free beside the pair.
     - the clip tests of the impulse run on the ECO's netlist in the sign-off's gate
       simulation (set, and clear while ENABLE is 0); the sign-off's hold in both
       modes at FF; the layout step's report of each new link (run metal7)
   * - MR-2
     - A spare flop stitched through an AO22 scan mux stops the floorplan check's
       chain trace, which follows scan inputs only through buffers and inverters,
       and the scan shift check reads the chain lengths from the grade's placement
       log, so a longer chain fails. A flop left off the chains is skipped by every
       check as a spare.
     - medium
     - Every new flop is stitched into a chain of its clock through a spare AO22
       selected by scan_en. The chain trace follows such a mux, and the layout's
       own chain report (``make chain-report``) feeds the scan shift check. No new
       flop is left off the chains.
     - ``make check-floorplan`` and ``make check-scan`` on the ECO's layout (16
       chains shift) and the stitch faults of ``make check-stitch``
   * - MR-3
     - The targets check leaves out every instance named spare_*, so the new
       sinks' insertion and skew are never read, and a used flop whose clock pin
       stayed on its tie would pass.
     - medium
     - A spare flop is left out only while its clock pin is on a tie net. The check
       lists every used spare flop with its group and offset against the bounds.
     - ``make check-targets`` on the ECO's layout and the clock fault of ``make
       check-stitch``
   * - MR-4
     - Each tapped net gains a pin and is routed again whole, and the router also
       moves neighbours and clock trunks, so a leaf on M6 or M7 can change and shift
       its sinks' arrival. A ceiling on rerouted nets from the edit list alone
       leaves out hold fixes and kit-view marker fixes.
     - medium
     - Every standing wire, the tapped nets' included, is held as special wiring
       during the route, and only branches, new nets and nets that lose a pin are
       routed, on M2 to M5. The frozen table keeps M6 to M9 and V5 to V8, and the
       ceiling of 63 nets counts the edit list, the planned hold fixes and the
       kit-view markers of g3 (none).
     - the ECO configuration's frozen check and goals (the first layout run metal4
       failed the frozen M6 and V5 on two planned hold fixes, which were then
       dropped)
   * - MR-5
     - Each sign-off DRC run reads 52 of the 260 windows, and the change's wires
       cross windows that a sample may miss, so one passing run says little about
       the only shapes that change the masks.
     - high
     - The windows that hold a changed wire or via, and those at the pin edges of
       the three edited SRAM views, are listed (``make drc-changed-windows``), and
       further samples are run until each is read by a passing run; a window that
       20 samples did not draw is listed.
     - the window count of the passing DRC samples on the ECO's layout (``make
       check-drc-changed-windows``, run record release13)
   * - LP-1
     - The register clock-gate wrapper holds an ICGx1. Into a 25 fF macro clock pin
       it gives about 196 ps of delay and a slew of 357 to 427 ps at SS, over the
       kit's 320 ps, and its enable check misses by about 75 ps on the LO table's
       enables.
     - high
     - The macro gates are ICGx8DC gates of the low threshold flavour in a wrapper
       of their own (``ddc_macro_clock_gate``). The enable budget at each gate is
       written out (Alkes-DDC clocking, section Enable budget), and a clock-tree
       trial on the first placement reports each pin's slew, each gate's delay and
       the enable checks at SS and FF before the layout run.
     - the clock-tree trial (run lptrial1: slews 33.4 to 35.2 ps, gate delays 36.0
       to 39.6 ps, enable slack at least 121.4 ps at SS), ``make check-targets`` on
       the final layout with its slew fault (``make check-targets-gates-fault``),
       and the sign-off's slew and clock-gating checks (run lp2)
   * - LP-2
     - The clock step takes each macro pin off its net and builds the early branch
       from that net, which behind a gate is the gate's output, so the gate stays on
       the register tree and the macro pin arrives at least 80 ps late against an
       intent of -40 ps. It also names one branch buffer per root net and expects a
       buffer as the last driver.
     - high
     - Where the level sets a gate master, the clock step takes the gates' clock
       pins off the register trees with the macro pins, builds the branch to the
       gates, puts delay buffers ahead of each gate and names them by the macro pin.
       The branch's lead less the gate's delay brings the table pins to -40 ps, so
       the intent stands.
     - the clock step's log and the clock-tree trial (offsets -39.8 to -44.3 ps at
       SS), ``make check-targets`` on the final layout (every gate on the macro
       branch) and its fault of a gate hung on a register leaf
   * - LP-3
     - The plan said a disabled macro holds its read data in the kit's model, but
       the kit's models of the 256x32 SRAM and the register file make the read data
       unknown at every edge with the enable low. A gate enable computed a cycle
       earlier as a superset could hide a missing edge.
     - medium
     - The plan states what gating removes: only edges at which the macro's enable
       is low. Each gate takes the macro's own enable, and each macro wrapper asserts
       that its gate is enabled at every edge at which the macro is.
     - ``make check-macro-gates``: the twelve bench runs on the RTL with the
       wrappers' assertions and on the final netlist with a check bound to each
       gate, which also fails on an edge that passes a closed gate; its fault cases
       (a gate that misses accesses, a tied enable, a renamed gate, a gate held open)
   * - LP-4
     - The first estimate left out the history and tap tables and took the FIFO
       ports as enabled twice as often as they are, so the saving from gating was
       put at 8 to 11 mW, and a goal of 66.0 mW would have asked for a third of it.
     - medium
     - The goal is power on the workload at TT of at most 60.0 mW, set in the
       locked limits. The measured breakdown of g3 came first and replaces the
       estimate (Alkes-DDC power).
     - the sign-off's power figure on the new layout (run lp2), with the breakdown
       of g3 and of the new layout side by side in Alkes-DDC power and the run
       record of release 1.4
   * - MV-1
     - A parameter set only at synthesis, or in a generated copy of the top bench,
       would leave the equivalence check, the bench, coverage and mutants on two
       units while three are laid out, since the sign-off elaborates the RTL at its
       defaults and its bench may not override a parameter. The own RTL runs would
       also run two units.
     - high
     - The derivative's patch set sets the default of MAC_UNITS on the top module
       to 3, and the level's design description points at that tree. There is no
       synthesis parameter and no bench copy, and every own RTL run takes the
       derivative's tree at its default (the clip bench reads the unit count from
       the tree's top).
     - every bench run of the level printing ``MAC_UNITS 3, taps at R = 8: 23``
       (runs mac3bench and mac3l4), the sign-off's equivalence, gate-level runs,
       coverage and mutants on the derivative (run mac3l4), and ``make GRADE=mac3
       check-clip`` with its unit-count fault (``check-clip-units-fault``)
   * - MV-2
     - The sign-off reads cells against twice the estimate and lets synthesis hold
       1.5 times that in logic cells, so the bound would admit a design several
       times the size of a three-unit synthesis.
     - low
     - The bound stays as locked. The size is held by the starting utilization of
       52% on an outline fixed from the first synthesis, and by a check that the
       synthesized netlist holds a third unit.
     - ``make GRADE=mac3 check-third-unit`` (46,783 cells, 369 registers under
       ``g_unit[2]``; refuses release 1.4's netlist), the own utilization check
       (52.0%, run mac3l4own) and the cell counts in the run record of release 1.5
   * - MV-3
     - The die area that 52% gives was to go into the level's own configuration
       before the first layout and be locked only afterwards, so in that window the
       level's file could move the bound.
     - low
     - The goal of 24,800 um² and its calculation were committed before the first
       placement (commit cfac7b3), the own check holds the starting utilization
       within 0.5 points of 52%, and the bound moves only with a new synthesis and
       a reason in the run record.
     - the commit order of the configuration and the layout runs (run record of
       release 1.5), the sign-off's goal (die 24,765.4 um², run mac3l4) and the own
       utilization check (52.0%)
   * - MV-4
     - The plan counted 12 history reads plus the write in a frame at R = 8. The
       new long paths at three units are register to register across the east
       pool, and the holding-register adds, and both would show only outside the
       own path check's groups.
     - none
     - The history table is enabled in 12 of 16 cycles in all. The own path check
       has a group for the third unit's channel and half select and one for the
       holding-register adds, used where the design has a third unit.
     - ``make GRADE=mac3 check-paths`` on mac3l4 (setup at SS +401.3 and +67.7 ps,
       hold at FF +43.4 and +31.7 ps; run mac3l4own), ``make
       check-paths-three-unit-fault``, and the enable duties of the history and
       tap pins in Alkes-DDC power, section Release 1.5
   * - RF-1
     - Release 1.5's register file passed the kit-view check 12 nm off a core edge of
       2271 sites. The M3 and M5 tracks start at the die origin and repeat every
       0.144 um, so with the same gap on the narrower core of release 1.6 no M3 or
       M5 track would cross the 24 nm pins of all five register files, the failing
       case of layout mac3l1 on five macros.
     - high
     - The gap of every register file follows the core width, (0.012 - 0.054 x
       (2271 - sites)) mod 0.144 um. At the 2240 sites of the outline rule it would
       be 66 nm, beyond the floorplan check's 50 nm edge tolerance, so the core is
       2242 sites wide and the gap 30 nm.
     - ``make GRADE=mac3rf check-kit-views`` on the first route (layout rf1) and on
       the release layout (rf2): 0 markers at block shapes with the kit's views and
       with the copies, all five register files
   * - RF-2
     - The fallback floorplan, tap tables on the north and south edges, would fail
       the floorplan check, which accepts macros only at the west and east edges
       but for the NCO table.
     - low
     - The first floorplan, each channel's tables stacked at its east corner, was
       judged at global route and kept, so the fallback and the check's extension
       were not needed. The check still refuses a band table off the west and east
       edges.
     - global route of layout rf1 (3 gcell edges over adjusted capacity by 3
       tracks, each with free tracks, none at the stream slots), ``make GRADE=mac3rf
       check-floorplan`` and ``check-floorplan-fault``, and the port budgets in the
       sign-off (run rf2)
   * - RF-3
     - The plan first put a 40 ps loss of setup on the table write paths. The write
       inputs were already timed to the early table clock in release 1.5, so their
       budgets do not change.
     - none
     - Statement corrected in the plan. The own path check has a group for the
       table writes, which reads every release's layout.
     - ``make GRADE=mac3rf check-paths`` on rf2 (table writes +186 ps setup at SS
       and +27 ps hold at FF, run rf2own)
   * - TR-1
     - A ctl reset that takes effect in the ctl_clk cycle in which a table write is
       accepted clears the loader's request, address and write data at one edge,
       while the core side still holds the registered request. When the macro is
       free in exactly the core_clk cycle that starts at that edge, the grant
       writes zero to address 0 of the target (taps 0 and 1 of copy 0, or NCO
       entry 0). Copy 0 is the one that the next run uses, since the ctl reset
       clears ACTIVE_SET.
     - high
     - A grant of the band filter's table channel and of the LO table also needs
       the loader's live request (release 1.7 patch set).
     - bench run ``ctl_reset_tables`` on every level's tree, which fails on the
       trees without the mend (``make check-reset-tests-fault``)
   * - TR-2
     - A table write granted in the cycle before the core's registers are reset
       reaches its macro at the edge that resets them, and that edge clears the
       acknowledge, so the loader answers SLVERR for a write that was made. The interface allows only OKAY and written, or SLVERR and unchanged.
     - low
     - A table write is acknowledged at the edge that stores it, and the
       acknowledge has no reset and holds until the loader drops its request, so
       the loader sees it no later than the reset (release 1.7 patch set). The
       reset is kept out of the grant logic, where it would shorten the reset's
       settling time.
     - bench run ``core_reset_response`` on every level's tree, with the core's
       reset falling 0 to 8 core_clk edges after the write is accepted, for an
       NCO entry, a tap pair and an LO word, which fails on the trees without the
       mend
   * - TR-3
     - The release 1.7 layouts gave the core reset less time to settle at SS than
       each level's previous release: 158.1 ps on the 1.2 GHz block, 61.8 ps on the
       grade, 129.5 ps on the low-power revision and 156.3 ps on the register-file
       derivative. Hold repair put the delay of a scan_clk crossing into the first
       stage of the FIFO's read pointer synchronizer after the gate that merges the
       core reset into that stage, and on the 1.2 GHz block the reset's path
       through the sequencer's fill count had not been shortened, since it met the
       period.
     - medium
     - Each level has a floor, the settling of its previous release (Alkes-DDC
       clocking, section Resets and crossings). The layout steps aim the paths from
       each reset synchronizer's ``rst_hold`` at the floor and a guard, so setup
       repair shortens them and hold repair puts no delay on them below it, and the
       path check fails under the floor.
     - ``make [GRADE=...] check-paths``, which fails on the release 1.7 layouts c17,
       d17g, a17lp and a17rf, and ``check-paths-fault``; the layouts of every level
       after the mend (run record Release 1.7 layouts: the reset settling floors,
       sections Layouts and Sign-off)
