// Prefix lanes for generic components.
// Each step brings LANES zigzag codes, which are decoded and summed by a
// Sklansky prefix adder, one adder level per pipeline stage. The last stage
// adds the running value of the component to every lane and carries the row
// total into the running value, the only one-cycle loop. Words leave masked
// to the component size, and with four lanes two steps fill one 256-bit row.

module vsd_prefix #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                gr_valid,
  output logic                gr_ready,
  input  logic [32*LANES-1:0] gr_code,
  // The running value is cleared after gr_last, so gr_first only sets the row half with four lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                gr_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                gr_last,
  input  logic [1:0]          gr_size,
  output logic                lr_valid,
  input  logic                lr_ready,
  output logic [255:0]        lr_data,
  output logic                empty
);

  localparam int LEVELS = (LANES == 8) ? 3 : 2;
  localparam int ROW_STEPS = 8 / LANES;

  // Kogge-Stone adder, written out so that its depth does not depend on adder mapping
  function automatic logic [31:0] add32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] half_sum;
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int d = 1; d < 32; d = d * 2) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= d) begin
          next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-d]);
          next_propagate[i] = propagate_bits[i] & propagate_bits[i-d];
        end else begin
          next_generate[i] = generate_bits[i];
          next_propagate[i] = propagate_bits[i];
        end
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  // one Sklansky level: lanes with bit d set add the last lane of the lower half-block
  function automatic logic [32*LANES-1:0] prefix_level(input logic [32*LANES-1:0] values, input int d);
    logic [32*LANES-1:0] sums;
    int source;
    for (int j = 0; j < LANES; j++) begin
      source = ((j >> (d + 1)) << (d + 1)) + (1 << d) - 1;
      if (((j >> d) & 1) == 1) begin
        sums[32*j +: 32] = add32(values[32*j +: 32], values[32*source +: 32]);
      end else begin
        sums[32*j +: 32] = values[32*j +: 32];
      end
    end
    return sums;
  endfunction

  logic advance;

  assign advance = ~lr_valid | lr_ready;
  assign gr_ready = advance;

  // step parity, only used with four lanes
  logic input_odd;

  if (ROW_STEPS == 2) begin : g_parity
    logic next_odd;

    always_ff @(posedge clk) begin
      if (rst) begin
        next_odd <= 1'b0;
      end else if (gr_valid && advance) begin
        next_odd <= ~input_odd;
      end
    end

    assign input_odd = ~gr_first & next_odd;
  end else begin : g_no_parity
    assign input_odd = 1'b0;
  end

  // zigzag decode
  logic [32*LANES-1:0] residuals;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      residuals[32*j +: 32] = {1'b0, gr_code[32*j+1 +: 31]} ^ {32{gr_code[32*j]}};
    end
  end

  // prefix stages
  logic [32*LANES-1:0] stage_data [LEVELS];
  logic [LEVELS-1:0]   stage_valid;
  logic [LEVELS-1:0]   stage_last;
  logic [LEVELS-1:0]   stage_odd;
  logic [1:0]          stage_size [LEVELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[LEVELS-2:0], gr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && gr_valid) begin
      stage_data[0] <= prefix_level(residuals, 0);
      stage_last[0] <= gr_last;
      stage_odd[0] <= input_odd;
      stage_size[0] <= gr_size;
    end
  end

  for (genvar s = 1; s < LEVELS; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance && stage_valid[s-1]) begin
        stage_data[s] <= prefix_level(stage_data[s-1], s);
        stage_last[s] <= stage_last[s-1];
        stage_odd[s] <= stage_odd[s-1];
        stage_size[s] <= stage_size[s-1];
      end
    end
  end

  // running value of the component
  logic [31:0]         running;
  logic [32*LANES-1:0] totals;
  logic [31:0]         size_mask;
  logic [32*LANES-1:0] words;
  logic                last_valid;

  assign last_valid = stage_valid[LEVELS-1];

  always_comb begin
    case (stage_size[LEVELS-1])
      2'd0:    size_mask = 32'h0000_00ff;
      2'd1:    size_mask = 32'h0000_ffff;
      default: size_mask = 32'hffff_ffff;
    endcase
    for (int j = 0; j < LANES; j++) begin
      totals[32*j +: 32] = add32(running, stage_data[LEVELS-1][32*j +: 32]);
    end
    words = totals & {LANES{size_mask}};
  end

  // Clearing after the last step keeps the first-step select out of the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 32'd0;
    end else if (advance && last_valid) begin
      running <= stage_last[LEVELS-1] ? 32'd0 : totals[32*(LANES-1) +: 32];
    end
  end

  // output row
  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
    end else if (advance) begin
      lr_valid <= last_valid & (stage_odd[LEVELS-1] | (ROW_STEPS == 1));
    end
  end

  logic half_pending;

  if (ROW_STEPS == 1) begin : g_full_row
    always_ff @(posedge clk) begin
      if (advance && last_valid) begin
        lr_data <= words;
      end
    end

    assign half_pending = 1'b0;
  end else begin : g_half_row
    logic pending;

    always_ff @(posedge clk) begin
      if (advance && last_valid && !stage_odd[LEVELS-1]) begin
        lr_data[127:0] <= words;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && last_valid && stage_odd[LEVELS-1]) begin
        lr_data[255:128] <= words;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else if (advance && last_valid) begin
        pending <= ~stage_odd[LEVELS-1];
      end
    end

    assign half_pending = pending;
  end

  assign empty = (stage_valid == '0) & ~lr_valid & ~half_pending;

endmodule
