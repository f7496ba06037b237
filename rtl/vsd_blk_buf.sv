// Block buffers between the decoder and the output port.
// Block records wait in a short queue and take the two single-port macros
// in turn. Position rows and lane rows are written into the block's own
// buffer, position rows first when both want the port, and a block is
// released for output once all its rows are in. Released blocks are read
// row 0 upward into a three-entry output queue whose head drives out_*,
// and the next block's reads follow the last row without a gap.

module vsd_blk_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_pos,
  input  logic [4:0]   blk_gen_count,
  output logic         pos_enable,
  input  logic         pos_take,
  input  logic         pw_valid,
  input  logic [2:0]   pw_row,
  input  logic [255:0] pw_data,
  input  logic         pw_done,
  input  logic         lr_valid,
  output logic         lr_ready,
  input  logic [255:0] lr_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         empty
);

  // block records, one per buffer
  logic [1:0] busy;
  logic [1:0] has_pos;
  logic [1:0] took_all;
  logic [1:0] pos_done;
  logic [6:0] lane_rows [2];
  logic [6:0] lane_goal [2];
  logic [5:0] last_row [2];

  logic       alloc_sel;
  logic       drain_sel;
  logic [4:0] take_count;
  logic [5:0] drain_row;

  // work lists
  // The buffer named by drain_sel holds the older block, so each stream
  // serves it first.
  logic [1:0] need_take;
  logic [1:0] need_pw;
  logic [1:0] need_lane;
  logic [1:0] released;
  logic       older;
  logic       take_sel;
  logic       pw_sel;
  logic       lane_sel;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      need_take[b] = busy[b] & ~took_all[b];
      need_pw[b] = busy[b] & ~pos_done[b];
      need_lane[b] = busy[b] & (lane_rows[b] != lane_goal[b]);
      released[b] = busy[b] & pos_done[b] & (lane_rows[b] == lane_goal[b]);
    end
  end

  assign older = drain_sel;
  assign take_sel = need_take[older] ? older : ~older;
  assign pw_sel = need_pw[older] ? older : ~older;
  assign lane_sel = need_lane[older] ? older : ~older;
  assign pos_enable = |need_take;

  // block record queue
  // Records queue up ahead of the buffers, so the unpacker can pass the
  // next headers and fill the decoder's banks while both buffers are busy.
  // A block with no rows is dropped here.
  localparam int RECORDS = 4;

  logic       blk_empty;
  logic       record_push;
  logic       record_pos [RECORDS];
  logic [4:0] record_gen [RECORDS];
  logic [1:0] record_write;
  logic [1:0] record_read;
  logic [2:0] record_count;
  logic       head_pos;
  logic [4:0] head_gen;
  logic       alloc;
  logic [6:0] head_rows;

  assign blk_empty = ~blk_pos & (blk_gen_count == 5'd0);
  assign blk_ready = blk_empty | (record_count != 3'(RECORDS));
  assign record_push = blk_valid & blk_ready & ~blk_empty;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_pos[record_write] <= blk_pos;
      record_gen[record_write] <= blk_gen_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end
    else begin
      if (record_push)
        record_write <= record_write + 2'd1;
      if (alloc)
        record_read <= record_read + 2'd1;
      if (record_push != alloc)
        record_count <= alloc ? record_count - 3'd1 : record_count + 3'd1;
    end
  end

  // allocation
  assign head_pos = record_pos[record_read];
  assign head_gen = record_gen[record_read];
  assign alloc = (record_count != 3'd0) & ~busy[alloc_sel];
  assign head_rows = {3'd0, head_pos, 3'd0} + {head_gen, 2'd0};

  always_ff @(posedge clk) begin
    if (rst)
      alloc_sel <= 1'b0;
    else if (alloc)
      alloc_sel <= ~alloc_sel;
  end

  // write arbitration
  logic       lane_write;
  logic [5:0] lane_row;
  logic [5:0] write_row;
  logic [1:0] write_to;

  assign lr_ready = (|need_lane) & ~pw_valid;
  assign lane_write = lr_valid & lr_ready;
  assign lane_row = {2'd0, has_pos[lane_sel], 3'd0} + lane_rows[lane_sel][5:0];
  assign write_row = pw_valid ? {3'd0, pw_row} : lane_row;
  assign write_to[0] = (pw_valid & ~pw_sel) | (lane_write & ~lane_sel);
  assign write_to[1] = (pw_valid & pw_sel) | (lane_write & lane_sel);

  // position vertices
  always_ff @(posedge clk) begin
    if (rst)
      take_count <= '0;
    else if (pos_take)
      take_count <= take_count + 5'd1;
  end

  // drain
  logic [2:0] queue_valid;
  logic       read_cmd;
  logic       read_cmd_sel;
  logic       read_cmd_last;
  logic       read_data_valid;
  logic       read_data_sel;
  logic       read_data_last;
  logic       pop;
  logic       room;
  logic       issue;
  logic       issue_last;

  assign pop = out_valid & out_ready;
  assign room = (3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(read_cmd) + 3'(read_data_valid)) < 3'd3;
  assign issue = released[drain_sel] & (room | pop);
  assign issue_last = drain_row == last_row[drain_sel];

  always_ff @(posedge clk) begin
    if (rst)
      drain_row <= '0;
    else if (issue)
      drain_row <= issue_last ? 6'd0 : drain_row + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_sel <= 1'b0;
    else if (issue & issue_last)
      drain_sel <= ~drain_sel;
  end

  // buffer state
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        busy[b] <= 1'b0;
        took_all[b] <= 1'b0;
        pos_done[b] <= 1'b0;
        lane_rows[b] <= '0;
      end
      else begin
        if (alloc & (alloc_sel == 1'(b))) begin
          busy[b] <= 1'b1;
          took_all[b] <= ~head_pos;
          pos_done[b] <= ~head_pos;
          lane_rows[b] <= '0;
        end
        else if (issue & issue_last & (drain_sel == 1'(b)))
          busy[b] <= 1'b0;
        if (pos_take & (take_count == 5'd31) & (take_sel == 1'(b)))
          took_all[b] <= 1'b1;
        if (pw_done & (pw_sel == 1'(b)))
          pos_done[b] <= 1'b1;
        if (lane_write & (lane_sel == 1'(b)))
          lane_rows[b] <= lane_rows[b] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (alloc & (alloc_sel == 1'(b))) begin
        has_pos[b] <= head_pos;
        lane_goal[b] <= {head_gen, 2'd0};
        last_row[b] <= 6'(head_rows - 7'd1);
      end
    end
  end

  // macro commands
  // Every macro pin is driven from these flops. A buffer is either being
  // filled or being drained, so a read never meets a write on one macro.
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata [2];
  logic [1:0]   read_to;

  assign read_to[0] = issue & ~drain_sel;
  assign read_to[1] = issue & drain_sel;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        ram_ce[b] <= 1'b0;
        ram_we[b] <= 1'b0;
      end
      else if (ram_ce[b] | write_to[b] | read_to[b]) begin
        ram_ce[b] <= write_to[b] | read_to[b];
        ram_we[b] <= write_to[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_to[b])
        ram_addr[b] <= write_row;
      else if (read_to[b])
        ram_addr[b] <= drain_row;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_valid | lane_write)
      ram_wdata <= pw_valid ? pw_data : lr_data;
  end

  vsd_sram_64x256 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  vsd_sram_64x256 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  // reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_cmd <= 1'b0;
      read_data_valid <= 1'b0;
    end
    else if (issue | read_cmd | read_data_valid) begin
      read_cmd <= issue;
      read_data_valid <= read_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_cmd_sel <= drain_sel;
      read_cmd_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cmd) begin
      read_data_sel <= read_cmd_sel;
      read_data_last <= read_cmd_last;
    end
  end

  // output queue
  logic [256:0] read_beat;
  logic [256:0] queue_data [3];
  logic [2:0]   shifted_valid;
  logic [2:0]   queue_fill;

  assign read_beat = {read_data_last, read_data_sel ? ram_rdata[1] : ram_rdata[0]};
  assign shifted_valid = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign queue_fill[0] = read_data_valid & ~shifted_valid[0];
  assign queue_fill[1] = read_data_valid & shifted_valid[0] & ~shifted_valid[1];
  assign queue_fill[2] = read_data_valid & shifted_valid[1] & ~shifted_valid[2];

  always_ff @(posedge clk) begin
    if (rst)
      queue_valid <= '0;
    else if (pop | read_data_valid)
      queue_valid <= shifted_valid | queue_fill;
  end

  always_ff @(posedge clk) begin
    if (queue_fill[0])
      queue_data[0] <= read_beat;
    else if (pop & queue_valid[1])
      queue_data[0] <= queue_data[1];
  end

  always_ff @(posedge clk) begin
    if (queue_fill[1])
      queue_data[1] <= read_beat;
    else if (pop & queue_valid[2])
      queue_data[1] <= queue_data[2];
  end

  always_ff @(posedge clk) begin
    if (queue_fill[2])
      queue_data[2] <= read_beat;
  end

  assign out_valid = queue_valid[0] & ~rst;
  assign out_last = queue_data[0][256];
  assign out_data = queue_data[0][255:0];
  assign empty = (record_count == 3'd0) & ~(|busy) & ~read_cmd & ~read_data_valid & ~queue_valid[0];

endmodule
