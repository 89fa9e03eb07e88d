#!/bin/sh
# Router violations and routed slack of a detailed-routed layout
# usage: check_route.sh drc|slack BUILD_DIR STAGE
# STAGE names the stage's files: 5_route (detailed route) or 6_eco (the repair round on extracted
# wires that follows it, whose layout is the one handed on). The stage log's last worst slack
# lines are its figures on extracted wires at SS and FF.

what=$1
dir=$2
stage=$3
if [ -z "$stage" ]; then
  echo "FAIL  check_route: no stage given"
  exit 1
fi

case $what in
drc)
  report=$dir/${stage}_markers.rpt
  if [ ! -f "$report" ]; then
    echo "FAIL  $stage drc: no marker report at $report"
    exit 1
  fi
  count=$(grep -c 'violation type:' "$report")
  if [ "$count" -ne 0 ]; then
    echo "FAIL  $stage drc: $count router violations in $report"
    grep 'violation type:' "$report" | sort | uniq -c | sort -rn | head -5
    exit 1
  fi
  echo "pass  $stage drc: no router violations"
  ;;
slack)
  log=$dir/${stage}.log
  if [ ! -f "$log" ]; then
    echo "FAIL  $stage slack: no log at $log"
    exit 1
  fi
  setup=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9.]*\)$/\1/p' "$log" | tail -1)
  hold=$(sed -n 's/^worst slack min \(-\{0,1\}[0-9.]*\)$/\1/p' "$log" | tail -1)
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "FAIL  $stage slack: $log holds no worst setup and hold slack"
    exit 1
  fi
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
    echo "pass  $stage slack: setup $setup ps, hold $hold ps"
    exit 0
  fi
  echo "FAIL  $stage slack: setup $setup ps, hold $hold ps at SS and FF on extracted wires"
  exit 1
  ;;
*)
  echo "FAIL  check_route: unknown check '$what'"
  exit 1
  ;;
esac
