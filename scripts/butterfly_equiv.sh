#!/bin/bash
# Prove that rtl/radix2_butterfly.sv computes what it computed at a reference commit
# Usage: scripts/butterfly_equiv.sh [COMMIT [FILE]]; the default reference is c9e4294, before the prefix adder.
# Yosys pairs the registers by name (equiv_make) and proves each output and next state by SAT; the script fails
# unless every $equiv cell is proven.
set -euo pipefail
reference=${1:-c9e4294}
candidate=${2:-rtl/radix2_butterfly.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$reference:rtl/radix2_butterfly.sv" | sed 's/^module radix2_butterfly /module radix2_butterfly_reference /' > "$work/reference.sv"
grep -q "module radix2_butterfly_reference" "$work/reference.sv"
yosys -p "read_slang $work/reference.sv $candidate --top radix2_butterfly_reference --top radix2_butterfly; proc; opt_clean;
    equiv_make radix2_butterfly_reference radix2_butterfly equiv; hierarchy -top equiv; flatten; opt_clean;
    equiv_simple -undef; equiv_induct -undef; equiv_status -assert" > "$work/yosys.log" 2>&1 || {
    grep -E "unproven|ERROR|Error" "$work/yosys.log" | head -20
    echo "butterfly_equiv: FAIL against $reference"
    exit 1
}
grep -E "are proven|successfully proven" "$work/yosys.log"
echo "butterfly_equiv: PASS against $reference"
