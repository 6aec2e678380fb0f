// Departure port: credit counter, 16-cycle spacing and the departure decision
module shp_dep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        dep_credit,
  input  logic        s_valid,
  input  logic [19:0] s_time,
  input  logic [9:0]  s_conn,
  input  logic [19:0] now,
  input  logic        pf_valid,
  input  logic [9:0]  pf_conn,
  input  logic [10:0] pf_head,
  input  logic        look_done,
  input  logic        look_late,
  input  logic [9:0]  look_conn,
  input  logic [10:0] look_head,
  input  logic        dep_inflight,
  input  logic        dep_hold,
  input  logic        overflow_clear,
  input  logic        credit_hold,
  output logic        decide,
  output logic        dep_valid,
  output logic [9:0]  dep_conn,
  output logic [10:0] dep_ptr,
  output logic        dep_credit_ready,
  output logic [3:0]  credit_count,
  output logic        credit_overflow
);

  // Credits, counted only while the framer can see that we count them. The framer grants its
  // free places again whenever it sees dep_credit_ready low, so a core reset or a credit hold loses
  // no credit.
  logic credit_full;
  logic credit_in;
  logic credit_open;
  logic departed;

  assign credit_full = (credit_count == 4'd15);
  assign credit_in = dep_credit && credit_open;

  // dep_credit_ready drives the port alone, and credit_open is its copy for the counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_credit_ready <= 1'b0;
      credit_open <= 1'b0;
    end else begin
      dep_credit_ready <= !credit_hold;
      credit_open <= !credit_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_overflow <= 1'b0;
    end else begin
      if (credit_in && !departed) begin
        if (credit_full) begin
          credit_overflow <= 1'b1;
        end else begin
          credit_count <= credit_count + 1'b1;
        end
      end else if (!credit_in && departed) begin
        credit_count <= credit_count - 1'b1;
      end
      if (overflow_clear && !(credit_in && !departed && credit_full)) begin
        credit_overflow <= 1'b0;
      end
      if (credit_hold) begin
        credit_count <= '0;
      end
    end
  end

  // Spacing since the last departure
  logic [3:0] gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 4'd15;
    end else if (departed) begin
      gap <= 4'd1;
    end else if (gap != 4'd15) begin
      gap <= gap + 1'b1;
    end
  end

  // Decision
  logic        now_before_e;
  logic        eligible;
  logic        head_known;
  logic        look_hit;

  shp_time_compare u_eligible (
    .a       (now),
    .b       (s_time),
    .a_first (now_before_e)
  );

  assign eligible = !now_before_e;
  // A look-ahead that finds E too early for the descriptor now in force offers no head
  assign look_hit = look_done && !look_late && (look_conn == s_conn);
  assign head_known = look_hit || (pf_valid && (pf_conn == s_conn));
  assign decide = core_ready && s_valid && eligible && head_known && !dep_inflight && !departed && !dep_hold
                  && (credit_count != 4'd0) && (gap == 4'd15);

  // departed is the unit's own copy of dep_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_valid <= 1'b0;
      departed <= 1'b0;
      dep_conn <= '0;
      dep_ptr <= '0;
    end else begin
      dep_valid <= decide;
      departed <= decide;
      if (decide) begin
        dep_conn <= s_conn;
        dep_ptr <= look_hit ? look_head : pf_head;
      end
    end
  end

endmodule
