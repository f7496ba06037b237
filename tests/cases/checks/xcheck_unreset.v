// Bad input for sim_4state.sh: out_last comes from a flop that no reset reaches

module vsd (clk, rst_n, cfg_clk, cfg_rst_n, in_valid, in_ready, in_data, ref_valid, ref_ready, ref_data,
  out_valid, out_ready, out_data, out_last, reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata,
  scan_en, scan_mode, scan_in, scan_out);
  input clk, rst_n, cfg_clk, cfg_rst_n, in_valid, ref_valid, out_ready, reg_req, reg_write, scan_en, scan_mode;
  input [127:0] in_data;
  input [63:0] ref_data;
  input [5:0] reg_addr;
  input [31:0] reg_wdata;
  input [15:0] scan_in;
  output in_ready, ref_ready, out_valid, out_last, reg_ack;
  output [255:0] out_data;
  output [31:0] reg_rdata;
  output [15:0] scan_out;
  wire low;
  wire state;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  DFFHQNx1_ASAP7_75t_L u_last (.CLK(clk), .D(state), .QN(state));
  assign in_ready = low;
  assign ref_ready = low;
  assign out_valid = low;
  assign reg_ack = low;
  assign out_last = state;
  assign out_data = 256'b0;
  assign reg_rdata = 32'b0;
  assign scan_out = 16'b0;
endmodule
