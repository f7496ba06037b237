// Block parser for the compressed stream.
// Input beats land in a ring of three slots and are read one at a time. A
// header is parsed in one cycle and takes a copy of the selected table. After
// it, each cycle sends the rest of the current beat as one plane group, which
// can close the component in progress and open the next one, and the rest of
// the block's last beat is dropped.

module vsd_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [47:0]  tab_desc_a,
  input  logic [47:0]  tab_desc_b,
  input  logic         tab_pos_a,
  input  logic         tab_pos_b,
  output logic         hdr_valid,
  output logic         hdr_table,
  output logic         width_err,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_pos,
  output logic [4:0]   blk_gen_count,
  output logic         pl_valid,
  input  logic         pl_ready,
  output logic [127:0] pl_word,
  output logic [3:0]   pl_group,
  output logic         pl_first,
  output logic         pl_last,
  output logic         pl_pos,
  output logic [1:0]   pl_axis,
  output logic [1:0]   pl_size,
  output logic [3:0]   pl_keep,
  output logic         empty
);

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // component mask of a table, with x, y and z in slots 0..2 when POS is set
  function automatic logic [15:0] component_mask(input logic [47:0] desc, input logic pos);
    logic [15:0] mask;
    for (int s = 0; s < 16; s++) begin
      mask[s] = desc[3*s];
    end
    if (pos) begin
      mask[2:0] = 3'b111;
    end
    return mask;
  endfunction

  function automatic logic [31:0] size_codes(input logic [47:0] desc);
    logic [31:0] sizes;
    for (int s = 0; s < 16; s++) begin
      sizes[2*s +: 2] = desc[3*s+1 +: 2];
    end
    return sizes;
  endfunction

  // lowest component of a mask, returned as {rest of the mask, axis, size code, position}
  function automatic logic [20:0] first_component(input logic [15:0] mask, input logic [31:0] sizes, input logic pos);
    logic [15:0] onehot;
    logic [1:0]  axis;
    logic [1:0]  size;
    onehot = mask & (~mask + 16'd1);
    axis = 2'd0;
    size = 2'd0;
    for (int s = 0; s < 16; s++) begin
      axis = axis | (onehot[s] ? 2'(s) : 2'd0);
      size = size | (onehot[s] ? sizes[2*s +: 2] : 2'd0);
    end
    return {mask & ~onehot, axis, size, pos & (|onehot[2:0])};
  endfunction

  // header length ceil((1 + 6n) / 32) words
  function automatic logic [2:0] header_words(input logic [4:0] count);
    return 3'd1 + {2'b00, count >= 5'd6} + {2'b00, count >= 5'd11} + {2'b00, count >= 5'd16};
  endfunction

  // beat slots
  logic [127:0] slot_data [3];
  logic [2:0]   slot_valid;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   read_word;
  logic         beat_take;

  assign beat_ready = ~slot_valid[write_slot];
  assign beat_take = beat_valid & beat_ready;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (beat_take && write_slot == 2'(s)) begin
        slot_data[s] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
    end else if (beat_take) begin
      write_slot <= slot_after(write_slot);
    end
  end

  logic [127:0] current_beat;

  assign current_beat = slot_data[read_slot];

  // tables as seen by a header
  logic [15:0] mask_a;
  logic [15:0] mask_b;
  logic [4:0]  count_a;
  logic [4:0]  count_b;
  logic [2:0]  words_a;
  logic [2:0]  words_b;

  assign mask_a = component_mask(tab_desc_a, tab_pos_a);
  assign mask_b = component_mask(tab_desc_b, tab_pos_b);
  assign count_a = count_ones(mask_a);
  assign count_b = count_ones(mask_b);
  assign words_a = header_words(count_a);
  assign words_b = header_words(count_b);

  logic        select_b;
  logic [31:0] select_sizes;
  logic        select_pos;
  logic [4:0]  select_count;
  logic [2:0]  select_words;
  logic [4:0]  select_generic;

  assign select_b = current_beat[0];
  assign select_sizes = select_b ? size_codes(tab_desc_b) : size_codes(tab_desc_a);
  assign select_pos = select_b ? tab_pos_b : tab_pos_a;
  assign select_count = select_b ? count_b : count_a;
  assign select_words = select_b ? words_b : words_a;
  assign select_generic = select_pos ? select_count - 5'd3 : select_count;

  // block state
  // The front component is the one in progress (open) or, if none is, the
  // next to open. rem counts its words still to come, and widths holds the
  // widths of the components after it.
  logic        in_block;
  logic [15:0] remaining;
  logic        block_pos;
  logic [31:0] block_sizes;
  logic [89:0] widths;
  logic [5:0]  rem;
  logic        cur_open;
  logic [4:0]  cur_beat;
  logic [1:0]  cur_lane;
  logic        cur_pos;
  logic [1:0]  cur_axis;
  logic [1:0]  cur_size;

  // components after the front one, with the table select applied at a header
  logic [20:0] pick_a;
  logic [20:0] pick_b;
  logic [15:0] header_rest;
  logic [1:0]  header_axis;
  logic [1:0]  header_size;
  logic        header_pos;
  logic [15:0] next_rest;
  logic [1:0]  next_axis;
  logic [1:0]  next_size;
  logic        next_pos;
  logic [15:0] after_rest;
  logic [1:0]  after_axis;
  logic [1:0]  after_size;
  logic        after_pos;

  assign pick_a = first_component(mask_a, size_codes(tab_desc_a), tab_pos_a);
  assign pick_b = first_component(mask_b, size_codes(tab_desc_b), tab_pos_b);
  assign {header_rest, header_axis, header_size, header_pos} = select_b ? pick_b : pick_a;
  assign {next_rest, next_axis, next_size, next_pos} = first_component(remaining, block_sizes, block_pos);
  assign {after_rest, after_axis, after_size, after_pos} = first_component(next_rest, block_sizes, block_pos);

  // tail, the component in progress
  logic [2:0] room;
  logic       tail_close;
  logic [2:0] tail_take;

  assign room = 3'd4 - {1'b0, read_word};
  assign tail_close = cur_open & (rem <= {3'd0, room});
  assign tail_take = ~cur_open ? 3'd0 : (tail_close ? rem[2:0] : room);

  // head, the component that opens in this group
  // The next component opens behind a closing tail only if words of the beat
  // are left, so that the head's lane always fits in pl_group[1:0].
  logic       head_next;
  logic       head_open;
  logic [2:0] head_lane;
  logic [5:0] head_width;
  logic [2:0] head_room;
  logic       head_close;
  logic [2:0] head_take;
  logic       head_pos;
  logic [1:0] head_axis;
  logic [1:0] head_size;
  logic [2:0] group_end;

  assign head_next = tail_close & (remaining != 16'd0) & (tail_take != room);
  assign head_open = ~cur_open | head_next;
  assign head_lane = {1'b0, read_word} + tail_take;
  assign head_width = cur_open ? widths[5:0] : rem;
  assign head_room = 3'd4 - head_lane;
  assign head_close = head_width <= {3'd0, head_room};
  assign head_take = head_close ? head_width[2:0] : head_room;
  assign head_pos = cur_open ? next_pos : cur_pos;
  assign head_axis = cur_open ? next_axis : cur_axis;
  assign head_size = cur_open ? next_size : cur_size;
  assign group_end = head_open ? head_lane + head_take : head_lane;

  // lanes of kept planes
  // Plane 4b + l - o sits in lane l of the tail's beat b for a component that
  // opened in lane o. Planes above 31, or above 16 for a position, are dropped.
  logic [3:0] tail_keep;
  logic [3:0] head_keep;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [6:0] plane;
      plane = {cur_beat, 2'b00} + 7'(l) - {5'd0, cur_lane};
      tail_keep[l] = cur_open & (3'(l) >= {1'b0, read_word}) & (3'(l) < head_lane)
                   & (plane < (cur_pos ? 7'd17 : 7'd32));
      head_keep[l] = head_open & (3'(l) >= head_lane) & (3'(l) < group_end);
    end
  end

  // group and block end
  logic group_ok;
  logic advance;
  logic group_go;
  logic header_go;
  logic block_done;

  assign group_ok = in_block & (slot_valid[read_slot] | (group_end == {1'b0, read_word}));
  assign advance = ~pl_valid | pl_ready;
  assign group_go = group_ok & advance;
  assign header_go = ~in_block & slot_valid[read_slot] & (~blk_valid | blk_ready);
  assign block_done = (group_go & (head_open ? (head_close & ((cur_open ? next_rest : remaining) == 16'd0))
                                             : (tail_close & (remaining == 16'd0))))
                    | (header_go & (select_count == 5'd0));

  // next read position, skipping the pad words at a block end
  logic [2:0] end_word;
  logic       skip_pad;
  logic       slot_done;

  assign end_word = header_go ? select_words : group_end;
  assign skip_pad = block_done & (end_word[1:0] != 2'd0);
  assign slot_done = (header_go | group_go) & (end_word[2] | skip_pad);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
    end else if (beat_take || slot_done) begin
      for (int s = 0; s < 3; s++) begin
        slot_valid[s] <= (slot_valid[s] & ~(slot_done && read_slot == 2'(s))) | (beat_take && write_slot == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 2'd0;
      read_word <= 2'd0;
    end else if (header_go || group_go) begin
      read_word <= skip_pad ? 2'd0 : end_word[1:0];
      if (slot_done) begin
        read_slot <= slot_after(read_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
    end else if (header_go || block_done) begin
      in_block <= header_go & ~block_done;
    end
  end

  // table copy at a header
  always_ff @(posedge clk) begin
    if (header_go) begin
      block_pos <= select_pos;
      block_sizes <= select_sizes;
    end
  end

  // front component
  logic front_opens;
  logic front_moves;
  logic front_skips;

  assign front_opens = group_go & head_open & ~head_close;
  assign front_moves = group_go & ((head_open & head_close & ~cur_open) | (~head_open & tail_close));
  assign front_skips = group_go & head_next & head_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_open <= 1'b0;
    end else if (header_go || group_go) begin
      cur_open <= front_opens | (group_go & cur_open & ~tail_close);
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      remaining <= header_rest;
      cur_pos <= header_pos;
      cur_axis <= header_axis;
      cur_size <= header_size;
      rem <= current_beat[6:1];
      widths <= current_beat[96:7];
    end else if (front_skips) begin
      remaining <= after_rest;
      cur_pos <= after_pos;
      cur_axis <= after_axis;
      cur_size <= after_size;
      rem <= widths[11:6];
      widths <= {12'd0, widths[89:12]};
    end else if (front_moves) begin
      remaining <= next_rest;
      cur_pos <= next_pos;
      cur_axis <= next_axis;
      cur_size <= next_size;
      rem <= widths[5:0];
      widths <= {6'd0, widths[89:6]};
    end else if (front_opens && head_next) begin
      remaining <= next_rest;
      cur_pos <= next_pos;
      cur_axis <= next_axis;
      cur_size <= next_size;
      rem <= head_width - {3'd0, head_take};
      widths <= {6'd0, widths[89:6]};
    end else if (front_opens) begin
      rem <= head_width - {3'd0, head_take};
    end else if (group_go) begin
      rem <= rem - {3'd0, tail_take};
    end
  end

  always_ff @(posedge clk) begin
    if (front_opens) begin
      cur_beat <= 5'd1;
      cur_lane <= head_lane[1:0];
    end else if (group_go && cur_open) begin
      cur_beat <= cur_beat + 5'd1;
    end
  end

  // plane group register
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_valid <= 1'b0;
    end else if (advance) begin
      pl_valid <= group_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (group_go && group_end != {1'b0, read_word}) begin
      pl_word <= current_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (group_go) begin
      pl_keep <= tail_keep | head_keep;
      pl_first <= head_open;
      pl_last <= head_open ? head_close : tail_close;
    end
  end

  always_ff @(posedge clk) begin
    if (group_go && head_open) begin
      pl_group <= {2'b00, head_lane[1:0]};
      pl_pos <= head_pos;
      pl_axis <= head_axis;
      pl_size <= head_size;
    end
  end

  // block record
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
    end else if (header_go || blk_ready) begin
      blk_valid <= header_go;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      blk_pos <= select_pos;
      blk_gen_count <= select_generic;
      hdr_table <= select_b;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      width_err <= 1'b0;
    end else begin
      if (header_go || hdr_valid) begin
        hdr_valid <= header_go;
      end
      if (group_go || width_err) begin
        width_err <= group_go & head_open & (head_width > 6'd32);
      end
    end
  end

  assign empty = (slot_valid == 3'b000) & ~in_block & ~pl_valid & ~blk_valid;

endmodule
