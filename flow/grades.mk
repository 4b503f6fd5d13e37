# SPEED GRADES FROM THE TOP
# The 125 MHz grade's targets, each run as make GRADE=125 would, so that its folders and settings are its own
GRADE_125 := $(MAKE) --no-print-directory GRADE=125

.PHONY: synth-125 place-125 gds-125 handoff-125 check-pins check-pins-bad

synth-125:
	$(GRADE_125) synth

place-125:
	$(GRADE_125) place

gds-125:
	$(GRADE_125) gds

handoff-125:
	$(GRADE_125) handoff

# Revision B on the grade: the ECO's stages, proofs and views with the grade's layout as their base
.PHONY: eco-125 synth-125-b handoff-125-b spare-map-125-b check-pins-125-b check-pins-125-b-bad

eco-125:
	$(GRADE_125) eco eco-eq-bad

synth-125-b:
	$(GRADE_125) synth-b

handoff-125-b:
	$(GRADE_125) handoff-b

spare-map-125-b:
	$(GRADE_125) spare-map

# OUTLINE AND PINS OF THE GRADE
# The grade's abstract must have the base's outline and every pin at the same place, layer and size
PINS_BASE_LEF := build/handoff/rast.lef
PINS_GRADE_LEF := build/handoff_125/rast.lef
PINS_CHECK := build/checks_125/pins

check-pins:
	$(MAKE) --no-print-directory GRADE= $(PINS_BASE_LEF)
	$(GRADE_125) $(PINS_GRADE_LEF)
	mkdir -p $(PINS_CHECK)
	$(PYTHON) scripts/lef_pins.py $(PINS_BASE_LEF) $(PINS_GRADE_LEF) | tee $(PINS_CHECK)/pins.txt

# The same check on a copy of the grade's abstract with rec_valid moved by one site must end with 1
check-pins-bad:
	$(MAKE) --no-print-directory GRADE= $(PINS_BASE_LEF)
	$(GRADE_125) $(PINS_GRADE_LEF)
	rm -rf $(PINS_CHECK)_bad
	mkdir -p $(PINS_CHECK)_bad
	$(PYTHON) scripts/lef_pins.py move $(PINS_GRADE_LEF) rec_valid 0.48 $(PINS_CHECK)_bad/moved.lef
	status=0; $(PYTHON) scripts/lef_pins.py $(PINS_BASE_LEF) $(PINS_CHECK)_bad/moved.lef > $(PINS_CHECK)_bad/pins.txt \
	  || status=$$?; \
	cat $(PINS_CHECK)_bad/pins.txt; \
	test $$status -eq 1 && grep -q '^PINS-ERROR: rec_valid: shapes' $(PINS_CHECK)_bad/pins.txt

# The grade's revision B must keep the grade's outline and pins, and a moved pin must end the check with 1
PINS_GRADE_B_LEF := build/handoff_125_b/rast.lef
PINS_CHECK_B := build/checks_125_b/pins

check-pins-125-b:
	$(GRADE_125) $(PINS_GRADE_LEF)
	$(GRADE_125) $(PINS_GRADE_B_LEF) HANDOFF_BUILD=build/handoff_125_b HANDOFF_SOURCE=build/eco_125/b
	mkdir -p $(PINS_CHECK_B)
	$(PYTHON) scripts/lef_pins.py $(PINS_GRADE_LEF) $(PINS_GRADE_B_LEF) | tee $(PINS_CHECK_B)/pins.txt

check-pins-125-b-bad:
	$(GRADE_125) $(PINS_GRADE_LEF)
	$(GRADE_125) $(PINS_GRADE_B_LEF) HANDOFF_BUILD=build/handoff_125_b HANDOFF_SOURCE=build/eco_125/b
	rm -rf $(PINS_CHECK_B)_bad
	mkdir -p $(PINS_CHECK_B)_bad
	$(PYTHON) scripts/lef_pins.py move $(PINS_GRADE_B_LEF) rec_valid 0.48 $(PINS_CHECK_B)_bad/moved.lef
	status=0; $(PYTHON) scripts/lef_pins.py $(PINS_GRADE_LEF) $(PINS_CHECK_B)_bad/moved.lef > $(PINS_CHECK_B)_bad/pins.txt \
	  || status=$$?; \
	cat $(PINS_CHECK_B)_bad/pins.txt; \
	test $$status -eq 1 && grep -q '^PINS-ERROR: rec_valid: shapes' $(PINS_CHECK_B)_bad/pins.txt

# TIMING VIEWS OF A REVISION AGAINST ITS BASE
# A report, not a check: each mode's and corner's view of revision B on the grade beside the grade's, arc by arc,
# from the views that make handoff-125 and handoff-125-b write. The bad input drops one pin's arcs.
MODELS_BASE ?= build/handoff_125
MODELS_OTHER ?= build/handoff_125_b
MODELS_OUT ?= build/models_125_b

.PHONY: compare-models-125-b compare-models-125-b-bad

compare-models-125-b:
	$(MAKE) --no-print-directory handoff-125 handoff-125-b
	mkdir -p $(MODELS_OUT)
	$(PYTHON) scripts/compare_models.py $(MODELS_BASE) $(MODELS_OTHER) 8 > $(MODELS_OUT)/models.txt; \
	  status=$$?; cat $(MODELS_OUT)/models.txt; exit $$status

compare-models-125-b-bad:
	$(MAKE) --no-print-directory handoff-125 handoff-125-b
	rm -rf $(MODELS_OUT)_bad
	mkdir -p $(MODELS_OUT)_bad
	for view in $(MODELS_OTHER)/rast_*_*.lib; do ln -s $(CURDIR)/$$view $(MODELS_OUT)_bad/; done
	rm $(MODELS_OUT)_bad/rast_func_slow.lib
	$(PYTHON) scripts/compare_models.py drop $(MODELS_OTHER)/rast_func_slow.lib rec_ready $(MODELS_OUT)_bad/rast_func_slow.lib
	status=0; $(PYTHON) scripts/compare_models.py $(MODELS_BASE) $(MODELS_OUT)_bad 1 > $(MODELS_OUT)_bad/models.txt \
	  || status=$$?; \
	cat $(MODELS_OUT)_bad/models.txt; \
	test $$status -eq 1 && grep -q '^MODELS-ERROR: rast_func_slow.lib: arc clk_acq -> rec_ready' $(MODELS_OUT)_bad/models.txt

# FIGURES OF THE HAND-OFF TABLE
# A report, not a check: the figures of the timing-model table in doc/integration.rst, section Hand-off views, read
# from the views that make handoff, handoff-b and handoff-125 write. The bad input drops rec_ready's arcs from the
# base's slow functional view.
FIGURES_FOLDERS ?= build/handoff build/handoff_b build/handoff_125
FIGURES_OUT ?= build/model_figures

.PHONY: model-figures model-figures-bad

model-figures:
	$(MAKE) --no-print-directory handoff handoff-b handoff-125
	mkdir -p $(FIGURES_OUT)
	$(PYTHON) scripts/compare_models.py figures $(FIGURES_FOLDERS) > $(FIGURES_OUT)/figures.txt; \
	  status=$$?; cat $(FIGURES_OUT)/figures.txt; exit $$status

model-figures-bad:
	$(MAKE) --no-print-directory handoff
	rm -rf $(FIGURES_OUT)_bad
	mkdir -p $(FIGURES_OUT)_bad
	for view in build/handoff/rast_*_*.lib; do ln -s $(CURDIR)/$$view $(FIGURES_OUT)_bad/; done
	rm $(FIGURES_OUT)_bad/rast_func_slow.lib
	$(PYTHON) scripts/compare_models.py drop build/handoff/rast_func_slow.lib rec_ready $(FIGURES_OUT)_bad/rast_func_slow.lib
	status=0; $(PYTHON) scripts/compare_models.py figures $(FIGURES_OUT)_bad > $(FIGURES_OUT)_bad/figures.txt \
	  || status=$$?; \
	cat $(FIGURES_OUT)_bad/figures.txt; \
	test $$status -eq 1 && grep -q '^MODELS-ERROR: .*rast_func_slow.lib: no rising_edge arc on pin rec_ready' \
	  $(FIGURES_OUT)_bad/figures.txt

# WORST SLACK BY PATH CLASS
# Read from a routed database with the parasitics of a sign-off run and the constraints that it was timed with:
# setup at slow and typical, hold at fast. By default the grade's own layout, sign-off run and constraints; the base
# is read with CLASS_DB=build/flow/final.odb CLASS_SIGNOFF=build/signoff/rast CLASS_SDC=constraints/rast_func.sdc.
CLASS_DB ?= build/flow_125/final.odb
CLASS_SIGNOFF ?= build/signoff/rast_125
CLASS_SDC ?= constraints/rast_125_func.sdc
CLASS_OUT ?= build/classes_125
CLASS_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: timing-classes baseline-125

timing-classes:
	mkdir -p $(CLASS_OUT)
	for corner in $(CLASS_CORNERS); do \
	  CLASS_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SIGNOFF)/parasitics/$${corner#*:}.spef CLASS_CORNER=$${corner%%:*} \
	    CLASS_SDC=$(CLASS_SDC) CLASS_REPORT=$(CLASS_OUT)/classes_$${corner%%:*}.txt \
	    $(LAYOUT) scripts/timing_classes.tcl > $(CLASS_OUT)/classes_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(CLASS_OUT)/classes_$${corner%%:*}.log; exit 1; }; \
	done
	cat $(CLASS_OUT)/classes_*.txt

# The routed base of the 100 MHz block timed by the sign-off command at the grade's constraints, then by class
baseline-125:
	$(MAKE) --no-print-directory GRADE= $(if $(GRADE),build/flow/final.odb,$(FLOW_FINAL))
	$(SIGNOFF) run signoff/rast_125.toml -D layout=build/flow/final --only timing $(SIGNOFF_FLAGS) \
	  --out build/signoff-baseline-125
	$(MAKE) --no-print-directory timing-classes CLASS_DB=build/flow/final.odb CLASS_SIGNOFF=build/signoff-baseline-125 \
	  CLASS_OUT=build/baseline_125

# SPARE-CELL MAP OF THE GRADE
# The grade's spares as placed, none used: the table, the map and its picture
SPARE_125 := build/eco/spares_125

.PHONY: spare-map-125

spare-map-125:
	$(GRADE_125) build/flow_125/final.odb
	mkdir -p $(SPARE_125) build/handoff_125
	SPARE_DATABASE=build/flow_125/final.odb SPARE_TABLE=$(SPARE_125)/grade.txt $(LAYOUT) scripts/spare_map.tcl \
	  > $(SPARE_125)/grade.log 2>&1 || { tail -5 $(SPARE_125)/grade.log; exit 1; }
	$(TCLSH) scripts/spare_report.tcl base $(SPARE_125)/grade.txt revision $(SPARE_125)/grade.txt changes "" \
	  map build/handoff_125/rast_spares.txt
	$(KLAYOUT) -zz -r scripts/spare_picture.py -rd table=$(SPARE_125)/grade.txt -rd map=build/handoff_125/rast_spares.txt \
	  -rd png=build/handoff_125/rast_spares.png

# SCAN-INPUT HOLD CELLS
# Every scan link that carries hold cells, with the clock arrival, leaf and hold slack at each end, at the fast corner
# of the base's and the grade's routed layouts and sign-off parasitics
SCAN_HOLD := build/scan_hold
SCAN_HOLD_RUNS := base:flow:rast:rast_func grade:flow_125:rast_125:rast_125_func

.PHONY: scan-hold scan-hold-bad

scan-hold:
	for run in $(SCAN_HOLD_RUNS); do \
	  IFS=: read -r name flow signoff sdc <<< "$$run"; \
	  rm -rf $(SCAN_HOLD)/$$name; \
	  mkdir -p $(SCAN_HOLD)/$$name; \
	  SCANHOLD_DB=build/$$flow/final.odb SCANHOLD_SPEF=build/signoff/$$signoff/parasitics/fast_1p32V_m40C.spef \
	    SCANHOLD_SDC=constraints/$$sdc.sdc SCANHOLD_CHAINS=build/$$flow/scan_chains.txt \
	    SCANHOLD_TABLE=$(SCAN_HOLD)/$$name/scan_hold.txt $(LAYOUT) scripts/scan_hold.tcl \
	    > $(SCAN_HOLD)/$$name/scan_hold.log 2>&1 || { tail -5 $(SCAN_HOLD)/$$name/scan_hold.log; exit 1; }; \
	  sed -n "s/^SCANHOLD: /$$name: /p" $(SCAN_HOLD)/$$name/scan_hold.log; \
	done

# The same script on the base with its parasitics missing must end with 1
scan-hold-bad:
	rm -rf $(SCAN_HOLD)/bad
	mkdir -p $(SCAN_HOLD)/bad
	status=0; SCANHOLD_DB=build/flow/final.odb SCANHOLD_SPEF=$(SCAN_HOLD)/bad/fast_1p32V_m40C.spef \
	  SCANHOLD_SDC=constraints/rast_func.sdc SCANHOLD_CHAINS=build/flow/scan_chains.txt \
	  SCANHOLD_TABLE=$(SCAN_HOLD)/bad/scan_hold.txt $(LAYOUT) scripts/scan_hold.tcl > $(SCAN_HOLD)/bad/scan_hold.log 2>&1 \
	  || status=$$?; \
	grep '^SCANHOLD-ERROR' $(SCAN_HOLD)/bad/scan_hold.log; \
	test $$status -eq 1 && grep -q '^SCANHOLD-ERROR: .*/fast_1p32V_m40C.spef is missing or empty' $(SCAN_HOLD)/bad/scan_hold.log
