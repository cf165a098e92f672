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
# so both sides lose them.
sed -e '/^module /,/;$/s/^ *scan_out,$//' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
    "$EQ_NETLIST" > "$work/in/net.v"
cp -r "$EQ_STAGES" "$work/in/stages"

boxes=()
for box in $EQ_BOXES; do
    libs+=("$PLATFORM_DIR/lib/NLDM/$box.lib")
    boxes+=(--blackbox "$box")
done
gatesyn ref --top "$EQ_TOP" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_SOURCES > "$work/ref.log" 2>&1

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
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
