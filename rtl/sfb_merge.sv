// ============================================================================
// sfb_merge.sv
// Same-line merge and per-bank selection for Steer
// ============================================================================

module sfb_merge (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     split_valid,
  input  logic [7:0]               split_tag,
  input  logic                     split_first,
  input  logic                     split_last,
  input  logic [7:0]               split_on,
  input  logic [7:0][24:0]         split_line,
  input  logic [7:0][3:0]          split_fine,
  input  logic [7:0][3:0]          split_coarse,
  input  logic [3:0][15:0]         split_level,

  input  logic                     steer_stall,
  input  logic [3:0]               issue_bank,
  input  logic                     chunk_done,

  output logic                     merge_valid,
  output logic [7:0]               merge_tag,
  output logic                     merge_last,
  output logic                     merge_fresh,
  output logic                     merge_single,
  output logic [7:0][24:0]         merge_line,
  output logic [7:0][63:0]         merge_mask,
  output logic [3:0][7:0]          merge_select,

  output logic                     next_valid,
  output logic                     next_fresh,
  output logic                     next_single,
  output logic [2:0]               next_banks
);

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic several(input logic [7:0] bits);
    return (bits & (bits - 8'd1)) != 8'd0;
  endfunction

  function automatic logic [2:0] banks_used(input logic [3:0][7:0] select);
    logic [2:0] count;
    count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      count = count + 3'(select[bank] != 8'd0);
    end
    return count;
  endfunction

  // ==========================================================================
  // Line masks
  // ==========================================================================

  // Region q carries the lane's level where it lies in the fine range and
  // the level above where it lies in the coarse range
  logic [7:0][63:0]    split_mask;

  always_comb begin
    for (int update = 0; update < 8; update++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        split_mask[update][16*quarter +: 16] =
          (split_level[update/2] & {16{split_fine[update][quarter]}}) |
          ({split_level[update/2][14:0], 1'b0} & {16{split_coarse[update][quarter]}});
      end
    end
  end

  // ==========================================================================
  // Merge of one chunk
  // ==========================================================================

  logic [7:0]          update_on;
  logic [7:0][7:0]     same;
  logic [7:0]          duplicate;
  logic [7:0][63:0]    merged_mask;
  logic [3:0][7:0]     new_in_bank;
  logic [3:0][7:0]     new_select;
  logic                conflict;

  assign update_on = split_on & {8{split_valid}};

  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        same[first][second] = (split_line[first] == split_line[second]);
      end
    end
  end

  // The first of equal lines carries the OR of all their masks
  always_comb begin
    for (int update = 0; update < 8; update++) begin
      duplicate[update]   = 1'b0;
      merged_mask[update] = split_mask[update];
      for (int other = 0; other < 8; other++) begin
        if (other < update) begin
          duplicate[update] = duplicate[update] | (update_on[other] & same[other][update]);
        end else if (other > update) begin
          merged_mask[update] = merged_mask[update] |
                                (split_mask[other] & {64{update_on[other] & same[update][other]}});
        end
      end
    end
  end

  // The first update of a bank is never a duplicate, so selection needs no compare
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int update = 0; update < 8; update++) begin
        new_in_bank[bank][update] = update_on[update] &
                                    ({split_line[update][11], split_line[update][0]} == 2'(bank));
      end
      new_select[bank] = lowest(new_in_bank[bank]);
    end
  end

  // Two different lines in one bank
  always_comb begin
    conflict = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        conflict = conflict | (update_on[first] & update_on[second] & ~same[first][second] &
                               (split_line[first][11] == split_line[second][11]) &
                               (split_line[first][0] == split_line[second][0]));
      end
    end
  end

  // ==========================================================================
  // Held chunk after this cycle's issue
  // ==========================================================================

  logic [7:0]          merge_pending;
  logic [7:0]          issued;
  logic [7:0]          held_pending;
  logic [3:0][7:0]     held_in_bank;
  logic [3:0][7:0]     held_select;
  logic                held_single;

  always_comb begin
    issued = '0;
    for (int bank = 0; bank < 4; bank++) begin
      issued = issued | (merge_select[bank] & {8{issue_bank[bank]}});
    end
  end

  assign held_pending = merge_pending & ~issued;

  always_comb begin
    held_single = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int update = 0; update < 8; update++) begin
        held_in_bank[bank][update] = held_pending[update] &
                                     ({merge_line[update][11], merge_line[update][0]} == 2'(bank));
      end
      held_select[bank] = lowest(held_in_bank[bank]);
      held_single       = held_single & ~several(held_in_bank[bank]);
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  assign next_valid  = steer_stall ? (merge_valid & ~chunk_done) : split_valid;
  assign next_fresh  = ~steer_stall & split_valid & split_first;
  assign next_single = steer_stall ? held_single : ~conflict;
  assign next_banks  = steer_stall ? banks_used(held_select) : banks_used(new_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid   <= 1'b0;
      merge_fresh   <= 1'b0;
      merge_single  <= 1'b1;
      merge_pending <= '0;
      merge_select  <= '0;
    end else begin
      merge_valid  <= next_valid;
      merge_fresh  <= next_fresh;
      merge_single <= next_single;
      if (steer_stall) begin
        merge_pending <= held_pending;
        merge_select  <= held_select;
      end else begin
        merge_pending <= update_on & ~duplicate;
        merge_select  <= new_select;
      end
    end
  end

  logic stage_load;
  logic stage_clock;

  assign stage_load = ~steer_stall & split_valid;

  sfb_clock_gate u_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    merge_tag  <= split_tag;
    merge_last <= split_last;
    merge_line <= split_line;
    merge_mask <= merged_mask;
  end

endmodule
