# Release 1.4's clock-tree trial on the first placement with the tree: slew,
# gate delay and offset at each gated macro clock pin, and each gate's enable
# check and budget: make GRADE=1g25lp clock-trial
CLOCK_TRIAL_REPORT := $(BUILD)/reports/clock_trial.rpt
CLOCK_TRIAL_CASES := $(BUILD)/checks/cases

.PHONY: clock-trial clock-trial-fault
clock-trial: $(BUILD)/4_cts.odb
	@rm -f $(CLOCK_TRIAL_REPORT)
	@status=0; \
	$(call lay_out,flow/clock_trial.tcl) > $(BUILD)/logs/clock_trial.log 2>&1 || status=1; \
	cat $(CLOCK_TRIAL_REPORT) || status=1; \
	exit $$status

# The trial must refuse a macro clock pin without its gate, an open macro
# clock pin and a gate whose enable check cannot be read.
clock-trial-fault: $(BUILD)/4_cts.odb
	@mkdir -p $(CLOCK_TRIAL_CASES)
	for fault in gate pin enable; do \
	  CLOCK_FAULT=$$fault CLOCK_FAULT_INPUT=$(BUILD)/4_cts.odb CLOCK_FAULT_OUTPUT=$(CLOCK_TRIAL_CASES)/clock_trial_$$fault.odb \
	    $(call lay_out,tests/cases/clock_trial_faults.tcl) > $(CLOCK_TRIAL_CASES)/clock_trial_$${fault}_case.log 2>&1 || exit 1; \
	  rm -f $(CLOCK_TRIAL_CASES)/clock_trial_$$fault.rpt; \
	  ! CLOCK_TRIAL_DB=$(CLOCK_TRIAL_CASES)/clock_trial_$$fault.odb CLOCK_TRIAL_REPORT=$(CLOCK_TRIAL_CASES)/clock_trial_$$fault.rpt \
	    $(call lay_out,flow/clock_trial.tcl) > $(CLOCK_TRIAL_CASES)/clock_trial_$$fault.log 2>&1 || exit 1; \
	done
	grep -q "^FAIL macro clock pin u_band_filter.u_nco_table.u_macro/clk is driven by .*, not by a ICGx8DC_ASAP7_75t_L" \
	  $(CLOCK_TRIAL_CASES)/clock_trial_gate.rpt
	grep -q "^FAIL macro clock pin u_lo_table.u_lo_table_1.u_macro/clk is not connected" $(CLOCK_TRIAL_CASES)/clock_trial_pin.rpt
	grep -q "^FAIL unreadable enable check of u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg (slow)" \
	  $(CLOCK_TRIAL_CASES)/clock_trial_enable.rpt
