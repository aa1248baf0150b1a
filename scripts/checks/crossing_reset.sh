#!/usr/bin/env bash
# usage: crossing_reset.sh WORK_DIR DESIGN_FILES...
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

fail() {
  echo "crossing_reset: FAIL $*"
  exit 1
}

[ "$#" -gt 0 ] || fail "no design files"
for input in "$@" "${models[@]}" "$here/crossing_reset_tb.sv"; do
  [ -s "$input" ] || fail "missing input $input"
done
mkdir -p "$work"

# icarus cannot take the kit's edge-sensitive ifnone paths, and says so for each
timeout 300 iverilog -g2012 -DFUNCTIONAL -s crossing_reset_tb -o "$work/crossing_reset.vvp" "$@" "${models[@]}" \
  "$here/crossing_reset_tb.sv" > "$work/build.log" 2>&1 || { grep -v 'sorry:' "$work/build.log" | head -20; fail "iverilog failed, see $work/build.log"; }
if grep -v -e 'sorry: ifnone with an edge-sensitive path' "$work/build.log" | grep -q .; then
  grep -v 'sorry:' "$work/build.log" | head -20
  fail "unexpected iverilog messages in $work/build.log"
fi

status=0
timeout 300 vvp -n "$work/crossing_reset.vvp" +seed="${SEED:-1}" > "$work/sim.log" 2>&1 || status=$?
grep '^crossing_reset:' "$work/sim.log" || true
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
if grep -q '^crossing_reset: FAIL' "$work/sim.log"; then
  exit 1
fi
grep -q '^crossing_reset: PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
