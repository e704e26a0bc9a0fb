lassign $argv netlist report_dir stages_dir sdc_file
set rtl_files [lrange $argv 4 end]
set top decode_cluster
file mkdir $report_dir

# LIBRARIES
# Slow corner only. LVT is the base and SLVT serves the critical paths. The
# RVT buffer library is read for the port driver that the constraints name.
# The SRAM comes last because the first library sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_128x64.lib

# CELL CHOICE
# Every flop maps to DFFHQNx*, the plain twin of the SDFHx* scan flop that
# replaces it after the floorplan. DFFHQx4 has no scan twin, no scan flop has
# an asynchronous reset, and latches appear only inside the clock gates that
# the RTL instantiates and in those that synthesis infers.
set_dont_use [list \
    *_ASAP7_75t_R \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* \
    DFFHQx4* DFFLQ* DFFASRHQN* \
    DHLx* DLLx*]

# WIRES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram7_128x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DESIGN
# Registers keep their names and polarity so that the layout can be held to
# the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_rtl -top $top $rtl_files

# CLOCK GATING
# Registers held by a multiplexer whose enable is rarely high get gates: the
# line channel's two entries (written in 1.7% of the workload's cycles) and
# the request address stage (14.9%). The entries go behind gates of at most
# 48 bits, so each gate drives its registers through one buffer of the tree.
# Port registers and the reg_clk channels stay on the free clock, and no
# gate goes behind a gate of the RTL.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 48 -not_behind_gates \
    {u_fill/u_line_channel/entry* u_threads/request_thread* u_threads/request_ahead*}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# Paths between registers are built 5% longer than the constraints say, to
# leave room for what placement loses. On the first netlist this took the
# worst slack after placement from -102 ps to +14 ps for no added area.
set_layout_estimate -figures {derate 0.05}

# At 1.0 GHz the balanced goal built a netlist whose starting utilization
# came to 52.75% of the frozen core, past the 52% +- 0.5 that the floorplan
# check holds. The area goal also meets the clock by the estimate, with 1.3%
# fewer cells, and starts at 52.06%.
synthesize -effort high -goal area -stages $stages_dir

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells_by_unit.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_self_check > $report_dir/self_check.txt
write_register_record -flat $report_dir/registers.tsv

# Cells, flops and SLVT cells of each unit, by the first level of the name
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [regsub {\[[0-9]+\]$} [lindex [split $name "/."] 0] ""]
    if {$unit eq $name} {
        set unit (top)
    }
    set type [get_property $cell ref_name]
    dict incr units $unit
    dict incr units $unit,flops [string match DFF* $type]
    dict incr units $unit,slvt [string match *_SL $type]
}
set report [open $report_dir/units.txt w]
puts $report [format "%-14s %8s %8s %8s" unit cells flops slvt]
foreach unit [lsort [lsearch -all -inline -not [dict keys $units] *,*]] {
    puts $report [format "%-14s %8d %8d %8d" $unit [dict get $units $unit] \
        [dict get $units $unit,flops] [dict get $units $unit,slvt]]
}
close $report

write_netlist -flat -paths $netlist
