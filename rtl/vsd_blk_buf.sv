// Block buffers between the decoder and the output port.
// Block records wait in a short queue and take the two single-port macros
// in turn. Position rows and lane rows are written into the block's own
// buffer, position rows first when both want the port, and a block is
// released for output in the cycle its last row is written. Released blocks
// are read row 0 upward into the output register and its two-entry skid,
// and the next block's reads follow the last row without a gap. The output
// register and skid run on clk_out, whose gate the top opens from out_busy.

module vsd_blk_buf (
  input  logic         clk,
  input  logic         clk_out,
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
  output logic         out_busy,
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
  logic [1:0] lanes_filled;
  logic [1:0] pos_filled;
  logic       older;
  logic       take_sel;
  logic       pw_sel;
  logic       lane_sel;
  logic       lane_write;

  // A buffer is released in the cycle of its last row write, so its drain
  // follows the fill without an idle cycle. That write is in the macro at the
  // end of the cycle, and the registered first read one cycle later.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      need_take[b] = busy[b] & ~took_all[b];
      need_pw[b] = busy[b] & ~pos_done[b];
      need_lane[b] = busy[b] & (lane_rows[b] != lane_goal[b]);
      lanes_filled[b] = (lane_rows[b] == lane_goal[b])
        | (lane_write & (lane_sel == 1'(b)) & (lane_rows[b] + 7'd1 == lane_goal[b]));
      pos_filled[b] = pos_done[b] | (pw_done & (pw_sel == 1'(b)));
      released[b] = busy[b] & pos_filled[b] & lanes_filled[b];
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
  logic       head_valid;
  logic [1:0] skid_count;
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

  // Head, skid and reads in flight never hold more than three beats.
  assign pop = head_valid & out_ready;
  assign room = (3'(head_valid) + 3'(skid_count) + 3'(read_cmd) + 3'(read_data_valid)) < 3'd3;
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
  // Writes go to the macro pins straight from the position and lane output
  // flops, so a row is in the macro at the end of the cycle that
  // pw_valid marks, which keeps the position latency at six cycles. Reads
  // are registered. A buffer is either being filled or being drained, and
  // a freed buffer takes its first write two cycles after its last read
  // command, so a read never meets a write on one macro.
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata [2];
  logic [1:0]   read_to;
  logic         read_ce [2];
  logic [5:0]   read_addr;

  assign read_to[0] = issue & ~drain_sel;
  assign read_to[1] = issue & drain_sel;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        read_ce[b] <= 1'b0;
      else if (read_ce[b] | read_to[b])
        read_ce[b] <= read_to[b];
    end
  end

  // Only the buffer being drained reads, and drain_row moves only on an
  // issue, so one address loaded in every cycle serves both macros.
  always_ff @(posedge clk) begin
    read_addr <= drain_row;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ce[b] = write_to[b] | read_ce[b];
      ram_we[b] = write_to[b];
      ram_addr[b] = write_to[b] ? write_row : read_addr;
    end
  end

  assign ram_wdata = pw_valid ? pw_data : lr_data;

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
  // Read data is always written into the skid entry at skid_write, and
  // straight into the head as well when the skid is empty. Only the head
  // then depends on out_ready.
  logic [256:0] read_beat;
  logic [256:0] head;
  logic [256:0] skid [2];
  logic         skid_write;
  logic         skid_read;
  logic         head_free;
  logic         bypass;
  logic         skid_push;
  logic         skid_pop;

  assign read_beat = {read_data_last, read_data_sel ? ram_rdata[1] : ram_rdata[0]};
  assign head_free = ~head_valid | pop;
  assign bypass = read_data_valid & (skid_count == 2'd0) & head_free;
  assign skid_push = read_data_valid & ~bypass;
  assign skid_pop = head_free & (skid_count != 2'd0);

  always_ff @(posedge clk_out) begin
    if (read_data_valid)
      skid[skid_write] <= read_beat;
  end

  always_ff @(posedge clk_out) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end
    else begin
      if (skid_push)
        skid_write <= ~skid_write;
      if (skid_pop)
        skid_read <= ~skid_read;
      if (skid_push != skid_pop)
        skid_count <= skid_push ? skid_count + 2'd1 : skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk_out) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_pop | bypass;
  end

  // out_last is reset with out_valid, so it is never unknown.
  always_ff @(posedge clk_out) begin
    if (rst)
      head[256] <= 1'b0;
    else if (skid_pop)
      head[256] <= skid[skid_read][256];
    else if (bypass)
      head[256] <= read_beat[256];
  end

  // The head loads on a select that depends on out_ready, so synthesis
  // keeps its data mux rather than a leaf gate, and clk_out gates it.
  (* vsd_keep_mux *)
  always_ff @(posedge clk_out) begin
    if (skid_pop)
      head[255:0] <= skid[skid_read][255:0];
    else if (bypass)
      head[255:0] <= read_beat[255:0];
  end

  assign out_valid = head_valid & ~rst;
  assign out_busy = read_cmd | read_data_valid | head_valid;
  assign out_last = head[256];
  assign out_data = head[255:0];
  assign empty = (record_count == 3'd0) & ~(|busy) & ~read_cmd & ~read_data_valid & ~head_valid;

endmodule
