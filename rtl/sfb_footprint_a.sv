// ============================================================================
// sfb_footprint_a.sv
// Trilinear levels, kernel shifts and far end points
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
  output logic [3:0][19:0]         tap_u,
  output logic [3:0][19:0]         tap_v,
  output logic [3:0][21:0]         tap_u_sum,
  output logic [3:0][21:0]         tap_u_carry,
  output logic [3:0][21:0]         tap_v_sum,
  output logic [3:0][21:0]         tap_v_carry,
  output logic [3:0]               tap_u_negative,
  output logic [3:0]               tap_v_negative,
  output logic [3:0][3:0]          tap_level,
  output logic [3:0]               tap_upper,
  output logic [3:0][5:0]          tap_shift
);

  // ==========================================================================
  // Far end point
  // ==========================================================================

  // Start plus taps times step, reduced to a sum and a carry word. Both are
  // kept at 22 bits, because only their sum modulo 2^22 is the signed result.
  function automatic logic [43:0] far_end(input logic [19:0] start,
                                          input logic [3:0]  taps,
                                          input logic [11:0] step);
    logic [3:0][21:0] partial;
    logic [21:0]      sum_1;
    logic [21:0]      carry_1;
    logic [21:0]      sum_2;
    logic [21:0]      carry_2;
    logic [21:0]      sum_3;
    logic [21:0]      carry_3;
    logic [21:0]      base;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      partial[bit_index] = taps[bit_index] ? (22'(signed'(step)) << bit_index) : 22'd0;
    end
    base    = {2'b00, start};
    sum_1   = partial[0] ^ partial[1] ^ partial[2];
    carry_1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    sum_2   = sum_1 ^ carry_1 ^ partial[3];
    carry_2 = ((sum_1 & carry_1) | (sum_1 & partial[3]) | (carry_1 & partial[3])) << 1;
    sum_3   = sum_2 ^ carry_2 ^ base;
    carry_3 = ((sum_2 & carry_2) | (sum_2 & base) | (carry_2 & base)) << 1;
    return {sum_3, carry_3};
  endfunction

  // ==========================================================================
  // Per lane
  // ==========================================================================

  logic [3:0]                      region_size;
  logic [3:0][21:0]                u_sum;
  logic [3:0][21:0]                u_carry;
  logic [3:0][21:0]                v_sum;
  logic [3:0][21:0]                v_carry;
  logic [3:0]                      u_negative;
  logic [3:0]                      v_negative;
  logic [3:0][3:0]                 level;
  logic [3:0]                      upper;
  logic [3:0][5:0]                 shift;

  assign region_size = region_log2[4*head_map +: 4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign {u_sum[lane], u_carry[lane]} = far_end(head_u[20*lane +: 20], head_aniso[4*lane +: 4],
                                                  head_axis_u[12*lane +: 12]);
    assign {v_sum[lane], v_carry[lane]} = far_end(head_v[20*lane +: 20], head_aniso[4*lane +: 4],
                                                  head_axis_v[12*lane +: 12]);

    assign u_negative[lane] = head_axis_u[12*lane + 11];
    assign v_negative[lane] = head_axis_v[12*lane + 11];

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
    tap_tag        <= head_tag;
    tap_map        <= head_map;
    tap_active     <= head_lane_mask;
    for (int lane = 0; lane < 4; lane++) begin
      tap_u[lane] <= head_u[20*lane +: 20];
      tap_v[lane] <= head_v[20*lane +: 20];
    end
    tap_u_sum      <= u_sum;
    tap_u_carry    <= u_carry;
    tap_v_sum      <= v_sum;
    tap_v_carry    <= v_carry;
    tap_u_negative <= u_negative;
    tap_v_negative <= v_negative;
    tap_level      <= level;
    tap_upper      <= upper;
    tap_shift      <= shift;
  end

endmodule
