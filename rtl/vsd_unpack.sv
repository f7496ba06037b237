// Word aligner and block parser for the compressed stream.
// Input beats land in a ring of three slots, and the aligner reads a two-beat
// window (256 bits) from the slot that holds the next word. A header is parsed
// in one cycle and takes a copy of the selected table. After it, one plane
// group of up to four words of a single component leaves per cycle, and the
// rest of the block's last beat is dropped.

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

  // A third slot lets the next beat land while both window beats are still in
  // use, so the input keeps up with four words a cycle without a combinational ready.
  logic [127:0] slot_data [3];
  logic [2:0]   slot_valid;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   read_word;
  logic [1:0]   next_slot;
  logic         beat_take;

  assign beat_ready = ~slot_valid[write_slot];
  assign beat_take = beat_valid & beat_ready;
  assign next_slot = slot_after(read_slot);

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

  // two-beat window at the read position
  logic [127:0] current_beat;
  logic [255:0] window;
  logic [127:0] group_words;

  assign current_beat = slot_data[read_slot];
  assign window = {slot_data[next_slot], current_beat};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      group_words[32*l +: 32] = window[32*(int'(read_word) + l) +: 32];
    end
  end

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
  logic        in_block;
  logic [15:0] remaining;
  logic        block_pos;
  logic [31:0] block_sizes;
  logic [89:0] widths;
  logic [5:0]  rem;
  logic [3:0]  group_index;
  logic        cur_pos;
  logic [1:0]  cur_axis;
  logic [1:0]  cur_size;

  // next component at the lowest slot left, with the table select applied last
  logic [20:0] pick_block;
  logic [20:0] pick_a;
  logic [20:0] pick_b;
  logic [20:0] pick;
  logic [15:0] pick_rest;
  logic [1:0]  pick_axis;
  logic [1:0]  pick_size;
  logic        pick_pos;

  assign pick_block = first_component(remaining, block_sizes, block_pos);
  assign pick_a = first_component(mask_a, size_codes(tab_desc_a), tab_pos_a);
  assign pick_b = first_component(mask_b, size_codes(tab_desc_b), tab_pos_b);
  assign pick = in_block ? pick_block : (select_b ? pick_b : pick_a);
  assign {pick_rest, pick_axis, pick_size, pick_pos} = pick;

  // group of the current component
  logic [2:0] group_take;
  logic       group_last;
  logic [2:0] group_end;
  logic       group_ok;
  logic       advance;
  logic       group_go;
  logic       header_go;
  logic       component_next;
  logic       block_done;

  assign group_take = (rem[5:2] != 4'd0) ? 3'd4 : {1'b0, rem[1:0]};
  assign group_last = rem <= 6'd4;
  assign group_end = {1'b0, read_word} + group_take;
  assign group_ok = in_block & ((group_take == 3'd0) | (slot_valid[read_slot] & ((group_end <= 3'd4) | slot_valid[next_slot])));
  assign advance = ~pl_valid | pl_ready;
  assign group_go = group_ok & advance;
  assign header_go = ~in_block & slot_valid[read_slot] & (~blk_valid | blk_ready);
  assign component_next = group_go & group_last & (remaining != 16'd0);
  assign block_done = (group_go & group_last & (remaining == 16'd0)) | (header_go & (select_count == 5'd0));

  // next read position, skipping the pad words at a block end
  logic [2:0] end_word;
  logic       skip_pad;
  logic [1:0] slot_steps;
  logic [2:0] slot_free;

  assign end_word = header_go ? select_words : group_end;
  assign skip_pad = block_done & (end_word[1:0] != 2'd0);
  assign slot_steps = {1'b0, end_word[2]} + {1'b0, skip_pad};

  always_comb begin
    slot_free = 3'b000;
    for (int s = 0; s < 3; s++) begin
      if ((header_go | group_go) && slot_steps != 2'd0 && read_slot == 2'(s)) begin
        slot_free[s] = 1'b1;
      end
      if ((header_go | group_go) && slot_steps == 2'd2 && next_slot == 2'(s)) begin
        slot_free[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
    end else if (beat_take || slot_free != 3'b000) begin
      for (int s = 0; s < 3; s++) begin
        slot_valid[s] <= (slot_valid[s] & ~slot_free[s]) | (beat_take && write_slot == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 2'd0;
      read_word <= 2'd0;
    end else if (header_go || group_go) begin
      read_word <= skip_pad ? 2'd0 : end_word[1:0];
      if (slot_steps == 2'd1) begin
        read_slot <= next_slot;
      end else if (slot_steps == 2'd2) begin
        read_slot <= slot_after(next_slot);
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

  // table copy, widths and first component at a header
  always_ff @(posedge clk) begin
    if (header_go) begin
      block_pos <= select_pos;
      block_sizes <= select_sizes;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go || component_next) begin
      remaining <= pick_rest;
      cur_pos <= pick_pos;
      cur_axis <= pick_axis;
      cur_size <= pick_size;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      widths <= current_beat[96:7];
    end else if (component_next) begin
      widths <= {6'd0, widths[89:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      rem <= current_beat[6:1];
      group_index <= 4'd0;
    end else if (component_next) begin
      rem <= widths[5:0];
      group_index <= 4'd0;
    end else if (group_go) begin
      rem <= rem - 6'd4;
      group_index <= group_index + 4'd1;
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
    if (group_go) begin
      pl_word <= group_words;
      pl_group <= group_index;
      pl_first <= group_index == 4'd0;
      pl_last <= group_last;
      pl_pos <= cur_pos;
      pl_axis <= cur_axis;
      pl_size <= cur_size;
      for (int l = 0; l < 4; l++) begin
        pl_keep[l] <= (rem > 6'(l)) & ~group_index[3];
      end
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
        width_err <= group_go & (group_index == 4'd0) & (rem > 6'd32);
      end
    end
  end

  assign empty = (slot_valid == 3'b000) & ~in_block & ~pl_valid & ~blk_valid;

endmodule
