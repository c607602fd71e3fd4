module bad_cells (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  // a buffer below the two largest drives, which the cell list removes
  sg13g2_buf_1 u_buffer (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \u_state[0]  (.CLK(clk), .D(n2), .RESET_B(1'b1), .Q(y));
endmodule
