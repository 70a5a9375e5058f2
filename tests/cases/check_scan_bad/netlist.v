// Written by generate.py in this folder. The chain list beside it is too, and its format has no comments.
module vce (clk, ctrl_clk, tck, scan_en, scan_in, scan_out);
 input clk;
 input ctrl_clk;
 input tck;
 input scan_en;
 input [23:0] scan_in;
 output [23:0] scan_out;
 assign scan_out[0] = chain0_q3;
 assign scan_out[1] = chain1_q2;
 assign scan_out[2] = chain2_q2;
 assign scan_out[3] = chain3_q2;
 assign scan_out[4] = chain4_q2;
 assign scan_out[5] = chain5_q2;
 assign scan_out[6] = chain6_q2;
 assign scan_out[7] = chain7_q2;
 assign scan_out[8] = chain8_q2;
 assign scan_out[9] = chain9_q2;
 assign scan_out[10] = chain10_q2;
 assign scan_out[11] = chain11_q2;
 assign scan_out[12] = chain12_q2;
 assign scan_out[13] = chain13_q2;
 assign scan_out[14] = chain14_q2;
 assign scan_out[15] = chain15_q2;
 assign scan_out[16] = chain16_q2;
 assign scan_out[17] = chain17_q2;
 assign scan_out[18] = chain18_q2;
 assign scan_out[19] = chain19_q2;
 assign scan_out[20] = chain20_q2;
 assign scan_out[21] = chain21_q2;
 assign scan_out[22] = chain22_q2;
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit0_reg  (.CLK(clk),
    .QN(chain0_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit1_reg  (.CLK(clk),
    .QN(chain0_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit2_reg  (.CLK(clk),
    .QN(chain0_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit3_reg  (.CLK(clk),
    .QN(chain0_q3),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q2));
 SDFHx1_ASAP7_75t_R \u_csr/read_word[0]_reg  (.CLK(ctrl_clk),
    .QN(chain1_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_walker/chain1_bit1_reg  (.CLK(clk),
    .QN(chain1_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain1_bit2_reg  (.CLK(clk),
    .QN(chain1_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain2_bit0_reg  (.CLK(clk),
    .QN(chain2_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_walker/chain2_bit1_reg  (.CLK(clk),
    .QN(chain2_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_R \u_tap_sync/meta[0]_reg  (.CLK(clk),
    .QN(chain2_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain3_bit0_reg  (.CLK(clk),
    .QN(chain3_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_walker/chain3_bit1_reg  (.CLK(clk),
    .QN(chain3_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_R \u_rst_core/stage1_reg  (.CLK(clk),
    .QN(chain3_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit0_reg  (.CLK(clk),
    .QN(chain4_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit1_reg  (.CLK(clk),
    .QN(chain4_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit2_reg  (.CLK(clk),
    .QN(chain4_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit0_reg  (.CLK(clk),
    .QN(chain5_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit1_reg  (.CLK(clk),
    .QN(chain5_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit2_reg  (.CLK(clk),
    .QN(chain5_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit0_reg  (.CLK(clk),
    .QN(chain6_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit1_reg  (.CLK(clk),
    .QN(chain6_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit2_reg  (.CLK(clk),
    .QN(chain6_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit0_reg  (.CLK(clk),
    .QN(chain7_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit1_reg  (.CLK(clk),
    .QN(chain7_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit2_reg  (.CLK(clk),
    .QN(chain7_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit0_reg  (.CLK(clk),
    .QN(chain8_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit1_reg  (.CLK(clk),
    .QN(chain8_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain8_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit2_reg  (.CLK(clk),
    .QN(chain8_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain8_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit0_reg  (.CLK(clk),
    .QN(chain9_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit1_reg  (.CLK(clk),
    .QN(chain9_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain9_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit2_reg  (.CLK(clk),
    .QN(chain9_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain9_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit0_reg  (.CLK(clk),
    .QN(chain10_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit1_reg  (.CLK(clk),
    .QN(chain10_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain10_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit2_reg  (.CLK(clk),
    .QN(chain10_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain10_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit0_reg  (.CLK(clk),
    .QN(chain11_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit1_reg  (.CLK(clk),
    .QN(chain11_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain11_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit2_reg  (.CLK(clk),
    .QN(chain11_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain11_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit0_reg  (.CLK(clk),
    .QN(chain12_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit1_reg  (.CLK(clk),
    .QN(chain12_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain12_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit2_reg  (.CLK(clk),
    .QN(chain12_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain12_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit0_reg  (.CLK(clk),
    .QN(chain13_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit1_reg  (.CLK(clk),
    .QN(chain13_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain13_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit2_reg  (.CLK(clk),
    .QN(chain13_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain13_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit0_reg  (.CLK(clk),
    .QN(chain14_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit1_reg  (.CLK(clk),
    .QN(chain14_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain14_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit2_reg  (.CLK(clk),
    .QN(chain14_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain14_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit0_reg  (.CLK(clk),
    .QN(chain15_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit1_reg  (.CLK(clk),
    .QN(chain15_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain15_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit2_reg  (.CLK(clk),
    .QN(chain15_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain15_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit0_reg  (.CLK(clk),
    .QN(chain16_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit1_reg  (.CLK(clk),
    .QN(chain16_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain16_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit2_reg  (.CLK(clk),
    .QN(chain16_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain16_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit0_reg  (.CLK(clk),
    .QN(chain17_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit1_reg  (.CLK(clk),
    .QN(chain17_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain17_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit2_reg  (.CLK(clk),
    .QN(chain17_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain17_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit0_reg  (.CLK(clk),
    .QN(chain18_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit1_reg  (.CLK(clk),
    .QN(chain18_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain18_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit2_reg  (.CLK(clk),
    .QN(chain18_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain18_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit0_reg  (.CLK(clk),
    .QN(chain19_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[19]));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit1_reg  (.CLK(clk),
    .QN(chain19_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain19_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit2_reg  (.CLK(clk),
    .QN(chain19_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain19_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit0_reg  (.CLK(clk),
    .QN(chain20_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[20]));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit1_reg  (.CLK(clk),
    .QN(chain20_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain20_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit2_reg  (.CLK(clk),
    .QN(chain20_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain20_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit0_reg  (.CLK(clk),
    .QN(chain21_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[21]));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit1_reg  (.CLK(clk),
    .QN(chain21_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain21_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit2_reg  (.CLK(clk),
    .QN(chain21_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain21_q1));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit0_reg  (.CLK(clk),
    .QN(chain22_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[22]));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit1_reg  (.CLK(clk),
    .QN(chain22_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain22_q0));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit2_reg  (.CLK(clk),
    .QN(chain22_q2),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain22_q1));
 SDFHx1_ASAP7_75t_R \u_walker/orphan_reg  (.CLK(clk),
    .QN(orphan),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 DFFASRHQNx1_ASAP7_75t_R \u_tap/state[0]_reg  (.CLK(tck),
    .QN(tap),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(1'b1));
endmodule
