# Windows of the sign-off DRC that a metal change touches: those holding a
# wire or via of NETS that differs between DEF_BASE and DEF_ECO, and those at
# the signal pins of each instance of the edited SRAM views. The list is then
# held against the windows that passing runs in DRC_RUNS read.
EDITED_VIEWS := fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64
DEF_BASE ?= build/grade_1g25/6_final.def
DEF_ECO ?= build/metal/6_final.def
CHANGED_WINDOWS ?= $(dir $(DEF_ECO))checks/changed_windows.txt
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt

changed_windows = $(PYTHON_EXE) scripts/changed_windows.py --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --macro-lef $(foreach master,$(EDITED_VIEWS),$(PLATFORM)/lef/$(master).lef) --masters $(EDITED_VIEWS) \
  --output $(3) $(1) $(2)

.PHONY: drc-changed-windows check-drc-changed-windows check-drc-changed-windows-fault
drc-changed-windows:
	@mkdir -p $(dir $(CHANGED_WINDOWS))
	$(call changed_windows,$(DEF_BASE),$(DEF_ECO),$(CHANGED_WINDOWS))

check-drc-changed-windows:
	@test -n "$(DRC_RUNS)" || { echo "name the run folders in DRC_RUNS"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py --changed $(CHANGED_WINDOWS) --layers $(KLAYOUT_TECH) $(DRC_RUNS)

# The list must hold the window of a net added to DEF_BASE, and the coverage
# must refuse every window of the die against one run's sample and a run of
# another layout, and accept the windows that the run read.
check-drc-changed-windows-fault:
	@test -n "$(DRC_RUNS)" || { echo "name a run folder in DRC_RUNS"; exit 1; }
	@mkdir -p $(CHECKS)/cases/changed_windows
	$(PYTHON_EXE) tests/cases/changed_window_net.py $(DEF_BASE) $(CHECKS)/cases/changed_windows/added_net.def
	$(call changed_windows,$(DEF_BASE),$(CHECKS)/cases/changed_windows/added_net.def,$(CHECKS)/cases/changed_windows/list.txt) \
	  > $(CHECKS)/cases/changed_windows/list.log 2>&1
	grep -q "^window 5 5 .* routing of 1 nets +1 -0 shapes (changed_window_net)$$" $(CHECKS)/cases/changed_windows/list.txt
	test "$$(grep -c 'routing of' $(CHECKS)/cases/changed_windows/list.txt)" = 1
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/drc_coverage_faults.sh $(CHECKS)/cases/drc_coverage $(firstword $(DRC_RUNS)) $(KLAYOUT_TECH)
