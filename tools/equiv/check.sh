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

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: $control_rule
constants: {scan_en: 0}
hints: [$hint_list]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
budget_rss_gb: 8
JOB

# Only exit 0 is a proof. A time-out, no answer or a refused input fails.
cd "$work"
status=0
start=$SECONDS
timeout $((wall + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict\|Found difference\|diagnosis" eqcheck.out || true
echo "equivalence: $top exit $status after $((SECONDS - start)) s"
exit $status
