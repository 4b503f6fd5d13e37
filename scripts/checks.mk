CHECK_BUILD := build/checks$(GRADE_SUFFIX)
# The placed netlist unless given, such as CHECK_NETLIST=build/flow/final.v for the routed one
CHECK_NETLIST ?= $(FLOW_PLACED_NETLIST)
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
CHECK_TIMEOUT := timeout 600

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad

# SCAN SHIFT
# Every chain of the netlist shifted as the chain list gives it
CHECK_SCAN := $(CHECK_BUILD)/scan
CHECK_SCAN_FILES = $(CHECK_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv
check-scan: $(CHECK_NETLIST)
	test -f "$(CHECK_NETLIST)"
	mkdir -p $(CHECK_SCAN)
	$(TCLSH) scripts/scan_chains.tcl $(CHECK_CHAINS) $(CHECK_SCAN)/scan_chains.svh
	$(CHECK_TIMEOUT) $(call simulate_check,scan_shift_tb,$(CHECK_SCAN_FILES),$(CHECK_SCAN)) \
	  > $(CHECK_SCAN)/shift.log 2>&1 || { tail -20 $(CHECK_SCAN)/shift.log; exit 1; }
	grep '^SCAN PASS' $(CHECK_SCAN)/shift.log

# A copy of the netlist in which flop 100 of chain 1 and flop 300 of chain 2 take each other's scan input must fail
CHECK_SCAN_BAD := $(CHECK_BUILD)/scan_bad
CHECK_SWAP := 1 100 2 300
CHECK_SWAPPED := $(CHECK_SCAN_BAD)/swapped.v
CHECK_SWAPPED_FILES := $(CHECK_MODELS) $(CHECK_SWAPPED) scripts/scan_shift_tb.sv
check-scan-bad: $(CHECK_NETLIST)
	test -f "$(CHECK_NETLIST)"
	rm -rf $(CHECK_SCAN_BAD)
	mkdir -p $(CHECK_SCAN_BAD)
	$(TCLSH) scripts/scan_chains.tcl $(CHECK_CHAINS) $(CHECK_SCAN_BAD)/scan_chains.svh
	$(TCLSH) scripts/scan_swap.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_SWAPPED) $(CHECK_SWAP)
	status=0; \
	$(CHECK_TIMEOUT) $(call simulate_check,scan_shift_tb,$(CHECK_SWAPPED_FILES),$(CHECK_SCAN_BAD)) \
	  > $(CHECK_SCAN_BAD)/shift.log 2>&1 || status=$$?; \
	grep '^SCAN' $(CHECK_SCAN_BAD)/shift.log; \
	test $$status -eq 1 && grep -q '^SCAN-ERROR: chain 1 measures' $(CHECK_SCAN_BAD)/shift.log \
	  && grep -q '^SCAN-ERROR: chain 2 measures' $(CHECK_SCAN_BAD)/shift.log

# UNKNOWN OUTPUTS AFTER RESET
# Both resets together, then each alone, from an all-X start
CHECK_RESET_TESTS := both acq disp
CHECK_REVISION ?= a0

# $(call check_reset,FOLDER,FILES)
define check_reset
	mkdir -p $(1)
	for test in $(CHECK_RESET_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate_check,xcheck_tb,$(CHECK_MODELS) $(2) scripts/xcheck_tb.sv,,+test=$$test +revision=$(CHECK_REVISION)) \
	    > $(1)/$$test.log 2>&1 || { tail -20 $(1)/$$test.log; exit 1; }; \
	  grep '^XCHECK PASS' $(1)/$$test.log || exit 1; \
	done
endef

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(call check_reset,$(CHECK_BUILD)/reset_rtl,$(RTL_FILES))

check-reset-x-netlist: $(CHECK_NETLIST)
	test -f "$(CHECK_NETLIST)"
	$(call check_reset,$(CHECK_BUILD)/reset_netlist,$(CHECK_NETLIST))

# A copy of the RTL whose display reset never reaches its synchronizer must fail
CHECK_CUT := $(CHECK_BUILD)/reset_cut
CHECK_CUT_FILES = $(patsubst rtl/rast.sv,$(CHECK_CUT)/rast.sv,$(RTL_FILES))
check-reset-x-bad:
	rm -rf $(CHECK_CUT)
	mkdir -p $(CHECK_CUT)
	sed -e "s/\.rst_in_n  (rst_disp_n)/.rst_in_n  (1'b1)/" rtl/rast.sv > $(CHECK_CUT)/rast.sv
	! cmp -s rtl/rast.sv $(CHECK_CUT)/rast.sv
	status=0; \
	$(CHECK_TIMEOUT) $(call simulate_check,xcheck_tb,$(CHECK_MODELS) $(CHECK_CUT_FILES) scripts/xcheck_tb.sv,,+test=both) \
	  > $(CHECK_CUT)/both.log 2>&1 || status=$$?; \
	grep '^XCHECK' $(CHECK_CUT)/both.log; \
	test $$status -eq 1 && grep -q '^XCHECK-ERROR: .* is X' $(CHECK_CUT)/both.log

# GDS XOR
# Revision B against its layout (the base, or the grade with GRADE=125) on every layer below Metal1
CHECK_XOR := $(CHECK_BUILD)/xor
XOR_BASE ?= $(FLOW_FINAL_GDS)
XOR_REVISION ?= build/eco$(GRADE_SUFFIX)/b/final.gds
XOR_RUN = timeout 1800 $(KLAYOUT) -zz -r scripts/gds_xor.py -rd tech=$(KIT)/sg13g2.lyt -rd threads=$(THREADS)

.PHONY: check-xor check-xor-bad

$(CHECK_XOR)/xor.txt: $(XOR_BASE) $(XOR_REVISION) scripts/gds_xor.py
	mkdir -p $(CHECK_XOR)
	$(XOR_RUN) -rd base=$(XOR_BASE) -rd revision=$(XOR_REVISION) 2>&1 | tee $@

check-xor: $(CHECK_XOR)/xor.txt

# A copy of the revision with one scan flop moved by a site must fail on the front end
CHECK_XOR_BAD := $(CHECK_BUILD)/xor_bad
CHECK_XOR_MOVED := sg13g2_sdfrbpq_1
check-xor-bad: $(XOR_BASE) $(XOR_REVISION)
	rm -rf $(CHECK_XOR_BAD)
	mkdir -p $(CHECK_XOR_BAD)
	$(KLAYOUT) -zz -r scripts/gds_move.py -rd gds=$(XOR_REVISION) -rd out=$(CHECK_XOR_BAD)/moved.gds \
	  -rd cell=$(CHECK_XOR_MOVED) -rd dx=0.48
	status=0; $(XOR_RUN) -rd base=$(XOR_BASE) -rd revision=$(CHECK_XOR_BAD)/moved.gds > $(CHECK_XOR_BAD)/xor.txt 2>&1 \
	  || status=$$?; \
	grep '^XOR-\|DIFFERS' $(CHECK_XOR_BAD)/xor.txt; \
	test $$status -eq 1 && grep -q '^XOR-FAIL: Activ' $(CHECK_XOR_BAD)/xor.txt

# ANTENNAS ON THE GDS
# The sign-off DRC leaves out the kit's antenna deck, which runs here. That deck clears a gate of every rule once any
# diode is on its net, even one that only a higher metal reaches, so a long lower wire into a gate passes. A stricter
# copy, built from the installed deck at run time, counts a diode only from the layer that joins it. Both run at once.
CHECK_GDS ?= $(FLOW_FINAL_GDS)
CHECK_ANTENNA := $(CHECK_BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4

.PHONY: check-antenna-gds check-antenna-gds-bad

$(CHECK_ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(CHECK_ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test "$$(grep -c "put('has_diode', 0)" $@.new)" -eq 1
	test "$$(grep -c '"d" => diode, var =>' $@.new)" -eq 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new)" -eq 1
	test "$$(grep -c "^script_dir = '/" $@.new)" -eq 1
	mv $@.new $@

# $(call antenna_decks,GDS,FOLDER): both decks' reports, antenna_kit.txt and antenna_strict.txt, in FOLDER
define antenna_decks
	rm -f $(2)/antenna_*.lyrdb $(2)/antenna_*.txt
	pids=""; \
	for deck in kit:$(ANTENNA_DECKS)/antenna.drc strict:$(CHECK_ANTENNA)/strict.drc; do \
	  timeout 3600 $(KLAYOUT) -b -r $${deck#*:} -rd input=$(abspath $(1)) -rd topcell=$(TOP) -rd threads=$(ANTENNA_THREADS) \
	    -rd report=$(abspath $(2))/antenna_$${deck%%:*}.lyrdb > $(2)/antenna_$${deck%%:*}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -5 $(2)/antenna_*.log; exit 1; }
	for deck in kit strict; do \
	  status=0; $(PYTHON) scripts/antenna_report.py $(2)/antenna_$$deck.lyrdb > $(2)/antenna_$$deck.txt || status=$$?; \
	  echo $$status > $(2)/antenna_$$deck.status; \
	done; \
	cat $(2)/antenna_kit.txt $(2)/antenna_strict.txt
endef

check-antenna-gds: $(CHECK_ANTENNA)/strict.drc $(CHECK_GDS)
	test -f "$(CHECK_GDS)"
	$(call antenna_decks,$(CHECK_GDS),$(CHECK_ANTENNA))
	test "$$(cat $(CHECK_ANTENNA)/antenna_kit.status $(CHECK_ANTENNA)/antenna_strict.status)" = "$$(printf '0\n0')"

# A copy of the GDS without its antenna diodes must fail in both decks
CHECK_ANTENNA_BAD := $(CHECK_BUILD)/antenna_bad
check-antenna-gds-bad: $(CHECK_ANTENNA)/strict.drc $(CHECK_GDS)
	rm -rf $(CHECK_ANTENNA_BAD)
	mkdir -p $(CHECK_ANTENNA_BAD)
	$(KLAYOUT) -zz -r scripts/gds_drop_cell.py -rd gds=$(CHECK_GDS) -rd out=$(CHECK_ANTENNA_BAD)/no_diodes.gds \
	  -rd cell=sg13g2_antennanp
	$(call antenna_decks,$(CHECK_ANTENNA_BAD)/no_diodes.gds,$(CHECK_ANTENNA_BAD))
	test "$$(cat $(CHECK_ANTENNA_BAD)/antenna_kit.status $(CHECK_ANTENNA_BAD)/antenna_strict.status)" = "$$(printf '1\n1')"
	grep -q '^ANTENNA FAIL' $(CHECK_ANTENNA_BAD)/antenna_kit.txt
	grep -q '^ANTENNA FAIL' $(CHECK_ANTENNA_BAD)/antenna_strict.txt
