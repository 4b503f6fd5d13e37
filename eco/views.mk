# REVISION B
# The netlist that its sign-off compares with, the spare-cell map of both revisions and its hand-off views. The ECO's
# own rules give the patched RTL and the routed databases of each change alone and of both.
REVISION_BUILD := build/eco/b
REVISION_CHANGES := stall flag

.PHONY: synth-b spare-map handoff-b handoff-b-check-bad

# SYNTHESIS OF THE PATCHED RTL
# Equivalence after a functional change compares the routed revision with its own RTL, synthesized as the base is
REVISION_SYNTH_DIR := build/eco/synth_b
REVISION_RTL_FILES := $(if $(wildcard design_b.json),$(call json,design_b.json,["files"]))

synth-b: design_b.json build/eco/rtl_b/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVISION_SYNTH_DIR) RTL_FILES="$(REVISION_RTL_FILES)" DEPTH=

# SPARE-CELL MAP
# One table a database. A spare whose connections differ from the base's is used, by each change alone and by both.
SPARE_BUILD := build/eco/spares
SPARE_TABLES := $(foreach database,base $(REVISION_CHANGES) b,$(SPARE_BUILD)/$(database).txt)
SPARE_REPORT = $(TCLSH) scripts/spare_report.tcl base $(SPARE_BUILD)/base.txt revision $(SPARE_BUILD)/b.txt \
  changes "$(foreach change,$(REVISION_CHANGES),$(change) $(SPARE_BUILD)/$(change).txt)"

$(SPARE_BUILD)/base.txt: $(FLOW_FINAL) scripts/spare_map.tcl
	mkdir -p $(SPARE_BUILD)
	SPARE_DATABASE=$< SPARE_TABLE=$@ $(LAYOUT) scripts/spare_map.tcl 2>&1 | tee $(SPARE_BUILD)/base.log

$(SPARE_BUILD)/%.txt: build/eco/%/final.odb scripts/spare_map.tcl
	mkdir -p $(SPARE_BUILD)
	SPARE_DATABASE=$< SPARE_TABLE=$@ $(LAYOUT) scripts/spare_map.tcl 2>&1 | tee $(SPARE_BUILD)/$*.log

HANDOFF_REVISION := build/handoff_b
$(HANDOFF_REVISION)/rast_spares.txt: $(SPARE_TABLES) scripts/spare_report.tcl
	mkdir -p $(HANDOFF_REVISION)
	$(SPARE_REPORT) map $@

$(HANDOFF_REVISION)/rast_spares.png: $(SPARE_BUILD)/base.txt $(HANDOFF_REVISION)/rast_spares.txt scripts/spare_picture.py
	$(KLAYOUT) -zz -r scripts/spare_picture.py -rd table=$< -rd map=$(HANDOFF_REVISION)/rast_spares.txt -rd png=$@

# The committed note keeps its text above the tables, which are written again, and takes the picture
spare-map: $(SPARE_TABLES) $(HANDOFF_REVISION)/rast_spares.png
	$(SPARE_REPORT) doc doc/spares.rst
	cp $(HANDOFF_REVISION)/rast_spares.png doc/spares.png

# HAND-OFF VIEWS
# The base's rules on the revision's database, with the XOR result and the spare map, checked against the base's views
$(HANDOFF_REVISION)/rast_xor.txt: $(CHECK_XOR)/xor.txt
	mkdir -p $(HANDOFF_REVISION)
	cp $< $@

handoff-b: handoff $(HANDOFF_REVISION)/rast_spares.png
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(HANDOFF_REVISION) HANDOFF_SOURCE=$(REVISION_BUILD) \
	  HANDOFF_BASE=$(HANDOFF_BUILD)

# The same check with the XOR result of a moved flop must end with 1
HANDOFF_REVISION_BAD := $(HANDOFF_REVISION)/differing
handoff-b-check-bad: handoff-b check-xor-bad
	rm -rf $(HANDOFF_REVISION_BAD)
	mkdir -p $(HANDOFF_REVISION_BAD)
	for view in $(notdir $(HANDOFF_VIEWS)) rast_spares.txt; do ln -s ../$$view $(HANDOFF_REVISION_BAD)/$$view; done
	cp $(CHECK_XOR_BAD)/xor.txt $(HANDOFF_REVISION_BAD)/rast_xor.txt
	status=0; FLOW_BUILD=$(REVISION_BUILD) HANDOFF_BUILD=$(HANDOFF_REVISION_BAD) HANDOFF_BASE=$(HANDOFF_BUILD) \
	  HANDOFF_STEP=check $(LAYOUT) flow/handoff.tcl > $(HANDOFF_REVISION_BAD)/check.log 2>&1 || status=$$?; \
	grep '^HANDOFF-ERROR' $(HANDOFF_REVISION_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^HANDOFF-ERROR: .*/rast_xor.txt is no clean XOR' $(HANDOFF_REVISION_BAD)/check.log
