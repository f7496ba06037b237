// Reference stream port.
// A beat is registered at the port and moves on into an output register
// with a two-entry skid. ref_ready is a flop computed a cycle ahead, so
// the skid keeps room for the beat at the port and one more, and one beat
// per cycle is sustained. The skid and output register sit behind their own
// gate, while the port register stays on clk to watch ref_valid.

module vsd_ref_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_valid,
  output logic        ref_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ref_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rv_valid,
  input  logic        rv_ready,
  output logic [7:0]  rv_da,
  output logic [7:0]  rv_db,
  output logic [7:0]  rv_dc,
  output logic [1:0]  rv_pred,
  input  logic        test_en,
  output logic        empty
);

  // port register
  // Bits 63:26 carry nothing.
  logic        ready_q;
  logic        port_valid;
  logic [25:0] port_data;
  logic        accept;

  assign ref_ready = ready_q & ~rst;
  assign accept = ref_valid & ref_ready;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (accept | port_valid)
      port_valid <= accept;
  end

  // The port register loads whenever ready and is zero without ref_valid,
  // as in the input buffer. A load on accept would put ref_valid on a gate
  // enable in the same cycle.
  always_ff @(posedge clk) begin
    if (ready_q)
      port_data <= ref_data[25:0] & {26{ref_valid}};
  end

  // output register and skid
  logic         head_valid;
  logic [25:0] head;
  logic [25:0] skid [2];
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic         pop;
  logic         head_free;
  logic         bypass;
  logic         skid_push;
  logic         skid_pop;

  assign pop = head_valid & rv_ready;
  assign head_free = ~head_valid | pop;
  assign bypass = port_valid & (skid_count == 2'd0) & head_free;
  assign skid_push = port_valid & ~bypass;
  assign skid_pop = head_free & (skid_count != 2'd0);

  // skid gate
  // The skid and head load only with a beat in the port register or in the
  // skid, and both were known a cycle earlier.
  logic ref_on;
  logic gclk;

  always_ff @(posedge clk) begin
    if (rst)
      ref_on <= 1'b0;
    else
      ref_on <= accept | port_valid | (skid_count != 2'd0);
  end

  vsd_icg u_gate_ref (
    .clk     (clk),
    .en      (ref_on),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 2; e++) begin
      if (skid_push & (skid_write == 1'(e)))
        skid[e] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_pop | bypass;
  end

  always_ff @(posedge gclk) begin
    if (skid_pop)
      head <= skid[skid_read];
    else if (bypass)
      head <= port_data;
  end

  // ready for the next cycle
  // The beat accepted this cycle and the one after must both fit.
  logic [2:0] held_next;

  assign held_next = 3'(head_valid) + 3'(skid_count) + 3'(port_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (held_next + 3'(ready_q)) < 3'd3;
  end

  // fields
  assign rv_valid = head_valid;
  assign rv_da = head[7:0];
  assign rv_db = head[15:8];
  assign rv_dc = head[23:16];
  assign rv_pred = head[25:24];
  assign empty = ~port_valid & ~head_valid;

endmodule
