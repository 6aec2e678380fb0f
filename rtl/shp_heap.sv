// Ten-level pipelined heap of eligible times with the staged minimum S above its root.
// S always holds the smallest entry. A departure update either keeps its connection in S or
// moves the root up into S and replaces or deletes at the root; an insert that beats S swaps
// with it. Each operation then walks down one level a cycle, operations starting at least
// four cycles apart so that no heap SRAM is read and written in one cycle.
module shp_heap #(
  parameter int FLOP_LEVELS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_select,
  input  logic              test_addr0,

  input  logic              upd_valid,
  input  logic              upd_keep,
  input  logic [19:0]       upd_time,
  input  logic [9:0]        upd_conn,
  output logic              upd_ack,

  input  logic              ins_valid,
  input  logic [19:0]       ins_time,
  input  logic [9:0]        ins_conn,
  output logic              ins_ack,
  output logic              ins_swap,
  input  logic              dep_busy,

  output logic              s_valid,
  output logic [19:0]       s_time,
  output logic [9:0]        s_conn,
  output logic              ready,

  output logic [4:0]        mem_enable,
  output logic [4:0]        mem_write,
  output logic [4:0][7:0]   mem_addr,
  output logic [4:0][63:0]  mem_wdata,
  output logic [4:0][63:0]  mem_wmask,
  input  logic [4:0][63:0]  mem_rdata
);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_REPLACE = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  // SRAM initialization: status of levels 8 and 9 to empty
  logic [8:0] init_count;
  logic init_active;
  logic init_write;

  assign init_active = !init_count[8];
  assign ready = !init_active && !init_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_write <= 1'b0;
    end else begin
      init_write <= init_active;
      if (init_active) begin
        init_count <= init_count + 1'b1;
      end
    end
  end

  // Pipeline tokens, one per step
  logic [9:0]        tok_active;
  logic [1:0]        tok_op [10];
  logic [19:0]       tok_x_time [10];
  logic [9:0]        tok_x_conn [10];
  logic [8:0]        tok_p [10];
  logic [19:0]       tok_p_time [10];
  logic [9:0]        tok_p_conn [10];
  logic [9:0]        tok_p_free [10];
  logic [19:0]       tok_l_time [10];
  logic [9:0]        tok_l_conn [10];
  logic [9:0]        tok_l_free [10];
  logic [19:0]       tok_r_time [10];
  logic [9:0]        tok_r_conn [10];
  logic [9:0]        tok_r_free [10];
  logic [19:0]       tok_sib_time [10];
  logic              tok_sib_valid [10];

  // Step outputs
  logic [9:0]        step_next;
  logic [9:0]        step_right;
  logic [19:0]       step_w_time [10];
  logic [9:0]        step_w_conn [10];
  logic [9:0]        step_take;
  logic [19:0]       step_child_time [10];
  logic [9:0]        step_child_conn [10];
  logic [19:0]       step_other_time [10];
  logic [9:0]        step_other_conn [10];
  logic [9:0]        step_w_free [10];
  logic [19:0]       step_nx_time [10];
  logic [9:0]        step_nx_conn [10];
  logic [19:0]       step_np_time [10];
  logic [9:0]        step_np_conn [10];
  logic [9:0]        step_np_free [10];

  // Root
  logic [19:0] root_time;
  logic [9:0]  root_conn;
  logic [9:0]  root_free;
  logic        root_valid;

  assign root_valid = (root_free != 10'h3ff);

  // Start arbitration
  logic [1:0]  cooldown;
  logic        can_start;
  logic        take_upd;
  logic        take_ins;
  logic        start;
  logic [1:0]  start_op;
  logic [19:0] start_time;
  logic [9:0]  start_conn;
  logic        upd_root_first;
  logic        ins_before_s;

  logic root_before_upd;

  shp_time_compare u_root_upd (
    .a       (root_time),
    .b       (upd_time),
    .a_first (root_before_upd)
  );

  shp_time_compare u_ins_s (
    .a       (ins_time),
    .b       (s_time),
    .a_first (ins_before_s)
  );

  assign upd_root_first = root_valid && root_before_upd;

  assign can_start = ready && (cooldown == 2'd0);
  assign take_upd = upd_valid && can_start;
  assign take_ins = ins_valid && !upd_valid && !dep_busy && can_start;
  assign upd_ack = take_upd;
  assign ins_ack = take_ins;
  assign ins_swap = take_ins && (!s_valid || ins_before_s);

  always_comb begin
    start = 1'b0;
    start_op = OP_INSERT;
    start_time = ins_time;
    start_conn = ins_conn;
    if (take_upd) begin
      start_time = upd_time;
      start_conn = upd_conn;
      if (upd_keep) begin
        start = upd_root_first;
        start_op = OP_REPLACE;
      end else begin
        start = root_valid;
        start_op = OP_DELETE;
      end
    end else if (take_ins) begin
      start = s_valid;
      if (ins_before_s) begin
        start_time = s_time;
        start_conn = s_conn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= '0;
    end else if (start) begin
      cooldown <= 2'd3;
    end else if (cooldown != 2'd0) begin
      cooldown <= cooldown - 1'b1;
    end
  end

  // Staged minimum; its time and connection count only while s_valid is high
  logic upd_keeps_s;
  logic ins_takes_s;

  assign upd_keeps_s = upd_keep && !upd_root_first;
  assign ins_takes_s = take_ins && (!s_valid || ins_before_s);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (take_upd) begin
      s_valid <= upd_keeps_s || root_valid;
    end else if (ins_takes_s) begin
      s_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_upd) begin
      s_time <= upd_keeps_s ? upd_time : root_time;
      s_conn <= upd_keeps_s ? upd_conn : root_conn;
    end else if (ins_takes_s) begin
      s_time <= ins_time;
      s_conn <= ins_conn;
    end
  end

  // Step 0 token. Its data is clocked while a request waits, an enable from registers alone, and
  // is read only with tok_active.
  logic start_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_active[0] <= 1'b0;
    end else begin
      tok_active[0] <= start;
    end
  end

  shp_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (upd_valid || ins_valid),
    .scan_en (scan_en),
    .gclk    (start_gclk)
  );

  // Per-step registers behind the token arrays, so that no array is written from two clocks
  logic [1:0]  start_op_q;
  logic [19:0] start_time_q;
  logic [9:0]  start_conn_q;

  always_ff @(posedge start_gclk) begin
    start_op_q <= start_op;
    start_time_q <= start_time;
    start_conn_q <= start_conn;
  end

  assign tok_op[0] = start_op_q;
  assign tok_x_time[0] = start_time_q;
  assign tok_x_conn[0] = start_conn_q;

  assign tok_p[0] = '0;
  assign tok_p_time[0] = root_time;
  assign tok_p_conn[0] = root_conn;
  assign tok_p_free[0] = root_free;
  assign tok_l_time[0] = '0;
  assign tok_l_conn[0] = '0;
  assign tok_l_free[0] = '0;
  assign tok_r_time[0] = '0;
  assign tok_r_conn[0] = '0;
  assign tok_r_free[0] = '0;
  assign tok_sib_time[0] = '0;
  assign tok_sib_valid[0] = 1'b0;

  // SRAM-side registers of each memory level (index level - 5)
  logic [4:0]       wr_pending;
  logic [4:0][7:0]  wr_addr;
  logic [4:0]       wr_right;
  logic [4:0][31:0] wr_half;
  logic [4:0]       rd_enable;
  logic [4:0][7:0]  rd_addr;

  genvar k;
  generate
    for (k = 0; k < 10; k++) begin : step
      localparam int NW = 10 - k;
      localparam int CW = (k < 9) ? 9 - k : 1;

      logic [19:0]   left_time;
      logic [9:0]    left_conn;
      logic [CW-1:0] left_free;
      logic [19:0]   right_time;
      logic [9:0]    right_conn;
      logic [CW-1:0] right_free;
      logic          write;
      logic [NW-1:0] w_free;
      logic [CW-1:0] np_free;
      logic [8:0]    left_index;
      logic [8:0]    right_index;

      // Child indices at level k + 1
      if (k == 0) begin : root_children
        assign left_index = 9'd0;
        assign right_index = 9'd1;
      end else begin : inner_children
        assign left_index = {tok_p[k][7:0], 1'b0};
        assign right_index = {tok_p[k][7:0], 1'b1};
      end

      // Node storage of flop levels
      if (k < FLOP_LEVELS) begin : flops
        localparam int IW = (k > 0) ? k : 1;
        localparam bit DELAYED = (k == FLOP_LEVELS - 1);

        logic [19:0]   node_time [2**k];
        logic [9:0]    node_conn [2**k];
        logic [NW-1:0] node_free [2**k];
        logic          store;
        logic [IW-1:0] index;
        logic [19:0]   store_time;
        logic [9:0]    store_conn;
        logic [NW-1:0] store_free;

        // The last flop level takes its children from the first SRAM, so its node is written
        // one cycle after the step, from registers, like the SRAM levels
        if (DELAYED) begin : late_write
          logic gclk;
          logic        store_take;
          logic [19:0] store_child_time;
          logic [9:0]  store_child_conn;
          logic [19:0] store_other_time;
          logic [9:0]  store_other_conn;

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              store <= 1'b0;
            end else begin
              store <= tok_active[k];
            end
          end

          shp_clock_gate u_gate (
            .clk     (clk),
            .enable  (tok_active[k]),
            .scan_en (scan_en),
            .gclk    (gclk)
          );

          always_ff @(posedge gclk) begin
            index <= (k > 0) ? tok_p[k][IW-1:0] : '0;
            store_take <= step_take[k];
            store_child_time <= step_child_time[k];
            store_child_conn <= step_child_conn[k];
            store_other_time <= step_other_time[k];
            store_other_conn <= step_other_conn[k];
            store_free <= w_free;
          end

          assign store_time = store_take ? store_child_time : store_other_time;
          assign store_conn = store_take ? store_child_conn : store_other_conn;
        end else begin : direct_write
          assign store = tok_active[k];
          assign index = (k > 0) ? tok_p[k][IW-1:0] : '0;
          assign store_time = step_w_time[k];
          assign store_conn = step_w_conn[k];
          assign store_free = w_free;
        end

        // One gate a node, open in reset for the free count. The node's time and connection have no
        // reset: they count only while the free count says the node is in use.
        for (genvar n = 0; n < 2**k; n++) begin : node
          logic        gclk;
          logic [19:0] time_q;
          logic [9:0]  conn_q;
          logic [NW-1:0] free_q;

          shp_clock_gate u_gate (
            .clk     (clk),
            .enable  ((store && (index == IW'(n))) || !rst_n),
            .scan_en (scan_en),
            .gclk    (gclk)
          );

          always_ff @(posedge gclk) begin
            time_q <= store_time;
            conn_q <= store_conn;
          end

          always_ff @(posedge gclk) begin
            if (!rst_n) begin
              free_q <= {NW{1'b1}};
            end else begin
              free_q <= store_free;
            end
          end

          assign node_time[n] = time_q;
          assign node_conn[n] = conn_q;
          assign node_free[n] = free_q;
        end
      end

      // Free counts of memory levels 5 to 7
      if (k >= FLOP_LEVELS && k <= 7) begin : counts
        logic [NW-1:0] node_free [2**k];
        logic          gclk;

        // The gate opens in reset, since these registers are reset synchronously
        shp_clock_gate u_gate (
          .clk     (clk),
          .enable  (tok_active[k] || !rst_n),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
          if (!rst_n) begin
            for (int i = 0; i < 2**k; i++) begin
              node_free[i] <= {NW{1'b1}};
            end
          end else if (tok_active[k]) begin
            node_free[tok_p[k][k-1:0]] <= w_free;
          end
        end
      end

      // Children of the node at this step
      if (k == 9) begin : leaf
        assign left_time = '0;
        assign left_conn = '0;
        assign left_free = 1'b1;
        assign right_time = '0;
        assign right_conn = '0;
        assign right_free = 1'b1;
      end else if (k == 0) begin : from_root_children
        assign left_time = step[1].flops.node_time[0];
        assign left_conn = step[1].flops.node_conn[0];
        assign left_free = step[1].flops.node_free[0];
        assign right_time = step[1].flops.node_time[1];
        assign right_conn = step[1].flops.node_conn[1];
        assign right_free = step[1].flops.node_free[1];
      end else if (k + 1 < FLOP_LEVELS) begin : from_token
        assign left_time = tok_l_time[k];
        assign left_conn = tok_l_conn[k];
        assign left_free = tok_l_free[k][CW-1:0];
        assign right_time = tok_r_time[k];
        assign right_conn = tok_r_conn[k];
        assign right_free = tok_r_free[k][CW-1:0];
      end else begin : from_memory
        assign left_time = mem_rdata[k-4][31:12];
        assign left_conn = mem_rdata[k-4][11:2];
        assign right_time = mem_rdata[k-4][51:32];
        assign right_conn = mem_rdata[k-4][61:52];
        if (k + 1 <= 7) begin : counted
          assign left_free = step[k+1].counts.node_free[left_index[k:0]];
          assign right_free = step[k+1].counts.node_free[right_index[k:0]];
        end else if (k + 1 == 8) begin : status8
          assign left_free = mem_rdata[k-4][1:0];
          assign right_free = mem_rdata[k-4][63:62];
        end else begin : status9
          assign left_free = mem_rdata[k-4][0];
          assign right_free = mem_rdata[k-4][62];
        end
      end

      // Pair flag of the children, where they come from an SRAM
      logic hint_right;

      if (k + 1 >= FLOP_LEVELS && k < 9) begin : hinted
        assign hint_right = step[k+1].memory_write.pair_right[tok_p[k][k-1:0]];
      end else begin : unhinted
        assign hint_right = 1'b0;
      end

      shp_heap_level #(
        .LEVEL  (k),
        .HINTED (k + 1 >= FLOP_LEVELS && k < 9)
      ) u_level (
        .op_active   (tok_active[k]),
        .op_kind     (tok_op[k]),
        .x_time      (tok_x_time[k]),
        .x_conn      (tok_x_conn[k]),
        .p_time      (tok_p_time[k]),
        .p_conn      (tok_p_conn[k]),
        .p_free      (tok_p_free[k][NW-1:0]),
        .left_time   (left_time),
        .left_conn   (left_conn),
        .left_free   (left_free),
        .right_time  (right_time),
        .right_conn  (right_conn),
        .right_free  (right_free),
        .hint_right  (hint_right),
        .write       (write),
        .w_time      (step_w_time[k]),
        .w_conn      (step_w_conn[k]),
        .take_child  (step_take[k]),
        .child_time  (step_child_time[k]),
        .child_conn  (step_child_conn[k]),
        .other_time  (step_other_time[k]),
        .other_conn  (step_other_conn[k]),
        .w_free      (w_free),
        .go_right    (step_right[k]),
        .next_active (step_next[k]),
        .next_x_time (step_nx_time[k]),
        .next_x_conn (step_nx_conn[k]),
        .next_p_time (step_np_time[k]),
        .next_p_conn (step_np_conn[k]),
        .next_p_free (np_free)
      );

      assign step_w_free[k] = 10'(w_free);
      assign step_np_free[k] = 10'(np_free);

      // Grandchildren in flops are read one step ahead, so the next step compares registers
      // and its index mux stays off the compare path
      logic [19:0] next_l_time;
      logic [9:0]  next_l_conn;
      logic [9:0]  next_l_free;
      logic [19:0] next_r_time;
      logic [9:0]  next_r_conn;
      logic [9:0]  next_r_free;

      if (k + 2 < FLOP_LEVELS) begin : prefetch
        logic [8:0]  base;
        logic [19:0] grand_time [4];
        logic [9:0]  grand_conn [4];
        logic [9:0]  grand_free [4];

        assign base = {tok_p[k][6:0], 2'b00};

        for (genvar g = 0; g < 4; g++) begin : grandchild
          logic [8:0] index;

          assign index = base | 9'(g);
          assign grand_time[g] = step[k+2].flops.node_time[index[k+1:0]];
          assign grand_conn[g] = step[k+2].flops.node_conn[index[k+1:0]];
          assign grand_free[g] = 10'(step[k+2].flops.node_free[index[k+1:0]]);
        end

        assign next_l_time = step_right[k] ? grand_time[2] : grand_time[0];
        assign next_l_conn = step_right[k] ? grand_conn[2] : grand_conn[0];
        assign next_l_free = step_right[k] ? grand_free[2] : grand_free[0];
        assign next_r_time = step_right[k] ? grand_time[3] : grand_time[1];
        assign next_r_conn = step_right[k] ? grand_conn[3] : grand_conn[1];
        assign next_r_free = step_right[k] ? grand_free[3] : grand_free[1];
      end else begin : no_prefetch
        assign next_l_time = '0;
        assign next_l_conn = '0;
        assign next_l_free = '0;
        assign next_r_time = '0;
        assign next_r_conn = '0;
        assign next_r_free = '0;
      end

      // Token to the next step
      if (k < 9) begin : advance
        logic gclk;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            tok_active[k+1] <= 1'b0;
          end else begin
            tok_active[k+1] <= step_next[k];
          end
        end

        // The fields are clocked whenever this step holds an operation, a register enable that
        // keeps the compare of the SRAM data away from the gate; they are read only with tok_active
        shp_clock_gate u_gate (
          .clk     (clk),
          .enable  (tok_active[k]),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        logic [1:0]  op_q;
        logic [19:0] x_time_q;
        logic [9:0]  x_conn_q;
        logic [8:0]  p_q;
        logic [19:0] p_time_q;
        logic [9:0]  p_conn_q;
        logic [9:0]  p_free_q;
        logic [19:0] l_time_q;
        logic [9:0]  l_conn_q;
        logic [9:0]  l_free_q;
        logic [19:0] r_time_q;
        logic [9:0]  r_conn_q;
        logic [9:0]  r_free_q;
        logic [19:0] sib_time_q;
        logic        sib_valid_q;

        always_ff @(posedge gclk) begin
          op_q <= tok_op[k];
          x_time_q <= step_nx_time[k];
          x_conn_q <= step_nx_conn[k];
          p_q <= step_right[k] ? right_index : left_index;
          p_time_q <= step_np_time[k];
          p_conn_q <= step_np_conn[k];
          p_free_q <= step_np_free[k];
          l_time_q <= next_l_time;
          l_conn_q <= next_l_conn;
          l_free_q <= next_l_free;
          r_time_q <= next_r_time;
          r_conn_q <= next_r_conn;
          r_free_q <= next_r_free;
          sib_time_q <= step_right[k] ? left_time : right_time;
          sib_valid_q <= step_right[k] ? (left_free != {CW{1'b1}}) : (right_free != {CW{1'b1}});
        end

        assign tok_op[k+1] = op_q;
        assign tok_x_time[k+1] = x_time_q;
        assign tok_x_conn[k+1] = x_conn_q;
        assign tok_p[k+1] = p_q;
        assign tok_p_time[k+1] = p_time_q;
        assign tok_p_conn[k+1] = p_conn_q;
        assign tok_p_free[k+1] = p_free_q;
        assign tok_l_time[k+1] = l_time_q;
        assign tok_l_conn[k+1] = l_conn_q;
        assign tok_l_free[k+1] = l_free_q;
        assign tok_r_time[k+1] = r_time_q;
        assign tok_r_conn[k+1] = r_conn_q;
        assign tok_r_free[k+1] = r_free_q;
        assign tok_sib_time[k+1] = sib_time_q;
        assign tok_sib_valid[k+1] = sib_valid_q;
      end

      // Read of the memory two levels down, addressed by the chosen child. It is enabled whenever
      // the step holds an operation, so the enable does not wait for the compare; a read that the
      // operation doesn't go on to use is ignored, and operations four cycles apart never meet a write.
      if (k + 2 >= FLOP_LEVELS && k + 2 <= 9) begin : memory_read
        assign rd_enable[k-3] = tok_active[k];
        assign rd_addr[k-3] = 8'(step_right[k] ? right_index : left_index);
      end

      // Registered write of this level's node, one cycle after the step
      if (k >= FLOP_LEVELS) begin : memory_write
        logic [1:0] status;
        logic        wr_take;
        logic [19:0] wr_child_time;
        logic [9:0]  wr_child_conn;
        logic [19:0] wr_other_time;
        logic [9:0]  wr_other_conn;
        logic [1:0]  wr_status;
        logic [19:0] wr_time;
        logic [9:0]  wr_conn;

        if (k == 8) begin : status_count
          assign status = w_free[1:0];
        end else if (k == 9) begin : status_flag
          assign status = {1'b0, w_free[0]};
        end else begin : status_none
          assign status = 2'b00;
        end

        // Pair flags: which child replace and delete take, recomputed from the registered
        // write and the sibling in the cycle the node is written
        logic [19:0] flag_time;
        logic        flag_valid;
        logic [19:0] flag_sib_time;
        logic        flag_sib_valid;
        logic        flag_update;
        logic        new_first;
        logic        pair_flag;
        logic        pair_right [2**(k-1)];

        logic operand_gclk;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            flag_update <= 1'b0;
          end else begin
            flag_update <= tok_active[k];
          end
        end

        shp_clock_gate u_operand_gate (
          .clk     (clk),
          .enable  (tok_active[k] || !rst_n),
          .scan_en (scan_en),
          .gclk    (operand_gclk)
        );

        always_ff @(posedge operand_gclk) begin
          if (!rst_n) begin
            flag_valid <= 1'b0;
            flag_sib_valid <= 1'b0;
          end else begin
            flag_valid <= (w_free != {NW{1'b1}});
            flag_sib_valid <= tok_sib_valid[k];
          end
        end

        always_ff @(posedge operand_gclk) begin
          flag_sib_time <= tok_sib_time[k];
        end

        assign flag_time = wr_time;

        logic sib_first;

        shp_time_compare u_pair (
          .a       (flag_time),
          .b       (flag_sib_time),
          .a_first (new_first)
        );

        shp_time_compare u_pair_sibling (
          .a       (flag_sib_time),
          .b       (flag_time),
          .a_first (sib_first)
        );

        // Right child taken when it is valid and the left one is empty or strictly later
        always_comb begin
          if (wr_right[k-5]) begin
            pair_flag = flag_valid && (!flag_sib_valid || new_first);
          end else begin
            pair_flag = flag_sib_valid && (!flag_valid || sib_first);
          end
        end

        logic flag_gclk;

        shp_clock_gate u_flag_gate (
          .clk     (clk),
          .enable  (flag_update || !rst_n),
          .scan_en (scan_en),
          .gclk    (flag_gclk)
        );

        always_ff @(posedge flag_gclk) begin
          if (!rst_n) begin
            for (int i = 0; i < 2**(k-1); i++) begin
              pair_right[i] <= 1'b0;
            end
          end else begin
            pair_right[wr_addr[k-5][k-2:0]] <= pair_flag;
          end
        end

        // SRAM write registers; the macro sees them only with wr_pending, which is reset. The word is
        // selected from the registered child and other value here, a cycle after the step's compare.
        logic init_level;
        logic write_gclk;

        assign init_level = init_active && (k >= 8);

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            wr_pending[k-5] <= 1'b0;
          end else begin
            wr_pending[k-5] <= init_level || tok_active[k];
          end
        end

        shp_clock_gate u_write_gate (
          .clk     (clk),
          .enable  (init_level || tok_active[k]),
          .scan_en (scan_en),
          .gclk    (write_gclk)
        );

        always_ff @(posedge write_gclk) begin
          if (init_level) begin
            wr_addr[k-5] <= init_count[7:0];
            wr_right[k-5] <= 1'b0;
            wr_take <= 1'b0;
            wr_other_time <= '0;
            wr_other_conn <= '0;
            wr_status <= (k == 8) ? 2'b11 : 2'b01;
          end else begin
            wr_addr[k-5] <= 8'(tok_p[k][8:1]);
            wr_right[k-5] <= tok_p[k][0];
            wr_take <= step_take[k];
            wr_child_time <= step_child_time[k];
            wr_child_conn <= step_child_conn[k];
            wr_other_time <= step_other_time[k];
            wr_other_conn <= step_other_conn[k];
            wr_status <= status;
          end
        end

        assign wr_time = wr_take ? wr_child_time : wr_other_time;
        assign wr_conn = wr_take ? wr_child_conn : wr_other_conn;
        assign wr_half[k-5] = {wr_time, wr_conn, wr_status};
      end
    end
  endgenerate

  // Unused memory slots below the first memory level
  generate
    for (k = 5; k < FLOP_LEVELS; k++) begin : no_memory
      assign rd_enable[k-5] = 1'b0;
      assign rd_addr[k-5] = '0;
      assign wr_pending[k-5] = 1'b0;
      assign wr_addr[k-5] = '0;
      assign wr_right[k-5] = 1'b0;
      assign wr_half[k-5] = '0;
    end
  endgenerate

  assign root_time = step[0].flops.node_time[0];
  assign root_conn = step[0].flops.node_conn[0];
  assign root_free = step[0].flops.node_free[0];

  // Memory ports: the write index wins the address, the loop bit feeds the read
  generate
    for (k = 5; k <= 9; k++) begin : port
      logic [31:0] right_half;
      logic        write_whole;

      assign write_whole = init_write && (k >= 8);
      assign right_half = {wr_half[k-5][1:0], wr_half[k-5][11:2], wr_half[k-5][31:12]};
      assign mem_enable[k-5] = rd_enable[k-5] || wr_pending[k-5];
      assign mem_write[k-5] = wr_pending[k-5];
      if (k > FLOP_LEVELS) begin : loop_pin
        // The memory test's address bit joins the registered branch, so that the loop mux stays the last gate
        // ahead of A_ADDR[0]
        assign mem_addr[k-5][0] = (wr_pending[k-5] || test_select) ? (test_select ? test_addr0 : wr_addr[k-5][0])
                                                                   : rd_addr[k-5][0];
        assign mem_addr[k-5][7:1] = wr_pending[k-5] ? wr_addr[k-5][7:1] : rd_addr[k-5][7:1];
      end else begin : plain_pin
        assign mem_addr[k-5] = wr_pending[k-5] ? wr_addr[k-5] : rd_addr[k-5];
      end
      assign mem_wdata[k-5] = {right_half, wr_half[k-5]};
      assign mem_wmask[k-5] = write_whole ? {64{1'b1}} : (wr_right[k-5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

      // One access a cycle on each single-port heap memory
      no_collision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(rd_enable[k-5] && wr_pending[k-5]));
    end
  endgenerate

endmodule
