# The targets check on two bad copies of a layout whose macro clock pins sit
# behind clock gates (make GRADE=1g25lp check-targets-gates-fault): one gate
# swapped for the register gates' ICGx1, and one gate's clock pin moved onto
# a register leaf. The copies are not routed again, so they read the
# layout's parasitics, and the moved pin goes without.
GATE_FAULT_LAYOUT ?= $(CHECK_LAYOUT)
GATE_FAULT_SPEF ?= $(CHECK_BUILD)/6_final.spef
GATE_FAULT_CASES := $(CHECKS)/cases/gates

gate_fault_targets = CHECK_PART=func CHECK_CORNER=slow CHECK_DB=$(GATE_FAULT_CASES)/$(1).odb CHECK_SPEF=$(GATE_FAULT_SPEF) \
  CHECK_OUTPUT=$(GATE_FAULT_CASES)/$(1) $(call lay_out_in,$(CHECK_BUILD),scripts/check_targets.tcl) \
  > $(GATE_FAULT_CASES)/targets_$(1).log 2>&1

$(GATE_FAULT_CASES)/%.odb: $(GATE_FAULT_LAYOUT) tests/cases/macro_gate_faults.tcl
	@mkdir -p $(@D)
	GATE_FAULT=$* GATE_FAULT_DB=$< GATE_FAULT_OUT=$@ $(call lay_out_in,$(CHECK_BUILD),tests/cases/macro_gate_faults.tcl) \
	  > $(GATE_FAULT_CASES)/$*.log 2>&1

.PHONY: check-targets-gates-fault
check-targets-gates-fault: $(GATE_FAULT_CASES)/slew.odb $(GATE_FAULT_CASES)/branch.odb
	! $(call gate_fault_targets,slew)
	grep -E "^slew \S+ +[0-9.]+ ps +<= 320 +FAIL +driven by ICGx1_ASAP7_75t_R" $(GATE_FAULT_CASES)/slew/targets_func_slow.rpt
	! $(call gate_fault_targets,branch)
	grep -E "^gate \S+ on the macro branch +[1-9][0-9]* pins += 0 +FAIL" $(GATE_FAULT_CASES)/branch/targets_func_slow.rpt
