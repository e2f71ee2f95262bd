# STATUS.CLIP at the output stage and the register file, with both flags at one
# ctl_clk edge, clips meeting a clear or a ctl reset, and the rounding edges,
# which the top-level testbench cannot aim at
CLIP_SOURCES ?= $(METAL_TREE)
CLIP_CASES := $(METAL_BUILD)/checks/cases
CLIP_WORK ?= $(METAL_BUILD)/checks/clip

.PHONY: check-clip check-clip-fault check-clip-units-fault
check-clip: $(if $(filter $(METAL_TREE),$(CLIP_SOURCES)),metal-tree)
	CLIP_WORK=$(CLIP_WORK) scripts/clip.sh $(CLIP_SOURCES)

# the bench must refuse a clear that wins over a new clip, and a clip held for
# one core_clk cycle only
check-clip-fault: metal-tree
	tests/cases/clip_clear_wins.sh $(METAL_TREE) $(CLIP_CASES)/clip_clear_wins
	! CLIP_WORK=$(CLIP_CASES)/clip scripts/clip.sh $(CLIP_CASES)/clip_clear_wins
	grep -q "^CLIP FAIL: CLIP reads 0, expected 1" $(CLIP_CASES)/clip/simulation.log
	tests/cases/clip_one_flag.sh $(METAL_TREE) $(CLIP_CASES)/clip_one_flag
	! CLIP_WORK=$(CLIP_CASES)/clip scripts/clip.sh $(CLIP_CASES)/clip_one_flag
	grep -q "^CLIP FAIL: CLIP reads 0, expected 1" $(CLIP_CASES)/clip/simulation.log

# The bench must refuse CONFIG at the other unit count, and the run script a
# top whose default unit count it cannot read. The derivative's tree is made
# from all the others, so every tree that the bench may read is current.
CLIP_UNITS_CASES = $(CHECKS)/cases
check-clip-units-fault: mac3-tree
	@mkdir -p $(CLIP_UNITS_CASES)
	! CLIP_WORK=$(CLIP_UNITS_CASES)/clip_units CLIP_EXPECTED_UNITS=$(MAC_UNITS_OTHER) scripts/clip.sh $(CLIP_SOURCES) \
	  > $(CLIP_UNITS_CASES)/clip_units.log 2>&1
	grep "^CLIP FAIL: CONFIG reads 0x0000001[23], expected 0x0000001$(MAC_UNITS_OTHER)" $(CLIP_UNITS_CASES)/clip_units/simulation.log
	tests/cases/clip_no_units.sh $(CLIP_SOURCES) $(CLIP_UNITS_CASES)/clip_no_units
	! CLIP_WORK=$(CLIP_UNITS_CASES)/clip_no_units_run scripts/clip.sh $(CLIP_UNITS_CASES)/clip_no_units \
	  > $(CLIP_UNITS_CASES)/clip_no_units.log 2>&1
	grep "^FAIL clip: .*alkes_ddc.sv gives no single default of MAC_UNITS" $(CLIP_UNITS_CASES)/clip_no_units.log
