# Release 1.5, the three-MAC derivative, is a block of its own on release 1.4's
# sources with its own patches, built as the grade mac3 in build/grade_mac3.
MAC3_BUILD := build/mac3
MAC3_TREE := $(MAC3_BUILD)/tree
MAC3_PATCHES := eco/release-1.5/rtl.patch

.PHONY: mac3-tree
mac3-tree: $(MAC3_TREE)/applied

$(MAC3_BUILD)/tree.sum: FORCE | $(LP_TREE)/applied
	$(call content_sum,$(LP_BUILD)/tree.sum $(MAC3_PATCHES),$(MAC3_PATCHES))

$(MAC3_TREE)/applied: $(MAC3_BUILD)/tree.sum
	rm -rf $(MAC3_TREE)
	mkdir -p $(MAC3_TREE)
	cp -r $(LP_TREE)/rtl $(LP_TREE)/tb $(LP_TREE)/models $(MAC3_TREE)/
	for patch in $(MAC3_PATCHES); do \
	  patch -d $(MAC3_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

ifeq ($(GRADE),mac3)
DROP_COUNT_SOURCES := $(MAC3_TREE)
CLIP_SOURCES := $(MAC3_TREE)
CLIP_WORK := $(CHECKS)/clip
MAC_UNITS_OTHER := 2
SPARE_GRADE := mac3
check-drop-count check-clip check-xprop check-mac-units: mac3-tree
check-xprop: export XPROP_DESIGN := $(CHECK_DESIGN)
endif
