#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
set -euo pipefail

usage() {
  echo "usage: $0 LEVEL NETLIST|DATABASE [--with NETLIST]... [--out DIR] [--margin N]" >&2
  echo "          [--simulator icarus|verilator]" >&2
  echo "  LEVEL is psr_channel or psr_top; a .odb is written out as Verilog first;" >&2
  echo "  --with adds the netlist of a hardened partition that LEVEL instantiates;" >&2
  echo "  the simulator is Icarus for psr_channel and Verilator for psr_top unless given" >&2
  exit 2
}

[ $# -ge 2 ] || usage
level=$1
design_file=$2
shift 2
out_dir=build/checks/scan/$level
margin=64
simulator=
partitions=()
partition_files=()
while [ $# -gt 0 ]; do
  case "$1" in
    --with) partitions+=(--netlist "$2"); partition_files+=("$2"); shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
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
  psr_channel) chains=4; simulator=${simulator:-icarus} ;;
  psr_top) chains=20; simulator=${simulator:-verilator} ;;
  *) usage ;;
esac
case "$simulator" in
  icarus|verilator) ;;
  *) usage ;;
esac
[ -f "$design_file" ] || fail "missing $design_file"
for partition in "${partition_files[@]}"; do
  [ -f "$partition" ] || fail "missing $partition"
done
mkdir -p "$out_dir"
start=$(date +%s)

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
simulated=()
if [ "$simulator" = icarus ]; then
  simulated=(--simulated "$out_dir/${level}_rvt.v")
fi
python3 tests/scan/scan_chains.py --level "$level" --netlist "$netlist" "${partitions[@]}" --chains $chains \
  --bench "$out_dir/scan_shift_tb.sv" "${simulated[@]}" \
  --report "$out_dir/chains.txt" --margin "$margin" || fail "chains not traced"

kit=$FLOW_HOME/platforms/asap7
sram_models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v)

# run log check
# The bench fails a chain on a mismatch or on fewer checked cycles than its length. A log
# with a chain line missing fails here.
check_log() {
  local log=$1 status=$2
  grep -E '^(MISMATCH|CHAIN|SCAN)' "$log" || true
  [ "$status" -eq 0 ] || fail "simulator exited with $status (see $log)"
  grep -q '^SCAN PASS' "$log" || fail "no pass line (see $log)"
  [ "$(grep -c '^CHAIN ' "$log")" -eq $chains ] || fail "$chains chain lines expected in $log"
}

# Icarus
# The kit has models for RVT cells only, so the netlist copy names every flavor RVT. Its
# sequential file also holds the ICG model, which passes the clock while SE is 1.
if [ "$simulator" = icarus ]; then
  models=()
  for library in SEQ_RVT_TT_220101 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    models+=("$kit/verilog/stdcell/asap7sc7p5t_$library.v")
  done
  models+=("$kit/verilog/stdcell/empty.v" "${sram_models[@]}")
  if ! iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb "$out_dir/scan_shift_tb.sv" \
      "$out_dir/${level}_rvt.v" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out_dir/compile.log" | tail -20
    fail "compilation failed (see $out_dir/compile.log)"
  fi
  status=0
  timeout 3600 vvp -n "$out_dir/scan_shift.vvp" > "$out_dir/run.log" 2>&1 || status=$?
  check_log "$out_dir/run.log" $status
  echo "SCAN TIME: $(( $(date +%s) - start )) s, Icarus"
  exit 0
fi

# Verilator cell models
# The combinational cells, flip-flops and latches come from the TT Liberty of every flavor,
# and the clock gates from clock_gate_cells.v.
command -v verilator > /dev/null || fail "verilator not found"
PSR_SCAN_LIBERTY_DIR=$kit/lib/NLDM PSR_SCAN_CELL_MODELS=$out_dir/cell_models.v \
  yosys -q -l "$out_dir/cell_models.log" -c tests/scan/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models not built (see $out_dir/cell_models.log)"

# Verilator build
# The scan ports are tied in the bench, so Verilator folds scan_en into every flop and drops
# the functional logic. Only the chains, the clock tree and the clock gates are simulated.
# The scoped DFG pass is turned off and the C++ is built without optimization, because at the
# top that pass alone took about four minutes and the shift itself runs for about a second.
rm -rf "$out_dir/verilator"
if ! timeout 1800 verilator --binary --timing -j 4 --threads 1 --top-module scan_shift_tb \
    --Mdir "$out_dir/verilator" -fno-dfg-scoped -CFLAGS -O0 --x-assign unique --x-initial unique \
    tests/scan/verilator_waivers.vlt \
    "$out_dir/scan_shift_tb.sv" "$netlist" "${partition_files[@]}" "$out_dir/cell_models.v" \
    tests/scan/clock_gate_cells.v "$kit/verilog/stdcell/empty.v" "${sram_models[@]}" \
    > "$out_dir/compile.log" 2>&1; then
  grep -E '%(Error|Warning)' "$out_dir/compile.log" | head -20
  fail "compilation failed (see $out_dir/compile.log)"
fi
echo "SCAN BUILD: $(( $(date +%s) - start )) s, Verilator"

# Verilator runs
# Verilator has no X, so the shift runs twice, with every register and SRAM output starting
# at 0 and then at 1. A chain that depends on an unknown value fails in at least one of them.
for reset in 0 1; do
  log=$out_dir/run_reset$reset.log
  status=0
  timeout 600 "$out_dir/verilator/Vscan_shift_tb" +verilator+rand+reset+$reset > "$log" 2>&1 || status=$?
  echo "SCAN RUN: start values $reset"
  check_log "$log" $status
done
echo "SCAN TIME: $(( $(date +%s) - start )) s, Verilator"
