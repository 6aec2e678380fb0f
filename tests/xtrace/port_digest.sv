// Running digest of the block's outputs and the heap SRAM accesses, to compare RTL variants cycle by cycle
module port_digest (
  input logic         clk,
  input logic [127:0] outputs,
  input logic [4:0]   enable,
  input logic [4:0]   write,
  input logic [39:0]  addr,
  input logic [319:0] wdata,
  input logic [319:0] wmask
);
  longint unsigned digest = 64'hcbf29ce484222325;
  longint unsigned cycles = 0;

  function automatic void mix(logic [319:0] value);
    for (int i = 0; i < 320; i += 32) begin
      digest = (digest ^ longint'(value[i +: 32])) * 64'h100000001b3;
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    mix(320'(outputs));
    for (int p = 0; p < 5; p++) begin
      if (enable[p] === 1'b1) begin
        mix(320'({p, write[p], addr[8*p +: 8]}));
        if (write[p] === 1'b1) mix(wdata[64*p +: 64] & wmask[64*p +: 64]);
      end
    end
  end

  final $display("DIGEST %016h cycles %0d", digest, cycles);
endmodule

bind shaper port_digest u_port_digest (
  .clk     (clk),
  .outputs (128'({enq_ready, dep_valid, dep_conn, dep_ptr, dep_credit_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
                  s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp})),
  .enable  (hp_enable),
  .write   (hp_write),
  .addr    (hp_addr),
  .wdata   (hp_wdata),
  .wmask   (hp_wmask)
);
