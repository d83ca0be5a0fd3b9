# ============================================================================
# marne_rpl_func.sdc : port top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name lane${lane}_rx_clk -period 1204.7 [get_ports lane${lane}_rx_clk]
}
create_clock -name tx_clk  -period 1204.7  [get_ports tx_clk]
create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -setup 35 [get_clocks {lane*_rx_clk tx_clk}]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock and the
# reset synchronizers drive their outputs
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flip-flops capture D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The partition view has no slew limit on its pins, so without this a net
# from the failover block to the eight partitions reached them unbuffered at
# 5 ns. The kit's own limit (320 ps) now holds at partition pins too.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# PHY receive (lane clocks)
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < 16} {incr lane} {
    set receive [at_mean_arrival lane${lane}_rx_clk]
    set lane_inputs [get_ports "phy_rx${lane}_data\[*\] phy_rx${lane}_valid"]
    set_input_delay {*}$receive -max 540 $lane_inputs
    set_input_delay {*}$receive -min 0   $lane_inputs
}

# ----------------------------------------------------------------------------
# PHY transmit (tx_clk)
# ----------------------------------------------------------------------------

set transmit [at_mean_arrival tx_clk]
set_output_delay {*}$transmit -max 480 [get_ports {phy_tx*_data[*]}]
set_output_delay {*}$transmit -min 0   [get_ports {phy_tx*_data[*]}]

# ----------------------------------------------------------------------------
# Switch streams (core_clk)
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set switch_inputs  [get_ports {sw_tx*_data[*] sw_tx*_valid sw_tx*_last sw_rx*_ready}]
set switch_outputs [get_ports {sw_rx*_data[*] sw_rx*_valid sw_rx*_last sw_tx*_ready}]

set_input_delay  {*}$core -max 550 $switch_inputs
set_input_delay  {*}$core -min 0   $switch_inputs
set_output_delay {*}$core -max 550 $switch_outputs
set_output_delay {*}$core -min 0   $switch_outputs

# ----------------------------------------------------------------------------
# APB (apb_clk)
# ----------------------------------------------------------------------------

set register [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$register -max 4000 $apb_inputs
set_input_delay  {*}$register -min 0    $apb_inputs
set_output_delay {*}$register -max 4000 $apb_outputs
set_output_delay {*}$register -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Resets and test ports
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n tx_rst_n apb_rst_n lane*_rx_rst_n}]

# Asynchronous resets reach only the reset synchronizers, which retime the
# release, so the assertion is bounded like a crossing
set_max_delay 700 -ignore_clock_latency -from $resets

# No hold relation exists for an asynchronous reset
set_false_path -hold -from $resets

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 550 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# scan_in is bounded like an asynchronous input, because it reaches only the
# first SI of a chain of any clock and scan_en holds SI out of use here
set_max_delay 700 -ignore_clock_latency -from $scan_inputs

# No hold relation exists for scan_in in functional mode
set_false_path -hold -from $scan_inputs

# Scan outputs are captured by the tester only in shift mode
set_false_path -to $scan_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The crossings of the lane clocks and tx_clk lie inside the partitions and
# are bounded by the partition's own constraints. The top's own crossings
# are the APB register handshakes, each a synchronized toggle or a word that
# it qualifies, bounded to 700 ps of data path.

# APB requests and write data to the core domain
set_max_delay 700 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# APB requests: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core acknowledges, read data and events to the APB domain
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core acknowledges: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
