// Dual GCRA arithmetic in two register stages
module shp_gcra (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        departure,
  input  logic [19:0] reference,
  input  logic [19:0] tat_peak,
  input  logic [19:0] tat_sust,
  input  logic [15:0] inc_peak,
  input  logic [15:0] lim_peak,
  input  logic [15:0] inc_sust,
  input  logic [15:0] lim_sust,
  output logic [19:0] tat_peak_next,
  output logic [19:0] tat_sust_next,
  output logic [19:0] eligible
);

  // Stage 1: TAT' = max(t, TAT) + I at a departure, TAT unchanged otherwise
  logic        peak_behind;
  logic        sust_behind;
  logic        stage1_departure;
  logic [19:0] stage1_reference;
  logic [15:0] stage1_lim_peak;
  logic [15:0] stage1_lim_sust;

  shp_time_compare u_peak_behind (
    .a       (tat_peak),
    .b       (reference),
    .a_first (peak_behind)
  );

  shp_time_compare u_sust_behind (
    .a       (tat_sust),
    .b       (reference),
    .a_first (sust_behind)
  );

  // Both sums are formed beside the compare, which only selects one of them
  logic [19:0] step_peak;
  logic [19:0] step_sust;
  logic [19:0] from_tat_peak;
  logic [19:0] from_tat_sust;
  logic [19:0] from_reference_peak;
  logic [19:0] from_reference_sust;

  assign step_peak = departure ? {4'd0, inc_peak} : 20'd0;
  assign step_sust = departure ? {4'd0, inc_sust} : 20'd0;
  assign from_tat_peak = tat_peak + step_peak;
  assign from_tat_sust = tat_sust + step_sust;
  assign from_reference_peak = reference + {4'd0, inc_peak};
  assign from_reference_sust = reference + {4'd0, inc_sust};

  // No reset: the stage is read only by the job that started it
  logic gclk;

  shp_clock_gate u_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    tat_peak_next <= (departure && peak_behind) ? from_reference_peak : from_tat_peak;
    tat_sust_next <= (departure && sust_behind) ? from_reference_sust : from_tat_sust;
    stage1_departure <= departure;
    stage1_reference <= reference;
    stage1_lim_peak <= lim_peak;
    stage1_lim_sust <= lim_sust;
  end

  // Stage 2, registered by the user: E = max(TAT_p - L_p, TAT_s - L_s), at least now for a new backlog
  logic [19:0] bound_peak;
  logic [19:0] bound_sust;
  logic        peak_first;
  logic        bound_behind;
  logic [19:0] later_bound;

  assign bound_peak = tat_peak_next - {4'd0, stage1_lim_peak};
  assign bound_sust = tat_sust_next - {4'd0, stage1_lim_sust};

  shp_time_compare u_bounds (
    .a       (bound_peak),
    .b       (bound_sust),
    .a_first (peak_first)
  );

  assign later_bound = peak_first ? bound_sust : bound_peak;

  shp_time_compare u_bound_now (
    .a       (later_bound),
    .b       (stage1_reference),
    .a_first (bound_behind)
  );

  assign eligible = (!stage1_departure && bound_behind) ? stage1_reference : later_bound;

endmodule
