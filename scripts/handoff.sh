#!/usr/bin/env bash
set -u -o pipefail

out=$1
sector_build=${HANDOFF_SECTOR_BUILD:-build/edt_sector}
top_build=${HANDOFF_TOP_BUILD:-build/edt_top}
signoff_root=${HANDOFF_SIGNOFF:-build/signoff}
export HANDOFF_CONSTRAINTS=${HANDOFF_CONSTRAINTS:-constraints}
jobs=${HANDOFF_JOBS:-3}
corners="slow typ fast"
modes="func shift"
declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A builds=([edt_sector]=$sector_build [edt_top]=$top_build)
work=$out/work
logs=$out/logs
failures=()

stop() {
  echo "handoff FAIL: $*"
  exit 1
}

# Sessions run in the background, at most $jobs at once, each on one thread and for 20 minutes at most. A
# session's status is kept beside its log.
# $1 log name, then the command
run_session() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  local log=$logs/$1.log
  shift
  ( timeout 1200 "$@" > "$log" 2>&1; echo $? > "$log.status" ) &
}

# $1 log name; prints the session's result lines and records a failure
session_result() {
  local log=$logs/$1.log
  grep -e ' FAIL' -e ' PASS' -e '^sdc ' -e ': written' -e ': port slacks' "$log" | grep -v '^Warning'
  if [ "$(cat "$log.status" 2>/dev/null)" != 0 ]; then
    grep -q ' FAIL' "$log" || tail -n 5 "$log"
    failures+=("$1")
  fi
}

# INPUTS
for level in edt_sector edt_top; do
  for file in ${builds[$level]}/final.gds $signoff_root/$level/report.json $signoff_root/$level/layout/final.v \
      $signoff_root/$level/layout/final.odb; do
    [ -f "$file" ] || stop "missing $file (run make signoff)"
  done
  for corner in $corners; do
    file=$signoff_root/$level/parasitics/${corner_names[$corner]}.spef
    [ -f "$file" ] || stop "missing $file (run make signoff)"
  done
done
for file in $top_build/final.odb $sector_build/views/edt_sector.lef; do
  [ -f "$file" ] || stop "missing $file (run make signoff)"
done
for corner in $corners; do
  [ -f "$sector_build/views/edt_sector_$corner.lib" ] || stop "missing $sector_build/views/edt_sector_$corner.lib"
done

rm -rf "$out/edt_sector" "$out/edt_top" "$work" "$logs"
mkdir -p "$out/edt_sector" "$out/edt_top" "$work" "$logs"

# SIGNED-OFF FILES
# Each sign-off report keeps a digest of every file that the run read. The databases, GDS, partition views and
# constraints handed off must be those files, so a layout or an SDC changed after its sign-off run is refused
# until the run is repeated.
# $1 report, $2 file, $3 path as the report names it
check_signed() {
  local signed
  signed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$1" "$3") || stop "cannot read $1"
  local actual
  actual=$(sha256sum "$2" | cut -d' ' -f1)
  if [ -z "$signed" ]; then
    echo "handoff: $1 lists no $3"
    failures+=("signed:$3")
  elif [ "$signed" != "$actual" ]; then
    echo "handoff: $2 differs from the $3 that $1 checked (sha256 $actual, signed ${signed})"
    failures+=("signed:$3")
  fi
}
check_signed $signoff_root/edt_sector/report.json $sector_build/final.odb build/edt_sector/final.odb
check_signed $signoff_root/edt_sector/report.json $sector_build/final.gds build/edt_sector/final.gds
check_signed $signoff_root/edt_top/report.json $top_build/final.odb build/edt_top/final.odb
check_signed $signoff_root/edt_top/report.json $top_build/final.gds build/edt_top/final.gds
for file in edt_sector.lef edt_sector_slow.lib edt_sector_typ.lib edt_sector_fast.lib; do
  check_signed $signoff_root/edt_top/report.json $sector_build/views/$file build/edt_sector/views/$file
done
for level in edt_sector edt_top; do
  for mode in $modes; do
    check_signed $signoff_root/$level/report.json $HANDOFF_CONSTRAINTS/$level.$mode.sdc constraints/$level.$mode.sdc
  done
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    $signoff_root/$level/report.json)
  echo "handoff: $level sign-off verdict $verdict"
done

# LAYOUT, NETLIST AND PARASITICS
# The netlist and the SPEF files are sign-off's own, exported and extracted from the signed-off database.
for level in edt_sector edt_top; do
  cp ${builds[$level]}/final.gds $out/$level/$level.gds
  cp $signoff_root/$level/layout/final.v $out/$level/$level.v
  for corner in $corners; do
    cp $signoff_root/$level/parasitics/${corner_names[$corner]}.spef $out/$level/${level}_$corner.spef
  done
done
# The partition views hold at the clock transition budget beside them, which the top's final stage checks at
# every partition clock pin.
cp $sector_build/views/edt_sector.lef $sector_build/views/edt_sector_{slow,typ,fast}.lib \
  $sector_build/views/edt_sector_transition_{slow,typ,fast}.txt $out/edt_sector/

# TOP VIEWS
# One corner a session, from the top's final database with sign-off's SPEF of that corner.
export HANDOFF_SECTOR_VIEWS=$out/edt_sector
for corner in $corners; do
  run_session top_views_$corner env HANDOFF_CORNER=$corner HANDOFF_TOP_ODB=$top_build/final.odb \
    HANDOFF_SIGNOFF=$signoff_root/edt_top HANDOFF_DIR=$out/edt_top \
    openroad -exit -no_init -threads 1 scripts/top_views.tcl
done

# STANDALONE SDC
# One file a level, mode and corner, because at_mean_arrival picks its reference register at each corner anew.
# The mission sessions also report the clock arrival.
for level in edt_sector edt_top; do
  for mode in $modes; do
    for corner in $corners; do
      clocks=()
      if [ $mode = func ]; then
        clocks=(HANDOFF_CLOCKS=$out/$level/$level.clocks.$corner.txt)
      fi
      run_session write_sdc_${level}_${mode}_$corner env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
        HANDOFF_CORNER=$corner HANDOFF_SIGNOFF=$signoff_root/$level HANDOFF_SDC=$out/$level/$level.$mode.$corner.sdc \
        "${clocks[@]}" openroad -exit -no_init -threads 1 scripts/write_sdc.tcl
    done
  done
done
wait
for corner in $corners; do
  session_result top_views_$corner
done
for level in edt_sector edt_top; do
  for mode in $modes; do
    for corner in $corners; do
      session_result write_sdc_${level}_${mode}_$corner
    done
  done
done

# SDC AGAINST SIGN-OFF AND HOLD REPORTS
# A fresh OpenSTA session reads only the hand-off netlist, SPEF, Liberty and SDC.
for level in edt_sector edt_top; do
  for mode in $modes; do
    for corner in $corners; do
      run_session sdc_check_${level}_${mode}_$corner env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
        HANDOFF_CORNER=$corner HANDOFF_DIR=$out/$level HANDOFF_SIGNOFF=$signoff_root/$level \
        HANDOFF_SDC=$out/$level/$level.$mode.$corner.sdc HANDOFF_REPORT=$out/$level/$level.$mode.$corner.hold.rpt \
        sta -no_init -no_splash -threads 1 -exit scripts/sdc_check.tcl
    done
  done
done

# TOP VIEWS AGAINST FLAT TIMING
for corner in $corners; do
  for side in view hier; do
    run_session view_check_${side}_$corner env VIEW_SIDE=$side HANDOFF_CORNER=$corner HANDOFF_DIR=$out/edt_top \
      VIEW_SDC=$out/edt_top/edt_top.func.$corner.sdc VIEW_OUT=$work/view_check \
      sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl
  done
done
wait
for corner in $corners; do
  run_session view_check_flat_$corner env VIEW_SIDE=flat HANDOFF_CORNER=$corner HANDOFF_DIR=$out/edt_top \
    VIEW_SDC=$out/edt_top/edt_top.func.$corner.sdc VIEW_OUT=$work/view_check \
    sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl
done
wait

for level in edt_sector edt_top; do
  for mode in $modes; do
    for corner in $corners; do
      session_result sdc_check_${level}_${mode}_$corner
    done
  done
  grep -h '^sdc ' $logs/sdc_check_${level}_*.log > $out/$level/sdc_check.txt
done
for corner in $corners; do
  session_result view_check_view_$corner
  session_result view_check_hier_$corner
  session_result view_check_flat_$corner
  if [ -f $work/view_check/agreement_$corner.txt ]; then
    { echo "corner $corner"; cat $work/view_check/agreement_$corner.txt; echo; } >> $out/edt_top/view_check.txt
  fi
done

# MANIFEST
# Every file of a level's folder with its size in bytes and its SHA-256, written last.
for level in edt_sector edt_top; do
  ( cd $out/$level && for file in $(ls | grep -v '^MANIFEST$'); do
      printf '%s  %12d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done ) > $out/$level/MANIFEST
  echo "handoff: $out/$level: $(wc -l < $out/$level/MANIFEST) files"
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "handoff FAIL: ${failures[*]}"
  exit 1
fi
echo "handoff PASS"
