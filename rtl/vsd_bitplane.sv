// Generic components fill a ring of GEN_DEPTH entries one plane group at a
// time, and a complete entry is read out as rows of LANES zigzag codes.
// Position components fill one of two halves with planes 0 to 16 of x, y and
// z, and a complete half leaves one decoded vertex per cycle. Every plane
// group of both banks is clocked through its own gate. Planes that were never
// written read as zero through a mask, so storage is never cleared.

module vsd_bitplane #(
  parameter int LANES = 8,
  parameter int GEN_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pl_valid,
  output logic                  pl_ready,
  input  logic [127:0]          pl_word,
  input  logic [3:0]            pl_group,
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

  // planes carried by this group
  logic [31:0] group_planes;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      group_planes[p] = (pl_group == 4'(p / 4)) & pl_keep[p % 4];
    end
  end

  // write side
  logic [GEN_DEPTH-1:0] entry_busy;
  logic [GEN_DEPTH-1:0] entry_done;
  logic [ENTRY_W-1:0]   write_entry;
  logic [1:0]           half_busy;
  logic [1:0]           half_done;
  logic                 write_half;
  logic                 generic_write;
  logic                 position_write;

  assign pl_ready = ~pl_first | (pl_pos ? ((pl_axis != 2'd0) | ~half_busy[write_half]) : ~entry_busy[write_entry]);
  assign generic_write = pl_valid & pl_ready & ~pl_pos;
  assign position_write = pl_valid & pl_ready & pl_pos;

  // plane buses
  // Each plane group of each bank gets its own copy of the plane word,
  // forced to zero unless that group is written. Without this every plane
  // word toggles the D pins of all 11,456 bank flops, and a position-only
  // stream pays for the idle generic bank.
  logic [127:0] generic_word [8];
  logic [127:0] position_word [5];

  for (genvar q = 0; q < 8; q++) begin : g_generic_word
    assign generic_word[q] = pl_word & {128{generic_write & (pl_group == 4'(q))}};
  end

  for (genvar q = 0; q < 5; q++) begin : g_position_word
    assign position_word[q] = pl_word & {128{position_write & (pl_group == 4'(q))}};
  end

  // generic entries
  logic [127:0] entry_groups [GEN_DEPTH][8];
  logic [31:0]  entry_planes [GEN_DEPTH];
  logic [1:0]   entry_size [GEN_DEPTH];

  for (genvar e = 0; e < GEN_DEPTH; e++) begin : g_entry
    logic entry_write;

    assign entry_write = generic_write & (write_entry == ENTRY_W'(e));

    for (genvar q = 0; q < 8; q++) begin : g_group
      logic         group_enable;
      logic         group_clk;
      logic [127:0] group_data;

      assign group_enable = entry_write & (pl_group == 4'(q)) & (pl_keep != 4'd0);

      vsd_icg u_icg (
        .clk     (clk),
        .en      (group_enable),
        .test_en (test_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= generic_word[q];
      end

      assign entry_groups[e][q] = group_data;
    end

    always_ff @(posedge clk) begin
      if (entry_write) begin
        entry_planes[e] <= pl_first ? group_planes : entry_planes[e] | group_planes;
        entry_size[e] <= pl_size;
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
    end else if (generic_write || row_final) begin
      for (int e = 0; e < GEN_DEPTH; e++) begin
        if (generic_write && pl_first && write_entry == ENTRY_W'(e)) begin
          entry_busy[e] <= 1'b1;
        end
        if (generic_write && pl_last && write_entry == ENTRY_W'(e)) begin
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
    end else if (generic_write && pl_last) begin
      write_entry <= entry_after(write_entry);
    end
  end

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      row_select <= ROWS'(1);
    end else if (row_go) begin
      row_select <= {row_select[ROWS-2:0], row_select[ROWS-1]};
    end
  end

  // row of the entry being read
  logic [32*LANES-1:0] rows [ROWS];
  logic [31:0]         read_planes;
  logic [32*LANES-1:0] row_code;

  for (genvar e = 0; e < GEN_DEPTH; e++) begin : g_row_entry
    for (genvar k = 0; k < STEPS; k++) begin : g_row_step
      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          for (int p = 0; p < 32; p++) begin
            rows[STEPS*e + k][32*j + p] = entry_groups[e][p / 4][32*(p % 4) + LANES*k + j];
          end
        end
      end
    end
  end

  assign read_planes = entry_planes[read_entry];

  always_comb begin
    row_code = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_code = row_code | ({32*LANES{row_select[r]}} & rows[r]);
    end
    row_code = row_code & {LANES{read_planes}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid <= 1'b0;
    end else if (~gr_valid | gr_ready) begin
      gr_valid <= entry_done[read_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      gr_code <= row_code;
      gr_first <= read_step == '0;
      gr_last <= read_step == STEP_W'(STEPS - 1);
      gr_size <= entry_size[read_entry];
    end
  end

  // position halves, with planes 0..15 in groups 0..3 and plane 16 in group 4
  logic [127:0] half_groups [2][3][4];
  logic [31:0]  half_top [2][3];
  logic [16:0]  half_planes [2][3];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic axis_write;

      assign axis_write = position_write & (write_half == 1'(h)) & (pl_axis == 2'(a));

      for (genvar q = 0; q < 5; q++) begin : g_group
        localparam int BITS = (q == 4) ? 32 : 128;

        logic            group_enable;
        logic            group_clk;
        logic [BITS-1:0] group_data;

        assign group_enable = axis_write & (pl_group == 4'(q)) & ((q == 4) ? pl_keep[0] : (pl_keep != 4'd0));

        vsd_icg u_icg (
          .clk     (clk),
          .en      (group_enable),
          .test_en (test_en),
          .gclk    (group_clk)
        );

        always_ff @(posedge group_clk) begin
          group_data <= position_word[q][BITS-1:0];
        end

        if (q == 4) begin : g_top
          assign half_top[h][a] = group_data;
        end else begin : g_low
          assign half_groups[h][a][q] = group_data;
        end
      end

      always_ff @(posedge clk) begin
        if (axis_write) begin
          half_planes[h][a] <= pl_first ? group_planes[16:0] : half_planes[h][a] | group_planes[16:0];
        end
      end
    end
  end

  // half state
  logic       read_half;
  logic [4:0] read_vertex;
  logic       vertex_go;
  logic       vertex_final;

  assign vertex_go = half_done[read_half] & (~pv_valid | pv_ready);
  assign vertex_final = vertex_go & (read_vertex == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= 2'b00;
      half_done <= 2'b00;
      write_half <= 1'b0;
    end else if (position_write || vertex_final) begin
      for (int h = 0; h < 2; h++) begin
        if (position_write && pl_first && pl_axis == 2'd0 && write_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end
        if (position_write && pl_last && pl_axis == 2'd2 && write_half == 1'(h)) begin
          half_done[h] <= 1'b1;
        end
        if (vertex_final && read_half == 1'(h)) begin
          half_busy[h] <= 1'b0;
          half_done[h] <= 1'b0;
        end
      end
      if (position_write && pl_last && pl_axis == 2'd2) begin
        write_half <= ~write_half;
      end
    end
  end

  // position read side
  always_ff @(posedge clk) begin
    if (rst) begin
      read_half <= 1'b0;
      read_vertex <= 5'd0;
    end else if (vertex_go) begin
      read_vertex <= read_vertex + 5'd1;
      if (vertex_final) begin
        read_half <= ~read_half;
      end
    end
  end

  // one-hot copy of the read half and vertex
  logic [63:0] vertex_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_select <= 64'd1;
    end else if (vertex_go) begin
      vertex_select <= {vertex_select[62:0], vertex_select[63]};
    end
  end

  logic [50:0] vertices [64];
  logic [50:0] vertex_code;
  logic [47:0] vertex_res;

  for (genvar h = 0; h < 2; h++) begin : g_vertex_half
    for (genvar v = 0; v < 32; v++) begin : g_vertex
      always_comb begin
        for (int a = 0; a < 3; a++) begin
          for (int p = 0; p < 16; p++) begin
            vertices[32*h + v][17*a + p] = half_groups[h][a][p / 4][32*(p % 4) + v];
          end
          vertices[32*h + v][17*a + 16] = half_top[h][a][v];
        end
      end
    end
  end

  always_comb begin
    vertex_code = '0;
    for (int i = 0; i < 64; i++) begin
      vertex_code = vertex_code | ({51{vertex_select[i]}} & vertices[i]);
    end
    vertex_code = vertex_code & {half_planes[read_half][2], half_planes[read_half][1], half_planes[read_half][0]};
  end

  // residual from the zigzag code, low 16 bits
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      vertex_res[16*a +: 16] = vertex_code[17*a+1 +: 16] ^ {16{vertex_code[17*a]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_valid <= 1'b0;
    end else if (~pv_valid | pv_ready) begin
      pv_valid <= half_done[read_half];
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_go) begin
      pv_res <= vertex_res;
      pv_last <= read_vertex == 5'd31;
    end
  end

  assign empty = (entry_busy == '0) & (half_busy == 2'b00) & ~gr_valid & ~pv_valid;

endmodule
