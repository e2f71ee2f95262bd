# The 1.25 GHz grade is laid out from release 1.3's tree, so its own checks
# read that tree and its design file.
ifeq ($(GRADE),1g25)
DROP_COUNT_SOURCES := $(METAL_TREE)
CLIP_WORK := $(CHECKS)/clip
check-drop-count check-clip check-xprop check-mac-units: metal-tree
check-xprop: export XPROP_DESIGN := $(CHECK_DESIGN)
endif
