// The cell check must reject a barred buffer under a spare's name and a
// spare's name on another master than the one that it names.
module bad_spare_cells (a, y);
  input a;
  output y;
  wire spare_c00_tie_0;

  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_tie_0));
  sg13g2_buf_1 spare_c00_buf_1_0 (.A(spare_c00_tie_0));
  sg13g2_buf_8 spare_c00_inv_2_0 (.A(spare_c00_tie_0));
  sg13g2_inv_2 u_inverter (.A(a), .Y(y));
endmodule
