#!/usr/bin/env bash
# Four-state check of the usrx control outputs after core and APB resets
set -euo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || fail "RTL folder ${1:-$root/rtl} missing"
work_dir=${CHECK_DIR:-$root/build/checks/four_state_reset}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed nets of the kit's ICG model undriven, so every
# divided clock reads X there. We need 13 or later.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1 || true)
[[ -n $version ]] || fail "cannot read the iverilog version"
((version >= 13)) || fail "iverilog $version found, version 13 or later needed for the ICG model"

[[ -f $rtl_dir/usrx.v ]] || fail "$rtl_dir/usrx.v missing"
shopt -s nullglob
macro_models=("$root"/tb/macros/*.v)
((${#macro_models[@]} > 0)) || fail "no SRAM models in $root/tb/macros"
sources=("$rtl_dir"/*.v "${macro_models[@]}" "$cell_model" "$root/scripts/four_state_tb.v")
for file in "$cell_model" "$root/scripts/four_state_tb.v"; do
  [[ -f $file ]] || fail "$file missing"
done

mkdir -p "$work_dir"
cd "$work_dir"
rm -f four_state.vvp simulation.log

# build
# Icarus prints "sorry" for the edge paths in the kit's specify blocks. It
# ignores them, and the check runs at zero delay anyway.
if ! iverilog -g2005 -o four_state.vvp -s four_state_tb "${sources[@]}" >compile.log 2>&1; then
  grep -v 'sorry: ifnone' compile.log | head -20
  fail "iverilog could not build the testbench"
fi

# simulate
status=0
timeout 55 vvp -n four_state.vvp >simulation.log 2>&1 || status=$?
grep -v "\$finish called" simulation.log | head -40 | grep -v "^PASS$\|^FAIL: " || true
if ((status == 124)); then
  fail "simulation did not finish in 55 s"
elif ((status != 0)); then
  fail "vvp exited with status $status"
fi

result=$(grep -E '^(PASS|FAIL: .*)$' simulation.log | tail -1 || true)
[[ -n $result ]] || fail "the simulation gave no result line"
echo "$result"
[[ $result == PASS ]]
