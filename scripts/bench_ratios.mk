# CLOCK PAIRS
# Every run of the base and of revision B at each pair of clock periods, one simulator thread a run and RATIO_JOBS
# runs at a time. The release figures of doc/interface.rst are bounds in both periods, and the bench works them out
# from the periods that it is given.
RATIO_ACQ_PERIODS ?= 10.0 8.0
RATIO_DISP_PERIODS ?= 11.111 13.333 15.0
RATIO_JOBS ?= 12
RATIO_TIMEOUT_S ?= 600
RATIO_BUILD ?= build/bench_ratios
RATIO_B_RUNS = $(call json,design_b.json,["bench"]["plusargs"])

# $(call ratio_rows,LABEL,FILES_F,RUNS)
ratio_rows = $(foreach acq,$(RATIO_ACQ_PERIODS),$(foreach disp,$(RATIO_DISP_PERIODS),$(foreach run,$(3),\
  echo "$(1) $(acq) $(disp) $(2) $(run)";)))

.PHONY: bench-ratios bench-ratios-bad

bench-ratios bench-ratios-bad: BENCH_FILES :=
bench-ratios bench-ratios-bad: THREADS := 1

bench-ratios: $(ECO_BENCH_B)/patched build/eco/rtl_b/patched
	@{ $(call ratio_rows,base,tb/files.f,$(BENCH_RUNS)) \
	  $(call ratio_rows,rev_b,$(ECO_BENCH_B)/files.f,$(RATIO_B_RUNS)) } \
	  | scripts/bench_ratios.sh $(RATIO_BUILD) $(RATIO_JOBS) $(RATIO_TIMEOUT_S) $(SIMULATE)

# The display reset synchronizer with one stage more, in a copy of the RTL, must fail at some pair, and every run
# that fails must fail in the bench's own checks rather than in the build.
RATIO_BAD := $(RATIO_BUILD)_bad
RATIO_BAD_RTL := $(RATIO_BAD)/rtl

bench-ratios-bad:
	rm -rf $(RATIO_BAD)
	mkdir -p $(RATIO_BAD_RTL)
	cp rtl/*.sv $(RATIO_BAD_RTL)/
	sed -e 's/^module rast_reset_sync (/module rast_reset_sync_long (/' \
	  -e 's/^  logic stage;$$/  logic stage;\n  logic extra;/' \
	  -e 's/^      stage    <= 1.b0;$$/      extra    <= 1'"'"'b0;\n      stage    <= 1'"'"'b0;/' \
	  -e 's/^      stage    <= 1.b1;$$/      extra    <= 1'"'"'b1;\n      stage    <= extra;/' \
	  rtl/rast_reset_sync.sv > $(RATIO_BAD_RTL)/rast_reset_sync_long.sv
	test $$(grep -c 'extra' $(RATIO_BAD_RTL)/rast_reset_sync_long.sv) -eq 4
	grep -q '^module rast_reset_sync_long (' $(RATIO_BAD_RTL)/rast_reset_sync_long.sv
	sed -i 's/^  rast_reset_sync u_disp_reset (/  rast_reset_sync_long u_disp_reset (/' $(RATIO_BAD_RTL)/rast.sv
	grep -q '^  rast_reset_sync_long u_disp_reset (' $(RATIO_BAD_RTL)/rast.sv
	sed -e 's#^rtl/rast_reset_sync.sv$$#&\n$(RATIO_BAD_RTL)/rast_reset_sync_long.sv#' -e 's#^rtl/#$(RATIO_BAD_RTL)/#' \
	  tb/files.f > $(RATIO_BAD)/files.f
	test $$(grep -c '^$(RATIO_BAD_RTL)/' $(RATIO_BAD)/files.f) -eq $$(( $$(grep -c '^rtl/' tb/files.f) + 1 ))
	@status=0; \
	{ $(call ratio_rows,bad,$(RATIO_BAD)/files.f,$(BENCH_RUNS)) } \
	  | scripts/bench_ratios.sh $(RATIO_BAD)/runs $(RATIO_JOBS) $(RATIO_TIMEOUT_S) $(SIMULATE) || status=$$?; \
	test $$status -eq 1; \
	test $$(ls $(RATIO_BAD)/runs/*/*/*.verdict | wc -l) -eq $$(wc -l < $(RATIO_BAD)/runs/rows.txt); \
	! grep -h -v ' pass$$' $(RATIO_BAD)/runs/*/*/*.verdict | grep -v ' FAIL$$'
