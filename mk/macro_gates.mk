# The macro clock gates in the twelve runs of the bench and in a run of their
# own with scan_en high while every macro is disabled, on the patched RTL with
# the wrappers' assertions, and on a netlist with a check of each gate bound by
# its flat name. The gates are found in the grade's tree. The netlist is the
# grade's final one unless MACRO_GATES_NETLIST names another. Each derivative
# runs them on its own tree and layout.
ifeq ($(GRADE),mac3rf)
MACRO_GATES_LAYOUT := build/grade_mac3rf
MACRO_GATES_DESIGN := $(GRADE_DESIGN_mac3rf)
MACRO_GATES_TREE := $(MAC3RF_TREE)
MACRO_GATES_TREE_TARGET := mac3rf-tree
MACRO_GATES_COUNT := 13
MACRO_GATES_TABLE_GATE := u_band_filter.u_history_0.u_read_gate.u_icg
MACRO_GATES_TABLE_CHECK := history_0_read_gate
MACRO_GATES_MISSED := gate check failed: .*macro gate alkes_ddc_tb\.dut\.u_band_filter\.u_(history|taps)_[01]\.u_(read|write)_gate_check: enabled at the edge at [0-9.]+ ns, but the gate is closed \(ENA 0, SE 0\)
else ifeq ($(GRADE),mac3)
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
MACRO_GATES_COUNT ?= 9
MACRO_GATES_TABLE_GATE ?= u_band_filter.u_history_0.u_clock_gate.u_icg
MACRO_GATES_TABLE_CHECK ?= history_0_gate
MACRO_GATES_MISSED ?= wrapper assertion failed: .*u_band_filter\.u_(history|taps)_[01]\.enabled_edge_passes
MACRO_GATES_NETLIST ?= $(MACRO_GATES_LAYOUT)/6_final.v
MACRO_GATES_CHECKS := $(MACRO_GATES_LAYOUT)/checks
MACRO_GATES_THREADS ?= 4
macro_gates = MACRO_GATES_DESIGN=$(MACRO_GATES_DESIGN) MACRO_GATES_THREADS=$(MACRO_GATES_THREADS) \
  MACRO_GATES_COUNT=$(MACRO_GATES_COUNT) MACRO_GATES_WORK=$(MACRO_GATES_CHECKS)/$(1) scripts/macro_gates.sh $(2) $(3)

.PHONY: check-macro-gates check-macro-gates-fault
check-macro-gates: $(MACRO_GATES_TREE_TARGET)
	@status=0; \
	$(call macro_gates,macro_gates/rtl,rtl,$(MACRO_GATES_TREE)) || status=1; \
	$(call macro_gates,macro_gates/netlist,netlist,$(MACRO_GATES_NETLIST)) || status=1; \
	exit $$status

# The RTL runs must refuse band table gates that miss accesses at even
# addresses, the netlist runs a table gate whose enable is tied low and a gate
# that was renamed, both the NCO table's gate with its enable tied high (also
# in the scan_en run, once scan_en is low again), and the scan_en run a gate
# whose test enable is tied low (the NCO table's on the RTL, a table gate on
# the netlist). The list of gates must refuse an NCO table clocked around its
# gate in the RTL, and a netlist with an extra NCO table on the ungated clock.
MACRO_GATES_CASES := $(MACRO_GATES_CHECKS)/cases
check-macro-gates-fault: $(MACRO_GATES_TREE_TARGET)
	@test -r $(MACRO_GATES_NETLIST) || { echo "FAIL macro gates: no netlist $(MACRO_GATES_NETLIST)"; exit 1; }
	@mkdir -p $(MACRO_GATES_CASES)
	tests/cases/macro_gate_misses.sh $(MACRO_GATES_TREE) $(MACRO_GATES_CASES)/macro_gate_misses
	! $(call macro_gates,cases/macro_gates_misses,rtl,$(MACRO_GATES_CASES)/macro_gate_misses) \
	  > $(MACRO_GATES_CASES)/macro_gates_misses.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: $(MACRO_GATES_MISSED)" \
	  $(MACRO_GATES_CASES)/macro_gates_misses.log
	$(PYTHON_EXE) tests/cases/macro_gate_netlist_faults.py tie $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_tied.v \
	  $(MACRO_GATES_TABLE_GATE)
	! $(call macro_gates,cases/macro_gates_tied,netlist,$(MACRO_GATES_CASES)/macro_gate_tied.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_tied.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: gate check failed: .*macro gate alkes_ddc_tb\.dut\.$(MACRO_GATES_TABLE_CHECK): enabled at the edge at [0-9.]+ ns, but the gate is closed \(ENA 0, SE 0\)" \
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
	grep -E "^macro gates: run scan_en: gate check failed: .*macro gate macro_gate_scan_tb\.dut\.u_band_filter\.u_nco_table\.u_gate_scan_check: closed again after scan_en, but the edge at [0-9.]+ ns passed \(SE 0, ENA 1, GCLK 1, macro clock 1\)" \
	  $(MACRO_GATES_CASES)/macro_gates_open.log
	$(PYTHON_EXE) tests/cases/macro_gate_open.py netlist $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_open.v
	! $(call macro_gates,cases/macro_gates_open_netlist,netlist,$(MACRO_GATES_CASES)/macro_gate_open.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_open_netlist.log 2>&1
	grep -E "^macro gates: run test_[a-z_]+: gate check failed: .*macro gate alkes_ddc_tb\.dut\.nco_table_gate: disabled at the edge at [0-9.]+ ns, but the edge passed \(GCLK 1, macro clock 1\)" \
	  $(MACRO_GATES_CASES)/macro_gates_open_netlist.log
	grep -E "^macro gates: run scan_en: gate check failed: .*macro gate macro_gate_scan_tb\.dut\.nco_table_gate_scan: closed again after scan_en, but the edge at [0-9.]+ ns passed \(SE 0, ENA 1, GCLK 1, macro clock 1\)" \
	  $(MACRO_GATES_CASES)/macro_gates_open_netlist.log
	$(PYTHON_EXE) tests/cases/macro_gate_scan_tied.py rtl $(MACRO_GATES_TREE) $(MACRO_GATES_CASES)/macro_gate_scan_tied
	! $(call macro_gates,cases/macro_gates_scan_tied,rtl,$(MACRO_GATES_CASES)/macro_gate_scan_tied) \
	  > $(MACRO_GATES_CASES)/macro_gates_scan_tied.log 2>&1
	grep -E "^macro gates: run scan_en: gate check failed: .*macro gate macro_gate_scan_tb\.dut\.u_band_filter\.u_nco_table\.u_gate_scan_check: scan_en high at the edge at [0-9.]+ ns, but the edge did not pass \(SE 0, ENA 0, GCLK 0, macro clock 0\)" \
	  $(MACRO_GATES_CASES)/macro_gates_scan_tied.log
	$(PYTHON_EXE) tests/cases/macro_gate_scan_tied.py netlist $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_scan_tied.v \
	  $(MACRO_GATES_TABLE_GATE)
	! $(call macro_gates,cases/macro_gates_scan_tied_netlist,netlist,$(MACRO_GATES_CASES)/macro_gate_scan_tied.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_scan_tied_netlist.log 2>&1
	grep -E "^macro gates: run scan_en: gate check failed: .*macro gate macro_gate_scan_tb\.dut\.$(MACRO_GATES_TABLE_CHECK)_scan: scan_en high at the edge at [0-9.]+ ns, but the edge did not pass \(SE 0, ENA 0, GCLK 0, macro clock 0\)" \
	  $(MACRO_GATES_CASES)/macro_gates_scan_tied_netlist.log
	$(PYTHON_EXE) tests/cases/macro_gate_bypassed.py $(MACRO_GATES_TREE) $(MACRO_GATES_CASES)/macro_gate_bypassed
	! $(call macro_gates,cases/macro_gates_bypassed,rtl,$(MACRO_GATES_CASES)/macro_gate_bypassed) \
	  > $(MACRO_GATES_CASES)/macro_gates_bypassed.log 2>&1
	grep -E "^macro gates: clock pin clk of u_band_filter\.u_nco_table\.u_macro in ddc_sram_256x32 has no gate of its own" \
	  $(MACRO_GATES_CASES)/macro_gates_bypassed.log
	$(PYTHON_EXE) tests/cases/macro_gate_netlist_faults.py ungated $(MACRO_GATES_NETLIST) $(MACRO_GATES_CASES)/macro_gate_ungated.v
	! $(call macro_gates,cases/macro_gates_ungated,netlist,$(MACRO_GATES_CASES)/macro_gate_ungated.v) \
	  > $(MACRO_GATES_CASES)/macro_gates_ungated.log 2>&1
	grep -E "^macro gates: clock pin clk of u_band_filter\.u_nco_table\.u_macro_ungated in .* has no gate in the list" \
	  $(MACRO_GATES_CASES)/macro_gates_ungated.log
