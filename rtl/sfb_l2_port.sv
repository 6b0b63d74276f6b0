// ============================================================================
// sfb_l2_port.sv
// L2 address stages, range drop and write port
// ============================================================================

module sfb_l2_port
  import sfb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Line from the combining buffer
  input  logic                           in_valid,
  input  logic [LINE_BITS-1:0]           in_line,
  input  logic [DATA_BITS-1:0]           in_data,
  output logic                           ready_next,

  // Core copy of the descriptors
  input  logic [MAPS*L2_ADDR_BITS-1:0]   map_base,
  input  logic [MAPS*12-1:0]             map_pitch,
  input  logic [MAPS*12-1:0]             map_width,
  input  logic [MAPS*12-1:0]             map_height,
  input  logic [MAPS-1:0]                map_enable,

  // L2 write port
  output logic                           l2_valid,
  input  logic                           l2_ready,
  output logic [L2_ADDR_BITS-1:0]        l2_addr,
  output logic [DATA_BITS-1:0]           l2_data,

  output logic [31:0]                    drop_count,
  output logic                           idle
);

  // ==========================================================================
  // Stall
  // ==========================================================================

  // A two-entry output (port register and spare) lets the address stages
  // advance on the registered state of the spare, so l2_ready only loads the
  // output registers.
  logic advance;
  logic line_valid;
  logic product_valid;
  logic port_valid;
  logic spare_valid;

  assign advance = !spare_valid;

  // ==========================================================================
  // Read-out register
  // ==========================================================================

  logic [LINE_BITS-1:0] line_q;
  logic [DATA_BITS-1:0] line_data;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_q    <= in_line;
      line_data <= in_data;
    end
  end

  // ==========================================================================
  // Address stage 1: descriptor, range check, partial products
  // ==========================================================================

  logic [2:0]              map;
  logic [10:0]             line_x;
  logic [10:0]             line_y;
  logic [L2_ADDR_BITS-1:0] base;
  logic [11:0]             pitch;
  logic [11:0]             width;
  logic [11:0]             height;
  logic                    enable;
  logic                    drop;
  logic [16:0]             product_low;
  logic [16:0]             product_high;

  assign map    = line_q[24:22];
  assign line_y = line_q[21:11];
  assign line_x = line_q[10:0];

  assign base   = map_base[map*L2_ADDR_BITS +: L2_ADDR_BITS];
  assign pitch  = map_pitch[map*12 +: 12];
  assign width  = map_width[map*12 +: 12];
  assign height = map_height[map*12 +: 12];
  assign enable = map_enable[map];

  assign drop = !enable || ({1'b0, line_x} >= width) || ({1'b0, line_y} >= height);

  // The 11 x 12 product is split in two halves here and summed in stage 2
  assign product_low  = line_y * pitch[5:0];
  assign product_high = line_y * pitch[11:6];

  logic [L2_ADDR_BITS-1:0] stage_base;
  logic [10:0]             stage_x;
  logic [16:0]             stage_low;
  logic [16:0]             stage_high;
  logic [DATA_BITS-1:0]    stage_data;

  always_ff @(posedge clk) begin
    if (advance && line_valid && !drop) begin
      stage_base <= base;
      stage_x    <= line_x;
      stage_low  <= product_low;
      stage_high <= product_high;
      stage_data <= line_data;
    end
  end

  // ==========================================================================
  // Address stage 2: sum
  // ==========================================================================

  logic [L2_ADDR_BITS-1:0] address;

  assign address = stage_base
                 + L2_ADDR_BITS'(stage_x)
                 + L2_ADDR_BITS'(stage_low)
                 + (L2_ADDR_BITS'(stage_high) << 6);

  logic [L2_ADDR_BITS-1:0] port_addr;
  logic [DATA_BITS-1:0]    port_data;
  logic [L2_ADDR_BITS-1:0] spare_addr;
  logic [DATA_BITS-1:0]    spare_data;
  logic                    port_free;
  logic                    product_move;

  assign port_free    = !port_valid || l2_ready;
  assign product_move = advance && product_valid;

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (spare_valid) begin
        port_addr <= spare_addr;
        port_data <= spare_data;
      end else if (product_move) begin
        port_addr <= address;
        port_data <= stage_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && product_move) begin
      spare_addr <= address;
      spare_data <= stage_data;
    end
  end

  // ==========================================================================
  // Valid bits and drop count
  // ==========================================================================

  logic line_valid_next;
  logic spare_valid_next;

  assign line_valid_next  = in_valid || (line_valid && !advance);
  assign spare_valid_next = port_free ? 1'b0 : (spare_valid || product_move);
  assign ready_next       = !line_valid_next || !spare_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid    <= 1'b0;
      product_valid <= 1'b0;
      port_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      drop_count    <= '0;
    end else begin
      line_valid  <= line_valid_next;
      spare_valid <= spare_valid_next;
      if (advance) begin
        product_valid <= line_valid && !drop;
      end
      if (port_free) begin
        port_valid <= spare_valid || product_move;
      end
      if (advance && line_valid && drop) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  assign l2_valid = port_valid;
  assign l2_addr  = port_addr;
  assign l2_data  = port_data;
  assign idle     = !line_valid && !product_valid && !port_valid && !spare_valid;

endmodule
