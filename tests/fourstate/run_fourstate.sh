#!/usr/bin/env bash
# Four-state reset simulation of psr_top (Icarus)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=rtl
channel_netlist=
out_dir=build/checks/fourstate

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --channel-netlist) channel_netlist=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--channel-netlist FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

cd "$root"
fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

mkdir -p "$out_dir"
[ -d "$rtl_dir" ] || fail "no RTL directory $rtl_dir"

# sources from the design description, read from the chosen RTL directory
sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/psr_top.json); do
  source_file=$rtl_dir/${file#rtl/}
  [ -f "$source_file" ] || fail "missing source $source_file"
  sources+=("$source_file")
done

# models
# In the netlist run the channel RTL is left out, and the kit's sequential models bring their
# own ICGx1, so the project's clock-gate model must not be read as well.
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v)
if [ -z "$channel_netlist" ]; then
  models+=(tb/models/ICGx1_ASAP7_75t_R.v)
else
  [ -f "$channel_netlist" ] || fail "missing netlist $channel_netlist"
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  without_channel=()
  for file in "${sources[@]}"; do
    [ "$(basename "$file")" = psr_channel.sv ] || without_channel+=("$file")
  done
  sources=("${without_channel[@]}")

  # The kit has models for RVT cells only, and every flavor has the same function.
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$channel_netlist" > "$out_dir/psr_channel_rvt.v"
  models+=("$out_dir/psr_channel_rvt.v")
  for library in SEQ_RVT_TT_220101 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    models+=("$kit/asap7sc7p5t_$library.v")
  done
fi

# build
if ! iverilog -g2012 -o "$out_dir/fourstate.vvp" -s psr_fourstate_tb \
    tests/fourstate/psr_fourstate_tb.sv "${sources[@]}" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out_dir/compile.log" | tail -20
  fail "compilation failed (see $out_dir/compile.log)"
fi

# run
status=0
timeout 1800 vvp -n "$out_dir/fourstate.vvp" > "$out_dir/run.log" 2>&1 || status=$?
grep -E '^(UNKNOWN|ERROR|PHASE|FOURSTATE)' "$out_dir/run.log" || true
[ $status -eq 0 ] || fail "simulator exited with $status (see $out_dir/run.log)"
! grep -qE '^(ERROR|FATAL):' "$out_dir/run.log" || fail "assertion in the design (see $out_dir/run.log)"
grep -q '^FOURSTATE PASS' "$out_dir/run.log" || fail "no pass line (see $out_dir/run.log)"
