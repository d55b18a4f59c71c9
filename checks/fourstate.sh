#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FOURSTATE_WORK:-build/checks/fourstate}
design=${FOURSTATE_DESIGN:-design.json}
sram_model=models/fakeregfile_64x64.sv
bench=checks/fourstate_tb.sv

fail() {
  echo "FAIL $1"
  echo "FOURSTATE FAIL"
  exit 1
}

# Find the tools and the kit's clock gate model
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$design" "$sram_model" "$bench" "$cell_model"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Read the RTL list from the design description
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
[ -n "$rtl" ] || fail "$design lists no RTL"
for file in $rtl; do
  [ -f "$file" ] || fail "$file, listed in $design, is missing"
done
echo "fourstate: $(echo "$rtl" | wc -w) RTL files from $design, clock gate from $cell_model"

# Read the core half period of the speed grade
half=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] / 2)' "$design") \
  || fail "cannot read the core period of $design"
echo "fourstate: core clock half period $half ns"

# Compile the bench
# Icarus notes what it cannot model exactly ("sorry", "warning"): the kit's model has specify paths
# that it skips, which carry timing only. The notes are counted and kept in the compile log.
mkdir -p "$work"
set +e
iverilog -g2012 -s viu_fourstate_tb -P "viu_fourstate_tb.CORE_HALF_NS=$half" -o "$work/fourstate.vvp" \
  "$bench" $rtl "$sram_model" "$cell_model" > "$work/compile.log" 2>&1
status=$?
set -e
notes=$(grep -c -E "(sorry|warning):" "$work/compile.log" || true)
grep -v -E "(sorry|warning):" "$work/compile.log" || true
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status"
echo "fourstate: compiled with $notes notes from Icarus in $work/compile.log"

# Run it and judge its summary
set +e
timeout 120 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
set -e
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FOURSTATE PASS$' "$work/run.log" || fail "the simulation gave no pass"
grep -q '^FAIL' "$work/run.log" && fail "the simulation reported a failure"
echo "fourstate: passed"
