#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/frontend}/ingress
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
  --Mdir "$work/obj" -f tests/unit/ingress/files.f --top-module tb_ingress -o tb_ingress
"$work/obj/tb_ingress"
