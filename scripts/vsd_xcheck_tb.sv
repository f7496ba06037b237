`timescale 1ns/1ps

// Resets and idle inputs only, with the control outputs watched for X and Z

module vsd_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 2000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_ready;
  logic ref_ready;
  logic out_valid;
  logic out_last;
  logic [255:0] out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  vsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'b0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(64'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_last(out_last),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(6'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  logic watching = 1'b0;
  int unknown_count = 0;
  int watched = 0;

  // Resets
  // Both are held for the longer of the two minimum lengths and released together.
  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    join
    @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    watching = 1'b1;
  end

  // Watch
  task automatic report_unknown(input string domain);
    if (unknown_count < 10) begin
      $display("unknown at %0.3f ns (%s edge): in_ready %b ref_ready %b out_valid %b out_last %b reg_ack %b",
               $realtime, domain, in_ready, ref_ready, out_valid, out_last, reg_ack);
    end
    unknown_count++;
  endtask

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({in_ready, ref_ready, out_valid, out_last, reg_ack})) begin
        report_unknown("clk");
      end
      watched++;
      if (watched == WATCH_CYCLES) begin
        $display("watched %0d clk cycles after reset, %0d with an unknown control output", watched, unknown_count);
        if (unknown_count == 0) begin
          $display("XCHECK PASS");
        end else begin
          $display("XCHECK FAIL");
        end
        $finish;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (watching && $isunknown(reg_ack)) begin
      report_unknown("cfg_clk");
    end
  end

  initial begin
    #(10.0 * WATCH_CYCLES * CLK_PERIOD_NS);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
