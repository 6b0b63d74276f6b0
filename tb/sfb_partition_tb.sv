// ============================================================================
// sfb_partition_tb.sv
// Self-checking testbench of one feedback partition
// ============================================================================

module sfb_partition_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import sfb_partition_tb_pkg::*;

  localparam real WATCHDOG_NS = 600000.0;

  sfb_partition_tb_if  bus ();
  sfb_partition_tb_env environment;
  real                 period_ns;

  // Inputs of the partition
  logic         core_rst_n;
  logic         req_valid;
  logic [7:0]   req_tag;
  logic [2:0]   req_map;
  logic [3:0]   req_lane_mask;
  logic [79:0]  req_u;
  logic [79:0]  req_v;
  logic [31:0]  req_lod;
  logic [15:0]  req_aniso;
  logic [47:0]  req_axis_u;
  logic [47:0]  req_axis_v;
  logic         evict_ready;
  logic         flush_req;
  logic [31:0]  cfg_region_log2;
  logic         cfg_valid;
  logic         scan_en;
  logic [3:0]   scan_in;

  // Inputs are copied from the interface a quarter period after the falling
  // edge. Verilator 5 does not always re-evaluate logic behind a port that a
  // class drives through a virtual interface, so the partition sees only
  // module variables.
  always @(negedge bus.core_clk) begin
    #(period_ns / 4.0);
    req_valid       = bus.req_valid;
    req_tag         = bus.req_tag;
    req_map         = bus.req_map;
    req_lane_mask   = bus.req_lane_mask;
    req_u           = bus.req_u;
    req_v           = bus.req_v;
    req_lod         = bus.req_lod;
    req_aniso       = bus.req_aniso;
    req_axis_u      = bus.req_axis_u;
    req_axis_v      = bus.req_axis_v;
    evict_ready     = bus.evict_ready;
    flush_req       = bus.flush_req;
    cfg_region_log2 = bus.cfg_region_log2;
    cfg_valid       = bus.cfg_valid;
    scan_en         = bus.scan_en;
    scan_in         = bus.scan_in;
  end

  // The reset follows at once, since its assertion is asynchronous
  initial begin
    core_rst_n = 1'b0;
    forever begin
      @(bus.core_rst_n);
      core_rst_n = bus.core_rst_n;
    end
  end

  sfb_partition dut (
    .core_clk        (bus.core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (bus.req_ready),
    .req_tag         (req_tag),
    .req_map         (req_map),
    .req_lane_mask   (req_lane_mask),
    .req_u           (req_u),
    .req_v           (req_v),
    .req_lod         (req_lod),
    .req_aniso       (req_aniso),
    .req_axis_u      (req_axis_u),
    .req_axis_v      (req_axis_v),
    .cpl_valid       (bus.cpl_valid),
    .cpl_tag         (bus.cpl_tag),
    .evict_valid     (bus.evict_valid),
    .evict_ready     (evict_ready),
    .evict_line      (bus.evict_line),
    .evict_data      (bus.evict_data),
    .flush_req       (flush_req),
    .flush_done      (bus.flush_done),
    .cfg_region_log2 (cfg_region_log2),
    .cfg_valid       (cfg_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (bus.scan_out)
  );

  // Clock edges from absolute time, so the period holds to the picosecond
  initial begin
    longint half_periods;
    period_ns    = 0.943;
    half_periods = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_clk = 1'b0;
    forever begin
      half_periods++;
      #((half_periods * period_ns / 2.0) - $realtime);
      bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin
    environment = new(bus);
    environment.run();
  end

  // Watchdog on simulated time, for a run whose steps stop
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: %0.0f ns without an end", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
