#!/usr/bin/env bash
# Register-paired eqcheck of two top netlists, which lists the registers whose next state differs:
#   tools/equiv/diff.sh GOLDEN.v CANDIDATE.v WORK_DIR
# The cluster is compared at its pins, from the box of the top's RTL. Exit 1 (a difference) is the
# expected outcome and exit 0 an error, because the report is then a patch's input.
set -euo pipefail

golden=${1:?golden netlist}
candidate=${2:?candidate netlist}
work_dir=${3:?work folder}
budget=${EQUIV_BUDGET_S:-900}
threads=${THREADS:-2}
here=$(dirname "$0")

for input in "$golden" "$candidate"; do
  if [ ! -e "$input" ]; then
    echo "equiv-diff: missing $input" >&2
    exit 2
  fi
done

work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# box of the cluster, from the top's RTL
mapfile -t sources < <(tclsh scripts/design_files.tcl gjk_top rtl)
gatesyn ref --top gjk_top "${lib_words[@]}" --blackbox gjk_cluster --remove-port scan_out \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
tclsh "$here/drop_ports.tcl" "$golden" "$work/in/golden.v" scan_out
tclsh "$here/drop_ports.tcl" "$candidate" "$work/in/candidate.v" scan_out

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  "$here/job.diff.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'points that differ|Verdict' run.log || true
echo "equiv-diff: exit $status (report in $work/report.json)"
if [ "$status" -ne 1 ]; then
  exit 2
fi
