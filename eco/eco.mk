# The rules below expand the flow's variables as they are read, so this file is included after flow/stages.mk
# With GRADE=125 the same scripts run on the grade's routed database, into folders of their own. The patched RTL is
# the same for both layouts, so it stays in one place.
ECO_RTL_BUILD := build/eco
ECO_BUILD := build/eco$(GRADE_SUFFIX)
ECO_VARIANTS := stall flag b
ECO_THREADS := $(THREADS)
# Above 0, the stall rule repeats its port term with two spare inverters where its NOR stands farther than this many
# microns from the ready flop (eco/stall.tcl); 0 as released
ECO_REPEAT_DISTANCE ?= 0

.PHONY: eco eco-stall eco-flag eco-b eco-eq eco-eq-bad eco-rtl

# PATCHED RTL
# Each copy holds every RTL file, patched in order. The patches are written against the tree, so the copy, which
# has no rtl/ folder, strips one level more.
ECO_PATCHES_stall := eco/stall.patch
ECO_PATCHES_flag := eco/flag.patch
ECO_PATCHES_b := eco/stall.patch eco/flag.patch
ECO_RTL_FILES = $(addprefix $(ECO_RTL_BUILD)/rtl_$(1)/,$(notdir $(RTL_FILES)))

define eco_rtl
$(ECO_RTL_BUILD)/rtl_$(1).sha: STAMP_FILES = $(RTL_FILES) $(ECO_PATCHES_$(1))
$(ECO_RTL_BUILD)/rtl_$(1).sha: STAMP_WORDS = $(ECO_PATCHES_$(1))

$(ECO_RTL_BUILD)/rtl_$(1)/patched: $(ECO_RTL_BUILD)/rtl_$(1).sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(RTL_FILES) $$(@D)/
	for patch in $(ECO_PATCHES_$(1)); do patch -p2 --fuzz=0 --no-backup-if-mismatch -d $$(@D) < $$$$patch; done
	touch $$@
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_rtl,$(variant))))

eco-rtl: $(foreach variant,$(ECO_VARIANTS),$(ECO_RTL_BUILD)/rtl_$(variant)/patched)

# ECO STAGES
# Each script starts from a routed database: the stall and the flag from the layout (the base, or the grade with
# GRADE=125), and revision B's flag from the stall's result
ECO_INPUT_stall := $(FLOW_BUILD)
ECO_INPUT_flag := $(FLOW_BUILD)
ECO_INPUT_b := $(ECO_BUILD)/stall
ECO_SCRIPT_stall := eco/stall.tcl
ECO_SCRIPT_flag := eco/flag.tcl
ECO_SCRIPT_b := eco/flag.tcl
ECO_COMMON := $(FLOW_ROUTE_COMMON) eco/start.tcl eco/finish.tcl

# $(call eco_stage,VARIANT)
define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha: STAMP_FILES = $(ECO_COMMON) $(ECO_SCRIPT_$(1))
$(ECO_BUILD)/$(1)/inputs.sha: STAMP_WORDS = $(FLOW_WORDS) $(ECO_THREADS) $(ECO_ROUTE_OPTIONS) $(ECO_INPUT_$(1)) \
  $(ECO_REPEAT_DISTANCE)

$(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v &: \
    $(ECO_INPUT_$(1))/final.odb $(ECO_BUILD)/$(1)/inputs.sha
	FLOW_BUILD=$(ECO_INPUT_$(1)) FLOW_SDC=$(FLOW_SDC) FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) ECO_BUILD=$(ECO_BUILD)/$(1) \
	  ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" ECO_REPEAT_DISTANCE=$(ECO_REPEAT_DISTANCE) \
	  $(LAYOUT) $(ECO_SCRIPT_$(1)) 2>&1 | tee $(ECO_BUILD)/$(1)/eco.log

# The same KLayout merge as the base's GDS, with the same cell layouts
$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd tech=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(LEFS)" -rd cells="$(FLOW_GDS_CELLS)" 2>&1 | tee $(ECO_BUILD)/$(1)/final_gds.log
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_stage,$(variant))))

eco-stall: $(ECO_BUILD)/stall/final.odb $(ECO_BUILD)/stall/final.gds
eco-flag: $(ECO_BUILD)/flag/final.odb $(ECO_BUILD)/flag/final.gds
eco-b: $(ECO_BUILD)/b/final.odb $(ECO_BUILD)/b/final.gds

# EQUIVALENCE
# Each netlist against the RTL patched up to its change, in functional mode. scan_mode is held too, since the
# reset bypass is the only logic that it selects.
ECO_EQ_CONSTANTS := scan_en 0 scan_mode 0

# $(call eco_equivalence,VARIANT)
define eco_equivalence
$(ECO_BUILD)/eq_$(1)/inputs.sha: STAMP_FILES = $(ECO_BUILD)/$(1)/final.v $(call ECO_RTL_FILES,$(1)) $(SYNTH_NETLIST) \
  tools/eq_job.tcl $(SLOW_LIBS)
$(ECO_BUILD)/eq_$(1)/inputs.sha: STAMP_WORDS = $(EQ_REMOVE) $(ECO_EQ_CONSTANTS) $(EQ_VERSION)
$(ECO_BUILD)/eq_$(1)/inputs.sha: | $(ECO_BUILD)/$(1)/final.v $(ECO_RTL_BUILD)/rtl_$(1)/patched $(SYNTH_NETLIST)

$(ECO_BUILD)/eq_$(1)/verdict.txt: private EQ_DIR = $(ECO_BUILD)/eq_$(1)
$(ECO_BUILD)/eq_$(1)/verdict.txt: private EQ_NETLIST = $(ECO_BUILD)/$(1)/final.v
$(ECO_BUILD)/eq_$(1)/verdict.txt: private RTL_FILES = $(call ECO_RTL_FILES,$(1))
$(ECO_BUILD)/eq_$(1)/verdict.txt: private EQ_CONSTANTS = $(ECO_EQ_CONSTANTS)
$(ECO_BUILD)/eq_$(1)/verdict.txt: $(ECO_BUILD)/eq_$(1)/inputs.sha
	$$(check_equivalence)
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_equivalence,$(variant))))

eco-eq: $(foreach variant,$(ECO_VARIANTS),$(ECO_BUILD)/eq_$(variant)/verdict.txt)

# The stall's netlist against the unpatched RTL must be found not equivalent. The proof's failure is expected, so
# its recipe runs on past it and the verdict is read after.
ECO_BAD := $(ECO_BUILD)/eq_bad
.IGNORE: $(ECO_BAD)/verdict.txt
$(ECO_BAD)/verdict.txt: private EQ_DIR = $(ECO_BAD)
$(ECO_BAD)/verdict.txt: private EQ_NETLIST = $(ECO_BUILD)/stall/final.v
$(ECO_BAD)/verdict.txt: private EQ_CONSTANTS = $(ECO_EQ_CONSTANTS)
$(ECO_BAD)/verdict.txt: $(ECO_BUILD)/stall/final.v FORCE
	$(check_equivalence)

eco-eq-bad: $(ECO_BAD)/verdict.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $<

eco: eco-stall eco-flag eco-b eco-eq

# Stamps are kept, so that a stage runs again only when the content of its inputs changes
.SECONDARY: $(foreach variant,$(ECO_VARIANTS),$(ECO_RTL_BUILD)/rtl_$(variant).sha $(ECO_BUILD)/$(variant)/inputs.sha \
  $(ECO_BUILD)/eq_$(variant)/inputs.sha)
