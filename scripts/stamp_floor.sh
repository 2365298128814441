#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
cd "$root"

work=${BUILD:-build}/checks/stamp_floor
mkdir -p "$work"

# BUILD
# The top bench runs inside a harness that watches the banks' event ports, so
# its own checks and pass line stand as in sign-off.
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vfloor \
        --top-module qle_floor_tb -o floor --Mdir "$work/obj" --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 \
        models/*.v tests/floor/clock_gate_model.sv "$rtl"/*.sv tb/qle_tb.sv tests/floor/qle_floor_tb.sv > "$work/build.log" 2>&1 \
   || ! make -s -C "$work/obj" -f Vfloor.mk -j 4 floor >> "$work/build.log" 2>&1; then
    grep -E "%Error" "$work/build.log" | head -20 || true
    echo "FLOOR FAIL: the harness does not build, see $work/build.log"
    exit 1
fi

# RUNS
status=0
for run in "+test=aging" "+test=dense" "+test=random +seed=1"; do
    log=$work/run_${run//[^a-z0-9]/_}.log
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/floor" +verilator+seed+1 $run +period_ns=1.25 > "$log" 2>&1 || true
    verdict=$(grep -E '^FLOOR (PASS|FAIL):' "$log" | tail -n 1 || true)
    bench=$(grep -cE '^BENCH PASS' "$log" || true)
    echo "$run: ${verdict:-FLOOR FAIL: no verdict}"
    if [ "$bench" -eq 0 ]; then
        echo "$run: the top bench did not pass, see $log"
        status=1
    fi
    case $verdict in
        "FLOOR PASS:"*) ;;
        *) status=1 ;;
    esac
done
if [ "$status" -ne 0 ]; then
    echo "FLOOR FAIL"
    exit 1
fi
echo "FLOOR PASS"
