#!/usr/bin/env bash
# Scan flush of every chain of a placed or final usrx database
set -euo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
(($# == 1)) || fail "usage: scripts/scan_flush.sh DATABASE.odb"
[[ -f $1 ]] || fail "database $1 missing"
database=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
work_dir=$(realpath -m "${CHECK_DIR:-$root/build/scan_flush}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
simulation_limit=${SCAN_FLUSH_TIMEOUT:-900}

# tools and sources
for tool in openroad iverilog vvp timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

shopt -s nullglob
cell_models=("$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir/empty.v")
macro_models=("$root"/tb/macros/*.v)
((${#cell_models[@]} == 6)) || fail "expected five ASAP7 RVT models and empty.v in $cell_dir"
((${#macro_models[@]} > 0)) || fail "no SRAM models in $root/tb/macros"
for file in "$root/scripts/scan_flush.tcl" "$root/scripts/scan_flush_tb.v"; do
  [[ -f $file ]] || fail "$file missing"
done

mkdir -p "$work_dir"
cd "$work_dir"
rm -f usrx.v chains.txt problems.txt scan_chains.vh asap7_cells.v scan_flush.vvp \
  trace.log compile.log simulation.log
start=$SECONDS

# netlist and traced chains
status=0
SCAN_FLUSH_DB=$database SCAN_FLUSH_DIR=$work_dir \
  timeout 600 openroad -no_init -no_splash -exit -threads 2 "$root/scripts/scan_flush.tcl" \
  >trace.log 2>&1 || status=$?
if ((status != 0)) || [[ ! -s usrx.v || ! -f chains.txt || ! -f problems.txt ]]; then
  tail -20 trace.log
  ((status == 124)) && fail "OpenROAD did not finish in 600 s"
  fail "OpenROAD could not write the netlist and chains (status $status)"
fi
grep '^Scan trace:' trace.log

# Each chain needs a scan_in port and at least one flop before it can be
# simulated. The remaining problems are reported after the simulation.
awk '/^chain /' chains.txt | while read -r _ index scan_in scan_out length inversions clocks; do
  printf 'chain %s: %s to %s, %s flops, %s inversions, %s\n' \
    "$index" "$scan_in" "$scan_out" "$length" "$inversions" "$clocks"
done
chains=$(grep -c '^chain ' chains.txt || true)
((chains > 0)) || fail "no scan_out ports in the netlist"
if ! awk '/^chain / { if ($3 == "none" || $5 == 0 || $2 != n) bad = 1; n++ } END { exit bad }' chains.txt; then
  cat problems.txt
  first=$(head -1 problems.txt)
  fail "${first:-the scan_out ports are not numbered from 0}"
fi

# Chain parameters
awk '
  /^chain / {
    n = chains++
    gsub(/[^0-9]/, "", $3)
    gsub(/[^0-9]/, "", $4)
    scan_in[n] = $3
    scan_out[n] = $4
    length_of[n] = $5
    parity[n] = $6 % 2
    if ($5 > longest) longest = $5
  }
  END {
    printf "localparam CHAINS = %d;\nlocalparam LONGEST = %d;\n", chains, longest
    printf "localparam PORTS = %d;\n", chains
    lengths = ins = outs = parities = ""
    for (n = chains - 1; n >= 0; n--) {
      separator = n ? ", " : ""
      lengths = lengths sprintf("16%sd%d%s", "\047", length_of[n], separator)
      ins = ins sprintf("8%sd%d%s", "\047", scan_in[n], separator)
      outs = outs sprintf("8%sd%d%s", "\047", scan_out[n], separator)
      parities = parities sprintf("1%sb%d%s", "\047", parity[n], separator)
    }
    printf "localparam [CHAINS*16-1:0] TRACED_LENGTH = {%s};\n", lengths
    printf "localparam [CHAINS*8-1:0] IN_INDEX = {%s};\n", ins
    printf "localparam [CHAINS*8-1:0] OUT_INDEX = {%s};\n", outs
    printf "localparam [CHAINS-1:0] PARITY = {%s};\n", parities
  }
' chains.txt >scan_chains.vh

# Cell models for every flavour
# The kit ships RVT models only. Each module is written once for each of the
# R, L and SL suffixes, and the shared primitives once. Timing checks and their
# gates are left out, since they only cost run time at zero delay. Flops and
# latches get 10 ps from clock to output, because at zero delay a flop behind
# a clock gate or a deeper tree branch would take its neighbour's new value.
awk '
  BEGIN { print "`timescale 1ns/10ps" }
  /^primitive / {
    name = $2
    sub(/\(.*/, "", name)
    keep = !(name in seen)
    seen[name] = 1
    collecting = "primitive"
  }
  /^module / {
    collecting = "module"
    timing = 0
    body = ""
  }
  collecting == "primitive" && keep { print }
  collecting == "module" && /\/\/ Timing/ { timing = 1 }
  collecting == "module" && (!timing || /^endmodule/) {
    line = $0
    gsub(/delayed_/, "", line)
    if (line ~ /^[ \t]*buf \(QN?, int_fwire_IQN?\);/) {
      sub(/buf \(/, "buf #0.01 (", line)
    }
    body = body line "\n"
  }
  collecting == "module" && /endspecify/ { timing = 0 }
  /^endprimitive/ { collecting = "" }
  /^endmodule/ {
    collecting = ""
    split("R L SL", flavours, " ")
    for (f = 1; f <= 3; f++) {
      copy = body
      gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[f], copy)
      printf "%s", copy
    }
  }
' "${cell_models[@]}" >asap7_cells.v
modules=$(grep -c '^module ' asap7_cells.v || true)
delayed=$(grep -c 'buf #0.01' asap7_cells.v || true)
((modules > 500 && delayed > 60)) || fail "cell models incomplete ($modules modules, $delayed delayed outputs)"

# build
if ! timeout 600 iverilog -g2005 -I "$work_dir" -o scan_flush.vvp -s scan_flush_tb \
  "$root/scripts/scan_flush_tb.v" usrx.v asap7_cells.v "${macro_models[@]}" >compile.log 2>&1; then
  head -20 compile.log
  fail "iverilog could not build the flush"
fi

# simulate
status=0
timeout "$simulation_limit" vvp -n scan_flush.vvp >simulation.log 2>&1 || status=$?
grep '^chain ' simulation.log || true
if ((status == 124)); then
  fail "simulation did not finish in $simulation_limit s"
elif ((status != 0)); then
  tail -20 simulation.log
  fail "vvp exited with status $status"
fi
echo "Run time: $((SECONDS - start)) s"

result=$(grep -E '^(PASS|FAIL: .*)$' simulation.log | tail -1 || true)
[[ -n $result ]] || fail "the simulation gave no result line"
if [[ -s problems.txt ]]; then
  cat problems.txt
  [[ $result == PASS ]] && fail "$(head -1 problems.txt)"
fi
echo "$result"
[[ $result == PASS ]]
