# CLOCKS
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Shift holds the scan enable high, so only the chains are timed at the flops.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# PORT ENVIRONMENT
set inputs [get_ports {rst_core_n in_valid in_data[*] out_credit scan_in[*]}]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# PORT BUDGETS
# The longest link wire, 490 to 580 um to lanes 0, 1 and 7, needs about 59%
# of the period at the top. The lane's port registers take the clock up to
# 45 ps after the mean arrival at SS and 25 ps before it at FF, so its own
# share must cover that swing, the QN inverter of the scan flops and the hold
# buffers that the early arrival at its inputs and the guaranteed
# clock-to-output at its outputs ask for. The top therefore takes 75% on
# out_credit, 70% on the other long links and 62% on the station link, whose
# station sits in the strip beside its lane. Hold is split by negative
# minimum delays as in the six-lane lane (budgets note).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set input_link [get_ports {in_valid in_data[*]}]
set credit_input [get_ports out_credit]
set scan_inputs [get_ports {scan_in[*]}]
set reset_input [get_ports rst_core_n]
set size_outputs [get_ports {out_ready out_size[*] out_raw}]
set credit_output [get_ports in_credit]
set station_link [get_ports {out_valid out_data[*] out_last}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $input_link
set_input_delay {*}$outside -min -25 $input_link
set_input_delay {*}$outside -max [expr {0.75 * $period}] $credit_input
set_input_delay {*}$outside -min 0 $credit_input
set_input_delay {*}$outside -max [expr {0.60 * $period}] $scan_inputs
set_input_delay {*}$outside -min -35 $scan_inputs
set_input_delay {*}$outside -max [expr {0.60 * $period}] $reset_input
set_input_delay {*}$outside -min 0 $reset_input
set_output_delay {*}$outside -max [expr {0.70 * $period}] $size_outputs
set_output_delay {*}$outside -min -40 $size_outputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $credit_output
set_output_delay {*}$outside -min -10 $credit_output
set_output_delay {*}$outside -max [expr {0.62 * $period}] $station_link
set_output_delay {*}$outside -min -40 $station_link
set_output_delay {*}$outside -max [expr {0.66 * $period}] $scan_outputs
set_output_delay {*}$outside -min -50 $scan_outputs
