#!/usr/bin/env bash
# Host read reset sweep with delays

set -u
export LC_ALL=C

dir=$TIMED_DIR
netlist=$TIMED_NETLIST
cells=$TIMED_CELLS
read -r -a corners <<< "$TIMED_CORNERS"
read -r -a kinds <<< "$TIMED_READ_KINDS"
read -r -a edges <<< "$TIMED_READ_EDGES"
read -r -a models <<< "$TIMED_MODELS"
problems=0

problem() {
    echo "timed-sweep-read: FAIL $*"
    problems=$((problems + 1))
}

mkdir -p "$dir"
rm -f "$dir"/*.log "$dir"/*.status "$dir"/*.seconds "$dir"/*.tchk "$dir"/*.tsv "$dir"/points.txt "$dir"/summary.txt

# Find the reference banks behind the recorder
# The testbench writes the words that it reads straight into the SRAM
# models, so each bank must be exactly one model instance.
: > "$dir/read_banks.svh"
for bank in 0 1 2 3; do
    found=$(sed -n "s/^ *fakeram_256x64 \\\\\([^ ]*banks\\[$bank\\]\\.reference_bank[^ ]*\\) .*/\\1/p" "$netlist")
    if [ "$(printf "%s" "$found" | grep -c .)" != 1 ]; then
        echo "timed-sweep-read: FAIL no single reference bank $bank in $netlist"
        exit 1
    fi
    printf '`define READ_REFERENCE_WORDS%d dut.\\%s .words\n' "$bank" "$found" >> "$dir/read_banks.svh"
done
echo "timed-sweep-read: reference banks $(sed 's/.*dut\.\\\([^ ]*\) .*/\1/' "$dir/read_banks.svh" | tr '\n' ' ')"

# List the flops of the fabric domain for the unknown check
awk '/^module [A-Za-z0-9_]+ \((QN|Q), .*CLK/ { name = $2; output = $3; sub(/^\(/, "", output); sub(/,$/, "", output); print name, output }' \
    "$cells" | sort -u > "$dir/flop_cells.txt"
awk 'NR == FNR { output[$1] = $2; next }
     /^ [A-Za-z0-9_]+ +\\u_(ahb_slave|host_reset)\.[^ ]+ +\(/ {
         name = $2; sub(/^\\/, "", name)
         if ($1 in output) print name, output[$1]
     }' "$dir/flop_cells.txt" "$netlist" > "$dir/read_flops.txt"
for needed in hreadyout hresp 'hrdata\[31\]' 'hrdata\[0\]'; do
    if ! grep -q "^u_ahb_slave\.$needed" "$dir/read_flops.txt"; then
        echo "timed-sweep-read: FAIL no flop u_ahb_slave.$needed among $(wc -l < "$dir/read_flops.txt") fabric flops"
        exit 1
    fi
done
awk '{ printf "if ($isunknown(dut.\\%s .%s)) begin\n    count++;\n    if (first == \"\") first = \"%s\";\nend\n", $1, $2, $1 }' \
    "$dir/read_flops.txt" > "$dir/read_flops.svh"
echo "timed-sweep-read: checking $(wc -l < "$dir/read_flops.txt") fabric flops for unknowns"

# List the cells whose models have no delay to annotate
awk '/^module / { name = $2; sub(/\(.*/, "", name); timed[name] = 0 }
     /^[ \t]*specify/ { inside = 1; next }
     /^[ \t]*endspecify/ { inside = 0; next }
     inside && NF { timed[name] = 1 }
     END { for (name in timed) if (!timed[name]) print name }' "$cells" | sort > "$dir/untimed_cells.txt"
awk '/^ [A-Za-z0-9_]+ +\\?[^ ]+ +\(/ { name = $2; sub(/^\\/, "", name); print name, $1 }' "$netlist" \
    | sort > "$dir/instances.txt"

# Check each corner's delays against the netlist
for corner in "${corners[@]}"; do
    sdf=$dir/$corner.sdf
    sed -n 's/^ *(INSTANCE \(..*\))$/\1/p' "$sdf" | tr -d '\\' | sort -u > "$dir/$corner.sdf_instances.txt"
    join -v1 "$dir/instances.txt" "$dir/$corner.sdf_instances.txt" \
        | awk 'NR == FNR { untimed[$1] = 1; next } !($2 in untimed)' "$dir/untimed_cells.txt" - \
        > "$dir/$corner.unannotated.txt"
    missing=$(grep -c . "$dir/$corner.unannotated.txt")
    if [ "$missing" != 0 ]; then
        problem "$corner: $missing timed cells have no delays, first $(head -1 "$dir/$corner.unannotated.txt")"
    fi
    zero=$(awk '/\(IOPATH/ { values = $0; sub(/.*\(IOPATH [^ ]+ [^ ]+ /, "", values); if (values !~ /[1-9]/) count++ }
                END { print count + 0 }' "$sdf")
    if [ "$zero" != 0 ]; then
        problem "$corner: $zero cell arcs have zero delay"
    fi
    echo "timed-sweep-read: $corner: $(wc -l < "$dir/instances.txt") cells, $(wc -l < "$dir/$corner.sdf_instances.txt") with delays"
done

# List the sources
printf "%s\n" "+incdir+$dir" "$dir/read_banks.svh" "$TIMED_TESTBENCH" "$netlist" "$cells" "${models[@]}" > "$dir/files.f"

# Run one simulation per corner, kind and edge
# Every module runs at 1 ps, because the kit's models declare a 10 ps
# precision that would round the delays. Timing checks are only reported and
# never make a flop unknown. Each simulation builds and runs on one thread.
run() {
    local corner=$1 kind=$2 edge=$3 select=max run=$1.$2.edge$3 start
    if [ "$corner" = FF ]; then
        select=min
    fi
    start=$(date +%s)
    {
        timeout "$TIMED_TIMEOUT" poppy sim -f "$dir/files.f" --top reset_sweep_read_tb \
            --timescale-override 1ns/1ps --threads 1 --build-threads 1 \
            -sdf "$select:reset_sweep_read_tb.dut=$dir/$corner.sdf" -sdf_port_wires \
            +no_notifier -tchk_report "$dir/$run.tchk" +period_ns="$TIMED_PERIOD" \
            +kind="$kind" +edge_first="$edge" +edge_last="$edge" +offset_first_ps="$TIMED_OFFSET_FIRST" \
            +offset_last_ps="$TIMED_OFFSET_LAST" +offset_step_ps="$TIMED_OFFSET_STEP" 2>&1
        echo $? > "$dir/$run.status"
        echo $(( $(date +%s) - start )) > "$dir/$run.seconds"
    } | tee "$dir/$run.log" | awk -v run="$run" '
        /^sweep: [a-z]+ reads, / { print run ": " substr($0, 8); fflush() }
        /^sweep: kind / {
            count++
            result = $16 " " $18
            if (result != last || count % 200 == 0) {
                print run ": " substr($0, 8); fflush()
            }
            last = result
        }'
}

echo "timed-sweep-read: offsets $TIMED_OFFSET_FIRST to $TIMED_OFFSET_LAST ps in steps of $TIMED_OFFSET_STEP ps" \
    "at edges ${edges[*]} from the acknowledge, ${kinds[*]} reads, corners ${corners[*]}, core period $TIMED_PERIOD ns," \
    "logs in $dir"
for corner in "${corners[@]}"; do
    for kind in "${kinds[@]}"; do
        for edge in "${edges[@]}"; do
            while [ "$(jobs -rp | wc -l)" -ge "$TIMED_JOBS" ]; do
                wait -n
            done
            run "$corner" "$kind" "$edge" &
        done
    done
done
wait

# Judge each run
# A response flop inside its setup or hold window can settle either way in
# silicon, although the simulation picks one side. hreadyout and hrdata
# must never be in their windows at the edges around the fall, and hresp
# not at the acknowledge edge of a read that completes, so such a point is
# marked at risk. hresp elsewhere may start the ERROR or wait, both legal.
wrong=0
lone=0
risk=0
points=0
for corner in "${corners[@]}"; do
    for kind in "${kinds[@]}"; do
        for edge in "${edges[@]}"; do
            run=$corner.$kind.edge$edge
            log=$dir/$run.log
            status=$(cat "$dir/$run.status" 2>/dev/null || echo none)
            if [ "$status" = 124 ]; then
                problem "$run: simulation timed out after $TIMED_TIMEOUT s"
                continue
            fi
            if ! grep -q "^SWEEP \(PASS\|FAIL\)" "$log"; then
                problem "$run: simulation did not finish (status $status), see $log"
                continue
            fi
            if ! { [ "$status" = 0 ] && grep -q "^SWEEP PASS" "$log"; } \
                && ! { [ "$status" = 1 ] && grep -q "^SWEEP FAIL" "$log"; }; then
                problem "$run: status $status does not match the result, see $log"
            fi

            # Check the annotation summary
            summary=$(grep -m1 "^\[sdf\]" "$log")
            pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs ([0-9]+); parse errors ([0-9]+);.* macro shells: ([0-9]+)/([0-9]+) matched'
            if [[ ! $summary =~ $pattern ]]; then
                problem "$run: no annotation summary in $log"
                continue
            fi
            m=("${BASH_REMATCH[@]}")
            if [ "${m[1]}" != "${m[2]}" ] || [ "${m[3]}" != 0 ] || [ "${m[4]}" != 0 ] || [ "${m[5]}" != "${m[6]}" ] \
                || [ "${m[7]}" != "${m[8]}" ] || [ "${m[9]}" != 0 ] || [ "${m[10]}" != "${m[11]}" ] \
                || [ "${m[12]}" != 0 ] || [ "${m[13]}" != 0 ] || [ "${m[14]}" != "${m[15]}" ]; then
                problem "$run: incomplete annotation: $summary"
            fi
            if [ "${m[8]}" -lt "$(wc -l < "$dir/$corner.sdf_instances.txt")" ]; then
                problem "$run: ${m[8]} wire delays for $(wc -l < "$dir/$corner.sdf_instances.txt") cells"
            fi

            # Join the points with the response flops' timing check violations
            awk -F'\t' -v corner="$corner" -v period=2500 '
                FNR == 1 { file++ }
                file == 1 && $0 ~ /^sweep: kind / {
                    split($0, word, " ")
                    n++
                    kind[n] = word[3]; edge[n] = word[5]; offset[n] = word[7]; acknowledge[n] = word[10]
                    fall[n] = word[13]; required[n] = word[16]; outcome[n] = word[18]; cycles[n] = word[20]
                    detail[n] = $0; sub(/.*cycles [0-9]+ ?/, "", detail[n])
                    next
                }
                file == 2 && FNR > 1 && $2 ~ /u_ahb_slave\.(hreadyout|hresp|hrdata)/ {
                    name = $2; sub(/.*u_ahb_slave\./, "", name); sub(/[[$].*/, "", name)
                    for (i = 1; i <= n; i++) {
                        if (name != "hresp" && $5 >= fall[i] - period / 2 && $5 < fall[i] + 3 * period / 2) {
                            window[i, name] = 1
                        } else if (name == "hresp" && outcome[i] == "okay" && $5 >= acknowledge[i] \
                                   && $5 < acknowledge[i] + period / 2) {
                            window[i, name] = 1
                        }
                    }
                }
                END {
                    for (i = 1; i <= n; i++) {
                        flops = ""
                        if ((i, "hreadyout") in window) flops = flops "hreadyout "
                        if ((i, "hresp") in window) flops = flops "hresp "
                        if ((i, "hrdata") in window) flops = flops "hrdata "
                        sub(/ $/, "", flops)
                        verdict = "ok"
                        if (outcome[i] == "WRONG") {
                            verdict = detail[i] ~ /ERROR without its first cycle/ ? "LONE" : "WRONG"
                        } else if (flops != "") {
                            verdict = "RISK"
                        }
                        printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n", corner, kind[i], edge[i], offset[i],
                            required[i], outcome[i], cycles[i], (flops == "" ? "-" : flops), verdict, detail[i]
                    }
                }' "$log" "$dir/$run.tchk" > "$dir/$run.tsv"

            count=$(grep -c . "$dir/$run.tsv")
            expected=$(( (TIMED_OFFSET_LAST - TIMED_OFFSET_FIRST) / TIMED_OFFSET_STEP + 1 ))
            if [ "$count" != "$expected" ]; then
                problem "$run: $count points reported, $expected expected"
            fi
            points=$((points + count))
            wrong=$((wrong + $(awk -F'\t' '$9 == "WRONG" || $9 == "LONE"' "$dir/$run.tsv" | grep -c .)))
            lone=$((lone + $(awk -F'\t' '$9 == "LONE"' "$dir/$run.tsv" | grep -c .)))
            risk=$((risk + $(awk -F'\t' '$9 == "RISK"' "$dir/$run.tsv" | grep -c .)))
            seconds=$(cat "$dir/$run.seconds")
            echo "timed-sweep-read: $run: $count points in $seconds s ($(awk -v s="$seconds" -v c="$count" 'BEGIN { printf "%.2f", s / c }') s each)"
        done
    done
done

# Print the points as ranges of one result
{
    printf "corner\tkind\tedge\toffset_ps\trequired\toutcome\tcycles\tin_window\tverdict\tdetails\n"
    cat "$dir"/*.tsv 2>/dev/null
} > "$dir/points.txt"
echo
printf "%-6s %-8s %-4s %-16s %-8s %-7s %-6s %-16s %-7s %s\n" corner kind edge "offsets (ps)" required outcome cycles \
    "in window" verdict details
awk -F'\t' 'NR > 1 {
        key = $1 FS $2 FS $3 FS $5 FS $6 FS $7 FS $8 FS $9 FS $10
        if (key != last) {
            if (last != "") print_range()
            first = $4; last = key
        }
        final = $4
    }
    function print_range(   part) {
        split(last, part, FS)
        printf "%-6s %-8s %-4s %-16s %-8s %-7s %-6s %-16s %-7s %s\n", part[1], part[2], part[3],
            first (first == final ? "" : " to " final), part[4], part[5], part[6], part[7], part[8], part[9]
    }
    END { if (last != "") print_range() }' "$dir/points.txt"
echo

printf "points %d\nwrong %d\nlone %d\nrisk %d\nproblems %d\n" "$points" "$wrong" "$lone" "$risk" "$problems" \
    > "$dir/summary.txt"
if [ "$problems" = 0 ] && [ "$wrong" = 0 ] && [ "$risk" = 0 ]; then
    echo "timed-sweep-read: PASS, $points points, every read ended as required with its data, no register changed"
    exit 0
fi
echo "timed-sweep-read: FAIL, $points points, $wrong wrong ($lone with an ERROR lacking its first cycle)," \
    "$risk at risk, $problems other failures (table in $dir/points.txt)"
exit 1
