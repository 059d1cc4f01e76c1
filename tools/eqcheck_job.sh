#!/bin/bash
# job file for eqcheck, run in the real folder with the inputs in in/
# usage: eqcheck_job.sh TOP CLOCK CONSTANT_ZERO_INPUT.. (libraries in SS_LIBS)
top=$1
clock=$2
shift 2

libraries=$(printf "'%s', " $SS_LIBS)
constants=$(printf "%s: 0, " "$@")

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {${constants%, }}
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: ${BUDGET_WALL_S:-1200}
report_json: 'report.json'
JOB
