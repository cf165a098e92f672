#!/bin/bash
# Proves a routed netlist equal to the RTL: a reference by gatesyn ref, then eqcheck.
# Environment: EQ_TOP, EQ_NETLIST, EQ_WORK, EQ_SOURCES, EQ_BOXES, EQ_STAGES, EQ_THREADS, PLATFORM_DIR.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group.lib.gz")
    done
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# The scan outputs carry the chains in the netlist and a constant in the RTL,
# so both sides lose them. The port may close the list, as at the top.
sed -z -e 's/\n *scan_out,\n/\n/' -e 's/,\n *scan_out);/);/' \
    -e 's/\n output \(\[[0-9]*:0\]\) scan_out;/\n wire \1 scan_out;/' \
    "$EQ_NETLIST" > "$work/in/net.v"
cp -r "$EQ_STAGES" "$work/in/stages"

# platform macros by name, hardened blocks by their timing view
boxes=()
for box in $EQ_BOXES; do
    if [[ $box == *.lib ]]; then
        cell=$(sed -n -E '/^ *cell *\(/{s/^ *cell *\( *"?([A-Za-z0-9_]+).*/\1/p;q}' "$box")
        libs+=("$(realpath "$box")")
        boxes+=(--blackbox "${cell:?no cell in $box}")
    else
        libs+=("$PLATFORM_DIR/lib/NLDM/$box.lib")
        boxes+=(--blackbox "$box")
    fi
done
gatesyn ref --top "$EQ_TOP" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_SOURCES > "$work/ref.log" 2>&1

# functional mode
held='scan_en: 0'
control_rule=on
if [ "$EQ_TOP" = ibc_engine ]; then
    # The AXI side runs on the divided clock behind the test clock mux, which
    # eqcheck counts as a second clock and proves only with the control rule
    # off. Glitches on clocks and resets, and the crossings between core_clk
    # and axi_clk, are then left unchecked.
    held+=', test_mode: 0'
    control_rule=off
fi

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: [in/ref.v, in/net.v]
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$held}
control_rule: $control_rule
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
