module mmu (clk, rst_n, axi_clk, axi_aresetn, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_aresetn;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire clk_5;
 wire q_6_0_n;
 wire lockup_7;
 wire q_0_0;
 wire q_0_1;
 wire q_1_0;
 wire q_1_1;
 wire q_2_0;
 wire q_2_1;
 wire q_3_0;
 wire q_3_1;
 wire q_4_0;
 wire q_4_1;
 wire q_5_0;
 wire q_5_1;
 wire q_6_0;
 wire q_6_1;
 wire q_7_0;
 wire q_7_1;

 ICGx1_ASAP7_75t_R gate_5 (.CLK(clk),
    .ENA(1'b0),
    .SE(1'b0),
    .GCLK(clk_5));
 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk),
    .QN(q_0_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk),
    .QN(q_0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_0_0));
 BUFx2_ASAP7_75t_R out_0 (.A(q_0_1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk),
    .QN(q_1_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL flop_1_1 (.CLK(clk),
    .QN(q_1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_1_0));
 BUFx2_ASAP7_75t_R out_1 (.A(q_1_1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_SL flop_2_0 (.CLK(clk),
    .QN(q_2_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk),
    .QN(q_2_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_2_0));
 BUFx2_ASAP7_75t_R out_2 (.A(q_2_1),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk),
    .QN(q_3_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(clk),
    .QN(q_3_1),
    .D(rst_n),
    .SE(1'b0),
    .SI(q_3_0));
 BUFx2_ASAP7_75t_R out_3 (.A(q_3_1),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(clk),
    .QN(q_4_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_SL flop_4_1 (.CLK(clk),
    .QN(q_4_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_4_0));
 BUFx2_ASAP7_75t_R out_4 (.A(q_4_1),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_SL flop_5_0 (.CLK(clk_5),
    .QN(q_5_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(clk_5),
    .QN(q_5_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_5_0));
 BUFx2_ASAP7_75t_R out_5 (.A(q_5_1),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(clk),
    .QN(q_6_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L flop_6_1 (.CLK(clk),
    .QN(q_6_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(q_6_0_n));
 BUFx2_ASAP7_75t_R out_6 (.A(q_6_1),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(clk),
    .QN(q_7_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_SL flop_7_1 (.CLK(axi_clk),
    .QN(q_7_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(lockup_7));
 BUFx2_ASAP7_75t_R out_7 (.A(q_7_1),
    .Y(scan_out[7]));
 INVx1_ASAP7_75t_R invert_6 (.A(q_6_0),
    .Y(q_6_0_n));
 DLLx1_ASAP7_75t_R lockup_7 (.CLK(clk),
    .D(q_7_0),
    .Q(lockup_7));
endmodule
