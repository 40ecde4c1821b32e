#!/usr/bin/env bash
# ECO rounds on a routed level until a round finds nothing to repair
#
# usage: scripts/eco_rounds.sh LEVEL MAX_ROUNDS [MAKE_ARGUMENTS...]
#
# Each round is `make LEVEL-eco`. A round that finds every class passing on
# the level's extraction writes 6_0_eco_clean.txt and changes nothing, so
# the level is done. The script fails when MAX_ROUNDS rounds have changed
# the design and the last of them still left something to repair, or when
# a round fails.

set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL MAX_ROUNDS [MAKE_ARGUMENTS...]" >&2
  exit 2
fi
level=$1
max_rounds=$2
shift 2
case $level in
  tcr_lane | tcr_top) ;;
  *)
    echo "eco_rounds: unknown level $level" >&2
    exit 2
    ;;
esac
if ! [[ $max_rounds =~ ^[1-9][0-9]*$ ]]; then
  echo "eco_rounds: MAX_ROUNDS must be a positive number, not $max_rounds" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
clean=$root/build/flow/$level/results/asap7/$level/${FLOW_VARIANT:-base}/6_0_eco_clean.txt

# The last pass only checks (ECO_CHECK_ONLY=1 in eco.tcl): it finds
# nothing, or the level fails
for round in $(seq 1 $((max_rounds + 1))); do
  start=$(date +%s)
  check_only=0
  if [ "$round" -gt "$max_rounds" ]; then
    check_only=1
  fi
  echo "eco_rounds: $level round $round (check only: $check_only)"
  if ! ECO_CHECK_ONLY=$check_only make -C "$root" "$level-eco" "$@"; then
    echo "eco_rounds: $level round $round failed" >&2
    exit 1
  fi
  if [ -f "$clean" ]; then
    echo "eco_rounds: $level round $round found nothing to repair after $(($(date +%s) - start)) s"
    exit 0
  fi
  echo "eco_rounds: $level round $round repaired and routed in $(($(date +%s) - start)) s"
done
echo "eco_rounds: $level still had something to repair after $max_rounds rounds" >&2
exit 1
