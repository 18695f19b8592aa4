#!/usr/bin/env bash
# Quick synthesis of irl_tile against the ASAP7 RVT slow libraries, for a cell count
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/unit_tile}"
spares="${SPARES:-16}"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p "$out"

# Unpack the combinational libraries
echo "synth_count: unpacking libraries into $out"
libs=()
for kind in AO OA SIMPLE INVBUF; do
  packed=$(ls "$lib_dir"/asap7sc7p5t_${kind}_RVT_SS_nldm_*.lib.gz)
  plain="$out/$(basename "${packed%.gz}")"
  [ -e "$plain" ] || gunzip -c "$packed" > "$plain"
  libs+=("$plain")
done
seq_lib=$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

abc_libs=""
for lib in "${libs[@]}"; do
  abc_libs+=" -liberty $lib"
done

# Cells the flow does not use
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

files=(
  "$root/rtl/irl_pkg.sv"
  "$root/rtl/irl_seed_pkg.sv"
  "$root"/rtl/lib/irl_sync.sv
  "$root"/rtl/lib/irl_reset_sync.sv
  "$root"/rtl/lib/irl_clock_gate.sv
  "$root"/rtl/tile/*.sv
)

echo "synth_count: synthesising irl_tile with SPARES=$spares"
yosys -q -l "$out/synth_spares$spares.log" -p "
  read_liberty -lib $seq_lib
  read_slang -G SPARES=$spares --top irl_tile ${files[*]}
  synth -flatten -top irl_tile
  dfflibmap -liberty $seq_lib $dont_use
  abc $abc_libs $dont_use
  opt_clean -purge
  tee -o $out/stat_spares$spares.txt stat
"

# Summarise by kind
python3 - "$out/stat_spares$spares.txt" "$spares" <<'PY'
import re
import sys

path, spares = sys.argv[1], sys.argv[2]
cells = {}
for line in open(path):
    match = re.match(r"\s+(\d+)\s+(?:[\d.]+\s+)?(\S+_ASAP7_75t_R)\s*$", line)
    if match:
        cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
if not cells:
    sys.exit(f"synth_count: no cells found in {path}")
flops = sum(n for name, n in cells.items() if name.startswith(("DFF", "ASYNC_DFF", "DHL", "DLL")))
gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
xors = sum(n for name, n in cells.items() if name.startswith(("XOR", "XNOR")))
total = sum(cells.values())
print(f"synth_count: SPARES={spares} total {total} cells: {flops} flops, {gates} clock gates, "
      f"{xors} XOR and XNOR, {total - flops - gates - xors} other gates")
for name, count in sorted(cells.items(), key=lambda item: -item[1])[:25]:
    print(f"synth_count:   {count:6d} {name}")
PY
