// Input buffer for the compressed stream, 128 beats deep.
// Beats are registered at the port and written into two register-file
// macros the cycle after, low half and high half. Reads are issued from
// flops and land in an output register with a two-entry skid, so beat_data
// comes from flops and one beat per cycle moves in and out at once.
// in_ready is computed a cycle ahead and assumes a beat in flight at the
// port. The port register runs on clk_port, which is never gated, and the
// rest on clk, which the top stops while the buffer is empty.

module vsd_in_fifo (
  input  logic         clk,
  input  logic         clk_port,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         empty
);

  // port register
  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic         accept;

  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk_port) begin
    if (rst)
      port_valid <= 1'b0;
    else if (accept | port_valid)
      port_valid <= accept;
  end

  // The data register loads whenever in_ready is up, so its clock gate
  // never waits on in_valid from the port. The data is forced to zero
  // without in_valid, so an idle source that leaves noise on in_data does not
  // toggle it.
  always_ff @(posedge clk_port) begin
    if (ready_q)
      port_data <= in_data & {128{in_valid}};
  end

  // write side
  logic [6:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst)
      write_addr <= '0;
    else if (port_valid)
      write_addr <= write_addr + 7'd1;
  end

  // read side
  logic         read_en;
  logic [6:0]   read_addr;
  logic         read_data_valid;
  logic [127:0] read_data;
  logic         issue;

  always_ff @(posedge clk) begin
    if (rst)
      read_addr <= '0;
    else if (read_en)
      read_addr <= read_addr + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_en <= 1'b0;
    else if (issue | read_en)
      read_en <= issue;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_data_valid <= 1'b0;
    else if (read_en | read_data_valid)
      read_data_valid <= read_en;
  end

  // macros
  vsd_rf_128x64 u_ram_lo (
    .clk   (clk),
    .ren   (read_en),
    .raddr (read_addr),
    .rdata (read_data[63:0]),
    .wen   (port_valid),
    .waddr (write_addr),
    .wdata (port_data[63:0]),
    .wmask ({64{1'b1}})
  );

  vsd_rf_128x64 u_ram_hi (
    .clk   (clk),
    .ren   (read_en),
    .raddr (read_addr),
    .rdata (read_data[127:64]),
    .wen   (port_valid),
    .waddr (write_addr),
    .wdata (port_data[127:64]),
    .wmask ({64{1'b1}})
  );

  // occupancy
  // A slot counts from its write until the read samples it.
  logic [7:0] filled;
  logic [7:0] filled_next;

  assign filled_next = filled + {7'd0, port_valid} - {7'd0, read_en};

  always_ff @(posedge clk) begin
    if (rst)
      filled <= '0;
    else if (port_valid | read_en)
      filled <= filled_next;
  end

  // Leave room for a beat accepted this cycle that is not counted yet.
  always_ff @(posedge clk_port) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (filled_next + {7'd0, ready_q}) < 8'd128;
  end

  // output register and skid
  // Incoming data is always written into the skid entry at skid_write, and
  // straight into the head as well when the skid is empty, so only the
  // head depends on beat_ready.
  logic         head_valid;
  logic [127:0] head;
  logic [127:0] skid [2];
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic         pop;
  logic         head_free;
  logic         bypass;
  logic         skid_push;
  logic         skid_pop;

  assign pop = head_valid & beat_ready;
  assign head_free = ~head_valid | pop;
  assign bypass = read_data_valid & (skid_count == 2'd0) & head_free;
  assign skid_push = read_data_valid & ~bypass;
  assign skid_pop = head_free & (skid_count != 2'd0);

  always_ff @(posedge clk) begin
    if (read_data_valid)
      skid[skid_write] <= read_data;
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

  always_ff @(posedge clk) begin
    if (skid_pop)
      head <= skid[skid_read];
    else if (bypass)
      head <= read_data;
  end

  // Head, skid and reads in flight never hold more than three beats.
  logic [2:0] outstanding;

  assign outstanding = 3'(head_valid) + 3'(skid_count) + 3'(read_en) + 3'(read_data_valid) - 3'(pop);
  assign issue = (filled_next != 8'd0) & (outstanding < 3'd3);

  assign beat_valid = head_valid;
  assign beat_data = head;
  assign empty = ~port_valid & (filled == 8'd0) & ~read_data_valid & ~head_valid;

endmodule
