# sign-off configuration of each level, by GRADE
LEVEL_CONFIG_ := signoff/$(DESIGN).toml
LEVEL_CONFIG_1g25 := signoff/$(DESIGN)_1g25.toml
LEVEL_CONFIG_1g25lp := signoff/$(DESIGN)_1g25_lp.toml
LEVEL_CONFIG_mac3 := signoff/$(DESIGN)_mac3.toml
LEVEL_CONFIG_mac3rf := signoff/$(DESIGN)_mac3rf.toml
LEVEL_CONFIG := $(LEVEL_CONFIG_$(GRADE))

# The floorplan check must refuse the level's placement with planted faults.
# Unlike check-floorplan-fault, this needs no routed layout, so that it runs on
# what CI builds.
.PHONY: ci-floorplan-fault
ci-floorplan-fault: $(BUILD)/3_place.odb
	FLOW_BUILD=$(BUILD) openroad -no_splash -exit tests/cases/floorplan_faults.tcl > $(BUILD)/logs/floorplan_faults.log 2>&1
	! FLOW_BUILD=$(BUILD) CHECK_DEF=$(BUILD)/floorplan_faults.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/floorplan_faults_check.log 2>&1
	@cat $(BUILD)/logs/floorplan_faults_check.log
