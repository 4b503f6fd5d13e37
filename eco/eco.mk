ECO_BUILD := build/eco

.PHONY: eco eco-stall eco-flag eco-b eco-eq eco-rtl

# PATCHED RTL
# Each copy holds every RTL file, patched in order. The patches are written against the tree, so the copy, which
# has no rtl/ folder, strips one level more.
ECO_PATCHES_stall := eco/stall.patch
ECO_PATCHES_flag := eco/flag.patch
ECO_PATCHES_b := eco/stall.patch eco/flag.patch
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/rtl_$(1)/,$(notdir $(RTL_FILES)))
ECO_VARIANTS := stall flag b

# Stamps are kept, so that a copy is made again only when a patch or the RTL changes
.SECONDARY: $(foreach variant,$(ECO_VARIANTS),$(ECO_BUILD)/rtl_$(variant).sha)

$(ECO_BUILD)/rtl_%.sha: STAMP_FILES = $(RTL_FILES) $(ECO_PATCHES_$*)
$(ECO_BUILD)/rtl_%.sha: STAMP_WORDS = $(ECO_PATCHES_$*)

$(ECO_BUILD)/rtl_%/patched: $(ECO_BUILD)/rtl_%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for patch in $(ECO_PATCHES_$*); do patch -p2 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $$patch; done
	touch $@

eco-rtl: $(ECO_BUILD)/rtl_stall/patched $(ECO_BUILD)/rtl_flag/patched $(ECO_BUILD)/rtl_b/patched
