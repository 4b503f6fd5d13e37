#!/usr/bin/env bash
# Usage: bench_ratios.sh OUT JOBS TIMEOUT_S SIMULATOR... < ROWS
# ROWS: one run a line, "LABEL ACQ_NS DISP_NS FILES_F PLUSARGS" with commas between the plusargs
set -euo pipefail

out=$1
jobs=$2
timeout_s=$3
shift 3
export BENCH_SIMULATE="$*"
export BENCH_OUT=$out
export BENCH_TIMEOUT=$timeout_s

rm -rf "$out"
mkdir -p "$out"
grep -v '^ *$' > "$out/rows.txt"
rows=$(wc -l < "$out/rows.txt")
if [ "$rows" -eq 0 ]; then
  echo "bench ratios: no runs given"
  exit 1
fi

# ONE RUN
# A run passes only when the simulator exits 0 and the bench's last line is BENCH PASS.
run_one() {
  label=$1 acq=$2 disp=$3 files=$4 plusargs=$5
  folder=$BENCH_OUT/$label/${acq}_${disp}
  mkdir -p "$folder"
  log=$folder/${plusargs//+/}.log
  status=0
  timeout "$BENCH_TIMEOUT" $BENCH_SIMULATE -f "$files" ${plusargs//,/ } +disp_period_ns="$disp" +period_ns="$acq" \
    > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
  elif [ "$status" -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
    verdict=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
  else
    verdict=ERROR
  fi
  echo "$label $acq $disp ${plusargs//+/} $verdict" > "$log.verdict"
}
export -f run_one

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$out/rows.txt"

# TABLE
# Runs down, clock pairs across. A row whose verdict is missing counts as failed.
python3 - "$out" <<'EOF'
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
rows = [line.split() for line in (out / "rows.txt").read_text().splitlines() if line.strip()]
verdicts = {}
for path in out.rglob("*.verdict"):
    label, acq, disp, run, verdict = path.read_text().split()
    verdicts[(label, run, acq, disp)] = verdict

pairs = []
runs = []
for label, acq, disp, files, plusargs in rows:
    if (acq, disp) not in pairs:
        pairs.append((acq, disp))
    key = (label, plusargs.replace("+", ""))
    if key not in runs:
        runs.append(key)

width = max(len(f"{label} {run}") for label, run in runs)
print(f"{'run (clk_acq ns / clk_disp ns)':<{width}}  " + "  ".join(f"{a}/{d}".ljust(13) for a, d in pairs))
failed = 0
passed = 0
for label, run in runs:
    cells = []
    for acq, disp in pairs:
        present = any(r[0] == label and r[4].replace("+", "") == run and r[1] == acq and r[2] == disp for r in rows)
        if not present:
            cells.append("-".ljust(13))
            continue
        verdict = verdicts.get((label, run, acq, disp), "NO-RESULT")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1
        cells.append(verdict.ljust(13))
    print(f"{label + ' ' + run:<{width}}  " + "  ".join(cells))
print(f"bench ratios: {passed} passed, {failed} failed, of {len(rows)} runs")
sys.exit(1 if failed or passed != len(rows) else 0)
EOF
