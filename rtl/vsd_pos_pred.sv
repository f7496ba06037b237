// Position predictor, one vertex per cycle.
// A vertex is taken together with its reference beat and enters the input
// register (cycle 0) with its history read addresses and one-hot operand
// selects already decoded. In cycle 1 each operand comes from a history macro
// or from a ring of the four newest vertices, and a + b + ~c + r + 1 is
// reduced per axis into ring entry index mod 4. In cycle 2 the vertex goes from
// that entry to the three history copies, and its row, partial or full, goes
// to the block buffer.

module vsd_pos_pred (
  input  logic         clk,
  input  logic         rst,
  input  logic         pv_valid,
  output logic         pv_ready,
  input  logic [47:0]  pv_res,
  input  logic         pv_last,
  input  logic         rv_valid,
  output logic         rv_ready,
  input  logic [7:0]   rv_da,
  input  logic [7:0]   rv_db,
  input  logic [7:0]   rv_dc,
  input  logic [1:0]   rv_pred,
  input  logic         pos_enable,
  output logic         pos_take,
  output logic         pw_valid,
  output logic [2:0]   pw_row,
  output logic [255:0] pw_data,
  output logic         pw_done,
  output logic         dist_err,
  output logic         pred_err,
  input  logic         test_en,
  output logic         empty
);

  // take
  logic offer;
  logic take;
  logic pred_on;

  assign offer = pv_valid & rv_valid & pos_enable;
  assign take = offer & pred_on;
  assign pv_ready = take;
  assign rv_ready = take;
  assign pos_take = take;

  // predictor gate
  // A take waits for pred_on, so a vertex offered after a pause of two cycles
  // or more enters a cycle late. The enable is then a flop, and every stage
  // behind the gate loads only while it is open.
  logic c0_valid;
  logic gclk;

  always_ff @(posedge clk) begin
    if (rst)
      pred_on <= 1'b0;
    else
      pred_on <= offer | c0_valid;
  end

  vsd_icg u_gate_pred (
    .clk     (clk),
    .en      (pred_on),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // vertex counters
  // seen saturates at 128, which is the longest distance. A block has 32
  // vertices, so slot[4:0] is also the vertex's place in its block.
  logic [6:0] slot;
  logic [7:0] seen;

  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else if (take)
      slot <= slot + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      seen <= '0;
    else if (take & ~seen[7])
      seen <= seen + 8'd1;
  end

  // distance checks
  logic use_a;
  logic use_bc;
  logic dist_bad;
  logic pred_bad;
  logic live_a;
  logic live_bc;

  assign use_a = (rv_pred == 2'd1) | (rv_pred == 2'd2);
  assign use_bc = rv_pred == 2'd2;
  assign dist_bad = (use_a & ((rv_da == 8'd0) | (rv_da > seen)))
                  | (use_bc & ((rv_db == 8'd0) | (rv_db > seen) | (rv_dc == 8'd0) | (rv_dc > seen)));
  assign pred_bad = rv_pred == 2'd3;
  assign live_a = use_a & ~dist_bad;
  assign live_bc = use_bc & ~dist_bad;

  // operand sources
  // Bits 3:0 pick a ring entry, bit 4 the history macro. The vertex d back
  // sits in entry (slot - d) mod 4.
  function automatic logic [4:0] source(input logic [7:0] distance, input logic live,
                                        input logic [1:0] pointer);
    logic       near;
    logic [1:0] entry;

    near = live & (distance <= 8'd4);
    entry = pointer - distance[1:0];
    for (int e = 0; e < 4; e++)
      source[e] = near & (entry == 2'(e));
    source[4] = live & (distance > 8'd4);
  endfunction

  logic [4:0] source_a;
  logic [4:0] source_b;
  logic [4:0] source_c;

  assign source_a = source(rv_da, live_a, slot[1:0]);
  assign source_b = source(rv_db, live_bc, slot[1:0]);
  assign source_c = source(rv_dc, live_bc, slot[1:0]);

  // cycle 0 register
  logic [47:0] s0_res;
  logic [3:0]  s0_near_a;
  logic [3:0]  s0_near_b;
  logic [3:0]  s0_near_c;
  logic [6:0]  s0_slot;
  logic        s0_last;
  logic        s0_dist_bad;
  logic        s0_pred_bad;
  logic [2:0]  hist_ren;
  logic [6:0]  hist_raddr [3];

  always_ff @(posedge clk) begin
    if (rst)
      c0_valid <= 1'b0;
    else if (take | c0_valid)
      c0_valid <= take;
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      s0_res <= pv_res;
      s0_near_a <= source_a[3:0];
      s0_near_b <= source_b[3:0];
      s0_near_c <= source_c[3:0];
      s0_slot <= slot;
      s0_last <= pv_last;
      s0_dist_bad <= dist_bad;
      s0_pred_bad <= pred_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hist_ren <= '0;
    else if (take | (|hist_ren))
      hist_ren <= {source_c[4], source_b[4], source_a[4]} & {3{take}};
  end

  // A slot is 128 vertices long, so 7-bit arithmetic takes a distance of
  // 128 to the vertex's own slot, which still holds that older vertex.
  always_ff @(posedge gclk) begin
    if (take & source_a[4])
      hist_raddr[0] <= slot - rv_da[6:0];
    if (take & source_b[4])
      hist_raddr[1] <= slot - rv_db[6:0];
    if (take & source_c[4])
      hist_raddr[2] <= slot - rv_dc[6:0];
  end

  assign dist_err = c0_valid & s0_dist_bad;
  assign pred_err = c0_valid & s0_pred_bad;

  // cycle 1 register
  logic        c1_valid;
  logic [47:0] s1_res;
  logic [4:0]  s1_source_a;
  logic [4:0]  s1_source_b;
  logic [4:0]  s1_source_c;
  logic [6:0]  s1_slot;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else if (c0_valid | c1_valid)
      c1_valid <= c0_valid;
  end

  always_ff @(posedge gclk) begin
    if (c0_valid) begin
      s1_res <= s0_res;
      s1_source_a <= {hist_ren[0], s0_near_a};
      s1_source_b <= {hist_ren[1], s0_near_b};
      s1_source_c <= {hist_ren[2], s0_near_c};
      s1_slot <= s0_slot;
      s1_last <= s0_last;
    end
  end

  // history macros
  logic        c2_valid;
  logic [6:0]  s2_slot;
  logic [47:0] ring [4];
  logic [47:0] newest;
  logic [63:0] hist_rdata [3];

  assign newest = ring[s2_slot[1:0]];

  vsd_rf_128x64 u_hist_a (
    .clk   (clk),
    .ren   (hist_ren[0]),
    .raddr (hist_raddr[0]),
    .rdata (hist_rdata[0]),
    .wen   (c2_valid),
    .waddr (s2_slot),
    .wdata ({16'd0, newest}),
    .wmask ({16'd0, {48{1'b1}}})
  );

  vsd_rf_128x64 u_hist_b (
    .clk   (clk),
    .ren   (hist_ren[1]),
    .raddr (hist_raddr[1]),
    .rdata (hist_rdata[1]),
    .wen   (c2_valid),
    .waddr (s2_slot),
    .wdata ({16'd0, newest}),
    .wmask ({16'd0, {48{1'b1}}})
  );

  vsd_rf_128x64 u_hist_c (
    .clk   (clk),
    .ren   (hist_ren[2]),
    .raddr (hist_raddr[2]),
    .rdata (hist_rdata[2]),
    .wen   (c2_valid),
    .waddr (s2_slot),
    .wdata ({16'd0, newest}),
    .wmask ({16'd0, {48{1'b1}}})
  );

  // bypass select
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [47:0] operand_c;

  function automatic logic [47:0] pick(input logic [4:0] sel, input logic [47:0] memory,
                                       input logic [47:0] entry0, input logic [47:0] entry1,
                                       input logic [47:0] entry2, input logic [47:0] entry3);
    pick = ({48{sel[4]}} & memory)
         | ({48{sel[0]}} & entry0)
         | ({48{sel[1]}} & entry1)
         | ({48{sel[2]}} & entry2)
         | ({48{sel[3]}} & entry3);
  endfunction

  assign operand_a = pick(s1_source_a, hist_rdata[0][47:0], ring[0], ring[1], ring[2], ring[3]);
  assign operand_b = pick(s1_source_b, hist_rdata[1][47:0], ring[0], ring[1], ring[2], ring[3]);
  assign operand_c = pick(s1_source_c, hist_rdata[2][47:0], ring[0], ring[1], ring[2], ring[3]);

  // carry-save and carry-propagate add
  // The +1 that completes -c goes into the free low bit of the first carry
  // word, so each axis needs only one 16-bit adder.
  logic [47:0] position_next;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] nc;
    logic [15:0] r;
    logic [15:0] sum1;
    logic [14:0] major1;
    logic [15:0] carry1;
    logic [15:0] sum2;
    logic [14:0] major2;
    logic [15:0] carry2;

    assign a = operand_a[16 * axis +: 16];
    assign b = operand_b[16 * axis +: 16];
    assign nc = ~operand_c[16 * axis +: 16];
    assign r = s1_res[16 * axis +: 16];

    assign sum1 = a ^ b ^ nc;
    assign major1 = (a[14:0] & b[14:0]) | (a[14:0] & nc[14:0]) | (b[14:0] & nc[14:0]);
    assign carry1 = {major1, 1'b1};

    assign sum2 = sum1 ^ carry1 ^ r;
    assign major2 = (sum1[14:0] & carry1[14:0]) | (sum1[14:0] & r[14:0]) | (carry1[14:0] & r[14:0]);
    assign carry2 = {major2, 1'b0};

    // Kogge-Stone carries. The level nets are kept so that synthesis, which
    // sees no late arrival on the history read data, cannot fold the tree
    // back into a ripple carry.
    (* keep *) logic [4:0][15:0] generate_level;
    (* keep *) logic [3:0][15:0] propagate_level;

    assign generate_level[0] = sum2 & carry2;
    assign propagate_level[0] = sum2 ^ carry2;

    for (genvar level = 0; level < 4; level++) begin : g_level
      localparam int SPAN = 1 << level;

      assign generate_level[level + 1] = generate_level[level]
                                       | (propagate_level[level] & {generate_level[level][15 - SPAN:0], SPAN'(0)});
      if (level < 3) begin : g_propagate
        assign propagate_level[level + 1] = propagate_level[level] & {propagate_level[level][15 - SPAN:0], {SPAN{1'b1}}};
      end
    end

    assign position_next[16 * axis +: 16] = propagate_level[0] ^ {generate_level[4][14:0], 1'b0};
  end

  // ring of the four newest vertices
  // Only the entry at the write pointer loads, so a vertex costs 48 flops.
  logic [1:0] ring_write;

  assign ring_write = s1_slot[1:0];

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 4; e++) begin
      if (c1_valid & (ring_write == 2'(e)))
        ring[e] <= position_next;
    end
  end

  // cycle 2 register
  logic s2_last;

  always_ff @(posedge clk) begin
    if (rst)
      c2_valid <= 1'b0;
    else if (c1_valid | c2_valid)
      c2_valid <= c1_valid;
  end

  always_ff @(posedge gclk) begin
    if (c1_valid) begin
      s2_slot <= s1_slot;
      s2_last <= s1_last;
    end
  end

  // row write
  // A row goes out when its fourth vertex is in, or when no vertex follows
  // right behind, and is written again as it fills. Entries above the newest
  // vertex still hold the previous row and go out with a partial row, which
  // keeps the bus still. The full row overwrites them before the block is
  // released.
  logic [1:0] quarter;

  assign quarter = s2_slot[1:0];

  assign pw_valid = c2_valid & ((quarter == 2'd3) | ~c1_valid);
  assign pw_row = s2_slot[4:2];
  assign pw_done = pw_valid & s2_last;
  assign pw_data = {16'd0, ring[3], 16'd0, ring[2], 16'd0, ring[1], 16'd0, ring[0]};

  assign empty = ~c0_valid & ~c1_valid & ~c2_valid;

  // latency check
  // Entry k follows the vertex that was in cycle 0 k cycles ago and records
  // whether a row write has held it. By its cycle 5 it must have been.
  logic [5:1] watch_valid;
  logic [4:0] watch_vertex [1:5];
  logic [5:1] watch_seen;
  logic [5:1] watch_hit;

  always_comb begin
    for (int k = 1; k <= 5; k++)
      watch_hit[k] = pw_valid & (pw_row == watch_vertex[k][4:2]) & (quarter >= watch_vertex[k][1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      watch_valid <= '0;
    else
      watch_valid <= {watch_valid[4:1], c0_valid};
  end

  always_ff @(posedge clk) begin
    watch_vertex[1] <= s0_slot[4:0];
    watch_seen[1] <= 1'b0;
    for (int k = 2; k <= 5; k++) begin
      watch_vertex[k] <= watch_vertex[k - 1];
      watch_seen[k] <= watch_seen[k - 1] | watch_hit[k - 1];
    end
  end

  // The checks start with the first reset, since a random start state can
  // hold watch entries that no vertex made.
  logic watch_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      watch_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (watch_armed && !rst && watch_valid[5])
      assert (watch_seen[5] || watch_hit[5]);
  end

  // The rows rely on the slot counting vertices within each block.
  always_ff @(posedge clk) begin
    if (watch_armed && !rst && take)
      assert (pv_last == (slot[4:0] == 5'd31));
  end

endmodule
