#!/usr/bin/env bash
# Checks of every landing, in lanes that run side by side: ci_lanes.sh LOGS SYNTHESIS LANE...
# Each LANE is THREADS:LEVEL:STEP,LEVEL:STEP,... and runs its steps in turn. Synthesis, which the
# layouts of every level share, is built once before the lanes with a layout step start, while the
# other lanes already run. A step that needs a layout is not run once its level's placement failed.
set -uo pipefail

logs=$1
synthesis=$2
shift 2
mkdir -p "$logs"

# Sub-makes get their own thread count, not the one that make ci was called with.
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

needs_layout() {
    case $1 in
        model-tests | numerics | rtl-checks | placed) return 1 ;;
    esac
    return 0
}

run_lane() {
    local index=$1 threads=$2 steps=$3 synth_failed=$4
    local unplaced="" number=0 item level step log start
    for item in ${steps//,/ }; do
        level=${item%%:*}
        step=${item#*:}
        number=$((number + 1))
        log=$logs/$index.$number.$level.$step
        start=$(date +%s)
        if [ "$synth_failed" = 1 ] || { needs_layout "$step" && [[ " $unplaced " == *" $level "* ]]; }; then
            echo "not run: the synthesis or the layout of $level failed" > "$log.log"
            echo failed > "$log.result"
        elif make --no-print-directory "${keep[@]}" "$step" LEVEL="$level" THREADS="$threads" > "$log.log" 2>&1; then
            echo passed > "$log.result"
        else
            echo failed > "$log.result"
            if [ "$step" = placed ]; then
                unplaced="$unplaced $level"
            fi
        fi
        echo "ci: $level: $step $(cat "$log.result") in $(($(date +%s) - start)) s"
    done
}

uses_synthesis() {
    local item
    for item in $(echo "${1#*:}" | tr ',' ' '); do
        case ${item#*:} in
            model-tests | numerics | rtl-checks) ;;
            *) return 0 ;;
        esac
    done
    return 1
}

# Lanes without a layout start at once, the others after synthesis. Those then keep its files as they
# are, so that two lanes never rewrite the same stamp at once.
keep=()
pids=()
index=0
for lane in "$@"; do
    index=$((index + 1))
    if ! uses_synthesis "$lane"; then
        run_lane "$index" "${lane%%:*}" "${lane#*:}" 0 &
        pids+=($!)
    fi
done

start=$(date +%s)
synth_failed=0
if ! make --no-print-directory synth THREADS=4 > "$logs/0.0.synthesis.log" 2>&1; then
    synth_failed=1
fi
echo "ci: synthesis $([ $synth_failed = 0 ] && echo passed || echo failed) in $(($(date +%s) - start)) s"
for file in $synthesis; do
    keep+=(-o "$file")
done

index=0
for lane in "$@"; do
    index=$((index + 1))
    if uses_synthesis "$lane"; then
        run_lane "$index" "${lane%%:*}" "${lane#*:}" "$synth_failed" &
        pids+=($!)
    fi
done
wait "${pids[@]}"

# Every step's log in lane order, then the sum
passed=0
failed=0
if [ $synth_failed = 1 ]; then
    echo "=== synthesis"
    cat "$logs/0.0.synthesis.log"
fi
expected=0
for lane in "$@"; do
    expected=$((expected + $(echo "${lane#*:}" | tr ',' '\n' | wc -l)))
done
for name in $(cd "$logs" && ls *.result | sort -t. -k1,1n -k2,2n); do
    level=$(echo "$name" | cut -d. -f3)
    step=$(echo "$name" | cut -d. -f4)
    echo "=== $level: $step"
    cat "$logs/${name%.result}.log"
    if [ "$(cat "$logs/$name")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAILED: $level: $step"
    fi
done
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps reported"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
