#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${PSE_FLAT_OUT:-$root/build/flat_timing}
threads=${PSE_FLAT_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Parasitics of a routed database that has no sign-off run yet, for a stand-in run. ASAP7 has one extraction
# rule set, so the one SPEF serves both corners.
if [ "${1:-}" = extract ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 extract ROUTED.odb FOLDER" >&2
    exit 2
  fi
  if [ ! -f "$2" ]; then
    echo "flat timing: ERROR: missing routed database $2" >&2
    exit 2
  fi
  mkdir -p "$3"
  cat > "$3/extract.tcl" <<'EOF'
read_db $::env(PSE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(PSE_EXTRACT_FOLDER)/parasitics.spef
EOF
  PSE_EXTRACT_DB=$(realpath "$2") PSE_EXTRACT_FOLDER=$(realpath "$3") \
    openroad -exit -no_init -no_splash -threads "$threads" "$3/extract.tcl" > "$3/extract.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$3/parasitics.spef" ]; then
    tail -n 20 "$3/extract.log" >&2
    echo "flat timing: ERROR: extraction of $2 failed" >&2
    exit 2
  fi
  echo "flat timing: $3/parasitics.spef"
  exit 0
fi

# one sta session for each mode and corner
mkdir -p "$out"
status=0
for mode in func shift; do
  for corner in slow fast; do
    session=${mode}_$corner
    rm -rf "${out:?}/$session"
    mkdir -p "$out/$session"
    PSE_FLAT_OUT=$out PSE_FLAT_MODE=$mode PSE_FLAT_CORNER=$corner \
      sta -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" > "$out/$session/session.log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
      status=1
    fi
    if ! grep -E "^flat timing $session: (PASS|FAIL|ERROR)" "$out/$session/session.log"; then
      tail -n 5 "$out/$session/session.log"
      echo "flat timing $session: ERROR: the session ended without a verdict (exit status $code)"
      status=1
    fi
  done
done

# merged result and summary table
python3 - "$out" <<'EOF'
import csv
import os
import sys

out = sys.argv[1]
sessions = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
rows = []
missing = []
for mode, corner in sessions:
    path = os.path.join(out, f"{mode}_{corner}", "results.csv")
    if not os.path.exists(path):
        missing.append(f"{mode} {corner}")
        continue
    with open(path, newline="") as handle:
        rows.extend(csv.DictReader(handle))

fields = ["mode", "corner", "group", "item", "check", "slack_ps", "tns_ps", "violations", "startpoint", "endpoint", "repeaters", "repeater_depth"]
with open(os.path.join(out, "results.csv"), "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields)
    writer.writeheader()
    writer.writerows(rows)

def find(mode, corner, group, item, check):
    for row in rows:
        if (row["mode"], row["corner"], row["group"], row["item"], row["check"]) == (mode, corner, group, item, check):
            return row
    return None

def value(row, key="slack_ps"):
    if row is None:
        return "not run"
    return row[key] if row[key] != "" else "no path"

lines = ["Flat timing", ""]
header = f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'setup viol':>10} {'hold WNS':>10} {'hold TNS':>12} {'hold viol':>10}"
lines += [header, "-" * len(header)]
for mode, corner in sessions:
    setup = find(mode, corner, "total", "design", "setup")
    hold = find(mode, corner, "total", "design", "hold")
    lines.append(f"{mode:6} {corner:6} {value(setup):>10} {value(setup, 'tns_ps'):>12} {value(setup, 'violations'):>10}"
                 f" {value(hold):>10} {value(hold, 'tns_ps'):>12} {value(hold, 'violations'):>10}")
for session in missing:
    lines.append(f"{session}: did not complete")

def table(group, title, modes):
    items = []
    for row in rows:
        if row["group"] == group and row["item"] not in items:
            items.append(row["item"])
    columns = [(mode, corner, check) for mode in modes for corner in ("slow", "fast") for check in ("setup", "hold")]
    width = max([len(item) for item in items] + [len(title)])
    lines.extend(["", f"{title:{width}} " + " ".join(f"{m[:5] + ' ' + c[:4] + ' ' + k:>17}" for m, c, k in columns)])
    lines.append("-" * len(lines[-1]))
    if group == "stage":
        lines[-2] += f" {'repeaters':>10}"
        lines[-1] += "-" * 11
    for item in items:
        line = f"{item:{width}} " + " ".join(f"{value(find(m, c, group, item, k)):>17}" for m, c, k in columns)
        if group == "stage":
            row = find("func", "slow", group, item, "setup")
            count = f"{row['repeaters']}/{row['repeater_depth']}" if row and row["repeaters"] != "" else "none"
            line += f" {count:>10}"
        lines.append(line)

table("boundary", "worst slack (ps) by level", ("func", "shift"))
table("stage", "bus stage slack (ps)", ("func",))
with open(os.path.join(out, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
EOF
if [ $? -ne 0 ]; then
  echo "flat timing: ERROR: the summary could not be written"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "flat timing: FAIL"
else
  echo "flat timing: PASS"
fi
exit $status
