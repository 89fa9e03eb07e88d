#!/bin/bash
# Compare two versions of the RTL at the ports, cycle by cycle, on the project's bench
# usage: compare_ports.sh OLD_TREE NEW_TREE BANKS OUT RUN...
#   OLD_TREE, NEW_TREE: checkouts of the project (each with rtl/, models/ and tb/)
#   BANKS: the top's bank count for both builds
#   RUN: a bench run as the sign-off configuration names it, such as test=random,seed=1
# Each tree's bench is built with a copy of tb/txsched_tb.sv that writes every output port, the
# resets and both input valids once per clk cycle to a trace file. The script passes when every
# run passes on both trees and the two traces of each run are equal; anything else fails,
# a build or a run that does not end, or a trace that is missing or empty, included.

set -u
if [ $# -lt 5 ]; then
  echo "FAIL  compare_ports: usage: compare_ports.sh OLD_TREE NEW_TREE BANKS OUT RUN..."
  exit 1
fi
old=$(cd "$1" && pwd) || exit 1
new=$(cd "$2" && pwd) || exit 1
banks=$3
out=$4
shift 4
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# build one tree's traced bench into OUT/SIDE
build() {
  local side=$1 tree=$2 dir=$out/$1
  mkdir -p "$dir/src"
  sed "s/parameter int BANKS = [0-9]*,/parameter int BANKS = $banks,/" "$tree/rtl/txsched.sv" > "$dir/src/txsched.sv"
  grep -q "parameter int BANKS = $banks," "$dir/src/txsched.sv" || { echo "FAIL  $side: no BANKS parameter in rtl/txsched.sv"; return 1; }
  python3 - "$tree/tb/txsched_tb.sv" "$dir/src/txsched_tb.sv" <<'EOF' || return 1
import sys
text = open(sys.argv[1]).read()
anchor = "    .bist_fail     (bist_fail)\n  );\n"
if text.count(anchor) != 1:
    sys.exit("FAIL  compare_ports: the bench's design instance was not found")
trace = anchor + """
  // port trace, written once per clk cycle
  int trace_fd = 0;
  string trace_path;
  initial if ($value$plusargs("trace=%s", trace_path)) trace_fd = $fopen(trace_path, "w");
  always @(posedge clk) if (trace_fd != 0)
    $fwrite(trace_fd, "%0t %b %b %b %b %h %b %b %h %b %b %b %b %h %h %b %b\\n", $time, rst_n, ring_rst_n,
            db_ready, cc_ready, credit_ready, credit_init, grant_valid, grant_data, head_ready, ring_out_valid,
            bist_done, bist_fail, ring_out_data, scan_out, db_valid, head_valid);
"""
open(sys.argv[2], "w").write(text.replace(anchor, trace))
EOF
  local rtl
  rtl=$(ls "$tree"/rtl/*.sv | grep -v 'rtl/txsched_pkg.sv\|rtl/txsched_bist_pkg.sv\|rtl/txsched.sv')
  (cd "$tree" && verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module txsched_tb --Mdir "$dir/verilator" -o txsched_tb \
    rtl/txsched_pkg.sv rtl/txsched_bist_pkg.sv models/txsched_sram_fault_pkg.sv "$dir/src/txsched.sv" $rtl \
    models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv tb/txsched_tb_pkg.sv "$dir/src/txsched_tb.sv" \
    -v "$cells") > "$dir/build.log" 2>&1 || { echo "FAIL  $side: bench build failed, see $dir/build.log"; return 1; }
}

build old "$old" & old_pid=$!
build new "$new" & new_pid=$!
status=0
wait $old_pid || status=1
wait $new_pid || status=1
[ $status -eq 0 ] || exit 1

# run every run on both trees, side by side
for run in "$@"; do
  name=$(echo "$run" | tr ',=' '__')
  for side in old new; do
    (cd "$([ $side = old ] && echo "$old" || echo "$new")" && timeout 600 "$out/$side/verilator/txsched_tb" \
      $(echo "$run" | tr ',' '\n' | sed 's/^/+/') +trace="$out/$name.$side.trace" +period_ns=0.8333 \
      > "$out/$name.$side.log" 2>&1) &
  done
done
wait

failed=0
for run in "$@"; do
  name=$(echo "$run" | tr ',=' '__')
  verdict=pass
  detail=""
  for side in old new; do
    if [ "$(grep -x 'BENCH PASS\|BENCH FAIL' "$out/$name.$side.log" | tail -1)" != "BENCH PASS" ]; then
      verdict=FAIL
      detail="$detail $side run did not pass;"
    fi
    if [ ! -s "$out/$name.$side.trace" ]; then
      verdict=FAIL
      detail="$detail no $side trace;"
    fi
  done
  if [ $verdict = pass ]; then
    if cmp -s "$out/$name.old.trace" "$out/$name.new.trace"; then
      detail=" $(wc -l < "$out/$name.new.trace") cycles, equal"
    else
      verdict=FAIL
      first=$(cmp "$out/$name.old.trace" "$out/$name.new.trace" | head -1)
      detail=" traces differ ($first)"
    fi
  fi
  [ $verdict = pass ] || failed=$((failed + 1))
  printf '%-5s %s:%s\n' "$verdict" "$run" "$detail"
done
echo "compare_ports: $failed of $# runs failed"
[ $failed -eq 0 ]
