#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=${FOURSTATE_BUILD:-build/fourstate}
design=${DESIGN_JSON:-design.json}
mkdir -p "$build"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')

iverilog -g2012 -o "$build/fourstate.vvp" -s lamu_fourstate_tb \
  sim/fakeram7_128x64.v sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v \
  $sources scripts/fourstate_tb.v
vvp -n "$build/fourstate.vvp" "$@" | tee "$build/fourstate.log"

grep -q "^FOURSTATE PASS" "$build/fourstate.log"
