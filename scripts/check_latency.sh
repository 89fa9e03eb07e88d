#!/bin/sh
# Credit-to-grant latency from the bench's latency run
# usage: check_latency.sh LOG

log=$1
limit=9

if [ ! -f "$log" ]; then
  echo "FAIL  latency: no log at $log"
  exit 1
fi

# take the bench's figure and its verdict
figure=$(sed -n 's/^FIGURE credit_to_grant_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
verdict=$(grep -x 'BENCH PASS\|BENCH FAIL' "$log" | tail -1)
if [ -z "$figure" ]; then
  echo "FAIL  latency: $log holds no credit_to_grant_cycles figure (run verdict: ${verdict:-none})"
  exit 1
fi
if [ "$figure" -gt $limit ]; then
  echo "FAIL  latency: credit to grant takes $figure cycles, above $limit (run verdict: ${verdict:-none})"
  exit 1
fi
echo "pass  latency: credit to grant takes $figure cycles, at most $limit (run verdict: ${verdict:-none})"
