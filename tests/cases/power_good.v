module power_case (clk,
    scan_en,
    out_data,
    out_flag,
    in_data);
 input clk;
 input scan_en;
 output out_data;
 output out_flag;
 input [1:0] in_data;

 wire clknet_0_clk;
 wire gclk_alpha;
 wire count0_n;
 wire count1_n;
 wire state_n;
 wire value_n;
 wire ram_q;
 wire in_buf;
 wire hold_net;
 wire mix_net;
 wire spare_alpha_tie_1_low;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;

 BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_alpha.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(_05_),
    .SE(scan_en),
    .GCLK(gclk_alpha));
 DFFHQNx1_ASAP7_75t_R \u_alpha.u_left.count[0]$_DFF_P_  (.CLK(gclk_alpha),
    .D(_01_),
    .QN(count0_n));
 DFFHQNx1_ASAP7_75t_R \u_alpha.u_left.count[1]$_DFF_P_  (.CLK(gclk_alpha),
    .D(_02_),
    .QN(count1_n));
 DFFHQNx1_ASAP7_75t_R \u_alpha.state$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_03_),
    .QN(state_n));
 DFFHQNx1_ASAP7_75t_R \u_beta.value$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_04_),
    .QN(value_n));
 fakeram7_64x21 \u_beta.u_sram.u_macro  (.clk(clknet_0_clk),
    .ce_in(_06_),
    .we_in(mix_net),
    .rd_out({ram_q}));
 INVx1_ASAP7_75t_R \u_alpha._10_  (.A(count0_n),
    .Y(_01_));
 XOR2xp5_ASAP7_75t_R \u_alpha._11_  (.A(count0_n),
    .B(count1_n),
    .Y(_02_));
 NAND2xp33_ASAP7_75t_R \u_alpha._12_  (.A(state_n),
    .B(in_buf),
    .Y(_03_));
 AND2x2_ASAP7_75t_R _13_ (.A(count1_n),
    .B(ram_q),
    .Y(_04_));
 INVx1_ASAP7_75t_R _14_ (.A(count1_n),
    .Y(mix_net));
 OR2x2_ASAP7_75t_R \u_alpha._16_  (.A(state_n),
    .B(scan_en),
    .Y(_05_));
 AND2x2_ASAP7_75t_R _17_ (.A(hold_net),
    .B(ram_q),
    .Y(_06_));
 BUFx2_ASAP7_75t_R _18_ (.A(scan_en),
    .Y(out_flag));
 BUFx2_ASAP7_75t_R input1 (.A(in_data[0]),
    .Y(in_buf));
 BUFx2_ASAP7_75t_R output2 (.A(value_n),
    .Y(out_data));
 BUFx2_ASAP7_75t_R hold3 (.A(in_data[1]),
    .Y(hold_net));
 INVx2_ASAP7_75t_R spare_alpha_inv_1 (.A(spare_alpha_tie_1_low));
 TIELOx1_ASAP7_75t_R spare_alpha_tie_1 (.L(spare_alpha_tie_1_low));
endmodule
