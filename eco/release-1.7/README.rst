Release 1.7 patch set
=====================

Release 1.7 mends the table channel at a reset of one clock domain alone, at
every level. A table write ends OKAY with its entry written, or SLVERR with the
entry unchanged, and a ctl reset changes no entry that no access addressed
(Alkes-DDC interface, sections Resets and Collisions and order). Nothing else
changes at the ports or in the register map.

The patches apply to release 1.1's tree after its own, so ``make eco-tree``
writes release 1.1's function with the mend to ``build/eco/tree``, and every
later tree (releases 1.3 to 1.6) inherits it. Each level is laid out again from
its tree.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the grants of the band filter's table channel and of the LO table held
       off while the loader's request is low, every table write acknowledged at
       the edge that stores it, and the acknowledges kept, without a reset,
       until the loader drops its request
   * - ``bench.patch``
     - a table sequence at the end of each of the top-level testbench's runs
       ``ctl_reset`` and ``core_reset``, which reproduce both faults cycle by
       cycle and fail without ``rtl.patch`` (``make check-reset-tests-fault``)

The loader holds a table address and write data only while its request is
raised, and a ctl reset clears them at the same ctl_clk edge as the request.
The core side registers the request, so without the mend it could grant one
more cycle on the cleared address and data. A grant now also needs the live
request.

The core's reset clears its registers at the second core_clk edge after the pin
falls, and the loader learns of it from STATUS.CORE_RESET, which is set at that
edge. A write granted in the cycle before that edge is stored at it, and its
acknowledge, which the reset used to clear, now rises at the same edge and is
held until the loader drops its request. The loader therefore sees the
acknowledge no later than the reset and answers OKAY. No grant follows, since
the registered request is cleared at that edge. A band filter table write is
thus acknowledged one core_clk cycle earlier than before in every case, and a
table write's response can come one ctl_clk cycle earlier. Reads and the LO
table keep their cycles. The reset does not enter the grant logic, so the
reset's path to the macro pins, and its settling time, are as before.
