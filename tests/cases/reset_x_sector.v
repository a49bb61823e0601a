// Partition netlist whose wr_live comes from a flop that no reset reaches, so it stays unknown after reset.
module edt_sector(clk_core, rst_core_n, clk_fe, rst_fe_n, clk_cfg, rst_cfg_n, fe_valid, fe_data, rd_valid,
  rd_addr, rd_a_valid, rd_a_tap, rd_b_valid, rd_b_tap, rd_load, sum_a_valid, sum_a_excl, sum_a_shared,
  sum_b_valid, sum_b_excl, sum_b_shared, wr_time, wr_live, wr_restart, ring_in, ring_shift, ring_update,
  ring_out, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_fe;
  input rst_fe_n;
  input clk_cfg;
  input rst_cfg_n;
  input fe_valid;
  input [127:0] fe_data;
  input rd_valid;
  input [8:0] rd_addr;
  input rd_a_valid;
  input [2:0] rd_a_tap;
  input rd_b_valid;
  input [2:0] rd_b_tap;
  input rd_load;
  output sum_a_valid;
  output [16:0] sum_a_excl;
  output [16:0] sum_a_shared;
  output sum_b_valid;
  output [16:0] sum_b_excl;
  output [16:0] sum_b_shared;
  output [11:0] wr_time;
  output wr_live;
  output wr_restart;
  input ring_in;
  input ring_shift;
  input ring_update;
  output ring_out;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire one;

  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_dfrbpq_1 u_live (.CLK(clk_core), .D(wr_live), .RESET_B(one), .Q(wr_live));

  assign sum_a_valid = zero;
  assign sum_a_excl = {17{zero}};
  assign sum_a_shared = {17{zero}};
  assign sum_b_valid = zero;
  assign sum_b_excl = {17{zero}};
  assign sum_b_shared = {17{zero}};
  assign wr_time = {12{zero}};
  assign wr_restart = zero;
  assign ring_out = zero;
  assign scan_out = {4{zero}};
endmodule
