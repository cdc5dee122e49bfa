# ============================================================================
# lmx_func.sdc: functional mode constraints for lmx
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The speed grade sets the clock periods and the bounds derived from them:
# LMX_CLK_PERIOD, LMX_ACLK_PERIOD and LMX_RST_MAX_DELAY, in ns, are passed in
# by the flow (constraints/grades.mk) and by each sign-off configuration's
# mode variables. aclk runs at half clk in every grade.
foreach grade_variable {LMX_CLK_PERIOD LMX_ACLK_PERIOD LMX_RST_MAX_DELAY} {
    if {![info exists ::env($grade_variable)]} {
        error "lmx_func.sdc: $grade_variable is not set; the speed grade gives it"
    }
}
set clk_period    $::env(LMX_CLK_PERIOD)
set aclk_period   $::env(LMX_ACLK_PERIOD)
set rst_max_delay $::env(LMX_RST_MAX_DELAY)
if {abs($aclk_period - 2.0 * $clk_period) > 0.001} {
    error "lmx_func.sdc: aclk ($aclk_period ns) is not half the rate of clk ($clk_period ns)"
}

create_clock -name clk  -period $clk_period  [get_ports clk]

# aclk has its own port but the same source as clk at half the rate, so its
# rising edges fall on every other clk edge and the crossings are timed as
# synchronous paths
create_clock -name aclk -period $aclk_period -waveform [list 0.0 $clk_period] [get_ports aclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so the scan flip-flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers drive every register's reset
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set video_in    [get_ports {vid*_tvalid vid*_tdata[*] vid*_tkeep[*] vid*_tlast vid*_tuser}]
set video_out   [get_ports {vid*_tready}]
set eth_in      [get_ports {eth_tvalid eth_tdata[*] eth_tkeep[*] eth_tlast eth_tuser}]
set eth_out     [get_ports {eth_tready}]
set audio_in    [get_ports {aud*_tvalid aud*_tdata[*] aud*_tkeep[*] aud*_tlast}]
set audio_out   [get_ports {aud*_tready}]
set control_in  [get_ports {ctl_tvalid ctl_tdata[*] ctl_tkeep[*] ctl_tlast}]
set control_out [get_ports {ctl_tready}]
set credit_in   [get_ports {crd_inc[*]}]
set phy_in      [get_ports {phy_ready}]
set link_out    [get_ports {link_valid link_data[*]}]
set axil_in     [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out    [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                            s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set scan_clk_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_aclk_in  [get_ports {scan_in[7]}]
set scan_aclk_out [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Video streams
set_input_delay  {*}$clk_outside -max 3.2 $video_in
set_input_delay  {*}$clk_outside -min 0.0 $video_in
set_output_delay {*}$clk_outside -max 3.2 $video_out
set_output_delay {*}$clk_outside -min 0.0 $video_out

# Ethernet stream
set_input_delay  {*}$clk_outside -max 2.9 $eth_in
set_input_delay  {*}$clk_outside -min 0.0 $eth_in
set_output_delay {*}$clk_outside -max 2.9 $eth_out
set_output_delay {*}$clk_outside -min 0.0 $eth_out

# Audio streams
set_input_delay  {*}$clk_outside -max 2.9 $audio_in
set_input_delay  {*}$clk_outside -min 0.0 $audio_in
set_output_delay {*}$clk_outside -max 2.9 $audio_out
set_output_delay {*}$clk_outside -min 0.0 $audio_out

# Control stream
set_input_delay  {*}$clk_outside -max 2.9 $control_in
set_input_delay  {*}$clk_outside -min 0.0 $control_in
set_output_delay {*}$clk_outside -max 2.9 $control_out
set_output_delay {*}$clk_outside -min 0.0 $control_out

# Credit returns
set_input_delay  {*}$clk_outside -max 3.2 $credit_in
set_input_delay  {*}$clk_outside -min 0.0 $credit_in

# Link to the PHY
set_input_delay  {*}$clk_outside -max 2.9 $phy_in
set_input_delay  {*}$clk_outside -min 0.0 $phy_in
set_output_delay {*}$clk_outside -max 2.9 $link_out
set_output_delay {*}$clk_outside -min 0.0 $link_out

# AXI4-Lite
set_input_delay  {*}$aclk_outside -max 5.0 $axil_in
set_input_delay  {*}$aclk_outside -min 0.0 $axil_in
set_output_delay {*}$aclk_outside -max 5.0 $axil_out
set_output_delay {*}$aclk_outside -min 0.0 $axil_out

# Scan ports, chains 0 to 6 on clk and chain 7 on aclk
# The chains run through functional flip-flops, so these ports carry live
# paths in this mode too.
set_input_delay  {*}$clk_outside  -max 2.9 $scan_clk_in
set_input_delay  {*}$clk_outside  -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside  -max 2.9 $scan_clk_out
set_output_delay {*}$clk_outside  -min 0.0 $scan_clk_out
set_input_delay  {*}$aclk_outside -max 2.9 $scan_aclk_in
set_input_delay  {*}$aclk_outside -min 0.0 $scan_aclk_in
set_output_delay {*}$aclk_outside -max 2.9 $scan_aclk_out
set_output_delay {*}$aclk_outside -min 0.0 $scan_aclk_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the two reset synchronizers here.
# Its release is bounded to half a clk cycle at both (3.5 ns at 140 MHz,
# 3.1 ns at 160 MHz, from the grade), so the clk domain never leaves reset
# after the aclk domain; removal is left to the synchronizers.
set_max_delay $rst_max_delay -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
