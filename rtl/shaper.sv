// Huashan-SHP ATM cell shaper
module shaper #(
  parameter int FLOP_LEVELS = 6
) (
  input  logic        clk,
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [9:0]  enq_conn,
  input  logic [10:0] enq_ptr,

  output logic        dep_valid,
  output logic [9:0]  dep_conn,
  output logic [10:0] dep_ptr,
  input  logic        dep_credit,
  output logic        dep_credit_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
  logic core_early_n;
  logic core_rst_n;
  logic axi_rst_n;

  shp_reset_sync u_rst_core (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_early_n),
    .rst_out_n   (core_rst_n)
  );

  shp_reset_sync u_rst_axi (
    .clk         (axi_aclk),
    .rst_in_n    (axi_aresetn),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (axi_rst_n)
  );

  // Interconnect
  logic        core_ready;
  logic        enq_pending;
  logic [9:0]  enq_hold_conn;
  logic [10:0] enq_hold_ptr;
  logic        enq_take;
  logic        decide;
  logic        dep_inflight;
  logic        upd_valid;
  logic        upd_keep;
  logic [19:0] upd_time;
  logic [9:0]  upd_conn;
  logic        upd_ack;
  logic        ins_valid;
  logic [19:0] ins_time;
  logic [9:0]  ins_conn;
  logic        ins_ack;
  logic        ins_swap;
  logic        s_valid;
  logic [19:0] s_time;
  logic [9:0]  s_conn;
  logic        heap_ready;
  logic        pf_valid;
  logic [9:0]  pf_conn;
  logic [10:0] pf_head;
  logic        look_done;
  logic [9:0]  look_conn;
  logic [10:0] look_head;
  logic        look_late;
  logic        look_block;
  logic        dep_hold;
  logic [19:0] now;
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [63:0] ack_data;
  logic [3:0]  credit_count;
  logic        credit_overflow;
  logic        overflow_clear;
  logic        credit_hold;

  shp_axi u_axi (
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .core_early_n  (core_early_n),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_data      (ack_data)
  );

  shp_enq u_enq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .enq_valid  (enq_valid),
    .enq_conn   (enq_conn),
    .enq_ptr    (enq_ptr),
    .enq_ready  (enq_ready),
    .take       (enq_take),
    .pending    (enq_pending),
    .conn       (enq_hold_conn),
    .ptr        (enq_hold_ptr)
  );

  shp_dep u_dep (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .dep_credit      (dep_credit),
    .s_valid         (s_valid),
    .s_time          (s_time),
    .s_conn          (s_conn),
    .now             (now),
    .pf_valid        (pf_valid),
    .pf_conn         (pf_conn),
    .pf_head         (pf_head),
    .look_done       (look_done),
    .look_late       (look_late),
    .look_conn       (look_conn),
    .look_head       (look_head),
    .dep_inflight    (dep_inflight),
    .dep_hold        (dep_hold),
    .overflow_clear  (overflow_clear),
    .credit_hold     (credit_hold),
    .decide          (decide),
    .dep_valid       (dep_valid),
    .dep_conn        (dep_conn),
    .dep_ptr         (dep_ptr),
    .dep_credit_ready (dep_credit_ready),
    .credit_count    (credit_count),
    .credit_overflow (credit_overflow)
  );

  // Memories of the sequencer
  logic [1:0]       sta_enable;
  logic             sta_write;
  logic [8:0]       sta_addr;
  logic [63:0]      sta_wdata;
  logic [1:0][63:0] sta_rdata;
  logic [1:0]       dsc_enable;
  logic             dsc_write;
  logic [8:0]       dsc_addr;
  logic [63:0]      dsc_wdata;
  logic [63:0]      dsc_wmask;
  logic [1:0][63:0] dsc_rdata;
  logic [3:0]       lnk_enable;
  logic             lnk_write;
  logic [8:0]       lnk_addr;
  logic [15:0]      lnk_wdata;
  logic [3:0][15:0] lnk_rdata;

  shp_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enq_pending     (enq_pending),
    .enq_conn        (enq_hold_conn),
    .enq_ptr         (enq_hold_ptr),
    .enq_take        (enq_take),
    .decide          (decide),
    .dep_valid       (dep_valid),
    .dep_conn        (dep_conn),
    .dep_ptr         (dep_ptr),
    .dep_inflight    (dep_inflight),
    .upd_valid       (upd_valid),
    .upd_keep        (upd_keep),
    .upd_time        (upd_time),
    .upd_conn        (upd_conn),
    .upd_ack         (upd_ack),
    .ins_valid       (ins_valid),
    .ins_time        (ins_time),
    .ins_conn        (ins_conn),
    .ins_ack         (ins_ack),
    .ins_swap        (ins_swap),
    .s_valid         (s_valid),
    .s_conn          (s_conn),
    .s_time          (s_time),
    .heap_ready      (heap_ready),
    .pf_valid        (pf_valid),
    .pf_conn         (pf_conn),
    .pf_head         (pf_head),
    .look_done       (look_done),
    .look_late       (look_late),
    .look_block      (look_block),
    .dep_hold        (dep_hold),
    .look_conn       (look_conn),
    .look_head       (look_head),
    .now             (now),
    .core_ready      (core_ready),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_data        (ack_data),
    .credit_count    (credit_count),
    .credit_overflow (credit_overflow),
    .overflow_clear  (overflow_clear),
    .credit_hold     (credit_hold),
    .sta_enable      (sta_enable),
    .sta_write       (sta_write),
    .sta_addr        (sta_addr),
    .sta_wdata       (sta_wdata),
    .sta_rdata       (sta_rdata),
    .dsc_enable      (dsc_enable),
    .dsc_write       (dsc_write),
    .dsc_addr        (dsc_addr),
    .dsc_wdata       (dsc_wdata),
    .dsc_wmask       (dsc_wmask),
    .dsc_rdata       (dsc_rdata),
    .lnk_enable      (lnk_enable),
    .lnk_write       (lnk_write),
    .lnk_addr        (lnk_addr),
    .lnk_wdata       (lnk_wdata),
    .lnk_rdata       (lnk_rdata)
  );

  shp_sram_512x64 u_sta0 (
    .clk    (clk),
    .enable (sta_enable[0]),
    .write  (sta_write),
    .addr   (sta_addr),
    .wdata  (sta_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (sta_rdata[0])
  );

  shp_sram_512x64 u_sta1 (
    .clk    (clk),
    .enable (sta_enable[1]),
    .write  (sta_write),
    .addr   (sta_addr),
    .wdata  (sta_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (sta_rdata[1])
  );

  shp_sram_512x64 u_dsc0 (
    .clk    (clk),
    .enable (dsc_enable[0]),
    .write  (dsc_write),
    .addr   (dsc_addr),
    .wdata  (dsc_wdata),
    .wmask  (dsc_wmask),
    .rdata  (dsc_rdata[0])
  );

  shp_sram_512x64 u_dsc1 (
    .clk    (clk),
    .enable (dsc_enable[1]),
    .write  (dsc_write),
    .addr   (dsc_addr),
    .wdata  (dsc_wdata),
    .wmask  (dsc_wmask),
    .rdata  (dsc_rdata[1])
  );

  shp_sram_512x16 u_lnk0 (
    .clk    (clk),
    .enable (lnk_enable[0]),
    .write  (lnk_write),
    .addr   (lnk_addr),
    .wdata  (lnk_wdata),
    .wmask  ({16{1'b1}}),
    .rdata  (lnk_rdata[0])
  );

  shp_sram_512x16 u_lnk1 (
    .clk    (clk),
    .enable (lnk_enable[1]),
    .write  (lnk_write),
    .addr   (lnk_addr),
    .wdata  (lnk_wdata),
    .wmask  ({16{1'b1}}),
    .rdata  (lnk_rdata[1])
  );

  shp_sram_512x16 u_lnk2 (
    .clk    (clk),
    .enable (lnk_enable[2]),
    .write  (lnk_write),
    .addr   (lnk_addr),
    .wdata  (lnk_wdata),
    .wmask  ({16{1'b1}}),
    .rdata  (lnk_rdata[2])
  );

  shp_sram_512x16 u_lnk3 (
    .clk    (clk),
    .enable (lnk_enable[3]),
    .write  (lnk_write),
    .addr   (lnk_addr),
    .wdata  (lnk_wdata),
    .wmask  ({16{1'b1}}),
    .rdata  (lnk_rdata[3])
  );

  // Heap and its memories
  logic [4:0]       hp_enable;
  logic [4:0]       hp_write;
  logic [4:0][7:0]  hp_addr;
  logic [4:0][63:0] hp_wdata;
  logic [4:0][63:0] hp_wmask;
  logic [4:0][63:0] hp_rdata;

  // Inserts wait from the departure decision until S is rewritten, and while a look-ahead may
  // put S back into the heap
  logic dep_busy;

  assign dep_busy = decide || dep_valid || dep_inflight || look_block;

  shp_heap #(
    .FLOP_LEVELS (FLOP_LEVELS)
  ) u_heap (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid),
    .upd_keep   (upd_keep),
    .upd_time   (upd_time),
    .upd_conn   (upd_conn),
    .upd_ack    (upd_ack),
    .ins_valid  (ins_valid),
    .ins_time   (ins_time),
    .ins_conn   (ins_conn),
    .ins_ack    (ins_ack),
    .ins_swap   (ins_swap),
    .dep_busy   (dep_busy),
    .s_valid    (s_valid),
    .s_time     (s_time),
    .s_conn     (s_conn),
    .ready      (heap_ready),
    .mem_enable (hp_enable),
    .mem_write  (hp_write),
    .mem_addr   (hp_addr),
    .mem_wdata  (hp_wdata),
    .mem_wmask  (hp_wmask),
    .mem_rdata  (hp_rdata)
  );

  generate
    if (FLOP_LEVELS < 6) begin : level5
      shp_sram_64x64 u_hp5 (
        .clk    (clk),
        .enable (hp_enable[0]),
        .write  (hp_write[0]),
        .addr   (hp_addr[0][5:0]),
        .wdata  (hp_wdata[0]),
        .wmask  (hp_wmask[0]),
        .rdata  (hp_rdata[0])
      );
    end else begin : no_level5
      assign hp_rdata[0] = '0;
    end
  endgenerate

  shp_sram_64x64 u_hp6 (
    .clk    (clk),
    .enable (hp_enable[1]),
    .write  (hp_write[1]),
    .addr   (hp_addr[1][5:0]),
    .wdata  (hp_wdata[1]),
    .wmask  (hp_wmask[1]),
    .rdata  (hp_rdata[1])
  );

  shp_sram_64x64 u_hp7 (
    .clk    (clk),
    .enable (hp_enable[2]),
    .write  (hp_write[2]),
    .addr   (hp_addr[2][5:0]),
    .wdata  (hp_wdata[2]),
    .wmask  (hp_wmask[2]),
    .rdata  (hp_rdata[2])
  );

  shp_sram_256x64 u_hp8 (
    .clk    (clk),
    .enable (hp_enable[3]),
    .write  (hp_write[3]),
    .addr   (hp_addr[3]),
    .wdata  (hp_wdata[3]),
    .wmask  (hp_wmask[3]),
    .rdata  (hp_rdata[3])
  );

  shp_sram_256x64 u_hp9 (
    .clk    (clk),
    .enable (hp_enable[4]),
    .write  (hp_write[4]),
    .addr   (hp_addr[4]),
    .wdata  (hp_wdata[4]),
    .wmask  (hp_wmask[4]),
    .rdata  (hp_rdata[4])
  );

endmodule
