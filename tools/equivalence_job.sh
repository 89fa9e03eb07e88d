#!/bin/sh
# Equivalence job

# usage: equivalence_job.sh FOLDER TOP LIB...
folder=$1
top=$2
shift 2

# list the libraries for the job
libs=""
for lib in "$@"; do
    libs="$libs${libs:+, }'$lib'"
done

# held inputs, such as scan_en of a stitched netlist
constants=""
if [ -n "$EQUIV_CONSTANTS" ]; then
    constants="constants: {$EQUIV_CONSTANTS}"
fi

# Both clocks are listed, so the rule on glitches at controls is off and crossings are left unchecked.
# The resets are held for four cycles, past the two-stage reset synchronizers.
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
$constants
budget_wall_s: ${EQUIV_WALL:-3600}
budget_rss_gb: ${EQUIV_MEMORY_GB:-12}
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
JOB
