Mutant survivors
================

The function runs function1 (commit 79cf2f2), bench2-1 and bench3-1 (commit after
the table-read check) drew the same 30 mutants over all modules and 20 in control
logic, and so did full2 and full3. The bench caught 25 of the 30 (26 needed) and 18
of the 20 (14 needed). Each survivor was built in a scratch copy of the RTL and run
beside the original under the whole bench, with every output port compared twice
per core and acq cycle, and with extra stress stimulus.

Survivors 14 and 19 changed what the ports show in some cycle, in behaviour that
the interface did not yet specify. The interface now gives both rules (Alkes-DDC
interface, sections Clear after an acq reset and Scan mode), the reference model
holds the edges of the FIFO clear, and the bench checks them in two runs:

* scan enters scan mode four times with the functional clocks stopped, with
  acq_rst_n, core_rst_n, ctl_rst_n and then all three asserted, and checks over 24
  scan_clk edges that the presented stream beat is held, that the queued words
  follow in order, that band_enable keeps its value and that a read of CONTROL still
  returns ENABLE.
* acq_reset ends with two more acq resets of about 100 core cycles, each timed so
  that one word is written one core cycle inside or outside each end of the clear.
  It checks the first word delivered after the reset and every STATUS read polled
  while the pin is low.

Run m1 (at the content of commit 464e1d3, ``signoff run signoff/alkes_ddc.toml -j 4 --only
design,bench,coverage,mutants``) on the same draw:

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - m1
   * - Mutants caught, all modules (26 needed)
     - 25 of 30
     - 27 of 30
   * - Mutants caught, control (14 needed)
     - 18 of 20
     - 18 of 20
   * - Lines / branches covered
     - 99.787% / 98.418%
     - 99.787% / 98.418%
   * - Bench runs, all passing
     - 11
     - 12

.. code-block:: none

   PASS  mutants
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   14,all,caught,test=scan,"rtl/ddc_reset_sync.sv:32: '!scan_mode' stuck at 1 ..."
   19,all,caught,test=acq_reset,"rtl/ddc_sync.sv:14: bit 9 of a constant inverted ..."

The same mutants, built by hand in a scratch copy of the RTL and run in the bench as
the sign-off command builds it, fail these lines while the design passes every run:

.. code-block:: none

   mutant 14, test=scan:
   ERROR: at edge 8540: stream beat ffc9fe93fdb5fef5 not held before scan_clk edge 3
   ERROR: at edge 8540: words 16 to 19 were queued at scan entry and not delivered
   mutant 19, test=acq_reset:
   acq reset: entries dropped from edge 9967 to 10097, word 64 entered at 9968 and set OVERFLOW, first read as 1 at edge 9977
   acq reset: words 64 to 67 lost, word 68 entered at edge 10096 and was the first delivered
   ERROR: at edge 10380: first word after the acq reset is 68, expected 69 (entering at edge 10128)

Under mutant 19 the read side clears as soon as it leaves reset, so it withdraws
its request two acq_clk cycles early and the write side writes again three core
cycles sooner. Two more scratch changes show that the other ends are checked too: a
write side that drops from the unsynchronized request fails the OVERFLOW reads of
the second reset, and a read side that settles one cycle longer loses the word that
must be kept. A scratch copy in which the core and ctl reset synchronizers ignore
scan_mode fails the scan run on band_enable and on the queued words. The new runs
were also run on the synthesized and final netlists of full3, from three random
starts and from all ones, and passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Now
   * - 8
     - the NCO table read of channel 1 moves from slot 9 to slot 11
     - only the cycle in which some NCO table responses arrive, which the interface
       bounds at 2R + 16 cycles and does not fix
     - survives
   * - 14
     - scan_mode no longer holds the FIFO write side's reset off
     - in scan mode an acq reset asserted before entry acts at the second and third
       scan_clk edges, dropping the presented beat and the queued words
     - caught by scan
   * - 15
     - the NCO angle register loads every cycle
     - none seen: its inputs change only in slots 0 and 1 and the table is read in
       slot 8 or 9
     - survives
   * - 16
     - the band-select first tag loses its reset
     - none seen over 24 core resets at every phase of a run start, because the
       mixer's own tag register is reset
     - survives
   * - 19
     - one bit of the acq-side copy of the write request resets to 1
     - the FIFO clear after an acq reset ends three core cycles sooner and keeps a
       word that must be dropped
     - caught by acq_reset
   * - 91 (control)
     - the sequencer's output enable is held at 1 in the first frame
     - none: the run's first output always starts a word
     - survives
   * - 103 (control)
     - the LO table snoop ignores the write flag
     - unreachable: a write can meet a data-path read of the same table only within
       four cycles of ENABLE falling with a retune pending, and a write needs six
     - survives

Mutant 110 (control), which picked the copy of a table read at the wrong time,
survived bench2-1 and is caught since bench3-1 by the retune run, after the
interface stated which copy such a read returns.

Survivors 15, 16 and 91 were not proved equivalent: the sign-off command's proof
did not finish on a design of this size, and the side-by-side runs show only that
no difference was seen. Survivor 8 is left free, because the interface bounds the
table response and no exact slot follows from it. Both bars are met, and the row of
the mutant bar was removed from the pending list. Run m1 left out every other
check, gatesim among them, so the figure for a whole run is still to come.

Release 1.3
-----------

The sign-off of release 1.3 (run m13) draws the same mutants on release 1.3's
sources and catches 27 of 30 and 19 of 20. Mutant 91 is now caught, by the impulse
run, which also holds the clip tests; which of its checks fails was not looked at.
Survivors 8, 15, 16 and 103 were looked at again for a test from the specification.
Each mutated copy ran in lockstep with the unchanged RTL through the twelve runs and
a longer stress run of table writes, resets and retunes at every word phase, with
all twelve output ports compared at every clock edge and counters on the cycles in
which the mutation takes effect (run mut13, scratch benches only). These are
simulations, not proofs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the lockstep runs showed
   * - 8
     - channel 1's NCO table read moves from slot 9 to slot 11
     - only the cycle of NCO table responses during a run (40 differences on the
       AXI4-Lite read channel in spans, a write response two core cycles early in
       rotate), which the interface bounds by 2R + 16 cycles without fixing it, and
       which value is used around a table write during a run, which it leaves free
   * - 15
     - the NCO angle loads at every core edge (its load term held at 1)
     - none at the ports: the angle is loaded again at slot 0 of every frame,
       before its read at slot 8 or 9, and no table fetch used an angle loaded in
       reset
   * - 16
     - the band-select first tag loses its reset
     - none at the ports: the core reset lasts at least two edges, so the tag is 0
       again when the reset ends, and its only user is reset too
   * - 103 (control)
     - the LO table snoop ignores the write flag
     - unreachable: the run stops 4 core edges after the swap, and the earliest
       following write reaches the table at edge 9, so no write was pending while
       the data path read its copy in 64 tries at every word phase

None of the four has an effect at the ports that the specification fixes, so the
bench gained no test for them, and they stay listed. The mode in which scan_mode
cuts a core reset to one edge was not simulated for survivor 16; the interface
leaves the state after it to what is shifted in.

Release 1.4
-----------

The sign-off of release 1.4 (run lp1, the first layout of the level
alkes_ddc_1g25_lp) draws the mutants on release 1.4's sources, which add a clock
gate at every macro clock pin. It catches 26 of 30 and 19 of 20, and both bars are
met.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 407 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   12,all,survived,,"rtl/ddc_macro_clock_gate.sv:10: u_band_filter.u_nco_table.u_clock_gate.enable stuck at 1 at pin ENA of u_band_filter.u_nco_table.u_clock_gate.u_icg"

The draw over all modules matches release 1.3's up to mutant 11. Mutant 12 is new,
on the NCO table's gate, and release 1.3's mutants 12 to 29 follow as 13 to 30, so
release 1.3's mutant 30 (caught) is no longer drawn. The control draw is
unchanged. The survivors compare as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.3
     - Change
     - Now
   * - 8
     - 8
     - channel 1's NCO table read moves from slot 9 to slot 11
     - survives
   * - 12
     - none
     - the NCO table's gate enable stuck at 1
     - caught by the macro gate check
   * - 16
     - 15
     - the NCO angle loads at every core edge (its load term held at 1)
     - survives
   * - 17
     - 16
     - the band-select first tag loses its reset
     - survives
   * - 103 (control)
     - 103
     - the LO table snoop ignores the write flag (now line 63)
     - survives

Under mutant 12 the NCO table's macro is clocked at every core edge. At an edge
with its enable low the macro does nothing in the project's model, and no logic
reads its output later than the cycle after an enabled edge, so every port behaves
as before and only the power of the macro clock pin grows. The bench cannot see
that, and the sign-off's mutant step runs only the bench, so mutant 12 stays a
survivor in its count.

The macro gate check (make GRADE=1g25lp check-macro-gates) now also counts the
closed edges of each gate, at which the macro's enable and scan_en are both low,
and fails a run when the gate output or the macro clock pin is not low while the
clock is high after such an edge. An unknown level counts as a passed edge. On the
unchanged RTL and on the final netlist of lp1 every gate passes none of its closed
edges (156,086 to 245,545 a gate over the twelve runs). The fault target
(check-macro-gates-fault) builds mutant 12 as a copy of the patched tree, with the
gate enable in the 256x32 wrapper tied to 1 (only the NCO table uses that
wrapper), and the same fault at the gate's ENA pin in a copy of the netlist. Both
fail all twelve runs, while the bench passes in each of them:

.. code-block:: none

   macro gates: run test_workload: gate check failed: ERROR: tests/macro_gate_check.sv:81: macro gate alkes_ddc_tb.dut.u_band_filter.u_nco_table.u_gate_check: disabled at the edge at 2.400 ns, but the edge passed (GCLK 1, macro clock 1)
   macro gates: alkes_ddc_tb.dut.u_band_filter.u_nco_table.u_gate_check: 247208 edges, 11015 enabled, 0 missed, 236145 closed, 236145 passed while closed in 12 runs; ...
   FAIL macro gates: 12 of 12 runs failed on the rtl (13 s)
   macro gates: alkes_ddc_tb.dut.nco_table_gate: 247208 edges, 11015 enabled, 0 missed, 236145 closed, 236145 passed while closed in 12 runs; ...
   FAIL macro gates: 12 of 12 runs failed on the netlist (181 s)

Survivors 8, 16, 17 and 103 keep release 1.3's analysis. The patch leaves
ddc_slot_sequencer.sv, ddc_nco.sv and ddc_input_capture.sv unchanged. In
ddc_lo_table.sv it adds only the scan_en port, which moves the snoop from line 62
to 63, and the test enable of the two table wrappers. The gates pass every enabled
edge (0 missed in the macro gate check), so each macro sees the accesses of
release 1.3. The lockstep runs mut13 were not repeated on release 1.4's sources.
No run of the bench gives a gate an edge at which scan_en is high and the macro's
enable is low, so that case of the gate is not exercised.

Release 1.5
-----------

The derivative's sources differ from release 1.4's only in the default of
MAC_UNITS, so the mutants are drawn on a three-unit design. The mutant step on
those sources (run mac3-mut, commit cfac7b3) catches 26 of 30 and 19 of 20, and both
bars are met. The survivors are release 1.4's, renumbered where the draw moved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.4
     - Change
     - Lockstep runs at three units (make mutant-lockstep)
   * - 8
     - 8
     - channel 1's NCO table read moves from slot 9 to slot 11
     - ports equal in 11 runs; in rotate the first difference is the cycle of an
       NCO table write response, which the interface bounds without fixing it
   * - 12
     - 12
     - the NCO table's gate enable stuck at 1
     - not run; caught by the macro gate check
   * - 15
     - 16
     - the NCO angle loads at every core edge (its load term held at 1)
     - ports equal in all 12 runs, the load term different in 247,097 of 251,098
       core cycles
   * - 16
     - 17
     - the band-select first tag loses its reset
     - ports equal in all 12 runs, the tag different in one cycle a run, inside
       the power-on reset
   * - 104 (control)
     - 103
     - the LO table snoop ignores the write flag
     - ports equal, and the snoop term never different (0 of 251,098 cycles)

The lockstep runs are kept as a project check this time. ``make mutant-lockstep``
(``tests/mutant_lockstep.sh``) copies the derivative's RTL twice, applies each
survivor's patch of ``tests/cases/mutants`` to one copy, and runs both side by side
under the locked bench through its twelve runs, comparing all twelve outputs at
every edge of the four clocks and counting the core cycles in which the mutated
signal differs. Until the first difference both copies get the stimulus that the
mutant would get alone. After it the bench answers only the unchanged copy, so
later differences are listed but not judged, and the check fails when the first
difference includes a port that the patch does not name as free. Only mutant 8
names ports as free (the AXI4-Lite responses, Alkes-DDC interface, section Tables).
``make mutant-lockstep-fault`` runs caught mutant 96 (the sequencer's run term
dropped from its reset), which differs on the stream in ctl_reset and fails.

In rotate the copy with mutant 8 accepted 63 fewer register writes than the
unchanged one after the first difference, tap writes among them, so its later
stream differences come from the bench answering the other copy. The sign-off's own
bench passes rotate with this mutant. Mutant 15 changes the angle in at most three
cycles a run, never in one in which its index or quadrant is read (a one-off probe,
not kept). No test from the specification can see survivors 8, 15, 16 or 104, so
none was added, and they stay listed. These are simulations with the bench's
default seed, not proofs. The case in which scan_mode cuts a core reset to one
edge was not simulated for survivor 16. Mutant 12 is caught by ``make GRADE=mac3
check-macro-gates-fault``, as for release 1.4.

The tables of releases 1.3 and 1.4 described mutant 15 (16 in release 1.4) as an
angle that also loads during a core reset. The mutated netlist holds the load term
at 1 in every cycle, as run m1 read it, and those rows now say so.

Release 1.6
-----------

The sign-off of release 1.6 (run rf1) draws the mutants on the derivative's tree
with its band tables on the two-port register file. It catches 26 of 30 and 19 of
20, and both bars are met.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1351 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The draw over all modules now takes mutant 9 from the tables' new wrapper (caught by
acq_reset), and release 1.5's survivors 12, 15 and 16 follow one number later. The
control draw keeps its survivor. Every survivor lies in a file that release 1.6 does
not change.

Each survivor ran beside release 1.6's unchanged tree through the twelve runs
(``make GRADE=mac3rf mutant-lockstep``, run rf-mut, 60 simulations four at a time in
81 s), with all twelve outputs compared at every clock edge:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.5
     - Change
     - Lockstep runs on release 1.6's tree (rf-mut)
   * - 8
     - 8
     - channel 1's NCO table read moves from slot 9 to slot 11
     - ports equal in 11 runs; in rotate the first difference is an NCO table write
       response (BVALID at 11,112.3 ns), which the interface bounds without fixing
       it; the read term different in 7,937 of 251,098 core cycles
   * - 13
     - 12
     - the NCO table's gate enable stuck at 1
     - ports equal in all 12 runs, the NCO table's read data never different (0 of
       251,098 core cycles); caught by the macro gate check
   * - 16
     - 15
     - the NCO angle loads at every core edge (its load term held at 1)
     - ports equal in all 12 runs, the angle different in 8 of 251,098 core cycles
       (in spans, retune, core_reset and regs), the NCO's phasor never
   * - 17
     - 16
     - the band-select first tag loses its reset
     - ports equal in all 12 runs, the tag different in one cycle a run, at the
       first core edge of the power-on reset
   * - 104 (control)
     - 104
     - the LO table snoop ignores the write flag
     - ports equal, and the snoop term never different (0 of 251,098 cycles)

The counts of mutants 8, 17 and 104 are release 1.5's to the cycle. The patches of
mutants 13 and 16 watch a signal nearer the outputs than release 1.5's did, the NCO
table's read data and the angle itself.

Under mutant 8 the phasor of channel 1 loads two core cycles later than in the
unchanged design. It differs in 3,053 of 251,098 core cycles (the same patch
watching the phasor, a one-off run), but the rotation takes it in an early slot of
the next frame, after both loads. The moved read also moves the free cycle in which
a register access reaches the NCO macro, and so the cycle of its response. The
interface bounds that response at 2R + 16 core cycles without fixing the cycle
(Alkes-DDC interface, section Tables), so the AXI4-Lite responses are free ports of
this patch. In rotate the stream differs from 15,009.9 ns on, after the first
difference, when the bench answers only the unchanged copy. The sign-off's bench
passes rotate with this mutant alone.

Under mutant 16 the angle takes a change of the count or of the held phase at once
instead of at the load that follows the advance. In two one-off runs of the same
patch the NCO's phasor_re and phasor_im were equal in every one of the 251,098 core
cycles, so no different angle was ever read. The angle is internal, and only the
clock of its gate, open at every edge, costs power.

Under mutant 13 the NCO table's macro is clocked at every core edge. The macro does
nothing at an edge at which its enable is low, so its read data, and every port,
stay as before. The specification fixes no port for the edges at a macro clock pin,
which cost power only. The macro gate check catches the mutant. On a copy of the
tree with the patch applied, ``make GRADE=mac3rf check-macro-gates`` fails every one
of the twelve runs at the first closed edge, while each of them ends with BENCH
PASS, and fails the scan_en run too:

.. code-block:: none

   macro gates: run test_workload: gate check failed: ERROR: tests/macro_gate_check.sv:81: macro gate alkes_ddc_tb.dut.u_band_filter.u_nco_table.u_gate_check: disabled at the edge at 2.502 ns, but the edge passed (GCLK 1, macro clock 1)
   macro gates: alkes_ddc_tb.dut.u_band_filter.u_nco_table.u_gate_check: 251194 edges, 11073 enabled, 0 missed, 240073 closed, 240073 passed while closed in 12 runs; ...
   FAIL macro gates: 12 of 12 runs failed on the rtl, and the scan_en run failed (12 s)

The same RTL runs on the unchanged tree pass, with 0 of the 240,073 closed edges
passed (17 s), and the netlist runs of that target on the level's unchanged final
netlist passed as well (98 s).

Mutants 17 and 104 keep release 1.3's analysis. The tag of mutant 17 is 0 again
before the core reset ends, and its only user is reset too. The snoop of mutant 104
cannot meet a pending write, because the run stops 4 core edges after the swap and
the earliest following write reaches the table at edge 9.

No survivor differs at a port that the specification fixes, so release 1.6's bench
gained no test, and the five stay listed. ``make GRADE=mac3rf mutant-lockstep-fault``
runs caught mutant 96, which is drawn and caught under that number on release 1.6's
tree too. It differs on the stream in ctl_reset at 13,027.5 ns and fails (19 s).
These are simulations with the bench's default seed, not proofs. The case in which
scan_mode cuts a core reset to one edge was not simulated for mutant 17, and the
power that mutants 13 and 16 add was not measured.

Release 1.7
-----------

The sign-off of each level of release 1.7 draws the mutants on the level's tree with
the mend of the table channel. Both bars are met at every level. The release
layouts e17 to e17rf give the counts and survivors below, the same as the first
release 1.7 layouts c17, d17g, a17lp, a17m3 and a17rf.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - All modules
     - Control
     - Survivors
   * - 1.2 GHz block (e17)
     - 27 of 30
     - 18 of 20
     - 8, 15, 16, 92 and 104 (control)
   * - 1.25 GHz grade (e17g)
     - 27 of 30
     - 19 of 20
     - 8, 15, 16 and 104 (control)
   * - low-power revision (e17lp)
     - 26 of 30
     - 19 of 20
     - 8, 12, 16, 17 and 104 (control)
   * - three-MAC derivative (e17m3)
     - 26 of 30
     - 19 of 20
     - 8, 12, 15, 16 and 105 (control)
   * - register-file derivative (e17rf)
     - 26 of 30
     - 19 of 20
     - 8, 13, 16, 17 and 105 (control)

The survivors are the mutants of the earlier releases under the same or a nearby
number: the NCO read slot (8), the NCO table's gate enable (12 or 13), the angle load
(15 or 16), the band-select first tag's reset (16 or 17), the LO table snoop's write
flag (104 or 105) and, on the 1.2 GHz block, whose bench lacks the clip tests of
release 1.3, the sequencer's output enable (92, release 1.0's 91). The mend adds
mutation points before them, so the last two move up by one number against the
earlier draws (the snoop's from 103 to 104 on the two-unit levels and from 104 to
105 on the derivatives).

Each survivor of the two derivatives ran beside its unchanged tree through the
twelve runs (``make mutant-lockstep`` and ``make GRADE=mac3rf mutant-lockstep``,
run mut17): no mutant differs at a port that the specification fixes. Under mutant 8
the first difference is a table response on the register port, which the interface
bounds without fixing it, in the rotate run as before and now also in ctl_reset,
whose table sequence writes the NCO table during a run.
