# Block boundary, shared by every mode

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbor drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]

# Pixel port
set px_inputs [get_ports {px_valid px_data[*] px_sof px_eor}]
set_input_delay {*}$core_outside -max [expr {$px_share * $core_period}] $px_inputs
set_input_delay {*}$core_outside -min 0 $px_inputs
set_output_delay {*}$core_outside -max [expr {$px_share * $core_period}] [get_ports px_ready]
set_output_delay {*}$core_outside -min 0 [get_ports px_ready]

# Disk record port
set disk_outputs [get_ports {disk_valid disk_data[*]}]
set_input_delay {*}$core_outside -max [expr {$disk_share * $core_period}] [get_ports disk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports disk_ready]
set_output_delay {*}$core_outside -max [expr {$disk_share * $core_period}] $disk_outputs
set_output_delay {*}$core_outside -min 0 $disk_outputs

# Register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max [expr {$axi_share * $cfg_period}] $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max [expr {$axi_share * $cfg_period}] $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports, chains 0 to 6 on core_clk and chain 7 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]
