#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
top=decode_cluster
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs beside its job.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

libs=()
for vt in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_128x64.lib")

# REFERENCE
# The scan outputs exist only once the chains are stitched, so they are
# taken off both designs and every other output is compared.
gatesyn ref --top $top $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/inputs/ref.found" -o "$work/inputs/ref.v" "$@"
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/inputs/netlist.v" --top $top --port scan_out
cp -r "$stages" "$work/inputs/stages"

# JOB
# Scan enable is held low, as in functional operation. The two clocks are
# related but not one, so the glitch rule on clocks is off. A clock gate that
# synthesis infers, or that the RTL adds over a register of the reference,
# stands for the enable of its registers.
{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'reg_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
    echo "hints: ['inputs/stages']"
    echo "threads: 4"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
