# Power breakdown of one sign-off folder, or of two side by side with
# POWER_COMPARE: make power-breakdown POWER_RUN=FOLDER [POWER_OUT=FILE]
POWER_RUN ?= build/signoff/$(DESIGN)_1g25
POWER_COMPARE ?=
POWER_LABEL ?=
POWER_COMPARE_LABEL ?=
POWER_FORMAT ?= rst
POWER_OUT ?=
POWER_LIMITS ?= signoff/$(DESIGN)_1g25.limits.toml
POWER_COMPARE_LIMITS ?=
POWER_CASES := build/checks/cases/power_breakdown

# CONTROL.ENABLE's register, whose static probability is the share of the
# workload with the data path running. The name is the synthesized one, so a
# new netlist may need another.
POWER_SIGNALS ?= u_regfile.enable$$_DFFE_PP_.QN

power_breakdown = $(PYTHON_EXE) scripts/power_breakdown.py --limits $(POWER_LIMITS) --format $(POWER_FORMAT) \
  $(foreach signal,$(POWER_SIGNALS),--signal '$(signal)')

.PHONY: power-breakdown check-power-breakdown-fault
power-breakdown:
	$(power_breakdown) $(if $(POWER_LABEL),--label '$(POWER_LABEL)') \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) $(if $(POWER_COMPARE_LABEL),--compare-label '$(POWER_COMPARE_LABEL)') \
	    $(if $(POWER_COMPARE_LIMITS),--compare-limits $(POWER_COMPARE_LIMITS))) \
	  $(if $(POWER_OUT),--output $(POWER_OUT)) $(POWER_RUN)

# The unchanged copy must pass, and a mangled line of the instance report or
# of the activity, a missing activity file and a missing figure must each stop
# the script with its own message.
check-power-breakdown-fault:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/power_breakdown_faults.sh $(POWER_RUN) $(POWER_CASES)
	$(power_breakdown) $(POWER_CASES)/good > $(POWER_CASES)/good.log 2>&1
	grep -q "^   \* - total$$" $(POWER_CASES)/good.log
	for case in mangled_instances mangled_activity no_activity no_figure; do \
	  ! $(power_breakdown) $(POWER_CASES)/$$case > $(POWER_CASES)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "^power_breakdown: error: .*/mangled_instances/power/instances.tsv:[0-9]*: expected 6 tab-separated fields, found 1$$" \
	  $(POWER_CASES)/mangled_instances.log
	grep -q "^power_breakdown: error: .*/mangled_activity/activity/activity.tcl:[0-9]*: cannot read 'set \"::so::activity(u_band_filter.u_taps_0" \
	  $(POWER_CASES)/mangled_activity.log
	grep -q "^power_breakdown: error: .*/no_activity/activity/activity.tcl: missing$$" $(POWER_CASES)/no_activity.log
	grep -q "^power_breakdown: error: .*/no_figure/report.json: figure switching_power_mw is missing or not a number$$" \
	  $(POWER_CASES)/no_figure.log
	@echo "power breakdown: the good copy passes and the four faults are refused"
