# REVISION B TESTBENCH
# The bench and model with eco/bench_b.patch applied, in a copy that design_b.json names. The copy is made again
# when the content of the tree's bench, model or the patch changes.
ECO_BENCH_B := build/eco/bench_b
ECO_BENCH_B_SOURCES := $(wildcard tb/* model/*) eco/bench_b.patch

$(ECO_BENCH_B).sha: STAMP_FILES = $(ECO_BENCH_B_SOURCES)

$(ECO_BENCH_B)/patched: $(ECO_BENCH_B).sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r tb model $(@D)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < eco/bench_b.patch
	sed -e 's#^rtl/#build/eco/rtl_b/#' -e 's#^tb/#$(@D)/tb/#' -e 's#^model/#$(@D)/model/#' \
	  -e 's#^+incdir+tb$$#+incdir+$(@D)/tb#' $(@D)/tb/files.f > $(@D)/files.f
	touch $@

# Every run of design_b.json on the patched RTL, as make bench runs the base
bench-b: $(ECO_BENCH_B)/patched build/eco/rtl_b/patched
	$(MAKE) bench BENCH_FILES="-f $(ECO_BENCH_B)/files.f" BENCH_RUNS="$(call json,design_b.json,["bench"]["plusargs"])"

.PHONY: bench-b
