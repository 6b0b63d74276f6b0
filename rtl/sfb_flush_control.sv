// ============================================================================
// sfb_flush_control.sv
// Core end of the flush handshake
// ============================================================================

module sfb_flush_control
  import sfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_reset_seen,

  // APB end of the handshake
  input  logic                  flush_request,
  output logic                  flush_acknowledge,

  // Partitions
  output logic [PARTITIONS-1:0] flush_req,
  input  logic [PARTITIONS-1:0] flush_done,

  // Eviction path
  output logic                  drain,
  input  logic [PARTITIONS-1:0] relay_idle,
  input  logic                  path_idle,

  input  logic [31:0]           drop_count,
  output logic [31:0]           drop_snapshot,
  output logic                  descriptor_hold
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic handshake_clear;
  logic request_sync;
  logic user_pending;

  assign handshake_clear = !rst_n || apb_reset_seen;

  sfb_sync u_flush_request_sync (
    .clk      (clk),
    .clear    (handshake_clear),
    .data_in  (flush_request),
    .data_out (request_sync)
  );

  assign user_pending = (request_sync != flush_acknowledge);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DRAIN,
    RELEASE
  } flush_state_t;

  flush_state_t    state;
  logic            requesting;
  logic            serving_user;
  logic            serving_reset;
  logic            reset_pending;
  logic            start;
  logic            all_done;
  logic            none_done;
  logic            path_idle_q;
  logic            drained;
  logic [PARTITIONS-1:0] done_q;
  logic [PARTITIONS-1:0] idle_q;

  // Each relay's idle and flush_done cross the column into bare registers
  // here, so both describe the state after one edge. They need no reset,
  // since a core reset holds for longer than the cycle they add.
  always_ff @(posedge clk) begin
    done_q <= flush_done;
    idle_q <= relay_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_idle_q <= 1'b0;
    end else begin
      path_idle_q <= path_idle;
    end
  end

  assign all_done  = (done_q == '1);
  assign none_done = (done_q == '0);

  // A partition's last line enters its relay at least one edge before its
  // flush_done rises, and idle falls at the edge that takes a line. DRAIN
  // starts one cycle after all_done is seen, so every idle_q used there was
  // computed at least two edges after that line entered the relay.
  assign drained = (idle_q == '1) && path_idle_q;

  // After an APB reset the cached lines belong to old descriptors, so they
  // are flushed (and dropped) before any new descriptor is acknowledged.
  assign start = (state == IDLE) && (user_pending || (reset_pending && !apb_reset_seen));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      requesting    <= 1'b0;
      serving_user  <= 1'b0;
      serving_reset <= 1'b0;
      reset_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= REQUEST;
            requesting <= 1'b1;
          end
        end
        REQUEST: begin
          if (all_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state      <= RELEASE;
            requesting <= 1'b0;
          end
        end
        default: begin
          if (none_done) begin
            state <= IDLE;
          end
        end
      endcase

      if (apb_reset_seen) begin
        reset_pending <= 1'b1;
        serving_user  <= 1'b0;
        serving_reset <= 1'b0;
      end else if (start) begin
        reset_pending <= 1'b0;
        serving_user  <= user_pending;
        serving_reset <= reset_pending;
      end
    end
  end

  // The snapshot has no reset. The APB side takes it up to three of its
  // edges after the acknowledge, and a core reset in that window must not
  // change it. It is written at the edge of every acknowledge, so it is
  // never taken before it is written.
  always_ff @(posedge clk) begin
    if (rst_n && (state == DRAIN) && drained && serving_user) begin
      drop_snapshot <= drop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      flush_acknowledge <= 1'b0;
    end else if ((state == DRAIN) && drained && serving_user) begin
      flush_acknowledge <= request_sync;
    end
  end

  assign flush_req       = {PARTITIONS{requesting}};
  assign drain           = requesting;
  // A flush that also serves a user request holds the copy as long as it
  // owes the reset, so no new descriptor meets the lines accepted before it.
  assign descriptor_hold = reset_pending || ((state != IDLE) && (serving_reset || !serving_user));

endmodule
