# The reference netlist of release 1.3 for the equivalence check: the grade's
# synthesis, with the fan-in cones of the registers that the patch adds or
# changes taken from the synthesis of the patched RTL. The step stops if an
# RTL file outside the patch's files differs, if an unnamed register reads a
# new one or keeps a different register record, or if a cone's input has no
# driver of the same name in the grade's synthesis.
METAL_REFERENCE_FILES := alkes_ddc.sv ddc_output_stage.sv ddc_regfile.sv
METAL_REFERENCE_REGISTERS := u_output_stage.clip_seen u_output_stage.clip_late u_regfile.clip_flag u_axil_slave.s_axil_rdata[4]
METAL_REFERENCE_ARGS = --take-from resynthesis --released $(BUILD)/1_synth.v --released-rtl $(ECO_TREE)/rtl \
  --released-record $(BUILD)/synth/1_synth.registers.tsv --resynthesis-record $(METAL_BUILD)/synth/1_synth.registers.tsv \
  --changed-files $(METAL_REFERENCE_FILES) --registers $(foreach register,$(METAL_REFERENCE_REGISTERS),'$(register)') \
  --liberty $(EQUIVALENCE_LIBS) --macros $(MACRO_MASTERS) --prefix ref13_

.PHONY: metal-reference check-metal-reference-fault metal-reference-equivalence

ifeq ($(GRADE),$(METAL_GRADE))
metal-reference: $(METAL_BUILD)/1_reference.v

METAL_REFERENCE_INPUTS = $(METAL_BUILD)/1_synth.v $(BUILD)/1_synth.v $(METAL_BUILD)/synth/1_synth.registers.tsv \
  $(BUILD)/synth/1_synth.registers.tsv scripts/eco_reference.py $(wildcard $(ECO_TREE)/rtl/*.sv $(METAL_TREE)/rtl/*.sv)

$(METAL_BUILD)/1_reference.sum: FORCE | $(METAL_BUILD)/1_synth.v $(BUILD)/1_synth.v
	$(call content_sum,$(METAL_REFERENCE_INPUTS),$(METAL_REFERENCE_FILES) $(METAL_REFERENCE_REGISTERS))

$(METAL_BUILD)/1_reference.v: $(METAL_BUILD)/1_reference.sum
	$(PYTHON_EXE) scripts/eco_reference.py --resynthesis $(METAL_BUILD)/1_synth.v --patched-rtl $(METAL_TREE)/rtl \
	  $(METAL_REFERENCE_ARGS) --out $@.new --report $(METAL_BUILD)/1_reference.txt > $(METAL_BUILD)/1_reference.log 2>&1 \
	  || { cat $(METAL_BUILD)/1_reference.log; exit 1; }
	@cat $(METAL_BUILD)/1_reference.log
	mv $@.new $@

# the script must refuse a patch that reaches a file outside its list, a
# register or a clock mux renamed in the grade's synthesis, and a list
# without a register that reads a new one
check-metal-reference-fault: $(METAL_BUILD)/1_reference.v
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/metal_reference_faults.sh $(METAL_BUILD)/1_reference_faults $(METAL_TREE)/rtl \
	  $(BUILD)/1_synth.v --resynthesis $(METAL_BUILD)/1_synth.v $(METAL_REFERENCE_ARGS)

# The reference against the patched RTL. As for release 1.1's ECO, the rule
# names no prerequisite, so that the patched sources reach no other rule. The
# copy starts at the module line, because the header rewrite of the proof
# expects the netlist to begin there.
metal-reference-equivalence: SYNTH_FILES := $(METAL_SYNTH_FILES)
metal-reference-equivalence: EQUIVALENCE_DIR = $(shell realpath $(METAL_BUILD))/reference_equivalence
metal-reference-equivalence:
	test -f $(METAL_BUILD)/1_reference.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	sed -n '/^module /,$$p' $(METAL_BUILD)/1_reference.v > $(EQUIVALENCE_DIR)/in/reference.v
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/in/reference.v,$(EQUIVALENCE_DIR),$(BUILD)/synth/stages)
else
metal-reference check-metal-reference-fault metal-reference-equivalence:
	$(MAKE) GRADE=$(METAL_GRADE) $@
endif
