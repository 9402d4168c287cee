#!/usr/bin/env bash
# usage: eco_directed.sh BUILD_FOLDER THREADS
set -u
build=$(readlink -f "$1")
threads=${2:-3}
verilate=${VERILATE:?VERILATE names the command that builds the testbench}
cases="below_range idle_overrun overrun swap_debt urgent_wait self_refresh_debt self_refresh_beside_traffic mrw_hold mrst_debt"
rtl="dmc_pkg dmc_age_matrix dmc_apb_slave dmc_async_fifo dmc_bank_occupancy dmc_bank_state dmc_channel
  dmc_channel_core dmc_clock_gate dmc_clock_mux dmc_clock_reset dmc_completion_port dmc_dfi_encoder dmc_dfs_ctrl
  dmc_dp_port dmc_oldest_select dmc_picker dmc_rank_tracker dmc_reg_bridge dmc_request_queue dmc_reset_sync
  dmc_sched dmc_sram_32x46 dmc_sync dmc_timer dmc_timing_sets"

# the test patch over the frozen RTL of release 1.0, and over the patched copy of release 1.1
rm -rf "$build/release_1_0" && mkdir -p "$build/release_1_0"
cp -r rtl tb model macros "$build/release_1_0/"
patch -s -d "$build/release_1_0" -p1 < eco/tests.patch || exit 1
rm -rf "$build/release_1_1" && mkdir -p "$build/release_1_1"
cp -r rtl tb model macros "$build/release_1_1/"
for patch in eco/*.patch; do
    patch -s -d "$build/release_1_1" -p1 < "$patch" || exit 1
done

# built without optimization for these short runs
for release in release_1_0 release_1_1; do
    src=$build/$release
    files=$(for f in $rtl; do echo "$src/rtl/$f.sv"; done)
    files="$files $src/macros/fakeregfile_32x46.v $src/macros/ICGx1_ASAP7_75t_L.v $src/model/dmc_ref_pkg.sv"
    files="$files $src/tb/dmc_channel_bench.sv $src/tb/dmc_sched_tb.sv"
    $verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module dmc_sched_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 6 --Mdir "$src/obj" $files > "$src/build.log" 2>&1 \
        && make -s -C "$src/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$src/build.log" 2>&1 || { echo "$release: testbench does not build, see $src/build.log"; exit 1; }
done

# each case alone, on both releases, and on release 1.1 also at further seeds of the testbench
seeds="1 2 3 4"
run_case() {
    release=$1
    name=$2
    seed=$3
    log=$build/$release/$name.seed$seed.log
    "$build/$release/obj/bench" +verilator+seed+1 +seed=$seed +test=refresh_debt +case=$name +max_errors=50 > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "$release $name seed $seed PASS"
    elif grep -q "^BENCH FAIL" "$log"; then
        echo "$release $name seed $seed FAIL $(grep -m1 ERROR "$log" | cut -c1-160)"
        echo "$release $name seed $seed FAIL beside the register: $(grep ERROR "$log" | grep -v '0x028\|REFSTAT' | head -1 | cut -c1-160)"
    else
        echo "$release $name seed $seed FAIL no verdict, see $log"
    fi
}
export -f run_case
export build
{
    for name in $cases; do
        echo "release_1_0 $name 1"
        for seed in $seeds; do
            echo "release_1_1 $name $seed"
        done
    done
    for seed in $seeds; do
        echo "release_1_1 all $seed"
    done
} | xargs -P "$threads" -L 1 bash -c 'run_case "$0" "$1" "$2"' | sort > "$build/results.txt"
cat "$build/results.txt"

# every case must fail on release 1.0 and pass on release 1.1 at every seed, alone and in one sequence
status=0
for name in $cases; do
    grep -q "^release_1_0 $name seed 1 FAIL" "$build/results.txt" || { echo "$name does not fail on release 1.0"; status=1; }
    for seed in $seeds; do
        grep -q "^release_1_1 $name seed $seed PASS" "$build/results.txt" \
            || { echo "$name does not pass on release 1.1 at seed $seed"; status=1; }
    done
done
for seed in $seeds; do
    grep -q "^release_1_1 all seed $seed PASS" "$build/results.txt" \
        || { echo "the cases in sequence do not pass on release 1.1 at seed $seed"; status=1; }
done
exit $status
