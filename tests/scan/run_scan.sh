#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist (Icarus, kit cell models)
set -euo pipefail

usage() {
  echo "usage: $0 LEVEL NETLIST|DATABASE [--with NETLIST]... [--out DIR] [--margin N]" >&2
  echo "  LEVEL is psr_channel or psr_top; a .odb is written out as Verilog first;" >&2
  echo "  --with adds the netlist of a hardened partition that LEVEL instantiates" >&2
  exit 2
}

[ $# -ge 2 ] || usage
level=$1
design_file=$2
shift 2
out_dir=build/checks/scan/$level
margin=64
partitions=()
while [ $# -gt 0 ]; do
  case "$1" in
    --with) partitions+=(--netlist "$2"); shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    *) usage ;;
  esac
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case "$level" in
  psr_channel) chains=4 ;;
  psr_top) chains=20 ;;
  *) usage ;;
esac
[ -f "$design_file" ] || fail "missing $design_file"
mkdir -p "$out_dir"

# netlist
netlist=$design_file
if [[ "$design_file" == *.odb ]]; then
  netlist=$out_dir/$level.v
  rm -f "$netlist"
  PSR_SCAN_DATABASE=$design_file PSR_SCAN_NETLIST=$netlist \
    openroad -exit -no_init -no_splash -threads 1 tests/scan/write_netlist.tcl > "$out_dir/write_netlist.log" 2>&1 \
    || fail "netlist not written (see $out_dir/write_netlist.log)"
  [ -s "$netlist" ] || fail "netlist not written (see $out_dir/write_netlist.log)"
fi

# chains and bench
python3 tests/scan/scan_chains.py --level "$level" --netlist "$netlist" "${partitions[@]}" --chains $chains \
  --bench "$out_dir/scan_shift_tb.sv" --simulated "$out_dir/${level}_rvt.v" \
  --report "$out_dir/chains.txt" --margin "$margin" || fail "chains not traced"

# build
# The kit has models for RVT cells only, so the netlist copy names every flavor RVT. Its
# sequential file also holds the ICG model, which passes the clock while SE is 1.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for library in SEQ_RVT_TT_220101 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  models+=("$kit/asap7sc7p5t_$library.v")
done
models+=("$kit/empty.v" tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v)
if ! iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb "$out_dir/scan_shift_tb.sv" \
    "$out_dir/${level}_rvt.v" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out_dir/compile.log" | tail -20
  fail "compilation failed (see $out_dir/compile.log)"
fi

# run
status=0
timeout 3600 vvp -n "$out_dir/scan_shift.vvp" > "$out_dir/run.log" 2>&1 || status=$?
grep -E '^(MISMATCH|CHAIN|SCAN)' "$out_dir/run.log" || true
[ $status -eq 0 ] || fail "simulator exited with $status (see $out_dir/run.log)"
grep -q '^SCAN PASS' "$out_dir/run.log" || fail "no pass line (see $out_dir/run.log)"
