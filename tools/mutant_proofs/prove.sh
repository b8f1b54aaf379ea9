#!/bin/bash
# Equivalence proofs of mutants

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$1
shift
project=${PROJECT_DIR:?}
top=${PROOF_TOP:-fmu_pipe}
budget=${PROOF_BUDGET:-900}
threads=${PROOF_THREADS:-4}
read -r -a libs <<< "${PROOF_LIBS:?}"
read -r -a rtl <<< "${PROOF_RTL:?}"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Resets of the proof's top, held for four cycles
case $top in
  fmu) resets="rst_n: 0, axi_aresetn: 0" ;;
  fmu_pipe) resets="rst: 1, intake_reset: 1" ;;
  *) echo "No reset known for $top"; exit 2 ;;
esac

# Start from fresh copies, references and netlists of each version
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/source_* "$out"/reference_* "$out"/netlist_*

# Copy the RTL of the version in this checkout
prepare_source() {
  local version=$1 dir=$out/source_$1
  [ -d "$dir/rtl" ] && return 0
  mkdir -p "$dir"
  cp -r "$project/rtl" "$project/tb" "$dir/"
}

# Write a word-level reference of a source folder
write_reference() {
  local source=$1 file=$2
  gatesyn ref --top "$top" "${lib_args[@]}" -o "$file" "${rtl[@]/#/$source/rtl/}" > "$file.log" 2>&1
}

# Synthesize a source folder, keeping the stages as hints
synthesize() {
  local source=$1 dir=$2
  [ -f "$dir/netlist.v" ] && return 0
  mkdir -p "$dir"
  gatesyn --top "$top" "${lib_args[@]}" --threads "$threads" --same-polarity --stages "$dir/stages" \
    -o "$dir/netlist.v" "${rtl[@]/#/$source/rtl/}" > "$dir/synth.log" 2>&1
}

# Prove that every run of the candidate from reset is a run of the golden
# The checker refuses inputs in its working folder, so they sit in in/ below it.
prove() {
  local dir=$1 golden=$2 netlist=$3
  rm -rf "$dir" && mkdir -p "$dir/in"
  cp "$golden" "$dir/in/golden.v"
  cp "$golden.boxes" "$dir/in/golden.v.boxes"
  cp "$netlist/netlist.v" "$dir/in/netlist.v"
  cp -r "$netlist/stages" "$dir/in/stages"
  local lib_list
  lib_list=$(printf "'%s', " "${libs[@]}")
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@RESETS@|$resets|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$here/job.yaml" > "$dir/job.yaml"
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  grep -m1 "Verdict:" "$dir/run.log" | sed -e 's/^.*Verdict: /    /' | cut -c1-200
  grep -m1 "Found difference for" "$dir/run.log" | sed -e 's/^.*Found /    found /'
  return $status
}

# Run each mutant that the list names
failed=0
summary=()
for name in "$@"; do
  line=$(awk -v name="$name" '$1 == name' "$here/mutants.tsv")
  if [ -z "$line" ]; then
    echo "Mutant $name is not in mutants.tsv"
    failed=1
    continue
  fi
  read -r _ version patch_file _ <<< "$line"
  echo "Mutant $name: version $version, $patch_file, top $top, $budget s for each direction"

  if ! prepare_source "$version"; then
    echo "  the RTL could not be copied"
    failed=1
    continue
  fi
  original=$out/source_$version
  mutant=$out/$name/source
  rm -rf "$mutant" && mkdir -p "$mutant"
  cp -r "$original/rtl" "$mutant/"
  if [ "$patch_file" != none ] && ! patch -s -d "$mutant" -p1 --no-backup-if-mismatch < "$here/$patch_file"; then
    echo "  $patch_file does not apply"
    failed=1
    continue
  fi

  # Write the references and netlists
  mkdir -p "$out/$name/reference"
  if ! write_reference "$original" "$out/reference_$version.v" \
    || ! write_reference "$mutant" "$out/$name/reference/mutant.v" \
    || ! synthesize "$original" "$out/netlist_$version" \
    || ! synthesize "$mutant" "$out/$name/netlist"; then
    echo "  synthesis or reference failed, see the logs in $out"
    failed=1
    continue
  fi

  # Prove both ways
  echo "  original netlist against mutant RTL"
  prove "$out/$name/forward" "$out/$name/reference/mutant.v" "$out/netlist_$version"
  forward=$?
  echo "  mutant netlist against original RTL"
  prove "$out/$name/backward" "$out/reference_$version.v" "$out/$name/netlist"
  backward=$?
  summary+=("$name forward exit $forward, backward exit $backward")
  if [ $forward -ne 0 ] || [ $backward -ne 0 ]; then
    failed=1
  fi
done

echo "Mutant proofs in $out"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: a proof ended other than equivalent (exit 1 differs, 2 no answer)"
  exit 1
fi
echo "MUTANT PROOFS PASS"
