#!/usr/bin/env bash
# usage: deadline_directed.sh BUILD_FOLDER THREADS
set -u
build=$(readlink -f "$1")
threads=${2:-3}
verilate=${VERILATE:?VERILATE names the command that builds the testbench}
faults="rank_command wck_sync back_to_back urgent_refresh ready_at_deadline urgent_younger refresh_edges powerdown_refresh"
checks="cas_stream powerdown_exit frequency_change critical_refresh"
misses="trrd_switch three_requests"
rtl="dmc_pkg dmc_activate_deadline dmc_age_matrix dmc_apb_slave dmc_async_fifo dmc_bank_occupancy dmc_bank_state
  dmc_channel dmc_channel_core dmc_clock_gate dmc_clock_mux dmc_clock_reset dmc_completion_port dmc_dfi_encoder
  dmc_dfs_ctrl dmc_dp_port dmc_oldest_select dmc_picker dmc_rank_tracker dmc_reg_bridge dmc_request_queue
  dmc_reset_sync dmc_sched dmc_sram_32x46 dmc_sync dmc_timer dmc_timing_sets"

# release 1.1 with the test patch of release 1.2, and release 1.2
rm -rf "$build/release_1_1" && mkdir -p "$build/release_1_1"
cp -r rtl tb model macros "$build/release_1_1/"
for patch in eco/*.patch eco/release_1_2/tests.patch; do
    patch -s -d "$build/release_1_1" -p1 < "$patch" || exit 1
done
rm -rf "$build/release_1_2" && mkdir -p "$build/release_1_2"
cp -r rtl tb model macros "$build/release_1_2/"
for patch in eco/*.patch eco/release_1_2/rtl.patch eco/release_1_2/tests.patch; do
    patch -s -d "$build/release_1_2" -p1 < "$patch" || exit 1
done

# built without optimization for these short runs
for release in release_1_1 release_1_2; do
    src=$build/$release
    files=$(for f in $rtl; do [ -f "$src/rtl/$f.sv" ] && echo "$src/rtl/$f.sv"; done)
    files="$files $src/macros/fakeregfile_32x46.v $src/macros/ICGx1_ASAP7_75t_L.v $src/model/dmc_ref_pkg.sv"
    files="$files $src/tb/dmc_channel_bench.sv $src/tb/dmc_sched_tb.sv"
    $verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module dmc_sched_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 6 --Mdir "$src/obj" $files > "$src/build.log" 2>&1 \
        && make -s -C "$src/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$src/build.log" 2>&1 || { echo "$release: testbench does not build, see $src/build.log"; exit 1; }
done

# each case alone, at seed 1 on release 1.1 and at four seeds on release 1.2, then the whole latency run
seeds="1 2 3 4"
run_case() {
    release=$1
    name=$2
    seed=$3
    log=$build/$release/$name.seed$seed.log
    if [ "$name" = sequence ]; then
        "$build/$release/obj/bench" +verilator+seed+1 +seed=$seed +test=latency > "$log" 2>&1
    else
        "$build/$release/obj/bench" +verilator+seed+1 +seed=$seed +test=latency +case=$name > "$log" 2>&1
    fi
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
    for name in $faults $checks $misses sequence; do
        echo "release_1_1 $name 1"
        for seed in $seeds; do
            echo "release_1_2 $name $seed"
        done
    done
} | xargs -P "$threads" -L 1 bash -c 'run_case "$0" "$1" "$2"' | sort > "$build/results.txt"
cat "$build/results.txt"

# A fault case fails on release 1.1 and passes on release 1.2. A check passes on both, and so does the
# sequence on release 1.2, while on release 1.1 its fault cases fail it. The misses fail on both
# releases and stay out of the sequence, and each is reported until release 1.2 passes it.
status=0
for name in $faults; do
    grep -q "^release_1_1 $name seed 1 FAIL" "$build/results.txt" || { echo "$name does not fail on release 1.1"; status=1; }
done
for name in $checks; do
    grep -q "^release_1_1 $name seed 1 PASS" "$build/results.txt" || { echo "$name does not pass on release 1.1"; status=1; }
done
grep -q "^release_1_1 sequence seed 1 FAIL" "$build/results.txt" || { echo "the sequence does not fail on release 1.1"; status=1; }
for name in $misses; do
    grep -q "^release_1_1 $name seed 1 FAIL" "$build/results.txt" || { echo "$name does not fail on release 1.1"; status=1; }
    for seed in $seeds; do
        if grep -q "^release_1_2 $name seed $seed FAIL" "$build/results.txt"; then
            echo "$name: listed miss of release 1.2 at seed $seed"
        else
            echo "$name passes on release 1.2 at seed $seed and belongs with the fault cases"
            status=1
        fi
    done
done
for name in $faults $checks sequence; do
    for seed in $seeds; do
        grep -q "^release_1_2 $name seed $seed PASS" "$build/results.txt" \
            || { echo "$name does not pass on release 1.2 at seed $seed"; status=1; }
    done
done
exit $status
