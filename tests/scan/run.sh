#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : scan shift simulation of gate-level netlists
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan_sim
chains_file=""
time_limit=${SCAN_TIME_LIMIT:-7200}

usage="usage: run.sh [-c scan_chains.txt] [-o output_dir] LEVEL NETLIST..."
while getopts "c:o:" option; do
    case $option in
        c) chains_file=$(realpath -s -m "$OPTARG") ;;
        o) build=$(realpath -s -m "$OPTARG") ;;
        *) echo "$usage" >&2; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
(( $# >= 2 )) || { echo "$usage" >&2; exit 1; }
level=$1
shift
netlists=()
for netlist in "$@"; do
    [[ -f $netlist ]] || { echo "run.sh: netlist $netlist not found" >&2; exit 1; }
    netlists+=("$(realpath -s "$netlist")")
done

case $level in
    enc_slice | enc_term) chains=4; defines=(-DLEVEL="$level") ;;
    enc_top)              chains=8; defines=(-DLEVEL_TOP) ;;
    *) echo "run.sh: unknown level $level" >&2; exit 1 ;;
esac

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

# Icarus 12 leaves the delayed nets of the cells' timing checks undriven.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
(( ${version:-0} >= 13 )) || { echo "run.sh: Icarus Verilog 13 or later is needed" >&2; exit 1; }

cd "$root"
mkdir -p "$build"
start=$SECONDS

# ---------------------------------------------------------------------------
# Expected lengths
# ---------------------------------------------------------------------------

if [[ -z $chains_file && -f build/$level/scan_chains.txt ]]; then
    chains_file=build/$level/scan_chains.txt
fi
expected=()
if [[ -n $chains_file ]]; then
    [[ -f $chains_file ]] || { echo "run.sh: $chains_file not found" >&2; exit 1; }
    while read -r line; do
        if [[ $line =~ ^([0-9]+)\ +[0-9]+\ +[0-9]+\ +([0-9]+)$ ]]; then
            expected[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
        elif [[ ! $line =~ ^chain\ +partitions\ +own\ +total$ && ! $line =~ ^left\ out ]]; then
            echo "run.sh: unparsed line in $chains_file: $line" >&2
            exit 1
        fi
    done < "$chains_file"
    (( ${#expected[@]} == chains )) || { echo "run.sh: $chains_file gives ${#expected[@]} chains, not $chains" >&2; exit 1; }
fi

# The shift stops once every chain has shown its pattern, or after the
# longest expected chain and two windows of the testbench.
plusargs=()
max_cycles=8192
if (( ${#expected[@]} )); then
    max_cycles=$(printf '%s\n' "${expected[@]}" | sort -n | tail -n 1)
    max_cycles=$((max_cycles + 512))
fi
for chain in "${!expected[@]}"; do
    plusargs+=("+expected$chain=${expected[$chain]}")
done

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Run-time copies of the kit models, one per threshold voltage. Each flop
# output gets 10 ps, so that with zero-delay clock buffers no flop can take
# its neighbour's new value in the same time step.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
for vt in R L SL; do
    model=$build/$level.models/asap7_$vt.v
    mkdir -p "$build/$level.models"
    cat "$kit"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$kit/empty.v" > "$model.part"
    awk '/^module / { flop = ($2 ~ /^(DFF|SDF)/) }
         flop && /^\tbuf \(QN?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.01) ("); delayed++ }
         { print }
         END { if (delayed != 17) { print "delayed " delayed " flop outputs, not 17" > "/dev/stderr"; exit 1 } }' \
        "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$model.part"
    sed -E "s/(_ASAP7_75t_)R([^A-Za-z0-9_])/\1$vt\2/g" "$model.part" > "$model"
    rm "$model.part"
    models+=(-l "$model")
done

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.MAX_CYCLES=$max_cycles "${defines[@]}" \
    -o "$build/$level.vvp" tests/scan/scan_shift_tb.sv "${netlists[@]}" \
    -l macros/serdes_tx/serdes_tx.v $(printf -- '-l %s ' macros/fakeram/*.v) "${models[@]}" \
    > "$build/$level.iverilog.log" 2>&1 || { cat "$build/$level.iverilog.log" >&2; echo "run.sh: $level does not elaborate" >&2; exit 1; }

status=0
timeout "$time_limit" vvp -n "$build/$level.vvp" "${plusargs[@]}" > "$build/$level.sim.log" 2>&1 || status=$?
cat "$build/$level.sim.log"
(( status != 124 )) || { echo "run.sh: simulation of $level passed the $time_limit s limit" >&2; exit 1; }
(( status == 0 )) || { echo "run.sh: simulation of $level ended with status $status" >&2; exit 1; }
seconds=$((SECONDS - start))

# ---------------------------------------------------------------------------
# Flops in chains
# ---------------------------------------------------------------------------

# Every scan flop of the netlists but the synchronizer first stages must sit
# in a chain. The top holds four copies of the slice netlist.
netlist_flops=0
for netlist in "${netlists[@]}"; do
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$netlist" | head -n 1)
    copies=1
    [[ $level == enc_top && $module == enc_slice ]] && copies=4
    flops=$(awk '$1 ~ /^SDFH/ && $2 !~ /stage1_q/ { count++ } END { print count + 0 }' "$netlist")
    netlist_flops=$((netlist_flops + copies * flops))
done
chain_flops=$(awk '$1 == "CHAIN" && $4 > 0 { sum += $4 } END { print sum + 0 }' "$build/$level.sim.log")

# ---------------------------------------------------------------------------
# Figure file
# ---------------------------------------------------------------------------

shift_cycles=$(sed -n 's/^SHIFT CYCLES \([0-9]*\)$/\1/p' "$build/$level.sim.log")
if [[ -n $chains_file ]]; then
    source_note="Expected lengths are taken from ${chains_file#"$root"/}."
else
    source_note="No chain file was found, so lengths were not compared."
fi
{
    echo ".. Generated by tests/scan/run.sh from its simulation log."
    echo
    title="Scan shift of $level"
    echo "$title"
    echo "${title//?/=}"
    echo
    names=$(printf '%s, ' "${netlists[@]#"$root"/}")
    echo "The run simulated ${names%, } in Icarus Verilog $version on $(date -u +%Y-%m-%d)"
    echo "with ${shift_cycles:-no} shift cycles in $seconds s. $source_note"
    echo "The chains hold $chain_flops of the $netlist_flops scan flops outside the synchronizer first stages."
    echo
    echo "===== ====== ======== ======"
    echo "Chain Length Expected Result"
    echo "===== ====== ======== ======"
    awk '$1 == "CHAIN" { length_field = $4 < 0 ? "none" : $4
                         expected_field = $6 < 0 ? "none" : $6
                         result = $10; for (i = 11; i <= NF; i++) result = result " " $i
                         printf "%-5s %-6s %-8s %s\n", $2, length_field, expected_field, tolower(result) }' \
        "$build/$level.sim.log"
    echo "===== ====== ======== ======"
} > "$build/$level.rst"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

rows=$(grep -c '^CHAIN ' "$build/$level.sim.log" || true)
(( rows == chains )) || { echo "run.sh: $rows chain results for $chains chains" >&2; exit 1; }
[[ $(grep '^SCAN ' "$build/$level.sim.log") == "SCAN PASS" ]] || { echo "run.sh: scan shift of $level failed" >&2; exit 1; }
(( chain_flops == netlist_flops )) || { echo "run.sh: the chains hold $chain_flops of $netlist_flops scan flops" >&2; exit 1; }
echo "run.sh: $level passed in $seconds s, figures in ${build#"$root"/}/$level.rst"
