module spare_case (a,
    b,
    c,
    clk,
    scan_en,
    scan_in,
    scan_out,
    y);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;

 wire n1;
 wire n2;
 wire q;
 wire scan_link;
 wire spare_00_low;
 wire spare_00_high;
 wire spare_01_low;
 wire spare_01_high;

 NAND2x1_ASAP7_75t_R u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_R u_out (.A(n1),
    .Y(y));
 SDFHx1_ASAP7_75t_R u_reg (.CLK(clk),
    .D(n1),
    .QN(scan_link),
    .SE(scan_en),
    .SI(scan_in));
 TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_low));
 TIEHIx1_ASAP7_75t_R spare_00_tiehi (.H(spare_00_high));
 INVx2_ASAP7_75t_R spare_00_inv_1 (.A(spare_00_low));
 NAND2x1_ASAP7_75t_R spare_00_nand2_1 (.A(spare_00_high),
    .B(spare_00_high));
 SDFHx1_ASAP7_75t_R spare_00_ff_1 (.CLK(clk),
    .D(spare_00_low),
    .QN(scan_out),
    .SE(scan_en),
    .SI(scan_link));
 TIELOx1_ASAP7_75t_R spare_01_tielo (.L(spare_01_low));
 TIEHIx1_ASAP7_75t_R spare_01_tiehi (.H(spare_01_high));
 NAND2x1_ASAP7_75t_R spare_01_nand2_1 (.A(spare_01_high),
    .B(spare_01_high));
endmodule
