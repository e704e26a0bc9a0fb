include = "signoff/decode_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/synth/decode_cluster.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[platform]
lef = [
    "build/platform/lef/asap7_tech_1x_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are word aligned and AXI4-Lite address bits [1:0] are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and reordered by the built clock tree before hold repair"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes the reset pins straight to every flop of their domain, past the synchronizers, and the tester holds them still while shifting"

# ECO
# The layout is release 1.0's routed database with the fixes since patched in
# by the ECO stage. The excepted cells are the gates of the replaced logic
# that the patch left without a load and removed (build/flow/reports/eco_patch.rpt).
[frozen]
start = "build/flow/5_route.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_regs.u_write_data._374_",
    "u_regs.u_write_data._373_",
    "u_regs.u_write_data._372_",
    "u_regs.u_write_data._371_",
    "u_regs.u_write_data._370_",
    "u_regs.u_write_data._367_",
    "u_regs.u_write_data._369_",
    "u_regs.u_write_data._368_",
    "u_regs.u_write_data._366_",
    "rebuffer739",
    "u_regs.u_write_data._365_",
    "u_regs.u_write_data._364_",
    "u_regs.u_write_data._363_",
    "u_regs.u_write_data._361_",
    "u_regs.u_write_data._360_",
    "u_regs.u_write_data._359_",
    "u_regs.u_write_data._358_",
    "u_regs.u_write_data._357_",
    "u_regs.u_write_data._356_",
    "u_regs.u_write_data._355_",
    "u_regs.u_write_data._353_",
    "u_regs.u_write_data._352_",
    "u_regs.u_write_data._351_",
    "u_regs.u_write_data._349_",
    "u_regs.u_write_data._348_",
    "u_regs.u_write_data._347_",
    "u_regs.u_write_data._346_",
    "u_regs.u_write_data._345_",
    "u_regs.u_write_data._343_",
    "u_regs.u_write_data._342_",
    "u_regs.u_write_data._340_",
    "u_regs.u_write_data._338_",
    "u_regs.u_write_data._337_",
    "u_regs.u_write_data._336_",
    "u_regs.u_write_data._335_",
    "u_regs.u_write_data._334_",
    "u_regs.u_write_data._333_",
    "u_regs.u_write_data._332_",
    "u_regs.u_write_data._331_",
    "u_regs.u_write_data._330_",
    "u_regs.u_write_data._329_",
    "u_regs.u_write_data._327_",
    "u_regs.u_write_data._325_",
    "u_regs.u_write_data._324_",
    "rebuffer1794",
    "u_regs.u_write_data._322_",
    "u_regs.u_write_data._320_",
    "u_regs.u_write_data._318_",
    "u_regs.u_write_data._317_",
    "u_regs.u_write_data._316_",
    "u_regs.u_write_data._315_",
    "u_regs.u_write_data._314_",
    "u_regs.u_write_data._313_",
    "u_regs.u_write_data._312_",
    "u_regs.u_write_data._311_",
    "u_regs.u_write_data._310_",
    "u_regs.u_write_data._309_",
    "u_regs.u_write_data._308_",
    "u_regs.u_write_data._307_",
    "u_regs.u_write_data._306_",
    "u_regs.u_write_data._304_",
    "u_regs.u_write_data._303_",
    "u_regs.u_write_data._302_",
    "u_regs.u_write_data._300_",
    "u_regs.u_write_data._299_",
    "u_regs.u_write_data._298_",
    "u_regs.u_write_data._297_",
    "u_regs.u_write_data._296_",
    "u_regs.u_write_data._294_",
    "u_regs.u_write_data._293_",
    "u_regs.u_write_data._291_",
    "u_regs.u_write_data._290_",
    "u_regs.u_write_data._289_",
    "u_regs.u_write_data._288_",
    "u_regs.u_write_data._287_",
    "u_regs.u_write_data._285_",
    "u_regs.u_write_data._284_",
    "u_regs.u_write_data._283_",
    "rebuffer1789",
    "u_regs.u_write_data._282_",
    "u_regs.u_write_data._281_",
    "u_regs.u_write_data._280_",
    "u_regs.u_write_data._279_",
    "u_regs.u_write_data._277_",
    "u_regs.u_write_data._275_",
    "rebuffer1788",
    "u_regs.u_write_data._273_",
    "rebuffer1791",
    "rebuffer1790",
    "u_regs.u_write_data._271_",
    "u_regs.u_write_data._269_",
    "rebuffer1792",
    "u_regs.u_write_data._268_",
    "u_regs.u_write_data._266_",
    "u_regs.u_write_data._265_",
    "u_regs.u_write_address._119_",
    "u_regs.u_write_address._118_",
    "u_regs.u_write_address._117_",
    "u_regs.u_write_address._115_",
    "u_regs.u_write_address._114_",
    "u_regs.u_write_address._113_",
    "u_regs.u_write_address._112_",
    "u_regs.u_write_address._111_",
    "u_regs.u_write_address._110_",
    "u_regs.u_write_address._109_",
    "u_regs.u_write_address._108_",
    "u_regs.u_write_address._107_",
    "u_regs.u_write_address._106_",
    "u_regs.u_write_address._105_",
    "u_regs.u_write_address._104_",
    "u_regs.u_write_address._091_",
    "u_regs.u_write_address._089_",
    "u_regs.u_write_address._087_",
    "u_regs.u_write_address._085_",
    "u_regs.u_write_address._083_",
    "u_regs.u_write_address._081_",
    "rebuffer1894",
    "u_regs.u_write_address._079_",
    "u_regs.u_write_address._077_",
    "u_regs.u_write_address._075_",
    "u_regs.u_write_address._073_",
    "u_regs.u_write_address._071_",
    "u_regs.u_write_address._070_",
    "u_regs.u_write_address._068_",
    "u_regs.u_write_address._067_",
    "u_regs.u_write_address._066_",
    "u_regs.u_write_address._065_",
    "u_regs.u_write_address._064_",
    "u_regs.u_write_address._063_",
    "u_regs.u_write_address._062_",
    "u_regs.u_enable_gate._02_",
    "u_regs.g_start[9].u_start_gate._02_",
    "u_regs.g_start[8].u_start_gate._02_",
    "u_regs.g_start[7].u_start_gate._02_",
    "u_regs.g_start[6].u_start_gate._02_",
    "u_regs.g_start[5].u_start_gate._02_",
    "u_regs.g_start[4].u_start_gate._02_",
    "u_regs.g_start[3].u_start_gate._02_",
    "u_regs.g_start[31].u_start_gate._02_",
    "u_regs.g_start[30].u_start_gate._02_",
    "u_regs.g_start[2].u_start_gate._02_",
    "u_regs.g_start[29].u_start_gate._02_",
    "u_regs.g_start[28].u_start_gate._02_",
    "u_regs.g_start[27].u_start_gate._02_",
    "u_regs.g_start[26].u_start_gate._02_",
    "u_regs.g_start[25].u_start_gate._02_",
    "u_regs.g_start[24].u_start_gate._02_",
    "u_regs.g_start[23].u_start_gate._02_",
    "u_regs.g_start[22].u_start_gate._02_",
    "u_regs.g_start[21].u_start_gate._02_",
    "u_regs.g_start[20].u_start_gate._02_",
    "rebuffer5088",
    "u_regs.g_start[1].u_start_gate._02_",
    "u_regs.g_start[19].u_start_gate._02_",
    "u_regs.g_start[18].u_start_gate._02_",
    "u_regs.g_start[17].u_start_gate._02_",
    "u_regs.g_start[16].u_start_gate._02_",
    "u_regs._2154_",
    "u_regs.g_start[15].u_start_gate._02_",
    "u_regs.g_start[14].u_start_gate._02_",
    "u_regs.g_start[13].u_start_gate._02_",
    "u_regs.g_start[12].u_start_gate._02_",
    "u_regs.g_start[11].u_start_gate._02_",
    "rebuffer542",
    "u_regs.g_start[10].u_start_gate._02_",
    "u_regs._3307_",
    "u_regs._2169_",
    "u_regs._2166_",
    "u_regs._3306_",
    "u_regs._3305_",
    "rebuffer1165",
    "hold7461",
    "hold7460",
    "u_regs._4047_",
    "u_regs._2153_",
    "rebuffer1167",
    "rebuffer5031",
    "rebuffer1168",
    "u_regs._2152_",
    "u_regs._2151_",
    "u_regs._2150_",
]
reason = "the write-order fix replaces the write handshake logic of the register block, and its old gates are removed once nothing reads them"

[power]
workload = "test=workload"

# FAULTS
[[fault]]
patch = "tests/faults/fill_hold_removed.patch"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/late_register_read.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/credit_pool_halved.patch"           # R1
fails = "bench:run/test=credits"

[[fault]]
patch = "tests/faults/straddle_second_read_dropped.patch" # R2
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/faults/straddle_hit_one_line.patch"        # R2
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/faults/request_ready_registered.patch"     # R3
fails = "bench:run/test=handshake"

[[fault]]
patch = "tests/faults/writeback_path_ignored.patch"       # R4
fails = "bench:run/test=traps"

[[fault]]
patch = "tests/faults/fence_start_not_quiet.patch"        # R5
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/stall_read_late.patch"              # R6
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/faults/bank_address_registered.patch"      # R8
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/faults/fill_window_before_redirect.patch"  # S1
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/fence_thread_selected.patch"        # S2
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/fence_end_before_redirect.patch"    # S2
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/fence_requests_kept.patch"          # S2
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/path_frozen_in_start.patch"         # S3
fails = "bench:run/test=traps"

[[fault]]
patch = "tests/faults/path_one_bit.patch"                 # S4
fails = "bench:run/test=traps"

[[fault]]
patch = "tests/faults/path_low_bit_compare.patch"         # S4
fails = "bench:run/test=traps"

[[fault]]
patch = "tests/faults/ahead_wraps_past_zero.patch"
fails = "bench:run/test=fills"


[[fault]]
patch = "tests/faults/write_passes_queued_read.patch"     # release 1.0, fixed by the ECO
fails = "bench:run/test=handshake"