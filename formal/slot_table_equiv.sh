#!/usr/bin/env bash
# Slot table equivalence of a mutant
# Usage: slot_table_equiv.sh OUT_DIR PATCH EXPECT (EXPECT is equal or different)
set -u

out=$1
patch_file=$2
expect=$3
formal_dir=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$formal_dir")
name=$(basename "$patch_file" .patch)
work=$out/$name

fail() {
    echo "Slot table equivalence $name: FAIL, $*"
    exit 1
}

# Copy the slot table and apply the mutation under another module name
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$project/rtl/fmu_slot_table.sv" "$work/rtl/"
patch -s -d "$work" -p1 < "$patch_file" || fail "patch does not apply"
sed -i 's/^module fmu_slot_table$/module fmu_slot_table_mutant/' "$work/rtl/fmu_slot_table.sv"
grep -q '^module fmu_slot_table_mutant$' "$work/rtl/fmu_slot_table.sv" || fail "module not renamed"
echo rotated_close > "$work/unmatched.txt"

# Both designs with their registers matched by name and every gated flop as an enable flop.
# rotated_close is left unmatched, because the mutation sits on it and only what it feeds counts.
cat > "$work/equiv.ys" <<SCRIPT
read_verilog $formal_dir/clock_gate_box.v
read_slang $project/rtl/fmu_pkg.sv $project/rtl/fmu_clock_gate.sv $project/rtl/fmu_slot_table.sv --top fmu_slot_table
read_slang $project/rtl/fmu_pkg.sv $project/rtl/fmu_clock_gate.sv $work/rtl/fmu_slot_table.sv --top fmu_slot_table_mutant
setattr -mod -unset top fmu_slot_table fmu_slot_table_mutant
proc
memory
flatten
opt_clean
select -set gated t:ICGx1_ASAP7_75t_R %co:+[GCLK] %co:+[CLK] t:\$dff %i
techmap -map $formal_dir/gated_flop.v @gated
techmap -map $formal_dir/clock_gate_enable.v t:ICGx1_ASAP7_75t_R
select -assert-none t:ICGx1_ASAP7_75t_R
select -assert-none t:\$dff w:clk %co:+[CLK] %d
opt_clean
equiv_make -blacklist $work/unmatched.txt fmu_slot_table fmu_slot_table_mutant equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
SCRIPT

echo "Slot table equivalence $name: running, expecting $expect"
start=$(date +%s)
timeout 1200 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] || fail "timed out after $seconds s"
summary=$(grep -E "Of those cells|Equivalence successfully proven|unproven .equiv cells in" "$work/equiv.log" | tail -2 | tr '\n' ' ')
[ -n "$summary" ] || fail "no result in $work/equiv.log (exit $status)"
echo "Slot table equivalence $name: $summary($seconds s)"

# Judge the result against what is expected
if [ "$expect" = equal ]; then
    [ "$status" -eq 0 ] && grep -q "Equivalence successfully proven" "$work/equiv.log" || fail "not proved"
else
    [ "$status" -ne 0 ] && grep -q "unproven .equiv cells in 'equiv_status -assert'" "$work/equiv.log" || fail "no difference found"
fi
echo "Slot table equivalence $name: PASS ($expect as expected)"
