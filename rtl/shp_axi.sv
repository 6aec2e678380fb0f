// AXI4-Lite target on axi_aclk. Each access is passed to the core by a four-phase level
// handshake: req rises only while ack is low and holds until ack rises. A reset of either
// side returns its half to idle, so neither reset alone can create or swallow an access.
// A request goes to the core only at an edge where its valids and readies are all high. A
// master drops its valids as soon as an AXI reset begins, which the target hears of three edges
// later, so an offer withdrawn before its handshake is dropped, not carried out.
module shp_axi (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_early_n,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [63:0] ack_data
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        prefer_read;
  logic        take_write_ready;
  logic        take_read_ready;
  logic [31:0] state_high;
  logic        write_offer;
  logic        read_offer;
  logic        high_word_read;

  assign write_offer = s_axi_awvalid && s_axi_wvalid;
  assign read_offer = s_axi_arvalid;
  assign high_word_read = (s_axi_araddr[15:13] == 3'd1) && s_axi_araddr[2];

  // Ready only while the core is out of reset and initialized. The copy takes the core reset
  // one stage ahead of the core's own, so the ports are closed from the edge at which the core
  // resets, whichever clk edge that is.
  logic core_open;
  logic core_open_next;

  assign core_open_next = core_early_n && core_ready;

  always_ff @(posedge axi_aclk) begin
    core_open <= core_open_next;
  end

  // Next values of the take flags
  logic take_write_next;
  logic take_read_next;

  always_comb begin
    take_write_next = take_write_ready;
    take_read_next = take_read_ready;
    case (state)
      IDLE: begin
        if (core_open && !ack) begin
          if (write_offer && (!prefer_read || !read_offer)) begin
            take_write_next = 1'b1;
          end else if (read_offer) begin
            take_read_next = 1'b1;
          end
        end
      end
      TAKE_WRITE: begin
        if (core_open) begin
          take_write_next = 1'b0;
        end
      end
      TAKE_READ: begin
        if (core_open) begin
          take_read_next = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // The ready outputs are flops of their own, one for each port, loaded with the product of the
  // next take flag and the next core_open, so they keep the cycles of take_*_ready && core_open.
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      take_write_ready <= 1'b0;
      take_read_ready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      take_write_ready <= take_write_next;
      take_read_ready <= take_read_next;
      s_axi_awready <= take_write_next && core_open_next;
      s_axi_wready <= take_write_next && core_open_next;
      s_axi_arready <= take_read_next && core_open_next;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // The transfers: in a take state the readies are high exactly while core_open is
  logic write_transfer;
  logic read_transfer;

  assign write_transfer = (state == TAKE_WRITE) && core_open && write_offer;
  assign read_transfer = (state == TAKE_READ) && core_open && read_offer;

  // Request fields count only while req is high
  always_ff @(posedge axi_aclk) begin
    if (write_transfer) begin
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_transfer) begin
      req_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      prefer_read <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      state_high <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write_next) begin
            state <= TAKE_WRITE;
          end else if (take_read_next) begin
            state <= TAKE_READ;
          end
        end
        TAKE_WRITE: begin
          if (write_transfer) begin
            prefer_read <= 1'b1;
            req <= 1'b1;
            req_write <= 1'b1;
            state <= WAIT_CORE;
          end else if (core_open) begin
            state <= IDLE;
          end
        end
        TAKE_READ: begin
          if (read_transfer) begin
            prefer_read <= 1'b0;
            req_write <= 1'b0;
            if (high_word_read) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= state_high;
              state <= READ_RESPONSE;
            end else begin
              req <= 1'b1;
              state <= WAIT_CORE;
            end
          end else if (core_open) begin
            state <= IDLE;
          end
        end
        WAIT_CORE: begin
          if (ack) begin
            req <= 1'b0;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              if (req_addr[15:13] == 3'd1) begin
                s_axi_rdata <= ack_data[31:0];
                state_high <= ack_data[63:32];
              end else if ((req_addr[15:13] == 3'd0) && req_addr[2]) begin
                s_axi_rdata <= ack_data[63:32];
              end else begin
                s_axi_rdata <= ack_data[31:0];
              end
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
