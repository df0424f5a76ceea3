#!/usr/bin/env bash
# The runs that only the second build of the bench holds (EXTRA_RUNS of model/gen_cases.py), built
# with Verilator from the files of a design.json, whose paths are taken from the project's root.
# Each run starts in the folder that holds the bench's tests/cases (the project's root, or a patched
# copy's folder). A run passes when its last line is BENCH PASS and no line says BENCH FAIL or ERROR.
#   tests/extra/run.sh [--design FILE] [--cases-root DIR] [--work DIR] [--jobs N] [RUN ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=design.json
cases_root=
work=
jobs=2
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=$2; shift 2 ;;
        --cases-root) cases_root=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        -*) echo "usage: $0 [--design FILE] [--cases-root DIR] [--work DIR] [--jobs N] [RUN ...]"; exit 2 ;;
        *) runs+=("$1"); shift ;;
    esac
done
work=${work:-$root/build/extra}
[ ${#runs[@]} -gt 0 ] || runs=(lowest_nan)

fail() {
    echo "FAIL extra bench: $1"
    exit 1
}

mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
cd "$root" || fail "cannot enter $root"
cases_root=$(cd "${cases_root:-.}" && pwd) || fail "no folder ${cases_root}"

# Sources, bench files and the first clock's period from design.json
read_design() {
    python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
print("period", design["clocks"][0]["period_ns"])
print("top", design["bench"]["top"])
PY
}
mapfile -t lines < <(read_design) || fail "cannot read $design"
sources=()
period=
top=
for line in "${lines[@]}"; do
    case "$line" in
        "period "*) period=${line#period } ;;
        "top "*) top=${line#top } ;;
        /*) sources+=("$line") ;;
        *) sources+=("$root/$line") ;;
    esac
done
[ -n "$period" ] && [ -n "$top" ] && [ ${#sources[@]} -gt 0 ] || fail "no sources, top or clock in $design"
for name in "${sources[@]}"; do
    [ -f "$name" ] || fail "missing $name"
done

if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module "$top" -Mdir "$work/obj" -o bench \
        "$here/cell_models.sv" "$root/tests/reset/fakeram_model.sv" "${sources[@]}" \
        > "$work/build.log" 2>&1; then
    fail "build, see $work/build.log"
fi

status=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    [ -d "$cases_root/tests/cases/$run" ] || { echo "FAIL $run: no case folder $cases_root/tests/cases/$run"; status=1; continue; }
    (cd "$cases_root" && "$work/obj/bench" +test="$run" +period_ns="$period") > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|ERROR' "$log"; then
        echo "FAIL $run: $(grep -m 1 -E 'ERROR|BENCH FAIL' "$log" || echo "exit $code, last line '$last'"), see $log"
        status=1
    else
        echo "PASS $run: $(grep -m 1 '^cycles ' "$log")"
    fi
done
exit $status
