#!/usr/bin/env bash
# Hand-off views of a routed level
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
corners="SS TT FF"

usage="usage: scripts/handoff.sh tcr_lane|tcr_top --work ORFS_WORK_DIR [--lane-views DIR] [--out DIR] [--threads N]
       scripts/handoff.sh manifest [--out DIR] LEVEL..."

fail() {
  echo "handoff: $*" >&2
  echo "handoff: FAIL" >&2
  exit 1
}

need() {
  [ -s "$1" ] || fail "missing $2: $1"
}

# Read the arguments
[ $# -gt 0 ] || fail "$usage"
level=$1
shift
work=""
lane_views=""
out=$root/build/handoff
threads=2
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work|--lane-views|--out|--threads)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --work) work=$2 ;;
        --lane-views) lane_views=$2 ;;
        --out) out=$2 ;;
        --threads) threads=$2 ;;
      esac
      shift 2 ;;
    -*) fail "unknown argument $1" ;;
    *) levels+=("$1"); shift ;;
  esac
done

# Name the commit
commit=$(git rev-parse HEAD) || fail "no git commit in $root"
if [ -n "$(git --no-optional-locks status --porcelain)" ]; then
  commit=$commit-dirty
fi

# Write the set's manifest
# Each level has written its own rows, and the kit's set-up script joins
# them here.
if [ "$level" = manifest ]; then
  [ ${#levels[@]} -gt 0 ] || fail "$usage"
  for each in "${levels[@]}"; do
    need "$out/$each/MANIFEST.tsv" "$each hand-off manifest"
  done
  need flow/platform/setup_platform.sh "kit set-up script"
  cp flow/platform/setup_platform.sh "$out/setup_platform.sh"
  {
    printf 'file\tbytes\tcommit\tcommand\tnote\n'
    printf 'setup_platform.sh\t%s\t%s\t%s\t%s\n' "$(stat -c %s "$out/setup_platform.sh")" "$commit" \
      "cp flow/platform/setup_platform.sh" \
      "run it before any view is read: it copies the ASAP7 platform without the withdrawn fakeram_256x128"
    for each in "${levels[@]}"; do
      tail -n +2 "$out/$each/MANIFEST.tsv"
    done
  } > "$out/MANIFEST.tsv"
  echo "handoff: wrote $out/MANIFEST.tsv ($(( $(wc -l < "$out/MANIFEST.tsv") - 1 )) files)"
  exit 0
fi

case "$level" in
  tcr_lane|tcr_top) ;;
  *) fail "$usage" ;;
esac
[ ${#levels[@]} = 0 ] || fail "unknown argument ${levels[0]}"
[ -n "$work" ] || fail "no --work folder for $level"
[ "$level" = tcr_lane ] || [ -n "$lane_views" ] || fail "no --lane-views folder for $level"
start=$SECONDS

# Check the inputs
results=$work/results/asap7/$level/base
need "$results/6_final.odb" "routed database"
need "$results/6_final.gds" "GDS"
need "$results/6_final.v" "netlist"
need "$results/6_final.spef" "final extraction"
for mode in func shift; do
  need "flow/$level/$mode.sdc" "$mode constraints"
done
if [ -n "$lane_views" ]; then
  need "$lane_views/tcr_lane.lef" "partition abstract"
  need "$lane_views/tcr_lane.gds" "partition GDS"
  for corner in $corners; do
    need "$lane_views/tcr_lane_$corner.lib" "partition $corner Liberty"
  done
fi
tail -n 5 "$results/6_final.v" | grep -q '^endmodule' || fail "$results/6_final.v does not end with endmodule"
head -n 1 "$results/6_final.spef" | grep -q '^\*SPEF' || fail "$results/6_final.spef has no SPEF header"
echo "handoff: $level from $results"

# Start an empty set
# The level's files gather in a scratch folder that replaces the old set
# only once every step has passed.
work_home=$out/work/$level
stage=$out/$level.partial
rm -rf "$stage" "$work_home"
mkdir -p "$stage" "$work_home"
manifest=$stage/MANIFEST.tsv
printf 'file\tbytes\tcommit\tcommand\tnote\n' > "$manifest"

add() {
  printf '%s\t%s\t%s\t%s\t%s\n' "$level/$1" "$(stat -c %s "$stage/$1")" "$commit" "$2" "${3:-}" >> "$manifest"
}

orfs=(make -C "$flow_home" --no-print-directory DESIGN_CONFIG="$root/flow/$level/config.mk"
  WORK_HOME="$work_home" RESULTS_DIR="$results" NUM_CORES="$threads")
if [ -n "$lane_views" ]; then
  orfs+=(LANE_VIEWS="$lane_views")
fi

config_value() {
  "${orfs[@]}" "print-$1" | sed -n "s/^$1: //p"
}

# Run one OpenROAD session of the flow's set-up
session() {
  local stem=$1
  shift
  local log=$work_home/$stem.log
  if ! "${orfs[@]}" run RUN_LOG_NAME_STEM="$stem" "$@" > "$log" 2>&1; then
    grep -v 'WARNING\|^Warning' "$log" | tail -n 12 | sed 's/^/  /' >&2
    fail "$stem failed, log in $log"
  fi
  grep -E '^(handoff_sdc|write_views):' "$log" | sed 's/^/  /' || true
}

# List the Liberty of each corner
# The level's config names each partition's SS view, and the other
# corners take the view of the same name at their own corner.
declare -A extra_libs
platform_dir=$(config_value PLATFORM_DIR)
need "$platform_dir/config.mk" "platform copy (make platform)"
config_libs=$(config_value ADDITIONAL_LIBS)
for corner in $corners; do
  extra_libs[$corner]=$(echo "$config_libs" | sed "s/_SS\.lib\b/_$corner.lib/g")
  for lib in ${extra_libs[$corner]}; do
    need "$lib" "$corner Liberty"
  done
done
standard_libs=$(config_value WC_NLDM_LIB_FILES)
[ -n "$standard_libs" ] || fail "no SS standard cell Liberty in the flow's set-up"

# Write the constraints
# Sign-off conditions give the hand-off SDC of each mode. The timing
# model's SDC is the functional one as write_views.tcl reads it.
corner_libs=(HANDOFF_LIBS_SS="${extra_libs[SS]}" HANDOFF_LIBS_TT="${extra_libs[TT]}" HANDOFF_LIBS_FF="${extra_libs[FF]}")
for mode in func shift; do
  echo "handoff: $level $mode constraints"
  session handoff_sdc_$mode RUN_SCRIPT="$root/flow/common/handoff_sdc.tcl" "${corner_libs[@]}" \
    HANDOFF_SDC="$root/flow/$level/$mode.sdc" HANDOFF_SDC_KIND=signoff HANDOFF_SDC_OUT="$stage/${level}_$mode.sdc"
  add "${level}_$mode.sdc" "openroad flow/common/handoff_sdc.tcl (flow/$level/$mode.sdc, sign-off conditions, write_sdc)" \
    "stand-alone; read back alone in OpenSTA on ${level}.v without a warning"
done
echo "handoff: $level timing model constraints"
session handoff_sdc_model RUN_SCRIPT="$root/flow/common/handoff_sdc.tcl" "${corner_libs[@]}" \
  HANDOFF_SDC="$root/flow/$level/func.sdc" HANDOFF_SDC_KIND=model HANDOFF_SDC_OUT="$stage/${level}_timing_model.sdc"
add "${level}_timing_model.sdc" "openroad flow/common/handoff_sdc.tcl (flow/$level/func.sdc, scan controls free, no set_driving_cell)" \
  "the constraints that the Liberty views were written from"

# Read each hand-off SDC back alone
# A fresh OpenSTA session with the netlist and the SS Liberty only, so that
# nothing of the flow or the sign-off helper is loaded.
for mode in func shift; do
  log=$work_home/handoff_sdc_check_$mode.log
  if ! HANDOFF_DESIGN=$level HANDOFF_NETLIST=$results/6_final.v HANDOFF_SDC=$stage/${level}_$mode.sdc \
      HANDOFF_LIBS="$standard_libs ${extra_libs[SS]}" \
      sta -no_init -no_splash -threads "$threads" -exit flow/common/handoff_sdc_check.tcl > "$log" 2>&1; then
    grep -v 'STA-1212' "$log" | tail -n 12 | sed 's/^/  /' >&2
    fail "${level}_$mode.sdc does not read back, log in $log"
  fi
  warnings=$(sed -n '/^handoff_sdc_check: reading/,$p' "$log" | grep -ci 'warning\|error' || true)
  if [ "$warnings" != 0 ]; then
    sed -n '/^handoff_sdc_check: reading/,$p' "$log" | grep -i 'warning\|error' | head -n 10 | sed 's/^/  /' >&2
    fail "${level}_$mode.sdc reads back with $warnings warnings, log in $log"
  fi
  grep '^handoff_sdc_check: read ' "$log" | sed 's/^/  /'
done

# Write the timing models and the abstract
output_check=$(config_value VIEW_OUTPUT_CHECK)
# write_views.tcl writes each corner in a session of its own, with the
# partition's Liberty of that corner loaded as its cells.
for corner in $corners; do
  echo "handoff: $level $corner Liberty"
  session handoff_views_$corner RUN_SCRIPT="$root/flow/common/write_views.tcl" VIEW_CORNER=$corner \
    VIEWS_DIR="$stage" LEVEL_SDC="$stage/${level}_timing_model.sdc" ADDITIONAL_LIBS="${extra_libs[$corner]}"
  need "$stage/${level}_$corner.lib" "$corner Liberty"
  grep -q "^ *cell (\"\?$level\"\?)" "$stage/${level}_$corner.lib" || fail "${level}_$corner.lib has no cell $level"
  add "${level}_$corner.lib" "openroad flow/common/write_views.tcl (VIEW_CORNER=$corner, LEVEL_SDC=${level}_timing_model.sdc)" \
    "$(echo "${extra_libs[$corner]}" | tr ' ' '\n' | sed -n 's|.*/||p' | paste -sd ' ' | sed 's/^/cells from /')"
  add "${level}_$corner.latency.txt" "openroad flow/common/write_views.tcl (VIEW_CORNER=$corner)" "clock insertion delay"
  if [ -n "$output_check" ]; then
    need "$stage/${level}_$corner.outputs.txt" "$corner output check"
    add "${level}_$corner.outputs.txt" "openroad flow/common/write_views.tcl (VIEW_CORNER=$corner, VIEW_OUTPUT_CHECK=1)" \
      "each output's late and early clock-to-output against the top's hold derate"
  fi
done
need "$stage/$level.lef" "abstract"
grep -q "^MACRO $level\$" "$stage/$level.lef" || fail "$level.lef has no MACRO $level"
add "$level.lef" "openroad flow/common/write_views.tcl (VIEW_CORNER=TT, write_abstract_lef -bloat_occupied_layers)"

# Copy the netlist and the final extraction
# The platform ships one set of extraction rules, so the final report's
# single extraction stands for every corner.
cp "$results/6_final.v" "$stage/$level.v"
add "$level.v" "cp $results/6_final.v" "ORFS final report, physical-only cells removed"
rules=$(config_value RCX_RULES)
need "$rules" "extraction rules"
models=$(grep -c '^DensityModel' "$rules" || true)
[ "$models" = 1 ] || fail "$rules holds $models extraction corners, so each corner needs its own extraction"
for corner in $corners; do
  cp "$results/6_final.spef" "$stage/${level}_$corner.spef"
  add "${level}_$corner.spef" "cp $results/6_final.spef" \
    "one extraction for every corner: the platform has one rules set ($(basename "$rules"))"
done

# Copy the GDS and check the partitions in it
cp "$results/6_final.gds" "$stage/$level.gds"
partition_gds=()
if [ -n "$lane_views" ]; then
  partition_gds=("$lane_views/tcr_lane.gds")
fi
echo "handoff: $level GDS"
"$python" scripts/handoff_gds.py "$level" "$stage/$level.gds" "${partition_gds[@]}" | sed 's/^/  /'
gds_note="ORFS finish; fakeram_256x64 is an empty cell, as the kit has no layout for it"
if [ -n "$lane_views" ]; then
  gds_note="$gds_note; tcr_lane merged from $lane_views/tcr_lane.gds and checked by scripts/handoff_gds.py"
fi
add "$level.gds" "cp $results/6_final.gds" "$gds_note"

# Replace the old set
rm -rf "${out:?}/$level"
mv "$stage" "$out/$level"
echo "handoff: $level done in $(( SECONDS - start )) s, $(( $(wc -l < "$out/$level/MANIFEST.tsv") - 1 )) files in $out/$level"
