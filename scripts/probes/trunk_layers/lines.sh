#!/bin/bash
# usage: scripts/probes/trunk_layers/lines.sh VARIANT LOG
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/irl_edge/config.mk" \
  WORK_HOME="$root/build/flow/irl_edge" NUM_CORES=4 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
  TILE_VIEWS="$root/build/flow/irl_tile/results/asap7/irl_tile/eco" FLOW_VARIANT="probe_lines_$1" \
  PROBE_BASE="$root/build/flow/irl_edge/results/asap7/irl_edge/$1" PROBE_ROOT="$root" \
  RUN_SCRIPT="$root/scripts/probes/trunk_layers/lines.tcl" RUN_LOG_NAME_STEM=lines run > "$2" 2>&1
grep "Tile \|mean arrival" "$2"
