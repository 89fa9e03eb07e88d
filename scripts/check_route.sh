#!/bin/sh
# Router violations and routed slack of a detailed-routed layout
# usage: check_route.sh drc|slack BUILD_DIR

what=$1
dir=$2

case $what in
drc)
  report=$dir/5_route_markers.rpt
  if [ ! -f "$report" ]; then
    echo "FAIL  route drc: no marker report at $report"
    exit 1
  fi
  count=$(grep -c 'violation type:' "$report")
  if [ "$count" -ne 0 ]; then
    echo "FAIL  route drc: $count router violations in $report"
    grep 'violation type:' "$report" | sort | uniq -c | sort -rn | head -5
    exit 1
  fi
  echo "pass  route drc: no router violations"
  ;;
slack)
  log=$dir/5_route.log
  if [ ! -f "$log" ]; then
    echo "FAIL  routed slack: no log at $log"
    exit 1
  fi
  setup=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9.]*\)$/\1/p' "$log" | tail -1)
  hold=$(sed -n 's/^worst slack min \(-\{0,1\}[0-9.]*\)$/\1/p' "$log" | tail -1)
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "FAIL  routed slack: $log holds no worst setup and hold slack"
    exit 1
  fi
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
    echo "pass  routed slack: setup $setup ps, hold $hold ps"
    exit 0
  fi
  echo "FAIL  routed slack: setup $setup ps, hold $hold ps at SS and FF on extracted wires"
  exit 1
  ;;
*)
  echo "FAIL  check_route: unknown check '$what'"
  exit 1
  ;;
esac
