#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

folder=${BENCH_FOLDER:-build/tb}
threads=3
runs="workload merge live fe_reset_phase fe_stop backpressure cfg_reset domain_reset min_reset config_traffic backlog core_reset_marks"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# BUILD
# Same options as the sign-off bench build, with the kit's models and unique X start values.
build() {
  local rtl=$1 objects=$2
  mkdir -p "$objects"
  verilator --binary --timing -j "$threads" --top-module edt_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$objects" -o edt_tb \
    model/edt_model_pkg.sv "$rtl"/*.sv $models tb/edt_tb.sv > "$objects/build.log" 2>&1
}

# RUN
# A run passes when its last line is BENCH PASS and nothing failed before it.
run() {
  local program=$1 name=$2 log=$3
  shift 3
  local start end
  start=$(date +%s.%N)
  timeout 120 "$program" +verilator+seed+1 +test="$name" "$@" +period_ns=8.333 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  verdict=FAIL
  if ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" &&
     [ "$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  fi
}

# BAD INPUTS
# Each case is a sed script named after the run that must catch it, applied to a copy of the RTL.
if [ "${1:-}" = "cases" ]; then
  shift
  status=0
  for case in tests/cases/*.sed; do
    name=$(basename "$case" .sed)
    test=${name%%.*}
    copy=$folder/cases/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/*.sv "$copy/rtl/"
    sed -i -f "$case" "$copy"/rtl/*.sv
    if diff -rq rtl "$copy/rtl" > /dev/null; then
      echo "case $name: the script no longer changes the RTL"
      status=1
      continue
    fi
    if ! build "$copy/rtl" "$copy/obj"; then
      echo "case $name: does not build, see $copy/obj/build.log"
      status=1
      continue
    fi
    run "$copy/obj/edt_tb" "$test" "$copy/run.log" "$@"
    if [ "$verdict" = FAIL ]; then
      echo "case $name: caught by $test ($(grep -m1 'BENCH FAIL' "$copy/run.log" | cut -c1-150))"
    else
      echo "case $name: NOT caught by $test"
      status=1
    fi
  done
  exit $status
fi

# A run name first runs that one alone, with the plusargs after it.
if [ -n "${1:-}" ] && [[ " $runs " == *" $1 "* ]]; then
  runs=$1
  shift
fi

if ! build rtl "$folder/obj"; then
  echo "bench does not build, see $folder/obj/build.log"
  exit 1
fi

failed=0
total=0
printf "%-18s %-6s %8s %8s %10s\n" run result seconds latency electron
for name in $runs; do
  run "$folder/obj/edt_tb" "$name" "$folder/run.$name.log" "$@"
  latency=$(grep -m1 "^FIGURE latency_cycles" "$folder/run.$name.log" | awk '{print $3}')
  electron=$(grep -m1 "^FIGURE electron_cycles" "$folder/run.$name.log" | awk '{print $3}')
  printf "%-18s %-6s %8.2f %8s %10s\n" "$name" "$verdict" "$seconds" "${latency:--}" "${electron:--}"
  total=$(echo "$total + $seconds" | bc)
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "all runs: $failed failed, $total s"
[ "$failed" = 0 ]
