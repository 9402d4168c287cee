#!/usr/bin/env bash
# usage: dfs_payment.sh RELEASE_1_1_COPY RELEASE_1_3_COPY BUILD_FOLDER THREADS
set -u
started=$SECONDS
release_1_1=$(readlink -f "$1")
release_1_3=$(readlink -f "$2")
build=$(readlink -f -m "$3")
threads=${4:-2}
verilate=${VERILATE:?VERILATE names the command that builds the testbench}
scenarios="idle traffic urgent"
seeds="1 2 3 4 5 6 7 8"
rounds=8
rtl="dmc_pkg dmc_age_matrix dmc_apb_slave dmc_async_fifo dmc_bank_occupancy dmc_bank_state dmc_channel
  dmc_channel_core dmc_clock_gate dmc_clock_mux dmc_clock_reset dmc_completion_port dmc_dfi_encoder dmc_dfs_ctrl
  dmc_dp_port dmc_oldest_select dmc_picker dmc_rank_tracker dmc_reg_bridge dmc_request_queue dmc_reset_sync
  dmc_sched dmc_sram_32x46 dmc_sync dmc_timer dmc_timing_sets"
project=$(dirname "$(readlink -f "$0")")/..
tests_patch=$project/eco/release_1_3/tests.patch
payment_patch=$project/tests/measure/dfs_payment.patch

# release 1.1's RTL under release 1.3's testbench and model, and release 1.3, both with the measurement
rm -rf "$build" && mkdir -p "$build/release_1_1" "$build/release_1_3"
cp -r "$release_1_1"/{rtl,tb,model,macros} "$build/release_1_1/"
patch -s -d "$build/release_1_1" -p1 < "$tests_patch" || exit 1
cp -r "$release_1_3"/{rtl,tb,model,macros} "$build/release_1_3/"
for release in release_1_1 release_1_3; do
    patch -s -d "$build/$release" -p1 < "$payment_patch" || { echo "$release: $payment_patch does not apply"; exit 1; }
done

# built without optimization for these short runs
for release in release_1_1 release_1_3; do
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

# Release 1.1's initialization handshake hangs with a PHY that keeps to the documents, so it runs with a
# PHY that does not wait for init_start to fall. Release 1.3 runs with both PHYs.
run_case() {
    release=$1
    phy=$2
    scenario=$3
    seed=$4
    log=$build/$release/$scenario.$phy.seed$seed.log
    option=
    if [ "$phy" = ignores_fall ]; then
        option=+phy_ignores_fall
    fi
    label=${release#release_}
    timeout 600 "$build/$release/obj/bench" +verilator+seed+1 +seed=$seed +test=dfs_payment +scenario=$scenario \
        +rounds=$rounds +release=${label/_/.} +max_errors=50 $option > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "$release $phy $scenario $seed PASS"
    elif grep -q "^BENCH FAIL" "$log"; then
        echo "$release $phy $scenario $seed FAIL $(grep -m1 ERROR "$log" | cut -c1-200)"
    else
        echo "$release $phy $scenario $seed FAIL no verdict, see $log"
    fi
}
export -f run_case
export build rounds
{
    for scenario in $scenarios; do
        for seed in $seeds; do
            echo "release_1_1 ignores_fall $scenario $seed"
            echo "release_1_3 documented $scenario $seed"
            echo "release_1_3 ignores_fall $scenario $seed"
        done
    done
} | xargs -P "$threads" -L 1 bash -c 'run_case "$0" "$1" "$2" "$3"' | sort > "$build/results.txt"
cat "$build/results.txt"

# one CSV row for each change, from runs that passed or not, and every line that does not parse
status=0
grep -q " FAIL" "$build/results.txt" && status=1
csv=$build/dfs_payment.csv
echo "release,phy,scenario,seed,change,set_from,set_to,moment,cycles,to_sre,after_sre,to_srx,bound,bound_drain,$(
    for field in debt_request debt_sre debt_peak refpb; do
        printf '%s_c0r0,%s_c0r1,%s_c1r0,%s_c1r1,' $field $field $field $field
    done | sed 's/,$//')" > "$csv"
while read -r release phy scenario seed verdict rest; do
    log=$build/$release/$scenario.$phy.seed$seed.log
    label=${release#release_}
    awk -v release="${label/_/.}" -v phy="$phy" -v scenario="$scenario" -v seed="$seed" -v file="$log" '
        BEGIN {
            list = "[0-9]+,[0-9]+,[0-9]+,[0-9]+"
            form = "^DFS_PAYMENT release=[0-9.]+ scenario=[a-z]+ seed=[0-9]+ change=[0-9]+ set_from=(900|200|reset) " \
                   "set_to=(900|200|reset) moment=[0-9]+ cycles=[0-9]+ to_sre=[0-9]+ after_sre=-?[0-9]+ to_srx=[0-9]+ " \
                   "bound=[0-9]+ bound_drain=[0-9]+ debt_at_request=" list " debt_at_sre=" list " debt_peak=" list \
                   " refpb=" list " phy=[a-z_]+$"
        }
        /^DFS_PAYMENT/ {
            if ($0 !~ form || $2 != "release=" release || $3 != "scenario=" scenario || $4 != "seed=" seed ||
                $NF != "phy=" phy) {
                if (bad == 0)
                    first = substr($0, 1, 160)
                bad++
                next
            }
            row = release "," phy "," scenario "," seed
            for (k = 5; k < NF; k++) {
                split($k, pair, "=")
                row = row "," pair[2]
            }
            print row
            changes++
        }
        END {
            if (bad > 0)
                print bad " unparsable lines in " file ", the first: " first > "/dev/stderr"
            else if (changes == 0)
                print "no change in " file > "/dev/stderr"
            exit (bad > 0 || changes == 0)
        }' "$log" >> "$csv" || status=1
done < "$build/results.txt"

# figures by scenario, set and release, then the lengthening for the same scenario, seed and change, the
# longest change, the bound and the PHY option
summary=$build/summary.txt
awk -F, -v rounds="$rounds" '
    NR == 1 { next }
    {
        config = "release " $1 " " $2
        group = $3 "," $6 "," config
        groups[group] = 1
        count[group]++
        cycles[group] += $9
        to_sre[group] += $10
        to_srx[group] += $12
        if ($9 > cycles_max[group]) cycles_max[group] = $9
        if ($10 > sre_max[group]) sre_max[group] = $10
        for (k = 15; k <= 18; k++) if ($k > debt_max[group]) debt_max[group] = $k
        for (k = 27; k <= 30; k++) if ($k > refpb_max[group]) refpb_max[group] = $k
        key = $3 "," $4 "," $5 "," $6
        if ($1 == "1.1") { base_cycles[key] = $9; base_sre[key] = $10; base_srx[key] = $12 }
        if ($1 == "1.3" && $2 == "documented") {
            now_cycles[key] = $9; now_sre[key] = $10; now_srx[key] = $12
            if ($9 > worst_cycles) {
                worst_cycles = $9
                worst = sprintf("%s, seed %s, change %s from the %s set to the %s set, moment %s: %s cycles, %s to the last SRE, debt at the request %s,%s,%s,%s, REFpb before SRE %s,%s,%s,%s",
                                $3, $4, $5, $6, $7, $8, $9, $10, $15, $16, $17, $18, $27, $28, $29, $30)
            }
            if ($10 > bound_sre[$6]) bound_sre[$6] = $10
            bound[$6] = $13
            bound_drain[$6] = $14
        }
        if ($1 == "1.3" && $2 == "ignores_fall") { other_cycles[key] = $9; other_sre[key] = $10; other_srx[key] = $12 }
    }
    END {
        printf "Frequency change duration in mclk cycles of the set left, %d changes a run\n\n", 3 * rounds
        printf "%-8s %-6s %-24s %7s %11s %11s %11s %11s %11s %9s\n", "scenario", "set", "release", "changes",
               "cycles mean", "cycles max", "to_sre mean", "to_sre max", "debt at req", "REFpb max"
        fflush()
        for (g in groups) {
            split(g, part, ",")
            printf "%-8s %-6s %-24s %7d %11.0f %11d %11.0f %11d %11d %9d\n", part[1], part[2], part[3], count[g],
                   cycles[g] / count[g], cycles_max[g], to_sre[g] / count[g], sre_max[g], debt_max[g],
                   refpb_max[g] | "sort"
        }
        close("sort")

        printf "\nLengthening, release 1.3 minus release 1.1 for the same scenario, seed and change\n\n"
        printf "%-8s %-6s %6s %12s %12s %12s %12s %12s %12s\n", "scenario", "set", "pairs", "cycles mean",
               "cycles max", "to_sre mean", "to_sre max", "to_srx mean", "to_srx max"
        fflush()
        for (key in now_cycles) {
            if (!(key in base_cycles)) continue
            split(key, part, ",")
            pair = part[1] "," part[4]
            pairs[pair]++
            d = now_cycles[key] - base_cycles[key]; sum_cycles[pair] += d
            if (!(pair in max_cycles) || d > max_cycles[pair]) max_cycles[pair] = d
            d = now_sre[key] - base_sre[key]; sum_sre[pair] += d
            if (!(pair in max_sre) || d > max_sre[pair]) max_sre[pair] = d
            d = now_srx[key] - base_srx[key]; sum_srx[pair] += d
            if (!(pair in max_srx) || d > max_srx[pair]) max_srx[pair] = d
        }
        for (p in pairs) {
            split(p, part, ",")
            printf "%-8s %-6s %6d %12.0f %12d %12.0f %12d %12.0f %12d\n", part[1], part[2], pairs[p],
                   sum_cycles[p] / pairs[p], max_cycles[p], sum_sre[p] / pairs[p], max_sre[p],
                   sum_srx[p] / pairs[p], max_srx[p] | "sort"
        }
        close("sort")

        printf "\nLongest change on release 1.3: %s\n", worst
        printf "\nBound on an idle rank, with and without tsridle, against the longest request to last SRE on release 1.3\n\n"
        fflush()
        for (set in bound)
            printf "%-6s bound %5d, without tsridle %5d, longest to_sre %5d\n", set, bound[set], bound_drain[set],
                   bound_sre[set] | "sort"
        close("sort")

        printf "\nPHY option on release 1.3: lengthening of to_sre over release 1.1 with the documented PHY and with\n"
        printf "the one that ignores the fall of init_start, and the mean from the last SRE to the last SRX\n\n"
        printf "%-8s %-6s %6s %12s %12s %12s %12s %12s %12s\n", "scenario", "set", "pairs", "to_sre mean",
               "to_sre max", "mean, fall", "max, fall", "SRE to SRX", "SRX, fall"
        fflush()
        for (key in other_sre) {
            if (!(key in base_sre) || !(key in now_sre)) continue
            split(key, part, ",")
            pair = part[1] "," part[4]
            both[pair]++
            d = now_sre[key] - base_sre[key]; mean_now[pair] += d
            if (!(pair in top_now) || d > top_now[pair]) top_now[pair] = d
            d = other_sre[key] - base_sre[key]; mean_other[pair] += d
            if (!(pair in top_other) || d > top_other[pair]) top_other[pair] = d
            wake_now[pair] += now_srx[key] - now_sre[key]
            wake_other[pair] += other_srx[key] - other_sre[key]
        }
        for (p in both) {
            split(p, part, ",")
            printf "%-8s %-6s %6d %12.0f %12d %12.0f %12d %12.0f %12.0f\n", part[1], part[2], both[p],
                   mean_now[p] / both[p], top_now[p], mean_other[p] / both[p], top_other[p], wake_now[p] / both[p],
                   wake_other[p] / both[p] | "sort"
        }
        close("sort")
    }' "$csv" > "$summary"
echo "Runs: $(grep -c " PASS$" "$build/results.txt") passed, $(grep -c " FAIL" "$build/results.txt") failed" >> "$summary"
echo "Wall time: $((SECONDS - started)) s" >> "$summary"
cat "$summary"
exit $status
