// Spare clusters for the tree check. Cluster c00 is tied as the base layout
// holds it and must pass. The others must each fail: c01's tie net also
// reaches a buffer that is no spare, c02's spare buffer drives a register,
// c03's cell has a spare's name on the wrong master, and c04's tie cell
// holds nine pins.
module tree_case (clk, d, rst_n, q);
  input clk;
  input d;
  input rst_n;
  output q;
  wire spare_c00_tie_0;
  wire spare_c00_tie_1;
  wire spare_c01_tie_0;
  wire spare_c02_tie_0;
  wire spare_c03_tie_0;
  wire spare_c04_tie_0;
  wire copy;
  wire held;
  wire [2:0] state;

  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_tie_0));
  sg13g2_tielo spare_c00_tielo_1 (.L_LO(spare_c00_tie_1));
  sg13g2_inv_2 spare_c00_inv_2_0 (.A(spare_c00_tie_0));
  sg13g2_inv_2 spare_c00_inv_2_1 (.A(spare_c00_tie_0));
  sg13g2_buf_8 spare_c00_buf_8_0 (.A(spare_c00_tie_0));
  sg13g2_dlygate4sd3_1 spare_c00_dlygate4sd3_1_0 (.A(spare_c00_tie_0));
  sg13g2_nand2_1 spare_c00_nand2_1_0 (.A(spare_c00_tie_0), .B(spare_c00_tie_0));
  sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_1_0 (.CLK(spare_c00_tie_1), .D(spare_c00_tie_1), .SCD(spare_c00_tie_1),
    .SCE(spare_c00_tie_1), .RESET_B(spare_c00_tie_1));

  sg13g2_tielo spare_c01_tielo_0 (.L_LO(spare_c01_tie_0));
  sg13g2_buf_8 spare_c01_buf_8_0 (.A(spare_c01_tie_0));
  sg13g2_buf_1 fanout9 (.A(spare_c01_tie_0), .X(held));

  sg13g2_tielo spare_c02_tielo_0 (.L_LO(spare_c02_tie_0));
  sg13g2_buf_8 spare_c02_buf_8_0 (.A(spare_c02_tie_0), .X(copy));

  sg13g2_tielo spare_c03_tielo_0 (.L_LO(spare_c03_tie_0));
  sg13g2_buf_8 spare_c03_inv_2_0 (.A(spare_c03_tie_0));

  sg13g2_tielo spare_c04_tielo_0 (.L_LO(spare_c04_tie_0));
  sg13g2_inv_2 spare_c04_inv_2_0 (.A(spare_c04_tie_0));
  sg13g2_nand2_1 spare_c04_nand2_1_0 (.A(spare_c04_tie_0), .B(spare_c04_tie_0));
  sg13g2_nand2_1 spare_c04_nand2_1_1 (.A(spare_c04_tie_0), .B(spare_c04_tie_0));
  sg13g2_nor2_1 spare_c04_nor2_1_0 (.A(spare_c04_tie_0), .B(spare_c04_tie_0));
  sg13g2_nor2_1 spare_c04_nor2_1_1 (.A(spare_c04_tie_0), .B(spare_c04_tie_0));

  sg13g2_dfrbpq_1 \state_reg[0]  (.CLK(clk), .D(copy), .RESET_B(rst_n), .Q(state[0]));
  sg13g2_dfrbpq_1 \state_reg[1]  (.CLK(clk), .D(held), .RESET_B(rst_n), .Q(state[1]));
  sg13g2_dfrbpq_1 \state_reg[2]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(state[2]));
  sg13g2_nand3_1 _002_ (.A(state[0]), .B(state[1]), .C(state[2]), .Y(q));
endmodule
