#!/usr/bin/env bash
# Broadcast COMMIT in a stack of four copies
set -euo pipefail
cd "$(dirname "$0")/.."

work=${STACK_COMMIT_WORK:-build/checks/stack_commit}
design=${STACK_COMMIT_DESIGN:-design.json}
build_limit=${STACK_COMMIT_BUILD_LIMIT:-300}
run_limit=${STACK_COMMIT_RUN_LIMIT:-120}
plusargs=${STACK_COMMIT_PLUSARGS:-}
sram_model=models/fakeregfile_64x64.sv
gate_model=checks/icg_model.sv
bench=${STACK_COMMIT_BENCH:-tb/viu_stack_tb.sv}

fail() {
  echo "FAIL $1"
  echo "STACK COMMIT FAIL"
  exit 1
}

# Find the tools and the clock gate model
# Verilator builds the simulation with make and the C++ compiler.
for tool in verilator python3 timeout make "${CXX:-g++}"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$design" "$sram_model" "$bench" "$gate_model"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Read the RTL list from the design description
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
[ -n "$rtl" ] || fail "$design lists no RTL"
for file in $rtl; do
  [ -f "$file" ] || fail "$file, listed in $design, is missing"
done
echo "stack_commit: $(echo "$rtl" | wc -w) RTL files from $design, four copies in $bench"

# Give the kit's clock gate cell the project's model, as the scan shift check does
mkdir -p "$work"
printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
  '  viu_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));' 'endmodule' > "$work/gate_cell.v"

# Read the core period of the speed grade
core_period=$(python3 -c '
import json, sys
period = 1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]
if abs(period - round(period)) > 1e-6:
    sys.exit(f"{period} ps is not a whole number of picoseconds")
print(round(period))' "$design") \
  || fail "cannot read the core period of $design"

# Check that the bench takes its period as a parameter
parameter_line='^  parameter longint CORE_PERIOD_PS = [0-9]+;$'
found=$(grep -cE "$parameter_line" "$bench" || true)
[ "$found" -eq 1 ] || fail "$bench sets CORE_PERIOD_PS as a parameter in $found lines, not exactly one"
period=$core_period
echo "stack_commit: $bench with CORE_PERIOD_PS = $period"

# Build the bench
# Icarus Verilog needs about 14 s of wall time for each microsecond of four copies with running streams, about
# 27 minutes for the 107 us of this run, so the bench is built with Verilator. Its warnings are kept in the build
# log and named here.
echo "stack_commit: building with Verilator at $period ps"
start=$(date +%s)
rm -rf "$work/obj_$period"
# shellcheck disable=SC2086
timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module viu_stack_tb -GCORE_PERIOD_PS=$period -Mdir "$work/obj_$period" -o Vviu_stack_tb \
  "$bench" $rtl "$sram_model" "$gate_model" "$work/gate_cell.v" > "$work/build_$period.log" 2>&1 \
  && status=0 || status=$?
[ "$status" -eq 0 ] || { grep -A4 '%Error' "$work/build_$period.log" | head -40; fail "Verilator stopped with status $status"; }
[ -x "$work/obj_$period/Vviu_stack_tb" ] || fail "Verilator wrote no simulation"
echo "stack_commit: built in $(( $(date +%s) - start )) s"
grep -oE '^%Warning-[A-Z]+: [^:]+' "$work/build_$period.log" | sort | uniq -c | sed 's/^ */stack_commit: warning /' || true

# Run it, showing its progress as it goes
# The plusargs are for what-if and negative runs only. The default run takes the hop delays at the upper ends of
# the budget and writes every COMMIT with all four select bits.
echo "stack_commit: running at $period ps with a limit of $run_limit s${plusargs:+, plusargs $plusargs}"
start=$(date +%s)
set +e
# shellcheck disable=SC2086
timeout "$run_limit" "$work/obj_$period/Vviu_stack_tb" $plusargs 2>&1 | tee "$work/run_$period.log"
status=${PIPESTATUS[0]}
set -e
echo "stack_commit: simulation took $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "the simulation at $period ps did not end within $run_limit s"
[ "$status" -eq 0 ] || fail "the simulation at $period ps stopped with status $status"
grep -q -E '^(ERROR|FAIL)' "$work/run_$period.log" && fail "the simulation at $period ps reported a failure"
grep -q "^viu_stack_tb: core clock $period ps," "$work/run_$period.log" \
  || fail "the bench did not report a core clock of $period ps"
grep -q '^STACK COMMIT PASS$' "$work/run_$period.log" || fail "the simulation at $period ps gave no pass"
echo "STACK COMMIT PASS"
