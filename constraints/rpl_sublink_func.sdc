# ============================================================================
# rpl_sublink_func.sdc : sublink partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk     -period 1000.0 [get_ports core_clk]
create_clock -name lane0_rx_clk -period 1204.7 [get_ports lane0_rx_clk]
create_clock -name lane1_rx_clk -period 1204.7 [get_ports lane1_rx_clk]
create_clock -name tx_clk       -period 1204.7 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {lane0_rx_clk lane1_rx_clk tx_clk}]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# PHY receive (lane clocks)
# ----------------------------------------------------------------------------

set lane0 [at_mean_arrival lane0_rx_clk]
set_input_delay {*}$lane0 -max 540 [get_ports {phy_rx0_data[*] phy_rx0_valid}]
set_input_delay {*}$lane0 -min 0   [get_ports {phy_rx0_data[*] phy_rx0_valid}]

set lane1 [at_mean_arrival lane1_rx_clk]
set_input_delay {*}$lane1 -max 540 [get_ports {phy_rx1_data[*] phy_rx1_valid}]
set_input_delay {*}$lane1 -min 0   [get_ports {phy_rx1_data[*] phy_rx1_valid}]

# ----------------------------------------------------------------------------
# PHY transmit (tx_clk)
# ----------------------------------------------------------------------------

set transmit [at_mean_arrival tx_clk]
set_output_delay {*}$transmit -max 480 [get_ports {phy_tx0_data[*] phy_tx1_data[*]}]
set_output_delay {*}$transmit -min 0   [get_ports {phy_tx0_data[*] phy_tx1_data[*]}]

# ----------------------------------------------------------------------------
# Switch streams (core_clk)
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set switch_inputs  [get_ports {sw_tx_data[*] sw_tx_valid sw_tx_last sw_rx_ready}]
set switch_outputs [get_ports {sw_rx_data[*] sw_rx_valid sw_rx_last sw_tx_ready}]

set_input_delay  {*}$core -max 550 $switch_inputs
set_input_delay  {*}$core -min 0   $switch_inputs
set_output_delay {*}$core -max 550 $switch_outputs
set_output_delay {*}$core -min 0   $switch_outputs

# ----------------------------------------------------------------------------
# Links to the top (core_clk)
# ----------------------------------------------------------------------------

# The outside share of each link is its longest top-level wire at 80 ps per
# 100 um (a repaired 600 um net on M5 RC at SS), plus the far register's setup
# or clock-to-output and 100 ps of core_clk skew between the levels.

# Replay SRAM request: up to 250 um to the SRAM (ledge partitions), 55 ps setup
set sram_request [get_ports {ram_req ram_write ram_addr[*] ram_wdata[*]}]
set_output_delay {*}$core -max 400 $sram_request
set_output_delay {*}$core -min 0   $sram_request

# Relay register beside the partition: up to 150 um
set sram_return [get_ports {ram_rdata[*] ram_rvalid mig_in_valid}]
set_input_delay {*}$core -max 300 $sram_return
set_input_delay {*}$core -min 0   $sram_return

# Failover, PSN and map logic above the ledge: up to 690 um from sublink 0
set control_outputs [get_ports {
    mig_ready mig_port_busy
    psn_req psn_enter psn_enter_psn[*] psn_enter_slot[*] psn_enter_ssn[*]
    psn_release psn_release_psn[*]
    map_write map_lookup map_psn[*]
    link_state[*] link_rx_streams[*] link_restart_seen link_restart_clear
    evt_*
}]
set_output_delay {*}$core -max 700 $control_outputs
set_output_delay {*}$core -min 0   $control_outputs

set control_inputs [get_ports {
    cfg_enable cfg_restart
    mig_target mig_hold
    psn_gnt psn_gnt_count[*]
    map_lookup_done map_lookup_hit
    link_origin_busy[*] link_return_ok link_return_clean link_stream_held link_force_down
}]
set_input_delay {*}$core -max 700 $control_inputs
set_input_delay {*}$core -min 0   $control_inputs

# ----------------------------------------------------------------------------
# Resets and test ports
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n tx_rst_n lane0_rx_rst_n lane1_rx_rst_n}]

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

# The last flip-flop of each chain drives scan_out, which the tester captures
# only in shift mode
set_false_path -to $scan_outputs

# cfg_sublink_id is tied at the top, so it is bounded like an asynchronous
# input rather than given a share of the cycle
set strap_inputs [get_ports {cfg_sublink_id[*]}]
set_max_delay 700 -ignore_clock_latency -from $strap_inputs

# No hold relation exists for a tied input
set_false_path -hold -from $strap_inputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing is a two-stage synchronizer, a Gray pointer or a word that a
# synchronized pointer qualifies. Each is bounded to 700 ps of data path, and
# hold between asynchronous clocks has no meaning. Pairs of clocks with no
# crossing are left out, so that a new path between them fails timing.

# Lane 0 elastic buffer: write pointer, words and reset to the core side
set_max_delay 700 -ignore_clock_latency -from [get_clocks lane0_rx_clk] -to [get_clocks core_clk]
# Lane 0 elastic buffer: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks lane0_rx_clk] -to [get_clocks core_clk]

# Lane 0 elastic buffer: read pointer and reset to the lane side
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane0_rx_clk]
# Lane 0 elastic buffer: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane0_rx_clk]

# Lane 1 elastic buffer: write pointer, words and reset to the core side
set_max_delay 700 -ignore_clock_latency -from [get_clocks lane1_rx_clk] -to [get_clocks core_clk]
# Lane 1 elastic buffer: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks lane1_rx_clk] -to [get_clocks core_clk]

# Lane 1 elastic buffer: read pointer and reset to the lane side
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane1_rx_clk]
# Lane 1 elastic buffer: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane1_rx_clk]

# Transmit FIFOs: write pointer, words and reset to the transmit side
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFOs: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit FIFOs: read pointer, underrun and reset to the core side
set_max_delay 700 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Transmit FIFOs: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
