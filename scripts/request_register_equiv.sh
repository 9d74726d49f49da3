#!/bin/bash
# Prove that the search engine and the profile unit compute what they computed at a reference commit
# Usage: scripts/request_register_equiv.sh [COMMIT]; the default reference is f569f36, the RTL freeze.
# The candidate RTL drives the always-enabled word enables and the constant address bits by wires, and one register
# each for the P macros' read, row and write enables, where the reference registered a copy of each. Yosys pairs the
# signals of both designs by name (equiv_make) and proves every output and next state by induction: each holds in a
# cycle if all held in the one before. The reference's constant registers hold their constant from the second cycle
# on, so the proof covers every cycle after the first. The script fails unless every $equiv cell is proven.
set -euo pipefail
reference=${1:-f569f36}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

prove() {
    local module=$1 file=$2 submodules=${3:-}
    if [ -n "$submodules" ]; then
        git diff --quiet "$reference" -- $submodules || {
            echo "request_register_equiv: FAIL, $submodules differ from $reference"
            exit 1
        }
    fi
    git show "$reference:$file" | sed "s/^module $module /module ${module}_reference /" > "$work/$module.sv"
    grep -q "module ${module}_reference" "$work/$module.sv"
    echo "request_register_equiv: proving $file against $reference"
    yosys -p "read_slang --ignore-assertions $work/$module.sv $file $submodules --top ${module}_reference --top $module;
        proc; memory -nomap; memory_map; opt_clean; async2sync;
        equiv_make ${module}_reference $module equiv; hierarchy -top equiv; flatten; opt_clean;
        equiv_simple -undef; equiv_induct -undef; equiv_status -assert" > "$work/$module.log" 2>&1 || {
        grep -E "unproven|ERROR|Error" "$work/$module.log" | head -20
        echo "request_register_equiv: FAIL, $file against $reference"
        exit 1
    }
    grep -E "are proven|successfully proven" "$work/$module.log"
}

prove search_engine rtl/search_engine.sv rtl/search_lane.sv
prove profile_unit rtl/profile_unit.sv
echo "request_register_equiv: PASS against $reference"
