// ============================================================================
// sfb_evict_relay.sv
// Eviction relay beside one partition, credit flow control
// ============================================================================

module sfb_evict_relay
  import sfb_pkg::*;
#(
  parameter int EVICT_RECV_DEPTH = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Eviction bus from the partition
  input  logic                 evict_valid,
  output logic                 evict_ready,
  input  logic [LINE_BITS-1:0] evict_line,
  input  logic [DATA_BITS-1:0] evict_data,

  // Long hop to the receive buffer
  output logic                 fwd_valid,
  output logic [LINE_BITS-1:0] fwd_line,
  output logic [DATA_BITS-1:0] fwd_data,
  input  logic                 credit_return,

  // Flush and descriptor signals, column side and partition side
  input  logic                 column_flush_req,
  input  logic                 column_cfg_valid,
  input  logic [MAPS*4-1:0]    column_region_log2,
  output logic                 column_flush_done,
  output logic                 flush_req,
  output logic                 cfg_valid,
  output logic [MAPS*4-1:0]    cfg_region_log2,
  input  logic                 flush_done,

  // Flush control
  output logic                 idle
);

  localparam int CREDIT_BITS = $clog2(EVICT_RECV_DEPTH + 1);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The column's reset crosses the column into this bare register, and the
  // relay's registers take it from here in the next cycle. The top delays
  // the receive buffer's reset by the same cycle. keep stops synthesis from
  // merging the eight relays' equal registers into one.
  logic relay_rst_n;

  (* keep *) always_ff @(posedge clk) relay_rst_n <= rst_n;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_land;
  logic                   take;

  // A returned credit lands in a register before the count uses it, so the
  // column's wire and the count's adder never share a cycle. The landed
  // credit can be spent in its own cycle.
  assign evict_ready  = (credits != '0) | credit_land;
  assign take         = evict_valid & evict_ready;
  assign credits_next = credits - CREDIT_BITS'(take) + CREDIT_BITS'(credit_land);

  // The relay holds no credit in reset, so it takes no line from a
  // partition that leaves reset first. The receive buffer grants the four
  // credits after reset, one a cycle. A register here that only counted the
  // cycles after reset would be equal in every relay, and synthesis would
  // merge the eight into one flop. Idle is computed from the values after
  // the edge, so the edge that takes a line already clears it.
  always_ff @(posedge clk) begin
    if (!relay_rst_n) begin
      credits     <= '0;
      credit_land <= 1'b0;
      fwd_valid   <= 1'b0;
      idle        <= 1'b0;
    end else begin
      credits     <= credits_next;
      credit_land <= credit_return;
      fwd_valid   <= take;
      idle        <= (credits_next == CREDIT_BITS'(EVICT_RECV_DEPTH)) & ~take;
    end
  end

  // ==========================================================================
  // Line and data
  // ==========================================================================

  // These capture the bus in every cycle and matter only with fwd_valid
  always_ff @(posedge clk) begin
    fwd_line <= evict_line;
    fwd_data <= evict_data;
  end

  // ==========================================================================
  // Flush and descriptor hop
  // ==========================================================================

  // The strip drives these from registers, so each crossing of the column
  // has a bare register at both ends and is timed in one cycle. They need no
  // reset, since a core reset holds for longer than the cycle they add. keep
  // stops synthesis from merging the eight relays' equal registers into one.
  (* keep *) always_ff @(posedge clk) begin
    flush_req         <= column_flush_req;
    cfg_valid         <= column_cfg_valid;
    cfg_region_log2   <= column_region_log2;
    column_flush_done <= flush_done;
  end

endmodule
