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
  // MEAN_SLACK cycles over, which is two of the longest single waits.
  localparam int MEAN_CELLS   = 64;
  localparam int MEAN_SLACK   = 2 * ENQ_WAIT;

  // A descriptor write answered this close to a departure may or may not be seen by it
  localparam int DESC_SLACK   = 16;

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  class shp_model;

    // time base
    longint cycle;
    bit     seen_reset;
    bit     rst_low;
    longint rst_rise;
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
    longint cand_lp [CONNS][CANDS];   // limits in force when E was set
    longint cand_ls [CONNS][CANDS];
    bit     e_exact [CONNS];
    longint e_extra [CONNS];
    longint e_lo    [CONNS];
    longint e_hi    [CONNS];
    longint vis     [CONNS];
    longint last_dep_of [CONNS];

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
    longint offer_from;
    longint offer_last;
    int     offer_cells;

    // eligibility scan cache
    bit     elig_dirty;
    longint elig_now;
    longint elig_next;

    // write in flight on AXI
    bit        wr_busy;
    bit [15:0] wr_addr;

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
      rst_low = 0;
      running = 0;
      init_cycle = 0;
      rst_rise = 0;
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
      w1c_busy = 0;
      w1c_until = -FAR;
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
        cand_lp[c][0] = 0;
        cand_ls[c][0] = 0;
        e_exact[c] = 1;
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
      credit = 0;
      overflow = 0;
      overflow_unsure = 0;
      drop_in_w1c = 0;
      last_dep = -FAR;
      last_conn = 0;
      last_ptr = 0;
      opp_start = -1;
      enq_wait = 0;
      offer_from = -1;
      offer_last = -1;
      offer_cells = 0;
      elig_dirty = 1;
      cap_valid = 0;
      running = 0;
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

    // The (I, L) pairs that a departure or an insert may use for one half
    function int versions(int h, int c, output bit [31:0] v[3]);
      int n;
      if (race[h][c]) begin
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
                         bit dep_valid, int dep_conn, int dep_ptr, bit dep_credit);
      string err;
      longint now_k;
      cycle++;
      reset_event = 0;
      dep_event = 0;
      dep_emptied = 0;
      enq_event = 0;
      insert_event = 0;
      credit_hist[cycle & 255] = credit;
      overflow_hist[cycle & 255] = overflow;

      // core reset
      if (!rst_n) begin
        if (!rst_low) begin
          core_reset();
          reset_event = 1;
        end
        // from a random start, the first edge may still show the state before the reset acted
        seen_reset = rst_low || seen_reset;
        rst_low = 1;
        if (!seen_reset) return "";
        if (dep_valid) return "dep_valid high during core reset";
        if (enq_ready) return "enq_ready high during core reset";
        if (dep_conn != 0 || dep_ptr != 0) return "dep_conn or dep_ptr not 0 during core reset";
        return "";
      end
      if (rst_low) begin
        rst_low = 0;
        rst_rise = cycle;
      end
      if (!seen_reset) return "";

      // initialization
      if (!running) begin
        if (dep_conn != 0 || dep_ptr != 0) return "dep_conn or dep_ptr not 0 after core reset";
        if (dep_valid) return "dep_valid high during initialization";
        if (!enq_ready) begin
          if (cycle - rst_rise >= INIT_MAX)
            return $sformatf("initialization not over %0d cycles after rst_n rose", INIT_MAX);
          if (dep_credit && cycle >= rst_rise + 2) add_credit();
          return "";
        end
        if (cycle - rst_rise < INIT_MIN)
          return $sformatf("enq_ready high %0d cycles after rst_n rose, before initialization could end",
                           cycle - rst_rise);
        running = 1;
        init_cycle = cycle;
        elig_dirty = 1;
      end
      now_k = now_slot();

      // latency bound, judged on the state of this cycle
      if (opp_start < 0 && credit > 0 && cycle - last_dep >= SLOT && eligible(now_k))
        opp_start = cycle;

      if (dep_valid) begin
        err = departure(dep_conn, dep_ptr, now_k);
        if (err != "") return err;
        opp_start = -1;
      end else begin
        if (dep_conn != last_conn || dep_ptr != last_ptr)
          return $sformatf("dep_conn/dep_ptr moved to %0d/%0d between departures (last %0d/%0d)",
                           dep_conn, dep_ptr, last_conn, last_ptr);
        if (opp_start >= 0 && cycle - opp_start >= LATENCY)
          return $sformatf("no departure in cycles %0d..%0d although credit, spacing and an eligible visible entry were there",
                           opp_start, cycle);
      end

      // enqueue, its wait and the mean rate of a continuous offer
      if (enq_valid && offer_from < 0) offer_from = cycle;
      if (enq_valid && enq_ready) begin
        err = enqueue(enq_conn, enq_ptr, now_k);
        if (err != "") return err;
        max_enq_wait = int'(max2(max_enq_wait, enq_wait + 1));
        enq_wait = 0;
        offer_cells++;
        offer_last = cycle;
      end else if (enq_valid) begin
        enq_wait++;
        if (enq_wait >= ENQ_WAIT)
          return $sformatf("enqueue offered for %0d cycles without being accepted", enq_wait);
      end else begin
        enq_wait = 0;
        err = offer_end();
        if (err != "") return err;
      end

      if (dep_valid) credit--;
      if (dep_credit) add_credit();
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

    // Both GCRAs at time t for every candidate state and descriptor version. A limit that
    // was rewritten while the connection stayed backlogged is judged by either value, since
    // the pending E was set under the old one.
    function string gcra(int c, longint t);
      bit [31:0] vp[3], vs[3];
      int np, ns, n;
      longint ip, lp, is, ls, tp, ts, e;
      longint new_p[CANDS], new_s[CANDS], new_e[CANDS], new_lp[CANDS], new_ls[CANDS];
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
            if ((t >= tat_p[c][k] - lp || t >= tat_p[c][k] - cand_lp[c][k]) &&
                (t >= tat_s[c][k] - ls || t >= tat_s[c][k] - cand_ls[c][k])) begin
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
                new_lp[n] = lp;
                new_ls[n] = ls;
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
        cand_lp[c][m] = new_lp[m];
        cand_ls[c][m] = new_ls[m];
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
        for (int k = 0; k < ncand[c]; k++) begin
          cand_lp[c][k] = desc_cur[0][c][31:16];
          cand_ls[c][k] = desc_cur[1][c][31:16];
        end
        e_exact[c] = 0;
        e_extra[c] = -FAR;
        e_lo[c] = max2(now_k, g_lo);
        e_hi[c] = max2(slot_at(cycle + NEW_VISIBLE), g_hi);
        // applied before a departure in this same cycle, E is exact
        if (last_dep_of[c] == cycle) e_lo[c] = g_lo;
        vis[c] = cycle + NEW_VISIBLE;
        back_add(c);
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
      if (addr < 16'h2000) begin
        h = addr[2];
        c = addr[12:3];
        v = desc_busy[h][c] ? desc_new[h][c] : desc_cur[h][c];
        for (int b = 0; b < 4; b++)
          if (strb[b]) v[8*b +: 8] = data[8*b +: 8];
        desc_new[h][c] = v;
        desc_busy[h][c] = 1;
        desc_lost[h][c] = 0;
        if (strb != 4'hf && !desc_known[h][c]) desc_lost[h][c] = 1;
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
      if (wr_addr < 16'h2000) begin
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
      if (wr_addr < 16'h2000) begin
        h = wr_addr[2];
        c = wr_addr[12:3];
        desc_lost[h][c] = 1;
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
          cap_conn = c;
          cap_low = data;
          cap_from = from;
          cap_to = to;
          return "";
        end
        if (!cap_valid) return "";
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
          cand_lp[c][n] = cand_lp[c][k];
          cand_ls[c][n] = cand_ls[c][k];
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

  endclass

endpackage
