// ============================================================================
// sfb_footprint_a.sv
// Trilinear levels, kernel shifts and tap end points
// ============================================================================

module sfb_footprint_a (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     advance,
  input  logic                     head_valid,
  input  logic [7:0]               head_tag,
  input  logic [2:0]               head_map,
  input  logic [3:0]               head_lane_mask,
  input  logic [79:0]              head_u,
  input  logic [79:0]              head_v,
  input  logic [31:0]              head_lod,
  input  logic [15:0]              head_aniso,
  input  logic [47:0]              head_axis_u,
  input  logic [47:0]              head_axis_v,
  input  logic [31:0]              region_log2,

  output logic                     tap_valid,
  output logic [7:0]               tap_tag,
  output logic [2:0]               tap_map,
  output logic [3:0]               tap_active,
  output logic [3:0][21:0]         tap_u_low,
  output logic [3:0][21:0]         tap_u_high,
  output logic [3:0][21:0]         tap_v_low,
  output logic [3:0][21:0]         tap_v_high,
  output logic [3:0][3:0]          tap_level,
  output logic [3:0]               tap_upper,
  output logic [3:0][5:0]          tap_shift
);

  // ==========================================================================
  // Per lane
  // ==========================================================================

  logic [3:0]                      region_size;
  logic [3:0][21:0]                u_low;
  logic [3:0][21:0]                u_high;
  logic [3:0][21:0]                v_low;
  logic [3:0][21:0]                v_high;
  logic [3:0][3:0]                 level;
  logic [3:0]                      upper;
  logic [3:0][5:0]                 shift;

  assign region_size = region_log2[4*head_map +: 4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [4:0]  taps;
    logic signed [11:0] step_u;
    logic signed [11:0] step_v;
    logic signed [21:0] start_u;
    logic signed [21:0] start_v;
    logic signed [21:0] end_u;
    logic signed [21:0] end_v;

    assign taps    = signed'({1'b0, head_aniso[4*lane +: 4]});
    assign step_u  = signed'(head_axis_u[12*lane +: 12]);
    assign step_v  = signed'(head_axis_v[12*lane +: 12]);
    assign start_u = signed'({2'b00, head_u[20*lane +: 20]});
    assign start_v = signed'({2'b00, head_v[20*lane +: 20]});

    assign end_u = start_u + taps * step_u;
    assign end_v = start_v + taps * step_v;

    // The sign of the step orders the two end points, so no comparator
    assign u_low[lane]  = step_u[11] ? end_u : start_u;
    assign u_high[lane] = step_u[11] ? start_u : end_u;
    assign v_low[lane]  = step_v[11] ? end_v : start_v;
    assign v_high[lane] = step_v[11] ? start_v : end_v;

    assign level[lane] = head_lod[8*lane+4 +: 4];
    assign upper[lane] = (head_lod[8*lane +: 4] != 4'd0) & (level[lane] != 4'd15);
    assign shift[lane] = {2'b00, level[lane]} + 6'd7 - {2'b00, region_size};
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic load;
  logic stage_clock;

  assign load = advance & head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else if (advance) begin
      tap_valid <= head_valid;
    end
  end

  sfb_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    tap_tag    <= head_tag;
    tap_map    <= head_map;
    tap_active <= head_lane_mask;
    tap_u_low  <= u_low;
    tap_u_high <= u_high;
    tap_v_low  <= v_low;
    tap_v_high <= v_high;
    tap_level  <= level;
    tap_upper  <= upper;
    tap_shift  <= shift;
  end

endmodule
