#!/usr/bin/env bash
# Scan shift simulation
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
    echo "Scan shift: FAIL, $*"
    exit 1
}

script_dir=$(cd "$(dirname "$0")" && pwd)
: "${SIM_CMD:?set SIM_CMD to the simulator command}"
: "${NETLIST:?set NETLIST to the routed netlist}"
: "${STITCH_LOG:?set STITCH_LOG to the log of global placement}"
: "${CELL_MODEL_DIR:?set CELL_MODEL_DIR to the kit cell models}"
: "${MACRO_MODELS:?set MACRO_MODELS to the macro models}"
: "${WORK_DIR:?set WORK_DIR to a scratch folder}"
SIM_CELL_OPTIONS=${SIM_CELL_OPTIONS:-}
: "${SIM_TOP_OPTION:?set SIM_TOP_OPTION to the simulator option that names the top}"
SCAN_RESET_LEVEL=${SCAN_RESET_LEVEL:-1}

# Check the inputs
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$STITCH_LOG" ] || fail "no stitch report $STITCH_LOG"
for model in $MACRO_MODELS; do
    [ -f "$model" ] || fail "no macro model $model"
done
cell_models=$(ls "$CELL_MODEL_DIR"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$cell_models" ] || fail "no cell models in $CELL_MODEL_DIR"
if [ -n "$case_edit" ]; then
    [ -f "$case_edit" ] || fail "no case $case_edit"
fi

rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/models"

# Copy the netlist once, since the flow may rewrite it during the run
netlist=$WORK_DIR/netlist.v
cp "$NETLIST" "$netlist" || fail "cannot copy $NETLIST"
echo "Scan shift: netlist $NETLIST ($(date -r "$NETLIST" '+%F %T'))"
if [ -n "$case_edit" ]; then
    sed -i -f "$case_edit" "$netlist" || fail "cannot apply $case_edit"
    cmp -s "$NETLIST" "$netlist" && fail "case $case_edit changed nothing"
    echo "Scan shift: netlist edited by $(basename "$case_edit")"
fi

# Give the LVT and SLVT cells the RVT models under their own names
for model in $cell_models; do
    base=$(basename "$model" .v)
    cp "$model" "$WORK_DIR/models/$base.v"
    for vt in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$WORK_DIR/models/${base}_$vt.v"
    done
done

# Read the chain lengths that stitching reported, and hold them to the flops in the netlist
mapfile -t lengths < <(sed -n 's/.*Scan stitch: chain \([0-9]*\) has \([0-9]*\) flops.*/\1 \2/p' "$STITCH_LOG")
[ ${#lengths[@]} -gt 0 ] || fail "no chains in $STITCH_LOG"
plusargs=()
total=0
for entry in "${lengths[@]}"; do
    read -r chain count <<< "$entry"
    plusargs+=("+length$chain=$count")
    total=$((total + count))
    echo "Scan shift: chain $chain has $count flops in the stitch report"
done
flops=$(grep -E '^\s*SDFH[^ ]*_ASAP7_75t_' "$netlist" | grep -cv 'spare_')
spares=$(grep -E '^\s*SDFH[^ ]*_ASAP7_75t_' "$netlist" | grep -c 'spare_')
echo "Scan shift: $flops scan flops in the netlist, $total on chains, $spares spare flops exempt by name"
[ "$flops" -eq "$total" ] || fail "the stitch report does not match the netlist ($total against $flops flops)"

# Simulate
{
    ls "$WORK_DIR"/models/*.v
    for model in $MACRO_MODELS; do echo "$model"; done
    echo "$netlist"
    echo "$script_dir/scan_shift_tb.sv"
} > "$WORK_DIR/files.f"
echo "Scan shift: simulating in $WORK_DIR"
# shellcheck disable=SC2086
$SIM_CMD $SIM_CELL_OPTIONS -f "$WORK_DIR/files.f" $SIM_TOP_OPTION scan_shift_tb "${plusargs[@]}" "+reset=$SCAN_RESET_LEVEL" \
    2>&1 | tee "$WORK_DIR/simulation.log"
status=${PIPESTATUS[0]}

[ "$status" -eq 0 ] || fail "the simulator exited with $status"
grep -q "^Scan shift: PASS" "$WORK_DIR/simulation.log" || fail "no pass line from the bench"
