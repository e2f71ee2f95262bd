# The mutant survivors of the three-MAC derivative, each run beside the
# unchanged design through the twelve runs of the bench
MUTANT_LOCKSTEP_WORK := build/mutants_lockstep
MUTANT_LOCKSTEP_THREADS ?= 4
MUTANT_LOCKSTEP_SURVIVORS := $(sort $(wildcard tests/cases/mutants/survivor_*.patch))
MUTANT_LOCKSTEP_CAUGHT := tests/cases/mutants/caught_96_sequencer_run.patch
mutant_lockstep = LOCKSTEP_DESIGN=$(GRADE_DESIGN_mac3) LOCKSTEP_WORK=$(MUTANT_LOCKSTEP_WORK)/$(1) \
  THREADS=$(MUTANT_LOCKSTEP_THREADS) tests/mutant_lockstep.sh $(MAC3_TREE) $(2)

.PHONY: mutant-lockstep mutant-lockstep-fault
mutant-lockstep: mac3-tree
	$(call mutant_lockstep,survivors,$(MUTANT_LOCKSTEP_SURVIVORS))

# a mutant that the bench catches must differ at a port and fail the check
mutant-lockstep-fault: mac3-tree
	@mkdir -p $(MUTANT_LOCKSTEP_WORK)
	! $(call mutant_lockstep,caught,$(MUTANT_LOCKSTEP_CAUGHT)) > $(MUTANT_LOCKSTEP_WORK)/caught.log 2>&1
	grep -E "^mutant lockstep: caught_96_sequencer_run ctl_reset: ports differ at [0-9.]+ ns on .*m_axis_tdata" \
	  $(MUTANT_LOCKSTEP_WORK)/caught.log
	grep -E "^FAIL mutant lockstep: 1 of 1 mutants differ at the ports" $(MUTANT_LOCKSTEP_WORK)/caught.log
