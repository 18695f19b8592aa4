#!/bin/bash
# Seam window probe of the trunk's layers (runs/edge_trunk_layers.rst).
#
# usage: scripts/probes/trunk_layers/run.sh VARIANT OUT_DIR
#
# Takes VARIANT's routed top (its DEF and SPEF), writes the clock nets by
# role, scales the extracted R and C of each role as a move to M6 and M7
# would (R x0.6 C x0.8 from the kit's layer RC, and R x0.35 C x1.0 for a
# wider rule), and times the seam inputs and outputs of every tile in
# functional mode at the slow and fast corners for each, in one timer
# session after another. Each session takes about 7 minutes and 5 GB.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
variant=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
base=$root/build/flow/irl_edge/results/asap7/irl_edge/$variant
here=$root/scripts/probes/trunk_layers
python3 "$here/net_sets.py" "$base/6_final.def" "$out/net_sets.txt"
run() {
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/irl_edge/config.mk" \
    WORK_HOME="$root/build/flow/irl_edge" NUM_CORES=4 \
    'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
    TILE_VIEWS="$root/build/flow/irl_tile/results/asap7/irl_tile/eco" FLOW_VARIANT="probe_trunk_$1" \
    PROBE_BASE="$base" PROBE_SPEF="$2" PROBE_MODE=func PROBE_ROOT="$root" \
    RUN_SCRIPT="$here/seam7.tcl" RUN_LOG_NAME_STEM=seam run > "$out/$1.log" 2>&1
}
run base "$base/6_final.spef"
for case in "trunk 0.6 0.8" "upper 0.6 0.8" "upper 0.35 1.0" "all 0.6 0.8"; do
  set -- $case
  python3 "$here/scale_spef.py" "$base/6_final.spef" "$out/$1_$2_$3.spef" "$out/net_sets.txt" "$1" "$2" "$3"
  run "$1_$2_$3" "$out/$1_$2_$3.spef"
  rm -f "$out/$1_$2_$3.spef"
done
grep -H "SEAM" "$out"/*.log
