DESIGN := alkes_ddc
BUILD := build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_HOME

# The 1.25 GHz grade is built from release 1.3's sources at its own clocks,
# in a folder of its own: make GRADE=1g25 final views own-checks
GRADE ?=
GRADE_VIEWS_1g25 := views/release-1.7/alkes_ddc_1g25
GRADE_SOURCES_1g25 := build/metal/tree
GRADE_DESIGN_1g25 := eco/release-1.3/design.json
GRADE_CHECKS_1g25 := check-clip

# Release 1.4, the low-power revision of the grade, is built as a grade of its
# own from release 1.3's sources with its own patches: make GRADE=1g25lp ...
GRADE_BASE_1g25lp := 1g25
GRADE_VIEWS_1g25lp := views/release-1.7/alkes_ddc_1g25_lp
GRADE_SOURCES_1g25lp := build/lp/tree
GRADE_DESIGN_1g25lp := eco/release-1.4/design.json
GRADE_CHECKS_1g25lp := check-clip check-macro-gates clock-trial

# Release 1.5, the three-MAC derivative, is a block of its own at release 1.0's
# clocks on release 1.4's sources and flow settings: make GRADE=mac3 ...
GRADE_FILES_mac3 := constraints/func.sdc flow/grade_1g25.tcl flow/grade_1g25lp.tcl flow/grade_mac3.tcl
GRADE_VIEWS_mac3 := views/release-1.7/alkes_ddc_mac3
GRADE_SOURCES_mac3 := build/mac3/tree
GRADE_DESIGN_mac3 := eco/release-1.5/design.json
GRADE_CHECKS_mac3 := check-clip check-macro-gates clock-trial check-third-unit

# Release 1.6, the derivative with its band tables on the two-port register
# file, on release 1.5's sources and flow settings: make GRADE=mac3rf ...
GRADE_FILES_mac3rf := $(GRADE_FILES_mac3) flow/grade_mac3rf.tcl
GRADE_VIEWS_mac3rf := views/release-1.7/alkes_ddc_mac3rf
GRADE_SOURCES_mac3rf := build/mac3rf/tree
GRADE_DESIGN_mac3rf := eco/release-1.6/design.json
GRADE_CHECKS_mac3rf := check-clip check-macro-gates clock-trial check-third-unit

ifneq ($(GRADE),)
BUILD := build/grade_$(GRADE)
export FLOW_GRADE := $(GRADE)
GRADE_BASE := $(GRADE_BASE_$(GRADE))
GRADE_FILES := $(or $(GRADE_FILES_$(GRADE)),constraints/func_$(or $(GRADE_BASE),$(GRADE)).sdc $(if $(GRADE_BASE),flow/grade_$(GRADE_BASE).tcl) flow/grade_$(GRADE).tcl)
CHECK_SOURCES := $(or $(GRADE_SOURCES_$(GRADE)),build/eco/tree)
CHECK_DESIGN := $(or $(GRADE_DESIGN_$(GRADE)),grade/design_$(GRADE).json)
CHECKS := $(BUILD)/checks
GRADE_CHECKS := check-drop-count check-spares check-kit-views $(GRADE_CHECKS_$(GRADE))
VIEW_COPIES := $(GRADE_VIEWS_$(GRADE))
endif
GRADE_KIT_COPIES := fakeram7_256x32 fakeram7_128x64
VIEW_COPIES ?= views/release-1.7/alkes_ddc

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# sources: the file list of design.json without the macro models, which the
# libraries stand for in synthesis, taken from the level's patched tree
# (release 1.1's with release 1.7's patches for the block at 1.2 GHz)
DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(wildcard rtl/*.sv)
endif
SYNTH_FILES := $(filter-out models/%,$(DESIGN_FILES))
ifneq ($(GRADE_SOURCES_$(GRADE)),)
SYNTH_FILES := $(filter-out $(GRADE_SOURCES_$(GRADE))/models/%,$(shell $(PYTHON_EXE) -c \
  'import json; print(" ".join(json.load(open("$(GRADE_DESIGN_$(GRADE))"))["files"]))'))
SYNTH_TREE := $(GRADE_SOURCES_$(GRADE))/applied
else
SYNTH_FILES := $(addprefix build/eco/tree/,$(SYNTH_FILES))
SYNTH_TREE := build/eco/tree/applied
endif

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/scan_chains.tcl $(GRADE_FILES)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/queries.tcl constraints/func.sdc constraints/shift.sdc constraints/scan_chains.tcl tools/hooks.tcl $(GRADE_FILES)

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LIB_GROUPS := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard \
  $(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst :, ,$(group))).lib*)))
MACRO_MASTERS := fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
EQUIVALENCE_LIBS := $(SS_LIBS) $(MACRO_LIBS)

# Each stage has a sum of the content of its inputs, rewritten only when it
# changes, so that a stage runs again when an input changes and not when a
# file is merely touched or rebuilt alike.
define content_sum
@mkdir -p $(@D)
@sha256sum $(1) > $@.new.$$$$ && echo '$(2)' >> $@.new.$$$$ && \
  { cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@; }
endef

.PHONY: power-sources check-mac-units signoff all synth floorplan place cts route final views refresh-views eco equivalence ci-flow early test check-floorplan check-floorplan-fault clean FORCE
FORCE:

all: final views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

# synthesis
$(BUILD)/1_synth.sum: FORCE | $(SYNTH_TREE)
	$(call content_sum,$(SYNTH_FILES) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS),$(SYNTH_FILES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth) > $(BUILD)/logs/1_synth.log 2>&1
	cp $(BUILD)/synth/1_synth.v $@

# run-time copy of the register file's LEF, its supply stripes clear of its pins
REGFILE_COPY := $(BUILD)/kit/fakeregfile_128x64.lef
KIT_COPIES := $(REGFILE_COPY) $(foreach master,$(GRADE_KIT_COPIES),$(BUILD)/kit/$(master).lef)
$(BUILD)/kit/%.lef: $(PLATFORM)/lef/%.lef
	@mkdir -p $(@D)
	awk '/PIN VDD|PIN VSS/ {supply = 1} /END VDD|END VSS/ {supply = 0} \
	  supply {sub(/RECT 0.048 /, "RECT 0.096 ")} {print}' $< > $@

# the SRAM views that the layout reads from the kit
KIT_SRAM_LEFS := $(filter-out $(addprefix $(PLATFORM)/lef/,$(addsuffix .lef,$(GRADE_KIT_COPIES))),$(wildcard $(PLATFORM)/lef/fakeram7_*.lef))

# layout stages, each from the database of the one before
$(BUILD)/2_floorplan.sum: FORCE | $(BUILD)/1_synth.v $(KIT_COPIES)
	$(call content_sum,$(BUILD)/1_synth.v $(KIT_COPIES) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)

$(BUILD)/3_place.sum: FORCE | $(BUILD)/2_floorplan.odb
	$(call content_sum,$(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl)

$(BUILD)/4_cts.sum: FORCE | $(BUILD)/3_place.odb
	$(call content_sum,$(BUILD)/3_place.odb $(FLOW_COMMON) flow/cts.tcl)

$(BUILD)/5_route.sum: FORCE | $(BUILD)/4_cts.odb
	$(call content_sum,$(BUILD)/4_cts.odb $(FLOW_COMMON) flow/route.tcl flow/kit_keepouts.tcl)

$(BUILD)/6_final.sum: FORCE | $(BUILD)/5_route.odb
	$(call content_sum,$(BUILD)/5_route.odb $(FLOW_COMMON) flow/finish.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	@mkdir -p $(BUILD)/logs
	FLOW_NETLIST=$(BUILD)/1_synth.v $(call lay_out,flow/floorplan.tcl) > $(BUILD)/logs/2_floorplan.log 2>&1

$(BUILD)/3_place.odb: $(BUILD)/3_place.sum
	$(call lay_out,flow/place.tcl) > $(BUILD)/logs/3_place.log 2>&1

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sum
	$(call lay_out,flow/cts.tcl) > $(BUILD)/logs/4_cts.log 2>&1

$(BUILD)/5_route.odb: $(BUILD)/5_route.sum
	$(call lay_out,flow/route.tcl) > $(BUILD)/logs/5_route.log 2>&1

$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(call lay_out,flow/finish.tcl) > $(BUILD)/logs/6_final.log 2>&1

# GDS: the routed DEF with the cells' own layouts; the SRAMs have none
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $@ $(PLATFORM)/KLayout/asap7.lyt \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(KIT_SRAM_LEFS) $(KIT_COPIES)" \
	  "$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" > $(BUILD)/logs/6_final_gds.log 2>&1

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) openroad -no_splash -exit flow/image.tcl > $(BUILD)/logs/6_final_image.log 2>&1

# hand-off views: a timing model for each mode and corner, each in a session of
# its own, and the constraints of each mode; the functional session of each
# corner extracts its SPEF, and the slow one also writes the LEF and netlist
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
view_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(mode)_$(corner).lib) \
  $(1)/views/$(DESIGN)_$(mode).sdc) $(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v
views: $(call view_files,$(BUILD))

# $(1) layout folder, $(2) view, $(3) mode, $(4) corner
lay_out_view = mkdir -p $(1)/views $(1)/logs && FLOW_VIEW=$(2) FLOW_MODE=$(3) FLOW_CORNER=$(4) \
  $(call lay_out_in,$(1),flow/views.tcl) > $(1)/logs/views_$(2)_$(3)_$(4).log 2>&1

# the view rules of the layout in folder $(1)
define view_rules
$(1)/views/$(DESIGN)_func_%.lib: $(1)/6_final.odb $(1)/kit/fakeregfile_128x64.lef flow/views.tcl $(CONSTRAINTS)
	$$(call lay_out_view,$(1),model,func,$$*)

$(1)/views/$(DESIGN)_shift_%.lib: $(1)/views/$(DESIGN)_func_%.lib
	$$(call lay_out_view,$(1),model,shift,$$*)

$(1)/views/$(DESIGN)_%.sdc: $(1)/views/$(DESIGN)_func_slow.lib
	$$(call lay_out_view,$(1),constraints,$$*,slow)

$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v: $(1)/views/$(DESIGN)_func_slow.lib
	@test -f $$@
endef
$(eval $(call view_rules,$(BUILD)))

# committed copies of the LEF and the timing models, which the sign-off holds
# to each rebuild
COMMITTED_VIEWS := $(DESIGN).lef $(notdir $(VIEW_MODELS))
refresh-views: views
	@mkdir -p $(VIEW_COPIES)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEW_COPIES)/

# feed points of the sign-off's IR-drop analysis under the chip's bumps, written
# at the end of the sign-off configuration
# (each three-MAC derivative, on an outline of its own, with its GRADE)
POWER_SOURCE_CONFIGS := $(addprefix signoff/$(DESIGN),.toml _eco.toml _1g25.toml _1g25_eco.toml _1g25_lp.toml)
ifneq ($(filter mac3 mac3rf,$(GRADE)),)
POWER_SOURCE_CONFIGS := signoff/$(DESIGN)_$(GRADE).toml
endif
power-sources: $(BUILD)/6_final.odb scripts/bump_sources.py
	$(PYTHON_EXE) scripts/bump_sources.py $(BUILD)/6_final.def > $(BUILD)/power_sources.toml
	for config in $(POWER_SOURCE_CONFIGS); do \
	  sed -i '/^# generated by scripts\/bump_sources.py/,$$d' $$config; \
	  cat $(BUILD)/power_sources.toml >> $$config; \
	done

# an ECO round on the final database: make eco ECO=eco/NAME.tcl
eco: $(BUILD)/6_final.odb
	FLOW_ECO=$(ECO) $(call lay_out,flow/eco.tcl) > $(BUILD)/logs/eco_$(basename $(notdir $(ECO))).log 2>&1

# rtl/ and tb/ stay as release 1.0's. Release 1.1's patches and release 1.7's,
# which every later tree inherits, apply to a copy in the order given. The
# rules below the tree's are release 1.1's functional ECO on release 1.0's
# routed database, which the release build no longer runs.
ECO_BUILD := build/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCHES := eco/model.patch eco/rtl.patch eco/bench.patch eco/release-1.7/rtl.patch eco/release-1.7/bench.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv models/*.sv)

.PHONY: eco-tree eco-synth

eco-tree: $(ECO_TREE)/applied

$(ECO_BUILD)/tree.sum: FORCE
	$(call content_sum,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_TREE)/applied: $(ECO_BUILD)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb models $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

# synthesis of the patched sources, as for release 1.0
ECO_SYNTH_FILES := $(addprefix $(ECO_TREE)/,$(filter-out models/%,$(DESIGN_FILES)))

$(ECO_BUILD)/1_synth.sum: FORCE | $(ECO_TREE)/applied
	$(call content_sum,$(ECO_SYNTH_FILES) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS),$(ECO_SYNTH_FILES))

eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: SYNTH_FILES := $(ECO_SYNTH_FILES)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth) > $(ECO_BUILD)/logs/1_synth.log 2>&1
	cp $(ECO_BUILD)/synth/1_synth.v $@

# The reference netlist of the ECO for the equivalence check: the synthesis of
# the patched RTL, with the fan-in cones of the output stage's scale products
# taken from release 1.0's synthesis. The output stage's RTL is the same in both
# trees, and the script stops if it is not, or if a cone's input has no driver
# of the same name in the patched netlist.
ECO_REFERENCE_UNIT := ddc_output_stage.sv ddc_clock_gate.sv
ECO_REFERENCE_REGISTERS := u_output_stage.scaled_re[*] u_output_stage.scaled_im[*]
ECO_REFERENCE_ARGS = --released $(BUILD)/1_synth.v --released-rtl rtl --top alkes_ddc.sv --unit u_output_stage \
  --unit-files $(ECO_REFERENCE_UNIT) --registers $(ECO_REFERENCE_REGISTERS) \
  --liberty $(EQUIVALENCE_LIBS) --macros $(MACRO_MASTERS)

.PHONY: eco-reference
eco-reference: $(ECO_BUILD)/1_reference.v

$(ECO_BUILD)/1_reference.sum: FORCE | $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	$(call content_sum,$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v scripts/eco_reference.py \
	  $(addprefix rtl/,alkes_ddc.sv $(ECO_REFERENCE_UNIT)) $(addprefix $(ECO_TREE)/rtl/,alkes_ddc.sv $(ECO_REFERENCE_UNIT)),$(ECO_REFERENCE_REGISTERS))

$(ECO_BUILD)/1_reference.v: $(ECO_BUILD)/1_reference.sum
	@mkdir -p $(ECO_BUILD)/logs
	$(PYTHON_EXE) scripts/eco_reference.py --resynthesis $(ECO_BUILD)/1_synth.v --patched-rtl $(ECO_TREE)/rtl \
	  $(ECO_REFERENCE_ARGS) --out $@.new --report $(ECO_BUILD)/reference.txt > $(ECO_BUILD)/logs/1_reference.log 2>&1 \
	  || { cat $(ECO_BUILD)/logs/1_reference.log; exit 1; }
	@cat $(ECO_BUILD)/logs/1_reference.log
	mv $@.new $@

# the script must refuse a changed output stage and a renamed cone input
.PHONY: check-eco-reference-fault
check-eco-reference-fault: $(ECO_BUILD)/1_reference.v
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/eco_reference_faults.sh $(ECO_BUILD)/checks/cases/eco_reference $(ECO_REFERENCE_ARGS)

# The edit list: the cones of the changed registers in the patched netlist,
# set against release 1.0's final netlist. The log gives the cells and
# registers that the patch adds, before any layout change.
ECO_DESCRIPTION := eco/drop_count.tcl

.PHONY: eco-edits
eco-edits: $(ECO_BUILD)/edits.tcl

$(ECO_BUILD)/edits.sum: FORCE | $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb
	$(call content_sum,$(ECO_BUILD)/1_synth.v $(BUILD)/6_final.v $(ECO_DESCRIPTION) flow/eco_compare.tcl flow/settings.tcl)

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/edits.sum
	@mkdir -p $(ECO_BUILD)/logs
	tclsh flow/eco_compare.tcl $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.v $(ECO_DESCRIPTION) $@ \
	  > $(ECO_BUILD)/logs/eco_compare.log 2>&1 || { cat $(ECO_BUILD)/logs/eco_compare.log; exit 1; }
	@cat $(ECO_BUILD)/logs/eco_compare.log

# The layout stage: the edits on release 1.0's routed database, scan and clock
# of the new flops, timing repair of the new logic, an incremental route and
# fill, written to build/eco. The layout session reads release 1.0's build as
# its own and writes only to ECO_BUILD.
.PHONY: eco-final
eco-final: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.sum: FORCE | $(ECO_BUILD)/edits.tcl $(BUILD)/6_final.odb
	$(call content_sum,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_BUILD)/edits.tcl $(FLOW_COMMON) flow/functional_eco.tcl)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.sum
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) ECO_EDITS=$(ECO_BUILD)/edits.tcl \
	  $(call lay_out,flow/functional_eco.tcl) > $(ECO_BUILD)/logs/6_final.log 2>&1

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/6_final.def $@ $(PLATFORM)/KLayout/asap7.lyt \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(KIT_SRAM_LEFS) $(KIT_COPIES)" \
	  "$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" > $(ECO_BUILD)/logs/6_final_gds.log 2>&1

# Equivalence of the ECO netlist with the patched RTL, on the netlist that
# eco-final wrote. It names no prerequisite, because its patched sources must
# not reach the rules of release 1.0.
.PHONY: eco-equivalence
eco-equivalence: SYNTH_FILES := $(ECO_SYNTH_FILES)
eco-equivalence: EQUIVALENCE_DIR = $(shell realpath $(ECO_BUILD))/equivalence
eco-equivalence:
	test -f $(ECO_BUILD)/6_final.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call prove_equivalence,$(ECO_BUILD)/6_final.v,$(EQUIVALENCE_DIR),$(ECO_BUILD)/synth/stages)

# sessions on the ECO's layout read the flow's copy of the register file's LEF
$(ECO_BUILD)/kit/%.lef: $(BUILD)/kit/%.lef
	@mkdir -p $(@D)
	cp $< $@

# hand-off views of release 1.1, and their committed copies beside release 1.0's
.PHONY: eco-views refresh-eco-views
$(eval $(call view_rules,$(ECO_BUILD)))
eco-views: $(call view_files,$(ECO_BUILD))

refresh-eco-views: eco-views
	@mkdir -p views/release-1.1
	cp $(addprefix $(ECO_BUILD)/views/,$(COMMITTED_VIEWS)) views/release-1.1/

# equivalence of the last netlist of the flow with the RTL
EQUIVALENCE_NETLIST ?= $(BUILD)/3_place.v
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call prove_equivalence,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR),$(BUILD)/synth/stages)

# continuous integration: through global placement, then the checks of the
# placed design in both modes
ci-flow: $(BUILD)/3_place.odb check-floorplan
	CHECK_MODE=func $(call lay_out,flow/check.tcl) > $(BUILD)/logs/check_func.log 2>&1
	CHECK_MODE=shift $(call lay_out,flow/check.tcl) > $(BUILD)/logs/check_shift.log 2>&1
	@! grep -E '$(UNMATCHED_MESSAGES)' $(BUILD)/logs/check_func.log $(BUILD)/logs/check_shift.log \
	  || { echo "a constraint names nothing"; exit 1; }

# the sign-off command's constraint and tap check on the level's placed
# design, with the configuration of its GRADE (mk/ci_levels.mk)
early: $(BUILD)/3_place.odb
	@test -n "$(LEVEL_CONFIG)" || { echo "no sign-off configuration for GRADE=$(GRADE)"; exit 1; }
	signoff run $(LEVEL_CONFIG) -j $(THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/signoff-early

# the checks of every landing
test:
	scripts/ci.sh

# The project's own checks read the layout in CHECK_BUILD: release 1.0's by
# default, and release 1.1's with the settings of ECO_CHECKS below.
CHECK_BUILD ?= $(BUILD)
CHECK_LAYOUT ?= $(BUILD)/6_final.odb
CHECK_KIT ?= $(KIT_COPIES)
CHECK_PLACED ?= $(BUILD)/3_place.def
CHECK_CHAIN_LOG ?= $(BUILD)/logs/3_place.log
CHECK_SOURCES ?= $(ECO_TREE)
CHECK_DESIGN ?= eco/design.json
GRADE_CHECKS ?= check-drop-count check-pins check-kit-views
CHECKS ?= build/checks

# The placed design needs no later stage, so that CI stops at global
# placement. A routed DEF, as the ECO checks give, needs its layout.
check-floorplan: $(BUILD)/3_place.odb $(if $(filter $(BUILD)/3_place.def,$(CHECK_PLACED)),,$(CHECK_LAYOUT))
	FLOW_BUILD=$(BUILD) CHECK_DEF=$(CHECK_PLACED) openroad -no_splash -exit scripts/check_floorplan.tcl

# the check must refuse a placement with planted faults
check-floorplan-fault: $(BUILD)/3_place.odb $(BUILD)/6_final.odb
	FLOW_BUILD=$(BUILD) openroad -no_splash -exit tests/cases/floorplan_faults.tcl > $(BUILD)/logs/floorplan_faults.log 2>&1
	! FLOW_BUILD=$(BUILD) CHECK_DEF=$(BUILD)/floorplan_faults.def openroad -no_splash -exit scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/wire_above_m7.py $(BUILD)/6_final.def $(CHECKS)/cases/wire_above_m7.def
	! FLOW_BUILD=$(BUILD) CHECK_DEF=$(CHECKS)/cases/wire_above_m7.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECKS)/cases/wire_above_m7.log 2>&1
	grep -qE "^FAIL [0-9]+ signal wires above M7" $(CHECKS)/cases/wire_above_m7.log

# Spare cells of the 1.25 GHz grade on its final layout. The rule stands in
# the grade's settings, so the check reads them whatever grade is built.
SPARE_GRADE ?= 1g25
CHECK_SPARES_DEF ?= $(CHECK_BUILD)/6_final.def
spare_check = FLOW_GRADE=$(SPARE_GRADE) FLOW_BUILD=$(CHECK_BUILD) CHECK_DEF=$(1) openroad -no_splash -exit scripts/check_spares.tcl

.PHONY: check-spares check-spares-fault
check-spares: $(CHECK_LAYOUT)
	$(call spare_check,$(CHECK_SPARES_DEF))

# the check must refuse a layout without the spares of one region, and one
# with a spare input left open
check-spares-fault: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)/cases
	for fault in region tie; do \
	  FLOW_GRADE=$(SPARE_GRADE) FLOW_BUILD=$(CHECK_BUILD) CHECK_DEF=$(CHECK_SPARES_DEF) CHECK_FAULT=$$fault \
	    CHECK_FAULT_DEF=$(CHECKS)/cases/spares_$$fault.def openroad -no_splash -exit tests/cases/spare_faults.tcl \
	    > $(CHECKS)/cases/spares_$${fault}_case.log 2>&1 || exit 1; \
	  ! $(call spare_check,$(CHECKS)/cases/spares_$$fault.def) > $(CHECKS)/cases/spares_$$fault.log 2>&1 || exit 1; \
	done
	grep -E "^FAIL [0-9]+ of [0-9]+ core points farther than [0-9.]+ um from a spare" $(CHECKS)/cases/spares_region.log
	grep -E "^FAIL 1 spare inputs not tied to their cluster's tie cell" $(CHECKS)/cases/spares_tie.log

TARGET_SESSIONS := floorplan layout func:slow func:fast shift:slow shift:fast

.PHONY: check-targets check-targets-fault check-scan check-scan-fault check-xprop check-xprop-fault check-model check-model-fault

# targets that sign-off does not measure, one session for each mode and corner
# (the floorplan session reads release 1.0's floorplan, which the ECO keeps)
check-targets: $(BUILD)/2_floorplan.odb $(CHECK_LAYOUT) $(CHECK_KIT)
	@mkdir -p $(CHECKS)
	@status=0; \
	for session in $(TARGET_SESSIONS); do \
	  part=$${session%%:*}; corner=$${session#$$part}; corner=$${corner#:}; \
	  name=targets_$$part$${corner:+_$$corner}; \
	  folder=$(CHECK_BUILD); [ $$part = floorplan ] && folder=$(BUILD); \
	  CHECK_PART=$$part CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECKS) $(call lay_out_in,$$folder,scripts/check_targets.tcl) \
	    > $(CHECKS)/$$name.log 2>&1 || status=1; \
	  cat $(CHECKS)/$$name.rpt || status=1; \
	done; \
	exit $$status

# the check must refuse a schedule that it cannot read and a missing SPEF
check-targets-fault: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/schedule_faults.py doc/clocking.rst $(CHECKS)/cases/clocking.rst
	! CHECK_PART=func CHECK_CORNER=slow CHECK_SCHEDULE=$(CHECKS)/cases/clocking.rst CHECK_OUTPUT=$(CHECKS)/cases \
	  $(call lay_out,scripts/check_targets.tcl) > $(CHECKS)/cases/targets_schedule.log 2>&1
	grep -q "^FAIL skew schedule group LO tables has no readable intended offset" $(CHECKS)/cases/targets_func_slow.rpt
	grep -q "clock pins are in no schedule group" $(CHECKS)/cases/targets_func_slow.rpt
	! CHECK_PART=func CHECK_CORNER=fast CHECK_SPEF=$(CHECKS)/cases/missing.spef CHECK_OUTPUT=$(CHECKS)/cases \
	  $(call lay_out,scripts/check_targets.tcl) > $(CHECKS)/cases/targets_spef.log 2>&1
	grep -q "^FAIL missing input $(CHECKS)/cases/missing.spef" $(CHECKS)/cases/targets_func_fast.rpt

.PHONY: check-paths check-paths-fault check-regfile-view check-regfile-view-fault

# worst setup path of each group at SS and worst hold path at FF, one session
# for each corner, and the reset settling time at SS against the level's floor
check-paths: $(CHECK_LAYOUT) $(CHECK_KIT)
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(CHECKS)/paths_$$corner.rpt; \
	  CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECKS) $(call lay_out_in,$(CHECK_BUILD),scripts/check_paths.tcl) \
	    > $(CHECKS)/paths_$$corner.log 2>&1 || status=1; \
	  sed "/^paths $$corner: /q" $(CHECKS)/paths_$$corner.rpt || status=1; \
	done; \
	exit $$status

# the check must refuse a group pattern that names nothing, a group without a
# path, and a reset settling under the floor
check-paths-fault: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS)/cases
	! CHECK_CORNER=slow CHECK_GROUPS=tests/cases/path_groups_faults.tcl CHECK_OUTPUT=$(CHECKS)/cases \
	  $(call lay_out,scripts/check_paths.tcl) > $(CHECKS)/cases/paths_groups.log 2>&1
	grep -q "^FAIL group mixer products: cells u_mixer.product_\* matches nothing" $(CHECKS)/cases/paths_slow.rpt
	grep -q "^FAIL group stream registers to band pins: no timed path between its points" $(CHECKS)/cases/paths_slow.rpt
	! CHECK_CORNER=slow CHECK_SETTLING_FLOOR=2000 CHECK_OUTPUT=$(CHECKS)/cases/settling \
	  $(call lay_out,scripts/check_paths.tcl) > $(CHECKS)/cases/paths_settling.log 2>&1
	grep -q "^FAIL reset settling of u_core_rst_sync is [0-9.]* ps, under the floor of 2000.0 ps" $(CHECKS)/cases/settling/paths_slow.rpt

# the router's check of the routed layout with the kit's view of the register
# file, and with the flow's copy, which must be clean
check-regfile-view: $(CHECK_LAYOUT) $(CHECK_KIT) $(REGFILE_COPY)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/regfile_view_kit.rpt $(CHECKS)/regfile_view_copy.rpt
	CHECK_VIEW=kit CHECK_LEF=$(PLATFORM)/lef/fakeregfile_128x64.lef CHECK_OUTPUT=$(CHECKS) \
	  $(call check_layout_in,$(CHECK_BUILD),scripts/check_regfile_view.tcl) > $(CHECKS)/regfile_view_kit.log 2>&1
	CHECK_VIEW=copy CHECK_LEF=$(REGFILE_COPY) CHECK_ALLOWED=0 CHECK_OUTPUT=$(CHECKS) \
	  $(call check_layout_in,$(CHECK_BUILD),scripts/check_regfile_view.tcl) > $(CHECKS)/regfile_view_copy.log 2>&1
	@cat $(CHECKS)/regfile_view_kit.rpt $(CHECKS)/regfile_view_copy.rpt

# the check must refuse the kit's view where the flow's copy must be clean
check-regfile-view-fault: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS)/cases
	! CHECK_VIEW=kit CHECK_LEF=$(PLATFORM)/lef/fakeregfile_128x64.lef CHECK_ALLOWED=0 CHECK_OUTPUT=$(CHECKS)/cases \
	  $(call check_layout,scripts/check_regfile_view.tcl) > $(CHECKS)/cases/regfile_view_kit.log 2>&1
	grep -q "^FAIL regfile view kit: [1-9][0-9]* markers, at most 0 allowed" $(CHECKS)/cases/regfile_view_kit.rpt

check-scan: $(CHECK_LAYOUT)
	SCAN_WORK=$(CHECKS)/scan_shift scripts/scan_shift.sh $(CHECK_BUILD)/6_final.v $(CHECK_CHAIN_LOG)

# the simulation must refuse a netlist with two scan inputs swapped
check-scan-fault: $(BUILD)/6_final.v
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/scan_swap.py $(BUILD)/6_final.v $(CHECKS)/cases/scan_swap.v
	! SCAN_WORK=$(CHECKS)/cases/scan_swap \
	  scripts/scan_shift.sh $(CHECKS)/cases/scan_swap.v $(BUILD)/logs/3_place.log
	grep -q "^SCAN SHIFT FAIL" $(CHECKS)/cases/scan_swap/simulation.log

# The port arcs of every timing model against the port budgets of its mode.
# Arcs are read at this transition on clock and data pins, a little over what
# the constraints' input driver gives at SS.
MODEL_TRANSITION := 15
check-model: $(call view_files,$(CHECK_BUILD))
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  $(PYTHON_EXE) scripts/check_model.py $(CHECK_BUILD)/views/$(DESIGN)_$$mode.sdc \
	    $(foreach corner,$(VIEW_CORNERS),$(CHECK_BUILD)/views/$(DESIGN)_$${mode}_$(corner).lib) \
	    --transition $(MODEL_TRANSITION) --report $(CHECKS)/model_$$mode.rpt --table $(CHECKS)/model_$$mode.rst || status=1; \
	done; \
	exit $$status

# the check must refuse a model with one setup arc out of its budget
check-model-fault: $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEWS)/$(DESIGN)_func.sdc
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/model_arc_fault.py $(VIEWS)/$(DESIGN)_func_slow.lib \
	  $(CHECKS)/cases/$(DESIGN)_func_slow.lib 'band_data[0]' 300
	! $(PYTHON_EXE) scripts/check_model.py $(VIEWS)/$(DESIGN)_func.sdc $(CHECKS)/cases/$(DESIGN)_func_slow.lib \
	  --transition $(MODEL_TRANSITION) > $(CHECKS)/cases/model_fault.log
	grep -q "^FAIL .*band_data\[0\] setup arc" $(CHECKS)/cases/model_fault.log

check-xprop:
	XPROP_WORK=$(CHECKS)/xprop scripts/xprop.sh $(CHECK_SOURCES)

# the run must refuse the RTL with one control output's register left without reset
check-xprop-fault:
	tests/cases/xprop_no_reset.sh $(CHECKS)/cases/xprop_no_reset
	! XPROP_WORK=$(CHECKS)/cases/xprop scripts/xprop.sh $(CHECKS)/cases/xprop_no_reset
	grep -q "s_axil_bvalid is unknown" $(CHECKS)/cases/xprop/simulation.log

# the drop count at the register file, with two drops at one ctl_clk edge and
# drops that reach it in a ctl reset, which the top-level testbench cannot make
.PHONY: check-drop-count check-drop-count-fault
DROP_COUNT_SOURCES ?= $(ECO_TREE)
check-drop-count: eco-tree
	DROP_COUNT_WORK=$(CHECKS)/drop_count scripts/drop_count.sh $(DROP_COUNT_SOURCES)

# the bench must refuse a register file that adds one drop per ctl_clk edge
check-drop-count-fault: eco-tree
	tests/cases/drop_count_one_flag.sh $(ECO_TREE) $(CHECKS)/cases/drop_count_one_flag
	! DROP_COUNT_WORK=$(CHECKS)/cases/drop_count scripts/drop_count.sh $(CHECKS)/cases/drop_count_one_flag
	grep -q "^DROP COUNT FAIL: DROP_COUNT reads" $(CHECKS)/cases/drop_count/simulation.log

# the impulse run at the other MAC_UNITS value
MAC_UNITS_OTHER ?= 3
check-mac-units:
	MAC_UNITS_WORK=$(CHECKS)/mac_units_$(MAC_UNITS_OTHER) tests/run_mac_units.sh $(MAC_UNITS_OTHER) $(CHECK_DESIGN)

# full sign-off from a clean build: the layout to GDS and its views, the
# sign-off command, then the project's own checks
OWN_CHECKS := check-floorplan check-targets check-paths check-regfile-view check-scan check-xprop check-mac-units check-model
ECO_CHECKS := CHECK_BUILD=$(ECO_BUILD) CHECK_LAYOUT=$(ECO_BUILD)/6_final.odb CHECK_KIT=$(ECO_BUILD)/kit/fakeregfile_128x64.lef CHECK_PLACED=$(ECO_BUILD)/6_final.def \
  CHECK_CHAIN_LOG=$(ECO_BUILD)/logs/6_final.log CHECK_SOURCES=$(ECO_TREE) CHECK_DESIGN=eco/design.json CHECKS=$(ECO_BUILD)/checks

.PHONY: own-checks eco-own-checks
own-checks:
	$(MAKE) --keep-going $(OWN_CHECKS) $(GRADE_CHECKS)

eco-own-checks: eco-tree
	$(MAKE) --keep-going $(ECO_CHECKS) $(OWN_CHECKS) check-drop-count

# Full sign-off from a clean build of release 1.7 at every level: the layout
# to GDS and its views, the sign-off command and the own checks of the block
# at 1.2 GHz, the 1.25 GHz grade, its low-power revision, the three-MAC
# derivative and its register-file revision. Every step runs, and the target
# fails if any of them did. The source trees and the 1.2 GHz layout, whose
# ports, pins and outline the other levels keep, are built first. The levels
# then run as five chains, SIGNOFF_JOBS of them side by side; each layout
# keeps its own thread count, so it comes out the same whatever runs beside it.
SIGNOFF_JOBS ?= 2
SIGNOFF_CHAINS := signoff-mac3rf signoff-mac3 signoff-1g25lp signoff-1g25 signoff-1g2

.PHONY: $(SIGNOFF_CHAINS)
signoff:
	$(MAKE) -j1 metal-tree mac3-tree mac3rf-tree final views
	$(MAKE) -j$(SIGNOFF_JOBS) --keep-going $(SIGNOFF_CHAINS)

signoff-1g2:
	@status=0; \
	$(MAKE) -j1 final views || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) -j1 own-checks || status=1; \
	exit $$status

signoff-1g25:
	@status=0; \
	$(MAKE) -j1 GRADE=1g25 final views || status=1; \
	signoff run signoff/$(DESIGN)_1g25.toml --out build/signoff/$(DESIGN)_1g25 || status=1; \
	$(MAKE) -j1 GRADE=1g25 own-checks || status=1; \
	exit $$status

signoff-1g25lp:
	@status=0; \
	$(MAKE) -j1 GRADE=1g25lp final views || status=1; \
	signoff run signoff/$(DESIGN)_1g25_lp.toml --out build/signoff/$(DESIGN)_1g25_lp || status=1; \
	$(MAKE) -j1 GRADE=1g25lp own-checks || status=1; \
	exit $$status

signoff-mac3:
	@status=0; \
	$(MAKE) -j1 GRADE=mac3 final views || status=1; \
	signoff run signoff/$(DESIGN)_mac3.toml --out build/signoff/$(DESIGN)_mac3 || status=1; \
	$(MAKE) -j1 GRADE=mac3 own-checks || status=1; \
	exit $$status

signoff-mac3rf:
	@status=0; \
	$(MAKE) -j1 GRADE=mac3rf final views || status=1; \
	signoff run signoff/$(DESIGN)_mac3rf.toml --out build/signoff/$(DESIGN)_mac3rf || status=1; \
	$(MAKE) -j1 GRADE=mac3rf own-checks || status=1; \
	exit $$status

# distinct DRC windows read by the sign-off runs named in DRC_RUNS (output
# folders of runs with --only drc and different --seed on one layout)
DRC_RUNS ?=
.PHONY: drc-windows check-drc-windows-fault
drc-windows:
	@test -n "$(DRC_RUNS)" || { echo "name the run folders in DRC_RUNS"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS)

# the count must refuse a run with a window file missing and one without a verdict
check-drc-windows-fault:
	@test -n "$(DRC_RUNS)" || { echo "name a run folder in DRC_RUNS"; exit 1; }
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/drc_windows_faults.sh $(BUILD)/checks/cases/drc_windows $(firstword $(DRC_RUNS))

# Release 1.3 adds STATUS[4] CLIP and CONFIG[7:4] REVISION to the grade's
# routed database as a metal-only change. Its patches apply on top of release
# 1.1's, in the order model, RTL, bench, in a tree of their own. Its steps read
# the grade's build, so each runs under GRADE=1g25.
METAL_BUILD := build/metal
METAL_TREE := $(METAL_BUILD)/tree
METAL_PATCHES := eco/release-1.3/model.patch eco/release-1.3/rtl.patch eco/release-1.3/bench.patch
METAL_GRADE := 1g25

.PHONY: metal-tree
metal-tree: $(METAL_TREE)/applied

$(METAL_BUILD)/tree.sum: FORCE | $(ECO_TREE)/applied
	$(call content_sum,$(ECO_BUILD)/tree.sum $(METAL_PATCHES),$(METAL_PATCHES))

$(METAL_TREE)/applied: $(METAL_BUILD)/tree.sum
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/models $(METAL_TREE)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

METAL_SYNTH_FILES := $(addprefix $(METAL_TREE)/,$(filter-out models/%,$(DESIGN_FILES)))

ifeq ($(GRADE),$(METAL_GRADE))
# synthesis of the patched sources at the grade's constraints
.PHONY: metal-synth
metal-synth: $(METAL_BUILD)/1_synth.v

$(METAL_BUILD)/1_synth.sum: FORCE | $(METAL_TREE)/applied
	$(call content_sum,$(METAL_SYNTH_FILES) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS),$(METAL_SYNTH_FILES))

$(METAL_BUILD)/1_synth.v: SYNTH_FILES := $(METAL_SYNTH_FILES)
$(METAL_BUILD)/1_synth.v: $(METAL_BUILD)/1_synth.sum
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/synth
	$(call synthesize,$(METAL_BUILD)/synth) > $(METAL_BUILD)/logs/1_synth.log 2>&1
	cp $(METAL_BUILD)/synth/1_synth.v $@
else
metal-synth:
	$(MAKE) GRADE=$(METAL_GRADE) $@
endif

# rules of release 1.3's steps and checks
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)
