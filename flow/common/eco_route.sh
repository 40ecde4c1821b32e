#!/usr/bin/env bash
# ECO route attempts

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: eco_route.sh RESULTS_DIR LOG_DIR ORFS_MAKE_COMMAND..." >&2
  exit 2
fi
results=$1
logs=$2
shift 2
attempts=${ECO_ROUTE_ATTEMPTS:-4}
script=$(cd "$(dirname "$0")" && pwd)/eco_route.tcl
extra=$results/6_0_eco_extra.txt
summary=$logs/6_0_eco_route.log

report() {
  echo "eco: $*" | tee -a "$summary"
}

# Start from the nets that repair touched
rm -f "$extra"
: >"$summary"
if [ ! -s "$results/6_0_eco.odb" ] || [ ! -f "$results/6_0_eco_nets.txt" ]; then
  report "6_0_eco.odb or 6_0_eco_nets.txt is missing in $results, run eco.tcl first"
  exit 1
fi

# Last resort: every net routed again from its guides
route_all() {
  local log=$logs/6_0_eco_route_all.log
  report "routing every net again, log $log"
  local start
  start=$(date +%s)
  if ECO_ROUTE_ALL=1 /usr/bin/time -a -o "$summary" \
    -f "eco: the route of every net took %e s, peak memory %M KB" \
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco_route_all; then
    report "every net routed clean after $(($(date +%s) - start)) s"
    exit 0
  fi
  report "the route of every net failed, see $log"
  exit 1
}

# Route every net unless the round touched few
# The touched nets routed alone, among the kept wires, have not once
# routed clean: one new repeater kept 3 violations through the passes
# (run 040), 11,242 touched nets of a hold round had 12,510 violations at
# 30% of the first pass (run 041), and 82 touched nets had 1,399 at the
# end of it (run 043). A route of every net converges in about 8 passes
# (runs 037 and 041). So the round routes every net unless
# ECO_ROUTE_MAX_NETS is set above the number of touched nets, which only
# trials of the touched-net route do.
max_nets=${ECO_ROUTE_MAX_NETS:-0}
touched=$(grep -c . "$results/6_0_eco_nets.txt")
if [ "$touched" -gt "$max_nets" ]; then
  report "$touched nets touched, over $max_nets"
  route_all "$@"
fi

# Attempts that route only the touched nets
for attempt in $(seq 1 "$attempts"); do
  log=$logs/6_0_eco_route$attempt.log
  report "attempt $attempt of $attempts, log $log"

  # Route in a session of its own
  start=$(date +%s)
  ECO_ROUTE_ATTEMPT=$attempt /usr/bin/time -a -o "$summary" \
    -f "eco: attempt $attempt took %e s, peak memory %M KB" \
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco_route$attempt
  status=$?
  if [ $status -eq 0 ]; then
    report "attempt $attempt routed clean after $(($(date +%s) - start)) s"
    exit 0
  fi

  # Collect the pins that DRT-1231 named
  stopped=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u)
  while read -r pin; do
    [ -n "$pin" ] || continue
    if [ -f "$extra" ] && cut -d' ' -f3- "$extra" | grep -qxF -- "$pin"; then
      report "attempt $attempt stopped with DRT-1231 on $pin again"
      continue
    fi
    echo "$attempt pin $pin" >>"$extra"
    report "attempt $attempt stopped with DRT-1231 on $pin"
  done <<<"$stopped"

  # Retry only with nets that no attempt routed yet
  # eco_route.tcl itself lists the kept nets on violations that it left.
  added=0
  if [ -f "$extra" ]; then
    added=$(grep -c "^$attempt " "$extra")
  fi
  if [ "$added" -eq 0 ]; then
    report "attempt $attempt failed (status $status) and named no net to add, see $log"
    route_all "$@"
  fi
  report "attempt $attempt failed, the next attempt adds:"
  grep "^$attempt " "$extra" | cut -d' ' -f2- | sed 's/^/eco:   /' | tee -a "$summary"
done

report "no clean route of the touched nets in $attempts attempts, see $logs/6_0_eco_route$attempts.log"
route_all "$@"
