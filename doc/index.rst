Alkes-DDC
=========

Alkes-DDC is the zoom decimator of the oscilloscope acquisition ASIC, one block per
channel. It takes the two converter bands that cover the zoom window, mixes them down
with a coarse LO table, decimates them by a parallel-input comb, a recursive
integrator-comb and a complex band filter, rotates each band by a fine NCO, adds the
bands at the crossover and streams 16-bit I and Q through a two-clock FIFO. The block,
``alkes_ddc``, is one flat ASAP7 layout of about 50,000 placed instances and eight
SRAM macros, with a 1.2 GHz core clock.

The RTL is frozen at commit cb48b81, the last change to ``rtl/`` and ``models/``.
After it, an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and is recorded with that reason.

.. toctree::
   :maxdepth: 1

   specification
   interface
   band_filter
   floorplan
   clocking
   integration
   design_review
   offset_limit
   power
