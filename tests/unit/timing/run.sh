#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/frontend}/timing
mkdir -p "$work"
python3 "$root/tests/unit/timing/gen_vectors.py" "$work/vectors.hex"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
  --Mdir "$work/obj" -f tests/unit/timing/files.f --top-module tb_timing -o tb_timing
"$work/obj/tb_timing" +vectors="$work/vectors.hex"
