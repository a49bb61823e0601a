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
failures=()

stop() {
  echo "handoff FAIL: $*"
  exit 1
}

# FOLDERS
# A top changed by an ECO has a folder and a sign-off run of its own. With HANDOFF_PARTITION=reuse the run reads
# the partition's folder that an earlier run made in the same place, and leaves it as it is. Files are named
# after the design in every folder.
top=${HANDOFF_TOP_FOLDER:-edt_top}
top_signoff=${HANDOFF_TOP_SIGNOFF:-$signoff_root/$top}
top_signed=${HANDOFF_TOP_SIGNED:-build/edt_top}      # the top's build folder as its sign-off report names it
partition=${HANDOFF_PARTITION:-make}
work=${HANDOFF_WORK:-$out/work}
logs=${HANDOFF_LOGS:-$out/logs}
case $partition in
  make) folders="edt_sector $top" ;;
  reuse) folders=$top ;;
  *) stop "HANDOFF_PARTITION is $partition, not make or reuse" ;;
esac
[ "$top" != edt_sector ] || stop "the top's folder cannot be edt_sector"
declare -A designs=([edt_sector]=edt_sector [$top]=edt_top)
declare -A builds=([edt_sector]=$sector_build [$top]=$top_build)
declare -A signoff_dirs=([edt_sector]=$signoff_root/edt_sector [$top]=$top_signoff)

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
  grep -e ' FAIL' -e ' PASS' -e '^sdc ' -e ': written' -e ': check arcs' -e ': port slacks' "$log" | grep -v '^Warning'
  if [ "$(cat "$log.status" 2>/dev/null)" != 0 ]; then
    grep -q ' FAIL' "$log" || tail -n 5 "$log"
    failures+=("$1")
  fi
}

# INPUTS
for folder in $folders; do
  signoff_dir=${signoff_dirs[$folder]}
  for file in ${builds[$folder]}/final.gds $signoff_dir/report.json $signoff_dir/layout/final.v \
      $signoff_dir/layout/final.odb; do
    [ -f "$file" ] || stop "missing $file (run make signoff)"
  done
  for corner in $corners; do
    file=$signoff_dir/parasitics/${corner_names[$corner]}.spef
    [ -f "$file" ] || stop "missing $file (run make signoff)"
  done
done
for file in $top_build/final.odb $sector_build/views/edt_sector.lef; do
  [ -f "$file" ] || stop "missing $file (run make signoff)"
done
for corner in $corners; do
  [ -f "$sector_build/views/edt_sector_$corner.lib" ] || stop "missing $sector_build/views/edt_sector_$corner.lib"
done

# REUSED PARTITION FOLDER
# It must still match its manifest and hold the views that the top's sign-off read.
if [ $partition = reuse ]; then
  partition_dir=$out/edt_sector
  [ -s $partition_dir/MANIFEST ] || stop "missing $partition_dir/MANIFEST (make the release's hand-off first)"
  changed=$(cd $partition_dir && awk '{ print $1 "  " $3 }' MANIFEST | sha256sum --quiet -c - 2>&1) || \
    stop "$partition_dir differs from its MANIFEST: $(echo "$changed" | head -n 1)"
  for file in edt_sector.lef edt_sector_slow.lib edt_sector_typ.lib edt_sector_fast.lib; do
    cmp -s $sector_build/views/$file $partition_dir/$file || \
      stop "$partition_dir/$file is not $sector_build/views/$file"
  done
fi

for folder in $folders; do
  rm -rf "$out/$folder"
done
rm -rf "$work" "$logs"
for folder in $folders; do
  mkdir -p "$out/$folder"
done
mkdir -p "$work" "$logs"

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
if [ $partition = make ]; then
  check_signed $signoff_root/edt_sector/report.json $sector_build/final.odb build/edt_sector/final.odb
  check_signed $signoff_root/edt_sector/report.json $sector_build/final.gds build/edt_sector/final.gds
fi
check_signed $top_signoff/report.json $top_build/final.odb $top_signed/final.odb
check_signed $top_signoff/report.json $top_build/final.gds $top_signed/final.gds
for file in edt_sector.lef edt_sector_slow.lib edt_sector_typ.lib edt_sector_fast.lib; do
  check_signed $top_signoff/report.json $sector_build/views/$file build/edt_sector/views/$file
done
for folder in $folders; do
  level=${designs[$folder]}
  for mode in $modes; do
    check_signed ${signoff_dirs[$folder]}/report.json $HANDOFF_CONSTRAINTS/$level.$mode.sdc \
      constraints/$level.$mode.sdc
  done
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    ${signoff_dirs[$folder]}/report.json)
  echo "handoff: $folder sign-off verdict $verdict"
done

# LAYOUT, NETLIST AND PARASITICS
# The netlist and the SPEF files are sign-off's own, exported and extracted from the signed-off database.
for folder in $folders; do
  level=${designs[$folder]}
  cp ${builds[$folder]}/final.gds $out/$folder/$level.gds
  cp ${signoff_dirs[$folder]}/layout/final.v $out/$folder/$level.v
  for corner in $corners; do
    cp ${signoff_dirs[$folder]}/parasitics/${corner_names[$corner]}.spef $out/$folder/${level}_$corner.spef
  done
done
# The partition views hold at the clock transition budget beside them, which the top's final stage checks at
# every partition clock pin.
if [ $partition = make ]; then
  cp $sector_build/views/edt_sector.lef $sector_build/views/edt_sector_{slow,typ,fast}.lib \
    $sector_build/views/edt_sector_transition_{slow,typ,fast}.txt $out/edt_sector/
fi

# TOP VIEWS
# One corner a session, from the top's final database with sign-off's SPEF of that corner.
export HANDOFF_SECTOR_VIEWS=$out/edt_sector
for corner in $corners; do
  run_session top_views_$corner env HANDOFF_CORNER=$corner HANDOFF_TOP_ODB=$top_build/final.odb \
    HANDOFF_SIGNOFF=$top_signoff HANDOFF_DIR=$out/$top \
    openroad -exit -no_init -threads 1 scripts/top_views.tcl
done

# STANDALONE SDC
# One file a level, mode and corner, because at_mean_arrival picks its reference register at each corner anew.
# The mission sessions also report the clock arrival.
for folder in $folders; do
  level=${designs[$folder]}
  for mode in $modes; do
    for corner in $corners; do
      clocks=()
      if [ $mode = func ]; then
        clocks=(HANDOFF_CLOCKS=$out/$folder/$level.clocks.$corner.txt)
      fi
      run_session write_sdc_${level}_${mode}_$corner env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
        HANDOFF_CORNER=$corner HANDOFF_SIGNOFF=${signoff_dirs[$folder]} \
        HANDOFF_SDC=$out/$folder/$level.$mode.$corner.sdc \
        "${clocks[@]}" openroad -exit -no_init -threads 1 scripts/write_sdc.tcl
    done
  done
done
wait
for corner in $corners; do
  session_result top_views_$corner
done
for folder in $folders; do
  level=${designs[$folder]}
  for mode in $modes; do
    for corner in $corners; do
      session_result write_sdc_${level}_${mode}_$corner
    done
  done
done

# SDC AGAINST SIGN-OFF AND HOLD REPORTS
# A fresh OpenSTA session reads only the hand-off netlist, SPEF, Liberty and SDC.
for folder in $folders; do
  level=${designs[$folder]}
  for mode in $modes; do
    for corner in $corners; do
      run_session sdc_check_${level}_${mode}_$corner env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
        HANDOFF_CORNER=$corner HANDOFF_DIR=$out/$folder HANDOFF_SIGNOFF=${signoff_dirs[$folder]} \
        HANDOFF_SDC=$out/$folder/$level.$mode.$corner.sdc \
        HANDOFF_REPORT=$out/$folder/$level.$mode.$corner.hold.rpt \
        sta -no_init -no_splash -threads 1 -exit scripts/sdc_check.tcl
    done
  done
done

# TOP VIEWS AGAINST FLAT TIMING
for corner in $corners; do
  for side in view hier; do
    run_session view_check_${side}_$corner env VIEW_SIDE=$side HANDOFF_CORNER=$corner HANDOFF_DIR=$out/$top \
      VIEW_SDC=$out/$top/edt_top.func.$corner.sdc VIEW_OUT=$work/view_check \
      sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl
  done
done
wait
for corner in $corners; do
  run_session view_check_flat_$corner env VIEW_SIDE=flat HANDOFF_CORNER=$corner HANDOFF_DIR=$out/$top \
    VIEW_SDC=$out/$top/edt_top.func.$corner.sdc VIEW_OUT=$work/view_check \
    sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl
done
wait

for folder in $folders; do
  level=${designs[$folder]}
  for mode in $modes; do
    for corner in $corners; do
      session_result sdc_check_${level}_${mode}_$corner
    done
  done
  grep -h '^sdc ' $logs/sdc_check_${level}_*.log > $out/$folder/sdc_check.txt
done
for corner in $corners; do
  session_result view_check_view_$corner
  session_result view_check_hier_$corner
  session_result view_check_flat_$corner
  if [ -f $work/view_check/agreement_$corner.txt ]; then
    { echo "corner $corner"; cat $work/view_check/agreement_$corner.txt; echo; } >> $out/$top/view_check.txt
  fi
done

# MANIFEST
# Every file of a level's folder with its size in bytes and its SHA-256, written last.
for folder in $folders; do
  ( cd $out/$folder && for file in $(ls | grep -v '^MANIFEST$'); do
      printf '%s  %12d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done ) > $out/$folder/MANIFEST
  echo "handoff: $out/$folder: $(wc -l < $out/$folder/MANIFEST) files"
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "handoff FAIL: ${failures[*]}"
  exit 1
fi
echo "handoff PASS"
