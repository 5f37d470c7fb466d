#!/bin/bash
# scripts/reset_xcheck.sh LEVEL [RTL_DIR]
set -u -o pipefail

level=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
work=$root/build/own_checks/reset_$level

fail() {
  echo "reset_xcheck $level: FAIL, $*"
  exit 1
}

case $level in
  top|tile|condition) ;;
  *) level=${level:-?}; fail "the level must be top, tile or condition" ;;
esac
bench=$root/scripts/reset_xcheck_$level.sv
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$bench" ] || fail "no bench $bench"
[ -s "$rtl/pse_pkg.sv" ] || fail "no package $rtl/pse_pkg.sv"
mkdir -p "$work"

# the bench follows the package, so its time scale holds for the rest of the RTL, which has none
sources=("$rtl/pse_pkg.sv" "$bench")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = pse_pkg.sv ] || sources+=("$file")
done
sources+=("$root"/macros/*.sv "$root/tb/cells/ICGx2_ASAP7_75t_L.sv")

iverilog -g2012 -s reset_xcheck_$level -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog could not compile the RTL"
if grep -q "sorry" "$work/compile.log"; then
  fail "iverilog does not support a construct of the RTL (the lines above)"
fi

timeout 1800 vvp -n "$work/sim.vvp" | tee "$work/sim.log"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the simulation stopped or timed out"
grep -q "^reset_xcheck: PASS" "$work/sim.log" \
  || fail "$(grep -c 'unknown from\|in reset from' "$work/sim.log") control outputs unknown after reset or open in reset"
echo "reset_xcheck $level: PASS"
