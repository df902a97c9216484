// Small lane netlist with four stitched chains for the scan shift check.
module fbc_lane (clk_core,
    rst_core_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire enable;
 wire gated_clock;
 wire data;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire b0;
 wire i0;
 wire i1;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_core),
    .ENA(1'b0),
    .GCLK(gated_clock),
    .SE(enable));
 AND2x2_ASAP7_75t_R data_gate (.A(rst_core_n),
    .B(q7),
    .Y(data));
 SDFHx1_ASAP7_75t_R \chain0.first$_DFF_P_  (.CLK(clk_core),
    .QN(q0),
    .D(data),
    .SE(enable),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_L \chain0.second$_DFF_P_  (.CLK(clk_core),
    .QN(q1),
    .D(q0),
    .SE(enable),
    .SI(q0));
 SDFHx1_ASAP7_75t_R \chain1.first$_DFF_P_  (.CLK(gated_clock),
    .QN(q2),
    .D(data),
    .SE(enable),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_SL chain1_buffer (.A(q2),
    .Y(b0));
 SDFHx3_ASAP7_75t_R \chain1.second$_DFF_P_  (.CLK(gated_clock),
    .QN(q3),
    .D(q1),
    .SE(enable),
    .SI(b0));
 INVx1_ASAP7_75t_SL chain1_inverter (.A(q3),
    .Y(i0));
 SDFHx1_ASAP7_75t_R \chain1.third$_DFF_P_  (.CLK(gated_clock),
    .QN(q4),
    .D(q3),
    .SE(enable),
    .SI(i0));
 SDFHx1_ASAP7_75t_L \chain2.first$_DFF_P_  (.CLK(clk_core),
    .QN(q5),
    .D(data),
    .SE(enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain3.first$_DFF_P_  (.CLK(clk_core),
    .QN(q6),
    .D(q5),
    .SE(enable),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3.second$_DFF_P_  (.CLK(clk_core),
    .QN(q7),
    .D(q6),
    .SE(enable),
    .SI(q6));
 INVx1_ASAP7_75t_R out_inverter (.A(q7),
    .Y(i1));
 assign scan_out[0] = q1;
 assign scan_out[1] = q4;
 assign scan_out[2] = q5;
 assign scan_out[3] = i1;
endmodule
