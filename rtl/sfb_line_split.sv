// ============================================================================
// sfb_line_split.sv
// Line updates in raster order, two per lane
// ============================================================================

module sfb_line_split (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     box_valid,
  input  logic [7:0]               box_tag,
  input  logic [2:0]               box_map,
  input  logic [3:0]               box_active,
  input  logic [3:0][3:0]          box_level,
  input  logic [3:0]               box_coarse_on,
  input  logic [3:0][11:0]         box_fine_x0,
  input  logic [3:0][11:0]         box_fine_x1,
  input  logic [3:0][11:0]         box_fine_y0,
  input  logic [3:0][11:0]         box_fine_y1,
  input  logic [3:0][11:0]         box_coarse_x0,
  input  logic [3:0][11:0]         box_coarse_x1,
  input  logic [3:0][11:0]         box_coarse_y0,
  input  logic [3:0][11:0]         box_coarse_y1,
  output logic                     box_release,

  input  logic                     steer_stall,

  output logic                     split_valid,
  output logic [7:0]               split_tag,
  output logic                     split_first,
  output logic                     split_last,
  output logic [7:0]               split_on,
  output logic [7:0][24:0]         split_line,
  output logic [7:0][63:0]         split_mask
);

  // ==========================================================================
  // Region mask of one line
  // ==========================================================================

  function automatic logic [63:0] line_mask(input logic [10:0] x,
                                            input logic [10:0] y,
                                            input logic [3:0]  level,
                                            input logic        coarse_on,
                                            input logic [11:0] fine_x0,
                                            input logic [11:0] fine_x1,
                                            input logic [11:0] fine_y0,
                                            input logic [11:0] fine_y1,
                                            input logic [11:0] coarse_x0,
                                            input logic [11:0] coarse_x1,
                                            input logic [11:0] coarse_y0,
                                            input logic [11:0] coarse_y1);
    logic [63:0] mask;
    logic [11:0] region_x;
    logic [11:0] region_y;
    logic        in_fine;
    logic        in_coarse;
    mask = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      region_x  = {x, quarter[0]};
      region_y  = {y, quarter[1]};
      in_fine   = (region_x >= fine_x0) && (region_x <= fine_x1) &&
                  (region_y >= fine_y0) && (region_y <= fine_y1);
      in_coarse = coarse_on &&
                  (region_x >= coarse_x0) && (region_x <= coarse_x1) &&
                  (region_y >= coarse_y0) && (region_y <= coarse_y1);
      mask[16*quarter +: 16] = ({15'd0, in_fine} << level) | ({14'd0, in_coarse, 1'b0} << level);
    end
    return mask;
  endfunction

  // ==========================================================================
  // Raster walk
  // ==========================================================================

  logic                continuing;
  logic [3:0]          running;
  logic [3:0][10:0]    cursor_x;
  logic [3:0][10:0]    cursor_y;

  logic [3:0]          first_on;
  logic [3:0]          second_on;
  logic [3:0]          third_on;
  logic [3:0][10:0]    first_x;
  logic [3:0][10:0]    first_y;
  logic [3:0][10:0]    second_x;
  logic [3:0][10:0]    second_y;
  logic [3:0][10:0]    third_x;
  logic [3:0][10:0]    third_y;
  logic [7:0]          update_on;
  logic [7:0][24:0]    update_line;
  logic [7:0][63:0]    update_mask;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [10:0] left;
    logic [10:0] right;
    logic [10:0] top;
    logic [10:0] bottom;
    logic        row_more;
    logic        next_row_more;
    logic        wide;

    assign left   = box_coarse_x0[lane][11:1];
    assign right  = box_coarse_x1[lane][11:1];
    assign top    = box_coarse_y0[lane][11:1];
    assign bottom = box_coarse_y1[lane][11:1];

    assign first_on[lane] = continuing ? running[lane] : box_active[lane];
    assign first_x[lane]  = continuing ? cursor_x[lane] : left;
    assign first_y[lane]  = continuing ? cursor_y[lane] : top;

    // Second line: the next one right, else the start of the next row
    assign row_more        = (first_x[lane] != right);
    assign second_x[lane]  = row_more ? first_x[lane] + 11'd1 : left;
    assign second_y[lane]  = row_more ? first_y[lane] : first_y[lane] + 11'd1;
    assign second_on[lane] = first_on[lane] & (row_more | (first_y[lane] != bottom));

    // Third line, where the lane resumes next cycle
    assign next_row_more = (first_x[lane] + 11'd1 != right);
    assign wide          = (left != right);

    always_comb begin
      if (row_more) begin
        third_x[lane]  = next_row_more ? first_x[lane] + 11'd2 : left;
        third_y[lane]  = next_row_more ? first_y[lane] : first_y[lane] + 11'd1;
        third_on[lane] = second_on[lane] & (next_row_more | (first_y[lane] != bottom));
      end else begin
        third_x[lane]  = wide ? left + 11'd1 : left;
        third_y[lane]  = wide ? first_y[lane] + 11'd1 : first_y[lane] + 11'd2;
        third_on[lane] = second_on[lane] & (wide | (first_y[lane] + 11'd1 != bottom));
      end
    end

    assign update_on[2*lane]       = first_on[lane];
    assign update_on[2*lane+1]     = second_on[lane];
    assign update_line[2*lane]     = {box_map, first_y[lane], first_x[lane]};
    assign update_line[2*lane+1]   = {box_map, second_y[lane], second_x[lane]};

    assign update_mask[2*lane]     = line_mask(first_x[lane], first_y[lane],
                                               box_level[lane], box_coarse_on[lane],
                                               box_fine_x0[lane], box_fine_x1[lane],
                                               box_fine_y0[lane], box_fine_y1[lane],
                                               box_coarse_x0[lane], box_coarse_x1[lane],
                                               box_coarse_y0[lane], box_coarse_y1[lane]);
    assign update_mask[2*lane+1]   = line_mask(second_x[lane], second_y[lane],
                                               box_level[lane], box_coarse_on[lane],
                                               box_fine_x0[lane], box_fine_x1[lane],
                                               box_fine_y0[lane], box_fine_y1[lane],
                                               box_coarse_x0[lane], box_coarse_x1[lane],
                                               box_coarse_y0[lane], box_coarse_y1[lane]);
  end

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic step;
  logic done;

  assign step        = box_valid & ~steer_stall;
  assign done        = (third_on == 4'd0);
  assign box_release = step & done;

  always_ff @(posedge clk) begin
    if (rst) begin
      continuing <= 1'b0;
      running    <= '0;
    end else if (step) begin
      continuing <= ~done;
      running    <= third_on;
    end
  end

  logic cursor_load;
  logic cursor_clock;

  assign cursor_load = step & ~done;

  sfb_clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (cursor_load),
    .scan_en   (scan_en),
    .gated_clk (cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    cursor_x <= third_x;
    cursor_y <= third_y;
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic stage_load;
  logic stage_clock;

  assign stage_load = step;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else if (~steer_stall) begin
      split_valid <= box_valid;
    end
  end

  sfb_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    split_tag   <= box_tag;
    split_first <= ~continuing;
    split_last  <= done;
    split_on    <= update_on;
    split_line  <= update_line;
    split_mask  <= update_mask;
  end

endmodule
