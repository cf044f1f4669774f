#!/usr/bin/env bash
# usage: scripts/xcheck.sh [--broken]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
bench=$root/tb/xcheck/loe_xcheck_tb.sv

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$bench" ] || fail "$bench missing"

# sources from the design description
mapfile -t rtl < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
' "$root/design.json") || fail "cannot read design.json"
[ "${#rtl[@]}" -gt 0 ] || fail "no rtl files in design.json"

mapfile -t models < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["bench"]["files"]:
    if name.startswith("sram/"):
        print(name)
' "$root/design.json") || fail "cannot read design.json"
[ "${#models[@]}" -gt 0 ] || fail "no macro models in design.json"

# compile and run one copy of the rtl, 0 pass, 1 check failed, 2 could not run
run_sim() {
  local work=$1
  local source=$2
  local files=("$bench" "$root/tb/cells/ICGx1_ASAP7_75t_L.sv")
  local name
  local status

  for name in "${models[@]}"; do
    files+=("$root/$name")
  done
  for name in "${rtl[@]}"; do
    files+=("$source/$name")
  done

  mkdir -p "$work"
  rm -f "$work/xcheck.vvp" "$work/compile.log" "$work/sim.log"

  if ! iverilog -g2012 -s loe_xcheck_tb -o "$work/xcheck.vvp" "${files[@]}" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20
    echo "xcheck: compile failed, see $work/compile.log"
    return 2
  fi

  local start=$SECONDS
  (cd "$work" && timeout 600 vvp -n xcheck.vvp > sim.log 2>&1)
  status=$?
  echo "xcheck: simulation took $((SECONDS - start)) s, exit $status, log $work/sim.log"

  if [ ! -s "$work/sim.log" ]; then
    echo "xcheck: simulation log missing or empty"
    return 2
  fi
  grep -E '^xcheck' "$work/sim.log"

  if [ "$status" -eq 0 ] && grep -q '^xcheck PASS' "$work/sim.log" && ! grep -q '^xcheck: ' "$work/sim.log"; then
    return 0
  fi
  if [ "$status" -ne 0 ] && grep -q '^xcheck FAIL' "$work/sim.log"; then
    return 1
  fi
  echo "xcheck: simulation ended without a result line"
  return 2
}

if [ "${1:-}" != "--broken" ]; then
  [ "$#" -eq 0 ] || fail "unknown option $1"
  run_sim "$out/rtl" "$root"
  status=$?
  [ "$status" -eq 0 ] || fail "unknown or wrong control outputs, or the check could not run"
  echo "xcheck: PASS"
  exit 0
fi

# broken copies, each with one control flop left without its reset, must all be caught
mutants=(
  "rtl/loe_intake.sv|ready_q <= 1'b0;|cache_st_ready"
  "rtl/loe_intake.sv|cache_rsp_valid <= 1'b0;|cache_rsp_valid"
  "rtl/loe_media.sv|out_valid <= 1'b0;|media_wr_valid"
  "rtl/loe_apb_regs.sv|pready_q <= 1'b0;|apb_pready"
  "rtl/loe_apb_regs.sv|pslverr_q <= 1'b0;|apb_pslverr"
)

index=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r file line signal <<< "$mutant"
  index=$((index + 1))
  copy=$out/broken$index

  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  for name in "${rtl[@]}"; do
    cp "$root/$name" "$copy/$name" || fail "cannot copy $name"
  done

  # only the first match is the reset branch
  sed -i "0,/$line/{/$line/d}" "$copy/$file"
  removed=$(diff "$root/$file" "$copy/$file" | grep -c '^<')
  [ "$removed" -eq 1 ] || fail "reset of $signal not removed from the copy of $file"
  echo "xcheck: copy $index has no reset on the flop behind $signal ($file)"

  run_sim "$copy/work" "$copy"
  status=$?
  [ "$status" -eq 1 ] || fail "copy $index was not caught (status $status)"
  grep -q "^xcheck: unknown $signal=" "$copy/work/sim.log" || fail "copy $index failed without naming $signal unknown"
  echo "xcheck: copy $index caught"
done

echo "xcheck: PASS, every broken copy caught"
