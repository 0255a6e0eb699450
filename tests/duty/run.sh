#!/bin/bash
# Load duty of the clock-gated groups at the power workload: tests/duty/run.sh partition|top
set -euo pipefail

level=$1
out=build/duty/$level
mkdir -p $out

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique -j 4 \
  -f tb/placitas_xtc_tb.f rtl/clock_gate.sv tests/models/icg.sv tests/duty/$level.sv \
  --top placitas_xtc_tb -Mdir $out/obj > $out/build.log 2>&1 \
  || { tail -n 30 $out/build.log; exit 1; }
$out/obj/Vplacitas_xtc_tb +verilator+rand+reset+2 +verilator+seed+1 +test=workload +seed=1 \
  +period_ns=0.8889 > $out/run.log 2>&1

grep -q '^BENCH PASS$' $out/run.log || { tail -n 20 $out/run.log; echo "FAIL: the workload run did not pass"; exit 1; }
grep -q '^DUTY ' $out/run.log || { echo "FAIL: no duty lines"; exit 1; }
grep '^DUTY ' $out/run.log
