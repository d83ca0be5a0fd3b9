# ----------------------------------------------------------------------------
# marne_rpl.toml : sign-off configuration of the port top level
# ----------------------------------------------------------------------------

# The bump feed points of the grid are generated (make top_bumps)
include = ["signoff/marne_rpl.limits.toml", "signoff/marne_rpl.bumps.toml"]
design  = "designs/marne_rpl.json"

# The audit behind sdc, exceptions, clocks and constrained ran past its
# 60-minute limit on the routed top of T19
patience = 3

[files]
synth = "build/marne_rpl/results/asap7/marne_rpl/base/1_2_yosys.v"
odb   = "build/marne_rpl/results/asap7/marne_rpl/base/6_final.odb"
gds   = "build/marne_rpl/results/asap7/marne_rpl/base/6_final.gds"

# M1 to M3 spacing classed by edge length, since the flow's deck drops every
# spacing marker that touches an edge of 36 nm or less
[decks]
own = ["scripts/metal_spacing.drc"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/marne_rpl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marne_rpl_shift.sdc"]

# ----------------------------------------------------------------------------
# Budgets of the project's own
# ----------------------------------------------------------------------------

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

# Reset synchronizers of the top
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
to     = ["u_core_reset_sync.*", "u_apb_reset_sync.*"]
reason = "each asynchronous reset of the top enters its own reset synchronizer"

# Partition reset pins
# The check sees no further than a partition's pin, so these are taken on
# the reason. The partition's own sign-off holds each of these pins to
# scheme reset at its own synchronizer.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n", "lane*_rx_rst_n"]
to     = ["u_sublink*.core_rst_n", "u_sublink*.tx_rst_n", "u_sublink*.lane*_rx_rst_n"]
reason = "each raw reset enters a reset synchronizer inside the partition, which the partition's crossings check verifies; not verifiable at the top"

# Scan ports of the partitions
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_sublink*.scan_in"]
reason = "scan_in reaches only the first SI of a chain inside the partition, which scan_en = 0 keeps out of use in func mode; not verifiable at the top"

[[crossing]]
scheme = "other"
from   = ["u_sublink*.scan_out", "u_apb_regs.*"]
to     = ["scan_out"]
reason = "the last flip-flop of a chain drives scan_out, which is read only in shift mode, where scan_clk clocks every chain"

# APB register handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.config_toggle", "u_apb_reset_sync.second_stage",
          "u_apb_regs.ack", "u_apb_regs.irq_core", "u_apb_regs.core_reset_n"]
reason = "request, configuration toggle, acknowledge and interrupt flags and each side's reset state, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_word", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
reason = "request words are held from before the request is raised until its acknowledge, and taken in the core domain only in the cycle that the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.ctrl", "u_apb_regs.drain", "u_apb_regs.irq_enable"]
reason = "configuration registers, taken in the core domain when the synchronized toggle changes, or in the first cycle after a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_rdata"]
reason = "core read data is held from the acknowledge until the next request, and loaded into apb_prdata only once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "rpl_sublink"
lef  = "build/rpl_sublink/results/asap7/rpl_sublink/base/rpl_sublink.lef"
gds  = "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.gds"
lib  = { slow = "build/rpl_sublink/results/asap7/rpl_sublink/base/rpl_sublink_slow.lib", fast = "build/rpl_sublink/results/asap7/rpl_sublink/base/rpl_sublink_fast.lib", typical = "build/rpl_sublink/results/asap7/rpl_sublink/base/rpl_sublink_typ.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every writable field of the registers lies in bits 15:0 (Marne-RPL
# interface, section 5), so no register reads the upper half of the APB3
# write data.
[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the registers' writable fields lie in bits 15:0 of the 32-bit APB3 write data"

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
patch   = "tests/faults/reset_x_last.patch"
command = "scripts/reset_x.sh"
says    = "unknown after reset: sw_rx0_last"

[[fault]]
name    = "moved_bump"
build   = "python3 tests/faults/moved_bump.py"
command = "make --no-print-directory top_bumps_check"
says    = "top_bumps_check: FAIL"
needs   = ["build/marne_rpl/results/asap7/marne_rpl/base/2_floorplan.odb"]

[[fault]]
name    = "slow_sram_return"
build   = "openroad -exit -no_init tests/faults/slow_sram_return.tcl"
command = "sta -no_splash -exit scripts/flat_timing.tcl"
says    = "flat_timing: FAIL"
needs   = ["build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb",
           "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.v",
           "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.spef",
           "build/marne_rpl/results/asap7/marne_rpl/base/6_final.v",
           "build/marne_rpl/results/asap7/marne_rpl/base/6_final.spef"]
