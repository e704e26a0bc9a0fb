#!/bin/bash
set -euo pipefail

work=$1
golden_root=$2
candidate_root=$3
shift 3
top=decode_cluster
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
work=$(realpath "$work")
golden_root=$(realpath "$golden_root")
candidate_root=$(realpath "$candidate_root")
rm -rf "$work/inputs" "$work"/*.yaml "$work"/*.json "$work"/*.log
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
lib_options=$(printf -- '--lib %s ' "${libs[@]}")

# REFERENCES
# Both sides are RTL, so every port is compared, scan_out included.
(cd "$golden_root" && gatesyn ref --top $top $lib_options \
    --findings "$work/inputs/golden.found" -o "$work/inputs/golden.v" "$@")
(cd "$candidate_root" && gatesyn ref --top $top $lib_options \
    --findings "$work/inputs/candidate.found" -o "$work/inputs/candidate.v" "$@")

# CANDIDATE IN GATES
# The checker reads word-level cells on the golden side only, so the candidate
# RTL goes in as generic gates, dumped right after bit blasting. Registers are
# kept one to one with the text (constant and equal ones too), or the pairing
# misses the bits that the sweep joins.
(cd "$candidate_root" && gatesyn --top $top $lib_options --registers keep --block \
    --same-polarity --threads 4 --dump blast="$work/inputs/candidate.gates.v" \
    --stop-after blast "$@")

# JOBS
# link: the gates against their own RTL, clock gates as cells.
# release: the gates against the golden RTL, each clock gate standing for the
# enable of its registers, because the new gates have no partner there.
write_job() {
    local name=$1 golden=$2 gates=$3
    {
        echo "input_paths:"
        echo "  - ['inputs/$golden.v', 'inputs/$golden.v.boxes']"
        echo "  - ['inputs/candidate.gates.v', 'inputs/$golden.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
        echo "registers: paired"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: ['core_clk', 'reg_clk']"
        echo "constants: {scan_en: 0}"
        echo "control_rule: off"
        echo "clock_gates: $gates"
        echo "threads: 4"
        echo "budget_wall_s: 900"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } > "$work/$name.yaml"
}

write_job link candidate as_cells
write_job release golden as_enables

cd "$work"
eqcheck --config link.yaml
eqcheck --config release.yaml
