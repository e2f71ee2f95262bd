# The metal-only change of release 1.3 on the grade's routed database: the
# edit list on spare cells, routed with every standing wire held, then fill
# as it was, the GDS and the views, all in build/metal.
METAL_EDITS := eco/release-1.3/edits.tcl
GRADE_BASE_DEF := build/grade_$(METAL_GRADE)/6_final.def

ifeq ($(GRADE),$(METAL_GRADE))
.PHONY: metal-final
metal-final: $(METAL_BUILD)/6_final.gds

$(METAL_BUILD)/6_final.sum: FORCE | $(BUILD)/6_final.odb
	$(call content_sum,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(METAL_EDITS) $(FLOW_COMMON) flow/metal_eco.tcl)

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/6_final.sum
	@mkdir -p $(METAL_BUILD)/logs
	METAL_BUILD=$(METAL_BUILD) METAL_EDITS=$(METAL_EDITS) \
	  $(call lay_out,flow/metal_eco.tcl) > $(METAL_BUILD)/logs/6_final.log 2>&1

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(METAL_BUILD)/6_final.def $@ $(PLATFORM)/KLayout/asap7.lyt \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(KIT_SRAM_LEFS) $(KIT_COPIES)" \
	  "$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" > $(METAL_BUILD)/logs/6_final_gds.log 2>&1

# sessions on the ECO's layout read the grade's copies of the SRAM views
$(METAL_BUILD)/kit/%.lef: $(BUILD)/kit/%.lef
	@mkdir -p $(@D)
	cp $< $@
else
metal-final:
	$(MAKE) GRADE=$(METAL_GRADE) $@
endif

# hand-off views of release 1.3, and their committed copies
METAL_KIT := $(addprefix $(METAL_BUILD)/kit/,$(addsuffix .lef,fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64))
ifeq ($(GRADE),$(METAL_GRADE))
$(METAL_BUILD)/6_final.odb: | $(METAL_KIT)
$(eval $(call view_rules,$(METAL_BUILD)))
$(call view_files,$(METAL_BUILD)): | $(METAL_KIT)

.PHONY: metal-views metal-refresh-views
metal-views: $(call view_files,$(METAL_BUILD))

metal-refresh-views: metal-views
	@mkdir -p views/release-1.3
	cp $(addprefix $(METAL_BUILD)/views/,$(COMMITTED_VIEWS)) views/release-1.3/
else
metal-views metal-refresh-views:
	$(MAKE) GRADE=$(METAL_GRADE) $@
endif

# the project's own checks on the layout of release 1.3: the grade's, with
# the kit views, the chain report of the ECO and the clip bench
METAL_CHECKS := CHECK_BUILD=$(METAL_BUILD) CHECK_LAYOUT=$(METAL_BUILD)/6_final.odb CHECK_KIT="$(METAL_KIT)" \
  CHECK_PLACED=$(METAL_BUILD)/6_final.def CHECK_CHAIN_LOG=$(METAL_BUILD)/logs/chains.rpt CHECK_SOURCES=$(METAL_TREE) \
  CHECK_DESIGN=eco/release-1.3/design.json CHECKS=$(METAL_BUILD)/checks CHECK_SPARES_DEF=$(METAL_BUILD)/6_final.def \
  DROP_COUNT_SOURCES=$(METAL_TREE)
METAL_OWN_CHECKS := $(OWN_CHECKS) check-drop-count check-spares check-clip check-kit-views

.PHONY: metal-own-checks
metal-own-checks: metal-tree
	$(MAKE) GRADE=$(METAL_GRADE) CHAIN_FOLDER=$(METAL_BUILD) chain-report
	$(MAKE) GRADE=$(METAL_GRADE) --keep-going $(METAL_CHECKS) $(METAL_OWN_CHECKS)

# the nets of the change against g3, and a picture of its wiring
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/6_final_changes.png

$(METAL_BUILD)/metal_nets.txt $(METAL_BUILD)/changed_wires.def: $(METAL_BUILD)/6_final.def scripts/metal_nets.py
	$(PYTHON_EXE) scripts/metal_nets.py $(GRADE_BASE_DEF) $(METAL_BUILD)/6_final.def \
	  --output $(METAL_BUILD)/metal_nets.txt --wires $(METAL_BUILD)/changed_wires.def

$(METAL_BUILD)/6_final_changes.png: $(METAL_BUILD)/changed_wires.def flow/metal_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_GRADE=$(METAL_GRADE) FLOW_BUILD=$(METAL_BUILD) METAL_WIRES=$< \
	  openroad -no_splash -exit flow/metal_image.tcl > $(METAL_BUILD)/logs/6_final_image.log 2>&1
