// ============================================================================
// sfb_descriptor_copy.sv
// Core copy of the map descriptors
// ============================================================================

module sfb_descriptor_copy
  import sfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         apb_reset_seen,
  input  logic                         hold,

  // APB end of the handshake
  input  logic                         copy_request,
  input  logic                         copy_all,
  input  logic [2:0]                   copy_map,
  output logic                         copy_acknowledge,

  // APB registers, stable while a copy is requested
  input  logic [MAPS*L2_ADDR_BITS-1:0] apb_base,
  input  logic [MAPS*12-1:0]           apb_pitch,
  input  logic [MAPS*12-1:0]           apb_width,
  input  logic [MAPS*12-1:0]           apb_height,
  input  logic [MAPS*4-1:0]            apb_region_log2,
  input  logic [MAPS-1:0]              apb_enable,

  // Core copy
  output logic [MAPS*L2_ADDR_BITS-1:0] map_base,
  output logic [MAPS*12-1:0]           map_pitch,
  output logic [MAPS*12-1:0]           map_width,
  output logic [MAPS*12-1:0]           map_height,
  output logic [MAPS*4-1:0]            map_region_log2,
  output logic [MAPS-1:0]              map_enable,
  output logic                         cfg_valid
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic handshake_clear;
  logic request_sync;
  logic pending;
  logic accept;
  logic copy_pending;
  logic copy_all_q;
  logic [2:0] copy_map_q;

  assign handshake_clear = !rst_n || apb_reset_seen;

  sfb_sync u_copy_request_sync (
    .clk      (clk),
    .clear    (handshake_clear),
    .data_in  (copy_request),
    .data_out (request_sync)
  );

  assign pending = (request_sync != copy_acknowledge) && !copy_pending;
  assign accept  = pending && !hold;

  // The map selection is taken into core registers first, so the clock gates
  // of the copy see only core-domain enables.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      copy_pending     <= 1'b0;
      copy_all_q       <= 1'b0;
      copy_map_q       <= '0;
      copy_acknowledge <= 1'b0;
    end else begin
      copy_pending <= accept;
      if (accept) begin
        copy_all_q <= copy_all;
        copy_map_q <= copy_map;
      end
      if (copy_pending) begin
        copy_acknowledge <= request_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (copy_pending && copy_all_q) begin
      cfg_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Copy registers
  // ==========================================================================

  // After an APB reset the copy is loaded with the reset values every cycle
  // until the reset is seen to end. The region size is kept until the map
  // is copied on its own, because Footprint A still reads it for quads
  // accepted before, and the map's lines are dropped at the L2 port while
  // it is disabled. The full copy that follows the reset keeps it too while
  // cfg_valid is high, since the APB side then holds only reset values.
  for (genvar m = 0; m < MAPS; m++) begin : gen_map

    logic                    map_load;
    logic                    map_clk;
    logic [L2_ADDR_BITS-1:0] base_q;
    logic [11:0]             pitch_q;
    logic [11:0]             width_q;
    logic [11:0]             height_q;
    logic [3:0]              region_log2_q;
    logic                    enable_q;

    assign map_load = handshake_clear || (copy_pending && (copy_all_q || (copy_map_q == 3'(m))));

    sfb_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (map_load),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (handshake_clear) begin
        base_q   <= '0;
        pitch_q  <= '0;
        width_q  <= '0;
        height_q <= '0;
        enable_q <= 1'b0;
        if (!rst_n) begin
          region_log2_q <= '0;
        end
      end else begin
        base_q        <= apb_base[m*L2_ADDR_BITS +: L2_ADDR_BITS];
        pitch_q       <= apb_pitch[m*12 +: 12];
        width_q       <= apb_width[m*12 +: 12];
        height_q      <= apb_height[m*12 +: 12];
        if (!(copy_all_q && cfg_valid)) begin
          region_log2_q <= apb_region_log2[m*4 +: 4];
        end
        enable_q      <= apb_enable[m];
      end
    end

    assign map_base[m*L2_ADDR_BITS +: L2_ADDR_BITS] = base_q;
    assign map_pitch[m*12 +: 12]                    = pitch_q;
    assign map_width[m*12 +: 12]                    = width_q;
    assign map_height[m*12 +: 12]                   = height_q;
    assign map_region_log2[m*4 +: 4]                = region_log2_q;
    assign map_enable[m]                            = enable_q;

  end

endmodule
