// Huashan-SHP ATM cell shaper

// Heap levels held in flops: 6 in the block, 5 in the derivative with a thirteenth SRAM
`ifndef SHP_FLOP_LEVELS
`define SHP_FLOP_LEVELS 6
`endif

module shaper #(
  parameter int FLOP_LEVELS = `SHP_FLOP_LEVELS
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

  shp_reset_sync #(
    .KEEP_BYPASS (FLOP_LEVELS < 6)
  ) u_rst_core (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_early_n),
    .rst_out_n   (core_rst_n)
  );

  shp_reset_sync #(
    .KEEP_BYPASS (FLOP_LEVELS < 6)
  ) u_rst_axi (
    .clk         (axi_aclk),
    .rst_in_n    (axi_aresetn),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (axi_rst_n)
  );

  // Interconnect
  logic        core_ready;
  logic        core_ready_next;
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
  logic        unit_rst_n;
  logic        seq_ack;
  logic [63:0] seq_ack_data;
  logic        test_ack;
  logic [63:0] test_ack_data;
  logic        test_hold;
  logic        test_start;
  logic        test_finish;
  logic        test_write;
  logic [11:0] test_wdata;
  logic [1:0]  test_wstrb;
  logic [1:0]  test_index;
  logic [31:0] test_word;

  // The memory test holds the core units in reset while it runs, and answers the AXI target itself
  assign unit_rst_n = core_rst_n && !test_hold;
  assign ack = test_hold ? test_ack : seq_ack;
  assign ack_data = test_hold ? test_ack_data : seq_ack_data;

  shp_axi u_axi (
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .core_early_n  (core_early_n),
    .core_ready    (core_ready || test_hold),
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
    .rst_n      (unit_rst_n),
    .core_ready_next (core_ready_next),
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
    .rst_n           (unit_rst_n),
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
    .rst_n           (unit_rst_n),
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
    .core_ready_next (core_ready_next),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (seq_ack),
    .ack_data        (seq_ack_data),
    .credit_count    (credit_count),
    .credit_overflow (credit_overflow),
    .overflow_clear  (overflow_clear),
    .credit_hold     (credit_hold),
    .test_write      (test_write),
    .test_wdata      (test_wdata),
    .test_wstrb      (test_wstrb),
    .test_index      (test_index),
    .test_word       (test_word),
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

  // Only five and six flop levels fit the heap's memory ports
  levels_supported : assert property (@(posedge clk) FLOP_LEVELS == 5 || FLOP_LEVELS == 6);

  // Memory test: one sequencer for each row of SRAMs, and the control
  localparam int TEST_SRAMS = (FLOP_LEVELS < 6) ? 13 : 12;

  logic [TEST_SRAMS-1:0]      test_fail;
  logic [TEST_SRAMS-1:0][8:0] test_fail_addr;
  logic [TEST_SRAMS-1:0][5:0] test_fail_bit;
  logic [TEST_SRAMS-1:0][2:0] test_fail_element;
  logic [TEST_SRAMS-1:0]      test_fail_background;
  logic [TEST_SRAMS-1:0]      test_fail_expected;
  logic [2:0]       test_row_busy;

  logic       test_sd_select;
  logic       test_sd_enable;
  logic       test_sd_write;
  logic [8:0] test_sd_addr;
  logic       test_sd_data_even;
  logic       test_sd_data_odd;
  logic       test_sd_mask_even;
  logic       test_sd_mask_odd;
  logic       test_sd_check_valid;
  logic       test_sd_check_even;
  logic       test_sd_check_odd;
  logic [8:0] test_sd_check_addr;
  logic [2:0] test_sd_check_element;
  logic       test_sd_check_background;
  logic       test_sd_late_even;
  logic       test_sd_late_odd;
  logic [8:0] test_sd_late_addr;
  logic [2:0] test_sd_late_element;
  logic       test_sd_late_background;

  shp_mbist_row #(
    .ADDR_BITS (9)
  ) u_mbist_sd (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (test_start),
    .finish           (test_finish),
    .busy             (test_row_busy[0]),
    .select           (test_sd_select),
    .op_enable        (test_sd_enable),
    .op_write         (test_sd_write),
    .op_addr          (test_sd_addr),
    .data_even        (test_sd_data_even),
    .data_odd         (test_sd_data_odd),
    .mask_even        (test_sd_mask_even),
    .mask_odd         (test_sd_mask_odd),
    .check_valid      (test_sd_check_valid),
    .check_even       (test_sd_check_even),
    .check_odd        (test_sd_check_odd),
    .check_addr       (test_sd_check_addr),
    .check_element    (test_sd_check_element),
    .check_background (test_sd_check_background),
    .late_even        (test_sd_late_even),
    .late_odd         (test_sd_late_odd),
    .late_addr        (test_sd_late_addr),
    .late_element     (test_sd_late_element),
    .late_background  (test_sd_late_background)
  );

  logic       test_lnk_select;
  logic       test_lnk_enable;
  logic       test_lnk_write;
  logic [8:0] test_lnk_addr;
  logic       test_lnk_data_even;
  logic       test_lnk_data_odd;
  logic       test_lnk_mask_even;
  logic       test_lnk_mask_odd;
  logic       test_lnk_check_valid;
  logic       test_lnk_check_even;
  logic       test_lnk_check_odd;
  logic [8:0] test_lnk_check_addr;
  logic [2:0] test_lnk_check_element;
  logic       test_lnk_check_background;
  logic       test_lnk_late_even;
  logic       test_lnk_late_odd;
  logic [8:0] test_lnk_late_addr;
  logic [2:0] test_lnk_late_element;
  logic       test_lnk_late_background;

  shp_mbist_row #(
    .ADDR_BITS (9)
  ) u_mbist_lnk (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (test_start),
    .finish           (test_finish),
    .busy             (test_row_busy[1]),
    .select           (test_lnk_select),
    .op_enable        (test_lnk_enable),
    .op_write         (test_lnk_write),
    .op_addr          (test_lnk_addr),
    .data_even        (test_lnk_data_even),
    .data_odd         (test_lnk_data_odd),
    .mask_even        (test_lnk_mask_even),
    .mask_odd         (test_lnk_mask_odd),
    .check_valid      (test_lnk_check_valid),
    .check_even       (test_lnk_check_even),
    .check_odd        (test_lnk_check_odd),
    .check_addr       (test_lnk_check_addr),
    .check_element    (test_lnk_check_element),
    .check_background (test_lnk_check_background),
    .late_even        (test_lnk_late_even),
    .late_odd         (test_lnk_late_odd),
    .late_addr        (test_lnk_late_addr),
    .late_element     (test_lnk_late_element),
    .late_background  (test_lnk_late_background)
  );

  logic       test_hp_select;
  logic       test_hp_enable;
  logic       test_hp_write;
  logic [8:0] test_hp_addr;
  logic       test_hp_data_even;
  logic       test_hp_data_odd;
  logic       test_hp_mask_even;
  logic       test_hp_mask_odd;
  logic       test_hp_check_valid;
  logic       test_hp_check_even;
  logic       test_hp_check_odd;
  logic [8:0] test_hp_check_addr;
  logic [2:0] test_hp_check_element;
  logic       test_hp_check_background;
  logic       test_hp_late_even;
  logic       test_hp_late_odd;
  logic [8:0] test_hp_late_addr;
  logic [2:0] test_hp_late_element;
  logic       test_hp_late_background;

  shp_mbist_row #(
    .ADDR_BITS (8)
  ) u_mbist_hp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (test_start),
    .finish           (test_finish),
    .busy             (test_row_busy[2]),
    .select           (test_hp_select),
    .op_enable        (test_hp_enable),
    .op_write         (test_hp_write),
    .op_addr          (test_hp_addr),
    .data_even        (test_hp_data_even),
    .data_odd         (test_hp_data_odd),
    .mask_even        (test_hp_mask_even),
    .mask_odd         (test_hp_mask_odd),
    .check_valid      (test_hp_check_valid),
    .check_even       (test_hp_check_even),
    .check_odd        (test_hp_check_odd),
    .check_addr       (test_hp_check_addr),
    .check_element    (test_hp_check_element),
    .check_background (test_hp_check_background),
    .late_even        (test_hp_late_even),
    .late_odd         (test_hp_late_odd),
    .late_addr        (test_hp_late_addr),
    .late_element     (test_hp_late_element),
    .late_background  (test_hp_late_background)
  );

  shp_mbist #(
    .SRAMS (TEST_SRAMS)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .control_write   (test_write),
    .control_wdata   (test_wdata),
    .control_wstrb   (test_wstrb),
    .read_index      (test_index),
    .read_word       (test_word),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .core_ack        (seq_ack),
    .ack             (test_ack),
    .ack_data        (test_ack_data),
    .hold            (test_hold),
    .start           (test_start),
    .finish          (test_finish),
    .row_busy        (test_row_busy),
    .fail            (test_fail),
    .fail_addr       (test_fail_addr),
    .fail_bit        (test_fail_bit),
    .fail_element    (test_fail_element),
    .fail_background (test_fail_background),
    .fail_expected   (test_fail_expected)
  );

  shp_sram_512x64 u_sta0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (sta_enable[0]),
    .write            (sta_write),
    .addr             (sta_addr),
    .wdata            (sta_wdata),
    .wmask            ({64{1'b1}}),
    .rdata            (sta_rdata[0]),
    .bist_select      (test_sd_select),
    .bist_enable      (test_sd_enable),
    .bist_write       (test_sd_write),
    .bist_addr        (test_sd_addr),
    .bist_data_even   (test_sd_data_even),
    .bist_data_odd    (test_sd_data_odd),
    .bist_mask_even   (test_sd_mask_even),
    .bist_mask_odd    (test_sd_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_sd_check_valid),
    .check_even       (test_sd_check_even),
    .check_odd        (test_sd_check_odd),
    .late_even        (test_sd_late_even),
    .late_odd         (test_sd_late_odd),
    .late_addr        (test_sd_late_addr),
    .late_element     (test_sd_late_element),
    .late_background  (test_sd_late_background),
    .fail             (test_fail[0]),
    .fail_addr        (test_fail_addr[0]),
    .fail_bit         (test_fail_bit[0]),
    .fail_element     (test_fail_element[0]),
    .fail_background  (test_fail_background[0]),
    .fail_expected    (test_fail_expected[0])
  );

  shp_sram_512x64 u_sta1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (sta_enable[1]),
    .write            (sta_write),
    .addr             (sta_addr),
    .wdata            (sta_wdata),
    .wmask            ({64{1'b1}}),
    .rdata            (sta_rdata[1]),
    .bist_select      (test_sd_select),
    .bist_enable      (test_sd_enable),
    .bist_write       (test_sd_write),
    .bist_addr        (test_sd_addr),
    .bist_data_even   (test_sd_data_even),
    .bist_data_odd    (test_sd_data_odd),
    .bist_mask_even   (test_sd_mask_even),
    .bist_mask_odd    (test_sd_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_sd_check_valid),
    .check_even       (test_sd_check_even),
    .check_odd        (test_sd_check_odd),
    .late_even        (test_sd_late_even),
    .late_odd         (test_sd_late_odd),
    .late_addr        (test_sd_late_addr),
    .late_element     (test_sd_late_element),
    .late_background  (test_sd_late_background),
    .fail             (test_fail[1]),
    .fail_addr        (test_fail_addr[1]),
    .fail_bit         (test_fail_bit[1]),
    .fail_element     (test_fail_element[1]),
    .fail_background  (test_fail_background[1]),
    .fail_expected    (test_fail_expected[1])
  );

  shp_sram_512x64 u_dsc0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (dsc_enable[0]),
    .write            (dsc_write),
    .addr             (dsc_addr),
    .wdata            (dsc_wdata),
    .wmask            (dsc_wmask),
    .rdata            (dsc_rdata[0]),
    .bist_select      (test_sd_select),
    .bist_enable      (test_sd_enable),
    .bist_write       (test_sd_write),
    .bist_addr        (test_sd_addr),
    .bist_data_even   (test_sd_data_even),
    .bist_data_odd    (test_sd_data_odd),
    .bist_mask_even   (test_sd_mask_even),
    .bist_mask_odd    (test_sd_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_sd_check_valid),
    .check_even       (test_sd_check_even),
    .check_odd        (test_sd_check_odd),
    .late_even        (test_sd_late_even),
    .late_odd         (test_sd_late_odd),
    .late_addr        (test_sd_late_addr),
    .late_element     (test_sd_late_element),
    .late_background  (test_sd_late_background),
    .fail             (test_fail[2]),
    .fail_addr        (test_fail_addr[2]),
    .fail_bit         (test_fail_bit[2]),
    .fail_element     (test_fail_element[2]),
    .fail_background  (test_fail_background[2]),
    .fail_expected    (test_fail_expected[2])
  );

  shp_sram_512x64 u_dsc1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (dsc_enable[1]),
    .write            (dsc_write),
    .addr             (dsc_addr),
    .wdata            (dsc_wdata),
    .wmask            (dsc_wmask),
    .rdata            (dsc_rdata[1]),
    .bist_select      (test_sd_select),
    .bist_enable      (test_sd_enable),
    .bist_write       (test_sd_write),
    .bist_addr        (test_sd_addr),
    .bist_data_even   (test_sd_data_even),
    .bist_data_odd    (test_sd_data_odd),
    .bist_mask_even   (test_sd_mask_even),
    .bist_mask_odd    (test_sd_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_sd_check_valid),
    .check_even       (test_sd_check_even),
    .check_odd        (test_sd_check_odd),
    .late_even        (test_sd_late_even),
    .late_odd         (test_sd_late_odd),
    .late_addr        (test_sd_late_addr),
    .late_element     (test_sd_late_element),
    .late_background  (test_sd_late_background),
    .fail             (test_fail[3]),
    .fail_addr        (test_fail_addr[3]),
    .fail_bit         (test_fail_bit[3]),
    .fail_element     (test_fail_element[3]),
    .fail_background  (test_fail_background[3]),
    .fail_expected    (test_fail_expected[3])
  );

  shp_sram_512x16 u_lnk0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (lnk_enable[0]),
    .write            (lnk_write),
    .addr             (lnk_addr),
    .wdata            (lnk_wdata),
    .wmask            ({16{1'b1}}),
    .rdata            (lnk_rdata[0]),
    .bist_select      (test_lnk_select),
    .bist_enable      (test_lnk_enable),
    .bist_write       (test_lnk_write),
    .bist_addr        (test_lnk_addr),
    .bist_data_even   (test_lnk_data_even),
    .bist_data_odd    (test_lnk_data_odd),
    .bist_mask_even   (test_lnk_mask_even),
    .bist_mask_odd    (test_lnk_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_lnk_check_valid),
    .check_even       (test_lnk_check_even),
    .check_odd        (test_lnk_check_odd),
    .late_even        (test_lnk_late_even),
    .late_odd         (test_lnk_late_odd),
    .late_addr        (test_lnk_late_addr),
    .late_element     (test_lnk_late_element),
    .late_background  (test_lnk_late_background),
    .fail             (test_fail[4]),
    .fail_addr        (test_fail_addr[4]),
    .fail_bit         (test_fail_bit[4]),
    .fail_element     (test_fail_element[4]),
    .fail_background  (test_fail_background[4]),
    .fail_expected    (test_fail_expected[4])
  );

  shp_sram_512x16 u_lnk1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (lnk_enable[1]),
    .write            (lnk_write),
    .addr             (lnk_addr),
    .wdata            (lnk_wdata),
    .wmask            ({16{1'b1}}),
    .rdata            (lnk_rdata[1]),
    .bist_select      (test_lnk_select),
    .bist_enable      (test_lnk_enable),
    .bist_write       (test_lnk_write),
    .bist_addr        (test_lnk_addr),
    .bist_data_even   (test_lnk_data_even),
    .bist_data_odd    (test_lnk_data_odd),
    .bist_mask_even   (test_lnk_mask_even),
    .bist_mask_odd    (test_lnk_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_lnk_check_valid),
    .check_even       (test_lnk_check_even),
    .check_odd        (test_lnk_check_odd),
    .late_even        (test_lnk_late_even),
    .late_odd         (test_lnk_late_odd),
    .late_addr        (test_lnk_late_addr),
    .late_element     (test_lnk_late_element),
    .late_background  (test_lnk_late_background),
    .fail             (test_fail[5]),
    .fail_addr        (test_fail_addr[5]),
    .fail_bit         (test_fail_bit[5]),
    .fail_element     (test_fail_element[5]),
    .fail_background  (test_fail_background[5]),
    .fail_expected    (test_fail_expected[5])
  );

  shp_sram_512x16 u_lnk2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (lnk_enable[2]),
    .write            (lnk_write),
    .addr             (lnk_addr),
    .wdata            (lnk_wdata),
    .wmask            ({16{1'b1}}),
    .rdata            (lnk_rdata[2]),
    .bist_select      (test_lnk_select),
    .bist_enable      (test_lnk_enable),
    .bist_write       (test_lnk_write),
    .bist_addr        (test_lnk_addr),
    .bist_data_even   (test_lnk_data_even),
    .bist_data_odd    (test_lnk_data_odd),
    .bist_mask_even   (test_lnk_mask_even),
    .bist_mask_odd    (test_lnk_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_lnk_check_valid),
    .check_even       (test_lnk_check_even),
    .check_odd        (test_lnk_check_odd),
    .late_even        (test_lnk_late_even),
    .late_odd         (test_lnk_late_odd),
    .late_addr        (test_lnk_late_addr),
    .late_element     (test_lnk_late_element),
    .late_background  (test_lnk_late_background),
    .fail             (test_fail[6]),
    .fail_addr        (test_fail_addr[6]),
    .fail_bit         (test_fail_bit[6]),
    .fail_element     (test_fail_element[6]),
    .fail_background  (test_fail_background[6]),
    .fail_expected    (test_fail_expected[6])
  );

  shp_sram_512x16 u_lnk3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (lnk_enable[3]),
    .write            (lnk_write),
    .addr             (lnk_addr),
    .wdata            (lnk_wdata),
    .wmask            ({16{1'b1}}),
    .rdata            (lnk_rdata[3]),
    .bist_select      (test_lnk_select),
    .bist_enable      (test_lnk_enable),
    .bist_write       (test_lnk_write),
    .bist_addr        (test_lnk_addr),
    .bist_data_even   (test_lnk_data_even),
    .bist_data_odd    (test_lnk_data_odd),
    .bist_mask_even   (test_lnk_mask_even),
    .bist_mask_odd    (test_lnk_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_lnk_check_valid),
    .check_even       (test_lnk_check_even),
    .check_odd        (test_lnk_check_odd),
    .late_even        (test_lnk_late_even),
    .late_odd         (test_lnk_late_odd),
    .late_addr        (test_lnk_late_addr),
    .late_element     (test_lnk_late_element),
    .late_background  (test_lnk_late_background),
    .fail             (test_fail[7]),
    .fail_addr        (test_fail_addr[7]),
    .fail_bit         (test_fail_bit[7]),
    .fail_element     (test_fail_element[7]),
    .fail_background  (test_fail_background[7]),
    .fail_expected    (test_fail_expected[7])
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
    .rst_n      (unit_rst_n),
    .scan_en    (scan_en),
    .test_select (test_hp_select),
    .test_addr0  (test_hp_addr[0]),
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
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (hp_enable[0]),
        .write            (hp_write[0]),
        .addr             (hp_addr[0][5:0]),
        .wdata            (hp_wdata[0]),
        .wmask            (hp_wmask[0]),
        .rdata            (hp_rdata[0]),
        .bist_select      (test_hp_select),
        .bist_enable      (test_hp_enable),
        .bist_write       (test_hp_write),
        .bist_addr        (test_hp_addr),
        .bist_data_even   (test_hp_data_even),
        .bist_data_odd    (test_hp_data_odd),
        .bist_mask_even   (test_hp_mask_even),
        .bist_mask_odd    (test_hp_mask_odd),
        .bist_clear       (test_start),
        .check_valid      (test_hp_check_valid),
        .check_even       (test_hp_check_even),
        .check_odd        (test_hp_check_odd),
        .check_addr       (test_hp_check_addr),
        .late_even        (test_hp_late_even),
        .late_odd         (test_hp_late_odd),
        .late_addr        (test_hp_late_addr),
        .late_element     (test_hp_late_element),
        .late_background  (test_hp_late_background),
        .fail             (test_fail[TEST_SRAMS-1]),
        .fail_addr        (test_fail_addr[TEST_SRAMS-1]),
        .fail_bit         (test_fail_bit[TEST_SRAMS-1]),
        .fail_element     (test_fail_element[TEST_SRAMS-1]),
        .fail_background  (test_fail_background[TEST_SRAMS-1]),
        .fail_expected    (test_fail_expected[TEST_SRAMS-1])
      );
    end else begin : no_level5
      assign hp_rdata[0] = '0;
    end
  endgenerate

  // In the derivative the loop reaches u_hp6 too
  shp_sram_64x64 #(
    .LOOP_BIT (FLOP_LEVELS < 6)
  ) u_hp6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (hp_enable[1]),
    .write            (hp_write[1]),
    .addr             (hp_addr[1][5:0]),
    .wdata            (hp_wdata[1]),
    .wmask            (hp_wmask[1]),
    .rdata            (hp_rdata[1]),
    .bist_select      (test_hp_select),
    .bist_enable      (test_hp_enable),
    .bist_write       (test_hp_write),
    .bist_addr        (test_hp_addr),
    .bist_data_even   (test_hp_data_even),
    .bist_data_odd    (test_hp_data_odd),
    .bist_mask_even   (test_hp_mask_even),
    .bist_mask_odd    (test_hp_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_hp_check_valid),
    .check_even       (test_hp_check_even),
    .check_odd        (test_hp_check_odd),
    .check_addr       (test_hp_check_addr),
    .late_even        (test_hp_late_even),
    .late_odd         (test_hp_late_odd),
    .late_addr        (test_hp_late_addr),
    .late_element     (test_hp_late_element),
    .late_background  (test_hp_late_background),
    .fail             (test_fail[8]),
    .fail_addr        (test_fail_addr[8]),
    .fail_bit         (test_fail_bit[8]),
    .fail_element     (test_fail_element[8]),
    .fail_background  (test_fail_background[8]),
    .fail_expected    (test_fail_expected[8])
  );

  shp_sram_64x64 #(
    .LOOP_BIT (1'b1)
  ) u_hp7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (hp_enable[2]),
    .write            (hp_write[2]),
    .addr             (hp_addr[2][5:0]),
    .wdata            (hp_wdata[2]),
    .wmask            (hp_wmask[2]),
    .rdata            (hp_rdata[2]),
    .bist_select      (test_hp_select),
    .bist_enable      (test_hp_enable),
    .bist_write       (test_hp_write),
    .bist_addr        (test_hp_addr),
    .bist_data_even   (test_hp_data_even),
    .bist_data_odd    (test_hp_data_odd),
    .bist_mask_even   (test_hp_mask_even),
    .bist_mask_odd    (test_hp_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_hp_check_valid),
    .check_even       (test_hp_check_even),
    .check_odd        (test_hp_check_odd),
    .check_addr       (test_hp_check_addr),
    .late_even        (test_hp_late_even),
    .late_odd         (test_hp_late_odd),
    .late_addr        (test_hp_late_addr),
    .late_element     (test_hp_late_element),
    .late_background  (test_hp_late_background),
    .fail             (test_fail[9]),
    .fail_addr        (test_fail_addr[9]),
    .fail_bit         (test_fail_bit[9]),
    .fail_element     (test_fail_element[9]),
    .fail_background  (test_fail_background[9]),
    .fail_expected    (test_fail_expected[9])
  );

  shp_sram_256x64 #(
    .LOOP_BIT (1'b1)
  ) u_hp8 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (hp_enable[3]),
    .write            (hp_write[3]),
    .addr             (hp_addr[3]),
    .wdata            (hp_wdata[3]),
    .wmask            (hp_wmask[3]),
    .rdata            (hp_rdata[3]),
    .bist_select      (test_hp_select),
    .bist_enable      (test_hp_enable),
    .bist_write       (test_hp_write),
    .bist_addr        (test_hp_addr),
    .bist_data_even   (test_hp_data_even),
    .bist_data_odd    (test_hp_data_odd),
    .bist_mask_even   (test_hp_mask_even),
    .bist_mask_odd    (test_hp_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_hp_check_valid),
    .check_even       (test_hp_check_even),
    .check_odd        (test_hp_check_odd),
    .late_even        (test_hp_late_even),
    .late_odd         (test_hp_late_odd),
    .late_addr        (test_hp_late_addr),
    .late_element     (test_hp_late_element),
    .late_background  (test_hp_late_background),
    .fail             (test_fail[10]),
    .fail_addr        (test_fail_addr[10]),
    .fail_bit         (test_fail_bit[10]),
    .fail_element     (test_fail_element[10]),
    .fail_background  (test_fail_background[10]),
    .fail_expected    (test_fail_expected[10])
  );

  shp_sram_256x64 #(
    .LOOP_BIT (1'b1)
  ) u_hp9 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (hp_enable[4]),
    .write            (hp_write[4]),
    .addr             (hp_addr[4]),
    .wdata            (hp_wdata[4]),
    .wmask            (hp_wmask[4]),
    .rdata            (hp_rdata[4]),
    .bist_select      (test_hp_select),
    .bist_enable      (test_hp_enable),
    .bist_write       (test_hp_write),
    .bist_addr        (test_hp_addr),
    .bist_data_even   (test_hp_data_even),
    .bist_data_odd    (test_hp_data_odd),
    .bist_mask_even   (test_hp_mask_even),
    .bist_mask_odd    (test_hp_mask_odd),
    .bist_clear       (test_start),
    .check_valid      (test_hp_check_valid),
    .check_even       (test_hp_check_even),
    .check_odd        (test_hp_check_odd),
    .late_even        (test_hp_late_even),
    .late_odd         (test_hp_late_odd),
    .late_addr        (test_hp_late_addr),
    .late_element     (test_hp_late_element),
    .late_background  (test_hp_late_background),
    .fail             (test_fail[11]),
    .fail_addr        (test_fail_addr[11]),
    .fail_bit         (test_fail_bit[11]),
    .fail_element     (test_fail_element[11]),
    .fail_background  (test_fail_background[11]),
    .fail_expected    (test_fail_expected[11])
  );

endmodule
