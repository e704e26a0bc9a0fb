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

[power]
workload = "test=workload"

# TARGETS
# Hold at FF keeps at least 6 ps in both modes, beside the flow's 8 ps
# margin, at both grades (release 2.0).
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# Power outside the SRAMs at this grade's workload, 10% below release 2.0's
# (release 2.1)
[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 12.28

# Standard-cell area with the spares, within release 2.1's (README, targets)
[[goal]]
figure = "cell_area_um2"
max = 6733.9

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/decode_cluster.lef"
built = "build/handoff/decode_cluster.lef"

[[rebuilt]]
committed = "views/decode_cluster_*.lib"
built = "build/handoff/decode_cluster_*.lib"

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
patch = "tests/faults/write_passes_queued_read.patch"     # fixed in release 1.1
fails = "bench:run/test=handshake"

# FAULTS OF THE BENCH CHECKS OF RELEASE 1.3
[[fault]]
patch = "tests/faults/window_never_kept.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/request_nine_ahead.patch"
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/faults/fence_stop_late.patch"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/fence_end_one_line_left.patch"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/fill_write_late.patch"
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/faults/bank_turn_fixed.patch"
fails = "bench:run/test=workload"

# Release 1.2's RTL: a redirect on the edge where a FENCE.I ends
[[fault]]
patch = "tests/faults/released_fence_end.patch"
fails = "bench:run/test=fills"

# Release 2.1: a request count gate that stays shut when a fill line of its
# thread is dropped. The proof against release 2.0's RTL fails on it.
[[fault]]
patch = "tests/faults/count_gate_drop_missed.patch"
command = "make equiv-release"
says = "NOT-EQUIVALENT"

# Release 2.2's RTL: the bank order turned with time, and a read at halfword 3
# waited for the next line whatever the instruction's length
[[fault]]
patch = "tests/faults/bank_pointer_every_cycle.patch"
fails = "bench:run/test=credits"

[[fault]]
patch = "tests/faults/line_end_waits_next_line.patch"
fails = "bench:run/test=redirect"
