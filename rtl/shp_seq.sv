// Connection sequencer: the only user of the state, descriptor and link memories.
// It runs one job at a time, reading in the job's first cycle and writing in its last, so a
// job always sees every earlier job's result. Jobs are departure (4 cycles), head look-ahead,
// scrub, enqueue and register access (3 cycles each), which fit one 16-cycle slot together.
// The look-ahead also checks S's eligible time against the descriptor in force, and puts S back
// into the heap when a descriptor write has made it too early.
// It also keeps the slot timer and now, and clears the state memory after a core reset.
module shp_seq (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              enq_pending,
  input  logic [9:0]        enq_conn,
  input  logic [10:0]       enq_ptr,
  output logic              enq_take,

  input  logic              decide,
  input  logic              dep_valid,
  input  logic [9:0]        dep_conn,
  input  logic [10:0]       dep_ptr,
  output logic              dep_inflight,

  output logic              upd_valid,
  output logic              upd_keep,
  output logic [19:0]       upd_time,
  output logic [9:0]        upd_conn,
  input  logic              upd_ack,
  output logic              ins_valid,
  output logic [19:0]       ins_time,
  output logic [9:0]        ins_conn,
  input  logic              ins_ack,
  input  logic              ins_swap,
  input  logic              s_valid,
  input  logic [9:0]        s_conn,
  input  logic [19:0]       s_time,
  input  logic              heap_ready,

  output logic              pf_valid,
  output logic [9:0]        pf_conn,
  output logic [10:0]       pf_head,
  output logic              look_done,
  output logic              look_late,
  output logic              look_block,
  output logic              dep_hold,
  output logic [9:0]        look_conn,
  output logic [10:0]       look_head,
  output logic [19:0]       now,
  output logic              core_ready,
  output logic              core_ready_next,

  input  logic              req,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  output logic              ack,
  output logic [63:0]       ack_data,
  input  logic [3:0]        credit_count,
  input  logic              credit_overflow,
  output logic              overflow_clear,
  output logic              credit_hold,
  output logic              test_write,
  output logic [11:0]       test_wdata,
  output logic [1:0]        test_wstrb,
  output logic [1:0]        test_index,
  input  logic [31:0]       test_word,

  output logic [1:0]        sta_enable,
  output logic              sta_write,
  output logic [8:0]        sta_addr,
  output logic [63:0]       sta_wdata,
  input  logic [1:0][63:0]  sta_rdata,
  output logic [1:0]        dsc_enable,
  output logic              dsc_write,
  output logic [8:0]        dsc_addr,
  output logic [63:0]       dsc_wdata,
  output logic [63:0]       dsc_wmask,
  input  logic [1:0][63:0]  dsc_rdata,
  output logic [3:0]        lnk_enable,
  output logic              lnk_write,
  output logic [8:0]        lnk_addr,
  output logic [15:0]       lnk_wdata,
  input  logic [3:0][15:0]  lnk_rdata
);

  localparam logic [2:0] JOB_DEP = 3'd0;
  localparam logic [2:0] JOB_LOOK = 3'd1;
  localparam logic [2:0] JOB_SCRUB = 3'd2;
  localparam logic [2:0] JOB_ENQ = 3'd3;
  localparam logic [2:0] JOB_REG = 3'd4;

  // State memory initialization
  logic [9:0] init_count;
  logic       init_active;

  assign init_active = !init_count[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign core_ready_next = rst_n && !init_active && heap_ready;

  always_ff @(posedge clk) begin
    core_ready <= core_ready_next;
  end

  // Slot timer and now
  logic [3:0]  slot_phase;
  logic [19:0] lag;
  logic        freeze;
  logic        slot_end;

  assign lag = now - s_time;
  assign freeze = s_valid && (lag[19:18] == 2'b01);
  assign slot_end = core_ready && (slot_phase == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
      now <= '0;
    end else if (core_ready) begin
      slot_phase <= slot_phase + 1'b1;
      if (slot_end && !freeze) begin
        now <= now + 1'b1;
      end
    end
  end

  // Job registers
  logic        job_active;
  logic [2:0]  job_kind;
  logic [1:0]  job_cycle;
  logic [9:0]  job_conn;
  logic [10:0] job_ptr;
  logic [19:0] job_time;
  logic        job_write;
  logic [15:0] job_addr;
  logic [31:0] job_wdata;
  logic [3:0]  job_wstrb;
  logic        job_last;

  assign job_last = job_active && (job_cycle == ((job_kind == JOB_DEP) ? 2'd3 : 2'd2));

  // Pending work
  logic [9:0]  dep_hold_conn;
  logic [10:0] dep_hold_ptr;
  logic [19:0] dep_hold_time;
  logic        dep_pending;
  logic        enq_new;
  logic        ins_second;
  logic [10:0] ins_head;
  logic        scrub_pending;
  logic        scrub_late;
  logic        reg_turn;
  logic [9:0]  scrub_conn;
  logic        look_needed;
  logic        reg_pending;
  logic        enq_ok;

  // No look-ahead while an update is in flight, since S is about to change. A look-ahead of S's connection
  // in its last cycle has not yet written pf_conn, so it must not count as missing, or a second one is
  // picked and the slot loses the three cycles that its enqueue needs.
  assign look_needed = s_valid && !(pf_valid && (pf_conn == s_conn)) && !upd_valid
                       && !(job_active && (job_kind == JOB_LOOK) && (job_conn == s_conn));
  assign reg_pending = req && !ack && !(job_active && (job_kind == JOB_REG));
  assign enq_ok = enq_pending && !ins_second && !enq_new && !(job_active && (job_kind == JOB_ENQ));

  // Job selection
  logic        pick;
  logic [2:0]  pick_kind;

  always_comb begin
    pick = 1'b0;
    pick_kind = JOB_DEP;
    if (core_ready && (!job_active || job_last)) begin
      pick = 1'b1;
      if (dep_pending) begin
        pick_kind = JOB_DEP;
      end else if (look_needed) begin
        pick_kind = JOB_LOOK;
      end else if (scrub_late) begin
        pick_kind = JOB_SCRUB;
      end else if (reg_pending && reg_turn) begin
        pick_kind = JOB_REG;
      end else if (enq_ok) begin
        pick_kind = JOB_ENQ;
      end else if (reg_pending) begin
        pick_kind = JOB_REG;
      end else if (scrub_pending) begin
        pick_kind = JOB_SCRUB;
      end else begin
        pick = 1'b0;
      end
    end
  end

  assign enq_take = pick && (pick_kind == JOB_ENQ);

  // Descriptor write taken this cycle. Every result computed from the old descriptor of its
  // connection is marked stale, and a departure of that connection waits for the next check.
  logic       desc_write_pick;
  logic [9:0] desc_write_conn;

  assign desc_write_pick = pick && (pick_kind == JOB_REG) && req_write && (req_addr[15:13] == 3'd0);
  assign desc_write_conn = req_addr[12:3];
  assign dep_hold = desc_write_pick && (desc_write_conn == s_conn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind <= JOB_DEP;
      job_cycle <= '0;
    end else if (pick) begin
      job_active <= 1'b1;
      job_kind <= pick_kind;
      job_cycle <= '0;
    end else if (job_last) begin
      job_active <= 1'b0;
    end else if (job_active) begin
      job_cycle <= job_cycle + 1'b1;
    end
  end

  // Job data, read only while job_active is high
  always_ff @(posedge clk) begin
    if (pick) begin
      case (pick_kind)
        JOB_DEP: begin
          job_conn <= dep_valid ? dep_conn : dep_hold_conn;
          job_ptr <= dep_valid ? dep_ptr : dep_hold_ptr;
          job_time <= dep_valid ? now : dep_hold_time;
        end
        JOB_LOOK: begin
          job_conn <= s_conn;
        end
        JOB_SCRUB: begin
          job_conn <= scrub_conn;
          job_time <= now;
        end
        JOB_REG: begin
          job_conn <= req_addr[12:3];
          job_write <= req_write;
          job_addr <= req_addr;
          job_wdata <= req_wdata;
          job_wstrb <= req_wstrb;
        end
        default: begin
          job_conn <= enq_conn;
          job_ptr <= enq_ptr;
        end
      endcase
    end
  end


  // Departure bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_pending <= 1'b0;
      dep_inflight <= 1'b0;
    end else begin
      if (decide) begin
        dep_pending <= 1'b1;
        dep_inflight <= 1'b1;
      end else if (look_raise) begin
        dep_inflight <= 1'b1;
      end else begin
        if (pick && (pick_kind == JOB_DEP)) begin
          dep_pending <= 1'b0;
        end
        if (upd_ack) begin
          dep_inflight <= 1'b0;
        end
      end
    end
  end

  logic hold_gclk;

  shp_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (dep_valid),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    dep_hold_conn <= dep_conn;
    dep_hold_ptr <= dep_ptr;
    dep_hold_time <= now;
  end

  // One register access a slot goes ahead of enqueues, so neither can starve the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_turn <= 1'b1;
    end else if (slot_end) begin
      reg_turn <= 1'b1;
    end else if (pick && (pick_kind == JOB_REG)) begin
      reg_turn <= 1'b0;
    end
  end

  // Scrubber, one connection a slot. It yields to enqueues and register accesses until a
  // slot has passed, so that it never delays a departure's look-ahead in the busy slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pending <= 1'b0;
      scrub_late <= 1'b0;
      scrub_conn <= '0;
    end else begin
      if (slot_end) begin
        scrub_pending <= 1'b1;
        scrub_late <= scrub_pending && !(pick && (pick_kind == JOB_SCRUB));
      end else if (pick && (pick_kind == JOB_SCRUB)) begin
        scrub_pending <= 1'b0;
        scrub_late <= 1'b0;
      end
      if (pick && (pick_kind == JOB_SCRUB)) begin
        scrub_conn <= scrub_conn + 1'b1;
      end
    end
  end

  // Capture banks at the memory outputs
  logic [1:0]       sta_read;
  logic [1:0]       dsc_read;
  logic [3:0]       lnk_read;
  logic [1:0]       sta_capture;
  logic [1:0]       dsc_capture;
  logic [3:0]       lnk_capture;
  logic [1:0][63:0] sta_q;
  logic [1:0][63:0] dsc_q;
  logic [3:0][10:0] lnk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_capture <= '0;
      dsc_capture <= '0;
      lnk_capture <= '0;
    end else begin
      sta_capture <= sta_read;
      dsc_capture <= dsc_read;
      lnk_capture <= lnk_read;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 2; b++) begin : wide_bank
      logic sta_gclk;
      logic dsc_gclk;

      shp_clock_gate u_sta_gate (
        .clk     (clk),
        .enable  (sta_capture[b]),
        .scan_en (scan_en),
        .gclk    (sta_gclk)
      );

      shp_clock_gate u_dsc_gate (
        .clk     (clk),
        .enable  (dsc_capture[b]),
        .scan_en (scan_en),
        .gclk    (dsc_gclk)
      );

      logic [63:0] sta_word;
      logic [63:0] dsc_word;

      always_ff @(posedge sta_gclk) begin
        sta_word <= sta_rdata[b];
      end

      always_ff @(posedge dsc_gclk) begin
        dsc_word <= dsc_rdata[b];
      end

      assign sta_q[b] = sta_word;
      assign dsc_q[b] = dsc_word;
    end

    for (b = 0; b < 4; b++) begin : link_bank
      logic lnk_gclk;

      shp_clock_gate u_lnk_gate (
        .clk     (clk),
        .enable  (lnk_capture[b]),
        .scan_en (scan_en),
        .gclk    (lnk_gclk)
      );

      logic [10:0] next_ptr;

      always_ff @(posedge lnk_gclk) begin
        next_ptr <= lnk_rdata[b][10:0];
      end

      assign lnk_q[b] = next_ptr;
    end
  endgenerate

  // Captured words of the job's connection
  logic [63:0] state_word;
  logic [63:0] desc_word;
  logic [10:0] link_next;
  logic [19:0] tat_peak;
  logic [19:0] tat_sust;
  logic [10:0] head;
  logic [10:0] tail;
  logic        backlogged;
  logic        last_cell;

  assign state_word = sta_q[job_conn[9]];
  assign desc_word = dsc_q[job_conn[9]];
  assign link_next = lnk_q[job_ptr[10:9]];
  assign tat_peak = state_word[19:0];
  assign tat_sust = state_word[39:20];
  assign head = state_word[50:40];
  assign tail = state_word[61:51];
  assign backlogged = state_word[62];
  assign last_cell = (head == tail);

  // GCRA, started in cycle 2 of a departure or of an enqueue to an empty list
  logic        gcra_start;
  logic        gcra_departure;
  logic [19:0] gcra_reference;
  logic [19:0] tat_peak_next;
  logic [19:0] tat_sust_next;
  logic [19:0] eligible;
  logic        in_cycle0;
  logic        in_cycle2;
  logic        in_cycle3;

  assign in_cycle0 = job_active && (job_cycle == 2'd0);
  assign in_cycle2 = job_active && (job_cycle == 2'd2);
  assign in_cycle3 = job_active && (job_cycle == 2'd3);
  assign gcra_departure = (job_kind == JOB_DEP);
  assign gcra_start = in_cycle2 && ((job_kind == JOB_DEP) || ((job_kind == JOB_ENQ) && !backlogged));
  assign gcra_reference = gcra_departure ? job_time : now;

  shp_gcra u_gcra (
    .clk           (clk),
    .scan_en       (scan_en),
    .start         (gcra_start),
    .departure     (gcra_departure),
    .reference     (gcra_reference),
    .tat_peak      (tat_peak),
    .tat_sust      (tat_sust),
    .inc_peak      (desc_word[15:0]),
    .lim_peak      (desc_word[31:16]),
    .inc_sust      (desc_word[47:32]),
    .lim_sust      (desc_word[63:48]),
    .tat_peak_next (tat_peak_next),
    .tat_sust_next (tat_sust_next),
    .eligible      (eligible)
  );

  // Scrubbed times. The scrub raises a TAT only up to now as it was when the job was picked: a
  // departure of the connection that is decided by then is picked ahead of the scrub, and one decided
  // later has its t at or after that value, so no scrub moves a TAT past the t of a departure that
  // is waiting to be applied, even when the job ends in the next slot.
  logic        peak_behind;
  logic        sust_behind;
  logic [19:0] tat_peak_scrubbed;
  logic [19:0] tat_sust_scrubbed;

  shp_time_compare u_peak_behind (
    .a       (tat_peak),
    .b       (job_time),
    .a_first (peak_behind)
  );

  shp_time_compare u_sust_behind (
    .a       (tat_sust),
    .b       (job_time),
    .a_first (sust_behind)
  );

  assign tat_peak_scrubbed = peak_behind ? job_time : tat_peak;
  assign tat_sust_scrubbed = sust_behind ? job_time : tat_sust;

  // New state word of the job
  logic        state_update;
  logic [63:0] new_state;
  logic [10:0] new_head;

  assign new_head = last_cell ? head : link_next;

  always_comb begin
    state_update = 1'b0;
    new_state = state_word;
    case (job_kind)
      JOB_DEP: begin
        state_update = in_cycle3;
        new_state = {1'b0, !last_cell, tail, new_head, tat_sust_next, tat_peak_next};
      end
      JOB_SCRUB: begin
        state_update = in_cycle2;
        new_state = {state_word[63:40], tat_sust_scrubbed, tat_peak_scrubbed};
      end
      JOB_ENQ: begin
        state_update = in_cycle2;
        if (backlogged) begin
          new_state = {1'b0, 1'b1, job_ptr, head, tat_sust, tat_peak};
        end else begin
          new_state = {1'b0, 1'b1, job_ptr, job_ptr, tat_sust, tat_peak};
        end
      end
      default: begin
        state_update = 1'b0;
      end
    endcase
  end

  // Register access decode
  logic        reg_desc;
  logic        reg_state;
  logic        reg_csr;
  logic        reg_test;
  logic [31:0] csr_word;

  assign reg_desc = (job_addr[15:13] == 3'd0);
  assign reg_state = (job_addr[15:13] == 3'd1);
  assign reg_csr = (job_addr[15:4] == 12'h400);
  assign reg_test = (job_addr[15:4] == 12'h401);

  always_comb begin
    csr_word = '0;
    case (job_addr[3:2])
      2'd0: csr_word = {30'd0, credit_overflow, core_ready};
      2'd1: csr_word = {12'd0, now};
      2'd2: csr_word = {28'd0, credit_count};
      default: csr_word = {31'd0, credit_hold};
    endcase
  end

  assign overflow_clear = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_csr && (job_addr[3:2] == 2'd0)
                          && job_wstrb[0] && job_wdata[1];

  // Memory test registers at 0x4010 to 0x401C
  assign test_write = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_test && (job_addr[3:2] == 2'd0);
  assign test_wdata = job_wdata[11:0];
  assign test_wstrb = job_wstrb[1:0];
  assign test_index = job_addr[3:2];

  // Credit hold at 0x400C
  logic hold_write;

  assign hold_write = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_csr && (job_addr[3:2] == 2'd3)
                      && job_wstrb[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_hold <= 1'b0;
    end else if (hold_write) begin
      credit_hold <= job_wdata[0];
    end
  end

  // Memory ports
  logic read_state;
  logic read_desc;
  logic write_desc;

  assign read_state = in_cycle0 && ((job_kind != JOB_REG) || (!job_write && reg_state));
  assign read_desc = in_cycle0 && ((job_kind == JOB_DEP) || (job_kind == JOB_LOOK) || (job_kind == JOB_ENQ)
                                    || ((job_kind == JOB_REG) && !job_write && reg_desc));
  assign write_desc = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_desc;

  // Bank selects
  logic [1:0] conn_bank;
  logic [3:0] ptr_bank;
  logic [3:0] tail_bank;
  logic [31:0] lane_mask;
  logic link_append;

  assign conn_bank = job_conn[9] ? 2'b10 : 2'b01;
  assign ptr_bank = 4'b0001 << job_ptr[10:9];
  assign tail_bank = 4'b0001 << tail[10:9];
  assign lane_mask = {{8{job_wstrb[3]}}, {8{job_wstrb[2]}}, {8{job_wstrb[1]}}, {8{job_wstrb[0]}}};
  assign link_append = in_cycle2 && (job_kind == JOB_ENQ) && backlogged;

  assign sta_read = read_state ? conn_bank : 2'b00;
  assign dsc_read = read_desc ? conn_bank : 2'b00;
  assign lnk_read = (in_cycle0 && (job_kind == JOB_DEP)) ? ptr_bank : 4'b0000;

  assign sta_enable = init_active ? 2'b11 : ((read_state || state_update) ? conn_bank : 2'b00);
  assign sta_write = init_active || state_update;
  assign sta_addr = init_active ? init_count[8:0] : job_conn[8:0];
  assign sta_wdata = init_active ? 64'd0 : new_state;

  assign dsc_enable = (read_desc || write_desc) ? conn_bank : 2'b00;
  assign dsc_write = write_desc;
  assign dsc_addr = job_conn[8:0];
  assign dsc_wdata = {job_wdata, job_wdata};
  assign dsc_wmask = job_addr[2] ? {lane_mask, 32'd0} : {32'd0, lane_mask};

  assign lnk_enable = link_append ? tail_bank : lnk_read;
  assign lnk_write = link_append;
  assign lnk_addr = link_append ? tail[8:0] : job_ptr[8:0];
  assign lnk_wdata = {5'd0, job_ptr};

  // Head look-ahead for the staged minimum, also offered to the decision in its last cycle
  logic look_end;

  assign look_end = in_cycle2 && (job_kind == JOB_LOOK);
  assign look_done = look_end;
  assign look_block = look_end;
  assign look_conn = job_conn;
  assign look_head = head;

  // Eligibility check of the look-ahead: bound = max(TAT_p - L_p, TAT_s - L_s) under the
  // descriptor just read. It is late when it lies after now. S is then put back into the heap
  // with the bound as its time, through the departure update, unless E(S) is already later.
  logic [19:0] check_peak;
  logic [19:0] check_sust;
  logic        check_peak_first;
  logic [19:0] check_bound;
  logic        now_before_peak;
  logic        now_before_sust;
  logic        s_before_bound;
  logic        look_same;
  logic        look_raise;

  assign check_peak = tat_peak - {4'd0, desc_word[31:16]};
  assign check_sust = tat_sust - {4'd0, desc_word[63:48]};

  shp_time_compare u_check_order (
    .a       (check_peak),
    .b       (check_sust),
    .a_first (check_peak_first)
  );

  shp_time_compare u_check_peak (
    .a       (now),
    .b       (check_peak),
    .a_first (now_before_peak)
  );

  shp_time_compare u_check_sust (
    .a       (now),
    .b       (check_sust),
    .a_first (now_before_sust)
  );

  assign check_bound = check_peak_first ? check_sust : check_peak;
  assign look_late = now_before_peak || now_before_sust;

  shp_time_compare u_check_s (
    .a       (s_time),
    .b       (check_bound),
    .a_first (s_before_bound)
  );

  // S cannot change in this cycle: no update is in flight, and inserts wait on look_block
  assign look_same = s_valid && (s_conn == job_conn) && !dep_inflight;
  assign look_raise = look_end && look_late && look_same && s_before_bound;

  // An insert that swaps into S brings the head its enqueue wrote, so no look-ahead is needed for
  // it; the slot then still holds the departure's own look-ahead. A late bound seen while S may be
  // moving is checked again at the next look-ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
    end else if (ins_swap) begin
      pf_valid <= !ins_stale_now;
    end else if (look_end) begin
      pf_valid <= (!look_late || look_same) && !(desc_write_pick && (desc_write_conn == job_conn));
    end else if (desc_write_pick && (desc_write_conn == pf_conn)) begin
      pf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_swap) begin
      pf_conn <= ins_conn;
      pf_head <= ins_head;
    end else if (look_end) begin
      pf_conn <= job_conn;
      pf_head <= head;
    end else if (state_update && (job_conn == pf_conn)) begin
      pf_head <= new_state[50:40];
    end
  end

  // Heap requests, with E from the GCRA's second stage
  logic [9:0]  ins_conn_hold;
  logic [10:0] ins_head_hold;

  logic dep_update;

  assign dep_update = in_cycle3 && (job_kind == JOB_DEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_new <= 1'b0;
      upd_valid <= 1'b0;
      upd_keep <= 1'b0;
    end else begin
      enq_new <= gcra_start && (job_kind == JOB_ENQ);
      if (dep_update) begin
        upd_valid <= 1'b1;
        upd_keep <= !last_cell;
      end else if (look_raise) begin
        upd_valid <= 1'b1;
        upd_keep <= 1'b1;
      end else if (upd_ack) begin
        upd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gcra_start && (job_kind == JOB_ENQ)) begin
      ins_conn_hold <= job_conn;
      ins_head_hold <= job_ptr;
    end
    if (dep_update) begin
      upd_time <= eligible;
      upd_conn <= job_conn;
    end else if (look_raise) begin
      upd_time <= check_bound;
      upd_conn <= job_conn;
    end
  end

  // Two-entry insert queue, so an enqueue need not wait while the heap holds inserts back
  // during a departure; the head entry is the heap's insert request
  logic [19:0] ins_second_time;
  logic [9:0]  ins_second_conn;
  logic [10:0] ins_second_head;

  // Stale marks of the queued inserts, whose E came from a descriptor rewritten since. Such an
  // insert may still swap into S, but then S's head is not taken as checked.
  logic enq_stale;
  logic ins_stale;
  logic ins_second_stale;
  logic new_stale_now;
  logic ins_stale_now;
  logic second_stale_now;

  // Each compare counts only while its entry holds an insert, since the unreset connection fields
  // are unknown before the first one
  assign new_stale_now = enq_new && (enq_stale || (desc_write_pick && (desc_write_conn == ins_conn_hold)));
  assign ins_stale_now = ins_stale || (ins_valid && desc_write_pick && (desc_write_conn == ins_conn));
  assign second_stale_now = ins_second_stale || (ins_second && desc_write_pick && (desc_write_conn == ins_second_conn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_stale <= 1'b0;
      ins_stale <= 1'b0;
      ins_second_stale <= 1'b0;
    end else begin
      enq_stale <= job_active && desc_write_pick && (desc_write_conn == job_conn);
      if (ins_ack) begin
        ins_stale <= ins_second ? second_stale_now : new_stale_now;
        ins_second_stale <= new_stale_now;
      end else if (enq_new && !ins_valid) begin
        ins_stale <= new_stale_now;
      end else if (enq_new) begin
        ins_stale <= ins_stale_now;
        ins_second_stale <= new_stale_now;
      end else begin
        ins_stale <= ins_stale_now;
        ins_second_stale <= second_stale_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
      ins_second <= 1'b0;
    end else if (ins_ack) begin
      ins_valid <= ins_second || enq_new;
      ins_second <= ins_second && enq_new;
    end else if (enq_new) begin
      if (!ins_valid) begin
        ins_valid <= 1'b1;
      end else begin
        ins_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_ack) begin
      ins_time <= ins_second ? ins_second_time : eligible;
      ins_conn <= ins_second ? ins_second_conn : ins_conn_hold;
      ins_head <= ins_second ? ins_second_head : ins_head_hold;
      if (ins_second && enq_new) begin
        ins_second_time <= eligible;
        ins_second_conn <= ins_conn_hold;
        ins_second_head <= ins_head_hold;
      end
    end else if (enq_new) begin
      if (!ins_valid) begin
        ins_time <= eligible;
        ins_conn <= ins_conn_hold;
        ins_head <= ins_head_hold;
      end else begin
        ins_second_time <= eligible;
        ins_second_conn <= ins_conn_hold;
        ins_second_head <= ins_head_hold;
      end
    end
  end

  // Register access answer, held until the request falls. The data crosses to axi_aclk, so it
  // stays on the free clock, against which the crossings are aligned.
  logic answer;

  assign answer = req && in_cycle2 && (job_kind == JOB_REG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!req) begin
      ack <= 1'b0;
    end else if (answer) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      if (reg_desc) begin
        ack_data <= desc_word;
      end else if (reg_state) begin
        ack_data <= state_word;
      end else if (reg_csr) begin
        ack_data <= {32'd0, csr_word};
      end else if (reg_test) begin
        ack_data <= {32'd0, test_word};
      end else begin
        ack_data <= '0;
      end
    end
  end

  // The departed pointer is the list head
  head_matches : assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || $isunknown({job_active, job_kind, job_cycle}))
                                  !(in_cycle2 && (job_kind == JOB_DEP)) || (backlogged && (head == job_ptr)));

endmodule
