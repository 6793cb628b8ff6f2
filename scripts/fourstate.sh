#!/bin/sh
# Four-state simulation from an unknown start: after rst_n and hresetn with TCK
# idle, and again after a TAP reset, no control output may be unknown.
# FOURSTATE_SIM is the simulator command with its options (tools/tools.mk); it
# takes -f, -v and --top. The clock gate cell comes from the kit's model.
set -u
cd "$(dirname "$0")/.."

sim=${FOURSTATE_SIM:-}
files=${FOURSTATE_FILES:-rtl/top/files.f}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=${FOURSTATE_MODELS:-sim/fakeregfile_128x64.sv -v $cells}
log=${FOURSTATE_LOG:-build/tb/fourstate/fourstate.log}

if [ -z "$sim" ]; then
  echo "fourstate: FAIL, FOURSTATE_SIM names no simulator"
  exit 2
fi
mkdir -p "$(dirname "$log")"

$sim -f "$files" $models tb/lsc_fourstate_tb.sv --top lsc_fourstate_tb > "$log" 2>&1
status=$?

grep '^FOURSTATE' "$log"
if [ "$status" -ne 0 ] || ! grep -q '^FOURSTATE PASS' "$log"; then
  echo "fourstate: FAIL, simulator exit $status, log in $log"
  exit 1
fi
echo "fourstate: PASS"
