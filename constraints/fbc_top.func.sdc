# CLOCKS
set core_period 909
set fabric_period 2500
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow sets scan_free to time shift paths at the functional clocks, so
# that hold repair also covers the chains.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # scan_mode is constant in both sign-off modes and opens no shift path.
    # It is cut rather than held, so that its net, which reaches the reset
    # gates all over the die, still gets repaired for slew and load.
    set_false_path -from [get_ports scan_mode]
    # scan_en is constant in both sign-off modes, and the flow times it only
    # for hold on the chains. Its setup is cut: the clock gates near the root
    # of the tree, the fabric registers behind the crossing bound and the
    # lanes' enable trees could never meet a budget counted from the mean
    # register arrival, and sign-off never asks them to.
    set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {pix_* scan_out[*]}]
set_load 15 [get_ports axi_*]
set_load 10 [get_ports ahb_*]

# CLOCK CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set stream_in [get_ports {pix_data[*] pix_valid pix_sof}]
set_input_delay {*}$core -max 364 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 364 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_out [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awid[*]
    axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core -max 455 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 455 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# CLOCK FABRIC PORTS
set fabric [at_mean_arrival clk_fabric]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN PORTS
# The chains of the lanes and of the core registers shift on clk_core, the
# last chain on clk_fabric. The tester takes a tenth of the period, which
# leaves the rest to the wires between the south pins and the lanes.
set fabric_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max [expr {0.1 * $fabric_period}] [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max [expr {0.1 * $fabric_period}] [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# RESETS
# Both reset pins are asynchronous and end at the first flop of their own
# synchronizer. The bound of one period of that clock keeps the pin's wire
# short enough that the synchronizer sees a level change in the next cycle.
# The input delays of zero only start the paths that the bounds measure.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] $fabric_period
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CLOCK CROSSINGS
# clk_core and clk_fabric are asynchronous, and every path between them ends
# at a synchronizer or at a register that a synchronized handshake enables.
# One core period bounds each such path that has no tighter bound below.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $core_period
# Hold between asynchronous clocks has no meaning, since every phase occurs.
# This also cuts hold on the bounded paths below.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# SETTINGS CROSSING
# The holding register is loaded one fabric period before the request rises
# and does not change until the handshake ends. The core loads the applied
# settings two synchronizer stages after the request arrives, so one core
# period on these wires keeps every bit settled well before that load.
set hold_register [get_cells u_control.u_config_send.hold_*]
set applied [get_cells {u_control.u_config_receive.cfg_enable* u_control.u_config_receive.cfg_frame_base*
    u_control.u_config_receive.cfg_header_base* u_control.u_config_receive.cfg_tiles*}]
set_max_delay -ignore_clock_latency -from $hold_register -to $applied $core_period

# STATUS CROSSING
# A Gray count can step on consecutive core clocks. Every bit reaches the
# first synchronizer stage within 800 ps of its launch, below one core
# period, so a step has landed before the next one leaves and the fabric side
# never samples two changing bits. The 109 ps left over cover the clock skew
# between the count registers, which the bound ignores.
set gray_bound 800
set_max_delay -ignore_clock_latency -from [get_cells u_control.u_status_cross.error_gray*] \
    -to [get_cells u_control.u_status_cross.u_error_sync.stage1*] $gray_bound
set_max_delay -ignore_clock_latency -from [get_cells u_control.u_status_cross.frame_gray*] \
    -to [get_cells u_control.u_status_cross.u_frame_sync.stage1*] $gray_bound
# The counts clear one core clock after cfg_ready falls. The same bound on
# the ready level lets the fabric side see CORE_READY low no later than the
# jump to zero.
set_max_delay -ignore_clock_latency -from [get_cells u_control.u_config_receive.cfg_ready*] \
    -to [get_cells u_control.u_config_send.u_ready_sync.stage1*] $gray_bound
