SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# POWER PROFILE
# The workload run dumps the design's ports to a VCD, which laypnr replays on the routed layout at the typical corner,
# at zero delay and then with gate delays so that glitches count
PROFILE_DB ?= build/flow/final.odb
PROFILE_SIGNOFF ?= build/signoff/rast
PROFILE_SPEF ?= $(PROFILE_SIGNOFF)/parasitics/typ_1p20V_25C.spef
PROFILE_SDC ?= constraints/rast_func.sdc
PROFILE_OUT ?= build/power_profile
PROFILE_PERIOD ?= $(call json,design.json,["clocks"][0]["period_ns"])
PROFILE_VCD := $(PROFILE_OUT)/ports.vcd

.PHONY: power-profile

# Writes the port VCD, both reports and their report_power tables into PROFILE_OUT and prints the energies
power-profile: BENCH_TOP := port_vcd_tb
power-profile: BENCH_FILES := -f tb/files.f scripts/port_vcd_tb.sv
power-profile: BENCH_SEED := 1
power-profile:
	rm -rf $(PROFILE_OUT)
	mkdir -p $(PROFILE_OUT)
	$(SIMULATE) +test=workload +period_ns=$(PROFILE_PERIOD) +vcd=$(PROFILE_VCD) > $(PROFILE_OUT)/bench.log 2>&1 \
	  || { tail -20 $(PROFILE_OUT)/bench.log; exit 1; }
	tail -1 $(PROFILE_OUT)/bench.log | grep -qx 'BENCH PASS'
	PROFILE_DB=$(PROFILE_DB) PROFILE_SPEF=$(PROFILE_SPEF) PROFILE_SDC=$(PROFILE_SDC) PROFILE_VCD=$(PROFILE_VCD) \
	  PROFILE_SCOPE=port_vcd_tb/bench/dut PROFILE_OUT=$(PROFILE_OUT) \
	  $(LAYOUT) tools/power_profile.tcl > $(PROFILE_OUT)/profile.log 2>&1 || { tail -20 $(PROFILE_OUT)/profile.log; exit 1; }
	grep '^Played\|^With delays\|^Energy\|^report_power\|^PROFILE ' $(PROFILE_OUT)/profile.log
