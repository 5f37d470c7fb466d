#!/bin/bash
# scripts/scan_shift_sim.sh LEVEL [DATABASE.odb | NETLIST.v]
set -u -o pipefail

level=${1:-}
source_file=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build
work=$build/own_checks/scan_$level
cells=$build/own_checks/cells/asap7_tt.v
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "scan_shift_sim $level: FAIL, $*"
  exit 1
}

case $level in
  tile) design=pse_tile; blocks="" ;;
  condition) design=pse_condition; blocks="" ;;
  top) design=pse_top; blocks="tile condition" ;;
  *) level=${level:-?}; fail "the level must be tile, condition or top" ;;
esac
for tool in openroad yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" "$(dirname "$cells")"
rm -f "$work"/*.v "$work/expect.txt" "$work/trace.log" "$work/sim.vvp" "$work/sim.log"

# netlist of a level, written from its placed database unless one is given
netlist_of() {
  local name=$1 input=$2 output=$3
  case $input in
    *.v) [ -s "$input" ] || fail "no netlist $input"; cp "$input" "$output" ;;
    *.odb)
      [ -s "$input" ] || fail "no database $input"
      cat > "$work/write_$name.tcl" <<EOF
read_db $input
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output
EOF
      openroad -exit -no_init -no_splash -threads 4 "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 \
        || fail "openroad could not write the netlist of $input (see $work/write_$name.log)"
      [ -s "$output" ] || fail "openroad wrote no netlist from $input" ;;
    *) fail "$input is neither a database (.odb) nor a netlist (.v)" ;;
  esac
}

netlist_of $level "${source_file:-$build/$level/stages/3_detail.odb}" "$work/$design.v"
netlists=("$work/$design.v")
chain_list=$build/$level/scan_chains.txt
[ -s "$chain_list" ] || fail "no chain list $chain_list"
chains=("--chains" "$design=$chain_list")
for block in $blocks; do
  block_design=$(case $block in tile) echo pse_tile ;; condition) echo pse_condition ;; esac)
  variable=PSE_${block^^}_DB
  netlist_of $block "${!variable:-$build/$block/stages/3_detail.odb}" "$work/$block_design.v"
  netlists+=("$work/$block_design.v")
  [ -s "$build/$block/scan_chains.txt" ] || fail "no chain list $build/$block/scan_chains.txt"
  chains+=("--chains" "$block_design=$build/$block/scan_chains.txt")
done

# cell models from the kit's Liberty (functions only, so every threshold voltage is covered)
if [ ! -s "$cells" ]; then
  commands=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
        [ -s "$lib" ] || fail "no Liberty file for $group $vt"
        commands+="read_liberty -ignore_miss_func $lib; "
      done
    done
  done
  yosys -q -p "$commands write_verilog -noattr $cells.new" > "$work/cells.log" 2>&1 \
    || fail "yosys could not write cell models (see $work/cells.log)"
  mv "$cells.new" "$cells"
fi

# chains traced in the netlist: length checked against the chain lists, inversions counted
python3 "$root/scripts/scan_chain_trace.py" --top $design "${netlists[@]/#/--netlist=}" "${chains[@]}" \
  --stubs "$work/stubs.v" --expect "$work/expect.txt" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
count=$(sed -n 's/^scan trace: \([0-9]*\) scan outputs$/\1/p' "$work/trace.log")
[ -n "$count" ] || fail "the scan outputs of $design could not be read"

# the clock gate has a latch, which read_liberty leaves out
defines=(-DSCAN_DUT=$design -DSCAN_CHAINS=$count)
[ $level = top ] && defines+=(-DSCAN_APB_CLOCK)
iverilog -g2012 "${defines[@]}" -s scan_shift_sim_tb -o "$work/sim.vvp" \
  "$root/scripts/scan_shift_sim_tb.sv" "$cells" "$root/tb/cells/ICGx2_ASAP7_75t_L.sv" "$root"/macros/*.sv \
  "$work/stubs.v" "${netlists[@]}" > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "iverilog could not compile the netlist"; }
timeout 3600 vvp -n "$work/sim.vvp" +expect="$work/expect.txt" | tee "$work/sim.log"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the simulation stopped or timed out"

if [ $trace_status -ne 0 ]; then
  faults=$(grep -c '^scan trace: chain [0-9]*:' "$work/trace.log")
  fail "$faults chains could not be traced or differ from the chain lists"
fi
if ! grep -q "^scan_shift_sim: PASS" "$work/sim.log"; then
  fail "$(grep -c ', [1-9][0-9]* mismatches' "$work/sim.log") chains shifted wrongly, see $work/sim.log"
fi
lengths=$(cut -d' ' -f2 "$work/expect.txt" | sort -n | sed -n '1p;$p' | paste -sd-)
echo "scan_shift_sim $level: PASS, $count chains of $lengths flops"
