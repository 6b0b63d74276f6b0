// ============================================================================
// sfb_evict_arbiter.sv
// Round-robin choice of one eviction per cycle
// ============================================================================

module sfb_evict_arbiter
  import sfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Receive buffers
  input  logic [PARTITIONS-1:0]           head_valid,
  input  logic [PARTITIONS*LINE_BITS-1:0] head_line,
  input  logic [PARTITIONS*DATA_BITS-1:0] head_data,
  output logic [PARTITIONS-1:0]           head_take,

  // Chosen line to the combining buffer
  output logic                            out_valid,
  output logic [LINE_BITS-1:0]            out_line,
  output logic [DATA_BITS-1:0]            out_data,
  input  logic                            out_accept
);

  localparam int INDEX_BITS = $clog2(PARTITIONS);

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  logic [INDEX_BITS-1:0] last_served;
  logic [PARTITIONS-1:0] after_last;
  logic [PARTITIONS-1:0] upper_request;
  logic [PARTITIONS-1:0] upper_grant;
  logic [PARTITIONS-1:0] lower_grant;
  logic [PARTITIONS-1:0] grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  load;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      after_last[k] = (k > last_served);
    end
  end

  assign upper_request = head_valid & after_last;

  // Lowest requester above the last served, else lowest overall
  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int k = PARTITIONS - 1; k >= 0; k--) begin
      if (upper_request[k]) begin
        upper_grant = '0;
        upper_grant[k] = 1'b1;
      end
      if (head_valid[k]) begin
        lower_grant = '0;
        lower_grant[k] = 1'b1;
      end
    end
  end

  assign grant = (upper_request != '0) ? upper_grant : lower_grant;

  always_comb begin
    grant_index = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (grant[k]) begin
        grant_index = grant_index | INDEX_BITS'(k);
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic                 out_valid_q;
  logic [LINE_BITS-1:0] chosen_line;
  logic [DATA_BITS-1:0] chosen_data;

  assign load      = !out_valid_q || out_accept;
  assign head_take = grant & {PARTITIONS{load}};

  // One-hot AND-OR select
  always_comb begin
    chosen_line = '0;
    chosen_data = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      chosen_line = chosen_line | (head_line[k*LINE_BITS +: LINE_BITS] & {LINE_BITS{grant[k]}});
      chosen_data = chosen_data | (head_data[k*DATA_BITS +: DATA_BITS] & {DATA_BITS{grant[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_served <= INDEX_BITS'(PARTITIONS - 1);
    end else if (load) begin
      out_valid_q <= (head_valid != '0);
      if (head_valid != '0) begin
        last_served <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && (head_valid != '0)) begin
      out_line <= chosen_line;
      out_data <= chosen_data;
    end
  end

  assign out_valid = out_valid_q;

endmodule
