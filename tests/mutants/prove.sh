# sourced by the run script of each mutant proof
set -euo pipefail

proof_dir=$(cd "$(dirname "${BASH_SOURCE[1]}")" && pwd)
name=$(basename "$proof_dir")
cd "$proof_dir/../../.."
proof_dir=tests/mutants/$name
source_root=.

# the die's defines from its design file, none for the standard die
design_file=${DESIGN_FILE:-design.json}
die=$(basename "$design_file" .json)
defines=$(python3 -c 'import json, sys
print(" ".join(f"-D{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' \
  "$design_file")
name="$name ($die)"
work=$(realpath -m "${BUILD_DIR:-build}/mutant_proofs/$die/$(basename "$proof_dir")")
units=()
mutants=()
pair=()
differ=()
failed=0

rm -rf "$work"
mkdir -p "$work"

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: $tool not found"
    exit 1
  fi
done

# a patched copy of one RTL unit, renamed so that it sits beside the original
mutate() {
  local unit=$1 original=$source_root/rtl/$1.sv patch
  shift
  mkdir -p "$work/patched/rtl"
  cp "$original" "$work/patched/rtl/"
  for patch in "$@"; do
    if ! patch --quiet --batch --forward -p1 -d "$work/patched" < "$patch"; then
      echo "$name: $patch does not apply to $original"
      exit 1
    fi
  done
  if cmp -s "$original" "$work/patched/rtl/$unit.sv"; then
    echo "$name: the patches change nothing in $original"
    exit 1
  fi
  sed "s/^module $unit\b/module ${unit}_mutant/" "$work/patched/rtl/$unit.sv" > "$work/${unit}_mutant.sv"
  if ! grep -q "^module ${unit}_mutant\b" "$work/${unit}_mutant.sv"; then
    echo "$name: no module $unit in the patched copy"
    exit 1
  fi
  mutants+=("$work/${unit}_mutant.sv")
}

# read, flatten, clock gates to enables and register pairs; extra arguments go to read_slang
prepare() {
  local model=$1 sources pair_args=()
  shift
  sources="$source_root/rtl/pseq_pkg.sv $source_root/rtl/pseq_reset_sync.sv"
  sources+=" $source_root/rtl/pseq_clock_gate.sv tests/mutants/formal_cells.sv"
  for unit in "${units[@]}"; do
    sources+=" $source_root/rtl/$unit.sv"
  done
  sources+=" ${mutants[*]} $proof_dir/proof.sv"

  # registers with a reset start at zero in both copies, which the reset at the start hides;
  # a register without one keeps a free start value
  if ! yosys -q -l "$work/$model.yosys.log" -p "read_slang $defines $* --top proof $sources; prep -top proof; flatten; setundef -zero -init t:\$aldff t:\$aldffe t:\$adff t:\$adffe %co:+[Q] w:* %i; opt_clean; write_json $work/$model.flat.json" > /dev/null; then
    echo "$name: reading the $model model failed, see $work/$model.yosys.log"
    exit 1
  fi
  if [ ${#pair[@]} -gt 0 ]; then
    pair_args=(--pair "${pair[@]}" --differ "${differ[@]}")
  fi
  python3 tests/mutants/formal_model.py "$work/$model.flat.json" "$work/$model.json" \
    "${pair_args[@]}" > "$work/$model.model.log" || { cat "$work/$model.model.log"; exit 1; }
}

# one task of proof.sby, which must end in pass (proved or every cover reached) or in fail
# with a counterexample; a time-out, an undecided induction or an error meets neither
prove() {
  local task=$1 expect=$2 start=$EPOCHREALTIME status detail time
  cp "$proof_dir/proof.sby" "$work/proof.sby"
  (cd "$work" && timeout 600 sby -f -j 1 proof.sby "$task" > "$task.log" 2>&1) || true
  status=$(cut -d ' ' -f 1 "$work/proof_$task/status" 2>/dev/null || echo ERROR)
  detail=$(grep -m 1 -o 'failed assertion .* at .* step [0-9]*$' "$work/$task.log" || true)
  if [[ $detail =~ at\ ([^ :]+):([0-9]+)\.[-0-9.]+\ step\ ([0-9]+)$ ]]; then
    detail="step ${BASH_REMATCH[3]}: $(sed -n "${BASH_REMATCH[2]}s/^ *//p" "${BASH_REMATCH[1]}")"
  elif [[ $detail =~ at\ (.*)\ step\ ([0-9]+)$ ]]; then
    detail="step ${BASH_REMATCH[2]}: ${BASH_REMATCH[1]}"
  fi
  time=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
  if [ "$expect" = pass ] && [ "$status" = PASS ]; then
    echo "$name $task: PASS in $time s"
  elif [ "$expect" = fail ] && [ "$status" = FAIL ] && [ -n "$detail" ]; then
    echo "$name $task: FAIL in $time s as it must, at $detail"
  else
    echo "$name $task: $status in $time s, expected $expect; see $work/$task.log"
    failed=1
  fi
}
