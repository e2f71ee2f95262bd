# the router's check of the routed layout with the kit's SRAM views and with
# the copies that the layout was built with (CHECK_KIT); markers between two
# shapes of one view are listed, a marker at a block shape fails
.PHONY: check-kit-views check-kit-views-fault
check-kit-views: $(CHECK_LAYOUT) $(CHECK_KIT)
	@mkdir -p $(CHECKS)
	@status=0; \
	for views in kit copy; do \
	  rm -f $(CHECKS)/kit_views_$$views.rpt; \
	  CHECK_VIEWS=$$views CHECK_COPIES="$(CHECK_KIT)" CHECK_DEF=$(CHECK_BUILD)/6_final.def CHECK_OUTPUT=$(CHECKS) \
	    $(call check_layout_in,$(CHECK_BUILD),scripts/check_kit_views.tcl) > $(CHECKS)/kit_views_$$views.log 2>&1 || status=1; \
	  cat $(CHECKS)/kit_views_$$views.rpt || status=1; \
	done; \
	exit $$status

# the check must refuse a block wire 40 nm from the pin-side end of a supply
# stripe of the register file, and a copy that is missing
check-kit-views-fault: $(CHECK_LAYOUT) $(CHECK_KIT)
	@mkdir -p $(CHECKS)/cases
	@rm -f $(CHECKS)/cases/kit_views_copy.rpt $(CHECKS)/cases/missing/kit_views_copy.rpt
	CHECK_COPIES="$(CHECK_KIT)" CHECK_DEF=$(CHECK_BUILD)/6_final.def FAULT_DEF=$(CHECKS)/cases/kit_view_fault.def \
	  $(call check_layout_in,$(CHECK_BUILD),tests/cases/kit_view_faults.tcl) > $(CHECKS)/cases/kit_view_fault_def.log 2>&1
	! CHECK_VIEWS=copy CHECK_COPIES="$(CHECK_KIT)" CHECK_DEF=$(CHECKS)/cases/kit_view_fault.def CHECK_OUTPUT=$(CHECKS)/cases \
	  $(call check_layout_in,$(CHECK_BUILD),scripts/check_kit_views.tcl) > $(CHECKS)/cases/kit_views_copy.log 2>&1
	grep -q "^FAIL kit views copy: markers at block shapes, [1-9][0-9]* at fakeregfile_128x64" $(CHECKS)/cases/kit_views_copy.rpt
	grep -q "^block .*fakeregfile_128x64 pin VDD, wire of kit_view_fault" $(CHECKS)/cases/kit_views_copy.rpt
	! CHECK_VIEWS=copy CHECK_COPIES="$(CHECK_KIT) $(CHECKS)/cases/missing/fakeram7_256x32.lef" CHECK_OUTPUT=$(CHECKS)/cases/missing \
	  $(call check_layout_in,$(CHECK_BUILD),scripts/check_kit_views.tcl) > $(CHECKS)/cases/kit_views_missing.log 2>&1
	grep -q "^FAIL missing input $(CHECKS)/cases/missing/fakeram7_256x32.lef" $(CHECKS)/cases/missing/kit_views_copy.rpt
