`timescale 1ns/1ps

`ifndef VSD_LANES
`define VSD_LANES 8
`endif

module vsd_tb;

  localparam int LANES = `VSD_LANES;

  localparam int MAX_IN_BEATS = 16384;
  localparam int MAX_REF_BEATS = 8192;
  localparam int MAX_OUT_BEATS = 8192;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_ACCESSES = 1024;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT = 600000;
  localparam int IDLE_CYCLES = 3000;
  localparam int GAP_LENGTHS = 40;
  localparam int PACED_BLOCKS = 4 * GAP_LENGTHS;
  localparam int BURST_BLOCKS = 12;
  localparam int BURST_HOLD = 100;
  localparam int LONE_LEAD = 500;
  localparam int STUCK_LIMIT = 4000;

  localparam logic [5:0] STATUS_ADDR = 6'h30;
  localparam logic [5:0] SCRATCH_ADDR = 6'h1f;
  localparam logic [5:0] IGNORED_ADDR = 6'h01;
  localparam logic [15:0] ERROR_BITS = 16'h001c;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;

  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] ref_data = '0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic out_last;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.909;
  int period_ps = 909;

  // Case data
  logic [31:0] case_len [0:5];
  logic [127:0] in_mem [0:MAX_IN_BEATS-1];
  logic [31:0] blk_mem [0:MAX_BLOCKS-1];
  logic [63:0] ref_mem [0:MAX_REF_BEATS-1];
  logic [256:0] out_mem [0:MAX_OUT_BEATS-1];
  logic [55:0] reg_mem [0:MAX_ACCESSES-1];
  int gate_need [0:MAX_BLOCKS-1];
  int in_count = 0;
  int block_count = 0;
  int ref_count = 0;
  int out_count = 0;
  int reg_count = 0;
  logic [15:0] final_status = '0;
  string loaded_case = "";

  // Register view
  logic [31:0] shadow [0:63];
  int header_base = 0;
  int reg_done = 0;
  int reg_progress = 0;
  int busy_reads = 0;
  logic poll_input = 1'b0;
  logic master_busy = 1'b0;
  logic program_running = 1'b0;
  int program_serial = 0;
  int request_rises = 0;
  logic [31:0] reg_random = 32'h1234_5678;

  // Results
  int error_count = 0;
  string first_error = "";
  logic finished = 1'b0;

  // Core side state
  int cycle = 0;
  int core_reset_count = 0;
  int fall_cycle = 0;
  int rise_cycle = -1;
  int reset_epoch = 0;
  int core_reset_request = 0;
  int core_reset_taken = 0;
  logic zero_beat_request = 1'b0;
  logic zero_pending = 1'b0;

  int case_id = 0;
  int case_seen = 0;
  int case_epoch = 0;
  logic traffic_on = 1'b0;
  logic check_on = 1'b0;
  logic idle_check_on = 1'b0;
  logic stall_in = 1'b0;
  logic stall_ref = 1'b0;
  logic stall_out = 1'b0;
  int in_delay = 0;
  int ref_delay = 0;
  int case_start_cycle = 0;

  int in_index = 0;
  int in_block = 0;
  int ref_index = 0;
  int out_index = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int out_blocks = 0;

  // Wake-up pacing
  logic pace_on = 1'b0;
  int in_open = 0;
  int ref_open = 0;
  int pause_beat = -1;
  int pause_until = 0;
  logic hold_out = 1'b0;
  int paced_refs = 0;

  logic [31:0] in_random = 32'h0000_0001;
  logic [31:0] ref_random = 32'h0000_0002;
  logic [31:0] out_random = 32'h0000_0003;
  logic [7:0] in_threshold = 8'hff;
  logic [7:0] ref_threshold = 8'hff;
  logic [7:0] out_threshold = 8'hff;

  logic out_stalled = 1'b0;
  logic [256:0] out_held = '0;
  int last_progress = 0;
  int reg_progress_seen = 0;

  // Register port side state
  int cfg_cycle = 0;
  int cfg_reset_count = 0;
  int cfg_fall_cycle = 0;
  int cfg_rise_cycle = -1;
  int cfg_reset_request = 0;
  int cfg_reset_taken = 0;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [7:0] pick_threshold(input logic [31:0] value);
    case (value[2:0])
      3'd0: return 8'd0;
      3'd1: return 8'd32;
      3'd2: return 8'd96;
      3'd3: return 8'd160;
      3'd4: return 8'd224;
      default: return 8'hff;
    endcase
  endfunction

  // Reporting
  task automatic fail(input string message);
    if (error_count == 0) begin
      first_error = message;
      $display("BENCH FAIL: %s", message);
    end
    error_count++;
    $error("%s", message);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      end
      $finish;
    end
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // Core clock side
  always @(posedge clk) begin : core_side
    logic in_move;
    logic ref_move;
    logic out_move;
    logic hold_inputs;
    logic release_now;
    logic active;
    logic offer;
    logic quiet;
    logic reset_window;
    logic [31:0] in_next_random;
    logic [31:0] ref_next_random;
    logic [31:0] out_next_random;
    int in_next;
    int block_next;
    int ref_next;

    in_move = in_valid && in_ready;
    ref_move = ref_valid && ref_ready;
    out_move = out_valid && out_ready;
    in_next_random = xorshift(in_random);
    ref_next_random = xorshift(ref_random);
    out_next_random = xorshift(out_random);
    in_random <= in_next_random;
    ref_random <= ref_next_random;
    out_random <= out_next_random;
    cycle <= cycle + 1;

    // reset sequence
    hold_inputs = 1'b0;
    release_now = 1'b0;
    if (core_reset_count > 0) begin
      hold_inputs = core_reset_count > 1;
      release_now = core_reset_count == 1;
      if (release_now) begin
        rst_n <= 1'b1;
        rise_cycle <= cycle;
      end
      core_reset_count <= core_reset_count - 1;
    end else if (core_reset_request != core_reset_taken) begin
      core_reset_taken <= core_reset_request;
      rst_n <= 1'b0;
      core_reset_count <= CORE_RESET_CYCLES;
      fall_cycle <= cycle;
      reset_epoch <= reset_epoch + 1;
      hold_inputs = 1'b1;
    end

    // case start
    if (case_id != case_seen) begin
      case_seen <= case_id;
      in_index <= 0;
      in_block <= 0;
      ref_index <= 0;
      out_index <= 0;
      first_out_cycle <= -1;
      last_out_cycle <= -1;
      out_blocks <= 0;
      case_start_cycle <= cycle;
    end
    active = traffic_on && case_id == case_seen && case_epoch == reset_epoch && !hold_inputs;

    // stall windows
    if (cycle % 64 == 0) begin
      in_threshold <= stall_in ? pick_threshold(in_next_random >> 8) : 8'hff;
      ref_threshold <= stall_ref ? pick_threshold(ref_next_random >> 8) : 8'hff;
      out_threshold <= stall_out ? pick_threshold(out_next_random >> 8) : 8'hff;
    end

    // compressed stream source
    in_next = in_index;
    block_next = in_block;
    if (in_move && !zero_pending) begin
      in_next = in_index + 1;
      if (in_block < block_count && in_index == int'(blk_mem[in_block])) begin
        block_next = in_block + 1;
      end
    end
    if (hold_inputs) begin
      in_valid <= 1'b0;
      zero_pending <= 1'b0;
    end else if (release_now && zero_beat_request) begin
      in_valid <= 1'b1;
      in_data <= '0;
      zero_pending <= 1'b1;
    end else if (zero_pending) begin
      if (in_move) begin
        in_valid <= 1'b0;
        zero_pending <= 1'b0;
      end
    end else begin
      if (in_move) begin
        in_index <= in_next;
        in_block <= block_next;
      end
      if (!in_valid || in_move) begin
        offer = active && in_next < in_count && cycle >= case_start_cycle + in_delay;
        if (offer && block_next < block_count && in_next == int'(blk_mem[block_next])) begin
          offer = reg_done >= gate_need[block_next];
          if (pace_on) begin
            offer = offer && block_next < in_open;
          end
        end
        if (offer && in_next == pause_beat) begin
          offer = cycle >= pause_until;
        end
        if (offer && stall_in) begin
          offer = in_next_random[7:0] < in_threshold;
        end
        in_valid <= offer;
        in_data <= offer ? in_mem[in_next] : {in_next_random, in_random, ~in_next_random, ~in_random};
      end
    end

    // reference stream source
    if (hold_inputs) begin
      ref_valid <= 1'b0;
    end else begin
      ref_next = ref_index;
      if (ref_move) begin
        ref_next = ref_index + 1;
        ref_index <= ref_next;
      end
      if (!ref_valid || ref_move) begin
        offer = active && ref_next < ref_count && cycle >= case_start_cycle + ref_delay;
        if (offer && stall_ref) begin
          offer = ref_next_random[7:0] < ref_threshold;
        end
        if (offer && pace_on) begin
          offer = ref_next < ref_open;
        end
        ref_valid <= offer;
        ref_data <= offer ? ref_mem[ref_next] : {ref_next_random, ~ref_random};
      end
    end

    // output sink
    out_ready <= rise_cycle >= 0 && !hold_out && (!stall_out || out_next_random[7:0] < out_threshold);

    // output checker
    if (out_move && rise_cycle >= 0) begin
      if (!check_on || case_id != case_seen) begin
        fail($sformatf("%s: unexpected out beat at cycle %0d: last %0d data %h", test_name, cycle, out_last, out_data));
      end else if (out_index >= out_count) begin
        fail($sformatf("%s/%s: extra out beat %0d at cycle %0d (expected %0d beats)", test_name, loaded_case, out_index, cycle, out_count));
      end else if ({out_last, out_data} !== out_mem[out_index]) begin
        fail($sformatf("%s/%s: out beat %0d at cycle %0d\n  expected last %0d data %h\n  seen     last %0d data %h",
                       test_name, loaded_case, out_index, cycle, out_mem[out_index][256], out_mem[out_index][255:0], out_last, out_data));
      end
      out_index <= out_index + 1;
      if (out_last) begin
        out_blocks <= out_blocks + 1;
      end
      if (first_out_cycle < 0) begin
        first_out_cycle <= cycle;
      end
      last_out_cycle <= cycle;
    end

    // handshake outputs during and after a core reset
    reset_window = rise_cycle < fall_cycle || cycle - rise_cycle <= 4;
    quiet = reset_window && cycle - fall_cycle >= 4;
    if (quiet && (in_ready !== 1'b0 || ref_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("%s: handshake output high %0d cycles after rst_n fell (in_ready %b ref_ready %b out_valid %b)",
                     test_name, cycle - fall_cycle, in_ready, ref_ready, out_valid));
    end
    if (rise_cycle > fall_cycle && cycle - rise_cycle == 7 && (in_ready !== 1'b1 || ref_ready !== 1'b1)) begin
      fail($sformatf("%s: ready not back 6 cycles after rst_n rose (in_ready %b ref_ready %b)", test_name, in_ready, ref_ready));
    end
    if (rise_cycle >= 0 && !reset_window) begin
      if ($isunknown({in_ready, ref_ready, out_valid})) begin
        fail($sformatf("%s: unknown handshake output at cycle %0d", test_name, cycle));
      end
      if (out_valid === 1'b1 && $isunknown({out_last, out_data})) begin
        fail($sformatf("%s: unknown out_data or out_last at cycle %0d", test_name, cycle));
      end
      if (out_stalled && (out_valid !== 1'b1 || {out_last, out_data} !== out_held)) begin
        fail($sformatf("%s: out beat withdrawn or changed before it moved at cycle %0d", test_name, cycle));
      end
      if (idle_check_on && (in_ready !== 1'b1 || ref_ready !== 1'b1)) begin
        fail($sformatf("%s: ready low while idle at cycle %0d (in_ready %b ref_ready %b)", test_name, cycle, in_ready, ref_ready));
      end
    end
    out_stalled <= out_valid === 1'b1 && out_ready !== 1'b1;
    out_held <= {out_last, out_data};

    // watchdog
    if (in_move || ref_move || out_move || reg_progress != reg_progress_seen || idle_check_on) begin
      last_progress <= cycle;
    end
    reg_progress_seen <= reg_progress;
    if (cycle - last_progress > STALL_LIMIT || cycle > RUN_LIMIT) begin
      abort_run($sformatf("%s: watchdog at cycle %0d, last progress at %0d (in %0d/%0d, ref %0d/%0d, out %0d/%0d, registers %0d/%0d)",
                          test_name, cycle, last_progress, in_index, in_count, ref_index, ref_count, out_index, out_count,
                          reg_done, reg_count));
    end
  end

  // Register port side
  always @(posedge cfg_clk) begin : cfg_side
    logic window;
    logic quiet;

    cfg_cycle <= cfg_cycle + 1;

    // reset sequence
    if (cfg_reset_count > 0) begin
      if (cfg_reset_count == 1) begin
        cfg_rst_n <= 1'b1;
        cfg_rise_cycle <= cfg_cycle;
      end
      cfg_reset_count <= cfg_reset_count - 1;
    end else if (cfg_reset_request != cfg_reset_taken) begin
      cfg_reset_taken <= cfg_reset_request;
      cfg_rst_n <= 1'b0;
      cfg_reset_count <= CFG_RESET_CYCLES;
      cfg_fall_cycle <= cfg_cycle;
    end

    // four-phase rules
    window = cfg_rise_cycle < cfg_fall_cycle || cfg_cycle - cfg_rise_cycle <= 2;
    quiet = window && cfg_cycle - cfg_fall_cycle >= 3;
    if (quiet && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
      fail($sformatf("%s: reg_ack %b reg_rdata %h, %0d cycles after cfg_rst_n fell", test_name, reg_ack, reg_rdata,
                     cfg_cycle - cfg_fall_cycle));
    end
    if (!window) begin
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        fail($sformatf("%s: unknown reg_ack or reg_rdata at cfg cycle %0d", test_name, cfg_cycle));
      end
      if (reg_ack === 1'b1 && !ack_previous && !req_previous) begin
        fail($sformatf("%s: reg_ack rose without reg_req at cfg cycle %0d", test_name, cfg_cycle));
      end
      if (reg_ack === 1'b0 && ack_previous && req_previous) begin
        fail($sformatf("%s: reg_ack fell while reg_req was high at cfg cycle %0d", test_name, cfg_cycle));
      end
    end
    ack_previous <= reg_ack === 1'b1;
    req_previous <= reg_req;
  end

  // Register master
  // Tasks sample and drive on falling edges, because Verilator lets a write
  // that a task makes on a rising edge reach the clocked logic of that same
  // edge. The master drops its request during a register-port reset and offers
  // it again in the first cycle after, unless hold keeps it up throughout.
  task automatic reg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            input logic hold, output logic [31:0] read_data);
    int waited;
    logic done;
    logic interrupted;

    while (master_busy) begin
      @(negedge cfg_clk);
    end
    master_busy = 1'b1;
    done = 1'b0;
    read_data = '0;
    while (!done) begin
      @(negedge cfg_clk);
      waited = 0;
      while (!(cfg_rst_n && cfg_reset_count == 0 && reg_ack !== 1'b1)) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          abort_run($sformatf("%s: reg_ack still high before a new request", test_name));
        end
      end
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      request_rises++;

      interrupted = 1'b0;
      waited = 0;
      forever begin
        @(negedge cfg_clk);
        if (!cfg_rst_n && !hold) begin
          interrupted = 1'b1;
          break;
        end
        if (reg_ack === 1'b1) begin
          break;
        end
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          abort_run($sformatf("%s: no reg_ack for %s of address %h", test_name, write ? "write" : "read", address));
        end
      end

      reg_random = xorshift(reg_random ^ 32'h9e37_79b9);
      reg_req = 1'b0;
      reg_write = reg_random[31];
      reg_addr = reg_random[5:0];
      reg_wdata = xorshift(reg_random);
      if (!interrupted) begin
        read_data = reg_rdata;
        if (write && reg_rdata !== '0) begin
          fail($sformatf("%s: write of address %h acknowledged with reg_rdata %h", test_name, address, reg_rdata));
        end
        waited = 0;
        forever begin
          @(negedge cfg_clk);
          if (reg_ack !== 1'b1) begin
            break;
          end
          waited++;
          if (waited > ACCESS_TIMEOUT) begin
            abort_run($sformatf("%s: reg_ack did not fall after reg_req", test_name));
          end
        end
        done = 1'b1;
      end
    end
    reg_progress++;
    master_busy = 1'b0;
  endtask

  task automatic reg_write_value(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b0, ignored);
    shadow[address] = data;
  endtask

  task automatic reg_read_value(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_value(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s, read of address %h gave %h, expected %h", test_name, what, address, value, expected));
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string prefix;
    logic [7:0] gate;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, ".len.hex"}, case_len);
    in_count = case_len[0];
    block_count = case_len[1];
    ref_count = case_len[2];
    out_count = case_len[3];
    reg_count = case_len[4];
    final_status = case_len[5][15:0];
    if (in_count > MAX_IN_BEATS || block_count > MAX_BLOCKS || ref_count > MAX_REF_BEATS || out_count > MAX_OUT_BEATS
        || reg_count > MAX_ACCESSES || in_count <= 0 || block_count <= 0) begin
      abort_run($sformatf("%s: case %s has sizes the bench cannot hold (%0d %0d %0d %0d %0d)", test_name, name,
                          in_count, block_count, ref_count, out_count, reg_count));
    end
    $readmemh({prefix, ".in.hex"}, in_mem, 0, in_count - 1);
    $readmemh({prefix, ".blk.hex"}, blk_mem, 0, block_count - 1);
    if (ref_count > 0) begin
      $readmemh({prefix, ".ref.hex"}, ref_mem, 0, ref_count - 1);
    end
    if (out_count > 0) begin
      $readmemh({prefix, ".out.hex"}, out_mem, 0, out_count - 1);
    end
    if (reg_count > 0) begin
      $readmemh({prefix, ".reg.hex"}, reg_mem, 0, reg_count - 1);
    end
    for (int block = 0; block < block_count; block++) begin
      gate_need[block] = 0;
    end
    for (int access = 0; access < reg_count; access++) begin
      gate = reg_mem[access][55:48];
      if (gate != 8'hff && int'(gate) < block_count) begin
        gate_need[gate] = access + 1;
      end
    end
    for (int block = 1; block < block_count; block++) begin
      if (gate_need[block] < gate_need[block - 1]) begin
        gate_need[block] = gate_need[block - 1];
      end
    end
    loaded_case = name;
  endtask

  function automatic logic [7:0] headers_seen(input logic [31:0] status);
    return status[15:8] - 8'(header_base);
  endfunction

  // Register program of the case
  // A program that a core reset has left behind stops, and never touches
  // the state of the case that was started after it.
  task automatic run_program(input int epoch, input int serial);
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] wait_count;
    logic write;
    logic [5:0] address;
    logic [31:0] data;

    // programs start 6 cycles after a core reset, so requests near one are not tested
    while (epoch == reset_epoch && (core_reset_count != 0 || rise_cycle < fall_cycle || cycle - rise_cycle < 6)) begin
      @(negedge clk);
    end

    for (int access = 0; access < reg_count && serial == program_serial; access++) begin
      wait_count = reg_mem[access][47:40];
      write = reg_mem[access][39];
      address = reg_mem[access][37:32];
      data = reg_mem[access][31:0];
      // Two cfg_clk cycles between polls let another access in. Paced
      // blocks leave one at a time, so there the program first waits for
      // the blocks to leave and keeps the register port quiet meanwhile.
      if (pace_on) begin
        wait (out_blocks >= int'(wait_count) || epoch != reset_epoch);
      end
      while (wait_count != 0 && epoch == reset_epoch) begin
        reg_read_value(STATUS_ADDR, value);
        if (headers_seen(value) >= wait_count) begin
          break;
        end
        repeat (2) @(negedge cfg_clk);
      end
      if (epoch != reset_epoch) begin
        break;
      end
      if (write) begin
        reg_write_value(address, data);
      end else begin
        reg_read_value(address, value);
        expected = data;
        if (address == STATUS_ADDR) begin
          expected[15:8] = expected[15:8] + 8'(header_base);
        end
        if (epoch == reset_epoch && value !== expected) begin
          fail($sformatf("%s/%s: register access %0d, read of address %h gave %h, expected %h", test_name, loaded_case,
                         access, address, value, expected));
        end
      end
      if (serial == program_serial) begin
        reg_done = access + 1;
      end
    end
    if (serial == program_serial) begin
      program_running = 1'b0;
    end
  endtask

  // IDLE must stay clear while accepted input still owes out beats. With
  // poll_input set, it must also stay clear while the source is sending
  // without gaps or gates.
  task automatic busy_check(input int epoch, input int owner);
    logic [31:0] value;
    logic owed;
    logic flowing;
    while (epoch == reset_epoch && owner == case_id && (in_index < in_count || out_index < out_count)) begin
      owed = in_index == in_count;
      flowing = poll_input && !stall_in && in_index > 0 && reg_done >= gate_need[block_count - 1];
      if (owed || flowing) begin
        reg_read_value(STATUS_ADDR, value);
        owed = owed && out_index < out_count;
        flowing = flowing && in_index < in_count;
        if (epoch == reset_epoch && owner == case_id && (owed || flowing) && value[0] !== 1'b0) begin
          fail($sformatf("%s/%s: STATUS %h shows IDLE at in beat %0d of %0d, out beat %0d of %0d", test_name, loaded_case,
                         value, in_index, in_count, out_index, out_count));
        end
        busy_reads++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Blocks that select a table with no components
  task automatic load_empty_blocks(input int count);
    for (int block = 0; block < count; block++) begin
      in_mem[block] = '0;
      blk_mem[block] = block;
      gate_need[block] = 0;
    end
    in_count = count;
    block_count = count;
    ref_count = 0;
    out_count = 0;
    reg_count = 0;
    final_status = {8'(count), 8'h01};
    loaded_case = "empty_blocks";
  endtask

  // Case control
  task automatic start_case(input int in_wait, input int ref_wait);
    reg_done = 0;
    @(negedge clk);
    in_delay = in_wait;
    ref_delay = ref_wait;
    case_epoch = reset_epoch;
    case_id = case_id + 1;
    traffic_on = 1'b1;
    check_on = 1'b1;
    @(negedge clk);
    program_running = 1'b1;
    program_serial++;
    busy_reads = 0;
    fork
      run_program(reset_epoch, program_serial);
      busy_check(reset_epoch, case_id);
    join_none
  endtask

  function automatic logic case_complete();
    return case_id == case_seen && in_index == in_count && ref_index == ref_count && out_index == out_count
           && !program_running;
  endfunction

  task automatic wait_case();
    while (!case_complete() && case_epoch == reset_epoch) begin
      @(posedge clk);
    end
  endtask

  task automatic stop_case();
    while (program_running) begin
      @(negedge clk);
    end
    @(negedge clk);
    traffic_on = 1'b0;
    check_on = 1'b0;
    @(negedge clk);
  endtask

  // STATUS once the decoder has drained
  task automatic expect_status(input logic [15:0] expected, input string what);
    logic [31:0] value;
    int polls;
    repeat (16) @(posedge clk);
    polls = 0;
    do begin
      reg_read_value(STATUS_ADDR, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 200);
    if (value !== {16'h0, expected}) begin
      fail($sformatf("%s: %s, STATUS %h, expected %h", test_name, what, value, {16'h0, expected}));
    end
  endtask

  task automatic check_status(input logic [15:0] expected, input string what);
    expect_status(expected, what);
    reg_write_value(STATUS_ADDR, 32'(ERROR_BITS));
    reg_expect(STATUS_ADDR, {16'h0, expected & ~ERROR_BITS}, {what, " after the sticky clear"});
  endtask

  function automatic logic [15:0] case_status();
    logic [15:0] expected;
    expected = final_status;
    expected[15:8] = expected[15:8] + 8'(header_base);
    return expected;
  endfunction

  task automatic drain_case();
    wait_case();
    stop_case();
    $display("%s: %0d in beats, %0d ref beats, %0d out beats, %0d register accesses and %0d busy reads", loaded_case,
             in_index, ref_index, out_index, reg_done, busy_reads);
  endtask

  task automatic finish_case();
    drain_case();
    check_status(case_status(), {loaded_case, " final STATUS"});
    header_base = header_base + block_count;
  endtask

  task automatic play(input string name, input int in_wait, input int ref_wait);
    load_case(name);
    start_case(in_wait, ref_wait);
    finish_case();
  endtask

  // Resets
  task automatic core_reset(input logic zero_beat);
    @(negedge clk);
    zero_beat_request = zero_beat;
    core_reset_request = core_reset_request + 1;
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_reset_request = cfg_reset_request + 1;
  endtask

  task automatic wait_core_ready();
    while (core_reset_count != 0 || core_reset_request != core_reset_taken || cycle - rise_cycle < 8) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cfg_ready();
    while (cfg_reset_count != 0 || cfg_reset_request != cfg_reset_taken || cfg_cycle - cfg_rise_cycle < 3) begin
      @(posedge cfg_clk);
    end
  endtask

  // Scratch descriptor write and read-back
  task automatic scratch_check(input logic [2:0] value, input string what);
    reg_write_value(SCRATCH_ADDR, 32'(value));
    reg_expect(SCRATCH_ADDR, 32'(value), what);
    reg_write_value(SCRATCH_ADDR, 32'h0);
  endtask

  // Set-up register rewritten with its own value
  task automatic rewrite_check(input string what);
    logic [5:0] address;
    address = SCRATCH_ADDR;
    for (int access = 0; access < reg_count; access++) begin
      if (reg_mem[access][39] && reg_mem[access][47:40] == 0 && reg_mem[access][55:48] == 0) begin
        address = reg_mem[access][37:32];
      end
    end
    reg_write_value(address, shadow[address]);
    reg_expect(address, shadow[address], what);
  endtask

  task automatic wait_beats(input int count);
    while (out_index < count && case_epoch == reset_epoch) begin
      @(posedge clk);
    end
  endtask

  task automatic abandon_case();
    stop_case();
    wait_core_ready();
    header_base = 0;
  endtask

  // One register write with no reset, measured in both clocks
  task automatic measure_transfer(output int cfg_cycles, output int clk_cycles);
    int cfg_start;
    int clk_start;
    fork
      reg_write_value(SCRATCH_ADDR, 32'h0);
      begin
        wait (reg_req === 1'b1);
        cfg_start = cfg_cycle;
        clk_start = cycle;
        wait (reg_req === 1'b0);
        wait (reg_ack === 1'b0);
        cfg_cycles = cfg_cycle - cfg_start + 1;
        clk_cycles = cycle - clk_start + 1;
      end
    join
  endtask

  task automatic cfg_reset_sweep(input int length);
    logic [2:0] value;
    for (int offset = 0; offset <= length + 1; offset++) begin
      for (int hold = 0; hold < 2; hold++) begin
        value = 3'(1 + (2 * offset + hold) % 7);
        fork
          begin
            logic [31:0] ignored;
            reg_access(1'b1, SCRATCH_ADDR, 32'(value), hold[0], ignored);
          end
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(negedge cfg_clk);
            cfg_reset_request = cfg_reset_request + 1;
          end
        join
        wait_cfg_ready();
        reg_expect(SCRATCH_ADDR, 32'(value), $sformatf("write with a register-port reset %0d cycles in, hold %0d", offset, hold));
      end
    end
    reg_write_value(SCRATCH_ADDR, 32'h0);
  endtask

  task automatic core_reset_sweep(input int length);
    logic [2:0] value;
    logic [31:0] seen;
    for (int offset = 0; offset <= length + 1; offset++) begin
      value = 3'(1 + offset % 7);
      fork
        reg_write_value(SCRATCH_ADDR, 32'(value));
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge clk);
          zero_beat_request = 1'b1;
          core_reset_request = core_reset_request + 1;
        end
      join
      wait_core_ready();
      reg_read_value(SCRATCH_ADDR, seen);
      if (seen !== 32'h0 && seen !== 32'(value)) begin
        fail($sformatf("%s: write with a core reset %0d cycles in left %h, expected 0 or %h", test_name, offset, seen, value));
      end
      if (seen !== 32'h0) begin
        reg_write_value(SCRATCH_ADDR, 32'h0);
      end
      check_status(16'h0101, $sformatf("STATUS after a core reset %0d cycles into a write", offset));
    end
  endtask

  // Sink stopped until every stream waits with valid high and ready low
  task automatic wait_stuck(input string what);
    int waited;
    hold_out = 1'b1;
    waited = 0;
    while (!(in_valid && in_ready === 1'b0 && ref_valid && ref_ready === 1'b0 && out_valid === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > STUCK_LIMIT) begin
        abort_run($sformatf("%s: %s, streams not all stalled after %0d cycles (in %b/%b ref %b/%b out %b)", test_name,
                            what, waited, in_valid, in_ready, ref_valid, ref_ready, out_valid));
      end
    end
  endtask

  // The next case is armed while rst_n is low, so its first reference beat
  // is offered in the first cycle after rst_n rises, beside the all-zero in
  // beat. Its set-up waits until the core may take accesses again.
  task automatic reset_into_case(input string name, input string what);
    core_reset(1'b1);
    @(negedge rst_n);
    repeat (3) @(negedge clk);
    load_case(name);
    header_base = 1;
    start_case(0, 0);
    @(posedge rst_n);
    hold_out = 1'b0;
    drain_case();
    expect_status(case_status(), {name, " final STATUS after ", what});
    header_base = header_base + block_count;
  endtask

  task automatic run_resets();
    int cfg_length;
    int clk_length;

    // both resets at power-up, from a random start
    scratch_check(3'd5, "access in the first cycle after both resets");
    check_status(16'h0101, "STATUS after both resets");
    header_base = 1;

    // core reset alone in mid-traffic
    load_case("mixed");
    start_case(0, 0);
    wait_beats(out_count / 2);
    core_reset(1'b1);
    @(posedge rst_n);
    scratch_check(3'd6, "access in the first cycle after a core reset");
    abandon_case();
    for (int address = 0; address < 34; address++) begin
      reg_expect(6'(address), 32'h0, "table register after a core reset");
    end
    check_status(16'h0101, "STATUS after a core reset in mid-traffic");
    header_base = 1;

    // A burst of empty blocks keeps the decoder busy without output, and
    // takes HEADER_COUNT close enough to 256 that the next case wraps it.
    load_empty_blocks(230);
    poll_input = 1'b1;
    start_case(0, 0);
    finish_case();
    poll_input = 1'b0;

    // register-port reset alone in mid-traffic
    load_case("mixed");
    start_case(0, 0);
    wait_beats(out_count / 3);
    cfg_reset();
    @(negedge cfg_rst_n);
    rewrite_check("access in the first cycle after a register-port reset");
    finish_case();

    // resets in each cycle of one register transfer
    wait_cfg_ready();
    measure_transfer(cfg_length, clk_length);
    $display("register write takes %0d cfg_clk cycles, %0d clk cycles", cfg_length, clk_length);
    cfg_reset_sweep(cfg_length);
    core_reset_sweep(clk_length);
    header_base = 1;

    // both resets in mid-traffic
    load_case("mixed");
    start_case(0, 0);
    wait_beats(out_count / 2);
    fork
      core_reset(1'b1);
      cfg_reset();
    join
    @(posedge rst_n);
    scratch_check(3'd3, "access after both resets in mid-traffic");
    abandon_case();
    check_status(16'h0101, "STATUS after both resets in mid-traffic");
    header_base = 1;

    // after_reset, then a core reset with error bits set
    load_case("after_reset");
    start_case(0, 0);
    drain_case();
    expect_status(case_status(), "after_reset final STATUS");
    core_reset(1'b1);
    wait_core_ready();
    header_base = 0;
    check_status(16'h0101, "STATUS after a core reset with error bits set");

    // core reset with every stream stalled in mid-handshake
    load_case("positions");
    start_case(0, 0);
    wait_beats(out_count / 4);
    wait_stuck("before a core reset");
    reset_into_case("after_reset", "a core reset with every stream stalled");

    // core reset from idle, straight into traffic again
    repeat (64) @(negedge clk);
    reset_into_case("after_reset", "a core reset from idle");
  endtask

  // Idle: set-up only, then a long quiet window
  task automatic run_idle();
    logic [31:0] ignored;
    load_case("full_load");
    for (int access = 0; access < reg_count; access++) begin
      if (reg_mem[access][39] && reg_mem[access][47:40] == 0 && reg_mem[access][55:48] == 0) begin
        reg_write_value(reg_mem[access][37:32], reg_mem[access][31:0]);
      end
    end
    for (int address = 0; address < 34; address++) begin
      reg_expect(6'(address), shadow[address] & (address < 32 ? 32'h7 : 32'h1), "read back after set-up");
    end

    @(negedge clk);
    idle_check_on = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    idle_check_on = 1'b0;

    reg_expect(STATUS_ADDR, 32'h1, "STATUS after the idle window");
    reg_expect(6'h22, 32'h0, "unused address");
    reg_expect(6'h3f, 32'h0, "unused address");
    reg_access(1'b1, 6'h22, 32'hffff_ffff, 1'b0, ignored);
    reg_expect(6'h22, 32'h0, "unused address after a write");
    reg_write_value(6'h05, 32'hffff_fff8);
    reg_expect(6'h05, 32'h0, "descriptor with only unused bits written");
    reg_write_value(6'h05, 32'hffff_ffff);
    reg_expect(6'h05, 32'h7, "descriptor unused bits");
    reg_write_value(6'h05, 32'h0);
    reg_access(1'b1, STATUS_ADDR, 32'hffff_ffe3, 1'b0, ignored);
    check_status(16'h0001, "STATUS when idle");
  endtask

  // Wake-up
  // Each block is offered only once the block before it has left and the
  // decoder has then stayed idle for a gap of 1 to GAP_LENGTHS cycles. The
  // reference alignment (phase) and the variant change with the block so
  // that every gap length meets each of them once.
  task automatic open_block(input int block, input int gap, input int phase, input int refs_next);
    in_open = block + 1;
    if (block % 2 == 1) begin
      pause_beat = int'(blk_mem[block]) + 1;
      pause_until = cycle + gap + 1;
    end
    if (phase == 2) begin
      repeat (gap) @(negedge clk);
    end
    ref_open = refs_next;
  endtask

  task automatic write_at_wakeup(input logic [2:0] value, input int block);
    reg_write_value(IGNORED_ADDR, 32'(value));
    reg_expect(IGNORED_ADDR, 32'(value), $sformatf("register written as block %0d woke the decoder", block));
  endtask

  task automatic pace_blocks(input int first, input int count);
    int gap;
    int phase;
    int variant;
    int lead;
    int refs_next;
    int rises;
    logic select;
    logic [31:0] expected;
    logic [2:0] value;

    for (int block = first; block < first + count && case_epoch == reset_epoch; block++) begin
      gap = 1 + block % GAP_LENGTHS;
      phase = block / GAP_LENGTHS % 3;
      variant = block % 3;
      value = 3'(block);

      // previous block out and its table written
      while ((out_blocks < block || reg_done < gate_need[block]) && case_epoch == reset_epoch) begin
        @(negedge clk);
      end
      select = in_mem[blk_mem[block]][0];
      refs_next = paced_refs + (shadow[6'h20 + 6'(select)][0] ? 32 : 0);

      // In phase 1, variant 0 reads STATUS with the references already waiting.
      if (phase == 1 && variant == 0) begin
        ref_open = refs_next;
      end
      if (variant == 0) begin
        expected = {16'h0, 8'(header_base + block), 6'd0, block > 0 ? in_mem[blk_mem[block - 1]][0] : 1'b0, 1'b1};
        reg_expect(STATUS_ADDR, expected, $sformatf("STATUS while idle before block %0d", block));
        reg_write_value(IGNORED_ADDR, 32'(value));
        reg_expect(IGNORED_ADDR, 32'(value), $sformatf("register written while idle before block %0d", block));
      end
      if (variant == 2) begin
        hold_out = 1'b1;
      end

      lead = phase == 1 && variant != 0 ? gap / 2 : 0;
      repeat (gap - 1 - lead) @(negedge clk);
      if (lead > 0) begin
        ref_open = refs_next;
        repeat (lead) @(negedge clk);
      end

      if (variant == 1) begin
        while (master_busy) begin
          @(negedge clk);
        end
        rises = request_rises;
        fork
          write_at_wakeup(value, block);
        join_none
        wait (request_rises > rises);
        repeat (block / 3 % 12) @(negedge clk);
        open_block(block, gap, phase, refs_next);
      end else begin
        open_block(block, gap, phase, refs_next);
      end

      if (variant == 2) begin
        while (out_valid !== 1'b1 && case_epoch == reset_epoch) begin
          @(negedge clk);
        end
        repeat (block / 3 % 6) @(negedge clk);
        hold_out = 1'b0;
      end
      paced_refs = refs_next;
    end
  endtask

  task automatic wait_blocks_out(input int count);
    while (out_blocks < count && case_epoch == reset_epoch) begin
      @(negedge clk);
    end
  endtask

  // The compressed stream alone, then a lone reference beat long ahead of
  // its block, then both streams in one cycle, each after a long idle.
  task automatic long_idle_blocks(input int first);
    wait_blocks_out(first);
    repeat (IDLE_CYCLES) @(negedge clk);
    in_open = first + 1;

    wait_blocks_out(first + 1);
    repeat (IDLE_CYCLES) @(negedge clk);
    ref_open = paced_refs + 1;
    repeat (LONE_LEAD) @(negedge clk);
    in_open = first + 2;
    paced_refs = paced_refs + 32;
    ref_open = paced_refs;

    wait_blocks_out(first + 2);
    repeat (IDLE_CYCLES) @(negedge clk);
    in_open = first + 3;
    paced_refs = paced_refs + 32;
    ref_open = paced_refs;
  endtask

  task automatic run_wakeup();
    int burst_end;
    load_case("wakeup");
    pace_on = 1'b1;
    in_open = 0;
    ref_open = 0;
    paced_refs = 0;
    start_case(0, 0);
    pace_blocks(0, PACED_BLOCKS);

    // The burst goes in back to back while the sink is stopped, until the
    // block records queue up behind the full buffers.
    burst_end = PACED_BLOCKS + BURST_BLOCKS;
    wait_blocks_out(PACED_BLOCKS);
    hold_out = 1'b1;
    in_open = burst_end;
    while (in_index < int'(blk_mem[burst_end]) && case_epoch == reset_epoch) begin
      @(negedge clk);
    end
    repeat (BURST_HOLD) @(negedge clk);
    hold_out = 1'b0;

    pace_blocks(burst_end, GAP_LENGTHS);
    long_idle_blocks(burst_end + GAP_LENGTHS);
    finish_case();
    pace_on = 1'b0;
    pause_beat = -1;
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.4f", name, value);
  endtask

  function automatic int out_span();
    return last_out_cycle - first_out_cycle + 1;
  endfunction

  // Test sequence
  initial begin : test_sequence
    int clk_high_ps;
    int clk_low_ps;
    int cfg_offset_ps;
    real words_per_lane_cycle;
    real vertices_per_cycle;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    void'($value$plusargs("case=%s", case_name));
    for (int address = 0; address < 64; address++) begin
      shadow[address] = '0;
    end
    in_random = xorshift(32'h1f12_3bb5 ^ seed);
    ref_random = xorshift(32'h7a3c_9e01 ^ (seed << 3));
    out_random = xorshift(32'h51d2_c0ed ^ (seed << 7));
    reg_random = xorshift(32'h2c6f_e4a9 ^ (seed << 11));

    // Both resets start asserted. The resets run holds them for exactly the
    // minimum length, the other runs for longer.
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fall_cycle = 0;
    cfg_fall_cycle = 0;
    core_reset_count = test_name == "resets" ? CORE_RESET_CYCLES : 4 * CORE_RESET_CYCLES;
    cfg_reset_count = test_name == "resets" ? CFG_RESET_CYCLES : 2 * CFG_RESET_CYCLES;
    zero_beat_request = test_name == "resets";

    // clocks
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    cfg_offset_ps = 1237 + (seed * 2311) % 3500;
    fork
      forever begin
        #(clk_low_ps / 1000.0);
        clk = 1'b1;
        #(clk_high_ps / 1000.0);
        clk = 1'b0;
      end
      begin
        #(cfg_offset_ps / 1000.0);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_PS / 2000.0);
          cfg_clk = 1'b0;
          #(CFG_PERIOD_PS / 2000.0);
        end
      end
    join_none

    if (test_name != "resets") begin
      wait_core_ready();
      wait_cfg_ready();
    end

    case (test_name)
      "full_load": begin
        play(case_name != "" ? case_name : "full_load", 0, 0);
        words_per_lane_cycle = real'(8 * out_count) / LANES / out_span();
        print_figure("words_per_lane_cycle", words_per_lane_cycle);
        print_figure("input_words_per_beat", real'(4 * in_count) / out_count);
        if (words_per_lane_cycle < 0.95) begin
          fail($sformatf("full_load: %0.4f words per lane per cycle, below 0.95", words_per_lane_cycle));
        end
      end
      "positions": begin
        play("positions", 0, 0);
        vertices_per_cycle = real'(ref_count) / out_span();
        print_figure("vertices_per_cycle", vertices_per_cycle);
        if (vertices_per_cycle < 0.95) begin
          fail($sformatf("positions: %0.4f vertices per cycle, below 0.95", vertices_per_cycle));
        end
      end
      "wide": begin
        play("wide", 0, 0);
        print_figure("wide_words_per_lane_cycle", real'(8 * out_count) / LANES / out_span());

        // The short case rides on this run, since sign-off takes at most twelve.
        play("short", 0, 0);
        words_per_lane_cycle = real'(8 * out_count) / LANES / out_span();
        print_figure("short_words_per_lane_cycle", words_per_lane_cycle);
        if (words_per_lane_cycle < 0.95) begin
          fail($sformatf("short: %0.4f words per lane per cycle, below 0.95", words_per_lane_cycle));
        end
      end
      "wakeup": begin
        run_wakeup();
      end
      "idle": begin
        run_idle();
      end
      "stalls": begin
        stall_in = 1'b1;
        stall_ref = 1'b1;
        stall_out = 1'b1;
        play(case_name != "" ? case_name : "mixed", 0, 0);
      end
      "resets": begin
        run_resets();
      end
      "refs": begin
        play("positions", 400 + seed % 64, 0);
        stall_ref = 1'b1;
        play("positions", 0, 1500 + seed % 64);
      end
      "registers", "errors", "padding", "mixed", "after_reset": begin
        play(case_name != "" ? case_name : test_name, 0, 0);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
