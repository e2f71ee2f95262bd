# The block at 1.2 GHz keeps release 1.0's pins and size, which the other
# levels' frozen checks then take from its layout.
PINS_REFERENCE := views/alkes_ddc.lef

.PHONY: check-pins check-pins-fault
check-pins: $(CHECK_BUILD)/views/$(DESIGN).lef
	$(PYTHON_EXE) scripts/check_pins.py $(PINS_REFERENCE) $<

# the check must refuse an abstract with one pin moved by a track
check-pins-fault: $(CHECK_BUILD)/views/$(DESIGN).lef
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/pin_moved.py $< $(CHECKS)/cases/pin_moved.lef 'band_data[0]'
	! $(PYTHON_EXE) scripts/check_pins.py $(PINS_REFERENCE) $(CHECKS)/cases/pin_moved.lef > $(CHECKS)/cases/pin_moved.log
	grep -q '^FAIL pin band_data\[0\] differs' $(CHECKS)/cases/pin_moved.log
