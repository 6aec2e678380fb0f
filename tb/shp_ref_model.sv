`timescale 1ns/1ps
// Port-level reference model of the shaper, used by the testbench scoreboard
package shp_ref_model;

  localparam int CONNS        = 1024;
  localparam int POINTERS     = 2048;
  localparam int SLOT         = 16;
  localparam int NEW_VISIBLE  = 48;
  localparam int STAY_VISIBLE = 16;
  localparam int LATENCY      = 6;
  localparam int CREDIT_MAX   = 15;
  localparam int ENQ_WAIT     = 48;
  localparam int INIT_MIN     = 511;   // 512 cycles of initialization, less one for counting
  localparam int INIT_MAX     = 520;
  localparam int RESET_DELAY  = 4;     // edges from a reset pin's change to its effect
  localparam int HISTORY      = 16;
  localparam int CANDS        = 4;
  localparam longint FAR      = 64'sh2000_0000_0000_0000;

  // A state read may show the state of any instant from READ_BEFORE cycles before its
  // request to READ_AFTER cycles after its answer: enqueues are applied up to 48 cycles
  // after acceptance, and a departure's update may start before dep_valid.
  localparam int READ_BEFORE  = 48;
  localparam int READ_AFTER   = 8;

  // A continuous offer of at least MEAN_CELLS cells must be taken at one cell every SLOT
  // cycles on average. The mean holds over a long offer only, so the phase may run
  // MEAN_SLACK cycles over, which is two of the longest single waits. An offer is judged
  // only over cycles in which no rewritten connection waits.
  localparam int MEAN_CELLS   = 64;
  localparam int MEAN_SLACK   = 2 * ENQ_WAIT;

  // A departure after a descriptor write's response uses the new pair; one in the cycle of the
  // response may use either
  localparam int DESC_SLACK   = 0;

  // Memory test registers. A read answered within MB_SLACK cycles of S or F may come from either
  // side of the edge.
  localparam bit [15:0] MB_CONTROL = 16'h4010;
  localparam bit [15:0] MB_STATUS  = 16'h4014;
  localparam bit [15:0] MB_DETAIL  = 16'h4018;
  localparam bit [15:0] MB_READ    = 16'h401c;
  localparam int        MB_SLACK   = 8;

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  class shp_model;

    // time base and core reset
    longint cycle;
    bit     seen_reset;
    int     reset_delay;
    int     rst_low_edges;
    int     rst_high_edges;
    bit     in_reset;
    longint reset_at;
    longint rst_rise;
    longint rst_end;
    longint init_cycle;
    bit     running;

    // descriptors: half 0 holds (I_p, L_p), half 1 holds (I_s, L_s)
    bit [31:0] desc_cur   [2][CONNS];
    bit [31:0] desc_new   [2][CONNS];
    bit [31:0] desc_old   [2][CONNS];
    bit        desc_known [2][CONNS];
    bit        desc_busy  [2][CONNS];
    bit        desc_lost  [2][CONNS];
    longint    desc_until [2][CONNS];
    bit        race       [2][CONNS];
    bit [31:0] race_a     [2][CONNS];
    bit [31:0] race_b     [2][CONNS];

    // GCRA state, with several candidates after a departure met a descriptor write
    int     ncand   [CONNS];
    longint tat_p   [CONNS][CANDS];
    longint tat_s   [CONNS][CANDS];
    longint cand_e  [CONNS][CANDS];
    bit     e_exact [CONNS];
    longint e_extra [CONNS];
    longint e_lo    [CONNS];
    longint e_hi    [CONNS];
    longint vis     [CONNS];
    longint last_dep_of [CONNS];

    // backlogged connections whose descriptor was written since their last departure (r);
    // each may be put back into the heap once, so the latency and enqueue bounds grow by a slot
    bit     rewritten [CONNS];
    int     nrewritten;

    // cell lists
    int     head     [CONNS];
    int     tail     [CONNS];
    int     count    [CONNS];
    bit     ht_known [CONNS];
    int     link     [POINTERS];
    longint accepted [POINTERS];
    bit     live     [POINTERS];
    int     cells;

    // backlogged connections
    int blist [CONNS];
    int bpos  [CONNS];
    int nback;
    int peak_back;

    // state history for reads
    int     h_top   [CONNS];
    int     h_len   [CONNS];
    longint h_start [CONNS][HISTORY];
    int     h_ncand [CONNS][HISTORY];
    longint h_tat_p [CONNS][HISTORY][CANDS];
    longint h_tat_s [CONNS][HISTORY][CANDS];
    int     h_head  [CONNS][HISTORY];
    int     h_tail  [CONNS][HISTORY];
    bit     h_back  [CONNS][HISTORY];
    bit     h_known [CONNS][HISTORY];

    // captured high word of the last state low-word read
    bit     cap_valid;
    bit     cap_zero;
    int     cap_conn;
    bit [31:0] cap_low;
    longint cap_from;
    longint cap_to;

    // credits
    int     credit;
    bit     overflow;
    bit     overflow_unsure;
    int     credit_hist   [256];
    bit     overflow_hist [256];
    bit     w1c_busy;
    longint w1c_from;
    longint w1c_until;
    bit     drop_in_w1c;

    // departures
    longint last_dep;
    int     last_conn;
    int     last_ptr;
    longint opp_start;
    int     enq_wait;
    int     enq_wait_r;
    longint offer_from;
    longint offer_last;
    int     offer_cells;

    // eligibility scan cache
    bit     elig_dirty;
    longint elig_now;
    longint elig_next;

    // write in flight on AXI; one that reaches the memory test is ignored
    bit        wr_busy;
    bit [15:0] wr_addr;
    bit        wr_ignored;

    // Memory test. S is the edge at which busy rose and F the one at which it fell (FAR while it
    // runs). The core is held as in a core reset from S + 1, which the ports show from S + 2, and
    // dep_credit_ready rises again at F + 1. AXI requests are closed after closed_after until
    // initialization ends.
    bit     mb_armed;
    longint mb_armed_until;
    bit     mb_hold;
    longint mb_s;
    longint mb_f;
    bit     mb_event_start;
    bit     mb_event_end;
    longint closed_after;

    // credit_hold, and a write of it in flight or dropped by an AXI reset
    bit        hold;
    bit        hold_new;
    bit        hold_busy;
    bit        hold_unsure;
    longint    hold_until;

    // events of the last step, for the bench
    bit     reset_event;
    bit     dep_event;
    int     dep_event_conn;
    int     dep_event_ptr;
    bit     dep_emptied;
    bit     enq_event;
    bit     insert_event;
    int     insert_conn;

    // statistics
    longint departures;
    longint enqueues;
    longint inserts;
    longint gcra_violations;
    longint inconclusive_reads;
    int     max_enq_wait;
    int     long_offer_cells;
    longint long_offer_cycles;
    int     judged_offers;

    function new();
      cycle = 0;
      seen_reset = 0;
      reset_delay = RESET_DELAY;
      rst_low_edges = 0;
      rst_high_edges = 0;
      in_reset = 0;
      reset_at = -FAR;
      running = 0;
      init_cycle = 0;
      rst_rise = 0;
      rst_end = 0;
      for (int h = 0; h < 2; h++)
        for (int c = 0; c < CONNS; c++) begin
          desc_cur[h][c] = 0;
          desc_new[h][c] = 0;
          desc_old[h][c] = 0;
          desc_known[h][c] = 0;
          desc_busy[h][c] = 0;
          desc_lost[h][c] = 0;
          desc_until[h][c] = -FAR;
          race[h][c] = 0;
        end
      wr_busy = 0;
      wr_ignored = 0;
      mb_armed = 0;
      mb_hold = 0;
      mb_s = -FAR;
      mb_f = -FAR;
      closed_after = -FAR;
      w1c_busy = 0;
      w1c_until = -FAR;
      hold = 0;
      hold_new = 0;
      hold_busy = 0;
      hold_unsure = 0;
      hold_until = -FAR;
      departures = 0;
      enqueues = 0;
      inserts = 0;
      gcra_violations = 0;
      inconclusive_reads = 0;
      max_enq_wait = 0;
      long_offer_cells = 0;
      long_offer_cycles = 0;
      judged_offers = 0;
      peak_back = 0;
      for (int k = 0; k < 256; k++) begin
        credit_hist[k] = 0;
        overflow_hist[k] = 0;
      end
      core_reset();
    endfunction

    // ------------------------------------------------------------------
    // utilities

    function longint slot_at(longint at);
      return (at - init_cycle) >>> 4;
    endfunction

    function longint now_slot();
      return slot_at(cycle);
    endfunction

    function void core_reset();
      for (int c = 0; c < CONNS; c++) begin
        ncand[c] = 1;
        tat_p[c][0] = 0;
        tat_s[c][0] = 0;
        cand_e[c][0] = 0;
        e_exact[c] = 1;
        rewritten[c] = 0;
        e_extra[c] = -FAR;
        e_lo[c] = 0;
        e_hi[c] = 0;
        vis[c] = FAR;
        last_dep_of[c] = -FAR;
        head[c] = 0;
        tail[c] = 0;
        count[c] = 0;
        ht_known[c] = 0;
        h_top[c] = 0;
        h_len[c] = 0;
      end
      for (int p = 0; p < POINTERS; p++) begin
        live[p] = 0;
        link[p] = 0;
        accepted[p] = 0;
      end
      cells = 0;
      nback = 0;
      nrewritten = 0;
      credit = 0;
      overflow = 0;
      overflow_unsure = 0;
      drop_in_w1c = 0;
      last_dep = -FAR;
      last_conn = 0;
      last_ptr = 0;
      opp_start = -1;
      enq_wait = 0;
      enq_wait_r = 0;
      offer_from = -1;
      offer_last = -1;
      offer_cells = 0;
      elig_dirty = 1;
      cap_valid = 0;
      running = 0;
      hold = 0;
      hold_until = cycle;
      for (int c = 0; c < CONNS; c++) push_history(c);
    endfunction

    function void push_history(int c);
      int t;
      t = (h_top[c] + 1) % HISTORY;
      h_top[c] = t;
      if (h_len[c] < HISTORY) h_len[c]++;
      h_start[c][t] = cycle;
      h_ncand[c][t] = ncand[c];
      for (int k = 0; k < ncand[c]; k++) begin
        h_tat_p[c][t][k] = tat_p[c][k];
        h_tat_s[c][t][k] = tat_s[c][k];
      end
      h_head[c][t] = head[c];
      h_tail[c][t] = tail[c];
      h_back[c][t] = count[c] != 0;
      h_known[c][t] = ht_known[c];
    endfunction

    function void back_add(int c);
      bpos[c] = nback;
      blist[nback] = c;
      nback++;
      if (nback > peak_back) peak_back = nback;
    endfunction

    function void back_remove(int c);
      int moved;
      nback--;
      moved = blist[nback];
      blist[bpos[c]] = moved;
      bpos[moved] = bpos[c];
    endfunction

    // The (I, L) pairs that a departure or an insert may use for one half. A departure after
    // the write's response uses the new pair, give or take DESC_SLACK cycles.
    function int versions(int h, int c, output bit [31:0] v[3]);
      int n;
      if (race[h][c]) begin
        if (!desc_busy[h][c] && desc_cur[h][c] == race_b[h][c] && desc_until[h][c] < cycle - DESC_SLACK) begin
          v[0] = race_b[h][c];
          return 1;
        end
        v[0] = race_a[h][c];
        v[1] = race_b[h][c];
        return (race_a[h][c] == race_b[h][c]) ? 1 : 2;
      end
      v[0] = desc_cur[h][c];
      n = 1;
      if (desc_busy[h][c] && desc_new[h][c] != v[0]) begin
        v[n] = desc_new[h][c];
        n++;
      end
      if (desc_until[h][c] >= cycle - DESC_SLACK && desc_old[h][c] != v[0]) begin
        v[n] = desc_old[h][c];
        n++;
      end
      return n;
    endfunction

    // Earliest and latest value of max(TAT_p - L_p, TAT_s - L_s) over every candidate
    function void gcra_bound(int c, output longint lo, output longint hi);
      bit [31:0] vp[3], vs[3];
      int np, ns;
      longint g;
      np = versions(0, c, vp);
      ns = versions(1, c, vs);
      lo = FAR;
      hi = -FAR;
      for (int k = 0; k < ncand[c]; k++)
        for (int i = 0; i < np; i++)
          for (int j = 0; j < ns; j++) begin
            g = max2(tat_p[c][k] - longint'(vp[i][31:16]), tat_s[c][k] - longint'(vs[j][31:16]));
            lo = min2(lo, g);
            hi = max2(hi, g);
          end
    endfunction

    function bit eligible(longint now_k);
      int c;
      if (!elig_dirty && now_k == elig_now && cycle < elig_next) return 0;
      elig_dirty = 0;
      elig_now = now_k;
      elig_next = FAR;
      for (int i = 0; i < nback; i++) begin
        c = blist[i];
        if (e_hi[c] <= now_k) begin
          if (vis[c] <= cycle) begin
            elig_dirty = 1;
            return 1;
          end
          elig_next = min2(elig_next, vis[c]);
        end
      end
      return 0;
    endfunction

    // A descriptor write to a backlogged connection: until its next departure, E lies anywhere
    // from its old value to the latest bound that any pair gives, and the latency bound is longer.
    function void rewrite(int c);
      longint lo, hi;
      bit was_eligible;
      if (count[c] == 0) return;
      was_eligible = !running || e_hi[c] <= now_slot();
      gcra_bound(c, lo, hi);
      e_hi[c] = max2(e_hi[c], hi);
      e_exact[c] = 0;
      if (!rewritten[c]) begin
        rewritten[c] = 1;
        nrewritten++;
      end
      // the latency bound holds only while its conditions do, and E may just have risen
      if (was_eligible) opp_start = -1;
      elig_dirty = 1;
    endfunction

    function bit write_open(int c);
      for (int h = 0; h < 2; h++)
        if (race[h][c] || desc_busy[h][c] || desc_until[h][c] >= cycle - DESC_SLACK) return 1;
      return 0;
    endfunction

    function void add_credit();
      if (credit == CREDIT_MAX) begin
        overflow = 1;
        overflow_unsure = 0;
        if (w1c_busy) drop_in_w1c = 1;
      end else begin
        credit++;
      end
    endfunction

    // ------------------------------------------------------------------
    // one clock edge; the arguments are the values sampled at that edge

    function string step(bit rst_n, bit enq_valid, bit enq_ready, int enq_conn, int enq_ptr,
                         bit dep_valid, int dep_conn, int dep_ptr, bit dep_credit, bit dep_credit_ready);
      string err;
      bit take_effect;
      cycle++;
      reset_event = 0;
      dep_event = 0;
      dep_emptied = 0;
      enq_event = 0;
      insert_event = 0;
      mb_event_start = 0;
      mb_event_end = 0;
      credit_hist[cycle & 255] = credit;
      overflow_hist[cycle & 255] = overflow;

      // rst_n passes a synchronizer both ways, so the core runs on until the fourth low edge
      err = "";
      if (!rst_n) begin
        rst_low_edges++;
        rst_high_edges = 0;
      end else begin
        if (rst_low_edges > 0) begin
          rst_rise = cycle;
          if (rst_low_edges < reset_delay)
            err = $sformatf("bench: rst_n low for only %0d cycles", rst_low_edges);
        end
        rst_low_edges = 0;
        rst_high_edges++;
      end
      take_effect = rst_low_edges == reset_delay;

      if (err == "") err = edge_checks(rst_n, enq_valid, enq_ready, enq_conn, enq_ptr,
                                       dep_valid, dep_conn, dep_ptr, dep_credit, dep_credit_ready);

      // cells taken up to this edge are dropped with the lists
      if (take_effect) begin
        if (mb_hold) mb_abort();
        mb_armed = 0;
        closed_after = cycle;
        core_reset();
        seen_reset = 1;
        in_reset = 1;
        reset_at = cycle;
        reset_event = 1;
      end
      return err;
    endfunction

    function string edge_checks(bit rst_n, bit enq_valid, bit enq_ready, int enq_conn, int enq_ptr,
                                bit dep_valid, int dep_conn, int dep_ptr, bit dep_credit,
                                bit dep_credit_ready);
      string err;
      longint now_k;
      int r, bound;
      bit held, hold_sure;
      if (!seen_reset) return "";

      // A started memory test shows first as dep_credit_ready low, at S + 2
      if (mb_armed && cycle > mb_armed_until) mb_armed = 0;
      if (mb_armed && !in_reset && !dep_credit_ready) mb_begin();

      // the test ends: dep_credit_ready rises at F + 1, and initialization follows
      if (in_reset && mb_hold && dep_credit_ready) mb_finish();

      // core reset: the outputs hold their reset values up to the edge at which it ends
      if (in_reset) begin
        if (!mb_hold && rst_n && rst_high_edges == reset_delay) begin
          in_reset = 0;
          rst_end = cycle;
        end
        if (dep_valid) return mb_hold ? "dep_valid high during the memory test" : "dep_valid high during core reset";
        if (enq_ready) return mb_hold ? "enq_ready high during the memory test" : "enq_ready high during core reset";
        if (dep_conn != 0 || dep_ptr != 0)
          return mb_hold ? "dep_conn or dep_ptr not 0 during the memory test" : "dep_conn or dep_ptr not 0 during core reset";
        if (dep_credit_ready) return "dep_credit_ready high during core reset";
        return "";
      end
      // While credit_hold is set the counter stays at 0. Between a write of the bit and its
      // response either value may be in force.
      held = !dep_credit_ready;
      hold_sure = !hold_busy && !hold_unsure;
      if (held && !hold && hold_sure) return "dep_credit_ready low outside a core reset or a credit hold";
      if (!held && hold && hold_sure) return "dep_credit_ready high while credit_hold is set";
      if (dep_valid && hold && hold_sure) return "dep_valid while credit_hold is set";

      // initialization
      if (!running) begin
        if (dep_conn != 0 || dep_ptr != 0) return "dep_conn or dep_ptr not 0 after core reset";
        if (dep_valid) return "dep_valid high during initialization";
        if (!enq_ready) begin
          if (cycle - rst_rise >= INIT_MAX)
            return $sformatf("initialization not over %0d cycles after rst_n rose", INIT_MAX);
          if (dep_credit && dep_credit_ready) add_credit();
          return "";
        end
        if (cycle - rst_end < INIT_MIN)
          return $sformatf("enq_ready high %0d cycles after the core reset ended, before initialization could end",
                           cycle - rst_end);
        running = 1;
        init_cycle = cycle;
        elig_dirty = 1;
      end
      now_k = now_slot();

      // latency bound, judged on the state of this cycle
      if (opp_start < 0 && credit > 0 && cycle - last_dep >= SLOT && eligible(now_k))
        opp_start = cycle;
      r = nrewritten;
      bound = LATENCY + SLOT * r;

      if (dep_valid) begin
        err = departure(dep_conn, dep_ptr, now_k);
        if (err != "") return err;
        opp_start = -1;
      end else begin
        if (dep_conn != last_conn || dep_ptr != last_ptr)
          return $sformatf("dep_conn/dep_ptr moved to %0d/%0d between departures (last %0d/%0d)",
                           dep_conn, dep_ptr, last_conn, last_ptr);
        if (opp_start >= 0 && cycle - opp_start >= bound)
          return $sformatf("no departure in cycles %0d..%0d although credit, spacing and an eligible visible entry were there",
                           opp_start, cycle);
      end

      // enqueue, its wait and the mean rate of a continuous offer. The wait is held to
      // ENQ_WAIT + SLOT r with the largest r seen during it.
      if (r > 0) begin
        err = offer_end();
        if (err != "") return err;
      end else if (enq_valid && offer_from < 0) begin
        offer_from = cycle;
      end
      if (enq_valid) enq_wait_r = int'(max2(enq_wait_r, r));
      if (enq_valid && enq_ready) begin
        err = enqueue(enq_conn, enq_ptr, now_k);
        if (err != "") return err;
        max_enq_wait = int'(max2(max_enq_wait, enq_wait + 1));
        enq_wait = 0;
        enq_wait_r = 0;
        if (offer_from >= 0) begin
          offer_cells++;
          offer_last = cycle;
        end
      end else if (enq_valid) begin
        enq_wait++;
        if (enq_wait >= ENQ_WAIT + SLOT * enq_wait_r)
          return $sformatf("enqueue offered for %0d cycles without being accepted, with %0d rewritten connections waiting",
                           enq_wait, enq_wait_r);
      end else begin
        enq_wait = 0;
        enq_wait_r = 0;
        err = offer_end();
        if (err != "") return err;
      end

      if (dep_valid) credit--;
      if (dep_credit && dep_credit_ready) add_credit();
      if (held) begin
        credit = 0;
        opp_start = -1;
      end
      return "";
    endfunction

    // Judge a continuous offer when enq_valid falls; call it also at the end of a run
    function string offer_end();
      longint span;
      span = offer_last - offer_from + 1;
      if (offer_cells > long_offer_cells) begin
        long_offer_cells = offer_cells;
        long_offer_cycles = span;
      end
      if (offer_cells >= MEAN_CELLS) begin
        judged_offers++;
        if (span > longint'(SLOT) * offer_cells + MEAN_SLACK)
          return $sformatf("continuous offer from cycle %0d: %0d cells took %0d cycles, %0.2f a cell",
                           offer_from, offer_cells, span, real'(span) / real'(offer_cells));
      end
      offer_from = -1;
      offer_last = -1;
      offer_cells = 0;
      return "";
    endfunction

    // ------------------------------------------------------------------

    function string departure(int c, int p, longint now_k);
      string err;
      int nxt;
      if (cycle - last_dep < SLOT)
        return $sformatf("departures %0d cycles apart", cycle - last_dep);
      if (credit == 0)
        return $sformatf("departure of connection %0d with no credit", c);
      if (count[c] == 0)
        return $sformatf("departure of connection %0d, pointer %0d, whose list is empty", c, p);
      if (head[c] != p)
        return $sformatf("connection %0d sent pointer %0d, its head is %0d", c, p, head[c]);
      if (e_lo[c] > now_k)
        return $sformatf("connection %0d sent at now=%0d, its E is at least %0d", c, now_k, e_lo[c]);
      for (int i = 0; i < nback; i++) begin
        int o;
        o = blist[i];
        if (o != c && vis[o] <= cycle && e_hi[o] < e_lo[c])
          return $sformatf("connection %0d (E>=%0d) sent while connection %0d (E<=%0d, visible since %0d) waits",
                           c, e_lo[c], o, e_hi[o], vis[o]);
      end
      err = gcra(c, now_k);
      if (err != "") return err;

      live[p] = 0;
      cells--;
      count[c]--;
      if (rewritten[c]) begin
        rewritten[c] = 0;
        nrewritten--;
      end
      if (count[c] == 0) begin
        back_remove(c);
        vis[c] = FAR;
        dep_emptied = 1;
      end else begin
        nxt = link[p];
        head[c] = nxt;
        e_extra[c] = -FAR;
        vis[c] = cycle + STAY_VISIBLE;
        // the enqueue of the new head may have been applied after this departure
        if (accepted[nxt] + NEW_VISIBLE >= cycle) begin
          e_extra[c] = slot_at(accepted[nxt] + NEW_VISIBLE);
          vis[c] = max2(vis[c], accepted[nxt] + NEW_VISIBLE);
        end
        set_e_from_cand(c);
        // a write still open may yet change the pair that the next check uses
        if (write_open(c)) rewrite(c);
      end
      last_dep = cycle;
      last_conn = c;
      last_ptr = p;
      last_dep_of[c] = cycle;
      departures++;
      dep_event = 1;
      dep_event_conn = c;
      dep_event_ptr = p;
      elig_dirty = 1;
      push_history(c);
      return "";
    endfunction

    function void set_e_from_cand(int c);
      e_exact[c] = 1;
      e_lo[c] = FAR;
      e_hi[c] = -FAR;
      for (int k = 0; k < ncand[c]; k++) begin
        e_lo[c] = min2(e_lo[c], cand_e[c][k]);
        e_hi[c] = max2(e_hi[c], cand_e[c][k]);
      end
      e_hi[c] = max2(e_hi[c], e_extra[c]);
    endfunction

    // Both GCRAs at time t for every candidate state and descriptor version. A departure
    // conforms under the same pairs that its update uses.
    function string gcra(int c, longint t);
      bit [31:0] vp[3], vs[3];
      int np, ns, n;
      longint ip, lp, is, ls, tp, ts, e;
      longint new_p[CANDS], new_s[CANDS], new_e[CANDS];
      bit dup;
      if (!desc_known[0][c] || !desc_known[1][c])
        return $sformatf("bench: connection %0d departed before its descriptor was written", c);
      np = versions(0, c, vp);
      ns = versions(1, c, vs);
      n = 0;
      for (int k = 0; k < ncand[c]; k++)
        for (int i = 0; i < np; i++)
          for (int j = 0; j < ns; j++) begin
            ip = vp[i][15:0];
            lp = vp[i][31:16];
            is = vs[j][15:0];
            ls = vs[j][31:16];
            if (t >= tat_p[c][k] - lp && t >= tat_s[c][k] - ls) begin
              tp = max2(t, tat_p[c][k]) + ip;
              ts = max2(t, tat_s[c][k]) + is;
              e = max2(tp - lp, ts - ls);
              dup = 0;
              for (int m = 0; m < n; m++)
                if (new_p[m] == tp && new_s[m] == ts && new_e[m] == e) dup = 1;
              if (!dup) begin
                if (n == CANDS) return "bench: too many GCRA candidates";
                new_p[n] = tp;
                new_s[n] = ts;
                new_e[n] = e;
                n++;
              end
            end
          end
      if (n == 0) begin
        gcra_violations++;
        return $sformatf("connection %0d sent at t=%0d breaks its GCRA: TAT_p=%0d L_p=%0d TAT_s=%0d L_s=%0d",
                         c, t, tat_p[c][0], vp[0][31:16], tat_s[c][0], vs[0][31:16]);
      end
      ncand[c] = n;
      for (int m = 0; m < n; m++) begin
        tat_p[c][m] = new_p[m];
        tat_s[c][m] = new_s[m];
        cand_e[c][m] = new_e[m];
      end
      return "";
    endfunction

    function string enqueue(int c, int p, longint now_k);
      longint g_lo, g_hi;
      if (live[p])
        return $sformatf("bench: pointer %0d enqueued while still held", p);
      if (!desc_known[0][c] || !desc_known[1][c])
        return $sformatf("bench: cell for connection %0d before its descriptor", c);
      live[p] = 1;
      accepted[p] = cycle;
      link[p] = 0;
      cells++;
      if (count[c] == 0) begin
        head[c] = p;
        tail[c] = p;
        count[c] = 1;
        ht_known[c] = 1;
        gcra_bound(c, g_lo, g_hi);
        e_exact[c] = 0;
        e_extra[c] = -FAR;
        e_lo[c] = max2(now_k, g_lo);
        e_hi[c] = max2(slot_at(cycle + NEW_VISIBLE), g_hi);
        // applied before a departure in this same cycle, E is exact
        if (last_dep_of[c] == cycle) e_lo[c] = g_lo;
        vis[c] = cycle + NEW_VISIBLE;
        back_add(c);
        if (write_open(c)) rewrite(c);
        inserts++;
        insert_event = 1;
        insert_conn = c;
      end else begin
        link[tail[c]] = p;
        tail[c] = p;
        count[c]++;
      end
      enqueues++;
      enq_event = 1;
      elig_dirty = 1;
      push_history(c);
      return "";
    endfunction

    // ------------------------------------------------------------------
    // AXI side

    function void write_accept(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      int h, c;
      bit [31:0] v;
      wr_busy = 1;
      wr_addr = addr;
      wr_ignored = mb_hold;
      if (mb_hold) return;
      if (addr == MB_CONTROL && strb[0] && data[0]) begin
        mb_armed = 1;
        mb_armed_until = FAR;
      end else if (addr < 16'h2000) begin
        h = addr[2];
        c = addr[12:3];
        v = desc_busy[h][c] ? desc_new[h][c] : desc_cur[h][c];
        for (int b = 0; b < 4; b++)
          if (strb[b]) v[8*b +: 8] = data[8*b +: 8];
        desc_new[h][c] = v;
        desc_busy[h][c] = 1;
        desc_lost[h][c] = 0;
        if (strb != 4'hf && !desc_known[h][c]) desc_lost[h][c] = 1;
        rewrite(c);
      end else if (addr == 16'h400c && strb[0]) begin
        hold_busy = 1;
        hold_new = data[0];
      end else if (addr == 16'h4000 && strb[0] && data[1]) begin
        w1c_busy = 1;
        w1c_from = cycle;
        drop_in_w1c = 0;
      end
    endfunction

    function void write_done();
      int h, c;
      if (!wr_busy) return;
      wr_busy = 0;
      if (wr_ignored) begin
        wr_ignored = 0;
        return;
      end
      if (wr_addr == MB_CONTROL && mb_armed) begin
        mb_armed_until = cycle + MB_SLACK;
      end else if (wr_addr < 16'h2000) begin
        h = wr_addr[2];
        c = wr_addr[12:3];
        if (desc_lost[h][c]) begin
          desc_busy[h][c] = 0;
          desc_known[h][c] = 0;
          return;
        end
        desc_old[h][c] = desc_cur[h][c];
        desc_cur[h][c] = desc_new[h][c];
        desc_busy[h][c] = 0;
        desc_known[h][c] = 1;
        desc_until[h][c] = cycle;
      end else if (wr_addr == 16'h400c && hold_busy) begin
        hold = hold_new;
        hold_busy = 0;
        hold_unsure = 0;
        hold_until = cycle;
      end else if (w1c_busy) begin
        w1c_busy = 0;
        w1c_until = cycle;
        overflow = 0;
        overflow_unsure = drop_in_w1c;
      end
    endfunction

    // The response of a write was dropped by an AXI reset: the write may or may not have
    // taken effect, so the half stays open until desc_settle.
    function void write_abort();
      int h, c;
      if (!wr_busy) return;
      wr_busy = 0;
      if (wr_ignored) begin
        wr_ignored = 0;
        return;
      end
      if (wr_addr == MB_CONTROL && mb_armed) begin
        mb_armed_until = cycle + MB_SLACK;
      end else if (wr_addr < 16'h2000) begin
        h = wr_addr[2];
        c = wr_addr[12:3];
        desc_lost[h][c] = 1;
      end else if (wr_addr == 16'h400c && hold_busy) begin
        hold_busy = 0;
        hold_unsure = 1;
        hold_until = cycle;
      end else if (w1c_busy) begin
        w1c_busy = 0;
        w1c_until = cycle;
        overflow_unsure = 1;
      end
    endfunction

    function string desc_settle(int h, int c, bit [31:0] value);
      if (desc_busy[h][c] && desc_lost[h][c]) begin
        if (value != desc_cur[h][c] && value != desc_new[h][c])
          return $sformatf("descriptor %0d.%0d reads %08h after a dropped write, neither %08h nor %08h",
                           c, h, value, desc_cur[h][c], desc_new[h][c]);
        desc_old[h][c] = desc_cur[h][c];
        desc_cur[h][c] = value;
        desc_busy[h][c] = 0;
        desc_lost[h][c] = 0;
        desc_until[h][c] = cycle;
      end
      return "";
    endfunction

    function void axi_reset();
      cap_valid = 0;
      write_abort();
    endfunction

    // Descriptor rewrite that a test makes on purpose while the connection departs
    function void race_begin(int h, int c, bit [31:0] a, bit [31:0] b);
      race[h][c] = 1;
      race_a[h][c] = a;
      race_b[h][c] = b;
    endfunction

    function void race_end(int h, int c);
      race[h][c] = 0;
    endfunction

    // True if a 20-bit TAT read matches the model's value, allowing for the scrubber
    function bit tat_match(bit [19:0] v, longint m, longint now_hi);
      if (v == m[19:0]) return 1;
      return m < now_hi && longint'(v) > m && longint'(v) <= now_hi;
    endfunction

    function bit word_match(int c, int t, int k, bit [31:0] low, bit [31:0] high, bit use_high, longint now_hi);
      bit [19:0] rs;
      rs[11:0] = low[31:20];
      rs[19:12] = use_high ? high[7:0] : h_tat_s[c][t][k][19:12];
      if (!tat_match(low[19:0], h_tat_p[c][t][k], now_hi)) return 0;
      if (!tat_match(rs, h_tat_s[c][t][k], now_hi)) return 0;
      if (!use_high) return 1;
      if (high[31]) return 0;
      if (high[30] != h_back[c][t]) return 0;
      if (h_known[c][t] && (high[18:8] != h_head[c][t][10:0] || high[29:19] != h_tail[c][t][10:0])) return 0;
      return 1;
    endfunction

    // Compare a state word with every snapshot alive in [from, to]
    function int state_match(int c, bit [31:0] low, bit [31:0] high, bit use_high, longint from, longint to);
      int t, older;
      longint end_at;
      bit covered;
      longint now_hi;
      now_hi = slot_at(to);
      end_at = FAR;
      covered = 0;
      t = h_top[c];
      for (int n = 0; n < h_len[c]; n++) begin
        if (h_start[c][t] <= to && end_at >= from)
          for (int k = 0; k < h_ncand[c][t]; k++)
            if (word_match(c, t, k, low, high, use_high, now_hi)) return 1;
        if (h_start[c][t] <= from) covered = 1;
        end_at = h_start[c][t];
        t = (t + HISTORY - 1) % HISTORY;
      end
      return covered ? 0 : -1;
    endfunction

    // Judge a read answered at k_r; call it READ_AFTER cycles after the answer
    function string check_read(bit [15:0] addr, bit [31:0] data, longint k_ar, longint k_r);
      string err;
      err = judge_read(addr, data, k_ar, k_r);
      if (err == "") return "";
      return $sformatf("%s (read taken at cycle %0d, answered at %0d)", err, k_ar, k_r);
    endfunction

    function string judge_read(bit [15:0] addr, bit [31:0] data, longint k_ar, longint k_r);
      int h, c, r;
      longint from, to, lo, hi;
      bit ok;
      from = k_ar - READ_BEFORE;
      to = k_r + READ_AFTER;

      // The test's own words are judged by the test. Every other word reads 0 while it runs, but
      // for the captured high state word, and a low state word read then captures 0.
      if (addr >= MB_CONTROL && addr <= MB_READ) return "";
      if (k_r > mb_s && k_r <= mb_f + MB_SLACK && !(addr >= 16'h2000 && addr < 16'h4000 && addr[2])) begin
        if (addr >= 16'h2000 && addr < 16'h4000) begin
          cap_valid = k_r > mb_s + MB_SLACK && k_r <= mb_f;
          cap_zero = 1;
        end
        if (data == 0) return "";
        if (k_r > mb_s + MB_SLACK && k_r <= mb_f)
          return $sformatf("word %04h reads %08h during the memory test", addr, data);
      end

      if (addr < 16'h2000) begin
        h = addr[2];
        c = addr[12:3];
        if (!desc_known[h][c] && !desc_busy[h][c]) return "";
        if (data == desc_cur[h][c]) return "";
        if (desc_busy[h][c] && data == desc_new[h][c]) return "";
        if (desc_until[h][c] >= k_ar - 2 && data == desc_old[h][c]) return "";
        return $sformatf("descriptor word %04h reads %08h, expected %08h", addr, data, desc_cur[h][c]);
      end
      if (addr < 16'h4000) begin
        c = addr[12:3];
        if (!addr[2]) begin
          r = state_match(c, data, 0, 0, from, to);
          if (r == 0)
            return $sformatf("state low word of connection %0d reads %08h (TAT_p %0d, TAT_s %0d)",
                             c, data, tat_p[c][0], tat_s[c][0]);
          if (r < 0) inconclusive_reads++;
          cap_valid = 1;
          cap_zero = 0;
          cap_conn = c;
          cap_low = data;
          cap_from = from;
          cap_to = to;
          return "";
        end
        if (!cap_valid) return "";
        if (cap_zero) return (data == 0) ? "" : $sformatf("state high word reads %08h, captured 0 during the memory test", data);
        r = state_match(cap_conn, cap_low, data, 1, cap_from, cap_to);
        if (r == 0)
          return $sformatf("state of connection %0d reads %08h_%08h; model TAT_p %0d TAT_s %0d head %0d tail %0d count %0d",
                           cap_conn, data, cap_low, tat_p[cap_conn][0], tat_s[cap_conn][0],
                           head[cap_conn], tail[cap_conn], count[cap_conn]);
        if (r < 0) inconclusive_reads++;
        return "";
      end
      case (addr)
        16'h4000: begin
          if (data[31:2] != 0 || !data[0])
            return $sformatf("status reads %08h", data);
          if (overflow_unsure || w1c_busy || (w1c_until >= k_ar - 2)) return "";
          for (longint k = k_ar - 2; k <= k_r + 2; k++)
            if (overflow_hist[k & 255] == data[1]) return "";
          return $sformatf("status reads credit_overflow=%0d, model %0d", data[1], overflow);
        end
        16'h4004: begin
          lo = slot_at(k_ar - 2);
          hi = slot_at(k_r + 2);
          if (data[31:20] != 0 || longint'(data[19:0]) < lo || longint'(data[19:0]) > hi)
            return $sformatf("now reads %0d, model %0d..%0d", data, lo, hi);
          return "";
        end
        16'h400c: begin
          if (data[31:1] != 0) return $sformatf("credit_hold word reads %08h", data);
          if (hold_busy || hold_unsure || hold_until >= k_ar - 2) return "";
          if (data[0] != hold) return $sformatf("credit_hold reads %0d, model %0d", data[0], hold);
        end
        16'h4008: begin
          if (data[31:4] == 0)
            for (longint k = k_ar - 2; k <= k_r + 2; k++)
              if (credit_hist[k & 255] == int'(data)) return "";
          return $sformatf("credit reads %0d, model %0d", data, credit);
        end
        default:
          if (data != 0) return $sformatf("unmapped word %04h reads %08h", addr, data);
      endcase
      return "";
    endfunction

    // Keep only the GCRA candidates that a quiet state read shows
    function string resolve(int c, bit [31:0] low, bit [31:0] high, longint k_r);
      int n;
      bit [19:0] rs;
      longint now_hi;
      now_hi = slot_at(k_r + READ_AFTER);
      rs = {high[7:0], low[31:20]};
      n = 0;
      for (int k = 0; k < ncand[c]; k++)
        if (tat_match(low[19:0], tat_p[c][k], now_hi) && tat_match(rs, tat_s[c][k], now_hi)) begin
          tat_p[c][n] = tat_p[c][k];
          tat_s[c][n] = tat_s[c][k];
          cand_e[c][n] = cand_e[c][k];
          n++;
        end
      if (n == 0)
        return $sformatf("state of connection %0d (TAT_p %0d, TAT_s %0d) matches no descriptor version",
                         c, low[19:0], rs);
      ncand[c] = n;
      if (count[c] != 0 && e_exact[c]) set_e_from_cand(c);
      elig_dirty = 1;
      push_history(c);
      return "";
    endfunction

    // ------------------------------------------------------------------
    // memory test

    // S + 2: the hold took effect at S + 1, with this edge's outputs already low
    function void mb_begin();
      mb_armed = 0;
      mb_hold = 1;
      mb_s = cycle - 2;
      mb_f = FAR;
      mb_event_start = 1;
      core_reset();
      seen_reset = 1;
      in_reset = 1;
      reset_at = cycle - 1;
      reset_event = 1;
      if (wr_busy) wr_ignored = 1;
      for (int h = 0; h < 2; h++)
        for (int c = 0; c < CONNS; c++) begin
          desc_busy[h][c] = 0;
          desc_lost[h][c] = 0;
          race[h][c] = 0;
        end
    endfunction

    // F + 2: every SRAM reads 0, the descriptors included. A descriptor write still in flight may
    // be carried out after initialization, so its half is left unknown.
    function void mb_finish();
      int h, c;
      mb_hold = 0;
      mb_f = cycle - 2;
      mb_event_end = 1;
      in_reset = 0;
      rst_end = cycle - 1;
      rst_rise = cycle - 1;
      closed_after = mb_f;
      for (h = 0; h < 2; h++)
        for (c = 0; c < CONNS; c++) begin
          desc_cur[h][c] = 0;
          desc_old[h][c] = 0;
          desc_new[h][c] = 0;
          desc_known[h][c] = 1;
          desc_until[h][c] = -FAR;
        end
      if (wr_busy && wr_addr < 16'h2000) begin
        desc_known[wr_addr[2]][wr_addr[12:3]] = 0;
        wr_ignored = 1;
      end
    endfunction

    // a core reset ends the test, and every SRAM's content is unknown
    function void mb_abort();
      mb_hold = 0;
      mb_f = cycle;
      if (wr_busy) wr_ignored = 1;
      for (int h = 0; h < 2; h++)
        for (int c = 0; c < CONNS; c++) begin
          desc_known[h][c] = 0;
          desc_busy[h][c] = 0;
          desc_lost[h][c] = 0;
        end
    endfunction

  endclass

endpackage
