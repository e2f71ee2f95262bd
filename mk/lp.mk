# Release 1.4 gates the clock of every macro pin. Its RTL patch applies on top
# of release 1.3's tree, and the layout is built as the grade 1g25lp in
# build/grade_1g25lp.
LP_BUILD := build/lp
LP_TREE := $(LP_BUILD)/tree
LP_PATCHES := eco/release-1.4/rtl.patch

.PHONY: lp-tree
lp-tree: $(LP_TREE)/applied

$(LP_BUILD)/tree.sum: FORCE | $(METAL_TREE)/applied
	$(call content_sum,$(METAL_BUILD)/tree.sum $(LP_PATCHES),$(LP_PATCHES))

$(LP_TREE)/applied: $(LP_BUILD)/tree.sum
	rm -rf $(LP_TREE)
	mkdir -p $(LP_TREE)
	cp -r $(METAL_TREE)/rtl $(METAL_TREE)/tb $(METAL_TREE)/models $(LP_TREE)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

ifeq ($(GRADE),1g25lp)
# the benches of releases 1.1 and 1.3 on the patched sources
DROP_COUNT_SOURCES := $(LP_TREE)
CLIP_SOURCES := $(LP_TREE)
CLIP_WORK := $(CHECKS)/clip
check-drop-count check-clip check-xprop check-mac-units: lp-tree
check-xprop: export XPROP_DESIGN := $(CHECK_DESIGN)
endif
