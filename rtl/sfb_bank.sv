// ============================================================================
// sfb_bank.sv
// Merge bank of 32 sets by 4 ways
// ============================================================================

module sfb_bank
  import sfb_pkg::*;
#(parameter logic [1:0] BANK = 2'd0) (
  input  logic        clk,
  input  logic        rst,
  output logic        clear_done,
  input  logic        issue_valid,
  input  logic        issue_flush,
  input  logic [24:0] issue_line,
  input  logic [63:0] issue_mask,
  input  logic [4:0]  issue_set,
  input  logic [1:0]  issue_way,
  output logic        credit_release,
  output logic        evict_valid,
  output logic [24:0] evict_line,
  output logic [63:0] evict_data,
  output logic        busy
);

  localparam logic [ENTRY_BITS-1:0] COUNT_FIELD = ENTRY_BITS'({COUNT_BITS{1'b1}}) << ENTRY_COUNT_LSB;

  // ==========================================================================
  // Tag clear after reset
  // ==========================================================================

  logic [4:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_set  <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_set  <= clear_set + 1'b1;
      clear_done <= &clear_set;
    end
  end

  // ==========================================================================
  // Issue, edge D-1
  // ==========================================================================

  logic [4:0]          issue_target_set;
  logic [TAG_BITS-1:0] issue_tag;

  assign issue_target_set = issue_flush ? issue_set : line_set(issue_line);
  assign issue_tag        = line_tag(issue_line);

  // Same-set flags against the two operations ahead
  logic                lookup_valid;
  logic [4:0]          lookup_set;
  logic                decision_valid;
  logic [4:0]          decision_set;
  logic                issue_ahead_one;
  logic                issue_ahead_two;

  assign issue_ahead_one = lookup_valid & (lookup_set == issue_target_set);
  assign issue_ahead_two = decision_valid & (decision_set == issue_target_set);

  // The operation two ahead writes this set at the read edge, and the one
  // ahead is bypassed anyway, so the read is issued only when its data is used.
  logic                tag_read_enable;

  assign tag_read_enable = issue_valid & ~issue_ahead_one & ~issue_ahead_two;

  // Lookup register
  logic                lookup_flush;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [1:0]          lookup_way;
  logic [63:0]         lookup_bits;
  logic                lookup_take_one;
  logic                lookup_take_two;
  logic                lookup_take_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flush       <= issue_flush;
    lookup_set         <= issue_target_set;
    lookup_tag         <= issue_tag;
    lookup_way         <= issue_way;
    lookup_bits        <= issue_mask;
    lookup_take_one    <= issue_ahead_one;
    lookup_take_two    <= ~issue_ahead_one & issue_ahead_two;
    lookup_take_stored <= ~issue_ahead_one & ~issue_ahead_two;
  end

  // ==========================================================================
  // Tag store
  // ==========================================================================

  logic [TAG_WORD-1:0]             tag_write_data_low;
  logic [TAG_WORD-1:0]             tag_write_data_high;
  logic [TAG_WORD-1:0]             tag_write_mask_low;
  logic [TAG_WORD-1:0]             tag_write_mask_high;
  logic                            tag_write_enable;
  logic [4:0]                      tag_write_set;
  logic [TAG_WORD-1:0]             tag_read_data_low;
  logic [TAG_WORD-1:0]             tag_read_data_high;

  sfb_tag_ram u_tag_low (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (issue_target_set),
    .read_data     (tag_read_data_low),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_set),
    .write_data    (tag_write_data_low),
    .write_mask    (tag_write_mask_low)
  );

  sfb_tag_ram u_tag_high (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (issue_target_set),
    .read_data     (tag_read_data_high),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_set),
    .write_data    (tag_write_data_high),
    .write_mask    (tag_write_mask_high)
  );

  // ==========================================================================
  // Decide, edge D
  // ==========================================================================

  logic [WAYS-1:0][ENTRY_BITS-1:0] decision_entries;
  logic [WAYS-1:0][ENTRY_BITS-1:0] previous_entries;
  logic [WAYS-1:0][ENTRY_BITS-1:0] next_entries;
  logic [1:0]                      next_way;
  logic                            next_hit;
  logic                            next_evict;
  logic [TAG_BITS-1:0]             next_victim_tag;

  sfb_bank_decide u_decide (
    .lookup_flush      (lookup_flush),
    .lookup_tag        (lookup_tag),
    .lookup_way        (lookup_way),
    .take_ahead_one    (lookup_take_one),
    .take_ahead_two    (lookup_take_two),
    .take_stored       (lookup_take_stored),
    .stored_entries    ({tag_read_data_high, tag_read_data_low}),
    .ahead_one_entries (decision_entries),
    .ahead_two_entries (previous_entries),
    .next_entries      (next_entries),
    .next_way          (next_way),
    .next_hit          (next_hit),
    .next_evict        (next_evict),
    .victim_tag        (next_victim_tag)
  );

  // Decision register
  logic                decision_flush;
  logic [1:0]          decision_way;
  logic                decision_hit;
  logic                decision_evict;
  logic [TAG_BITS-1:0] decision_victim_tag;
  logic [63:0]         decision_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      credit_release <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
      credit_release <= lookup_valid & ~next_evict;
    end
  end

  always_ff @(posedge clk) begin
    decision_flush      <= lookup_flush;
    decision_set        <= lookup_set;
    decision_way        <= next_way;
    decision_hit        <= next_hit;
    decision_evict      <= next_evict;
    decision_victim_tag <= next_victim_tag;
    decision_bits       <= lookup_bits;
    decision_entries    <= next_entries;
    previous_entries    <= decision_entries;
  end

  // ==========================================================================
  // Tag write, edge D+1
  // ==========================================================================

  // Chosen way's entry and every way's count
  logic [WAYS-1:0][ENTRY_BITS-1:0] decision_mask;

  for (genvar way = 0; way < WAYS; way++) begin : g_mask
    assign decision_mask[way] = (decision_way == way) ? '1 : COUNT_FIELD;
  end

  // Clear walk
  assign tag_write_enable = decision_valid | ~clear_done;
  assign tag_write_set    = clear_done ? decision_set : clear_set;

  assign {tag_write_data_high, tag_write_data_low} = decision_entries & {WAYS*ENTRY_BITS{clear_done}};
  assign {tag_write_mask_high, tag_write_mask_low} = decision_mask | {WAYS*ENTRY_BITS{~clear_done}};

  // ==========================================================================
  // Line read, edge D+1
  // ==========================================================================

  logic                 write_valid;
  logic                 write_flush;
  logic                 write_hit;
  logic                 write_evict;
  logic [6:0]           write_slot;
  logic [63:0]          write_bits;
  logic                 write_forward;
  logic [63:0]          write_forward_line;
  logic [LINE_BITS-1:0] write_evict_line;

  logic [6:0]           decision_slot;
  logic                 decision_slot_written;
  logic                 line_read_enable;
  logic [63:0]          line_read_data;

  // The update one ahead writes this slot at the read edge, so its new line
  // is forwarded instead of reading the macro.
  assign decision_slot         = {decision_set, decision_way};
  assign decision_slot_written = write_valid & ~write_flush & (write_slot == decision_slot);
  assign line_read_enable      = decision_valid & ~decision_slot_written;

  // Old and new line of the operation in the write stage
  logic [63:0]         write_old_line;
  logic [63:0]         write_new_line;

  assign write_old_line = write_forward ? write_forward_line : line_read_data;
  assign write_new_line = write_hit ? (write_old_line | write_bits) : write_bits;

  // Write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_flush        <= decision_flush;
    write_hit          <= decision_hit;
    write_evict        <= decision_evict;
    write_slot         <= decision_slot;
    write_bits         <= decision_bits;
    write_forward      <= decision_slot_written;
    write_forward_line <= write_new_line;
    write_evict_line   <= line_address(BANK, decision_set, decision_victim_tag);
  end

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic                line_write_enable;
  logic [63:0]         line_write_mask;

  assign line_write_enable = write_valid & ~write_flush;
  assign line_write_mask   = write_hit ? write_bits : '1;

  sfb_line_ram u_line (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (decision_slot),
    .read_data     (line_read_data),
    .write_enable  (line_write_enable),
    .write_address (write_slot),
    .write_data    (write_bits),
    .write_mask    (line_write_mask)
  );

  // ==========================================================================
  // Eviction, edge D+2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= write_valid & write_evict;
    end
  end

  always_ff @(posedge clk) begin
    evict_line <= write_evict_line;
    evict_data <= write_old_line;
  end

  assign busy = lookup_valid | decision_valid | write_valid | evict_valid;

endmodule
