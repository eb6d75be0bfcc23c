#!/usr/bin/env bash
set -u

if [ $# -lt 6 ] || { [ "$1" != guarantee ] && [ "$1" != long ]; }; then
    echo "usage: $0 guarantee|long CYCLES PERIOD CASES FOLDER SIMULATOR..." >&2
    exit 2
fi
sequence=$1
cycles=$2
period=$3
cases=$4
folder=$5
shift 5
name="backpressure_${sequence}_${period}"
start=$SECONDS
failures=()
mkdir -p "$folder"

# the stall starts at the last codeword of the second track, which the case names
codeword=$(awk '$1 == "stall_codeword" { print $2 }' "$cases/stall/meta.txt" 2> /dev/null)
if [ -z "$codeword" ]; then
    echo "check: FAIL  $name: $cases/stall/meta.txt gives no stall_codeword"
    exit 1
fi

# one run of the generated case, or of its replay, with a stall of $length cycles
length=$cycles
simulate() {
    local case_folder=$1 log=$2
    shift 2
    rm -f "$log.log" "$log.skips"
    "$@" +test=stall +case=stall +cases="$case_folder" +stall_codeword="$codeword" +stall_cycles="$length" \
        +period_ns="$period" +skip_log="$log.skips" > "$log.log" 2>&1
}

bench_passed() {
    tail -n 20 "$1" | grep -qx 'BENCH PASS'
}

bench_verdict() {
    grep -m 1 -E '^BENCH (FAIL|PASS)' "$1" || echo "no verdict from the bench"
}

show() {
    grep -E '^STALL (bm_ready|window|SKIP|read|FAIL|[0-9]+ records)' "$1" | sed 's/^STALL /    /'
}

finish() {
    local joined
    if [ ${#failures[@]} -eq 0 ]; then
        echo "check: pass  $name: $1 ($((SECONDS - start)) s)"
        exit 0
    fi
    joined=$(printf '%s; ' "${failures[@]}")
    echo "check: FAIL  $name: ${joined%; } ($((SECONDS - start)) s)"
    exit 1
}

# guarantee: the model's records exactly, no SKIP record, SKIPPED and RESPONSE_OVERFLOW 0
if [ "$sequence" = guarantee ]; then
    log=$folder/guarantee.log
    simulate "$cases" "$folder/guarantee" "$@"
    status=$?
    show "$log"
    bench_passed "$log" || failures+=("$(bench_verdict "$log")")
    [ $status -eq 0 ] || failures+=("the simulator exited with $status")
    grep -q '^STALL FAIL' "$log" && failures+=("$(grep -m 1 '^STALL FAIL' "$log")")
    grep -q '^STALL 0 SKIP records' "$log" && grep -q 'first codeword stored' "$log" \
        || failures+=("a codeword was skipped")
    grep -qx 'STALL read SKIPPED 0' "$log" && grep -qx 'STALL read RESPONSE_OVERFLOW 0' "$log" \
        || failures+=("SKIPPED and RESPONSE_OVERFLOW were not both read as 0")

    # the margin between the memory's release and the new track's first codeword moves the limit
    # one for one, so the stall that just fits and the one a cycle longer confirm it
    margin=$(grep -o 'margin -\?[0-9]*' "$log" | cut -d ' ' -f 2)
    if [ -z "$margin" ]; then
        failures+=("no margin was measured")
        finish ""
    fi
    length=$((cycles + margin))
    simulate "$cases" "$folder/limit" "$@"
    bench_passed "$folder/limit.log" && grep -q 'first codeword stored' "$folder/limit.log" \
        || failures+=("a stall of $length cycles, the measured limit, was not absorbed")
    length=$((cycles + margin + 1))
    simulate "$cases" "$folder/beyond" "$@"
    grep -q 'first codeword not stored' "$folder/beyond.log" && grep -q '^STALL SKIP' "$folder/beyond.log" \
        || failures+=("a stall of $length cycles, one past the measured limit, skipped nothing")
    echo "    longest low time after the track end without a skip: $((cycles + margin)) cycles"
    finish "bm_ready low $cycles cycles after the track end, no skip, BENCH PASS; limit $((cycles + margin)) cycles, margin $margin"
fi

# long stall: the SKIP records of a first run name the skipped codewords, the model replays the case
# with them skipped, and a second run must then match it record for record
simulate "$cases" "$folder/long_first" "$@"
if [ "$(cat "$folder/long_first.skips" 2> /dev/null | grep -c .)" -eq 0 ]; then
    failures+=("no codeword was skipped")
fi
rm -rf "$folder/replay"
python3 tb/backpressure/stall_cases.py replay "$cases" "$folder/long_first.skips" "$folder/replay" \
    > "$folder/replay.log" 2>&1 || failures+=("the model could not replay the SKIP records")
sed 's/^/    /' "$folder/replay.log"
log=$folder/long.log
simulate "$folder/replay" "$folder/long" "$@"
status=$?
show "$log"
bench_passed "$log" || failures+=("$(bench_verdict "$log")")
[ $status -eq 0 ] || failures+=("the simulator exited with $status")
grep -q '^STALL FAIL' "$log" && failures+=("$(grep -m 1 '^STALL FAIL' "$log")")
cmp -s "$folder/long_first.skips" "$folder/long.skips" || failures+=("the SKIP records differ between the two runs")
skipped=$(awk '{ total += $4 } END { print total + 0 }' "$folder/long.skips" 2> /dev/null)
finish "bm_ready low $cycles cycles after the track end, ${skipped:-0} codewords in SKIP records, BENCH PASS against the model's replay"
