// Dual GCRA arithmetic in two register stages
module shp_gcra (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [19:0] diff_peak;
  logic [19:0] diff_sust;
  logic [19:0] base_peak;
  logic [19:0] base_sust;
  logic        stage1_departure;
  logic [19:0] stage1_reference;
  logic [15:0] stage1_lim_peak;
  logic [15:0] stage1_lim_sust;

  assign diff_peak = tat_peak - reference;
  assign diff_sust = tat_sust - reference;
  assign base_peak = (departure && diff_peak[19]) ? reference : tat_peak;
  assign base_sust = (departure && diff_sust[19]) ? reference : tat_sust;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tat_peak_next <= '0;
      tat_sust_next <= '0;
      stage1_departure <= 1'b0;
      stage1_reference <= '0;
      stage1_lim_peak <= '0;
      stage1_lim_sust <= '0;
    end else if (start) begin
      tat_peak_next <= base_peak + (departure ? {4'd0, inc_peak} : 20'd0);
      tat_sust_next <= base_sust + (departure ? {4'd0, inc_sust} : 20'd0);
      stage1_departure <= departure;
      stage1_reference <= reference;
      stage1_lim_peak <= lim_peak;
      stage1_lim_sust <= lim_sust;
    end
  end

  // Stage 2: E = max(TAT_p - L_p, TAT_s - L_s), and at least now for a new backlog
  logic [19:0] bound_peak;
  logic [19:0] bound_sust;
  logic [19:0] diff_bounds;
  logic [19:0] later_bound;
  logic [19:0] diff_now;
  logic [19:0] eligible_comb;

  assign bound_peak = tat_peak_next - {4'd0, stage1_lim_peak};
  assign bound_sust = tat_sust_next - {4'd0, stage1_lim_sust};
  assign diff_bounds = bound_peak - bound_sust;
  assign later_bound = diff_bounds[19] ? bound_sust : bound_peak;
  assign diff_now = later_bound - stage1_reference;
  assign eligible_comb = (!stage1_departure && diff_now[19]) ? stage1_reference : later_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_comb;
    end
  end

endmodule
