#!/usr/bin/env bash
# Reset X check of the RTL
set -u

usage() {
    echo "usage: $0 [--case EDIT.sed]" >&2
    exit 2
}

case_edit=""
while [ $# -gt 0 ]; do
    case $1 in
        --case) case_edit=${2:-}; shift 2 || usage ;;
        *) usage ;;
    esac
done

fail() {
    echo "Reset X check: FAIL, $*"
    exit 1
}

script_dir=$(cd "$(dirname "$0")" && pwd)
: "${SIM_CMD:?set SIM_CMD to the simulator command}"
: "${RTL_FILES:?set RTL_FILES to the RTL sources}"
: "${CLOCK_GATE_MODEL:?set CLOCK_GATE_MODEL to the kit model of the clock gate}"
: "${MACRO_MODELS:?set MACRO_MODELS to the macro models}"
: "${WORK_DIR:?set WORK_DIR to a scratch folder}"
SIM_CELL_OPTIONS=${SIM_CELL_OPTIONS:-}
: "${SIM_TOP_OPTION:?set SIM_TOP_OPTION to the simulator option that names the top}"

# Check the inputs
for file in $RTL_FILES $MACRO_MODELS $CLOCK_GATE_MODEL; do
    [ -f "$file" ] || fail "no source $file"
done
if [ -n "$case_edit" ]; then
    [ -f "$case_edit" ] || fail "no case $case_edit"
fi

rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/rtl"

# Take the RTL as it is, or a copy edited by the case
sources=()
if [ -n "$case_edit" ]; then
    edited=0
    for file in $RTL_FILES; do
        copy=$WORK_DIR/rtl/$(basename "$file")
        sed -f "$case_edit" "$file" > "$copy" || fail "cannot apply $case_edit"
        if ! cmp -s "$file" "$copy"; then
            echo "Reset X check: $(basename "$file") edited by $(basename "$case_edit")"
            edited=$((edited + 1))
        fi
        sources+=("$copy")
    done
    [ "$edited" -gt 0 ] || fail "case $case_edit changed nothing"
else
    sources=($RTL_FILES)
fi
echo "Reset X check: ${#sources[@]} RTL files"

# Simulate in four states from an unknown start
{
    echo "$CLOCK_GATE_MODEL"
    for model in $MACRO_MODELS; do echo "$model"; done
    for file in "${sources[@]}"; do echo "$file"; done
    echo "$script_dir/reset_xcheck_tb.sv"
} > "$WORK_DIR/files.f"
echo "Reset X check: simulating in $WORK_DIR"
# shellcheck disable=SC2086
$SIM_CMD $SIM_CELL_OPTIONS -f "$WORK_DIR/files.f" $SIM_TOP_OPTION reset_xcheck_tb 2>&1 | tee "$WORK_DIR/simulation.log"
status=${PIPESTATUS[0]}

[ "$status" -eq 0 ] || fail "the simulator exited with $status"
grep -q "^Reset X check: PASS" "$WORK_DIR/simulation.log" || fail "no pass line from the bench"
