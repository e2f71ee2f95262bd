# Release 1.6 beside release 1.5 through the twelve runs of the bench, every
# output compared at every edge, the history and tap read data and every
# access of the four band tables once a core cycle
RELEASE_LOCKSTEP_WORK := build/release_lockstep
RELEASE_LOCKSTEP_THREADS ?= 4
RELEASE_LOCKSTEP_SIGNAL := u_band_filter.history_rdata u_band_filter.taps_rdata

# Each side's macro below a band table and its pins, in the order instance,
# write enable, write address, write data, read enable, read address.
RELEASE_LOCKSTEP_TABLES := u_band_filter.u_history_0 u_band_filter.u_history_1 u_band_filter.u_taps_0 u_band_filter.u_taps_1
RELEASE_LOCKSTEP_ACCESS := u_macro ce_in&&we_in addr_in wd_in ce_in&&!we_in addr_in
RELEASE_LOCKSTEP_CHANGED_ACCESS := u_macro wen_in waddr_in wdata_in ren_in raddr_in

release_lockstep = LOCKSTEP_DESIGN=$(GRADE_DESIGN_mac3) LOCKSTEP_WORK=$(RELEASE_LOCKSTEP_WORK)/$(1) \
  LOCKSTEP_CHANGED=$(MAC3RF_TREE) LOCKSTEP_CHANGED_DESIGN=$(GRADE_DESIGN_mac3rf) \
  LOCKSTEP_SIGNAL='$(RELEASE_LOCKSTEP_SIGNAL)' LOCKSTEP_TABLES='$(RELEASE_LOCKSTEP_TABLES)' \
  LOCKSTEP_ACCESS='$(RELEASE_LOCKSTEP_ACCESS)' LOCKSTEP_CHANGED_ACCESS='$(RELEASE_LOCKSTEP_CHANGED_ACCESS)' \
  THREADS=$(RELEASE_LOCKSTEP_THREADS) tests/mutant_lockstep.sh $(MAC3_TREE) $(2)

.PHONY: release-lockstep release-lockstep-fault
release-lockstep: mac3rf-tree mac3-tree
	$(call release_lockstep,release,)

# A history write one slot late must differ at a port. The same write moved
# one slot late with its address and data leaves the ports equal, and must
# differ in the accesses of its table in the slot that it left.
release-lockstep-fault: mac3rf-tree mac3-tree
	@mkdir -p $(RELEASE_LOCKSTEP_WORK)
	! $(call release_lockstep,late,tests/cases/late_history_write.patch) > $(RELEASE_LOCKSTEP_WORK)/late.log 2>&1
	grep -E "^release lockstep: late_history_write workload: ports differ at [0-9.]+ ns on .*m_axis_tdata" \
	  $(RELEASE_LOCKSTEP_WORK)/late.log
	grep -E "^FAIL release lockstep: 1 of 1 changed copies differ from $(MAC3_TREE) at the ports" \
	  $(RELEASE_LOCKSTEP_WORK)/late.log
	! $(call release_lockstep,moved,tests/cases/moved_history_write.patch) > $(RELEASE_LOCKSTEP_WORK)/moved.log 2>&1
	grep -E "^release lockstep: moved_history_write: equal at the ports in 12 of 12 runs" \
	  $(RELEASE_LOCKSTEP_WORK)/moved.log
	grep -E "^release lockstep: moved_history_write: accesses in [0-9]+ core cycles: u_band_filter.u_history_0 [0-9]+ writes and [0-9]+ reads, differs in 0 core cycles, in 0 runs; u_band_filter.u_history_1 [0-9]+ writes and [0-9]+ reads, differs in [1-9][0-9]* core cycles, in 12 runs; u_band_filter.u_taps_0 [0-9]+ writes and [0-9]+ reads, differs in 0 core cycles, in 0 runs; u_band_filter.u_taps_1 [0-9]+ writes and [0-9]+ reads, differs in 0 core cycles, in 0 runs$$" \
	  $(RELEASE_LOCKSTEP_WORK)/moved.log
	grep -E "^release lockstep: moved_history_write workload: accesses in [0-9]+ core cycles: .*u_band_filter.u_history_1 differs in [0-9]+ of [0-9]+ core cycles, first in core cycle [0-9]+ at [0-9.]+ ns \(write original 1 " \
	  $(RELEASE_LOCKSTEP_WORK)/moved.log
	grep -E "^FAIL release lockstep: 1 of 1 changed copies differ from $(MAC3_TREE) in the table accesses, moved_history_write first in u_band_filter.u_history_1 in core cycle [0-9]+ at [0-9.]+ ns of the workload run" \
	  $(RELEASE_LOCKSTEP_WORK)/moved.log
