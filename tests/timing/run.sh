#!/bin/bash
# Flat timing on a small case

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/flat_timing/test}
case_dir=$out/case
flat="python3 scripts/timing/flat_timing.py"
failed=0
total=0

# Run one case and require its exit status and a line of its output
expect() {
  local name=$1 status=$2 line=$3
  shift 3
  total=$((total + 1))
  "$@" > "$out/logs/$name.log" 2>&1
  local code=$?
  local outcome=fail
  [ $code -eq 0 ] && outcome=pass
  if [ "$outcome" = "$status" ] && grep -q -- "$line" "$out/logs/$name.log"; then
    printf "%-22s ok    %s, '%s'\n" "$name" "$status" "$line"
  else
    printf "%-22s WRONG expected %s with '%s', exit %d, see %s\n" "$name" "$status" "$line" $code "$out/logs/$name.log"
    failed=$((failed + 1))
  fi
}

# Write the case
rm -rf "$out"
mkdir -p "$out/logs"
if ! python3 tests/timing/make_case.py "$case_dir"; then
  echo "FAIL: cannot write the case into $case_dir"
  exit 1
fi
runs="--top $case_dir/edge --tile $case_dir/tile --constraints $case_dir/constraints"
one="--modes func --corners slow"

# Time every mode and corner of the good case
expect good pass "^FLAT TIMING PASS" $flat $runs --out "$out/good"
for mode in func shift capture mbist; do
  for corner in slow fast; do
    total=$((total + 1))
    if grep -q "^PASS  FLAT $mode $corner [0-9.]* [0-9.]* 0  \[" "$out/good/summary.txt"; then
      printf "%-22s ok    summary line\n" "good_${mode}_$corner"
    else
      printf "%-22s WRONG no passing summary line in %s\n" "good_${mode}_$corner" "$out/good/summary.txt"
      failed=$((failed + 1))
    fi
  done
done

# Find crossing paths both ways
for pair in "setup top *tile [0-7]" "hold tile [0-7] *top"; do
  check=${pair%% *}
  pattern=${pair#* }
  report=$out/good/func/slow/crossing_$check.rpt
  total=$((total + 1))
  if grep -q "^-*[0-9.]* *$pattern " "$report"; then
    printf "%-22s ok    '%s' in %s\n" crossing_$check "$pattern" "$report"
  else
    printf "%-22s WRONG no '%s' path in %s\n" crossing_$check "$pattern" "$report"
    failed=$((failed + 1))
  fi
done

# Mark a run without parasitics as an estimate
expect no_parasitics pass "^PASS  FLAT func slow .*(estimate: no parasitics)" \
  $flat $runs $one --no-parasitics --out "$out/no_parasitics"

# Refuse missing and faulty inputs
expect missing_spef fail "FLAT ERROR: missing tile_spef .*tile_unextracted/parasitics/SS.spef" \
  $flat --top $case_dir/edge --tile $case_dir/tile_unextracted --constraints $case_dir/constraints $one \
  --out "$out/missing_spef"
expect missing_netlist fail "FLAT ERROR: missing top_netlist .*no_such_netlist.v" \
  $flat $runs $one --top-netlist $case_dir/no_such_netlist.v --out "$out/missing_netlist"
expect empty_tile_in_top pass "^PASS  FLAT func slow " \
  $flat $runs $one --top-netlist $case_dir/edge_with_empty_tile.v --out "$out/empty_tile_in_top"
expect empty_tile fail "the tiles hold no cells" \
  $flat $runs $one --tile-netlist $case_dir/tile_empty.v --out "$out/empty_tile"
expect renamed_tile fail "g_link\[0\].u_tile is linked as a leaf cell" \
  $flat $runs $one --tile-netlist $case_dir/tile_renamed.v --out "$out/renamed_tile"
expect unknown_cell fail "cells have no Liberty view, e.g. .*rx_reg (DFFHQNx9_ASAP7_75t_R)" \
  $flat $runs $one --tile-netlist $case_dir/tile_unknown_cell.v --out "$out/unknown_cell"
expect seven_tiles fail "the top holds tiles" \
  $flat $runs $one --top-netlist $case_dir/edge_seven_tiles.v --out "$out/seven_tiles"
expect sparse_spef fail "parasitics annotate less than 95.0% of the drivers in: .*tile 0 25.00%" \
  $flat --top $case_dir/edge --tile $case_dir/tile_sparse --constraints $case_dir/constraints $one \
  --out "$out/sparse_spef"
expect unknown_port fail "the SDC does not read cleanly on the flat netlist: Warning" \
  $flat $runs $one --constraints $case_dir/constraints_unknown_port --out "$out/unknown_port"
expect unclocked fail "check_setup: Warning: There are [0-9]* unclocked register" \
  $flat $runs $one --constraints $case_dir/constraints_virtual_clock --out "$out/unclocked"
expect negative_slack fail "^FAIL  FLAT func slow -[0-9.]* [0-9.-]* [1-9]" \
  $flat $runs $one --constraints $case_dir/constraints_tight --out "$out/negative_slack"
expect no_sta fail "FLAT ERROR: OpenSTA (sta) is not on the PATH" \
  env PATH=/usr/bin:/bin "$(command -v python3)" scripts/timing/flat_timing.py $runs $one --out "$out/no_sta"
expect timeout fail "timed out after 2 s" $flat $runs $one --timeout 2 --out "$out/timeout"

# Stop a run with its sessions
total=$((total + 1))
$flat $runs $one --out "$out/stopped" > "$out/logs/stopped.log" 2>&1 &
driver=$!
sleep 3
kill -TERM $driver
wait $driver
code=$?
sleep 1
if [ $code -ne 0 ] && ! pgrep -f "$root/$out/stopped/" > /dev/null && grep -q "stopped by signal" "$out/logs/stopped.log"; then
  printf "%-22s ok    fail, no session left\n" stopped
else
  printf "%-22s WRONG exit %d, sessions: %s\n" stopped $code "$(pgrep -f "$root/$out/stopped/" | tr '\n' ' ')"
  failed=$((failed + 1))
fi

# Check the inputs in a session run alone
mkdir -p "$out/alone"
cat > "$out/alone/session.tcl" <<EOF
set flat(mode) func
set flat(corner) slow
set flat(top_netlist) $root/$case_dir/edge/layout/final.v
set flat(tile_netlist) $root/$case_dir/tile/layout/final.v
set flat(top_spef) $root/$case_dir/edge/parasitics/SS.spef
set flat(tile_spef) $root/$case_dir/no_such.spef
set flat(sdc) $root/$case_dir/constraints/func.sdc
set flat(parasitics) 1
set flat(clocks) propagated
set flat(out) $root/$out/alone
source $root/scripts/timing/flat_sta.tcl
EOF
expect session_missing_spef fail "FLAT ERROR func slow: tile_spef .*no_such.spef is missing" \
  sta -no_splash -threads 1 -exit "$out/alone/session.tcl"

echo "$((total - failed)) of $total flat timing cases as expected"
[ $failed -eq 0 ]
