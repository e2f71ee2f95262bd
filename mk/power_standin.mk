# Power and static drop of the register-file derivative from the sign-off's
# instance report, which stood in while the sign-off's own power and drop checks
# could not run on release 1.6. The release build no longer runs them, since
# the sign-off measures both on release 1.7:
#   make check-power-standin STANDIN_RUN=FOLDER STANDIN_LAYOUT=FOLDER
#   make check-ir-standin STANDIN_RUN=FOLDER STANDIN_LAYOUT=FOLDER
# STANDIN_DEF names the layout's DEF when it is not the layout folder's.
STANDIN_RUN ?= build/signoff/$(DESIGN)_mac3rf
STANDIN_LAYOUT ?= build/grade_mac3rf
STANDIN_DEF ?= $(STANDIN_LAYOUT)/6_final.def
STANDIN_CONFIG ?= signoff/$(DESIGN)_mac3rf.toml
STANDIN_LIMITS ?= signoff/$(DESIGN)_mac3rf.limits.toml
STANDIN_OUT ?= build/standin/$(notdir $(STANDIN_RUN))
STANDIN_THREADS ?= 4

# Each bump feed point is a square as wide as the points' spacing along the
# pad, so that a pad's points join along its length.
STANDIN_SOURCE_SIZE ?= 2.0

STANDIN_MACRO_LEFS ?= $(wildcard $(STANDIN_LAYOUT)/kit/*.lef) $(PLATFORM)/lef/fakeram7_64x256.lef
STANDIN_LEFS ?= $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(STANDIN_MACRO_LEFS)
STANDIN_LIBERTY ?= $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT RVT SLVT, \
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) \
  $(foreach lef,$(STANDIN_MACRO_LEFS),$(PLATFORM)/lib/NLDM/$(notdir $(lef:.lef=.lib)))
STANDIN_CASES := $(STANDIN_OUT)/cases

power_standin = $(PYTHON_EXE) scripts/power_standin.py
standin_layout = --run $(1) --def $(STANDIN_DEF) $(addprefix --lef ,$(STANDIN_LEFS)) --limits $(2)
ir_standin = STANDIN_LEFS="$(STANDIN_LEFS)" STANDIN_DEF=$(STANDIN_DEF) STANDIN_RC=$(PLATFORM)/setRC.tcl openroad -no_splash -threads $(STANDIN_THREADS) -exit scripts/ir_standin.tcl

.PHONY: check-power-standin check-ir-standin check-power-standin-fault check-ir-standin-fault
check-power-standin:
	$(power_standin) total $(call standin_layout,$(STANDIN_RUN),$(STANDIN_LIMITS))

check-ir-standin:
	@mkdir -p $(STANDIN_OUT)
	$(power_standin) instances $(call standin_layout,$(STANDIN_RUN),$(STANDIN_LIMITS)) --output $(STANDIN_OUT)/instances.power
	$(power_standin) sources --config $(STANDIN_CONFIG) $(addprefix --liberty ,$(STANDIN_LIBERTY)) \
	  --size $(STANDIN_SOURCE_SIZE) --output $(STANDIN_OUT)
	rm -f $(STANDIN_OUT)/VDD.voltage.csv $(STANDIN_OUT)/VSS.voltage.csv
	STANDIN_FOLDER=$(STANDIN_OUT) $(ir_standin) > $(STANDIN_OUT)/ir.log 2>&1 || { tail -3 $(STANDIN_OUT)/ir.log; exit 1; }
	grep -E "^(Net|Total power|Worstcase IR drop) *:" $(STANDIN_OUT)/ir.log
	$(power_standin) drop --limits $(STANDIN_LIMITS) --run $(STANDIN_RUN) $(STANDIN_OUT)

# A folder without the instance report, a short and a mangled report, a macro
# raised by the bound, limits without a macro's figure and without the goal
# must each fail with their own message.
check-power-standin-fault:
	tests/cases/power_standin_faults.sh $(STANDIN_RUN) $(STANDIN_LIMITS) $(STANDIN_CONFIG) $(STANDIN_CASES)
	for case in no_instances short_instances mangled_instances over_bound; do \
	  ! $(power_standin) total $(call standin_layout,$(STANDIN_CASES)/$$case,$(STANDIN_LIMITS)) \
	    > $(STANDIN_CASES)/$$case.log 2>&1 || exit 1; \
	done
	for case in no_macro_figure no_goal; do \
	  ! $(power_standin) total $(call standin_layout,$(STANDIN_RUN),$(STANDIN_CASES)/$$case.limits.toml) \
	    > $(STANDIN_CASES)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "^power_standin: error: .*/no_instances/power/instances.tsv: missing$$" $(STANDIN_CASES)/no_instances.log
	grep -q "^power_standin: error: .*/short_instances/power/instances.tsv: lacks [0-9]* instances of the layout" \
	  $(STANDIN_CASES)/short_instances.log
	grep -q "^power_standin: error: .*/mangled_instances/power/instances.tsv:[0-9]*: expected 6 tab-separated fields, found 1$$" \
	  $(STANDIN_CASES)/mangled_instances.log
	grep -q "^FAIL power: [0-9.]* mW is above [0-9.]* mW$$" $(STANDIN_CASES)/over_bound.log
	grep -q "^power_standin: error: .*no_macro_figure.limits.toml: \[power\] macro_mw gives no figure for fakeregfile_128x64$$" \
	  $(STANDIN_CASES)/no_macro_figure.log
	grep -q "^power_standin: error: .*no_goal.limits.toml: no goal on figure power_mw$$" $(STANDIN_CASES)/no_goal.log
	@echo "power stand-in: the six faults are refused"

# Configuration without the VSS feed points, an analysis whose VDD feed file is
# missing, and one macro at a hundred times its power must each fail.
check-ir-standin-fault:
	tests/cases/power_standin_faults.sh $(STANDIN_RUN) $(STANDIN_LIMITS) $(STANDIN_CONFIG) $(STANDIN_CASES)
	! $(power_standin) sources --config $(STANDIN_CASES)/no_sources.toml $(addprefix --liberty ,$(STANDIN_LIBERTY)) \
	  --output $(STANDIN_CASES)/no_sources > $(STANDIN_CASES)/no_sources.log 2>&1
	grep -q "^power_standin: error: .*no_sources.toml: no \[power\] sources.VSS$$" $(STANDIN_CASES)/no_sources.log
	rm -rf $(STANDIN_CASES)/no_feed
	mkdir -p $(STANDIN_CASES)/no_feed
	$(power_standin) sources --config $(STANDIN_CONFIG) $(addprefix --liberty ,$(STANDIN_LIBERTY)) \
	  --output $(STANDIN_CASES)/no_feed > /dev/null
	touch $(STANDIN_CASES)/no_feed/instances.power
	rm $(STANDIN_CASES)/no_feed/VDD.vsrc
	! STANDIN_FOLDER=$(STANDIN_CASES)/no_feed $(ir_standin) > $(STANDIN_CASES)/no_feed.log 2>&1
	grep -q "^ir_standin: error: .*/no_feed/VDD.vsrc: missing$$" $(STANDIN_CASES)/no_feed.log
	! $(MAKE) --no-print-directory check-ir-standin STANDIN_RUN=$(STANDIN_CASES)/scaled STANDIN_DEF=$(STANDIN_DEF) \
	  STANDIN_LAYOUT=$(STANDIN_LAYOUT) STANDIN_CONFIG=$(STANDIN_CONFIG) STANDIN_LIMITS=$(STANDIN_LIMITS) \
	  STANDIN_OUT=$(STANDIN_CASES)/scaled_ir > $(STANDIN_CASES)/scaled.log 2>&1
	grep -q "^FAIL VDD: " $(STANDIN_CASES)/scaled.log
	grep -q "^FAIL VSS: " $(STANDIN_CASES)/scaled.log
	@echo "drop stand-in: the three faults are refused"
