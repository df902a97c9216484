// Small top netlist with two small lanes, one lane chain extended by a top flop, and two own chains.
module fbc_top (clk_core,
    clk_fabric,
    rst_core_n,
    rst_fabric_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk_core;
 input clk_fabric;
 input rst_core_n;
 input rst_fabric_n;
 input scan_en;
 input scan_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire enable;
 wire core_reset;
 wire fabric_clock;
 wire lane_out;
 wire t0;
 wire t1;
 wire t2;
 wire t3;
 wire [3:0] lane0_out;
 wire [3:0] lane1_out;

 BUFx4_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable));
 OR2x2_ASAP7_75t_R reset_hold (.A(rst_core_n),
    .B(scan_mode),
    .Y(core_reset));
 BUFx2_ASAP7_75t_L fabric_buffer (.A(clk_fabric),
    .Y(fabric_clock));
 fbc_lane u_lane_0 (.clk_core(clk_core),
    .rst_core_n(core_reset),
    .scan_en(enable),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({lane0_out[3],
    lane0_out[2],
    lane0_out[1],
    lane_out}));
 fbc_lane u_lane_1 (.clk_core(clk_core),
    .rst_core_n(core_reset),
    .scan_en(enable),
    .scan_in(scan_in[7:4]),
    .scan_out(lane1_out));
 SDFHx1_ASAP7_75t_R \u_top.extend$_DFF_P_  (.CLK(clk_core),
    .QN(t0),
    .D(core_reset),
    .SE(enable),
    .SI(lane_out));
 SDFHx1_ASAP7_75t_R \u_top.own[0]$_DFF_P_  (.CLK(clk_core),
    .QN(t1),
    .D(t0),
    .SE(enable),
    .SI(scan_in[8]));
 SDFHx2_ASAP7_75t_SL \u_top.own[1]$_DFF_P_  (.CLK(clk_core),
    .QN(t2),
    .D(t1),
    .SE(enable),
    .SI(t1));
 SDFHx1_ASAP7_75t_R \u_fabric.own$_DFF_P_  (.CLK(fabric_clock),
    .QN(t3),
    .D(rst_fabric_n),
    .SE(enable),
    .SI(scan_in[9]));
 assign scan_out[0] = t0;
 assign scan_out[1] = lane0_out[1];
 assign scan_out[2] = lane0_out[2];
 assign scan_out[3] = lane0_out[3];
 assign scan_out[7:4] = lane1_out;
 assign scan_out[8] = t2;
 assign scan_out[9] = t3;
endmodule
