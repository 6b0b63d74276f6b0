// ============================================================================
// sfb_steer.sv
// Bank issue, eviction credits and flush walk issue
// ============================================================================

module sfb_steer
  import sfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     merge_valid,
  input  logic [7:0]               merge_tag,
  input  logic                     merge_last,
  input  logic                     merge_fresh,
  input  logic                     merge_single,
  input  logic [7:0][24:0]         merge_line,
  input  logic [7:0][63:0]         merge_mask,
  input  logic [3:0][7:0]          merge_select,
  input  logic                     next_valid,
  input  logic                     next_fresh,
  input  logic                     next_single,
  input  logic [2:0]               next_banks,
  output logic [3:0]               issue_bank,
  output logic                     chunk_done,
  output logic                     steer_stall,

  input  logic                     walk_active,
  input  logic [4:0]               walk_set,
  input  logic [1:0]               walk_way,
  output logic                     walk_issue,

  input  logic                     box_single,
  input  logic [3:0]               credit_release,
  input  logic                     evict_taken,
  input  logic                     accept,
  input  logic                     ready_idle,
  input  logic                     ready_accept,
  output logic                     room_idle,
  output logic                     room_accept,

  output logic [3:0]               issue_valid,
  output logic [3:0]               issue_flush,
  output logic [3:0][24:0]         issue_line,
  output logic [3:0][63:0]         issue_mask,
  output logic [3:0][4:0]          issue_set,
  output logic [3:0][1:0]          issue_way,

  output logic                     token_valid,
  output logic [7:0]               token_tag
);

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A cycle whose updates fit what is left of the quad's reservation issues
  // at once. Any other waits for a full bank round of free credits.
  logic [3:0] reserve_left;
  logic [3:0] reserve_now;
  logic [2:0] chunk_banks;
  logic       fits;
  logic       credit_room;
  logic       go;

  always_comb begin
    chunk_banks = '0;
    for (int bank = 0; bank < 4; bank++) begin
      chunk_banks = chunk_banks + 3'(merge_select[bank] != 8'd0);
    end
  end

  assign reserve_now = merge_fresh ? (merge_last ? 4'd4 : 4'd8) : reserve_left;
  assign fits        = (4'(chunk_banks) <= reserve_now);
  assign go          = merge_valid & (fits | credit_room);
  assign walk_issue  = walk_active & credit_room;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      issue_bank[bank] = go & (merge_select[bank] != 8'd0);
      issue_line[bank] = '0;
      issue_mask[bank] = '0;
      for (int update = 0; update < 8; update++) begin
        issue_line[bank] = issue_line[bank] | (merge_line[update] & {25{merge_select[bank][update]}});
        issue_mask[bank] = issue_mask[bank] | (merge_mask[update] & {64{merge_select[bank][update]}});
      end
      issue_valid[bank] = issue_bank[bank] | walk_issue;
      issue_flush[bank] = walk_active;
      issue_set[bank]   = walk_set;
      issue_way[bank]   = walk_way;
    end
  end

  assign chunk_done  = go & merge_single;
  assign token_valid = chunk_done & merge_last;
  assign token_tag   = merge_tag;

  // ==========================================================================
  // Reservation of the quad in Steer
  // ==========================================================================

  logic [3:0] issue_count;
  logic [3:0] from_reserve;
  logic [3:0] extra;
  logic [3:0] reserve_after;

  always_comb begin
    issue_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      issue_count = issue_count + 4'(issue_bank[bank]);
    end
  end

  assign from_reserve  = (issue_count < reserve_now) ? issue_count : reserve_now;
  assign extra         = issue_count - from_reserve;
  assign reserve_after = reserve_now - from_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_left <= '0;
    end else if (go) begin
      reserve_left <= reserve_after;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A quad is charged eight at acceptance, and four come back in the cycle
  // after Line split takes it in one cycle. A cycle that may take
  // credits beyond a reservation (a quad past its reservation, or a flush
  // walk step) is charged four at once. The unused part and the returned
  // reservation come back one cycle later through refund, so the count is a
  // lower bound of the free entries built from registers.
  localparam int CREDIT_BITS = $clog2(EVICT_DEPTH + 1) + 1;

  logic [CREDIT_BITS-1:0] credits;
  logic [3:0]             refund;
  logic [3:0]             refund_next;
  logic [2:0]             release_count;
  logic [3:0]             returned;
  logic                   charge;
  logic [CREDIT_BITS-1:0] credits_in;
  logic [CREDIT_BITS-1:0] credits_idle;
  logic [CREDIT_BITS-1:0] credits_accept;
  logic                   room_without_accept;
  logic                   room_after_accept;
  logic                   credit_room_next;

  logic                   starved;
  logic [CREDIT_BITS-1:0] accept_margin;

  assign charge = credit_room & ((merge_valid & ~fits) | walk_active);

  assign returned    = token_valid ? reserve_after : 4'd0;
  assign refund_next = returned + ((go & ~fits) ? 4'd4 - extra : 4'd0);

  always_comb begin
    release_count = 3'(evict_taken);
    for (int bank = 0; bank < 4; bank++) begin
      release_count = release_count + 3'(credit_release[bank]);
    end
  end

  assign credits_in     = credits + CREDIT_BITS'(refund) + CREDIT_BITS'(release_count) +
                          (box_single ? CREDIT_BITS'(4) : CREDIT_BITS'(0));
  assign credits_idle   = credits_in - (charge ? CREDIT_BITS'(4) : CREDIT_BITS'(0));
  assign credits_accept = credits_in - (charge ? CREDIT_BITS'(12) : CREDIT_BITS'(8));

  // A chunk that waits for credits is served before the next quad, which
  // would otherwise take every entry that the top frees.
  assign starved       = merge_valid & ~go;
  assign accept_margin = starved ? CREDIT_BITS'(4) : CREDIT_BITS'(0);

  assign room_idle   = (credits_idle >= CREDIT_BITS'(8) + accept_margin);
  assign room_accept = (credits_idle >= CREDIT_BITS'(16) + accept_margin);

  // While a quad may be accepted, Steer keeps eight credits clear for it.
  // The late cfg_valid and flush_req pins are left out, which only adds
  // margin.
  assign room_without_accept = (credits_idle >= CREDIT_BITS'(12)) |
                               ((credits_idle >= CREDIT_BITS'(4)) & ~ready_idle);
  assign room_after_accept   = (credits_idle >= CREDIT_BITS'(20)) |
                               ((credits_idle >= CREDIT_BITS'(12)) & ~ready_accept);

  assign credit_room_next = accept ? room_after_accept : room_without_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= CREDIT_BITS'(EVICT_DEPTH);
      refund      <= '0;
      credit_room <= 1'b1;
    end else begin
      credits     <= accept ? credits_accept : credits_idle;
      refund      <= refund_next;
      credit_room <= credit_room_next;
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  // Set when the chunk in Steer next cycle cannot finish in that cycle
  logic [3:0] reserve_next;
  logic       next_fits;

  assign reserve_next = go ? reserve_after : reserve_left;
  assign next_fits    = (4'(next_banks) <= reserve_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_stall <= 1'b0;
    end else begin
      steer_stall <= next_valid & ~(next_single & (next_fresh | next_fits | credit_room_next));
    end
  end

endmodule
