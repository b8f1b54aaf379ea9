#!/usr/bin/env bash
# Power of a layout stage on the workload: the stage's netlist is simulated on the bench's
# workload test with a dump of every net, and the router's power report reads that dump on the
# stage's database at the typical corner. A judge of power measures before the full route.
set -u

fail() {
    echo "Stage power: FAIL, $*"
    exit 1
}

: "${PNR_CMD:?set PNR_CMD to the router command}"
: "${SIM_CMD:?set SIM_CMD to the simulator command}"
: "${SIM_CELL_OPTIONS?set SIM_CELL_OPTIONS}"
: "${SIM_TOP_OPTION:?set SIM_TOP_OPTION}"
: "${SIM_DUMP_OPTION:?set SIM_DUMP_OPTION to the simulator option that writes a dump}"
: "${STAGE_ODB:?set STAGE_ODB to the stage database}"
: "${STAGE_SDC:?set STAGE_SDC to the stage constraints}"
: "${CELL_MODEL_DIR:?set CELL_MODEL_DIR to the kit cell models}"
: "${MACRO_MODELS:?set MACRO_MODELS to the macro models}"
: "${BENCH_FILES:?set BENCH_FILES to the packages and the bench}"
: "${WORKLOAD_ARGS:?set WORKLOAD_ARGS to the workload test plusargs}"
: "${VCD_SCOPE:?set VCD_SCOPE to the instance path of the design in the bench}"
: "${WORK_DIR:?set WORK_DIR to a scratch folder}"
script_dir=$(cd "$(dirname "$0")" && pwd)
flow_dir=$(cd "$script_dir/../flow" && pwd)

[ -f "$STAGE_ODB" ] || fail "no database $STAGE_ODB"
[ -f "$STAGE_SDC" ] || fail "no constraints $STAGE_SDC"
cell_models=$(ls "$CELL_MODEL_DIR"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$cell_models" ] || fail "no cell models in $CELL_MODEL_DIR"

rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/models"
export STAGE_NETLIST=$WORK_DIR/netlist.v STAGE_VCD=$WORK_DIR/workload.vcd
echo "Stage power: $STAGE_ODB"

# The stage's netlist
STAGE_ODB=$STAGE_ODB $PNR_CMD "$flow_dir/write_netlist.tcl" > "$WORK_DIR/netlist.log" 2>&1 \
    || { tail -5 "$WORK_DIR/netlist.log"; fail "the netlist was not written"; }
[ -s "$STAGE_NETLIST" ] || fail "no netlist in $STAGE_NETLIST"

# Give the LVT and SLVT cells the RVT models under their own names
for model in $cell_models; do
    base=$(basename "$model" .v)
    cp "$model" "$WORK_DIR/models/$base.v"
    for vt in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$WORK_DIR/models/${base}_$vt.v"
    done
done

# The workload on the stage's netlist, with a dump of every net
# shellcheck disable=SC2086
$SIM_CMD $SIM_CELL_OPTIONS "$WORK_DIR"/models/*.v $MACRO_MODELS $BENCH_FILES "$STAGE_NETLIST" \
    $SIM_TOP_OPTION fmu_tb $WORKLOAD_ARGS $SIM_DUMP_OPTION "$STAGE_VCD" > "$WORK_DIR/workload.log" 2>&1
grep -q "^BENCH PASS" "$WORK_DIR/workload.log" || { tail -5 "$WORK_DIR/workload.log"; fail "the workload did not pass on the stage's netlist"; }
[ -s "$STAGE_VCD" ] || fail "no dump in $STAGE_VCD"

# The router's power report on that dump; every pin must have its activity from it
sed -E 's/ -library [^ ]+//' "$STAGE_SDC" > "$WORK_DIR/stage.sdc"
STAGE_ODB=$STAGE_ODB STAGE_SDC=$WORK_DIR/stage.sdc $PNR_CMD "$flow_dir/stage_power.tcl" > "$WORK_DIR/power.log" 2>&1 \
    || { tail -5 "$WORK_DIR/power.log"; fail "the power report did not run"; }
unannotated=$(awk '$1 == "unannotated" { print $2 }' "$WORK_DIR/power.log")
[ -n "$unannotated" ] || fail "no annotation count in $WORK_DIR/power.log"
[ "$unannotated" -eq 0 ] || fail "$unannotated pins have no activity from the dump"
total=$(awk '$1 == "Total" && NF == 6 { print $5 }' "$WORK_DIR/power.log")
macro=$(awk '$1 == "Macro" && NF == 6 { print $5 }' "$WORK_DIR/power.log")
[ -n "$total" ] && [ -n "$macro" ] || fail "no power table in $WORK_DIR/power.log"
grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total) " "$WORK_DIR/power.log"
awk -v t="$total" -v m="$macro" 'BEGIN { printf "Stage power: logic %.3f mW (total %.3f mW less the macros'"'"' pins %.3f mW; the macro estimates are not included)\n", (t - m) * 1e3, t * 1e3, m * 1e3 }'
rm -f "$STAGE_VCD"
