#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ] || [ $# -gt 6 ]; then
  echo "usage: $0 LEVEL GDS TOP_CELL OUT_DIR [ODB [PARTITION_ODB]]" >&2
  exit 2
fi
level=$1
gds=$2
top_cell=$3
out_dir=$4
odb=${5:-}
partition_odb=${6:-}
# KLayout takes a relative report path from the GDS's own folder, so every path it gets is absolute.
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out_dir/antenna_strict.drc
report=$out_dir/antenna_$level.lyrdb
log=$out_dir/antenna_$level.log
timeout_minutes=${ANTENNA_TIMEOUT_MINUTES:-150}

fail() {
  echo "ANTENNA $level FAIL: $1"
  exit 1
}

for file in "$gds" "$deck_dir/antenna.drc" scripts/antenna_report.py scripts/antenna_nets.tcl $odb $partition_odb; do
  [ -f "$file" ] || fail "missing $file"
done
command -v klayout > /dev/null || fail "klayout is not installed"

# STRICT DECK
# The kit's deck takes a net as protected when any diffusion joins it, even through a higher metal that is
# etched last. The derived deck sets the diode flag to 0 and counts each layer's area only while no diffusion
# is joined up to that layer, so every net is held to the ratio of 200.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"

# A kit release that moves these lines would leave the deck as lenient as the original, so each edit must
# be found exactly once.
for edited in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" \
  "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$edited" "$deck")
  [ "$count" -eq 1 ] || fail "the strict deck has $count lines with $edited, not 1"
done

# DECK RUN
rm -f "$report"
echo "antenna $level: $gds ($top_cell), report $report"
start=$(date +%s)
timeout "${timeout_minutes}m" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads=1 -rd run_mode=deep > "$log" 2>&1
status=$?
echo "antenna $level: deck took $(( ($(date +%s) - start) / 60 )) minutes, exit status $status"
if [ $status -eq 124 ]; then
  fail "the deck ran past $timeout_minutes minutes, see $log"
elif [ $status -ne 0 ]; then
  tail -n 5 "$log"
  fail "the deck stopped with status $status, see $log"
fi
grep -q 'Executing rule Ant.i' "$log" || fail "the deck did not reach its last rule, see $log"
[ -s "$report" ] || fail "no report at $report"

# REPORT
# Nets at a ratio of 200 or more are named from the level's database, and at the top from the partition's
# database where their gates lie in a partition.
table=$out_dir/antenna_$level.txt
rm -f "$table"
"${PYTHON_EXE:-python3}" scripts/antenna_report.py "$level" "$report" "$table"
status=$?
[ -f "$table" ] || fail "the report reader stopped with status $status and wrote no table"
if [ -n "$odb" ] && grep -q '^net ' "$table"; then
  ANTENNA_LEVEL=$level ANTENNA_TABLE=$table ANTENNA_ODB=$odb ANTENNA_PARTITION_ODB=$partition_odb \
    openroad -exit -no_init -threads 1 scripts/antenna_nets.tcl > "$out_dir/antenna_${level}_nets.log" 2>&1 || \
    fail "the nets could not be named, see $out_dir/antenna_${level}_nets.log"
  grep '^antenna ' "$out_dir/antenna_${level}_nets.log"
fi
exit $status
