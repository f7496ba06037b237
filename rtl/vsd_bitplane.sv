// Generic components fill a ring of GEN_DEPTH entries and a complete entry
// is read out as rows of LANES zigzag codes. Position components fill one of
// two halves with planes 0 to 16 of x, y and z, and a complete half is read a
// row of four decoded vertices at a time, one vertex per cycle. A component
// that opens in lane o keeps plane p in slot (o + p) mod 32 (mod 16 for a
// position), so each slot word takes one fixed lane of the beat, and the read
// turns the row back by o. Planes that were never written read as zero
// through a mask, so storage is never cleared.

module vsd_bitplane #(
  parameter int LANES = 8,
  parameter int GEN_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pl_valid,
  output logic                  pl_ready,
  input  logic [127:0]          pl_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            pl_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pl_first,
  input  logic                  pl_last,
  input  logic                  pl_pos,
  input  logic [1:0]            pl_axis,
  input  logic [1:0]            pl_size,
  input  logic [3:0]            pl_keep,
  output logic                  gr_valid,
  input  logic                  gr_ready,
  output logic [32*LANES-1:0]   gr_code,
  output logic                  gr_first,
  output logic                  gr_last,
  output logic [1:0]            gr_size,
  output logic                  pv_valid,
  input  logic                  pv_ready,
  output logic [47:0]           pv_res,
  output logic                  pv_last,
  input  logic                  test_en,
  output logic                  empty
);

  function automatic int index_width(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int STEPS = 32 / LANES;
  localparam int ENTRY_W = index_width(GEN_DEPTH);
  localparam int STEP_W = index_width(STEPS);

  function automatic logic [ENTRY_W-1:0] entry_after(input logic [ENTRY_W-1:0] entry);
    return (entry == ENTRY_W'(GEN_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  // group lanes
  // pl_group[1:0] is the lane where the opening component starts. Kept lanes
  // below it belong to the component in progress.
  logic [2:0] split;
  logic [3:0] tail_lanes;
  logic [3:0] head_lanes;

  assign split = pl_first ? {1'b0, pl_group[1:0]} : 3'd4;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tail_lanes[l] = pl_keep[l] & (3'(l) < split);
      head_lanes[l] = pl_keep[l] & (3'(l) >= split);
    end
  end

  // component in progress
  logic       open;
  logic       open_pos;
  logic [1:0] open_axis;
  logic [3:0] open_beat;
  logic [1:0] open_lane;
  logic       tail_close;

  assign tail_close = open & (pl_first | pl_last);

  // write side
  logic [GEN_DEPTH-1:0] entry_busy;
  logic [GEN_DEPTH-1:0] entry_done;
  logic [ENTRY_W-1:0]   write_entry;
  logic [ENTRY_W-1:0]   head_entry;
  logic [1:0]           half_busy;
  logic [1:0]           half_done;
  logic                 write_half;
  logic                 generic_on;
  logic                 position_on;
  logic                 take;
  logic                 tail_generic;
  logic                 tail_position;
  logic                 head_generic;
  logic                 head_position;

  // A group that opens a component in a shut bank waits one cycle here, so
  // that the bank's gate, whose enable is a flop, is open for the write.
  assign head_entry = (open & ~open_pos) ? entry_after(write_entry) : write_entry;
  assign pl_ready = ~pl_first | (pl_pos ? ((pl_axis != 2'd0) | (~half_busy[write_half] & position_on))
                                        : (~entry_busy[head_entry] & generic_on));
  assign take = pl_valid & pl_ready;
  assign tail_generic = take & open & ~open_pos;
  assign tail_position = take & open & open_pos;
  assign head_generic = take & pl_first & ~pl_pos;
  assign head_position = take & pl_first & pl_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (take) begin
      open <= (pl_first | open) & ~pl_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && pl_first && !pl_last) begin
      open_pos <= pl_pos;
      open_axis <= pl_axis;
      open_lane <= pl_group[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take && pl_first) begin
      open_beat <= 4'd1;
    end else if (take) begin
      open_beat <= open_beat + 4'd1;
    end
  end

  // bank gates
  logic generic_clk;
  logic position_clk;

  always_ff @(posedge clk) begin
    generic_on <= rst | (pl_valid & pl_first & ~pl_pos) | (entry_busy != '0) | gr_valid;
    position_on <= rst | (pl_valid & pl_first & pl_pos) | (half_busy != 2'b00) | pv_valid;
  end

  vsd_icg u_gate_generic (
    .clk     (clk),
    .en      (generic_on),
    .test_en (test_en),
    .gclk    (generic_clk)
  );

  vsd_icg u_gate_position (
    .clk     (clk),
    .en      (position_on),
    .test_en (test_en),
    .gclk    (position_clk)
  );

  // plane buses
  // Each slot word of each bank group gets its own copy of its lane, forced
  // to zero unless that slot is written. Without this every plane word
  // toggles the D pins of all 11,456 bank flops, and a position-only stream
  // pays for the idle generic bank.
  logic [3:0]  generic_lanes [8];
  logic [3:0]  position_lanes [4];
  logic        top_write;
  logic [31:0] generic_word [8][4];
  logic [31:0] position_word [4][4];
  logic [31:0] top_word;

  // Plane 16 of a position always lies in lane o of its fifth beat.
  logic [3:0] slot_lanes;

  assign top_write = tail_position & open_beat[2] & tail_lanes[open_lane];
  assign slot_lanes = tail_lanes & ~({3'd0, top_write} << open_lane);

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      generic_lanes[q] = ({4{tail_generic & (open_beat[2:0] == 3'(q))}} & tail_lanes)
                       | ({4{head_generic & (q == 0)}} & head_lanes);
    end
    for (int q = 0; q < 4; q++) begin
      position_lanes[q] = ({4{tail_position & (open_beat[1:0] == 2'(q))}} & slot_lanes)
                        | ({4{head_position & (q == 0)}} & head_lanes);
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_generic_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign generic_word[q][l] = pl_word[32*l +: 32] & {32{generic_lanes[q][l]}};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_position_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign position_word[q][l] = pl_word[32*l +: 32] & {32{position_lanes[q][l]}};
    end
  end

  assign top_word = pl_word[32*open_lane +: 32] & {32{top_write}};

  // generic entries
  logic [127:0] entry_groups [GEN_DEPTH][8];
  logic [31:0]  entry_slots [GEN_DEPTH];
  logic [1:0]   entry_lane [GEN_DEPTH];
  logic [1:0]   entry_size [GEN_DEPTH];

  for (genvar e = 0; e < GEN_DEPTH; e++) begin : g_entry
    logic tail_write;
    logic head_write;

    assign tail_write = tail_generic & (write_entry == ENTRY_W'(e));
    assign head_write = head_generic & (head_entry == ENTRY_W'(e));

    for (genvar q = 0; q < 8; q++) begin : g_group
      for (genvar l = 0; l < 4; l++) begin : g_lane
        logic        slot_enable;
        logic        slot_clk;
        logic [31:0] slot_data;

        assign slot_enable = (tail_write & (open_beat[2:0] == 3'(q)) & tail_lanes[l])
                           | (head_write & (q == 0) & head_lanes[l]);

        vsd_icg u_icg (
          .clk     (generic_clk),
          .en      (slot_enable),
          .test_en (test_en),
          .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_data <= generic_word[q][l];
        end

        assign entry_groups[e][q][32*l +: 32] = slot_data;
      end
    end

    always_ff @(posedge generic_clk) begin
      if (head_write) begin
        entry_slots[e] <= {28'd0, head_lanes};
        entry_lane[e] <= pl_group[1:0];
        entry_size[e] <= pl_size;
      end else if (tail_write) begin
        entry_slots[e] <= entry_slots[e] | (32'(tail_lanes) << {open_beat[2:0], 2'b00});
      end
    end
  end

  // generic read side
  logic [ENTRY_W-1:0] read_entry;
  logic [STEP_W-1:0]  read_step;
  logic               row_go;
  logic               row_final;

  assign row_go = entry_done[read_entry] & (~gr_valid | gr_ready);
  assign row_final = row_go & (read_step == STEP_W'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
      entry_done <= '0;
    end else if (take || row_final) begin
      for (int e = 0; e < GEN_DEPTH; e++) begin
        if (head_generic && head_entry == ENTRY_W'(e)) begin
          entry_busy[e] <= 1'b1;
        end
        if ((tail_generic && tail_close && write_entry == ENTRY_W'(e))
            || (head_generic && pl_last && head_entry == ENTRY_W'(e))) begin
          entry_done[e] <= 1'b1;
        end
        if (row_final && read_entry == ENTRY_W'(e)) begin
          entry_busy[e] <= 1'b0;
          entry_done[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
    end else if (head_generic && pl_last) begin
      write_entry <= entry_after(head_entry);
    end else if (tail_generic && tail_close) begin
      write_entry <= entry_after(write_entry);
    end
  end

  always_ff @(posedge generic_clk) begin
    if (rst) begin
      read_entry <= '0;
      read_step <= '0;
    end else if (row_go) begin
      read_step <= row_final ? '0 : read_step + 1'b1;
      if (row_final) begin
        read_entry <= entry_after(read_entry);
      end
    end
  end

  // One-hot copy of the read row, since entry and step count together through the ring.
  localparam int ROWS = GEN_DEPTH * STEPS;

  logic [ROWS-1:0] row_select;

  always_ff @(posedge generic_clk) begin
    if (rst) begin
      row_select <= ROWS'(1);
    end else if (row_go) begin
      row_select <= {row_select[ROWS-2:0], row_select[ROWS-1]};
    end
  end

  // row of the entry being read, in slots, then turned back into planes
  logic [32*LANES-1:0] rows [ROWS];
  logic [32*LANES-1:0] slot_code;
  logic [1:0]          read_lane;
  logic [31:0]         read_planes;
  logic [32*LANES-1:0] row_code;

  for (genvar e = 0; e < GEN_DEPTH; e++) begin : g_row_entry
    for (genvar k = 0; k < STEPS; k++) begin : g_row_step
      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          for (int t = 0; t < 32; t++) begin
            rows[STEPS*e + k][32*j + t] = entry_groups[e][t / 4][32*(t % 4) + LANES*k + j];
          end
        end
      end
    end
  end

  assign read_lane = entry_lane[read_entry];
  assign read_planes = 32'({entry_slots[read_entry], entry_slots[read_entry]} >> read_lane);

  always_comb begin
    slot_code = '0;
    for (int r = 0; r < ROWS; r++) begin
      slot_code = slot_code | ({32*LANES{row_select[r]}} & rows[r]);
    end
    for (int j = 0; j < LANES; j++) begin
      row_code[32*j +: 32] = 32'({slot_code[32*j +: 32], slot_code[32*j +: 32]} >> read_lane) & read_planes;
    end
  end

  always_ff @(posedge generic_clk) begin
    if (rst) begin
      gr_valid <= 1'b0;
    end else if (~gr_valid | gr_ready) begin
      gr_valid <= entry_done[read_entry];
    end
  end

  always_ff @(posedge generic_clk) begin
    if (row_go) begin
      gr_code <= row_code;
      gr_first <= read_step == '0;
      gr_last <= read_step == STEP_W'(STEPS - 1);
      gr_size <= entry_size[read_entry];
    end
  end

  // position halves, with planes 0..15 in slots 0..15 and plane 16 in a word of its own
  logic [127:0] half_groups [2][3][4];
  logic [31:0]  half_top [2][3];
  logic [15:0]  half_slots [2][3];
  logic         half_has_top [2][3];
  logic [1:0]   half_lane [2][3];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic tail_write;
      logic head_write;

      assign tail_write = tail_position & (write_half == 1'(h)) & (open_axis == 2'(a));
      assign head_write = head_position & (write_half == 1'(h)) & (pl_axis == 2'(a));

      for (genvar q = 0; q < 4; q++) begin : g_group
        for (genvar l = 0; l < 4; l++) begin : g_lane
          logic        slot_enable;
          logic        slot_clk;
          logic [31:0] slot_data;

          assign slot_enable = (tail_write & (open_beat[1:0] == 2'(q)) & slot_lanes[l])
                             | (head_write & (q == 0) & head_lanes[l]);

          vsd_icg u_icg (
            .clk     (position_clk),
            .en      (slot_enable),
            .test_en (test_en),
            .gclk    (slot_clk)
          );

          always_ff @(posedge slot_clk) begin
            slot_data <= position_word[q][l];
          end

          assign half_groups[h][a][q][32*l +: 32] = slot_data;
        end
      end

      logic        top_enable;
      logic        top_clk;
      logic [31:0] top_data;

      assign top_enable = tail_write & top_write;

      vsd_icg u_icg_top (
        .clk     (position_clk),
        .en      (top_enable),
        .test_en (test_en),
        .gclk    (top_clk)
      );

      always_ff @(posedge top_clk) begin
        top_data <= top_word;
      end

      assign half_top[h][a] = top_data;

      always_ff @(posedge position_clk) begin
        if (head_write) begin
          half_slots[h][a] <= {12'd0, head_lanes};
          half_has_top[h][a] <= 1'b0;
          half_lane[h][a] <= pl_group[1:0];
        end else if (tail_write) begin
          half_slots[h][a] <= half_slots[h][a] | (16'(slot_lanes) << {open_beat[1:0], 2'b00});
          half_has_top[h][a] <= half_has_top[h][a] | top_write;
        end
      end
    end
  end

  // half state
  logic       read_half;
  logic [2:0] read_row;
  logic [1:0] row_vertex;
  logic       row_last;
  logic       row_load;
  logic       row_final_read;
  logic       vertex_take;

  assign vertex_take = pv_valid & pv_ready;
  assign row_load = half_done[read_half] & (~pv_valid | (vertex_take & (row_vertex == 2'd3)));
  assign row_final_read = row_load & (read_row == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= 2'b00;
      half_done <= 2'b00;
      write_half <= 1'b0;
    end else if (head_position || tail_position || row_final_read) begin
      for (int h = 0; h < 2; h++) begin
        if (head_position && pl_axis == 2'd0 && write_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end
        if (((tail_position && tail_close && open_axis == 2'd2) || (head_position && pl_last && pl_axis == 2'd2))
            && write_half == 1'(h)) begin
          half_done[h] <= 1'b1;
        end
        if (row_final_read && read_half == 1'(h)) begin
          half_busy[h] <= 1'b0;
          half_done[h] <= 1'b0;
        end
      end
      if ((tail_position && tail_close && open_axis == 2'd2) || (head_position && pl_last && pl_axis == 2'd2)) begin
        write_half <= ~write_half;
      end
    end
  end

  // position read side
  always_ff @(posedge position_clk) begin
    if (rst) begin
      read_half <= 1'b0;
      read_row <= 3'd0;
    end else if (row_load) begin
      read_row <= read_row + 3'd1;
      if (row_final_read) begin
        read_half <= ~read_half;
      end
    end
  end

  // one-hot copy of the read half and row
  logic [15:0] vertex_row_select;

  always_ff @(posedge position_clk) begin
    if (rst) begin
      vertex_row_select <= 16'd1;
    end else if (row_load) begin
      vertex_row_select <= {vertex_row_select[14:0], vertex_row_select[15]};
    end
  end

  // four vertices of the row, in slots
  logic [16:0] vertex_slots [16][4][3];
  logic [16:0] row_slots [4][3];
  logic [47:0] row_res [4];

  for (genvar h = 0; h < 2; h++) begin : g_row_half
    for (genvar k = 0; k < 8; k++) begin : g_row
      always_comb begin
        for (int v = 0; v < 4; v++) begin
          for (int a = 0; a < 3; a++) begin
            for (int t = 0; t < 16; t++) begin
              vertex_slots[8*h + k][v][a][t] = half_groups[h][a][t / 4][32*(t % 4) + 4*k + v];
            end
            vertex_slots[8*h + k][v][a][16] = half_top[h][a][4*k + v];
          end
        end
      end
    end
  end

  // residuals from the zigzag codes, low 16 bits
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      for (int a = 0; a < 3; a++) begin
        logic [15:0] planes;
        logic [15:0] mask;
        logic [16:0] code;
        row_slots[v][a] = '0;
        for (int r = 0; r < 16; r++) begin
          row_slots[v][a] = row_slots[v][a] | ({17{vertex_row_select[r]}} & vertex_slots[r][v][a]);
        end
        planes = 16'({row_slots[v][a][15:0], row_slots[v][a][15:0]} >> half_lane[read_half][a]);
        mask = 16'({half_slots[read_half][a], half_slots[read_half][a]} >> half_lane[read_half][a]);
        code = {row_slots[v][a][16] & half_has_top[read_half][a], planes & mask};
        row_res[v][16*a +: 16] = code[16:1] ^ {16{code[0]}};
      end
    end
  end

  // row register, taken by the predictor one vertex per cycle
  logic [47:0] row_held [4];

  always_ff @(posedge position_clk) begin
    if (rst) begin
      pv_valid <= 1'b0;
    end else if (~pv_valid | (vertex_take & (row_vertex == 2'd3))) begin
      pv_valid <= half_done[read_half];
    end
  end

  always_ff @(posedge position_clk) begin
    if (rst) begin
      row_vertex <= 2'd0;
    end else if (vertex_take) begin
      row_vertex <= row_vertex + 2'd1;
    end
  end

  always_ff @(posedge position_clk) begin
    if (row_load) begin
      row_held <= row_res;
      row_last <= read_row == 3'd7;
    end
  end

  assign pv_res = row_held[row_vertex];
  assign pv_last = row_last & (row_vertex == 2'd3);


  assign empty = (entry_busy == '0) & (half_busy == 2'b00) & ~gr_valid & ~pv_valid;

endmodule
