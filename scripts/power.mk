SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# POWER BY CLASS AND UNIT
# The sign-off run's power table and activity of a routed layout, split by cell class and by unit
PYTHON ?= python3
POWER_SIGNOFF ?= build/signoff/rast
POWER_NETLIST ?= build/flow/final.v
POWER_OUT ?= build/power_breakdown
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_RUN = $(PYTHON) scripts/power_breakdown.py $(addprefix --liberty ,$(POWER_LIBERTY))

.PHONY: power-breakdown power-breakdown-bad

# Writes power_breakdown.txt and power_breakdown.csv into POWER_OUT and prints the report
power-breakdown:
	$(POWER_RUN) $(POWER_SIGNOFF) $(POWER_NETLIST) $(POWER_OUT)

# Two copies of the run's power files must each fail: one with every fourth line of instances.tsv dropped, and one in
# which the first SRAM's row has lost its last column
POWER_BAD := $(POWER_OUT)_bad
POWER_FILES := power/instances.tsv activity/activity.tcl report.json
power-breakdown-bad:
	rm -rf $(POWER_BAD)
	for copy in dropped cut; do \
	  mkdir -p $(POWER_BAD)/$$copy/power $(POWER_BAD)/$$copy/activity; \
	  for file in $(POWER_FILES); do cp $(POWER_SIGNOFF)/$$file $(POWER_BAD)/$$copy/$$file; done; \
	done
	awk 'NR == 1 || NR % 4 != 0' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/dropped/power/instances.tsv
	awk -F '\t' -v OFS='\t' '!cut && $$2 ~ /^RM_/ { NF = 5; cut = 1 } 1' $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_BAD)/cut/power/instances.tsv
	test $$(wc -l < $(POWER_BAD)/dropped/power/instances.tsv) -lt $$(( $$(wc -l < $(POWER_SIGNOFF)/power/instances.tsv) * 3 / 4 + 2 ))
	! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_BAD)/cut/power/instances.tsv
	for copy in dropped cut; do \
	  status=0; \
	  $(POWER_RUN) $(POWER_BAD)/$$copy $(POWER_NETLIST) $(POWER_BAD)/$$copy/out > $(POWER_BAD)/$$copy.log 2>&1 \
	    || status=$$?; \
	  grep '^POWER-' $(POWER_BAD)/$$copy.log; \
	  test $$status -eq 1; \
	done
	grep -q '^POWER-ERROR: .* netlist instances have no row in instances.tsv' $(POWER_BAD)/dropped.log
	grep -q '^POWER-ERROR: .* % from power_mw' $(POWER_BAD)/dropped.log
	grep -q "^POWER-ERROR: .*instances.tsv:[0-9]*: cannot read 'g_bank\[0\]\.u_bank\.u_sram\.u_macro" $(POWER_BAD)/cut.log
