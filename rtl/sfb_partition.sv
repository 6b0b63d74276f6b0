// ============================================================================
// sfb_partition.sv
// Texture-processor partition of the feedback writer
// ============================================================================

module sfb_partition
  import sfb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_tag,
  input  logic [2:0]   req_map,
  input  logic [3:0]   req_lane_mask,
  input  logic [79:0]  req_u,
  input  logic [79:0]  req_v,
  input  logic [31:0]  req_lod,
  input  logic [15:0]  req_aniso,
  input  logic [47:0]  req_axis_u,
  input  logic [47:0]  req_axis_v,

  output logic         cpl_valid,
  output logic [7:0]   cpl_tag,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [24:0]  evict_line,
  output logic [63:0]  evict_data,

  input  logic         flush_req,
  output logic         flush_done,

  input  logic [31:0]  cfg_region_log2,
  input  logic         cfg_valid,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset and static inputs
  // ==========================================================================

  logic        rst_n;
  logic        rst;
  logic [31:0] region_log2;
  logic        flush_request;

  sfb_reset_sync u_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (rst_n)
  );

  assign rst = ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      region_log2   <= '0;
      flush_request <= 1'b0;
    end else begin
      region_log2   <= cfg_region_log2;
      flush_request <= flush_req;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Stage signals
  // ==========================================================================

  logic                 admit;
  logic                 room_idle;
  logic                 room_accept;
  logic                 accept;
  logic                 admit_pins;
  logic                 ready_idle;
  logic                 ready_accept;
  logic                 front_stall;
  logic                 steer_stall;

  logic                 head_valid;
  logic [7:0]           head_tag;
  logic [2:0]           head_map;
  logic [3:0]           head_lane_mask;
  logic [79:0]          head_u;
  logic [79:0]          head_v;
  logic [31:0]          head_lod;
  logic [15:0]          head_aniso;
  logic [47:0]          head_axis_u;
  logic [47:0]          head_axis_v;

  logic                 tap_valid;
  logic [7:0]           tap_tag;
  logic [2:0]           tap_map;
  logic [3:0]           tap_active;
  logic [3:0][19:0]     tap_u;
  logic [3:0][19:0]     tap_v;
  logic [3:0][21:0]     tap_u_sum;
  logic [3:0][21:0]     tap_u_carry;
  logic [3:0][21:0]     tap_v_sum;
  logic [3:0][21:0]     tap_v_carry;
  logic [3:0]           tap_u_negative;
  logic [3:0]           tap_v_negative;
  logic [3:0][3:0]      tap_level;
  logic [3:0]           tap_upper;
  logic [3:0][5:0]      tap_shift;

  logic                 end_valid;
  logic [7:0]           end_tag;
  logic [2:0]           end_map;
  logic [3:0]           end_active;
  logic [3:0][21:0]     end_u_low;
  logic [3:0][21:0]     end_u_high;
  logic [3:0][21:0]     end_v_low;
  logic [3:0][21:0]     end_v_high;
  logic [3:0][22:0]     end_fine_kernel;
  logic [3:0][22:0]     end_coarse_kernel;
  logic [3:0][3:0]      end_level;
  logic [3:0]           end_upper;

  logic                 box_valid;
  logic                 box_release;
  logic                 box_single;
  logic [7:0]           box_tag;
  logic [2:0]           box_map;
  logic [3:0]           box_active;
  logic [3:0][3:0]      box_level;
  logic [3:0]           box_coarse_on;
  logic [3:0][11:0]     box_fine_x0;
  logic [3:0][11:0]     box_fine_x1;
  logic [3:0][11:0]     box_fine_y0;
  logic [3:0][11:0]     box_fine_y1;
  logic [3:0][11:0]     box_coarse_x0;
  logic [3:0][11:0]     box_coarse_x1;
  logic [3:0][11:0]     box_coarse_y0;
  logic [3:0][11:0]     box_coarse_y1;

  logic                 split_valid;
  logic [7:0]           split_tag;
  logic                 split_first;
  logic                 split_last;
  logic [7:0]           split_on;
  logic [7:0][24:0]     split_line;
  logic [7:0][3:0]      split_fine;
  logic [7:0][3:0]      split_coarse;
  logic [3:0][15:0]     split_level;

  logic                 merge_valid;
  logic [7:0]           merge_tag;
  logic                 merge_last;
  logic                 merge_fresh;
  logic                 merge_single;
  logic [7:0][24:0]     merge_line;
  logic [7:0][63:0]     merge_mask;
  logic [3:0][7:0]      merge_select;
  logic                 next_valid;
  logic                 next_fresh;
  logic                 next_single;
  logic [2:0]           next_banks;
  logic [3:0]           issue_bank;
  logic                 chunk_done;

  logic                 walk_active;
  logic                 walk_issue;
  logic [4:0]           walk_set;
  logic [1:0]           walk_way;
  logic                 flush_idle;
  logic                 pipeline_empty;
  logic                 banks_quiet;
  logic                 queue_empty;
  logic                 evict_taken;

  logic                 token_valid;
  logic [7:0]           token_tag;

  logic [3:0]           issue_valid;
  logic [3:0]           issue_flush;
  logic [3:0][24:0]     issue_line;
  logic [3:0][63:0]     issue_mask;
  logic [3:0][4:0]      issue_set;
  logic [3:0][1:0]      issue_way;
  logic [3:0]           clear_done;
  logic [3:0]           credit_release;
  logic [3:0]           bank_evict_valid;
  logic [3:0][24:0]     bank_evict_line;
  logic [3:0][63:0]     bank_evict_data;
  logic [3:0]           bank_busy;

  // ==========================================================================
  // Input, edge 0
  // ==========================================================================

  assign admit      = (&clear_done) & flush_idle;
  assign admit_pins = cfg_valid & ~flush_req;

  sfb_request_buffer u_request_buffer (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tag        (req_tag),
    .req_map        (req_map),
    .req_lane_mask  (req_lane_mask),
    .req_u          (req_u),
    .req_v          (req_v),
    .req_lod        (req_lod),
    .req_aniso      (req_aniso),
    .req_axis_u     (req_axis_u),
    .req_axis_v     (req_axis_v),
    .admit          (admit),
    .admit_pins     (admit_pins),
    .room_idle      (room_idle),
    .room_accept    (room_accept),
    .pop            (~front_stall),
    .accept         (accept),
    .ready_idle     (ready_idle),
    .ready_accept   (ready_accept),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_map       (head_map),
    .head_lane_mask (head_lane_mask),
    .head_u         (head_u),
    .head_v         (head_v),
    .head_lod       (head_lod),
    .head_aniso     (head_aniso),
    .head_axis_u    (head_axis_u),
    .head_axis_v    (head_axis_v)
  );

  // ==========================================================================
  // Footprint, edges 1 to 3
  // ==========================================================================

  sfb_footprint_a u_footprint_a (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (~front_stall),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_map       (head_map),
    .head_lane_mask (head_lane_mask),
    .head_u         (head_u),
    .head_v         (head_v),
    .head_lod       (head_lod),
    .head_aniso     (head_aniso),
    .head_axis_u    (head_axis_u),
    .head_axis_v    (head_axis_v),
    .region_log2    (region_log2),
    .tap_valid      (tap_valid),
    .tap_tag        (tap_tag),
    .tap_map        (tap_map),
    .tap_active     (tap_active),
    .tap_u          (tap_u),
    .tap_v          (tap_v),
    .tap_u_sum      (tap_u_sum),
    .tap_u_carry    (tap_u_carry),
    .tap_v_sum      (tap_v_sum),
    .tap_v_carry    (tap_v_carry),
    .tap_u_negative (tap_u_negative),
    .tap_v_negative (tap_v_negative),
    .tap_level      (tap_level),
    .tap_upper      (tap_upper),
    .tap_shift      (tap_shift)
  );

  sfb_footprint_b u_footprint_b (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (~front_stall),
    .tap_valid         (tap_valid),
    .tap_tag           (tap_tag),
    .tap_map           (tap_map),
    .tap_active        (tap_active),
    .tap_u             (tap_u),
    .tap_v             (tap_v),
    .tap_u_sum         (tap_u_sum),
    .tap_u_carry       (tap_u_carry),
    .tap_v_sum         (tap_v_sum),
    .tap_v_carry       (tap_v_carry),
    .tap_u_negative    (tap_u_negative),
    .tap_v_negative    (tap_v_negative),
    .tap_level         (tap_level),
    .tap_upper         (tap_upper),
    .tap_shift         (tap_shift),
    .end_valid         (end_valid),
    .end_tag           (end_tag),
    .end_map           (end_map),
    .end_active        (end_active),
    .end_u_low         (end_u_low),
    .end_u_high        (end_u_high),
    .end_v_low         (end_v_low),
    .end_v_high        (end_v_high),
    .end_fine_kernel   (end_fine_kernel),
    .end_coarse_kernel (end_coarse_kernel),
    .end_level         (end_level),
    .end_upper         (end_upper)
  );

  sfb_footprint_c u_footprint_c (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .end_valid         (end_valid),
    .end_tag           (end_tag),
    .end_map           (end_map),
    .end_active        (end_active),
    .end_u_low         (end_u_low),
    .end_u_high        (end_u_high),
    .end_v_low         (end_v_low),
    .end_v_high        (end_v_high),
    .end_fine_kernel   (end_fine_kernel),
    .end_coarse_kernel (end_coarse_kernel),
    .end_level         (end_level),
    .end_upper         (end_upper),
    .box_release       (box_release),
    .front_stall       (front_stall),
    .box_valid         (box_valid),
    .box_tag           (box_tag),
    .box_map           (box_map),
    .box_active        (box_active),
    .box_level         (box_level),
    .box_coarse_on     (box_coarse_on),
    .box_fine_x0       (box_fine_x0),
    .box_fine_x1       (box_fine_x1),
    .box_fine_y0       (box_fine_y0),
    .box_fine_y1       (box_fine_y1),
    .box_coarse_x0     (box_coarse_x0),
    .box_coarse_x1     (box_coarse_x1),
    .box_coarse_y0     (box_coarse_y0),
    .box_coarse_y1     (box_coarse_y1)
  );

  // ==========================================================================
  // Line split and merge, edges 4 and 5
  // ==========================================================================

  sfb_line_split u_line_split (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .box_valid      (box_valid),
    .box_tag        (box_tag),
    .box_map        (box_map),
    .box_active     (box_active),
    .box_level      (box_level),
    .box_coarse_on  (box_coarse_on),
    .box_fine_x0    (box_fine_x0),
    .box_fine_x1    (box_fine_x1),
    .box_fine_y0    (box_fine_y0),
    .box_fine_y1    (box_fine_y1),
    .box_coarse_x0  (box_coarse_x0),
    .box_coarse_x1  (box_coarse_x1),
    .box_coarse_y0  (box_coarse_y0),
    .box_coarse_y1  (box_coarse_y1),
    .box_release    (box_release),
    .box_single     (box_single),
    .steer_stall    (steer_stall),
    .split_valid    (split_valid),
    .split_tag      (split_tag),
    .split_first    (split_first),
    .split_last     (split_last),
    .split_on       (split_on),
    .split_line     (split_line),
    .split_fine     (split_fine),
    .split_coarse   (split_coarse),
    .split_level    (split_level)
  );

  sfb_merge u_merge (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .split_valid    (split_valid),
    .split_tag      (split_tag),
    .split_first    (split_first),
    .split_last     (split_last),
    .split_on       (split_on),
    .split_line     (split_line),
    .split_fine     (split_fine),
    .split_coarse   (split_coarse),
    .split_level    (split_level),
    .steer_stall    (steer_stall),
    .issue_bank     (issue_bank),
    .chunk_done     (chunk_done),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag),
    .merge_last     (merge_last),
    .merge_fresh    (merge_fresh),
    .merge_single   (merge_single),
    .merge_line     (merge_line),
    .merge_mask     (merge_mask),
    .merge_select   (merge_select),
    .next_valid     (next_valid),
    .next_fresh     (next_fresh),
    .next_single    (next_single),
    .next_banks     (next_banks)
  );

  // ==========================================================================
  // Steer, edge 6
  // ==========================================================================

  sfb_steer u_steer (
    .clk            (core_clk),
    .rst            (rst),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag),
    .merge_last     (merge_last),
    .merge_fresh    (merge_fresh),
    .merge_single   (merge_single),
    .merge_line     (merge_line),
    .merge_mask     (merge_mask),
    .merge_select   (merge_select),
    .next_valid     (next_valid),
    .next_fresh     (next_fresh),
    .next_single    (next_single),
    .next_banks     (next_banks),
    .issue_bank     (issue_bank),
    .chunk_done     (chunk_done),
    .steer_stall    (steer_stall),
    .walk_active    (walk_active),
    .walk_set       (walk_set),
    .walk_way       (walk_way),
    .walk_issue     (walk_issue),
    .credit_release (credit_release),
    .evict_taken    (evict_taken),
    .box_single     (box_single),
    .accept         (accept),
    .ready_idle     (ready_idle),
    .ready_accept   (ready_accept),
    .room_idle      (room_idle),
    .room_accept    (room_accept),
    .issue_valid    (issue_valid),
    .issue_flush    (issue_flush),
    .issue_line     (issue_line),
    .issue_mask     (issue_mask),
    .issue_set      (issue_set),
    .issue_way      (issue_way),
    .token_valid    (token_valid),
    .token_tag      (token_tag)
  );

  // ==========================================================================
  // Banks, edges 7 to 9
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sfb_bank #(.BANK(2'(b))) u_bank (
      .clk            (core_clk),
      .rst            (rst),
      .clear_done     (clear_done[b]),
      .issue_valid    (issue_valid[b]),
      .issue_flush    (issue_flush[b]),
      .issue_line     (issue_line[b]),
      .issue_mask     (issue_mask[b]),
      .issue_set      (issue_set[b]),
      .issue_way      (issue_way[b]),
      .credit_release (credit_release[b]),
      .evict_valid    (bank_evict_valid[b]),
      .evict_line     (bank_evict_line[b]),
      .evict_data     (bank_evict_data[b]),
      .busy           (bank_busy[b])
    );
  end

  sfb_completion u_completion (
    .clk            (core_clk),
    .rst            (rst),
    .token_valid    (token_valid),
    .token_tag      (token_tag),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag)
  );

  // ==========================================================================
  // Eviction queue and flush
  // ==========================================================================

  sfb_evict_queue u_evict_queue (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push_valid     (bank_evict_valid),
    .push_line      (bank_evict_line),
    .push_data      (bank_evict_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_line     (evict_line),
    .evict_data     (evict_data),
    .evict_taken    (evict_taken),
    .empty          (queue_empty)
  );

  assign pipeline_empty = ~head_valid & ~tap_valid & ~end_valid & ~box_valid & ~front_stall &
                          ~split_valid & ~merge_valid;
  assign banks_quiet    = ~(|bank_busy) & ~(|bank_evict_valid);

  sfb_flush u_flush (
    .clk            (core_clk),
    .rst            (rst),
    .flush_req      (flush_req),
    .flush_request  (flush_request),
    .pipeline_empty (pipeline_empty),
    .clear_done     (&clear_done),
    .banks_quiet    (banks_quiet),
    .queue_empty    (queue_empty),
    .walk_issue     (walk_issue),
    .flush_idle     (flush_idle),
    .walk_active    (walk_active),
    .walk_set       (walk_set),
    .walk_way       (walk_way),
    .flush_done     (flush_done)
  );

endmodule
