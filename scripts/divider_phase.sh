#!/usr/bin/env bash
# Divider phase check of usrx_clocking against the reference model
set -euo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || fail "RTL folder ${1:-$root/rtl} missing"
work_dir=${CHECK_DIR:-$root/build/checks/divider_phase}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed nets of the kit's ICG model undriven, so every
# divided clock reads X there. We need 13 or later.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1 || true)
[[ -n $version ]] || fail "cannot read the iverilog version"
((version >= 13)) || fail "iverilog $version found, version 13 or later needed for the ICG model"

sources=(
  "$rtl_dir/usrx_clocking.v"
  "$rtl_dir/usrx_clock_gate.v"
  "$rtl_dir/usrx_synchronizer.v"
  "$cell_model"
  "$root/scripts/divider_phase_tb.v"
)
for file in "${sources[@]}" "$root/scripts/divider_phase.py" "$root/model/usrx_model.py"; do
  [[ -f $file ]] || fail "$file missing"
done

mkdir -p "$work_dir"
cd "$work_dir"
rm -f divider_phase.vvp divider_phase.log

# build
# Icarus prints "sorry" for the edge paths in the kit's specify blocks. It
# ignores them, and the check runs at zero delay anyway.
if ! iverilog -g2005 -o divider_phase.vvp -s divider_phase_tb "${sources[@]}" >compile.log 2>&1; then
  grep -v 'sorry: ifnone' compile.log | head -20
  fail "iverilog could not build the testbench"
fi

# simulate
status=0
timeout 50 vvp -n divider_phase.vvp >simulation.log 2>&1 || status=$?
if ((status == 124)); then
  fail "simulation did not finish in 50 s"
elif ((status != 0)); then
  tail -20 simulation.log
  fail "vvp exited with status $status"
fi

# compare
python3 "$root/scripts/divider_phase.py" divider_phase.log
