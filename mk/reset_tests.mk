# The runs ctl_reset and core_reset of the top-level testbench must fail in
# their table sequences on release 1.1's sources built without the mend of the
# table channel.
RESET_TESTS_MEND := eco/release-1.7/rtl.patch
RESET_TESTS_CASES := $(ECO_BUILD)/checks/cases/reset_table_faults

.PHONY: check-reset-tests-fault
check-reset-tests-fault:
	tests/cases/reset_table_faults.sh $(RESET_TESTS_CASES) $(filter-out $(RESET_TESTS_MEND),$(ECO_PATCHES))
