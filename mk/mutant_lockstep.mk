# The mutant survivors of a derivative, each run beside the unchanged design
# through the twelve runs of the bench: release 1.5's by default, release
# 1.6's with GRADE=mac3rf
MUTANT_LOCKSTEP_THREADS ?= 4
MUTANT_LOCKSTEP_CAUGHT := tests/cases/mutants/caught_96_sequencer_run.patch
ifeq ($(GRADE),mac3rf)
MUTANT_LOCKSTEP_WORK := build/mac3rf/mutants_lockstep
MUTANT_LOCKSTEP_DESIGN := $(GRADE_DESIGN_mac3rf)
MUTANT_LOCKSTEP_TREE := $(MAC3RF_TREE)
MUTANT_LOCKSTEP_TREE_TARGET := mac3rf-tree
MUTANT_LOCKSTEP_SURVIVORS := $(sort $(wildcard tests/cases/mutants/release-1.6/survivor_*.patch))
else
MUTANT_LOCKSTEP_WORK := build/mutants_lockstep
MUTANT_LOCKSTEP_DESIGN := $(GRADE_DESIGN_mac3)
MUTANT_LOCKSTEP_TREE := $(MAC3_TREE)
MUTANT_LOCKSTEP_TREE_TARGET := mac3-tree
MUTANT_LOCKSTEP_SURVIVORS := $(sort $(wildcard tests/cases/mutants/survivor_*.patch))
endif
mutant_lockstep = LOCKSTEP_DESIGN=$(MUTANT_LOCKSTEP_DESIGN) LOCKSTEP_WORK=$(MUTANT_LOCKSTEP_WORK)/$(1) \
  THREADS=$(MUTANT_LOCKSTEP_THREADS) tests/mutant_lockstep.sh $(MUTANT_LOCKSTEP_TREE) $(2)

.PHONY: mutant-lockstep mutant-lockstep-fault
mutant-lockstep: $(MUTANT_LOCKSTEP_TREE_TARGET)
	$(call mutant_lockstep,survivors,$(MUTANT_LOCKSTEP_SURVIVORS))

# A mutant that the bench catches must differ at a port and fail the check.
# Mutant 96 is drawn and caught under that number on both releases' sources.
mutant-lockstep-fault: $(MUTANT_LOCKSTEP_TREE_TARGET)
	@mkdir -p $(MUTANT_LOCKSTEP_WORK)
	! $(call mutant_lockstep,caught,$(MUTANT_LOCKSTEP_CAUGHT)) > $(MUTANT_LOCKSTEP_WORK)/caught.log 2>&1
	grep -E "^mutant lockstep: 1 mutants of $(MUTANT_LOCKSTEP_TREE) in 12 runs " $(MUTANT_LOCKSTEP_WORK)/caught.log
	grep -E "^mutant lockstep: caught_96_sequencer_run ctl_reset: ports differ at [0-9.]+ ns on .*m_axis_tdata" \
	  $(MUTANT_LOCKSTEP_WORK)/caught.log
	grep -E "^FAIL mutant lockstep: 1 of 1 mutants differ at the ports" $(MUTANT_LOCKSTEP_WORK)/caught.log
