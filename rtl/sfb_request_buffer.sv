// ============================================================================
// sfb_request_buffer.sv
// Two-entry skid buffer at the request pins
// ============================================================================

module sfb_request_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  input  logic         admit,
  input  logic         admit_pins,
  input  logic         room_idle,
  input  logic         room_accept,
  input  logic         pop,
  output logic         accept,
  output logic         ready_idle,
  output logic         ready_accept,

  output logic         head_valid,
  output logic [7:0]   head_tag,
  output logic [2:0]   head_map,
  output logic [3:0]   head_lane_mask,
  output logic [79:0]  head_u,
  output logic [79:0]  head_v,
  output logic [31:0]  head_lod,
  output logic [15:0]  head_aniso,
  output logic [47:0]  head_axis_u,
  output logic [47:0]  head_axis_v
);

  localparam int QUAD_BITS = 319;

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  logic [1:0] count;
  logic       take;
  logic [1:0] count_idle;
  logic [1:0] count_accept;
  logic [1:0] count_next;
  logic       ready_next;

  assign accept = req_valid & req_ready;
  assign take   = pop & head_valid;

  assign count_idle   = take ? count - 2'd1 : count;
  assign count_accept = take ? count : count + 2'd1;
  assign count_next   = accept ? count_accept : count_idle;

  // req_valid, cfg_valid and flush_req arrive late, so they only select
  // between terms prepared from registers
  assign ready_idle   = admit & (count_idle != 2'd2) & room_idle;
  assign ready_accept = admit & (count_accept != 2'd2) & room_accept;
  assign ready_next   = admit_pins & (accept ? ready_accept : ready_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      req_ready <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The head is always the first entry, so Footprint A reads a register
  // without a mux. req_ready is low while both entries are full.
  logic [QUAD_BITS-1:0] incoming;
  logic [QUAD_BITS-1:0] head;
  logic [QUAD_BITS-1:0] spare;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_clock;
  logic                 spare_clock;

  assign incoming = {req_tag, req_map, req_lane_mask, req_u, req_v, req_lod,
                     req_aniso, req_axis_u, req_axis_v};

  assign head_load  = take ? (count[1] | accept) : (accept & (count == 2'd0));
  assign spare_load = accept & ~take & (count == 2'd1);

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
    head <= count[1] ? spare : incoming;
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_valid = (count != 2'd0);

  assign {head_tag, head_map, head_lane_mask, head_u, head_v, head_lod,
          head_aniso, head_axis_u, head_axis_v} = head;

endmodule
