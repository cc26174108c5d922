#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_manifest.sh : manifest of the hand-off views
# ---------------------------------------------------------------------------
set -eo pipefail

handoff=$1
shift
levels=("$@")

for level in "${levels[@]}"; do
    run_var=RUN_$level
    if [ -z "${!run_var}" ]; then
        echo "handoff_manifest.sh: name the run of $level ($run_var=...)" >&2
        exit 1
    fi
done

# size, UTC time and SHA-256 of one file
describe() {
    printf "%12s  %s  %s  %s\n" "$(stat -c %s "$1")" "$(date -u -r "$1" '+%Y-%m-%d %H:%M')" \
        "$(sha256sum "$1" | cut -c1-64)" "$1"
}

# Ports of a model without any timing arc, by bus
untimed_ports() {
    awk '
        /^    pin\("/ { name = $0; sub(/^    pin\("/, "", name); sub(/"\).*/, "", name); timed = 0; next }
        /timing\(\)/ { timed = 1 }
        /^    \}$/ && name != "" { if (!timed) { base = name; sub(/\[.*/, "", base); count[base]++ } name = "" }
        END { for (base in count) printf "%s(%d)\n", base, count[base] }
    ' "$1" | sort | paste -sd ' '
}

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
state="clean"
if [ "$changed" -gt 0 ]; then
    state="uncommitted changes in $changed tracked files"
fi

cat <<EOF
Adamant-FEC encoder hand-off
============================

Commit      $commit ($state)
Written     $(date -u '+%Y-%m-%d %H:%M UTC') by make handoff

Runs
----
EOF
for level in "${levels[@]}"; do
    run_var=RUN_$level
    echo "$level: ${!run_var}"
    for stage in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
        describe "build/$level/$stage"
    done
    echo
done

cat <<EOF
Corners
-------
slow     ASAP7 SS libraries, 0.63 V, 100 C
typical  ASAP7 TT libraries, 0.70 V, 25 C
fast     ASAP7 FF libraries, 0.77 V, 0 C

Extraction
----------
Each level has one SPEF, extracted once with the ASAP7 rules (rcx_patterns.rules), which are the
kit's only set. The same file serves the slow, typical and fast corners; there is no SPEF per
corner.

Models and constraints
----------------------
Each Liberty model is written in mode func in an OpenROAD session of its own corner, from the
routed database and its SPEF, with the level's SDC less its set_driving_cell and the clocks
propagated through the level's own tree. The SDC files are the level's SDC of each mode as
sign-off reads it, resolved by write_sdc at the slow corner. The partitions' port delays refer to
the register nearest the mean clock arrival (-reference_pin), and the top's framer and AXI delays to
the forwarded clocks wclk_out and aclk_out at their pins.

The SRAMs fakeram7_64x256 (top) and fakeram_256x128 (enc_term) have a typical view only, read at
every corner and derated by 10% in the SDC, so every arc through an SRAM is an estimate. Their LEF
and Liberty are those of the ASAP7 platform and are not copied here:
EOF
for view in lef/fakeram7_64x256.lef lib/NLDM/fakeram7_64x256.lib lef/fakeram_256x128.lef lib/NLDM/fakeram_256x128.lib; do
    describe "$FLOW_HOME/platforms/asap7/$view"
done

cat <<EOF

The GDS of each level comes from KLayout, the top's with both partitions' GDS merged. The cells of
fakeram7_64x256, fakeram_256x128 and serdes_tx stay empty, since neither the kit nor the project
has their layout.

The abstracts of enc_slice and enc_term are those that the top reads: they block M1 to M5 over the
whole outline and leave M6 out, since the top blocks M6 over each partition with a routing
obstruction of its own. The abstract of enc_top blocks M1 to M7 over the whole outline and offers
VDD, VSS and VDDP only as M7 pins, to be reached from M8.

Keep-out of the top, from the head of enc_top.lef:
$(grep '^# ' "$handoff/enc_top/enc_top.lef" 2>/dev/null || echo "(no keep-out in enc_top.lef)")

Top model
---------
write_timing_model gives no arc from ser_refclk to the forwarded clocks wclk_out and aclk_out, and
no arc at the AXI ports, which are timed against axi_clk, a clock generated on an inner pin. The
two edge arcs that it wrote on each forwarded clock, related to the port itself, were taken out.
Ports of enc_top_slow.lib without any timing arc, with their widths:
EOF
if [ -f "$handoff/enc_top/enc_top_slow.lib" ]; then
    untimed_ports "$handoff/enc_top/enc_top_slow.lib" | fold -s -w 100
else
    echo "(no enc_top_slow.lib)"
fi
echo
echo "The forwarded clocks, measured in the session of each model:"
for corner in slow typical fast; do
    figures=$handoff/enc_top/enc_top_${corner}_clocks.txt
    if [ -f "$figures" ]; then
        cat "$figures"
    else
        echo "(no $figures)"
    fi
done

size=$(grep -m1 '^  SIZE' macros/serdes_tx/serdes_tx.lef | sed 's/^  SIZE \(.*\) BY \(.*\) ;/\1 x \2/')
inputs=$(grep -c 'DIRECTION INPUT' macros/serdes_tx/serdes_tx.lef)
outputs=$(grep -c 'DIRECTION OUTPUT' macros/serdes_tx/serdes_tx.lef)
vddp=$(sed -n 's/^  voltage_map (VDDP, \(.*\));/\1/p' macros/serdes_tx/serdes_tx_tt.lib)
halo=$(sed -n 's/^set serdes_halo *\([0-9.]*\).*/\1/p' flow/enc_top/settings.tcl)
power=$(sed -n 's/^macro_mw.serdes_tx *= *\([0-9.]*\).*/\1/p' signoff/enc_top.limits.toml)
cat <<EOF

Serializer
----------
The views of serdes_tx are the project's own, written by macros/serdes_tx/gen_views.py to the
serializer figures: $size um, $inputs input and $outputs output signal pins on the east edge, VDDP
($vddp V) and VSS as M7 stripes over the macro, obstructions on every routing layer. The top keeps a
$halo um halo free of cells around it, and the power check counts it at $power mW.
EOF
for tag in ss tt ff; do
    lib=macros/serdes_tx/serdes_tx_$tag.lib
    condition=$(sed -n 's/^  default_operating_conditions : \(.*\);/\1/p' "$lib")
    clock=$(awk '/related_pin : "ref_clk"/ { found = 1 } found && /^ *"[0-9.]+, [0-9.]+"/ { gsub(/[" \\]/, ""); sub(/,$/, ""); sub(/,/, " to "); print; exit }' "$lib")
    setup=$(awk '/setup_rising/ { getline; gsub(/.*values \("|"\).*/, ""); print; exit }' "$lib")
    hold=$(awk '/hold_rising/ { getline; gsub(/.*values \("|"\).*/, ""); print; exit }' "$lib")
    echo "$tag  $condition  ref_clk to word_clk $clock ps (1 to 100 fF), setup $setup ps and hold $hold ps against word_clk"
done

echo
echo "Files"
echo "-----"
(cd "$handoff" && find . -path ./work -prune -o -type f ! -name 'manifest.txt*' -print | sed 's|^\./||' | sort |
    while read -r file; do describe "$file"; done)
