`timescale 1ns/1ps

// Activity dump of the dut around one bench run

module vsd_power_tb;

  vsd_tb bench ();

  string test_name = "full_load";
  string dump_file = "activity.vcd";
  logic [31:0] case_len [0:5];
  int beats_expected = 0;
  int beats_seen = 0;
  logic dumping = 1'b0;
  logic window_done = 1'b0;
  longint start_ps = 0;
  logic idle_window;

  // Read through a wire, because a procedural reference into the bench stops Verilator 5.046
  // with an internal error (V3Localize).
  assign idle_window = bench.idle_check_on;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dump=%s", dump_file));
    if (test_name != "idle") begin
      $readmemh({"tests/cases/", test_name, ".len.hex"}, case_len);
      beats_expected = case_len[3];
      if (beats_expected <= 0) begin
        $display("POWER ERROR: no output beats in tests/cases/%s.len.hex", test_name);
        $finish;
      end
    end
  end

  task automatic open_window();
    start_ps = longint'($realtime * 1000.0);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    dumping = 1'b1;
  endtask

  task automatic close_window(input string what);
    $dumpflush;
    dumping = 1'b0;
    window_done = 1'b1;
    $display("POWER WINDOW %0d %0d %s", start_ps, longint'($realtime * 1000.0), what);
  endtask

  // Traffic runs: first to last output beat
  // Handshakes are sampled on the falling edge, where the bench and the dut have settled.
  always @(negedge bench.clk) begin
    if (test_name != "idle" && !window_done) begin
      if (beats_seen == beats_expected && dumping) begin
        close_window($sformatf("%0d output beats", beats_seen));
      end else if (bench.out_valid === 1'b1 && bench.out_ready === 1'b1) begin
        if (beats_seen == 0) begin
          open_window();
        end
        beats_seen++;
      end
    end
  end

  // Idle run: the bench's quiet window
  always @(negedge bench.clk) begin
    if (test_name == "idle" && !window_done) begin
      if (idle_window === 1'b1 && !dumping) begin
        open_window();
      end else if (idle_window !== 1'b1 && dumping) begin
        close_window("idle window");
      end
    end
  end

endmodule
