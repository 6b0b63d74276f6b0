// ============================================================================
// sfb_footprint_b.sv
// Tap end points and kernel widths of both levels
// ============================================================================

module sfb_footprint_b (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     advance,
  input  logic                     tap_valid,
  input  logic [7:0]               tap_tag,
  input  logic [2:0]               tap_map,
  input  logic [3:0]               tap_active,
  input  logic [3:0][19:0]         tap_u,
  input  logic [3:0][19:0]         tap_v,
  input  logic [3:0][21:0]         tap_u_sum,
  input  logic [3:0][21:0]         tap_u_carry,
  input  logic [3:0][21:0]         tap_v_sum,
  input  logic [3:0][21:0]         tap_v_carry,
  input  logic [3:0]               tap_u_negative,
  input  logic [3:0]               tap_v_negative,
  input  logic [3:0][3:0]          tap_level,
  input  logic [3:0]               tap_upper,
  input  logic [3:0][5:0]          tap_shift,

  output logic                     end_valid,
  output logic [7:0]               end_tag,
  output logic [2:0]               end_map,
  output logic [3:0]               end_active,
  output logic [3:0][21:0]         end_u_low,
  output logic [3:0][21:0]         end_u_high,
  output logic [3:0][21:0]         end_v_low,
  output logic [3:0][21:0]         end_v_high,
  output logic [3:0][22:0]         end_fine_kernel,
  output logic [3:0][22:0]         end_coarse_kernel,
  output logic [3:0][3:0]          end_level,
  output logic [3:0]               end_upper
);

  // ==========================================================================
  // Kernel
  // ==========================================================================

  // Kernel half width 2^shift in 1/256 region, given as the mask of the
  // bits at and above the shift, so that Footprint C adds it without a carry
  // chain. Shifts above 21 are held at 21: every such box covers the whole
  // grid after the clamp. A negative shift gives no kernel and an empty mask.
  function automatic logic [22:0] kernel(input logic [6:0] shift);
    logic [22:0] mask;
    if (shift[6]) begin
      mask = '0;
    end else if (shift > 7'd21) begin
      mask = 23'h600000;
    end else begin
      mask = 23'h7fffff << shift[4:0];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Per lane
  // ==========================================================================

  logic [3:0][21:0] u_low;
  logic [3:0][21:0] u_high;
  logic [3:0][21:0] v_low;
  logic [3:0][21:0] v_high;
  logic [3:0][22:0] fine_kernel;
  logic [3:0][22:0] coarse_kernel;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [6:0]  fine_shift;
    logic [6:0]  coarse_shift;
    logic [21:0] start_u;
    logic [21:0] start_v;
    logic [21:0] end_u;
    logic [21:0] end_v;

    assign start_u = {2'b00, tap_u[lane]};
    assign start_v = {2'b00, tap_v[lane]};
    assign end_u   = tap_u_sum[lane] + tap_u_carry[lane];
    assign end_v   = tap_v_sum[lane] + tap_v_carry[lane];

    // The sign of the step orders the two end points, so no comparator
    assign u_low[lane]  = tap_u_negative[lane] ? end_u : start_u;
    assign u_high[lane] = tap_u_negative[lane] ? start_u : end_u;
    assign v_low[lane]  = tap_v_negative[lane] ? end_v : start_v;
    assign v_high[lane] = tap_v_negative[lane] ? start_v : end_v;

    // Without an upper level the coarse box repeats the fine one
    assign fine_shift          = {tap_shift[lane][5], tap_shift[lane]};
    assign coarse_shift        = tap_upper[lane] ? fine_shift + 7'd1 : fine_shift;
    assign fine_kernel[lane]   = kernel(fine_shift);
    assign coarse_kernel[lane] = kernel(coarse_shift);
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic load;
  logic stage_clock;

  assign load = advance & tap_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else if (advance) begin
      end_valid <= tap_valid;
    end
  end

  sfb_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    end_tag           <= tap_tag;
    end_map           <= tap_map;
    end_active        <= tap_active;
    end_u_low         <= u_low;
    end_u_high        <= u_high;
    end_v_low         <= v_low;
    end_v_high        <= v_high;
    end_fine_kernel   <= fine_kernel;
    end_coarse_kernel <= coarse_kernel;
    end_level         <= tap_level;
    end_upper         <= tap_upper;
  end

endmodule
