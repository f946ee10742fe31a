#!/usr/bin/env bash
# Cell count of the top's own logic by unit: the top synthesized with its hierarchy kept,
# on the same cells and options as the flow's flat synthesis (flow/psr_top/synth.tcl).
# usage: scripts/psr_top_unit_count.sh OUT_DIR
set -euo pipefail
out=${1:?output folder}
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
views=$root/build/psr_channel/abstract
[ -f "$views/psr_channel_ss.lib" ] || { echo "missing $views/psr_channel_ss.lib" >&2; exit 1; }

units=$(sed -n 's/^PSR_TOP_UNITS = //p; s/^  \(psr_.*\)$/\1/p' "$root/flow/psr_top/sources.mk" | tr -d '\\')
files=$(for unit in $units; do echo "$root/rtl/$unit.sv"; done)
cells=""
for vt in R L SL; do
  tag=$([ $vt = R ] && echo RVT || ([ $vt = L ] && echo LVT || echo SLVT))
  for group in AO INVBUF OA SIMPLE; do
    cells="$cells $(ls $lib/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz)"
  done
  cells="$cells $lib/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib"
done

{
  for file in $cells; do
    echo "read_liberty -lib $file"
  done
  echo "read_liberty -lib $views/psr_channel_ss.lib"
  echo "read_liberty -lib $lib/fakeram_256x128.lib"
  echo "read_liberty -lib $lib/fakeram7_256x256.lib"
  echo "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top psr_top --blackboxed-module psr_channel --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_256x256 $(echo $files)"
  echo "hierarchy -check -top psr_top"
  echo "synth -top psr_top -noabc"
  echo "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8"
  echo "dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use DFFHQx4_ASAP7_75t_R"
  echo "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4"
  echo "opt_clean -purge"
  echo "tee -o $out/unit_stat.txt stat"
} > "$out/unit_count.ys"
yosys -q -l "$out/unit_count.log" -s "$out/unit_count.ys"
python3 - "$out/unit_stat.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
units = {}
for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
    match = re.search(r"^\s+(\d+)\s+(?:\S+\s+)?cells$", body, re.M) or re.search(r"Number of cells:\s+(\d+)", body)
    if not match:
        sys.exit(f"no cell count for {name}")
    path = name.split("$", 1)[1].split(".") if "$" in name else [name]
    unit = path[1] if len(path) > 1 else "psr_top (glue)"
    units[unit] = units.get(unit, 0) + int(match.group(1))
total = sum(units.values())
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:20s} {count:7d} {100.0 * count / total:5.1f}%")
print(f"{'total':20s} {total:7d}")
PY
