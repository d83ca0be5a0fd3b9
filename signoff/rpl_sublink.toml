# ----------------------------------------------------------------------------
# rpl_sublink.toml : sign-off configuration of the sublink partition
# ----------------------------------------------------------------------------

include = "signoff/rpl_sublink.limits.toml"
design  = "designs/rpl_sublink.json"

[files]
synth = "build/rpl_sublink/results/asap7/rpl_sublink/base/1_2_yosys.v"
odb   = "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb"
gds   = "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.gds"

# M1 to M3 spacing classed by edge length, since the flow's deck drops every
# spacing marker that touches an edge of 36 nm or less
[decks]
own = ["scripts/metal_spacing.drc"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpl_sublink_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpl_sublink_shift.sdc"]

# ----------------------------------------------------------------------------
# Budgets of the links to the top, the partition's own (derived in the run
# record of the trial runs)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "phy_rx*"
modes     = ["func"]
input_ns  = [0.0, 0.540]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "phy_tx*"
modes     = ["func"]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ram_rdata*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ram_rvalid"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "mig_in_valid"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ram_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "mig_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "psn_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "map_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "link_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "sw_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*_rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The last flop of a chain drives scan_out, which is read only in shift mode.
# The chains are stitched by location, so the flops that end them follow
# the placement (P6).
[[crossing]]
scheme = "static"
from   = ["u_lane0_buffer.g_entry[*].entry_word", "u_lane1_buffer.g_entry[*].entry_word",
          "u_lane1_fifo.g_write_sync[0].u_write_pointer_sync.data_out"]
to     = ["scan_out"]
reason = "scan_out is read only in shift mode, where scan_clk clocks every chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane0_buffer.write_count[3]", "u_lane0_buffer.write_gray",
          "u_lane1_buffer.write_count[3]", "u_lane1_buffer.write_gray",
          "u_lane0_fifo.read_gray", "u_lane0_fifo.write_gray", "u_lane0_fifo.write_count[3]",
          "u_lane1_fifo.read_gray", "u_lane1_fifo.write_gray", "u_lane1_fifo.write_count[3]",
          "u_lane0_fifo.read_request", "u_lane0_fifo.write_request",
          "u_lane0_fifo.u_read_request_sync.data_out", "u_lane0_fifo.u_write_request_sync.data_out",
          "u_lane1_fifo.read_request", "u_lane1_fifo.write_request",
          "u_lane1_fifo.u_read_request_sync.data_out", "u_lane1_fifo.u_write_request_sync.data_out",
          "u_lane0_rx.locked", "u_lane1_rx.locked", "u_lane_tx.running", "u_lane_tx.flit_toggle"]
reason = "Gray pointers of the elastic buffers and transmit FIFOs, the FIFOs' reset handshakes, the lane lock and transmit running flags and the sent-flit toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane0_buffer.g_entry[*].entry_word", "u_lane1_buffer.g_entry[*].entry_word",
          "u_lane0_fifo.g_entry[*].entry_word", "u_lane1_fifo.g_entry[*].entry_word"]
reason = "buffer and FIFO words, read only where the synchronized Gray pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["cfg_sublink_id"]
reason = "the top ties each partition's index to a constant, so it never changes while the clocks run"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "lane0_rx_rst_n", "lane1_rx_rst_n"]
reason = "each asynchronous reset enters its own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.second_stage", "u_lane0_reset_sync.second_stage", "u_lane1_reset_sync.second_stage"]
reason = "an elastic buffer takes each side's synchronized reset through a reset synchronizer of the other side's clock"

# ----------------------------------------------------------------------------
# Macros of the top, which the top's bench needs around the partition
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Faults planted to show the project's own checks fail
# ----------------------------------------------------------------------------

# Only a run from a random power-up state shows a replay limit flag that
# keeps its power-up value, since the flag clears itself while UP
[[fault]]
name  = "replay_fail_hold"
patch = "tests/faults/replay_fail_hold.patch"
fails = "bench"

[[fault]]
name    = "scan_moved_si"
build   = "python3 tests/faults/scan_moved_si.py"
command = "scripts/scan_shift.sh rpl_sublink"
says    = "broken after"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.v"]

[[fault]]
name    = "scan_gate_enable"
build   = "python3 tests/faults/scan_gate_enable.py"
command = "scripts/scan_shift.sh rpl_sublink"
says    = "bits wrong"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.v"]

[[fault]]
name    = "scan_in_to_d"
build   = "python3 tests/faults/scan_in_to_d.py"
command = "scripts/scan_shift.sh rpl_sublink"
says    = "more than its chain's first SI"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.v"]

[[fault]]
name    = "slow_gray_bit"
build   = "openroad -exit -no_init tests/faults/slow_gray_bit.tcl"
command = "openroad -exit -no_init -threads 2 scripts/gray_bus.tcl"
says    = "gray_bus: FAIL"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb",
           "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.spef"]

[[fault]]
name    = "late_clock_leaf"
build   = "openroad -exit -no_init tests/faults/late_clock_leaf.tcl"
command = "env CLOCK_ODB=build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb CLOCK_SPEF=build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.spef openroad -exit -no_init -threads 2 scripts/clock_tree.tcl"
says    = "clock_tree: FAIL"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb",
           "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.spef"]

[[fault]]
name    = "slvt_everywhere"
build   = "openroad -exit -no_init tests/faults/slvt_everywhere.tcl"
command = "env SLVT_TOP_ODB= openroad -exit -no_init -threads 2 scripts/slvt_share.tcl"
says    = "slvt_share: FAIL"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb"]
