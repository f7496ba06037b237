// Each step brings LANES zigzag codes, which are decoded and summed by a
// Sklansky prefix adder with one adder level per pipeline stage. Every add is
// split into 16-bit halves, and the high halves follow one stage behind the low
// halves with their carries registered in between. The last two stages add the
// running value of the component, the only one-cycle loop, and with four lanes
// two steps fill one 256-bit row.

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
  localparam int HALF_W = 16 * LANES;

  // Sklansky level d on the low halves, returning {carries, sums}
  function automatic logic [17*LANES-1:0] low_level(input logic [HALF_W-1:0] values, input int d);
    logic [HALF_W-1:0] sums;
    logic [LANES-1:0]  carries;
    logic [16:0]       total;
    int                source;
    for (int j = 0; j < LANES; j++) begin
      source = ((j >> (d + 1)) << (d + 1)) + (1 << d) - 1;
      if (((j >> d) & 1) == 1) begin
        total = {1'b0, values[16*j +: 16]} + {1'b0, values[16*source +: 16]};
      end else begin
        total = {1'b0, values[16*j +: 16]};
      end
      sums[16*j +: 16] = total[15:0];
      carries[j] = total[16];
    end
    return {carries, sums};
  endfunction

  // the same level on the high halves, with the carries of the low level
  function automatic logic [HALF_W-1:0] high_level(input logic [HALF_W-1:0] values, input logic [LANES-1:0] carry_in, input int d);
    logic [HALF_W-1:0] sums;
    int                source;
    for (int j = 0; j < LANES; j++) begin
      source = ((j >> (d + 1)) << (d + 1)) + (1 << d) - 1;
      if (((j >> d) & 1) == 1) begin
        sums[16*j +: 16] = values[16*j +: 16] + values[16*source +: 16] + {15'd0, carry_in[j]};
      end else begin
        sums[16*j +: 16] = values[16*j +: 16];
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
  logic [HALF_W-1:0] residual_low;
  logic [HALF_W-1:0] residual_high;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      residual_low[16*j +: 16] = gr_code[32*j+1 +: 16] ^ {16{gr_code[32*j]}};
      residual_high[16*j +: 16] = {1'b0, gr_code[32*j+17 +: 15]} ^ {16{gr_code[32*j]}};
    end
  end

  // Stage s holds the low halves after level s and the high halves after level s - 1.
  logic [HALF_W-1:0] low_data [LEVELS];
  logic [LANES-1:0]  low_carry [LEVELS];
  logic [HALF_W-1:0] high_data [LEVELS];
  logic [LEVELS:0]   stage_valid;
  logic [LEVELS:0]   stage_last;
  logic [LEVELS:0]   stage_odd;
  logic [1:0]        stage_size [LEVELS+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[LEVELS-1:0], gr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && gr_valid) begin
      {low_carry[0], low_data[0]} <= low_level(residual_low, 0);
      high_data[0] <= residual_high;
      stage_last[0] <= gr_last;
      stage_odd[0] <= input_odd;
      stage_size[0] <= gr_size;
    end
  end

  for (genvar s = 1; s < LEVELS; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance && stage_valid[s-1]) begin
        {low_carry[s], low_data[s]} <= low_level(low_data[s-1], s);
        high_data[s] <= high_level(high_data[s-1], low_carry[s-1], s - 1);
        stage_last[s] <= stage_last[s-1];
        stage_odd[s] <= stage_odd[s-1];
        stage_size[s] <= stage_size[s-1];
      end
    end
  end

  // low half of the running value and the last high level
  logic [15:0]         running_low;
  logic [16:0]         low_totals [LANES];
  logic [HALF_W-1:0]   low_words;
  logic [LANES-1:0]    low_carries;
  logic [15:0]         low_mask;
  logic                prefix_valid;
  logic                prefix_last;

  assign prefix_valid = stage_valid[LEVELS-1];
  assign prefix_last = stage_last[LEVELS-1];
  assign low_mask = (stage_size[LEVELS-1] == 2'd0) ? 16'h00ff : 16'hffff;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      low_totals[j] = {1'b0, running_low} + {1'b0, low_data[LEVELS-1][16*j +: 16]};
      low_words[16*j +: 16] = low_totals[j][15:0] & low_mask;
      low_carries[j] = low_totals[j][16];
    end
  end

  // Clearing after the last step keeps the first-step select out of the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      running_low <= 16'd0;
    end else if (advance && prefix_valid) begin
      running_low <= prefix_last ? 16'd0 : low_totals[LANES-1][15:0];
    end
  end

  logic [HALF_W-1:0] sum_low;
  logic [LANES-1:0]  sum_carry;
  logic [HALF_W-1:0] sum_high;

  always_ff @(posedge clk) begin
    if (advance && prefix_valid) begin
      sum_low <= low_words;
      sum_carry <= low_carries;
      sum_high <= high_level(high_data[LEVELS-1], low_carry[LEVELS-1], LEVELS - 1);
      stage_last[LEVELS] <= prefix_last;
      stage_odd[LEVELS] <= stage_odd[LEVELS-1];
      stage_size[LEVELS] <= stage_size[LEVELS-1];
    end
  end

  // high half of the running value
  logic [15:0]         running_high;
  logic [15:0]         high_totals [LANES];
  logic [15:0]         high_mask;
  logic [32*LANES-1:0] words;
  logic                sum_valid;

  assign sum_valid = stage_valid[LEVELS];
  assign high_mask = stage_size[LEVELS][1] ? 16'hffff : 16'h0000;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      high_totals[j] = running_high + sum_high[16*j +: 16] + {15'd0, sum_carry[j]};
      words[32*j +: 32] = {high_totals[j] & high_mask, sum_low[16*j +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_high <= 16'd0;
    end else if (advance && sum_valid) begin
      running_high <= stage_last[LEVELS] ? 16'd0 : high_totals[LANES-1];
    end
  end

  // output row
  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
    end else if (advance) begin
      lr_valid <= sum_valid & (stage_odd[LEVELS] | (ROW_STEPS == 1));
    end
  end

  logic half_pending;

  if (ROW_STEPS == 1) begin : g_full_row
    always_ff @(posedge clk) begin
      if (advance && sum_valid) begin
        lr_data <= words;
      end
    end

    assign half_pending = 1'b0;
  end else begin : g_half_row
    logic pending;

    always_ff @(posedge clk) begin
      if (advance && sum_valid && !stage_odd[LEVELS]) begin
        lr_data[127:0] <= words;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && sum_valid && stage_odd[LEVELS]) begin
        lr_data[255:128] <= words;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else if (advance && sum_valid) begin
        pending <= ~stage_odd[LEVELS];
      end
    end

    assign half_pending = pending;
  end

  assign empty = (stage_valid == '0) & ~lr_valid & ~half_pending;

endmodule
