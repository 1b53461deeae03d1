module scan_small (clk,
    scan_clk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire mode_n;
 wire clk_root;
 wire clk_fall;
 wire enable;
 wire one;
 wire fall_0_qn;
 wire fall_1_qn;
 wire fall_2_qn;
 wire rise_0_qn;
 wire rise_1_qn;
 wire early_qn;
 wire late_qn;
 wire mixed_0_qn;
 wire mixed_0_buf;
 wire mixed_1_qn;
 wire mixed_1_inv;
 wire mixed_1_inv2;
 wire mixed_2_qn;

 INVx1_ASAP7_75t_R mode_inv (.A(scan_mode),
    .Y(mode_n));
 AO22x1_ASAP7_75t_R clock_mux (.A1(scan_mode),
    .A2(scan_clk),
    .B1(mode_n),
    .B2(clk),
    .Y(clk_root));
 INVx2_ASAP7_75t_R clock_inv (.A(clk_root),
    .Y(clk_fall));
 BUFx2_ASAP7_75t_R enable_buf (.A(scan_en),
    .Y(enable));
 TIEHIx1_ASAP7_75t_R tie (.H(one));

 SDFHx1_ASAP7_75t_R \capture.fall[0]$_DFF_N_  (.CLK(clk_fall),
    .D(one),
    .QN(fall_0_qn),
    .SE(enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \capture.fall[1]$_DFF_N_  (.CLK(clk_fall),
    .D(one),
    .QN(fall_1_qn),
    .SE(enable),
    .SI(fall_0_qn));
 SDFHx1_ASAP7_75t_R \capture.fall[2]$_DFF_N_  (.CLK(clk_fall),
    .D(one),
    .QN(fall_2_qn),
    .SE(enable),
    .SI(fall_1_qn));
 SDFHx1_ASAP7_75t_R \capture.rise[0]$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(rise_0_qn),
    .SE(enable),
    .SI(fall_2_qn));
 SDFHx1_ASAP7_75t_R \capture.rise[1]$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(rise_1_qn),
    .SE(enable),
    .SI(rise_0_qn));

 SDFHx1_ASAP7_75t_R \wrong.early$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(early_qn),
    .SE(enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \wrong.late$_DFF_N_  (.CLK(clk_fall),
    .D(one),
    .QN(late_qn),
    .SE(enable),
    .SI(early_qn));

 SDFHx1_ASAP7_75t_R \mixed[0]$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(mixed_0_qn),
    .SE(enable),
    .SI(scan_in[2]));
 BUFx2_ASAP7_75t_R hold_buf (.A(mixed_0_qn),
    .Y(mixed_0_buf));
 SDFHx1_ASAP7_75t_R \mixed[1]$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(mixed_1_qn),
    .SE(enable),
    .SI(mixed_0_buf));
 INVx1_ASAP7_75t_R link_inv_0 (.A(mixed_1_qn),
    .Y(mixed_1_inv));
 INVx1_ASAP7_75t_R link_inv_1 (.A(mixed_1_inv),
    .Y(mixed_1_inv2));
 SDFHx1_ASAP7_75t_R \mixed[2]$_DFF_P_  (.CLK(clk_root),
    .D(one),
    .QN(mixed_2_qn),
    .SE(enable),
    .SI(mixed_1_inv2));

 assign scan_out[0] = rise_1_qn;
 assign scan_out[1] = late_qn;
 assign scan_out[2] = mixed_2_qn;
endmodule
