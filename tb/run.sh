#!/usr/bin/env bash
# =============================================================================
# run.sh    Builds the testbench with Verilator and runs its tests
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

defines=()
name=rtl
while getopts "D:n:" option; do
    case $option in
        D) defines+=("+define+$OPTARG") ;;
        n) name=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))

# An entry is a test list, then any further plusargs after spaces, as in the
# bench plusargs of design.json ("reenable +stop_wait=200").
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload ports8 mixed,drainpair resets,resetload delete,gaps backtoback,banks,pairstart registers,fabric
           longframe,oddrows,fitrows readygap,oddlong,oddshort fullrate storedgap,frameends,ratedgap,storedwide
           "reenable +stop_wait=200")
fi

build=build/tb/$name
mkdir -p "$build"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls rtl/models/*.sv 2>/dev/null)

# Modules found by Verilator's search path are reported, since the sign-off
# bench build reads design.json alone.
unlisted=$(for file in rtl/*.sv; do case " $rtl_files " in *" $file "*) ;; *) echo "$file" ;; esac; done)
if [ -n "$unlisted" ]; then
    echo "note: not in design.json files:" $unlisted
fi

# Build
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module apapane_txp_tb -Itb -y rtl \
        --Mdir "$build/obj" -o apapane_txp_tb "${defines[@]}" \
        $models $rtl_files tb/apapane_txp_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "BUILD FAIL, see $build/build.log"
    exit 1
fi
printf "build %.0f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs
failed=0
total=0
for entry in "${tests[@]}"; do
    read -ra words <<< "$entry"
    test=$(IFS=,; echo "${words[*]}" | sed 's/,+/,/g')
    log=$build/$test.log
    start=$(date +%s.%N)
    timeout 300 "$build/obj/apapane_txp_tb" "+test=${words[0]}" "${words[@]:1}" +period_ns=0.8889 > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf "%-30s %-5s %6.2f s  %s\n" "$test" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    if [ "$verdict" = FAIL ]; then
        grep -m 3 -E "^ERROR|BENCH FAIL" "$log" | sed 's/^/    /'
        grep "^PHASE .* FAIL" "$log" | sed 's/^/    /'
    fi
done
printf "total %.2f s, %d of %d failed\n" "$total" "$failed" "${#tests[@]}"
[ "$failed" -eq 0 ]
