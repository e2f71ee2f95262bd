Mutant survivors
================

The function runs function1 (commit 79cf2f2), bench2-1 and bench3-1 (commit after
the table-read check) drew the same 30 mutants over all modules and 20 in control
logic. The bench catches 25 of the 30 (26 needed) and 18 of the 20 (14 needed).
Each survivor was built in a scratch copy of the RTL and run beside the original
under the whole bench, with every output port compared twice per core and acq
cycle, and with extra stress stimulus.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
   * - 8
     - the NCO table read of channel 1 moves from slot 9 to slot 11
     - only the cycle in which some NCO table responses arrive, which the interface
       bounds at 2R + 16 cycles and does not fix
   * - 14
     - scan_mode no longer holds the FIFO write side's reset off
     - none in functional mode; in scan mode an acq reset already asserted lasts up
       to three scan_clk edges longer, which the interface does not specify
   * - 15
     - the NCO angle register loads every cycle
     - none seen: its inputs change only in slots 0 and 1 and the table is read in
       slot 8 or 9
   * - 16
     - the band-select first tag loses its reset
     - none seen over 24 core resets at every phase of a run start, because the
       mixer's own tag register is reset
   * - 19
     - one bit of the acq-side copy of the write request resets to 1
     - the FIFO clear after an acq reset ends about three acq cycles sooner and
       drops fewer words; no stale, repeated or reordered word over six seeds, and
       the interface does not give the length of the clear
   * - 91 (control)
     - the sequencer's output enable is held at 1 in the first frame
     - none: the run's first output always starts a word
   * - 103 (control)
     - the LO table snoop ignores the write flag
     - unreachable: a write can meet a data-path read of the same table only within
       four cycles of ENABLE falling with a retune pending, and a write needs six

Mutant 110 (control), which picked the copy of a table read at the wrong time,
survived bench2-1 and is caught in bench3-1 by the retune run, after the
interface stated which copy such a read returns.

Survivors 15, 16 and 91 were not proved equivalent: the sign-off command's proof
did not finish on a design of this size, and the side-by-side runs show only that
no difference was seen. No test was added for 8, 14 and 19, because any check that
caught them would test behaviour that the specification leaves free. The bar for
all modules stays missed by one mutant and is listed as open.
