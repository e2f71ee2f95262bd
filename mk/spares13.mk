# Spare check on the layout of release 1.3, whose metal-only change uses
# spares of the grade. One input of a used spare left on no net, or moved to
# a net that nothing drives, must fail it.
SPARES13 := build/checks13sp
SPARES13_KIT := $(patsubst $(BUILD)/%,$(METAL_BUILD)/%,$(KIT_COPIES))

.PHONY: check-spares-used-fault

ifeq ($(GRADE),$(METAL_GRADE))
# sessions on the ECO's layout read the SRAM views from its own kit folder
ifeq ($(CHECK_BUILD),$(METAL_BUILD))
check-spares check-spares-fault: $(SPARES13_KIT)
endif

check-spares-used-fault: $(METAL_BUILD)/6_final.odb $(SPARES13_KIT)
	@mkdir -p $(SPARES13)
	for fault in used undriven; do \
	  FLOW_GRADE=$(SPARE_GRADE) FLOW_BUILD=$(METAL_BUILD) CHECK_DEF=$(METAL_BUILD)/6_final.def CHECK_FAULT=$$fault \
	    CHECK_FAULT_DEF=$(SPARES13)/spares_$$fault.def openroad -no_splash -exit tests/cases/spare_faults.tcl \
	    > $(SPARES13)/spares_$${fault}_case.log 2>&1 || exit 1; \
	  ! FLOW_GRADE=$(SPARE_GRADE) FLOW_BUILD=$(METAL_BUILD) CHECK_DEF=$(SPARES13)/spares_$$fault.def \
	    openroad -no_splash -exit scripts/check_spares.tcl > $(SPARES13)/spares_$$fault.log 2>&1 || exit 1; \
	done
	grep -E "^FAIL 1 used spare inputs on no net, first spare_[0-9]+_[0-9]+_[a-z]+[0-9]+/[A-Z][A-Z0-9]*" $(SPARES13)/spares_used.log
	grep -E "^FAIL 1 used spare inputs on a net that nothing drives, first spare_[0-9_]+_[a-z]+[0-9]+/[A-Z0-9]+ \(spare_fault_undriven\)" \
	  $(SPARES13)/spares_undriven.log
else
check-spares-used-fault:
	$(MAKE) GRADE=$(METAL_GRADE) $@
endif
