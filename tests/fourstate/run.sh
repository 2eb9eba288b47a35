#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FOURSTATE_WORK:-$root/build/fourstate}
mkdir -p "$work" || exit 1
cd "$root" || exit 1

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

if [ -z "${CONFIG_TAPS:-}" ]; then
  echo "FOURSTATE FAIL: CONFIG_TAPS is not set"
  exit 1
elif [[ ! $CONFIG_TAPS =~ ^[1-9][0-9]*$ ]]; then
  echo "FOURSTATE FAIL: CONFIG_TAPS $CONFIG_TAPS is not a tap count"
  exit 1
fi

sources=${FOURSTATE_SOURCES:-$(ls rtl/*.sv tb/models/*.v 2> /dev/null)}
if [ -z "$sources" ] || [ ! -f rtl/bisha_dpd.sv ]; then
  echo "FOURSTATE FAIL: RTL or macro models missing"
  exit 1
fi

# assertions are parsed but not elaborated, because Icarus has no $past, and the Verilator bench checks them
# extra arguments reach iverilog, for example -Pfourstate_tb.OBS_FIRST=6
# the tap count enters by its define, and the testbench compares the one elaborated with CONFIG_TAPS
if ! iverilog -g2012 -gno-assertions -o "$work/fourstate.vvp" -s fourstate_tb \
    -DBISHA_DPD_TAPS="$CONFIG_TAPS" -DCONFIG_TAPS="$CONFIG_TAPS" "$@" \
    $sources tests/fourstate/fourstate_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FOURSTATE FAIL: compile"
  exit 1
fi

timeout 300 vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$work/sim.log" || grep -q "^ERROR" "$work/sim.log"; then
  echo "FOURSTATE FAIL"
  exit 1
fi
