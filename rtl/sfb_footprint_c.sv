// ============================================================================
// sfb_footprint_c.sv
// Clamped region ranges of both levels
// ============================================================================

module sfb_footprint_c (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     end_valid,
  input  logic [7:0]               end_tag,
  input  logic [2:0]               end_map,
  input  logic [3:0]               end_active,
  input  logic [3:0][21:0]         end_u_low,
  input  logic [3:0][21:0]         end_u_high,
  input  logic [3:0][21:0]         end_v_low,
  input  logic [3:0][21:0]         end_v_high,
  input  logic [3:0][22:0]         end_fine_kernel,
  input  logic [3:0][22:0]         end_coarse_kernel,
  input  logic [3:0][3:0]          end_level,
  input  logic [3:0]               end_upper,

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

  // Adding or taking 2^shift flips each bit at or above the shift up to and
  // including the first one (taking) or zero (adding) found from the shift
  // up, so the kernel mask and a prefix OR replace the carry chain.
  //
  // The low end never exceeds the start and the high end never falls below
  // it, so each side clamps at one end of the grid only.
  function automatic logic [11:0] range_low(input logic [21:0] position,
                                            input logic [22:0] kernel);
    logic [22:0] value;
    logic [22:0] reach;
    logic        found;
    logic [11:0] region;
    value = {position[21], position};
    found = 1'b0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      reach[bit_index] = value[bit_index] ^ (kernel[bit_index] & ~found);
      found            = found | (value[bit_index] & kernel[bit_index]);
    end
    if (reach[22]) begin
      region = '0;
    end else begin
      region = reach[19:8];
    end
    return region;
  endfunction

  function automatic logic [11:0] range_high(input logic [21:0] position,
                                             input logic [22:0] kernel);
    logic [22:0] value;
    logic [22:0] reach;
    logic        found;
    logic [11:0] region;
    value = {1'b0, position};
    found = 1'b0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      reach[bit_index] = value[bit_index] ^ (kernel[bit_index] & ~found);
      found            = found | (~value[bit_index] & kernel[bit_index]);
    end
    if (reach[22:20] != 3'd0) begin
      region = 12'd4095;
    end else begin
      region = reach[19:8];
    end
    return region;
  endfunction

  // ==========================================================================
  // Per lane
  // ==========================================================================

  logic [3:0][LANE_BITS-1:0] lane_box;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] fine_x0;
    logic [11:0] fine_x1;
    logic [11:0] fine_y0;
    logic [11:0] fine_y1;
    logic [11:0] coarse_x0;
    logic [11:0] coarse_x1;
    logic [11:0] coarse_y0;
    logic [11:0] coarse_y1;

    assign fine_x0   = range_low(end_u_low[lane], end_fine_kernel[lane]);
    assign fine_x1   = range_high(end_u_high[lane], end_fine_kernel[lane]);
    assign fine_y0   = range_low(end_v_low[lane], end_fine_kernel[lane]);
    assign fine_y1   = range_high(end_v_high[lane], end_fine_kernel[lane]);

    assign coarse_x0 = range_low(end_u_low[lane], end_coarse_kernel[lane]);
    assign coarse_x1 = range_high(end_u_high[lane], end_coarse_kernel[lane]);
    assign coarse_y0 = range_low(end_v_low[lane], end_coarse_kernel[lane]);
    assign coarse_y1 = range_high(end_v_high[lane], end_coarse_kernel[lane]);

    assign lane_box[lane] = {end_active[lane], end_upper[lane], end_level[lane],
                             fine_x0, fine_x1, fine_y0, fine_y1,
                             coarse_x0, coarse_x1, coarse_y0, coarse_y1};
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

  assign incoming    = {end_tag, end_map, lane_box};
  assign front_stall = spare_valid;
  assign arriving    = end_valid & ~spare_valid;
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
