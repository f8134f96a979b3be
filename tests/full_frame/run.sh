#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FULL_FRAME_BUILD_DIR:-build/full_frame}
jobs=${FULL_FRAME_JOBS:-4}
python=${PYTHON:-/usr/bin/python3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# CASE
# The frame comes from the bench's xorshift source, so only the seed, the
# expected counts and the first output beats are written.
if ! "$python" model/make_cases.py --full-frame "$out/cases" > "$out/cases.log" 2>&1; then
  echo "FAIL: make_cases.py --full-frame, see $out/cases.log"
  exit 1
fi

# BUILD
# Verilator with sign-off's options. The macros and the clock gate take the
# project's own models.
read -r -a rtl < <("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
{
  echo "\`include \"$root/tb/models/fakeram_256x128.sv\""
  echo "\`include \"$root/tb/models/fakeram_256x64.sv\""
  echo "\`include \"$root/tests/solver/icg_model.sv\""
} > "$out/models.sv"
sources=()
for file in "${rtl[@]}"; do
  [ "$file" = rtl/sva_pkg.sv ] || sources+=("$file")
done
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module sva_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
    rtl/sva_pkg.sv tb/sva_tb_pkg.sv "$out/models.sv" "${sources[@]}" tb/sva_tb.sv > "$out/build.log" 2>&1; then
  echo "FAIL: bench build, see $out/build.log"
  exit 1
fi

# The C++ is built at -O1, as sign-off builds it, because the default -Os
# takes far longer on the bench's main process.
if ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1; then
  echo "FAIL: bench compile, see $out/compile.log"
  exit 1
fi

# RUN
start=$(date +%s)
"$out/obj/bench" +verilator+seed+1 +test=clamp_full +cases="$out/cases" +period_ns=0.889 > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(NOTE|ERROR|BENCH)' "$out/run.log" | tail -n 12
echo "clamp_full: exit $status in $seconds s, log $out/run.log"
if [ $status -ne 0 ] || [ "$(tail -n 20 "$out/run.log" | grep -c '^BENCH PASS$')" -ne 1 ] \
    || grep -q -E '^(ERROR|BENCH FAIL)' "$out/run.log"; then
  echo "FAIL: clamp_full"
  exit 1
fi
echo "PASS: clamp_full"
