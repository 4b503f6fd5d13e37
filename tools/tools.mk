THREADS := 4

# The flow platform's copies of the kit's views, which layout and sign-off read too
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef

PYTHON := python3
TCLSH := tclsh

# A value of design.json; the words of a list joined by blanks, and blanks inside a word by commas
json = $(shell $(PYTHON) -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(" ".join(str(w).replace(" ", ",") for w in v) if isinstance(v, list) else v)' $(1))

# SYNTHESIS
SYNTH_VERSION = $(shell gatesyn --version)
SYNTH_SCRIPT := tools/synth.tcl

define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	gatesyn $(SYNTH_SCRIPT) out $(SYNTH_DIR) sdc $(SYNTH_SDC) depth "$(DEPTH)" threads $(THREADS) \
	  sources "$(RTL_FILES)" 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with its
# inputs in in/
EQ_VERSION = $(shell gatesyn --version; eqcheck --version)
EQ_BUDGET_S := 1800

define check_equivalence
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(if $(DEPTH),-G COALESCER_DEPTH=$(DEPTH)) \
	  $(addprefix --remove-port ,$(EQ_REMOVE)) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	$(TCLSH) tools/eq_job.tcl folder $(EQ_DIR) top $(TOP) netlist $(EQ_NETLIST) stages $(SYNTH_DIR)/stages \
	  findings $(EQ_DIR)/in/ref.findings libs "$(SLOW_LIBS)" clocks "$(CLOCKS)" remove "$(EQ_REMOVE)" \
	  constants "$(EQ_CONSTANTS)" budget $(EQ_BUDGET_S) threads $(THREADS)
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	tail -1 $(EQ_DIR)/eqcheck.out | tee $@
endef

# LAYOUT
LAYOUT := laypnr -no_init -no_splash -threads $(THREADS) -exit
# laypnr's detailed_route cures antenna violations with diodes of its own unless told to bridge them in metal, which
# a metal-only ECO must do
ECO_ROUTE_OPTIONS := -bridge_antennas

# SIMULATION
# The SRAM model's timing checks mean nothing in a zero-delay run
SIMULATE = poppy sim $(BENCH_FILES) -nospecify --threads $(THREADS) --top $(BENCH_TOP) --seed $(BENCH_SEED)

# $(call random_start,SEED) starts the design instance from a random two-state value drawn from SEED, and the
# simulator checks the run against its four-state run
random_start = --two-state=random:$(1) --two-state-scope $(BENCH_TOP).dut

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_FLAGS := -j $(THREADS)

# PROJECT CHECKS
# $(call simulate_check,TOP,FILES,INCLUDE_DIR,PLUSARGS) runs a bench at zero delay in four states, with the SRAM
# model's functional view, and exits 1 on $error or $fatal
simulate_check = poppy sim -nospecify --threads $(THREADS) --seed 1 -DFUNCTIONAL --top $(1) \
  $(if $(3),+incdir+$(3)) $(2) $(4)
