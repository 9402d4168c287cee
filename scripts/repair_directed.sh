#!/usr/bin/env bash
# usage: repair_directed.sh RELEASE_1_1_COPY RELEASE_1_3_COPY BUILD_FOLDER THREADS
set -u
release_1_1=$(readlink -f "$1")
release_1_3=$(readlink -f "$2")
build=$(readlink -f -m "$3")
threads=${4:-4}
verilate=${VERILATE:?VERILATE names the command that builds the testbench}
cases="dfs_handshake write_act_slot completion_room pre_age_livelock debt_after_exit idle_self_refresh
  refresh_without_start epoch_split_capture epoch_double_pulse prst_cut_access"
seeds="1 2 3 4"
rtl="dmc_pkg dmc_age_matrix dmc_apb_slave dmc_async_fifo dmc_bank_occupancy dmc_bank_state dmc_channel
  dmc_channel_core dmc_clock_gate dmc_clock_mux dmc_clock_reset dmc_completion_port dmc_dfi_encoder dmc_dfs_ctrl
  dmc_dp_port dmc_oldest_select dmc_picker dmc_rank_tracker dmc_reg_bridge dmc_request_queue dmc_reset_sync
  dmc_sched dmc_sram_32x46 dmc_sync dmc_timer dmc_timing_sets"
tests_patch=$(dirname "$(readlink -f "$0")")/../eco/release_1_3/tests.patch

# release 1.1's RTL under release 1.3's testbench and model
rm -rf "$build" && mkdir -p "$build/release_1_1" "$build/release_1_3"
cp -r "$release_1_1"/{rtl,tb,model,macros} "$build/release_1_1/"
patch -s -d "$build/release_1_1" -p1 < "$tests_patch" || exit 1
cp -r "$release_1_3"/{rtl,tb,model,macros} "$build/release_1_3/"

# built without optimization for these short runs
build_bench() {
    src=$build/$1
    files=$(for f in $rtl; do echo "$src/rtl/$f.sv"; done)
    files="$files $src/macros/fakeregfile_32x46.v $src/macros/ICGx1_ASAP7_75t_L.v $src/model/dmc_ref_pkg.sv"
    files="$files $src/tb/dmc_channel_bench.sv $src/tb/dmc_epoch_force.sv $src/tb/dmc_sched_tb.sv"
    $verilate --timing --timescale 1ns/1ps -DEPOCH_FORCE -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module dmc_sched_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 6 --Mdir "$src/obj" $files > "$src/build.log" 2>&1 \
        && make -s -C "$src/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$src/build.log" 2>&1 || { echo "$1: testbench does not build, see $src/build.log"; return 1; }
}
build_bench release_1_1 || exit 1
build_bench release_1_3 || exit 1

# Release 1.1's initialization handshake hangs with a PHY that keeps to the documents, so the other
# cases run there with a PHY that does not wait for init_start to fall, to reach their own fault.
run_case() {
    release=$1
    name=$2
    seed=$3
    log=$build/$release/$name.seed$seed.log
    phy=
    if [ "$release" = release_1_1 ] && [ "$name" != dfs_handshake ]; then
        phy=+phy_ignores_fall
    fi
    timeout 1200 "$build/$release/obj/bench" +verilator+seed+1 +seed=$seed +test=repairs +case=$name +max_errors=50 $phy \
        > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "$release $name seed $seed PASS"
    elif grep -q "^BENCH FAIL" "$log"; then
        echo "$release $name seed $seed FAIL $(grep -m1 ERROR "$log" | cut -c1-200)"
    else
        echo "$release $name seed $seed FAIL no verdict, see $log"
    fi
}
export -f run_case
export build
{
    for name in $cases; do
        echo "release_1_1 $name 1"
        for seed in $seeds; do
            echo "release_1_3 $name $seed"
        done
    done
} | xargs -P "$threads" -L 1 bash -c 'run_case "$0" "$1" "$2"' | sort > "$build/results.txt"
cat "$build/results.txt"

# every case must fail on release 1.1, past the initialization handshake but for dfs_handshake, and
# pass on release 1.3 at every seed
status=0
for name in $cases; do
    grep -q "^release_1_1 $name seed 1 FAIL" "$build/results.txt" || { echo "$name does not fail on release 1.1"; status=1; }
    if [ "$name" != dfs_handshake ] && grep -q "^release_1_1 $name seed 1 FAIL.*init_complete" "$build/results.txt"; then
        echo "$name fails on release 1.1 in the initialization handshake, not at its own fault"
        status=1
    fi
    for seed in $seeds; do
        grep -q "^release_1_3 $name seed $seed PASS" "$build/results.txt" \
            || { echo "$name does not pass on release 1.3 at seed $seed"; status=1; }
    done
done
exit $status
