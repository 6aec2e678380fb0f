// Enqueue port: one-entry buffer in front of the sequencer
module shp_enq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        enq_valid,
  input  logic [9:0]  enq_conn,
  input  logic [10:0] enq_ptr,
  output logic        enq_ready,
  input  logic        take,
  output logic        pending,
  output logic [9:0]  conn,
  output logic [10:0] ptr
);

  assign enq_ready = core_ready && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (enq_valid && enq_ready) begin
      pending <= 1'b1;
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  // The held cell counts only while pending is high
  always_ff @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      conn <= enq_conn;
      ptr <= enq_ptr;
    end
  end

endmodule
