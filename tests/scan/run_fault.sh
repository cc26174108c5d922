#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_fault.sh : scan shift check must fail on broken chains
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-enc_slice}
netlist=${2:-$root/build/$level/6_final.v}
chains_file=${3:-$root/build/$level/scan_chains.txt}
build=$root/build/scan_sim/fault

command -v tclsh > /dev/null || { echo "run_fault.sh: tclsh not found" >&2; exit 1; }
[[ -f $netlist ]] || { echo "run_fault.sh: $netlist not found" >&2; exit 1; }
[[ -f $chains_file ]] || { echo "run_fault.sh: $chains_file not found" >&2; exit 1; }

# Only the verdict on the broken chain counts, not a build that broke.
for fault in "bypass:FAIL length" "cut:FAIL no pattern"; do
    kind=${fault%%:*}
    verdict=${fault#*:}
    rm -rf "${build:?}/$kind"
    tclsh "$root/tests/scan/fault.tcl" "$kind" "$netlist" "$build/$kind/$level.v"

    if "$root/tests/scan/run.sh" -c "$chains_file" -o "$build/$kind" "$level" "$build/$kind/$level.v"; then
        echo "run_fault.sh: the check passed on the $kind fault" >&2
        exit 1
    fi
    log=$build/$kind/$level.sim.log
    [[ -f $log && $(grep '^SCAN ' "$log") == "SCAN FAIL 1 of 4 chains" ]] \
        || { echo "run_fault.sh: the $kind fault did not fail exactly one chain" >&2; exit 1; }
    grep -q "RESULT $verdict\$" "$log" \
        || { echo "run_fault.sh: the $kind fault did not give $verdict" >&2; exit 1; }
done
echo "SCAN FAULT CAUGHT"
