// Reference stream port.
// A beat is registered at the port and moves on into a queue of three
// entries, the head and a two-entry skid. ref_ready is a flop that is
// computed a cycle ahead, so the queue keeps room for the beat at the port
// and one more, and one beat per cycle is sustained.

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

  always_ff @(posedge clk) begin
    if (ready_q)
      port_data <= ref_data[25:0];
  end

  // queue
  logic [2:0]  queue_valid;
  logic [25:0] queue_data [3];
  logic [2:0]  shifted_valid;
  logic [2:0]  queue_fill;
  logic        pop;
  logic [1:0]  count_next;

  assign pop = queue_valid[0] & rv_ready;
  assign shifted_valid = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign queue_fill[0] = port_valid & ~shifted_valid[0];
  assign queue_fill[1] = port_valid & shifted_valid[0] & ~shifted_valid[1];
  assign queue_fill[2] = port_valid & shifted_valid[1] & ~shifted_valid[2];

  always_ff @(posedge clk) begin
    if (rst)
      queue_valid <= '0;
    else if (pop | port_valid)
      queue_valid <= shifted_valid | queue_fill;
  end

  always_ff @(posedge clk) begin
    if (queue_fill[0])
      queue_data[0] <= port_data;
    else if (pop & queue_valid[1])
      queue_data[0] <= queue_data[1];
  end

  always_ff @(posedge clk) begin
    if (queue_fill[1])
      queue_data[1] <= port_data;
    else if (pop & queue_valid[2])
      queue_data[1] <= queue_data[2];
  end

  always_ff @(posedge clk) begin
    if (queue_fill[2])
      queue_data[2] <= port_data;
  end

  // ready for the next cycle
  // The beat accepted this cycle and the one after must both fit.
  assign count_next = 2'(queue_fill[0] | shifted_valid[0]) + 2'(queue_fill[1] | shifted_valid[1])
                    + 2'(queue_fill[2] | shifted_valid[2]);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (3'(count_next) + 3'(ready_q)) < 3'd3;
  end

  // fields
  assign rv_valid = queue_valid[0];
  assign rv_da = queue_data[0][7:0];
  assign rv_db = queue_data[0][15:8];
  assign rv_dc = queue_data[0][23:16];
  assign rv_pred = queue_data[0][25:24];
  assign empty = ~port_valid & ~queue_valid[0];

endmodule
