#!/bin/bash
# Prove that rtl/transform_engine.sv computes what it computed at a reference commit
# Usage: scripts/inverse_copy_equiv.sh [COMMIT [FILE]]; the default reference is f569f36, the RTL freeze.
# Yosys pairs the registers by name (equiv_make), pairs each rotation ROM's copy of inverse with the reference's
# inverse (equiv_add) and proves each output and next state by SAT; the script fails unless every $equiv cell is proven.
set -euo pipefail
reference=${1:-f569f36}
candidate=${2:-rtl/transform_engine.sv}
submodules="rtl/twiddle_rom.sv rtl/radix2_butterfly.sv rtl/complex_rotator.sv"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Check that only the engine itself differs
echo "inverse_copy_equiv: submodules against $reference"
git diff --quiet "$reference" -- $submodules || {
    echo "inverse_copy_equiv: FAIL, the submodules differ from $reference"
    exit 1
}

# Rename the reference module
git show "$reference:rtl/transform_engine.sv" | sed 's/^module transform_engine /module transform_engine_reference /' > "$work/reference.sv"
grep -q "module transform_engine_reference" "$work/reference.sv"

# Prove the engines equal
# The asynchronous resets are modelled as synchronous on both sides, so the reset values are part of the proof.
echo "inverse_copy_equiv: proving $candidate against $reference (about two minutes)"
yosys -p "read_slang --ignore-assertions $work/reference.sv $candidate $submodules --top transform_engine_reference --top transform_engine;
    proc; memory -nomap; memory_map; opt_clean; async2sync;
    equiv_make transform_engine_reference transform_engine equiv; hierarchy -top equiv; flatten; opt_clean;
    cd equiv; equiv_add inverse_gold rotation_inverse_p_gate; equiv_add inverse_gold rotation_inverse_q_gate; cd ..;
    equiv_simple -undef; equiv_induct -undef; equiv_status -assert" > "$work/yosys.log" 2>&1 || {
    grep -E "unproven|ERROR|Error" "$work/yosys.log" | head -20
    echo "inverse_copy_equiv: FAIL against $reference"
    exit 1
}
grep -E "are proven|successfully proven" "$work/yosys.log"
echo "inverse_copy_equiv: PASS against $reference"
