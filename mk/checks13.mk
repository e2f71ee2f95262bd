# Scan chains and clock targets of a layout changed after placement, where a
# metal-only ECO stitches spare flops into the chains through spare muxes.

# chain report of the layout in CHAIN_FOLDER, in the lines of the placement
# log, for check-scan on that layout (CHECK_CHAIN_LOG)
CHAIN_FOLDER ?= build/metal
CHAIN_KIT_BUILD ?= build/grade_$(METAL_GRADE)
chain_report = FLOW_GRADE=$(METAL_GRADE) FLOW_BUILD=$(CHAIN_KIT_BUILD) CHAIN_LAYOUT=$(1) CHAIN_REPORT=$(2) \
  openroad -no_splash -exit flow/chain_report.tcl

.PHONY: chain-report
chain-report: $(CHAIN_FOLDER)/logs/chains.rpt

%/logs/chains.rpt: %/6_final.def flow/chain_report.tcl scripts/scan_trace.tcl constraints/scan_chains.tcl
	@mkdir -p $(@D)
	$(call chain_report,$<,$@.new) > $(@D)/chain_report.log 2>&1
	mv $@.new $@

# A spare flop of the grade's layout stitched into a core_clk chain through
# its cluster's mux and inverter, and three faults of it: the chain on the
# mux's functional input, the mux's select left on its tie, and the flop's
# clock left on its tie.
STITCH_BASE := build/grade_$(METAL_GRADE)
STITCH := build/checks13
STITCH_CASES := good data select clock

$(STITCH)/stitch_%.def $(STITCH)/stitch_%.v: $(STITCH_BASE)/6_final.def tests/cases/spare_stitch.tcl
	@mkdir -p $(@D)
	FLOW_GRADE=$(METAL_GRADE) FLOW_BUILD=$(STITCH_BASE) STITCH_DEF=$< STITCH_CASE=$* STITCH_OUT=$(STITCH)/stitch_$* \
	  openroad -no_splash -exit tests/cases/spare_stitch.tcl > $(STITCH)/stitch_$*.log 2>&1

.PHONY: check-stitch check-floorplan-stitch check-floorplan-stitch-fault check-chain-report-fault \
  check-scan-stitch check-scan-stitch-fault check-targets-stitch check-targets-stitch-fault

check-stitch: check-floorplan-stitch check-scan-stitch check-targets-stitch \
  check-floorplan-stitch-fault check-chain-report-fault check-scan-stitch-fault check-targets-stitch-fault

stitch_floorplan = FLOW_GRADE=$(METAL_GRADE) FLOW_BUILD=$(STITCH_BASE) CHECK_DEF=$(STITCH)/stitch_$(1).def \
  openroad -no_splash -exit scripts/check_floorplan.tcl > $(STITCH)/floorplan_$(1).log 2>&1

check-floorplan-stitch: $(STITCH)/stitch_good.def
	$(call stitch_floorplan,good) || { grep FAIL $(STITCH)/floorplan_good.log; exit 1; }
	grep -E "^ok   1 spare flops stitched \(spare_[0-9]+_[0-9]+_flop0 on chain [0-9]+\)" $(STITCH)/floorplan_good.log

# the chain trace must refuse the chain on the mux's functional input, a mux
# whose select is not scan_en, and a spare flop without a clock
check-floorplan-stitch-fault: $(STITCH)/stitch_data.def $(STITCH)/stitch_select.def $(STITCH)/stitch_clock.def
	! $(call stitch_floorplan,data)
	grep -E "^FAIL scan chain [0-9]+ enters the mux spare_[0-9_]+_mux0 at B2, not at its scan data pin A2" $(STITCH)/floorplan_data.log
	grep -E "^FAIL spare flop spare_[0-9_]+_flop0 is wired but on no scan chain" $(STITCH)/floorplan_data.log
	! $(call stitch_floorplan,select)
	grep -E "^FAIL scan chain [0-9]+ meets spare_[0-9_]+_mux0, whose terms are not selected by scan_en and its inverse" \
	  $(STITCH)/floorplan_select.log
	! $(call stitch_floorplan,clock)
	grep -E "^FAIL scan chain [0-9]+ holds spare_[0-9_]+_flop0 of no clock" $(STITCH)/floorplan_clock.log

$(STITCH)/chains_good.rpt: $(STITCH)/stitch_good.def flow/chain_report.tcl scripts/scan_trace.tcl
	$(call chain_report,$<,$@.new) > $(STITCH)/chains_good.log 2>&1
	mv $@.new $@

# the shift simulation of the stitched netlist with its own chain lengths
check-scan-stitch: $(STITCH)/chains_good.rpt $(STITCH)/stitch_good.v
	grep -E "^scan: chain [0-9]+ holds 1 spare flops" $(STITCH)/chains_good.rpt
	SCAN_WORK=$(STITCH)/scan_good scripts/scan_shift.sh $(STITCH)/stitch_good.v $(STITCH)/chains_good.rpt

# The report must refuse the chain on the mux's functional input, and the
# simulation such a report. The stitched netlist must fail with the lengths of
# the placement log, and so must the netlist whose spare flop has no clock.
check-chain-report-fault: $(STITCH)/stitch_data.def $(STITCH)/stitch_data.v
	! $(call chain_report,$(STITCH)/stitch_data.def,$(STITCH)/chains_data.rpt) > $(STITCH)/chains_data.log 2>&1
	grep -E "^FAIL scan chain [0-9]+ enters the mux spare_[0-9_]+_mux0 at B2" $(STITCH)/chains_data.rpt
	! SCAN_WORK=$(STITCH)/scan_data scripts/scan_shift.sh $(STITCH)/stitch_data.v $(STITCH)/chains_data.rpt \
	  > $(STITCH)/scan_data.log 2>&1
	grep -E "^FAIL scan shift: the chain report .* has failed chains" $(STITCH)/scan_data.log

check-scan-stitch-fault: $(STITCH)/stitch_good.v $(STITCH)/stitch_clock.v $(STITCH)/chains_good.rpt
	! SCAN_WORK=$(STITCH)/scan_placement scripts/scan_shift.sh $(STITCH)/stitch_good.v $(STITCH_BASE)/logs/3_place.log
	grep -E "^ERROR: .*scan chain [0-9]+: the pattern returns after [0-9]+ cycles, expected [0-9]+" \
	  $(STITCH)/scan_placement/simulation.log
	! SCAN_WORK=$(STITCH)/scan_clock scripts/scan_shift.sh $(STITCH)/stitch_clock.v $(STITCH)/chains_good.rpt
	grep -q "^SCAN SHIFT FAIL" $(STITCH)/scan_clock/simulation.log

# The clock targets with the stitched flop among the core registers. The
# test layout is not routed again, so it reads the grade's parasitics, and
# the new pins go without.
stitch_targets = CHECK_PART=$(2) CHECK_CORNER=$(3) CHECK_DB=$(STITCH)/stitch_$(1).def CHECK_SPEF=$(STITCH_BASE)/6_final.spef \
  CHECK_OUTPUT=$(STITCH)/targets_$(1) FLOW_GRADE=$(METAL_GRADE) $(call lay_out_in,$(STITCH_BASE),scripts/check_targets.tcl) \
  > $(STITCH)/targets_$(1)_$(2)_$(3).log 2>&1

check-targets-stitch: $(STITCH)/stitch_good.def
	@status=0; \
	for session in func:slow func:fast shift:slow; do \
	  part=$${session%:*}; corner=$${session#*:}; \
	  $(call stitch_targets,good,$$part,$$corner) || status=1; \
	  cat $(STITCH)/targets_good/targets_$${part}_$$corner.rpt || status=1; \
	done; \
	exit $$status
	grep -E "^spare flop spare_[0-9_]+_flop0 offset .* PASS   group core registers" $(STITCH)/targets_good/targets_func_slow.rpt
	grep -E "^spare flop spare_[0-9_]+_flop0 skew .* PASS   group scan_clk, core_clk registers" \
	  $(STITCH)/targets_good/targets_shift_slow.rpt

# the check must refuse a spare flop wired to data with its clock left on the tie
check-targets-stitch-fault: $(STITCH)/stitch_clock.def
	! $(call stitch_targets,clock,func,slow)
	grep -E "^FAIL spare flop spare_[0-9_]+_flop0 is wired to data but its clock pin is on the tie net spare_[0-9_]+_low" \
	  $(STITCH)/targets_clock/targets_func_slow.rpt
