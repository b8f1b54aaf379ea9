#!/usr/bin/env bash
# Power-up of the RTL from random start states: the testbench's power_up run, in each power-up
# kind of the bench, from STARTS random states of every flop, latch and memory of the block. The
# bench checks the ports from the first cycles of the reset (every AXI4-Lite ready and valid low
# from the first stage of the block reset until two clk_axi edges after release) and every
# register after it.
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
    echo "Power-up starts: FAIL, $*"
    exit 1
}

: "${SIM_CMD:?set SIM_CMD to the simulator command}"
: "${SIM_TOP_OPTION:?set SIM_TOP_OPTION to the simulator option that names the top}"
: "${SIM_RANDOM_START_OPTION:?set SIM_RANDOM_START_OPTION to the simulator options of a random start, with SEED for the seed}"
: "${RTL_FILES:?set RTL_FILES to the RTL sources}"
: "${BENCH_FILES:?set BENCH_FILES to the testbench sources}"
: "${BENCH_INC:?set BENCH_INC to the testbench include folder}"
: "${CLOCK_GATE_MODEL:?set CLOCK_GATE_MODEL to the kit model of the clock gate}"
: "${MACRO_MODELS:?set MACRO_MODELS to the macro models}"
: "${WORK_DIR:?set WORK_DIR to a scratch folder}"
SIM_CELL_OPTIONS=${SIM_CELL_OPTIONS:-}
STARTS=${STARTS:-64}
KINDS=${KINDS:-together core axi both}
JOBS=${JOBS:-4}
DUT_MODULE=${DUT_MODULE:-fmu}

for file in $RTL_FILES $BENCH_FILES $MACRO_MODELS $CLOCK_GATE_MODEL; do
    [ -f "$file" ] || fail "no source $file"
done
[ -d "$BENCH_INC" ] || fail "no include folder $BENCH_INC"
if [ -n "$case_edit" ]; then
    [ -f "$case_edit" ] || fail "no case $case_edit"
fi
case $SIM_RANDOM_START_OPTION in
    *SEED*) ;;
    *) fail "SIM_RANDOM_START_OPTION has no SEED" ;;
esac

rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/rtl" "$WORK_DIR/runs"

# Take the RTL as it is, or a copy edited by the case
sources=()
if [ -n "$case_edit" ]; then
    edited=0
    for file in $RTL_FILES; do
        copy=$WORK_DIR/rtl/$(basename "$file")
        sed -f "$case_edit" "$file" > "$copy" || fail "cannot apply $case_edit"
        if ! cmp -s "$file" "$copy"; then
            echo "Power-up starts: $(basename "$file") edited by $(basename "$case_edit")"
            edited=$((edited + 1))
        fi
        sources+=("$copy")
    done
    [ "$edited" -gt 0 ] || fail "case $case_edit changed nothing"
else
    sources=($RTL_FILES)
fi

{
    echo "$CLOCK_GATE_MODEL"
    for model in $MACRO_MODELS; do echo "$model"; done
    for file in "${sources[@]}"; do echo "$file"; done
    for file in $BENCH_FILES; do echo "$file"; done
    echo "+incdir+$BENCH_INC"
} > "$WORK_DIR/files.f"

# One run: kind and start number; its status goes beside its log
run_one() {
    local kind=$1
    local start=$2
    local log=$WORK_DIR/runs/$kind-$start.log
    local options=${SIM_RANDOM_START_OPTION//SEED/$start}
    # shellcheck disable=SC2086
    $SIM_CMD $SIM_CELL_OPTIONS -f "$WORK_DIR/files.f" $SIM_TOP_OPTION fmu_tb +test=power_up +start="$kind" \
        $options "$DUT_MODULE" > "$log" 2>&1
    echo $? > "$log.status"
}
export -f run_one
export SIM_CMD SIM_CELL_OPTIONS SIM_TOP_OPTION SIM_RANDOM_START_OPTION WORK_DIR DUT_MODULE

echo "Power-up starts: $STARTS random starts in each of the kinds $KINDS, $JOBS at a time, in $WORK_DIR"
for kind in $KINDS; do
    for start in $(seq 1 "$STARTS"); do
        echo "$kind $start"
    done
done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$0" "$1"'

# Judge every run: each must end with its status 0 and the bench's pass line
total=0
failed=0
for kind in $KINDS; do
    for start in $(seq 1 "$STARTS"); do
        log=$WORK_DIR/runs/$kind-$start.log
        total=$((total + 1))
        if [ ! -f "$log.status" ] || [ "$(cat "$log.status")" != 0 ] || ! grep -q "^BENCH PASS" "$log"; then
            failed=$((failed + 1))
            if [ "$failed" -le 10 ]; then
                first=$(grep -m 1 "ERROR" "$log" 2>/dev/null)
                echo "Power-up starts: $kind start $start failed: ${first:-no pass line}"
            fi
        fi
    done
done
[ "$total" -gt 0 ] || fail "no run"
[ "$failed" -eq 0 ] || fail "$failed of $total runs"
echo "Power-up starts: PASS, $total runs"
