#!/usr/bin/env bash
set -u -o pipefail

if [ $# -ne 2 ] && [ $# -ne 3 ]; then
  echo "usage: $0 OUT_DIR SECTOR_ODB [TOP_ODB]" >&2
  exit 2
fi
out_dir=$1
sector_odb=$2
top_odb=${3:-}
threads=${CHECKS_THREADS:-2}
mkdir -p "$out_dir"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$out_dir/sg13g2_stdcell_delayed.v"
)

# Every flop and latch gets 0.1 ns from clock to Q, or a flop behind a clock gate or a tree branch, clocked a few
# zero-delay steps late, would take the bit that its neighbour has just shifted.
sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out_dir/sg13g2_stdcell_delayed.v" || exit 1

# $1 level, $2 database, $3 netlists simulated with it
run_level() {
  local level=$1 odb=$2 extra=$3
  echo "scan-sim $level: tracing the chains of $odb"
  SCAN_LEVEL=$level SCAN_ODB=$odb SCAN_OUT=$out_dir SCAN_PARTITION=$out_dir/sector_chains.txt \
    openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl > "$out_dir/${level}_trace.log" 2>&1
  local status=$?
  grep -e '^chain' -e 'scan flops lie' -e 'FAIL' "$out_dir/${level}_trace.log"
  local traced=$status
  if [ ! -s "$out_dir/${level}_chains.txt" ]; then
    grep -q 'FAIL' "$out_dir/${level}_trace.log" || echo "SCAN-SIM $level FAIL: tracing stopped, see $out_dir/${level}_trace.log"
    return 1
  fi

  # A chain that could not be traced is left out of the comparison, and the level fails all the same.
  local chains=4 plusargs=()
  [ "$level" = top ] && chains=6
  for ((chain = 0; chain < chains; chain++)); do
    line=$(awk -v chain=$chain '$1 == chain' "$out_dir/${level}_chains.txt")
    if [ -n "$line" ]; then
      read -r _ _ delay invert _ <<< "$line"
      plusargs+=("+delay$chain=$delay" "+invert$chain=$invert")
    else
      plusargs+=("+delay$chain=0" "+skip$chain=1")
    fi
  done

  local top_level=0
  [ "$level" = top ] && top_level=1
  iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.TOP_LEVEL=$top_level -o "$out_dir/$level.vvp" \
    tests/scan_shift_tb.sv "$out_dir/$level.v" $extra "${models[@]}" > "$out_dir/${level}_compile.log" 2>&1
  status=$?
  grep -v -e 'sorry: ifnone with an edge-sensitive path' "$out_dir/${level}_compile.log" | head -n 20
  if [ $status -ne 0 ]; then
    echo "SCAN-SIM $level FAIL: compilation failed, see $out_dir/${level}_compile.log"
    return 1
  fi

  timeout 3600 vvp -n "$out_dir/$level.vvp" "${plusargs[@]}" > "$out_dir/${level}_sim.log" 2>&1
  status=$?
  grep -e '^FAIL' -e '^SCAN-SIM' "$out_dir/${level}_sim.log" | sed "s/^SCAN-SIM/SCAN-SIM $level/"
  if [ $status -ne 0 ] || grep -q -e '^FAIL' -e '^SCAN-SIM FAIL' "$out_dir/${level}_sim.log" || \
     ! grep -q '^SCAN-SIM PASS' "$out_dir/${level}_sim.log"; then
    grep -q '^SCAN-SIM' "$out_dir/${level}_sim.log" || echo "SCAN-SIM $level FAIL: the bench did not finish ($status)"
    return 1
  fi
  return $traced
}

# BOTH LEVELS
# The top simulates its own netlist with the partition netlist in every partition instance.
rm -f "$out_dir"/*_chains.txt
result=0
for file in "$sector_odb" ${top_odb:+"$top_odb"}; do
  if [ ! -f "$file" ]; then
    echo "SCAN-SIM FAIL: missing $file"
    exit 1
  fi
done
run_level sector "$sector_odb" "" || result=1
if [ -n "$top_odb" ]; then
  if [ -s "$out_dir/sector_chains.txt" ]; then
    run_level top "$top_odb" "$out_dir/sector.v" || result=1
  else
    echo "SCAN-SIM top FAIL: the partition chains are not traced, so the top chains through them cannot be"
    result=1
  fi
fi
exit $result
