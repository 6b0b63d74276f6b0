// ============================================================================
// sfb_partition_tb_if.sv
// Port signals of the partition testbench
// ============================================================================

interface sfb_partition_tb_if;

  logic         core_clk;
  logic         core_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_tag;
  logic [2:0]   req_map;
  logic [3:0]   req_lane_mask;
  logic [79:0]  req_u;
  logic [79:0]  req_v;
  logic [31:0]  req_lod;
  logic [15:0]  req_aniso;
  logic [47:0]  req_axis_u;
  logic [47:0]  req_axis_v;
  logic         cpl_valid;
  logic [7:0]   cpl_tag;
  logic         evict_valid;
  logic         evict_ready;
  logic [24:0]  evict_line;
  logic [63:0]  evict_data;
  logic         flush_req;
  logic         flush_done;
  logic [31:0]  cfg_region_log2;
  logic         cfg_valid;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  // Edges since the reset input last changed
  int           low_edges  = 0;
  int           high_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_edges  <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges  <= 0;
      high_edges <= high_edges + 1;
    end
  end

endinterface
