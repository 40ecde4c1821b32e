#!/usr/bin/env bash
# Route an ECO round: the touched nets with the kept nets held, or every net

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: eco_route.sh RESULTS_DIR LOG_DIR ORFS_MAKE_COMMAND..." >&2
  exit 2
fi
results=$1
logs=$2
shift 2
script_dir=$(cd "$(dirname "$0")" && pwd)
script=$script_dir/eco_route.tcl
held_script=$script_dir/eco_route_held.tcl
summary=$logs/6_0_eco_route.log

report() {
  echo "eco: $*" | tee -a "$summary"
}

# Start from the nets that repair touched
: >"$summary"
if [ ! -s "$results/6_0_eco.odb" ] || [ ! -f "$results/6_0_eco_nets.txt" ]; then
  report "6_0_eco.odb or 6_0_eco_nets.txt is missing in $results, run eco.tcl first"
  exit 1
fi

# Fallback: every net routed again from its guides
route_all() {
  local log=$logs/6_0_eco_route_all.log
  report "routing every net again, log $log"
  local start
  start=$(date +%s)
  if /usr/bin/time -a -o "$summary" \
    -f "eco: the route of every net took %e s, peak memory %M KB" \
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco_route_all; then
    report "every net routed clean after $(($(date +%s) - start)) s"
    exit 0
  fi
  report "the route of every net failed, see $log"
  exit 1
}

# Route the touched nets alone, with every kept net held
# eco_route_held.tcl holds each kept net's wire as fixed special wiring and
# routes only the touched nets (runs 053 and 057). A round that touched
# more than ECO_ROUTE_HELD_MAX_NETS nets, or a held route that fails, gets
# a route of every net instead. Touched-net routes among ordinary kept
# wires never routed clean (runs 040, 041, 043, 048) and are not tried.
max_nets=${ECO_ROUTE_HELD_MAX_NETS:-2000}
touched=$(grep -c . "$results/6_0_eco_nets.txt")
if [ "$touched" -gt "$max_nets" ]; then
  report "$touched nets touched, over $max_nets"
  route_all "$@"
fi
log=$logs/6_0_eco_route_held.log
report "$touched nets touched, routed with the kept nets held, log $log"
start=$(date +%s)
if /usr/bin/time -a -o "$summary" -f "eco: the held route took %e s, peak memory %M KB" \
  "$@" run RUN_SCRIPT="$held_script" RUN_LOG_NAME_STEM=6_0_eco_route_held; then
  report "touched nets routed clean after $(($(date +%s) - start)) s"
  exit 0
fi
report "the held route failed after $(($(date +%s) - start)) s, see $log"
route_all "$@"
