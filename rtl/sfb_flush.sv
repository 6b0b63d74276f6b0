// ============================================================================
// sfb_flush.sv
// Flush sequence: drain, walk every slot, empty the queue
// ============================================================================

module sfb_flush (
  input  logic       clk,
  input  logic       rst,

  input  logic       flush_req,
  input  logic       flush_request,
  input  logic       pipeline_empty,
  input  logic       clear_done,
  input  logic       banks_quiet,
  input  logic       queue_empty,
  input  logic       walk_issue,

  output logic       flush_idle,
  output logic       walk_active,
  output logic [4:0] walk_set,
  output logic [1:0] walk_way,
  output logic       flush_done
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    WALK,
    SETTLE,
    DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [6:0] slot;
  logic [3:0] in_flight;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (flush_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty & clear_done) begin
          state_next = WALK;
        end
      end
      WALK: begin
        if (walk_issue & (slot == 7'd127)) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if ((in_flight == 4'd0) & banks_quiet & queue_empty) begin
          state_next = flush_req ? DONE : IDLE;
        end
      end
      DONE: begin
        if (~flush_req) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      slot       <= '0;
      in_flight  <= '0;
      flush_done <= 1'b0;
    end else begin
      state      <= state_next;
      in_flight  <= {in_flight[2:0], walk_issue};
      flush_done <= (state_next == DONE);
      if (walk_issue) begin
        slot <= slot + 7'd1;
      end
    end
  end

  assign flush_idle  = (state == IDLE) & ~flush_request;
  assign walk_active = (state == WALK);
  assign walk_set    = slot[6:2];
  assign walk_way    = slot[1:0];

endmodule
