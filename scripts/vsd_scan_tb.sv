`timescale 1ns/1ps

// Shift mode on all 16 chains at once, each chain fed its own random stream

module vsd_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 100;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire ref_ready;
  wire out_valid;
  wire out_last;
  wire [255:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  vsd dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'b0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(64'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_last(out_last),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(6'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks in phase, so a lockup latch adds no cycle to its chain
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] sent;
  logic expected;
  string path;
  int file;
  int index;
  int seed;
  int state;
  int longest;
  int cycles;
  int failed;

  // Chain lengths and parities
  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d\n", index, length[i], parity[i]) != 3 || index != i || length[i] < 1) begin
        $display("SCAN FAIL: line %0d of %s is not 'chain length parity'", i + 1, path);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      checked[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end
    $fclose(file);

    // Pattern
    cycles = longest + EXTRA_CYCLES;
    pattern = new[cycles];
    state = seed;
    for (int n = 0; n < cycles; n++) begin
      pattern[n] = $random(state);
    end

    // Shift
    // Inputs change and outputs are read at the falling edge. The output read at edge n is the
    // bit that entered length cycles before, so the first length reads are skipped.
    scan_in = pattern[0];
    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          checked[i]++;
          sent = pattern[n - length[i]];
          expected = sent[i] ^ parity[i][0];
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0) begin
              first_mismatch[i] = n;
            end
            mismatches[i]++;
          end
        end
      end
      if (n < cycles) begin
        scan_in = pattern[n];
      end
    end

    // Verdict
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d length %0d parity %0d checked %0d mismatches %0d first %0d", i, length[i],
               parity[i], checked[i], mismatches[i], first_mismatch[i]);
      if (mismatches[i] != 0 || checked[i] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    $display("shifted %0d cycles at %0.1f ns, seed %0d", cycles, PERIOD_NS, seed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
