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
