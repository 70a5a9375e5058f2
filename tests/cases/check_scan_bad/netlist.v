module vce (clk, ctrl_clk, scan_en);
 input clk;
 input ctrl_clk;
 input scan_en;
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit0_reg  (.CLK(clk),
    .QN(n0),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit1_reg  (.CLK(clk),
    .QN(n1),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit2_reg  (.CLK(clk),
    .QN(n2),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain0_bit3_reg  (.CLK(clk),
    .QN(n3),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_csr/read_word[0]_reg  (.CLK(ctrl_clk),
    .QN(n4),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain1_bit1_reg  (.CLK(clk),
    .QN(n5),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain1_bit2_reg  (.CLK(clk),
    .QN(n6),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain2_bit0_reg  (.CLK(clk),
    .QN(n7),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain2_bit1_reg  (.CLK(clk),
    .QN(n8),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_tap_sync/meta[0]_reg  (.CLK(clk),
    .QN(n9),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain3_bit0_reg  (.CLK(clk),
    .QN(n10),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain3_bit1_reg  (.CLK(clk),
    .QN(n11),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_rst_core/stage1_reg  (.CLK(clk),
    .QN(n12),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit0_reg  (.CLK(clk),
    .QN(n13),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit1_reg  (.CLK(clk),
    .QN(n14),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain4_bit2_reg  (.CLK(clk),
    .QN(n15),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit0_reg  (.CLK(clk),
    .QN(n16),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit1_reg  (.CLK(clk),
    .QN(n17),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain5_bit2_reg  (.CLK(clk),
    .QN(n18),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit0_reg  (.CLK(clk),
    .QN(n19),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit1_reg  (.CLK(clk),
    .QN(n20),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain6_bit2_reg  (.CLK(clk),
    .QN(n21),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit0_reg  (.CLK(clk),
    .QN(n22),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit1_reg  (.CLK(clk),
    .QN(n23),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain7_bit2_reg  (.CLK(clk),
    .QN(n24),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit0_reg  (.CLK(clk),
    .QN(n25),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit1_reg  (.CLK(clk),
    .QN(n26),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain8_bit2_reg  (.CLK(clk),
    .QN(n27),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit0_reg  (.CLK(clk),
    .QN(n28),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit1_reg  (.CLK(clk),
    .QN(n29),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain9_bit2_reg  (.CLK(clk),
    .QN(n30),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit0_reg  (.CLK(clk),
    .QN(n31),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit1_reg  (.CLK(clk),
    .QN(n32),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain10_bit2_reg  (.CLK(clk),
    .QN(n33),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit0_reg  (.CLK(clk),
    .QN(n34),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit1_reg  (.CLK(clk),
    .QN(n35),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain11_bit2_reg  (.CLK(clk),
    .QN(n36),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit0_reg  (.CLK(clk),
    .QN(n37),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit1_reg  (.CLK(clk),
    .QN(n38),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain12_bit2_reg  (.CLK(clk),
    .QN(n39),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit0_reg  (.CLK(clk),
    .QN(n40),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit1_reg  (.CLK(clk),
    .QN(n41),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain13_bit2_reg  (.CLK(clk),
    .QN(n42),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit0_reg  (.CLK(clk),
    .QN(n43),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit1_reg  (.CLK(clk),
    .QN(n44),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain14_bit2_reg  (.CLK(clk),
    .QN(n45),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit0_reg  (.CLK(clk),
    .QN(n46),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit1_reg  (.CLK(clk),
    .QN(n47),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain15_bit2_reg  (.CLK(clk),
    .QN(n48),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit0_reg  (.CLK(clk),
    .QN(n49),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit1_reg  (.CLK(clk),
    .QN(n50),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain16_bit2_reg  (.CLK(clk),
    .QN(n51),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit0_reg  (.CLK(clk),
    .QN(n52),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit1_reg  (.CLK(clk),
    .QN(n53),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain17_bit2_reg  (.CLK(clk),
    .QN(n54),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit0_reg  (.CLK(clk),
    .QN(n55),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit1_reg  (.CLK(clk),
    .QN(n56),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain18_bit2_reg  (.CLK(clk),
    .QN(n57),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit0_reg  (.CLK(clk),
    .QN(n58),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit1_reg  (.CLK(clk),
    .QN(n59),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain19_bit2_reg  (.CLK(clk),
    .QN(n60),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit0_reg  (.CLK(clk),
    .QN(n61),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit1_reg  (.CLK(clk),
    .QN(n62),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain20_bit2_reg  (.CLK(clk),
    .QN(n63),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit0_reg  (.CLK(clk),
    .QN(n64),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit1_reg  (.CLK(clk),
    .QN(n65),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain21_bit2_reg  (.CLK(clk),
    .QN(n66),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit0_reg  (.CLK(clk),
    .QN(n67),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit1_reg  (.CLK(clk),
    .QN(n68),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_walker/chain22_bit2_reg  (.CLK(clk),
    .QN(n69),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));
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
