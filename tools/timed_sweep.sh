#!/usr/bin/env bash
# Host reset sweep with delays

set -u
export LC_ALL=C

dir=$TIMED_DIR
netlist=$TIMED_NETLIST
cells=$TIMED_CELLS
read -r -a corners <<< "$TIMED_CORNERS"
read -r -a edges <<< "$TIMED_EDGES"
read -r -a models <<< "$TIMED_MODELS"
problems=0

problem() {
    echo "timed-sweep: FAIL $*"
    problems=$((problems + 1))
}

mkdir -p "$dir"
rm -f "$dir"/*.log "$dir"/*.status "$dir"/*.seconds "$dir"/*.tchk "$dir"/*.tsv "$dir"/points.txt "$dir"/summary.txt

# Find the request flop that the testbench watches
# The slave's request must come from exactly one flop with an inverted
# output, as the kit's scan flops have.
found=$(sed -n 's/^ *\([A-Za-z0-9_]*\) \\\(u_ahb_slave\.request\$[^ ]*\) .*/\1 \2/p' "$netlist")
if [ "$(printf "%s" "$found" | grep -c .)" != 1 ]; then
    echo "timed-sweep: FAIL no single request flop in $netlist"
    exit 1
fi
request_cell=${found%% *}
request_name=${found#* }
if ! grep -q "^module $request_cell (QN," "$cells"; then
    echo "timed-sweep: FAIL request flop $request_name is a $request_cell without an inverted output"
    exit 1
fi
printf '`define SWEEP_REQUEST dut.\\%s .QN\n' "$request_name" > "$dir/request.svh"
echo "timed-sweep: watching $request_name ($request_cell)"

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
    echo "timed-sweep: $corner: $(wc -l < "$dir/instances.txt") cells, $(wc -l < "$dir/$corner.sdf_instances.txt") with delays," \
        "$(cut -d' ' -f2 "$dir/instances.txt" | grep -cxFf "$dir/untimed_cells.txt") without timing arcs"
done

# List the sources
printf "%s\n" "$dir/request.svh" "$TIMED_TESTBENCH" "$netlist" "$cells" "${models[@]}" > "$dir/files.f"

# Run one simulation per corner and edge
# Every module runs at 1 ps, because the kit's models declare a 10 ps
# precision that would round the delays. Timing checks are only reported and
# never make a flop unknown, so each flop settles on one side of its window
# and the core is not flooded with unknowns from the request synchronizer.
# The slow corner takes the larger and the fast corner the smaller delays.
run() {
    local corner=$1 edge=$2 select=max run=$1.edge$2 start
    if [ "$corner" = FF ]; then
        select=min
    fi
    start=$(date +%s)
    {
        timeout "$TIMED_TIMEOUT" poppy sim -f "$dir/files.f" --top reset_sweep_tb \
            --timescale-override 1ns/1ps --threads 1 --build-threads 2 \
            -sdf "$select:reset_sweep_tb.dut=$dir/$corner.sdf" -sdf_port_wires \
            +no_notifier -tchk_report "$dir/$run.tchk" +period_ns="$TIMED_PERIOD" \
            +edge_first="$edge" +edge_last="$edge" +offset_first_ps="$TIMED_OFFSET_FIRST" \
            +offset_last_ps="$TIMED_OFFSET_LAST" +offset_step_ps="$TIMED_OFFSET_STEP" \
            +data_hold_ps="$TIMED_DATA_HOLD" 2>&1
        echo $? > "$dir/$run.status"
        echo $(( $(date +%s) - start )) > "$dir/$run.seconds"
    } | tee "$dir/$run.log" | awk -v run="$run" '
        /^sweep: edges / { print run ": " substr($0, 8); fflush() }
        /^sweep: edge / {
            count++
            result = $11 " " $13
            if (result != last || count % 200 == 0) {
                print run ": " substr($0, 8); fflush()
            }
            last = result
        }'
}

echo "timed-sweep: offsets $TIMED_OFFSET_FIRST to $TIMED_OFFSET_LAST ps in steps of $TIMED_OFFSET_STEP ps" \
    "at edges ${edges[*]} of the data phase, corners ${corners[*]}, core period $TIMED_PERIOD ns, logs in $dir"
for corner in "${corners[@]}"; do
    for edge in "${edges[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$TIMED_JOBS" ]; do
            wait -n
        done
        run "$corner" "$edge" &
    done
done
wait

# Judge each run
# A slave register inside its setup or hold window at the edge can settle
# either way in silicon, although the simulation picks one side. A payload
# register in its window at an edge where the request rises, or where the
# request register is itself in its window, can therefore send a mixed
# payload, and the point is marked at risk.
wrong=0
risk=0
points=0
for corner in "${corners[@]}"; do
    for edge in "${edges[@]}"; do
        run=$corner.edge$edge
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

        # Join the points with the slave's timing check violations
        awk -F'\t' -v corner="$corner" -v period=2500 '
            FNR == 1 { file++ }
            file == 1 && $0 ~ /^sweep: edge / {
                split($0, word, " ")
                n++
                edge[n] = word[3]; offset[n] = word[5]; at[n] = word[8]; raised[n] = word[11]; outcome[n] = word[13]
                detail[n] = $0; sub(/.*outcome [A-Za-z]+ ?/, "", detail[n])
                next
            }
            file == 2 && FNR > 1 && $2 ~ /u_ahb_slave\.request/ {
                name = $2; sub(/.*u_ahb_slave\./, "", name)
                for (i = 1; i <= n; i++) {
                    if ($5 >= at[i] && $5 < at[i] + period / 2) {
                        if (name ~ /^request(\$|_reg|$)/) {
                            request_window[i] = 1
                        } else if (name ~ /^request_(address|write|wdata)/ && !((i, name) in seen)) {
                            seen[i, name] = 1
                            payload_window[i]++
                        }
                    }
                }
            }
            END {
                for (i = 1; i <= n; i++) {
                    verdict = "ok"
                    if (outcome[i] == "WRONG") {
                        verdict = "WRONG"
                    } else if (payload_window[i] > 0 && (request_window[i] || raised[i] == "edge" edge[i])) {
                        verdict = "RISK"
                    }
                    printf "%s\t%s\t%s\t%s\t%s\t%d\t%d\t%s\t%s\n", corner, edge[i], offset[i], raised[i], outcome[i],
                        request_window[i], payload_window[i], verdict, detail[i]
                }
            }' "$log" "$dir/$run.tchk" > "$dir/$run.tsv"

        count=$(grep -c . "$dir/$run.tsv")
        expected=$(( (TIMED_OFFSET_LAST - TIMED_OFFSET_FIRST) / TIMED_OFFSET_STEP + 1 ))
        if [ "$count" != "$expected" ]; then
            problem "$run: $count points reported, $expected expected"
        fi
        points=$((points + count))
        wrong=$((wrong + $(awk -F'\t' '$8 == "WRONG"' "$dir/$run.tsv" | grep -c .)))
        risk=$((risk + $(awk -F'\t' '$8 == "RISK"' "$dir/$run.tsv" | grep -c .)))
        seconds=$(cat "$dir/$run.seconds")
        echo "timed-sweep: $run: $count points in $seconds s ($(awk -v s="$seconds" -v c="$count" 'BEGIN { printf "%.2f", s / c }') s each)"
    done
done

# Print the points as ranges of one result
{
    printf "corner\tedge\toffset_ps\trequest\toutcome\trequest_window\tpayload_window\tverdict\tdetails\n"
    cat "$dir"/*.tsv 2>/dev/null
} > "$dir/points.txt"
echo
printf "%-6s %-4s %-16s %-8s %-7s %-14s %-7s %s\n" corner edge "offsets (ps)" request outcome "in window" verdict details
awk -F'\t' 'NR > 1 {
        key = $1 FS $2 FS $4 FS $5 FS ($6 ? "request " : "") ($7 ? $7 " payload" : "") FS $8 FS $9
        if (key != last) {
            if (last != "") print_range()
            first = $3; last = key
        }
        final = $3
    }
    function print_range(   part) {
        split(last, part, FS)
        printf "%-6s %-4s %-16s %-8s %-7s %-14s %-7s %s\n", part[1], part[2], first (first == final ? "" : " to " final),
            part[3], part[4], (part[5] == "" ? "-" : part[5]), part[6], part[7]
    }
    END { if (last != "") print_range() }' "$dir/points.txt"
echo

printf "points %d\nwrong %d\nrisk %d\nproblems %d\n" "$points" "$wrong" "$risk" "$problems" > "$dir/summary.txt"
if [ "$problems" = 0 ] && [ "$wrong" = 0 ] && [ "$risk" = 0 ]; then
    echo "timed-sweep: PASS, $points points, no wrong register and no payload inside its window at a request edge"
    exit 0
fi
echo "timed-sweep: FAIL, $points points, $wrong with wrong registers, $risk at risk, $problems other failures (table in $dir/points.txt)"
exit 1
