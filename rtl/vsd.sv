// Shymkent-VSD compressed vertex-attribute decoder

`include "vsd_config.svh"

module vsd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [63:0]  ref_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANES = `VSD_LANES;
  localparam int GEN_DEPTH = 8;

  // core reset
  logic rst_sync_n;
  logic rst;

  vsd_sync #(.WIDTH(1), .STAGES(2)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_sync_n;
  end

  // gated clocks
  logic core_clk;
  logic fifo_clk;
  logic unpack_clk;
  logic lanes_clk;
  logic blk_clk;
  logic out_clk;

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // input buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         in_fifo_empty;

  vsd_in_fifo u_in_fifo (
    .clk        (fifo_clk),
    .clk_port   (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .empty      (in_fifo_empty)
  );

  // unpacker
  logic [47:0]  tab_desc_a;
  logic [47:0]  tab_desc_b;
  logic         tab_pos_a;
  logic         tab_pos_b;
  logic         hdr_valid;
  logic         hdr_table;
  logic         width_err;
  logic         blk_valid;
  logic         blk_ready;
  logic         blk_pos;
  logic [4:0]   blk_gen_count;
  logic         pl_valid;
  logic         pl_ready;
  logic [127:0] pl_word;
  logic [3:0]   pl_group;
  logic         pl_first;
  logic         pl_last;
  logic         pl_pos;
  logic [1:0]   pl_axis;
  logic [1:0]   pl_size;
  logic [3:0]   pl_keep;
  logic         unpack_empty;

  vsd_unpack u_unpack (
    .clk           (unpack_clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .tab_desc_a    (tab_desc_a),
    .tab_desc_b    (tab_desc_b),
    .tab_pos_a     (tab_pos_a),
    .tab_pos_b     (tab_pos_b),
    .hdr_valid     (hdr_valid),
    .hdr_table     (hdr_table),
    .width_err     (width_err),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_pos       (blk_pos),
    .blk_gen_count (blk_gen_count),
    .pl_valid      (pl_valid),
    .pl_ready      (pl_ready),
    .pl_word       (pl_word),
    .pl_group      (pl_group),
    .pl_first      (pl_first),
    .pl_last       (pl_last),
    .pl_pos        (pl_pos),
    .pl_axis       (pl_axis),
    .pl_size       (pl_size),
    .pl_keep       (pl_keep),
    .empty         (unpack_empty)
  );

  // bit-plane decoder
  logic                  gr_valid;
  logic                  gr_ready;
  logic [32*LANES-1:0]   gr_code;
  logic                  gr_first;
  logic                  gr_last;
  logic [1:0]            gr_size;
  logic                  pv_valid;
  logic                  pv_ready;
  logic [47:0]           pv_res;
  logic                  pv_last;
  logic                  bitplane_empty;

  vsd_bitplane #(.LANES(LANES), .GEN_DEPTH(GEN_DEPTH)) u_bitplane (
    .clk       (core_clk),
    .rst       (rst),
    .pl_valid  (pl_valid),
    .pl_ready  (pl_ready),
    .pl_word   (pl_word),
    .pl_group  (pl_group),
    .pl_first  (pl_first),
    .pl_last   (pl_last),
    .pl_pos    (pl_pos),
    .pl_axis   (pl_axis),
    .pl_size   (pl_size),
    .pl_keep   (pl_keep),
    .gr_valid  (gr_valid),
    .gr_ready  (gr_ready),
    .gr_code   (gr_code),
    .gr_first  (gr_first),
    .gr_last   (gr_last),
    .gr_size   (gr_size),
    .pv_valid  (pv_valid),
    .pv_ready  (pv_ready),
    .pv_res    (pv_res),
    .pv_last   (pv_last),
    .test_en   (scan_en),
    .empty     (bitplane_empty)
  );

  // prefix lanes
  logic         lr_valid;
  logic         lr_ready;
  logic [255:0] lr_data;
  logic         prefix_empty;

  vsd_prefix #(.LANES(LANES)) u_prefix (
    .clk      (lanes_clk),
    .rst      (rst),
    .gr_valid (gr_valid),
    .gr_ready (gr_ready),
    .gr_code  (gr_code),
    .gr_first (gr_first),
    .gr_last  (gr_last),
    .gr_size  (gr_size),
    .lr_valid (lr_valid),
    .lr_ready (lr_ready),
    .lr_data  (lr_data),
    .empty    (prefix_empty)
  );

  // reference port
  logic       rv_valid;
  logic       rv_ready;
  logic [7:0] rv_da;
  logic [7:0] rv_db;
  logic [7:0] rv_dc;
  logic [1:0] rv_pred;
  logic       ref_empty;

  // The reference port may hold beats for blocks still to come, so its
  // empty output plays no part in IDLE. It does keep the idle gate open.
  vsd_ref_port u_ref_port (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .rv_valid  (rv_valid),
    .rv_ready  (rv_ready),
    .rv_da     (rv_da),
    .rv_db     (rv_db),
    .rv_dc     (rv_dc),
    .rv_pred   (rv_pred),
    .empty     (ref_empty)
  );

  // position predictor
  logic         pos_enable;
  logic         pos_take;
  logic         pw_valid;
  logic [2:0]   pw_row;
  logic [255:0] pw_data;
  logic         pw_done;
  logic         dist_err;
  logic         pred_err;
  logic         pos_pred_empty;

  vsd_pos_pred u_pos_pred (
    .clk        (core_clk),
    .rst        (rst),
    .test_en    (scan_en),
    .pv_valid   (pv_valid),
    .pv_ready   (pv_ready),
    .pv_res     (pv_res),
    .pv_last    (pv_last),
    .rv_valid   (rv_valid),
    .rv_ready   (rv_ready),
    .rv_da      (rv_da),
    .rv_db      (rv_db),
    .rv_dc      (rv_dc),
    .rv_pred    (rv_pred),
    .pos_enable (pos_enable),
    .pos_take   (pos_take),
    .pw_valid   (pw_valid),
    .pw_row     (pw_row),
    .pw_data    (pw_data),
    .pw_done    (pw_done),
    .dist_err   (dist_err),
    .pred_err   (pred_err),
    .empty      (pos_pred_empty)
  );

  // block buffers
  logic blk_buf_empty;
  logic out_busy;

  vsd_blk_buf u_blk_buf (
    .clk           (blk_clk),
    .clk_out       (out_clk),
    .rst           (rst),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_pos       (blk_pos),
    .blk_gen_count (blk_gen_count),
    .pos_enable    (pos_enable),
    .pos_take      (pos_take),
    .pw_valid      (pw_valid),
    .pw_row        (pw_row),
    .pw_data       (pw_data),
    .pw_done       (pw_done),
    .lr_valid      (lr_valid),
    .lr_ready      (lr_ready),
    .lr_data       (lr_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_busy      (out_busy),
    .empty         (blk_buf_empty)
  );

  // registers
  logic idle;

  assign idle = in_fifo_empty & unpack_empty & bitplane_empty & prefix_empty & pos_pred_empty & blk_buf_empty;

  vsd_regs u_regs (
    .clk        (clk),
    .rst        (rst),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .idle       (idle),
    .hdr_valid  (hdr_valid),
    .hdr_table  (hdr_table),
    .width_err  (width_err),
    .dist_err   (dist_err),
    .pred_err   (pred_err),
    .tab_desc_a (tab_desc_a),
    .tab_desc_b (tab_desc_b),
    .tab_pos_a  (tab_pos_a),
    .tab_pos_b  (tab_pos_b)
  );

  // generic components in flight
  // The bank offers no row of a component before its last plane group, so
  // counting from the first group keeps the lanes' gate open in time.
  logic       generic_in;
  logic       generic_out;
  logic [3:0] generic_count;
  logic [3:0] generic_count_next;

  assign generic_in = pl_valid & pl_ready & ~pl_pos & pl_first;
  assign generic_out = gr_valid & gr_ready & gr_last;
  assign generic_count_next = generic_count + 4'(generic_in) - 4'(generic_out);

  always_ff @(posedge clk) begin
    if (rst)
      generic_count <= '0;
    else
      generic_count <= generic_count_next;
  end

  // gate enables
  // Each enable is a root-clock flop set a cycle before its registers can
  // load, and rst_next keeps every gate open in each cycle in which rst
  // is 1.
  logic rst_next;
  logic fifo_wake;
  logic unpack_wake;
  logic lanes_wake;
  logic blk_wake;
  logic core_wake;
  logic idle_open;
  logic fifo_open;
  logic unpack_open;
  logic lanes_open;
  logic blk_open;
  logic out_open;

  assign rst_next = ~rst_sync_n;
  assign fifo_wake = (in_valid & in_ready) | ~in_fifo_empty;
  assign unpack_wake = ~in_fifo_empty | ~unpack_empty;
  assign lanes_wake = (generic_count_next != 4'd0) | (generic_count != 4'd0) | ~prefix_empty;
  assign blk_wake = ~in_fifo_empty | ~unpack_empty | ~blk_buf_empty;
  assign core_wake = fifo_wake | unpack_wake | lanes_wake | blk_wake | out_busy | ~bitplane_empty | ~pos_pred_empty | ~ref_empty;

  always_ff @(posedge clk) begin
    idle_open <= rst_next | core_wake;
    fifo_open <= rst_next | fifo_wake;
    unpack_open <= rst_next | unpack_wake;
    lanes_open <= rst_next | lanes_wake;
    blk_open <= rst_next | blk_wake;
    out_open <= rst_next | out_busy;
  end

  // architectural gates
  vsd_icg u_gate_idle (
    .clk     (clk),
    .en      (idle_open),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  vsd_icg u_gate_fifo (
    .clk     (core_clk),
    .en      (fifo_open),
    .test_en (scan_en),
    .gclk    (fifo_clk)
  );

  vsd_icg u_gate_unpack (
    .clk     (core_clk),
    .en      (unpack_open),
    .test_en (scan_en),
    .gclk    (unpack_clk)
  );

  vsd_icg u_gate_lanes (
    .clk     (core_clk),
    .en      (lanes_open),
    .test_en (scan_en),
    .gclk    (lanes_clk)
  );

  vsd_icg u_gate_blk (
    .clk     (core_clk),
    .en      (blk_open),
    .test_en (scan_en),
    .gclk    (blk_clk)
  );

  vsd_icg u_gate_out (
    .clk     (core_clk),
    .en      (out_open),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

endmodule
