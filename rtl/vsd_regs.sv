// Register port and descriptor tables.
// An access is captured on the cfg_clk side, its request level is
// synchronized into clk, and the access is performed on the rising edge of
// that level. The done level returns through a synchronizer and raises
// reg_ack, and the read data, held stable by then, is loaded in the same
// cfg_clk edge. Tables and STATUS live in the clk domain and clear only
// with the core reset.

module vsd_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  input  logic        idle,
  input  logic        hdr_valid,
  input  logic        hdr_table,
  input  logic        width_err,
  input  logic        dist_err,
  input  logic        pred_err,
  output logic [47:0] tab_desc_a,
  output logic [47:0] tab_desc_b,
  output logic        tab_pos_a,
  output logic        tab_pos_b
);

  // register port reset
  logic cfg_run;

  vsd_sync #(.WIDTH(1), .STAGES(2)) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_run)
  );

  // request capture
  logic        req_q;
  logic        cmd_write;
  logic [5:0]  cmd_addr;
  logic [4:0]  cmd_wdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_run)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  // The command follows the port until the request is registered and then
  // holds, so its gate enable is the request flop and never reg_req itself.
  always_ff @(posedge cfg_clk) begin
    if (!req_q) begin
      cmd_write <= reg_write;
      cmd_addr <= reg_addr;
      cmd_wdata <= reg_wdata[4:0];
    end
  end

  // request crossing
  // done is left alone by the core reset while a request is up, so an
  // access made just before the reset still completes its handshake and a
  // pending one waits for the reset to end.
  logic req_sync;
  logic done;
  logic access;

  vsd_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!req_sync)
      done <= 1'b0;
    else if (!rst)
      done <= 1'b1;
  end

  assign access = req_sync & ~done & ~rst;

  // decode
  logic is_desc_a;
  logic is_desc_b;
  logic is_ctrl_a;
  logic is_ctrl_b;
  logic is_status;
  logic do_write;

  assign is_desc_a = cmd_addr[5:4] == 2'd0;
  assign is_desc_b = cmd_addr[5:4] == 2'd1;
  assign is_ctrl_a = cmd_addr == 6'h20;
  assign is_ctrl_b = cmd_addr == 6'h21;
  assign is_status = cmd_addr == 6'h30;
  assign do_write = access & cmd_write;

  // descriptor tables
  // Each table loads whole, with the reset inside the enable, so that
  // synthesis gives it one leaf gate. Per-slot enables of three flops would
  // leave all 96 flops clocked in every cycle on the root clock.
  logic        write_a;
  logic        write_b;
  logic [47:0] desc_next_a;
  logic [47:0] desc_next_b;

  assign write_a = do_write & is_desc_a;
  assign write_b = do_write & is_desc_b;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      desc_next_a[3 * slot +: 3] = (cmd_addr[3:0] == 4'(slot)) ? cmd_wdata[2:0] : tab_desc_a[3 * slot +: 3];
      desc_next_b[3 * slot +: 3] = (cmd_addr[3:0] == 4'(slot)) ? cmd_wdata[2:0] : tab_desc_b[3 * slot +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | write_a)
      tab_desc_a <= rst ? '0 : desc_next_a;
  end

  always_ff @(posedge clk) begin
    if (rst | write_b)
      tab_desc_b <= rst ? '0 : desc_next_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tab_pos_a <= 1'b0;
      tab_pos_b <= 1'b0;
    end
    else begin
      if (do_write & is_ctrl_a)
        tab_pos_a <= cmd_wdata[0];
      if (do_write & is_ctrl_b)
        tab_pos_b <= cmd_wdata[0];
    end
  end

  // status
  // An error in the cycle of its own clear keeps the bit set.
  logic       idle_q;
  logic       last_table;
  logic [7:0] header_count;
  logic [2:0] errors;
  logic [2:0] error_events;
  logic [2:0] error_clear;
  logic [31:0] status;

  assign error_events = {pred_err, dist_err, width_err};
  assign error_clear = (do_write & is_status) ? cmd_wdata[4:2] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      idle_q <= 1'b1;
    else
      idle_q <= idle;
  end

  always_ff @(posedge clk) begin
    if (rst | hdr_valid) begin
      last_table <= ~rst & hdr_table;
      header_count <= rst ? 8'd0 : header_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      errors <= '0;
    else if ((|error_events) | (|error_clear))
      errors <= (errors & ~error_clear) | error_events;
  end

  assign status = {16'd0, header_count, 3'd0, errors, last_table, idle_q};

  // read data
  logic [31:0] read_value;
  logic [31:0] core_rdata;

  always_comb begin
    read_value = '0;
    if (is_desc_a)
      read_value[2:0] = tab_desc_a[3 * cmd_addr[3:0] +: 3];
    if (is_desc_b)
      read_value[2:0] = tab_desc_b[3 * cmd_addr[3:0] +: 3];
    if (is_ctrl_a)
      read_value[0] = tab_pos_a;
    if (is_ctrl_b)
      read_value[0] = tab_pos_b;
    if (is_status)
      read_value = status;
  end

  always_ff @(posedge clk) begin
    if (access)
      core_rdata <= cmd_write ? 32'd0 : read_value;
  end

  // acknowledge crossing
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  vsd_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (cfg_clk),
    .d   (done),
    .q   (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_run)
      ack_q <= 1'b0;
    else
      ack_q <= ack_sync;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_run)
      rdata_q <= '0;
    else if (ack_sync & ~ack_q)
      rdata_q <= core_rdata;
  end

  assign reg_ack = ack_q & cfg_run;
  assign reg_rdata = rdata_q & {32{cfg_run}};

endmodule
