// ============================================================================
// sfb_footprint_b.sv
// Clamped region ranges of both levels
// ============================================================================

module sfb_footprint_b (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     tap_valid,
  input  logic [7:0]               tap_tag,
  input  logic [2:0]               tap_map,
  input  logic [3:0]               tap_active,
  input  logic [3:0][21:0]         tap_u_low,
  input  logic [3:0][21:0]         tap_u_high,
  input  logic [3:0][21:0]         tap_v_low,
  input  logic [3:0][21:0]         tap_v_high,
  input  logic [3:0][3:0]          tap_level,
  input  logic [3:0]               tap_upper,
  input  logic [3:0][5:0]          tap_shift,

  input  logic                     box_release,
  output logic                     front_stall,

  output logic                     box_valid,
  output logic [7:0]               box_tag,
  output logic [2:0]               box_map,
  output logic [3:0]               box_active,
  output logic [3:0][3:0]          box_level,
  output logic [3:0]               box_coarse_on,
  output logic [3:0][11:0]         box_fine_x0,
  output logic [3:0][11:0]         box_fine_x1,
  output logic [3:0][11:0]         box_fine_y0,
  output logic [3:0][11:0]         box_fine_y1,
  output logic [3:0][11:0]         box_coarse_x0,
  output logic [3:0][11:0]         box_coarse_x1,
  output logic [3:0][11:0]         box_coarse_y0,
  output logic [3:0][11:0]         box_coarse_y1
);

  localparam int LANE_BITS = 102;
  localparam int BOX_BITS  = 11 + 4 * LANE_BITS;

  // ==========================================================================
  // Range arithmetic
  // ==========================================================================

  // Kernel half width 2^shift in 1/256 region. Shifts above 21 are held at 21:
  // every such box already covers the whole grid after the clamp.
  function automatic logic signed [22:0] kernel(input logic [5:0] shift);
    logic signed [22:0] width;
    if (shift[5]) begin
      width = '0;
    end else if (shift > 6'd21) begin
      width = 23'sd1 <<< 21;
    end else begin
      width = 23'sd1 <<< shift;
    end
    return width;
  endfunction

  function automatic logic [11:0] clamp_region(input logic signed [22:0] position);
    logic [11:0] region;
    if (position[22]) begin
      region = '0;
    end else if (position[21:20] != 2'b00) begin
      region = 12'd4095;
    end else begin
      region = position[19:8];
    end
    return region;
  endfunction

  // ==========================================================================
  // Per lane
  // ==========================================================================

  logic [3:0][LANE_BITS-1:0] lane_box;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [5:0]         coarse_shift;
    logic signed [22:0] fine_width;
    logic signed [22:0] coarse_width;
    logic signed [22:0] u_low;
    logic signed [22:0] u_high;
    logic signed [22:0] v_low;
    logic signed [22:0] v_high;
    logic [11:0]        fine_x0;
    logic [11:0]        fine_x1;
    logic [11:0]        fine_y0;
    logic [11:0]        fine_y1;
    logic [11:0]        coarse_x0;
    logic [11:0]        coarse_x1;
    logic [11:0]        coarse_y0;
    logic [11:0]        coarse_y1;

    assign coarse_shift = tap_shift[lane] + 6'd1;
    assign fine_width   = kernel(tap_shift[lane]);
    assign coarse_width = kernel(coarse_shift);

    assign u_low  = signed'({tap_u_low[lane][21],  tap_u_low[lane]});
    assign u_high = signed'({tap_u_high[lane][21], tap_u_high[lane]});
    assign v_low  = signed'({tap_v_low[lane][21],  tap_v_low[lane]});
    assign v_high = signed'({tap_v_high[lane][21], tap_v_high[lane]});

    assign fine_x0   = clamp_region(u_low  - fine_width);
    assign fine_x1   = clamp_region(u_high + fine_width);
    assign fine_y0   = clamp_region(v_low  - fine_width);
    assign fine_y1   = clamp_region(v_high + fine_width);

    assign coarse_x0 = clamp_region(u_low  - coarse_width);
    assign coarse_x1 = clamp_region(u_high + coarse_width);
    assign coarse_y0 = clamp_region(v_low  - coarse_width);
    assign coarse_y1 = clamp_region(v_high + coarse_width);

    // Without an upper level the coarse box repeats the fine one, so that the
    // coarse box is always the lane's line box
    assign lane_box[lane] = tap_upper[lane] ?
                            {tap_active[lane], tap_upper[lane], tap_level[lane],
                             fine_x0, fine_x1, fine_y0, fine_y1,
                             coarse_x0, coarse_x1, coarse_y0, coarse_y1} :
                            {tap_active[lane], tap_upper[lane], tap_level[lane],
                             fine_x0, fine_x1, fine_y0, fine_y1,
                             fine_x0, fine_x1, fine_y0, fine_y1};
  end

  // ==========================================================================
  // Head and spare entries
  // ==========================================================================

  // The spare entry catches the quad that arrives while Line split holds the
  // head, so the stall seen by the stages before is a register.
  logic [BOX_BITS-1:0] incoming;
  logic [BOX_BITS-1:0] head;
  logic [BOX_BITS-1:0] spare;
  logic                spare_valid;
  logic                arriving;
  logic                head_free;
  logic                head_load;
  logic                spare_load;
  logic                head_clock;
  logic                spare_clock;

  assign incoming    = {tap_tag, tap_map, lane_box};
  assign front_stall = spare_valid;
  assign arriving    = tap_valid & ~spare_valid;
  assign head_free   = ~box_valid | box_release;
  assign head_load   = head_free & (spare_valid | arriving);
  assign spare_load  = arriving & ~head_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        box_valid <= spare_valid | arriving;
      end
      if (spare_valid) begin
        spare_valid <= ~head_free;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  sfb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  sfb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign box_tag = head[BOX_BITS-1 -: 8];
  assign box_map = head[BOX_BITS-9 -: 3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_field
    assign {box_active[lane], box_coarse_on[lane], box_level[lane],
            box_fine_x0[lane], box_fine_x1[lane], box_fine_y0[lane], box_fine_y1[lane],
            box_coarse_x0[lane], box_coarse_x1[lane], box_coarse_y0[lane],
            box_coarse_y1[lane]} = head[LANE_BITS*lane +: LANE_BITS];
  end

endmodule
