# The derivative's synthesized netlist must hold the third MAC unit, told by
# its size and by the registers of u_band_filter.g_unit[2]. The netlist is not
# a prerequisite, so that the check never starts a synthesis.
# (release 1.6 runs them on its own layout under GRADE=mac3rf)
MAC3_GRADE := $(if $(filter mac3rf,$(GRADE)),mac3rf,mac3)
MAC3_LAYOUT := build/grade_$(MAC3_GRADE)
THIRD_UNIT_NETLIST ?= $(MAC3_LAYOUT)/1_synth.v
THIRD_UNIT_MIN_CELLS := 44000
THIRD_UNIT_CASES := $(MAC3_LAYOUT)/checks/cases

.PHONY: check-third-unit check-third-unit-fault
check-third-unit:
	scripts/check_third_unit.sh $(THIRD_UNIT_NETLIST) $(THIRD_UNIT_MIN_CELLS)

# the check must refuse release 1.4's two-unit netlist and a missing one
check-third-unit-fault:
	@mkdir -p $(THIRD_UNIT_CASES)
	! scripts/check_third_unit.sh build/grade_1g25lp/1_synth.v $(THIRD_UNIT_MIN_CELLS) > $(THIRD_UNIT_CASES)/third_unit_two_units.log 2>&1
	grep "^FAIL third unit: no cell under u_band_filter.g_unit\[2\]" $(THIRD_UNIT_CASES)/third_unit_two_units.log
	grep -E "^FAIL third unit: [0-9]+ cells, not more than $(THIRD_UNIT_MIN_CELLS)" $(THIRD_UNIT_CASES)/third_unit_two_units.log
	! scripts/check_third_unit.sh $(THIRD_UNIT_CASES)/missing.v $(THIRD_UNIT_MIN_CELLS) > $(THIRD_UNIT_CASES)/third_unit_missing.log 2>&1
	grep "^FAIL third unit: no readable netlist" $(THIRD_UNIT_CASES)/third_unit_missing.log

# The worst path of each group on the derivative's placement, with wires
# estimated from the placement and ideal clocks, one session for each corner.
# The database is not a prerequisite, so that the check never starts a layout
# stage.
.PHONY: check-paths-placed check-paths-three-unit-fault
check-paths-placed:
	@mkdir -p $(MAC3_LAYOUT)/checks/paths_placed
	@status=0; \
	for corner in slow fast; do \
	  FLOW_GRADE=$(MAC3_GRADE) CHECK_CORNER=$$corner CHECK_DB=$(MAC3_LAYOUT)/3_place.odb CHECK_PARASITICS=placement \
	    CHECK_OUTPUT=$(MAC3_LAYOUT)/checks/paths_placed $(call lay_out_in,$(MAC3_LAYOUT),scripts/check_paths.tcl) \
	    > $(MAC3_LAYOUT)/checks/paths_placed/paths_$$corner.log 2>&1 || status=1; \
	  sed "/^paths $$corner: /q" $(MAC3_LAYOUT)/checks/paths_placed/paths_$$corner.rpt || status=1; \
	done; \
	exit $$status

# the three-unit groups must fail on release 1.4's two-unit layout, which has
# no third unit and no shared sum
check-paths-three-unit-fault:
	@mkdir -p $(THIRD_UNIT_CASES)/paths_two_units
	! FLOW_GRADE=1g25lp CHECK_CORNER=slow CHECK_GROUPS=tests/cases/path_groups_faults.tcl CHECK_OUTPUT=$(THIRD_UNIT_CASES)/paths_two_units \
	  $(call lay_out_in,build/grade_1g25lp,scripts/check_paths.tcl) > $(THIRD_UNIT_CASES)/paths_two_units/paths_slow.log 2>&1
	grep -F "FAIL group third unit channel and half select: cells u_band_filter.g_unit\[2\].u_mac.operand_* matches nothing" \
	  $(THIRD_UNIT_CASES)/paths_two_units/paths_slow.rpt
	grep -F "FAIL group holding-register adds: cells u_band_filter.g_shared_sum.part_* matches nothing" \
	  $(THIRD_UNIT_CASES)/paths_two_units/paths_slow.rpt

# the starting utilization must fail on a floorplan one point short of the
# derivative's 52%
UTILIZATION_CASE := $(THIRD_UNIT_CASES)/utilization
.PHONY: check-utilization-fault
check-utilization-fault:
	@mkdir -p $(UTILIZATION_CASE)
	rm -rf $(UTILIZATION_CASE)/kit && cp -r $(MAC3_LAYOUT)/kit $(UTILIZATION_CASE)/kit
	FLOW_GRADE=$(MAC3_GRADE) FAULT_INPUT=$(MAC3_LAYOUT)/2_floorplan.odb FAULT_OUTPUT=$(UTILIZATION_CASE)/2_floorplan.odb \
	  $(call lay_out_in,$(UTILIZATION_CASE),tests/cases/utilization_fault.tcl) > $(UTILIZATION_CASE)/case.log 2>&1
	! FLOW_GRADE=$(MAC3_GRADE) CHECK_PART=floorplan CHECK_OUTPUT=$(UTILIZATION_CASE) \
	  $(call lay_out_in,$(UTILIZATION_CASE),scripts/check_targets.tcl) > $(UTILIZATION_CASE)/targets.log 2>&1
	grep -E "^starting utilization +5[01]\.[0-9] % +52 \+/- 0\.5 +FAIL" $(UTILIZATION_CASE)/targets_floorplan.rpt
