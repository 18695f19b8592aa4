#!/bin/bash
# Top-level testbench on the RTL
# usage: tests/bench/run_rtl.sh [OBJDIR] [RUN...]   (BENCH_JOBS sets the build threads, 3 by default)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/bench/rtl/obj}
shift $(( $# > 0 ? 1 : 0 ))
runs=${*:-workload training repair errors credits retire skip_mismatch reset_core reset_ring reset_all tap_bist}

# Build the bench with Verilator as sign-off does, with local cell models
rtl="rtl/irl_pkg.sv rtl/irl_seed_pkg.sv rtl/lib/irl_sync.sv rtl/lib/irl_reset_sync.sv rtl/lib/irl_clock_gate.sv rtl/lib/irl_clock_mux.sv $(ls rtl/tile/*.sv) $(ls rtl/top/*.sv)"
bench="models/fakeregfile_64x64.sv tb/irl_mem_fault_pkg.sv tb/irl_bench_pkg.sv tb/irl_fabric_model.sv tb/irl_far_edge.sv tb/irl_seam_channel.sv tb/irl_ring_host.sv tb/irl_tap_host.sv tb/irl_edge_tb.sv"
mkdir -p "$out/logs"
echo "building the bench in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -O1 --Mdir "$out" -o bench -j "${BENCH_JOBS:-3}" \
    --top-module irl_edge_tb tests/bench/cells.sv $rtl $bench > "$out/build.log" 2>&1; then
  grep -m20 -E "%Error" "$out/build.log"
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

# Run each test; reset_all starts from random state
failed=0
total=0
for run in $runs; do
  extra=""
  if [ "$run" = reset_all ]; then
    extra="+verilator+rand+reset+2 +verilator+seed+7"
  else
    extra="+verilator+seed+1"
  fi
  start=$(date +%s%N)
  "$out/bench" $extra +test=$run +period_ns=0.909 > "$out/logs/$run.log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  if grep -q "^BENCH PASS" "$out/logs/$run.log" && ! grep -q "^BENCH FAIL" "$out/logs/$run.log"; then
    printf "%-14s PASS  %6d ms\n" "$run" "$milliseconds"
  else
    printf "%-14s FAIL  %6d ms  see %s\n" "$run" "$milliseconds" "$out/logs/$run.log"
    grep -m5 "^ERROR" "$out/logs/$run.log"
    failed=$((failed + 1))
  fi
done

# Report the simulation time and the workload figures
echo "simulation $total ms in all"
if [ -f "$out/logs/workload.log" ]; then
  grep "^FIGURE" "$out/logs/workload.log"
fi
if [ $failed -ne 0 ]; then
  echo "FAIL: $failed of the runs"
  exit 1
fi
echo "PASS: every run"
