#!/bin/bash
set -euo pipefail

top=${EQUIV_TOP:?}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-900}
scripts=$(realpath "$(dirname "$0")")

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs in in/
work=$(realpath -m "${EQUIV_WORK:?}")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, macros and hardened blocks kept as boxes
lib_args=()
lib_list=
for lib in ${EQUIV_LIBS:?}; do
  lib=$(realpath "$lib")
  lib_args+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done
box_args=()
for box in ${EQUIV_BOXES:-}; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  ${EQUIV_RTL:?} > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist of the database, and its copy without the scan outputs
database=$(realpath -e "${EQUIV_DB:?}")
EQUIV_DB=$database EQUIV_NETLIST="$work/$top.v" EQUIV_COMPARED="$work/in/net.v" \
  laypnr -exit -no_splash -threads "$threads" "$scripts/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
grep -h "^equivalence:" "$work/netlist.log"

# Synthesis stages guide the search. An ECO's netlist holds the release's
# logic beside its own, so it gets the stages of both syntheses.
hint_list=
index=0
for stages in ${EQUIV_STAGES:?}; do
  cp -rL "$stages" "$work/in/stages$index"
  hint_list+="${hint_list:+, }'in/stages$index'"
  index=$((index + 1))
done

# the stages name hardened blocks without defining them, so each gets the
# reference's box definitions, or the search cannot read it
if [ -n "${EQUIV_BOXES:-}" ]; then
  for stage in "$work"/in/stages*/*.v; do
    tail -n +2 "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# glitches and crossings go unchecked with several clocks
clock_list=
for clock in ${EQUIV_CLOCKS:?}; do
  clock_list+="${clock_list:+, }'$clock'"
done
control_rule=on
if [ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]; then
  control_rule=off
fi

# One proof of a candidate against a golden, in job files of its own name.
# Only exit 0 is a proof. A time-out, no answer or a refused input fails.
# $1 job name, $2 golden, $3 candidate, $4 coarse_cells
prove() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['$2', 'in/ref.v.boxes']
  - ['$3', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: $4
clock: [$clock_list]
control_rule: $control_rule
constants: {scan_en: 0}
hints: [$hint_list]
report_json: '$1.json'
log_file: '$1.log'
threads: $threads
budget_wall_s: $wall
budget_rss_gb: 8
JOB
  local status=0
  local start=$SECONDS
  (cd "$work" && timeout $((wall + 120)) eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
  grep -h "Verdict\|Found difference\|diagnosis" "$work/$1.out" || true
  echo "equivalence: $top $1 exit $status after $((SECONDS - start)) s"
  return $status
}

# An ECO's final netlist holds the release's logic beside the ECO's cones,
# and no relation to the patched RTL is found in one step. It is proved in
# two: its synthesis netlist against the RTL, then the final netlist against
# that synthesis netlist, whose scan outputs become wires as in the final copy.
if [ -z "${EQUIV_SYNTH:-}" ]; then
  prove job in/ref.v in/net.v true
  exit
fi
python3 - "$EQUIV_SYNTH" "$work/in/synth.v" "$top" <<'EDIT'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header.group(1), count=1)
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if ports == header.group(1) or count != 1:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EDIT
status=0
prove synthesis in/ref.v in/synth.v true || status=1
prove final in/synth.v in/net.v false || status=1
exit $status
