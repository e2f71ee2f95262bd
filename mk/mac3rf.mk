# Release 1.6, the three-MAC derivative with its band tables on the two-port
# register file, is a block of its own on release 1.5's sources with its own
# patches, built as the grade mac3rf in build/grade_mac3rf.
MAC3RF_BUILD := build/mac3rf
MAC3RF_TREE := $(MAC3RF_BUILD)/tree
MAC3RF_PATCHES := eco/release-1.6/rtl.patch

.PHONY: mac3rf-tree
mac3rf-tree: $(MAC3RF_TREE)/applied

$(MAC3RF_BUILD)/tree.sum: FORCE | $(MAC3_TREE)/applied
	$(call content_sum,$(MAC3_BUILD)/tree.sum $(MAC3RF_PATCHES),$(MAC3RF_PATCHES))

$(MAC3RF_TREE)/applied: $(MAC3RF_BUILD)/tree.sum
	rm -rf $(MAC3RF_TREE)
	mkdir -p $(MAC3RF_TREE)
	cp -r $(MAC3_TREE)/rtl $(MAC3_TREE)/tb $(MAC3_TREE)/models $(MAC3RF_TREE)/
	for patch in $(MAC3RF_PATCHES); do \
	  patch -d $(MAC3RF_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

ifeq ($(GRADE),mac3rf)
DROP_COUNT_SOURCES := $(MAC3RF_TREE)
CLIP_SOURCES := $(MAC3RF_TREE)
CLIP_WORK := $(CHECKS)/clip
MAC_UNITS_OTHER := 2
SPARE_GRADE := mac3rf
check-drop-count check-clip check-clip-units-fault check-xprop check-mac-units: mac3rf-tree
check-xprop: export XPROP_DESIGN := $(CHECK_DESIGN)
check-kit-views check-kit-views-fault: export CHECK_MASTERS := fakeregfile_128x64 fakeram7_256x32
endif
