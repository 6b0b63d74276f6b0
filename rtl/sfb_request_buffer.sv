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
  input  logic         room_idle,
  input  logic         room_accept,
  input  logic         pop,
  output logic         accept,
  output logic         ready_next,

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
  logic       write_slot;
  logic       read_slot;
  logic       take;
  logic [1:0] count_next;

  assign accept = req_valid & req_ready;
  assign take   = pop & head_valid;

  always_comb begin
    count_next = count;
    if (accept & ~take) begin
      count_next = count + 2'd1;
    end else if (~accept & take) begin
      count_next = count - 2'd1;
    end
  end

  // req_valid arrives late, so it only selects between two prepared terms
  assign ready_next = admit & (count_next != 2'd2) & (accept ? room_accept : room_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= ready_next;
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (take) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [QUAD_BITS-1:0] incoming;
  logic [1:0][QUAD_BITS-1:0] entry;
  logic [1:0]           entry_load;
  logic [1:0]           entry_clock;

  assign incoming = {req_tag, req_map, req_lane_mask, req_u, req_v, req_lod,
                     req_aniso, req_axis_u, req_axis_v};

  assign entry_load[0] = accept & ~write_slot;
  assign entry_load[1] = accept & write_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic [QUAD_BITS-1:0] word;

    sfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      word <= incoming;
    end

    assign entry[slot] = word;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  logic [QUAD_BITS-1:0] head;

  assign head       = read_slot ? entry[1] : entry[0];
  assign head_valid = (count != 2'd0);

  assign {head_tag, head_map, head_lane_mask, head_u, head_v, head_lod,
          head_aniso, head_axis_u, head_axis_v} = head;

endmodule
