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
  output logic                     box_single,

  input  logic                     steer_stall,

  output logic                     split_valid,
  output logic [7:0]               split_tag,
  output logic                     split_first,
  output logic                     split_last,
  output logic [7:0]               split_on,
  output logic [7:0][24:0]         split_line,
  output logic [7:0][3:0]          split_fine,
  output logic [7:0][3:0]          split_coarse,
  output logic [3:0][15:0]         split_level
);

  // ==========================================================================
  // Region flags of one line column or row
  // ==========================================================================

  // Position against the fine range ({ge low, eq low, le high, eq high}) and
  // against the line box ({eq first, eq last}), all in line units
  typedef struct packed {
    logic fine_ge_low;
    logic fine_eq_low;
    logic fine_le_high;
    logic fine_eq_high;
    logic box_eq_first;
    logic box_eq_last;
  } place_t;

  // a + 1 == b without the increment: a ^ b must be a run of ones from bit 0
  // whose top bit is set in b and whose lower bits are clear in b
  function automatic logic plus_one_equal(input logic [10:0] a,
                                          input logic [10:0] b);
    logic [11:0] differ;
    logic        match;
    differ = {1'b0, a ^ b};
    match  = differ[0];
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (bit_index > 0) begin
        match = match & (~differ[bit_index] | differ[bit_index-1]);
      end
      match = match & (~differ[bit_index] | (b[bit_index] == ~differ[bit_index+1]));
    end
    return match;
  endfunction

  function automatic place_t place(input logic [10:0] position,
                                   input logic [11:0] fine_low,
                                   input logic [11:0] fine_high,
                                   input logic [10:0] first,
                                   input logic [10:0] last);
    place_t result;
    result.fine_ge_low  = (position >= fine_low[11:1]);
    result.fine_eq_low  = (position == fine_low[11:1]);
    result.fine_le_high = (position <= fine_high[11:1]);
    result.fine_eq_high = (position == fine_high[11:1]);
    result.box_eq_first = (position == first);
    result.box_eq_last  = (position == last);
    return result;
  endfunction

  // The same for the line after the box's first line
  function automatic place_t place_next(input logic [10:0] first,
                                        input logic [11:0] fine_low,
                                        input logic [11:0] fine_high,
                                        input logic [10:0] last);
    place_t result;
    result.fine_eq_low  = plus_one_equal(first, fine_low[11:1]);
    result.fine_ge_low  = (first >= fine_low[11:1]) | result.fine_eq_low;
    result.fine_le_high = (first < fine_high[11:1]);
    result.fine_eq_high = plus_one_equal(first, fine_high[11:1]);
    result.box_eq_first = 1'b0;
    result.box_eq_last  = plus_one_equal(first, last);
    return result;
  endfunction

  // {fine odd, fine even, coarse odd, coarse even} regions of the column or row
  function automatic logic [3:0] region_flags(input place_t     where,
                                              input logic [11:0] fine_low,
                                              input logic [11:0] fine_high,
                                              input logic [11:0] coarse_low,
                                              input logic [11:0] coarse_high);
    logic fine_even;
    logic fine_odd;
    logic coarse_even;
    logic coarse_odd;
    fine_even   = where.fine_ge_low & ~(where.fine_eq_low & fine_low[0]) & where.fine_le_high;
    fine_odd    = where.fine_ge_low & where.fine_le_high & ~(where.fine_eq_high & ~fine_high[0]);
    coarse_even = ~(where.box_eq_first & coarse_low[0]);
    coarse_odd  = ~(where.box_eq_last & ~coarse_high[0]);
    return {fine_odd, fine_even, coarse_odd, coarse_even};
  endfunction

  // ==========================================================================
  // Raster walk
  // ==========================================================================

  logic                continuing;
  logic [3:0]          running;

  logic [3:0][10:0]    cursor_x;
  logic [3:0][10:0]    cursor_x_plus_1;
  logic [3:0][10:0]    cursor_x_plus_2;
  logic [3:0][10:0]    cursor_y;
  logic [3:0][10:0]    cursor_y_plus_1;
  logic [3:0][10:0]    cursor_y_plus_2;
  logic [3:0]          cursor_x_last;
  logic [3:0]          cursor_x_next_last;
  logic [3:0]          cursor_y_last;
  logic [3:0]          cursor_y_next_last;

  logic [3:0]          third_on;
  logic [3:0][10:0]    third_x;
  logic [3:0][10:0]    third_y;
  logic [3:0][10:0]    third_x_plus_1;
  logic [3:0][10:0]    third_x_plus_2;
  logic [3:0][10:0]    third_y_plus_1;
  logic [3:0][10:0]    third_y_plus_2;
  logic [3:0]          third_x_last;
  logic [3:0]          third_x_next_last;
  logic [3:0]          third_y_last;
  logic [3:0]          third_y_next_last;

  logic [7:0]          update_on;
  logic [7:0][24:0]    update_line;
  logic [7:0][3:0]     update_fine;
  logic [7:0][3:0]     update_coarse;
  logic [3:0][15:0]    level_select;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [10:0] left;
    logic [10:0] right;
    logic [10:0] top;
    logic [10:0] bottom;
    logic [10:0] left_plus_1;
    logic [10:0] left_plus_2;
    logic [10:0] top_plus_1;
    logic [10:0] top_plus_2;
    logic        wide;
    logic        left_next_last;
    logic        top_last;
    logic        top_next_last;

    logic        first_on;
    logic [10:0] first_x;
    logic [10:0] first_y;
    logic [10:0] first_x_plus_1;
    logic [10:0] first_x_plus_2;
    logic [10:0] first_y_plus_1;
    logic [10:0] first_y_plus_2;
    logic        first_x_last;
    logic        first_x_next_last;
    logic        first_y_last;
    logic        first_y_next_last;
    logic        row_more;
    logic        second_on;
    logic [10:0] second_x;
    logic [10:0] second_y;

    assign left   = box_coarse_x0[lane][11:1];
    assign right  = box_coarse_x1[lane][11:1];
    assign top    = box_coarse_y0[lane][11:1];
    assign bottom = box_coarse_y1[lane][11:1];

    // Box corner and its neighbours
    assign left_plus_1    = left + 11'd1;
    assign left_plus_2    = left + 11'd2;
    assign top_plus_1     = top + 11'd1;
    assign top_plus_2     = top + 11'd2;
    assign wide           = (left != right);
    assign left_next_last = plus_one_equal(left, right);
    assign top_last       = (top == bottom);
    assign top_next_last  = plus_one_equal(top, bottom);

    // First line of this cycle
    assign first_on          = continuing ? running[lane] : box_active[lane];
    assign first_x           = continuing ? cursor_x[lane] : left;
    assign first_y           = continuing ? cursor_y[lane] : top;
    assign first_x_plus_1    = continuing ? cursor_x_plus_1[lane] : left_plus_1;
    assign first_x_plus_2    = continuing ? cursor_x_plus_2[lane] : left_plus_2;
    assign first_y_plus_1    = continuing ? cursor_y_plus_1[lane] : top_plus_1;
    assign first_y_plus_2    = continuing ? cursor_y_plus_2[lane] : top_plus_2;
    assign first_x_last      = continuing ? cursor_x_last[lane] : ~wide;
    assign first_x_next_last = continuing ? cursor_x_next_last[lane] : left_next_last;
    assign first_y_last      = continuing ? cursor_y_last[lane] : top_last;
    assign first_y_next_last = continuing ? cursor_y_next_last[lane] : top_next_last;

    // Second line: the next one right, else the start of the next row
    assign row_more  = ~first_x_last;
    assign second_x  = row_more ? first_x_plus_1 : left;
    assign second_y  = row_more ? first_y : first_y_plus_1;
    assign second_on = first_on & (row_more | ~first_y_last);

    // Third line, where the lane resumes next cycle
    always_comb begin
      if (row_more) begin
        third_x[lane]  = first_x_next_last ? left : first_x_plus_2;
        third_y[lane]  = first_x_next_last ? first_y_plus_1 : first_y;
        third_on[lane] = second_on & (~first_x_next_last | ~first_y_last);
      end else begin
        third_x[lane]  = wide ? left_plus_1 : left;
        third_y[lane]  = wide ? first_y_plus_1 : first_y_plus_2;
        third_on[lane] = second_on & (wide | ~first_y_next_last);
      end
    end

    assign third_x_plus_1[lane]    = third_x[lane] + 11'd1;
    assign third_x_plus_2[lane]    = third_x[lane] + 11'd2;
    assign third_y_plus_1[lane]    = third_y[lane] + 11'd1;
    assign third_y_plus_2[lane]    = third_y[lane] + 11'd2;
    assign third_x_last[lane]      = (third_x[lane] == right);
    assign third_x_next_last[lane] = plus_one_equal(third_x[lane], right);
    assign third_y_last[lane]      = (third_y[lane] == bottom);
    assign third_y_next_last[lane] = plus_one_equal(third_y[lane], bottom);

    // Region flags, from registered positions only
    place_t x_cursor;
    place_t x_cursor_next;
    place_t x_left;
    place_t x_left_next;
    place_t y_cursor;
    place_t y_cursor_next;
    place_t y_top;
    place_t y_top_next;
    place_t x_first;
    place_t x_second;
    place_t y_first;
    place_t y_second;
    logic [3:0] x_first_flags;
    logic [3:0] x_second_flags;
    logic [3:0] y_first_flags;
    logic [3:0] y_second_flags;

    assign x_cursor      = place(cursor_x[lane], box_fine_x0[lane], box_fine_x1[lane], left, right);
    assign x_cursor_next = place(cursor_x_plus_1[lane], box_fine_x0[lane], box_fine_x1[lane], left, right);
    assign x_left        = place(left, box_fine_x0[lane], box_fine_x1[lane], left, right);
    assign x_left_next   = place_next(left, box_fine_x0[lane], box_fine_x1[lane], right);
    assign y_cursor      = place(cursor_y[lane], box_fine_y0[lane], box_fine_y1[lane], top, bottom);
    assign y_cursor_next = place(cursor_y_plus_1[lane], box_fine_y0[lane], box_fine_y1[lane], top, bottom);
    assign y_top         = place(top, box_fine_y0[lane], box_fine_y1[lane], top, bottom);
    assign y_top_next    = place_next(top, box_fine_y0[lane], box_fine_y1[lane], bottom);

    assign x_first  = continuing ? x_cursor : x_left;
    assign y_first  = continuing ? y_cursor : y_top;
    assign x_second = ~row_more ? x_left : (continuing ? x_cursor_next : x_left_next);
    assign y_second = row_more ? y_first : (continuing ? y_cursor_next : y_top_next);

    assign x_first_flags  = region_flags(x_first, box_fine_x0[lane], box_fine_x1[lane],
                                         box_coarse_x0[lane], box_coarse_x1[lane]);
    assign x_second_flags = region_flags(x_second, box_fine_x0[lane], box_fine_x1[lane],
                                         box_coarse_x0[lane], box_coarse_x1[lane]);
    assign y_first_flags  = region_flags(y_first, box_fine_y0[lane], box_fine_y1[lane],
                                         box_coarse_y0[lane], box_coarse_y1[lane]);
    assign y_second_flags = region_flags(y_second, box_fine_y0[lane], box_fine_y1[lane],
                                         box_coarse_y0[lane], box_coarse_y1[lane]);

    // Region q of a line is odd in x when q[0] is set and odd in y when q[1] is
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      assign update_fine[2*lane][quarter]     = x_first_flags[2 + quarter % 2] &
                                                y_first_flags[2 + quarter / 2];
      assign update_fine[2*lane+1][quarter]   = x_second_flags[2 + quarter % 2] &
                                                y_second_flags[2 + quarter / 2];
      assign update_coarse[2*lane][quarter]   = box_coarse_on[lane] &
                                                x_first_flags[quarter % 2] &
                                                y_first_flags[quarter / 2];
      assign update_coarse[2*lane+1][quarter] = box_coarse_on[lane] &
                                                x_second_flags[quarter % 2] &
                                                y_second_flags[quarter / 2];
    end

    assign update_on[2*lane]     = first_on;
    assign update_on[2*lane+1]   = second_on;
    assign update_line[2*lane]   = {box_map, first_y, first_x};
    assign update_line[2*lane+1] = {box_map, second_y, second_x};
    assign level_select[lane]    = 16'd1 << box_level[lane];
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

  // A quad taken in one cycle, for Steer's credits
  always_ff @(posedge clk) begin
    if (rst) begin
      box_single <= 1'b0;
    end else begin
      box_single <= step & ~continuing & done;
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
    cursor_x           <= third_x;
    cursor_x_plus_1    <= third_x_plus_1;
    cursor_x_plus_2    <= third_x_plus_2;
    cursor_y           <= third_y;
    cursor_y_plus_1    <= third_y_plus_1;
    cursor_y_plus_2    <= third_y_plus_2;
    cursor_x_last      <= third_x_last;
    cursor_x_next_last <= third_x_next_last;
    cursor_y_last      <= third_y_last;
    cursor_y_next_last <= third_y_next_last;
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
    split_tag    <= box_tag;
    split_first  <= ~continuing;
    split_last   <= done;
    split_on     <= update_on;
    split_line   <= update_line;
    split_fine   <= update_fine;
    split_coarse <= update_coarse;
    split_level  <= level_select;
  end

endmodule
