#!/bin/bash
# tests/cases/m7_tracks_bad_input.sh [ROUTED_DB [PLACED_DB [WORK_DIR]]]
# The M7 track count (make m7-tracks), run once on the routed top and then on three inputs that it must refuse: a
# database that does not exist, the placed top before routing, and a copy of the routed top whose fetch nets were
# renamed. It needs the top's databases, so it runs outside CI.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
routed=${1:-$root/build/top/stages/6_final.odb}
placed=${2:-$root/build/top/stages/3_detail.odb}
work=${3:-$root/build/tests/m7_tracks}

fail() {
  echo "m7_tracks_bad_input: FAIL, $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on PATH"
for database in "$routed" "$placed"; do
  [ -r "$database" ] || fail "cannot read $database"
done
mkdir -p "$work"

# runs the target; $1 is pass or fail, $2 the case, $3 the database, $4 the message expected on a failure
run_case() {
  local expect=$1 name=$2 database=$3 message=${4:-}
  local log="$work/$name.log"
  timeout 600 make --no-print-directory -C "$root" m7-tracks M7_TRACKS_DB="$database" M7_TRACKS_OUT="$work/$name" \
    > "$log" 2>&1
  local status=$?
  [ $status -ne 124 ] || fail "case $name timed out"
  local last
  last=$(grep "^m7_tracks: " "$log" | tail -1)
  [ -n "$last" ] || fail "case $name printed no verdict (crash, see $log)"
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [ "${last#m7_tracks: PASS}" != "$last" ] || fail "case $name did not pass: $last"
  else
    [ $status -ne 0 ] || fail "case $name passed a bad input: $last"
    grep -q -- "$message" "$log" || fail "case $name failed for another reason: $last"
  fi
  echo "m7_tracks_bad_input: $name: ${last:0:160}"
}

run_case pass routed "$routed"
run_case fail missing "$work/missing.odb" "FAIL, cannot read"
run_case fail placed "$placed" "has no M7 wire over u_tile1"

# fetch nets renamed
cat > "$work/rename.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
foreach net [[ord::get_db_block] getNets] {
  if {[string match fch_* [$net getName]]} {
    $net rename "renamed_[$net getName]"
  }
}
write_db $::env(TARGET_DB)
EOF
SOURCE_DB=$routed TARGET_DB=$work/renamed.odb timeout 600 openroad -exit -no_init -no_splash -threads 1 \
  "$work/rename.tcl" > "$work/rename.log" 2>&1 || fail "could not write $work/renamed.odb, see $work/rename.log"
run_case fail renamed "$work/renamed.odb" "bus 'fetch': no net matches"

echo "m7_tracks_bad_input: PASS"
