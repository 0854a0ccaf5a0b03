#!/usr/bin/env bash
# eqcheck of a level's netlist against its RTL: tools/equiv/run.sh LEVEL NETLIST WORK_DIR [STAGES_DIR]
# DESIGN names another design file of the level (designs/DESIGN.json) to take the RTL from.
set -euo pipefail

level=${1:?level}
netlist=${2:?netlist}
work_dir=${3:?work folder}
stages=${4:-build/$level/synth/stages}
budget=${EQUIV_BUDGET_S:-1500}
threads=${THREADS:-2}
here=$(dirname "$0")

case $level in
  gjk_cluster) template=$here/job.cluster.yaml; boxes=() ;;
  gjk_top) template=$here/job.top.yaml; boxes=(--blackbox gjk_cluster) ;;
  *) echo "equiv: unknown level $level" >&2; exit 2 ;;
esac
for input in "$netlist" "$stages" scripts/design_files.tcl; do
  if [ ! -e "$input" ]; then
    echo "equiv: missing $input" >&2
    exit 2
  fi
done

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with every input one folder below.
work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work/in"

# libraries of every cell that layout may use, the SRAMs last
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib")

# reference: the RTL without the scan outputs, which only layout drives
design=${DESIGN:-$level}
mapfile -t sources < <(tclsh scripts/design_files.tcl "$design" rtl)
mapfile -t include_dirs < <(tclsh scripts/design_files.tcl "$design" inc)
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
include_words=()
for dir in "${include_dirs[@]}"; do
  [ -n "$dir" ] && include_words+=(-I "$dir")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" "${include_words[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# netlist: a copy without the scan outputs, and the synthesis stages as hints
tclsh "$here/drop_ports.tcl" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# An x in the RTL may take any value only where the findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" \
  -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

# Only exit 0 is a proof; 1 is a difference and 2 no answer.
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equiv: $level exit $status (report in $work/report.json)"
exit $status
