// Enqueue port: one-entry buffer in front of the sequencer
module shp_enq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready_next,
  input  logic        enq_valid,
  input  logic [9:0]  enq_conn,
  input  logic [10:0] enq_ptr,
  output logic        enq_ready,
  input  logic        take,
  output logic        pending,
  output logic [9:0]  conn,
  output logic [10:0] ptr
);

  // enq_ready drives the port alone and open is its copy for the buffer. Both take the next values of
  // core_ready and pending, so they keep the cycles of core_ready && !pending.
  logic open;
  logic pending_next;

  always_comb begin
    pending_next = pending;
    if (!rst_n) begin
      pending_next = 1'b0;
    end else if (enq_valid && open) begin
      pending_next = 1'b1;
    end else if (take) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    enq_ready <= core_ready_next && !pending_next;
    open <= core_ready_next && !pending_next;
  end

  // The held cell counts only while pending is high
  always_ff @(posedge clk) begin
    if (enq_valid && open) begin
      conn <= enq_conn;
      ptr <= enq_ptr;
    end
  end

endmodule
