# Release 1.4's macro clock gates in the twelve runs of the bench, on the
# patched RTL with the wrappers' assertions, and on a netlist with a check of
# each gate bound by its flat name. The netlist is the grade's final one
# unless MACRO_GATES_NETLIST names another. The derivative runs them on its
# own tree and layout.
ifeq ($(GRADE),mac3)
MACRO_GATES_LAYOUT := build/grade_mac3
MACRO_GATES_DESIGN := $(GRADE_DESIGN_mac3)
MACRO_GATES_TREE := $(MAC3_TREE)
MACRO_GATES_TREE_TARGET := mac3-tree
else
MACRO_GATES_LAYOUT := build/grade_1g25lp
MACRO_GATES_DESIGN := $(GRADE_DESIGN_1g25lp)
MACRO_GATES_TREE := $(LP_TREE)
MACRO_GATES_TREE_TARGET := lp-tree
endif
MACRO_GATES_NETLIST ?= $(MACRO_GATES_LAYOUT)/6_final.v
MACRO_GATES_CHECKS := $(MACRO_GATES_LAYOUT)/checks
MACRO_GATES_THREADS ?= 4
macro_gates = MACRO_GATES_DESIGN=$(MACRO_GATES_DESIGN) MACRO_GATES_THREADS=$(MACRO_GATES_THREADS) \
  MACRO_GATES_WORK=$(MACRO_GATES_CHECKS)/$(1) scripts/macro_gates.sh $(2) $(3)

.PHONY: check-macro-gates check-macro-gates-fault
check-macro-gates: $(MACRO_GATES_TREE_TARGET)
	@status=0; \
	$(call macro_gates,macro_gates/rtl,rtl,$(MACRO_GATES_TREE)) || status=1; \
	$(call macro_gates,macro_gates/netlist,netlist,$(MACRO_GATES_NETLIST)) || status=1; \
	exit $$status

# The RTL runs must refuse SRAM gates that miss accesses at even addresses, the
# netlist runs a gate whose enable is tied low and a gate that was renamed, and
# both the NCO table's gate with its enable tied high.
MACRO_GATES_CASES := $(MACRO_GATES_CHECKS)/cases
check-macro-gates-fault: $(MACRO_GATES_TREE_TARGET)
	@test -r $(MACRO_GATES_NETLIST) || { echo "FAIL macro gates: no netlist $(MACRO_GATES_NETLIST)"; exit 1; }
	@mkdir -p $(MACRO_GATES_CASES)
	tests/cases/macro_gate_misses.sh $(MACRO_GATES_TREE) $(MACRO_GATES_CASES)/macro_gate_misses
	! $(call macro_gates,cases/macro_gates_misses,rtl,$(MACRO_GATES_CASES)/macro_gate_misses) \
	  > $(MACRO_GATES_CASES)/macro_gates_misses.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: wrapper assertion failed: .*u_band_filter\.u_(history|taps)_[01]\.enabled_edge_passes" \
	  $(MACRO_GATES_CASES)/macro_gates_misses.log
	$(PYTHON_EXE) tests/cases/macro_gate_netlist_faults.py tie $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_tied.v
	! $(call macro_gates,cases/macro_gates_tied,netlist,$(MACRO_GATES_CASES)/macro_gate_tied.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_tied.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: gate check failed: .*macro gate alkes_ddc_tb\.dut\.history_0_gate: enabled at the edge at [0-9.]+ ns, but the gate is closed \(ENA 0, SE 0\)" \
	  $(MACRO_GATES_CASES)/macro_gates_tied.log
	$(PYTHON_EXE) tests/cases/macro_gate_netlist_faults.py rename $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_renamed.v
	! $(call macro_gates,cases/macro_gates_renamed,netlist,$(MACRO_GATES_CASES)/macro_gate_renamed.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_renamed.log 2>&1
	grep -E "^macro gates: .* names u_band_filter\.u_nco_table\.u_clock_gate\.u_icg 0 times, not once" \
	  $(MACRO_GATES_CASES)/macro_gates_renamed.log
	$(PYTHON_EXE) tests/cases/macro_gate_open.py rtl $(MACRO_GATES_TREE) $(MACRO_GATES_CASES)/macro_gate_open
	! $(call macro_gates,cases/macro_gates_open,rtl,$(MACRO_GATES_CASES)/macro_gate_open) \
	  > $(MACRO_GATES_CASES)/macro_gates_open.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: gate check failed: .*macro gate alkes_ddc_tb\.dut\.u_band_filter\.u_nco_table\.u_gate_check: disabled at the edge at [0-9.]+ ns, but the edge passed \(GCLK 1, macro clock 1\)" \
	  $(MACRO_GATES_CASES)/macro_gates_open.log
	$(PYTHON_EXE) tests/cases/macro_gate_open.py netlist $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_open.v
	! $(call macro_gates,cases/macro_gates_open_netlist,netlist,$(MACRO_GATES_CASES)/macro_gate_open.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_open_netlist.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: gate check failed: .*macro gate alkes_ddc_tb\.dut\.nco_table_gate: disabled at the edge at [0-9.]+ ns, but the edge passed \(GCLK 1, macro clock 1\)" \
	  $(MACRO_GATES_CASES)/macro_gates_open_netlist.log
