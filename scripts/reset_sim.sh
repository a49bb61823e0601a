#!/usr/bin/env bash
set -u -o pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
  echo "usage: $0 OUT_DIR [TOP_NETLIST|rtl SECTOR_NETLIST]" >&2
  exit 2
fi
out_dir=$1
mkdir -p "$out_dir"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# DESIGN FILES
# With "rtl" in place of the top netlist, the top's RTL runs around the given partition netlist. The RTL is
# listed in design.json, or in the design description that RESET_DESIGN names, such as an ECO's patched copy.
description=${RESET_DESIGN:-design.json}
if [ ! -f "$description" ]; then
  echo "RESET-SIM FAIL: missing $description"
  exit 1
fi
mapfile -t rtl < <("${PYTHON_EXE:-python3}" -c \
  'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description")
if [ ${#rtl[@]} -eq 0 ]; then
  echo "RESET-SIM FAIL: no RTL files in $description"
  exit 1
fi
if [ $# -eq 1 ]; then
  echo "reset-sim: RTL of $description"
  design=("${rtl[@]}")
  cell_models=("$cells/sg13g2_stdcell.v")
else
  if [ "$2" = rtl ]; then
    echo "reset-sim: RTL of $description around $3"
    design=()
    for file in "${rtl[@]}"; do
      [ "$(basename "$file")" = edt_sector.sv ] || design+=("$file")
    done
    design+=("$3")
  else
    design=("$2" "$3")
  fi

  # Every flop and latch of the kit's models gets 0.1 ns from clock to Q, so that a clock that reaches one flop
  # a few zero-delay steps after another, behind a clock gate or a tree, cannot make it take the new value.
  sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$cells/sg13g2_stdcell.v" > "$out_dir/sg13g2_stdcell_delayed.v"
  cell_models=("$out_dir/sg13g2_stdcell_delayed.v")
fi

for file in "${design[@]}" "${sram_models[@]}" "${cell_models[@]}" "$cells/sg13g2_udp.v" tests/reset_x_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "RESET-SIM FAIL: missing $file"
    exit 1
  fi
done

# COMPILE AND RUN
# The kit's models use specify constructs that Icarus reads only in part, and say so on every cell.
iverilog -g2012 -s reset_x_tb -o "$out_dir/reset_x.vvp" tests/reset_x_tb.sv "${design[@]}" \
  "${sram_models[@]}" "${cell_models[@]}" "$cells/sg13g2_udp.v" > "$out_dir/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' \
  "$out_dir/compile.log" | head -n 20
if [ $status -ne 0 ]; then
  echo "RESET-SIM FAIL: compilation failed, see $out_dir/compile.log"
  exit 1
fi

timeout 900 vvp -n "$out_dir/reset_x.vvp" > "$out_dir/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && echo "RESET-SIM FAIL: no end after 900 s"
grep -e '^FAIL' -e '^RESET-SIM' "$out_dir/sim.log"
if [ $status -ne 0 ]; then
  echo "RESET-SIM FAIL: simulator exited with $status, see $out_dir/sim.log"
  exit 1
fi
if grep -q '^FAIL' "$out_dir/sim.log" || ! grep -q '^RESET-SIM PASS' "$out_dir/sim.log"; then
  [ "$(grep -c '^RESET-SIM' "$out_dir/sim.log")" -eq 0 ] && echo "RESET-SIM FAIL: the bench did not finish"
  exit 1
fi
