// ============================================================================
// sfb_top_tb.sv
// Self-checking testbench of the feedback writer top
// ============================================================================

`timescale 1ns/1ps

// A build that lists only this file still declares the packages before their use
`ifndef SFB_HOLD_EDGES_PKG_SV
`include "sfb_hold_edges_pkg.sv"
`endif
`ifndef SFB_TOP_TB_PKG_SV
`include "sfb_top_tb_pkg.sv"
`endif

module sfb_top_tb;

  import sfb_model_pkg::*;
  import sfb_top_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          FLUSH_WALK         = 128;
  localparam int          TAG_CLEAR          = 32;
  localparam int          RESET_SETTLE       = 6;
  localparam int          APB_SYNC_EDGES     = 2;
  localparam int          APB_TIMEOUT        = 600;
  localparam int          STATUS_POLLS       = 2000;
  localparam int          DRAIN_TIMEOUT      = 20000;
  localparam real         APB_HALF_NS        = 2.5;
  localparam real         APB_LEAD_NS        = 0.25;
  localparam real         APB_MARGIN_NS      = 0.5;
  localparam real         OTHER_MARGIN_NS    = 0.05;
  localparam real         RESET_MIN_NS       = 40.0;
  localparam real         WATCHDOG_NS        = 300000.0;
  localparam real         LONG_APB_RESET_NS  = 700.0;
  localparam int          OFFER_SETTLE       = 16;
  localparam int          FLUSH_RUNNING      = 40;

  // Eviction column
  localparam int          COLUMN_DEPTH       = 4;
  localparam int          COLUMN_ROUND_TRIP  = 5;
  localparam int          COLUMN_SETTLE      = 10;
  localparam int          FILL_QUADS         = 128;
  localparam int          EVICT_QUADS        = 64;
  localparam int          STREAM_RUN_MIN     = 64;
  localparam int          FULL_TIMEOUT       = 3000;
  localparam int          HOLD_AFTER_REQUEST = 300;
  localparam int          RECOVERY_TIMEOUT   = 4000;
  localparam int          READY_STEADY       = 16;

  // Eviction back-pressure and the APB reset under waiting quads
  localparam int          PRESSURE_CYCLES    = 3000;
  localparam int          PRESSURE_QUADS_MIN = 8 * 160;
  localparam int          MAP_LINES          = 2048;
  localparam int          HOLD_RESET_DELAY   = 300;
  localparam int          HOLD_ACCEPT_LIMIT  = 100;
  localparam int          HOLD_LARGE_LIMIT   = 20000;
  // Five one-line quads, a full partition's 512 lines at one bus's four lines in five cycles, the walk and
  // the handshakes
  localparam int          HOLD_FLUSH_LIMIT   = 1000;

  // Region sizes across the full copy that follows an APB reset
  localparam int          COPY_READY_LIMIT   = 2000;
  localparam int          COPY_SMALL_QUADS   = 6;
  localparam int          COPY_SMALL_LIMIT   = 2000;
  localparam int          COPY_DROP_DELAY    = 500;
  localparam int          COPY_DROP_QUADS    = 10;

  // Flush that meets paced one-line quads
  localparam int          PACED_ROUNDS       = 9;
  localparam int          PACED_QUADS        = 40;
  localparam int          PACED_LEAD         = 12;
  localparam int          PACED_NEEDED       = 3;
  localparam int          PACED_ROW          = 32;

  // Flush that serves an APB reset and a CONTROL.flush together
  localparam int          COMBINED_MAP       = 2;
  localparam int          COMBINED_RELEASE   = 20;
  localparam int          COMBINED_LIMIT     = 4000;

  // Partition reset lag
  localparam int          LAG_MAX            = 2;
  localparam int          LAG_ROUNDS         = 3;
  localparam int          PARTITION_SYNC     = 2;
  localparam int          LAG_READY_FALL     = PARTITION_SYNC + 1;
  localparam int          LAG_READY_RISE     = PARTITION_SYNC + TAG_CLEAR + 2;
  localparam int          LAG_TIMEOUT        = 200;
  localparam int          LAG_HOLD_MIN       = 40;
  localparam int          LAG_HOLD_MAX       = 80;

  localparam logic [11:0] CONTROL_ADDRESS    = 12'h080;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h084;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h088;

  localparam int          STATUS_BUSY        = 0;
  localparam int          STATUS_DONE        = 1;
  localparam int          STATUS_ABORTED     = 2;
  localparam int          STATUS_READY       = 3;

  // L2 ready patterns
  localparam int          L2_ALWAYS          = 0;
  localparam int          L2_RANDOM          = 1;
  localparam int          L2_HOLD_LOW        = 2;
  localparam int          L2_BURSTS          = 3;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [7:0]   req_valid;
  wire  [7:0]   req_ready;
  logic [63:0]  req_tag;
  logic [23:0]  req_map;
  logic [31:0]  req_lane_mask;
  logic [639:0] req_u;
  logic [639:0] req_v;
  logic [255:0] req_lod;
  logic [127:0] req_aniso;
  logic [383:0] req_axis_u;
  logic [383:0] req_axis_v;
  wire  [7:0]   cpl_valid;
  wire  [63:0]  cpl_tag;
  wire          l2_valid;
  logic         l2_ready;
  wire  [36:0]  l2_addr;
  wire  [63:0]  l2_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [33:0]  scan_in;
  wire  [33:0]  scan_out;

  sfb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_tag       (req_tag),
    .req_map       (req_map),
    .req_lane_mask (req_lane_mask),
    .req_u         (req_u),
    .req_v         (req_v),
    .req_lod       (req_lod),
    .req_aniso     (req_aniso),
    .req_axis_u    (req_axis_u),
    .req_axis_v    (req_axis_v),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_addr       (l2_addr),
    .l2_data       (l2_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  sfb_top_scoreboard board;
  string             test_name;
  int                seed;
  bit                bench_done    = 1'b0;
  bit                started       = 1'b0;

  real               core_period_ns;
  real               core_high_ns;
  real               core_low_ns;
  real               core_lead_ns;
  real               core_margin_ns;
  real               apb_phase_ns;
  real               core_rise_ns;
  real               apb_rise_ns;

  longint            cycle;
  int                core_reset_age;
  int                apb_reset_age;
  int                apb_run_age;
  longint            core_release_cycle;
  bit                outputs_armed    = 1'b0;
  bit                expect_not_ready = 1'b0;

  // Offers; driven_quad is what stands on the request pins
  bit                offer_active [PARTITIONS];
  quad_t             offer_quad   [PARTITIONS];
  quad_t             driven_quad  [PARTITIONS];
  logic              l2_ready_next;

  // Outputs as they stood just before the last rising edge of their clock
  logic [7:0]        req_ready_seen;
  logic [7:0]        cpl_valid_seen;
  logic [63:0]       cpl_tag_seen;
  logic              l2_valid_seen;
  logic [36:0]       l2_addr_seen;
  logic [63:0]       l2_data_seen;
  logic [33:0]       scan_out_seen;
  logic [31:0]       apb_prdata_seen;
  logic              apb_pready_seen;
  logic              apb_pslverr_seen;

  // Throughput window
  longint            window_cycles;
  bit                window_offered_all;

  // L2 responder
  int                l2_mode;
  int                l2_ready_percent;
  int                l2_burst_left;
  bit                l2_hold_previous;
  logic [36:0]       l2_addr_previous;
  logic [63:0]       l2_data_previous;

  // Flush observation
  bit                stop_seen    [PARTITIONS];
  longint            stop_cycle   [PARTITIONS];
  int                low_run      [PARTITIONS];
  int                low_run_max  [PARTITIONS];
  int                flushes_done;
  longint            last_l2_write;
  int                done_delay_max;
  bit                drops_judged;

  // Eviction column as the probes saw it just before the last rising edge
  bit                column_probes = 1'b0;
  bit                column_prev_ok;
  logic [7:0]        credits_seen  [PARTITIONS];
  logic              landed_seen   [PARTITIONS];
  logic              fwd_seen      [PARTITIONS];
  logic              idle_seen     [PARTITIONS];
  logic              land_seen     [PARTITIONS];
  logic [7:0]        count_seen    [PARTITIONS];
  logic              return_seen   [PARTITIONS];
  logic [7:0]        left_seen     [PARTITIONS];
  logic [7:0]        credits_prev  [PARTITIONS];
  logic              landed_prev   [PARTITIONS];
  logic              fwd_prev      [PARTITIONS];
  logic              land_prev     [PARTITIONS];
  logic [7:0]        count_prev    [PARTITIONS];
  logic              return_prev   [PARTITIONS];
  logic [7:0]        left_prev     [PARTITIONS];

  // Credits granted to each relay since its last core reset, and whether that reset was seen
  int                grants_seen   [PARTITIONS];
  bit                grants_watch;

  // Descriptor copy as its probe saw it just before the last rising edge
  bit                copy_probe = 1'b0;
  bit                copy_prev_ok;
  copy_sample_t      copy_seen;
  copy_sample_t      copy_prev;
  int                copies_checked;
  int                copy_errors;
  bit                copy_config_valid;
  longint            copy_ack_cycle;

  // Lines on each long hop and taken from each receive buffer in this flush epoch
  longint            bus_sent      [PARTITIONS];
  longint            bus_taken     [PARTITIONS];

  // Column figures since column_mark
  longint            mark_cycle;
  longint            mark_sent     [PARTITIONS];
  longint            first_sent    [PARTITIONS];
  longint            last_sent     [PARTITIONS];
  longint            first_zero    [PARTITIONS];
  longint            first_full    [PARTITIONS];
  longint            first_low     [PARTITIONS];
  longint            all_full_cycle;
  int                max_credits   [PARTITIONS];
  int                max_count     [PARTITIONS];
  int                zero_race     [PARTITIONS];
  int                same_edge     [PARTITIONS];
  int                hop_at_zero   [PARTITIONS];
  logic [7:0]        sent_window   [PARTITIONS];
  logic [7:0]        taken_window  [PARTITIONS];
  int                sent_run      [PARTITIONS];
  int                sent_run_max  [PARTITIONS];
  int                taken_run     [PARTITIONS];
  int                taken_run_max [PARTITIONS];
  int                arbiter_run;
  int                arbiter_run_max;
  longint            arbiter_takes;
  longint            arbiter_first;
  longint            arbiter_last;
  int                early_falls;
  int                l2_low_cycles;

  // Bus that the arbiter served last, once known
  int                served_last;
  bit                served_known;

  // Column in the last cycle before a core reset took effect
  int                column_hop;
  int                column_landing;
  int                column_buffered;
  int                reset_lost_hop;
  int                reset_lost_landing;
  int                reset_lost_buffered;

  // L2 writes into windows whose lines a core reset must have lost
  bit                stale_watch;
  descriptor_t       stale_desc    [MAPS];
  int                stale_writes;

  // L2 writes into a new map window while the flush ahead of its MAP_CTRL write runs
  bit                fresh_watch;
  descriptor_t       fresh_desc;
  int                fresh_writes;

  // Map of each L2 write while order_watch is set
  bit                order_watch;
  int                order_map [$];

  // Each partition's own core_rst_n in reset_skew and reset_lead, a copy of the pin held back by whole
  // cycles. The bound lag modules register and count before initialise runs, so those variables start here.
  bit                lag_forced                 = 1'b0;
  bit                lag_watch                  = 1'b0;
  logic [7:0]        lag_pin                    = '1;
  int                lag_bound                  = 0;
  bit                lag_found     [PARTITIONS] = '{default: 1'b0};
  string             lag_misplaced              = "";
  int                lag_mismatch  [PARTITIONS] = '{default: 0};
  int                lag_behind    [PARTITIONS] = '{default: 0};
  int                lag_fall      [PARTITIONS];
  int                lag_rise      [PARTITIONS];
  int                lag_low       [PARTITIONS];
  int                lag_high      [PARTITIONS];
  int                lag_accepted  [PARTITIONS];
  int                lag_late_quads;
  int                lag_pending;

  // The strip's own core_rst_n in reset_lead, the pin held back by whole cycles. Every other case leaves the
  // strip on the pin. The strip's checks count from strip_rst_n, and the bound module registers and counts
  // before initialise runs.
  bit                strip_watch                = 1'b0;
  bit                strip_forced               = 1'b0;
  logic              strip_pin                  = 1'b1;
  logic              strip_rst_n;
  int                strip_bound                = 0;
  string             strip_misplaced            = "";
  int                strip_mismatch             = 0;
  int                strip_behind_fall          = 0;
  int                strip_behind_rise          = 0;
  int                strip_top_moved            = 0;
  int                strip_fall;
  int                strip_rise;
  bit [LAG_MAX:0]    strip_lags_drawn;
  int                strip_reset_age;
  longint            strip_release_cycle;

  assign strip_rst_n = strip_forced ? strip_pin : core_rst_n;

  // APB requests, served by one process
  int                apb_requested;
  int                apb_served;
  bit                apb_request_write;
  logic [11:0]       apb_request_address;
  logic [31:0]       apb_request_data;
  logic [31:0]       apb_result_data;
  bit                apb_result_error;
  bit                apb_result_done;
  int                apb_result_waits;
  int                apb_result_setup_age;
  int                apb_late;
  int                apb_early_waits;
  int                apb_reset_rounds;
  int                ctrl_waits_max;

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic void fail(input string message);
    board.fail($sformatf("[%0t] %s", $time, message));
  endfunction

  // Partition of a bound lag module from its path, else -1. The instance
  // is u_partition_N in the RTL and u_u_partition_N in the flattened
  // netlists, so only the tail of the name is read.
  function automatic int lag_register(input string path);
    string tail;
    int    digit;
    int    index;
    tail  = ".u_reset_lag";
    digit = path.len() - tail.len() - 1;
    index = -1;
    if (digit >= 10 && path.substr(digit + 1, path.len() - 1) == tail &&
        path.substr(digit - 10, digit - 1) == "partition_") begin
      index = path.getc(digit) - "0";
    end
    if (index < 0 || index >= PARTITIONS || lag_found[index]) begin
      lag_misplaced = {lag_misplaced, " ", path};
      return -1;
    end
    lag_found[index] = 1'b1;
    lag_bound++;
    return index;
  endfunction

  // The strip lag module stands in the top itself
  function automatic bit strip_register(input string path);
    if (path != "sfb_top_tb.dut.u_strip_lag" || strip_bound != 0) begin
      strip_misplaced = {strip_misplaced, " ", path};
      return 1'b0;
    end
    strip_bound++;
    return 1'b1;
  endfunction

  // Map whose window holds an L2 word address, else -1
  function automatic int address_map(input logic [36:0] address);
    descriptor_t descriptor;
    for (int m = 0; m < MAPS; m++) begin
      descriptor = board.core_desc[m];
      if (descriptor.enable && address >= descriptor.base &&
          address < descriptor.base + 37'(descriptor.pitch) * 37'(descriptor.height)) begin
        return m;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    apb_clk  = 1'b0;
    wait (started);
    fork
      forever begin
        #(core_low_ns);
        core_clk = 1'b1;
        #(core_high_ns);
        core_clk = 1'b0;
      end
      begin
        #(apb_phase_ns);
        forever begin
          apb_clk = 1'b1;
          #(APB_HALF_NS);
          apb_clk = 1'b0;
          #(APB_HALF_NS);
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_rise_ns = $realtime;
  end

  // --------------------------------------------------------------------------
  // Sampling and driving
  // --------------------------------------------------------------------------

  // Inputs change on falling edges and outputs are read shortly before rising edges, so that neither races
  // the design's own flops at an edge.
  always @(negedge core_clk) begin
    #(core_low_ns - core_lead_ns);
    req_ready_seen = req_ready;
    cpl_valid_seen = cpl_valid;
    cpl_tag_seen   = cpl_tag;
    l2_valid_seen  = l2_valid;
    l2_addr_seen   = l2_addr;
    l2_data_seen   = l2_data;
    scan_out_seen  = scan_out;
    for (int k = 0; k < PARTITIONS; k++) begin
      credits_seen[k] = probe_credits[k];
      landed_seen[k]  = probe_credit_land[k];
      fwd_seen[k]     = probe_fwd_valid[k];
      idle_seen[k]    = probe_idle[k];
      land_seen[k]    = probe_land_valid[k];
      count_seen[k]   = probe_count[k];
      return_seen[k]  = probe_credit_return[k];
      left_seen[k]    = probe_grant_left[k];
    end
    copy_seen = probe_copy;
  end

  always @(negedge apb_clk) begin
    #(APB_HALF_NS - APB_LEAD_NS);
    apb_prdata_seen  = apb_prdata;
    apb_pready_seen  = apb_pready;
    apb_pslverr_seen = apb_pslverr;
  end

  always @(negedge core_clk) begin
    if (started) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        driven_quad[p]            = offer_quad[p];
        req_valid[p]              = offer_active[p];
        req_tag[8 * p +: 8]       = offer_quad[p].tag;
        req_map[3 * p +: 3]       = offer_quad[p].map;
        req_lane_mask[4 * p +: 4] = offer_quad[p].lane_mask;
        req_u[80 * p +: 80]       = offer_quad[p].u;
        req_v[80 * p +: 80]       = offer_quad[p].v;
        req_lod[32 * p +: 32]     = offer_quad[p].lod;
        req_aniso[16 * p +: 16]   = offer_quad[p].aniso;
        req_axis_u[48 * p +: 48]  = offer_quad[p].axis_u;
        req_axis_v[48 * p +: 48]  = offer_quad[p].axis_v;
      end
      l2_ready = l2_ready_next;
    end
  end

  // Distance from a time to the nearest rising edge of a clock
  function automatic real edge_distance(input real now, input real last_rise, input real period);
    real phase;
    phase = now - last_rise;
    while (phase >= period) begin
      phase = phase - period;
    end
    while (phase < 0.0) begin
      phase = phase + period;
    end
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Waits until a reset may change: clear of its own clock's edges by a margin, and of the other clock's
  task automatic reset_edge_clear(input bit core, input bit apb);
    real core_need;
    real apb_need;
    core_need = core ? core_margin_ns : OTHER_MARGIN_NS;
    apb_need  = apb ? APB_MARGIN_NS : OTHER_MARGIN_NS;
    while (edge_distance($realtime, core_rise_ns, core_period_ns) < core_need ||
           edge_distance($realtime, apb_rise_ns, 2.0 * APB_HALF_NS) < apb_need) begin
      #(0.01);
    end
  endtask

  // --------------------------------------------------------------------------
  // Request pins, completions, L2 port
  // --------------------------------------------------------------------------

  // Runs at each rising edge on the outputs seen just before it; what it decides is driven at the falling edge
  always @(posedge core_clk) begin
    quad_t quad;
    if (started) begin
      cycle <= cycle + 1;
      if (!core_rst_n) begin
        core_reset_age <= core_reset_age + 1;
      end else begin
        core_reset_age <= 0;
      end
      if (!strip_rst_n) begin
        strip_reset_age <= strip_reset_age + 1;
      end else begin
        strip_reset_age <= 0;
      end

      if (outputs_armed && $isunknown({req_ready_seen, cpl_valid_seen, cpl_tag_seen, l2_valid_seen, l2_addr_seen,
                                       l2_data_seen, scan_out_seen})) begin
        fail("unknown value on a core-side output");
      end

      // Requests; a quad is accepted at this edge when req_valid and req_ready both stand high
      for (int p = 0; p < PARTITIONS; p++) begin
        if (lag_watch) begin
          lag_step(p);
        end
        // Each partition synchronizes the pin after the column, so in reset_skew and reset_lead its reset
        // enters and leaves up to two edges after the pin. The bounds move by that partition's own lag alone.
        if (req_ready_seen[p]) begin
          if (!core_rst_n && core_reset_age >= RESET_SETTLE + lag_fall[p]) begin
            fail($sformatf("partition %0d: req_ready high in core reset", p));
          end
          if (core_rst_n && cycle < core_release_cycle + TAG_CLEAR + lag_rise[p]) begin
            fail($sformatf("partition %0d: req_ready high %0d cycles after core reset", p,
                           cycle - core_release_cycle));
          end
          if (expect_not_ready) begin
            fail($sformatf("partition %0d: req_ready high before the APB side can have copied the maps", p));
          end
        end
        if (req_valid[p] && req_ready_seen[p]) begin
          if (lag_watch && !core_rst_n) begin
            lag_accepted[p]++;
          end
          board.accept_quad(p, driven_quad[p], cycle, core_rst_n);
          offer_active[p] = 1'b0;
        end
        // reset_skew and reset_lead go on offering through the reset, so that a lagged partition's late
        // quads are seen
        if (!offer_active[p] && (core_rst_n || lag_watch)) begin
          offer_active[p] = board.next_offer(p, quad);
          if (offer_active[p]) begin
            offer_quad[p] = quad;
          end
        end
        if (!offer_active[p]) begin
          window_offered_all = 1'b0;
        end
      end
      if (board.window_open) begin
        window_cycles++;
      end

      // Completion tokens, registered at the edge before. Until the power-up
      // reset has settled every register holds its power-up value, so no
      // output is read and the L2 takes nothing.
      for (int p = 0; p < PARTITIONS; p++) begin
        if (cpl_valid_seen[p] && outputs_armed) begin
          // Moved by the partition's own lag, as for req_ready
          if (!core_rst_n && core_reset_age >= RESET_SETTLE + lag_fall[p]) begin
            fail($sformatf("partition %0d: cpl_valid in core reset", p));
          end else begin
            board.completion(p, cpl_tag_seen[8 * p +: 8], cycle);
          end
        end
      end

      // L2 port, counted from the strip's own reset
      if (l2_valid_seen && !strip_rst_n && strip_reset_age >= RESET_SETTLE) begin
        fail("l2_valid in core reset");
      end
      if (l2_hold_previous && strip_rst_n) begin
        if (!l2_valid_seen || l2_addr_seen !== l2_addr_previous || l2_data_seen !== l2_data_previous) begin
          fail("L2 write changed or withdrawn before l2_ready");
        end
      end
      if (l2_valid_seen && l2_ready && outputs_armed) begin
        board.l2_write(l2_addr_seen, l2_data_seen);
        last_l2_write = cycle;
        if (stale_watch && stale_address(l2_addr_seen)) begin
          stale_writes++;
          if (stale_writes <= 4) begin
            fail($sformatf("L2 write to %h, a line that the core reset must have lost", l2_addr_seen));
          end
        end
        if (fresh_watch && window_holds(fresh_desc, l2_addr_seen)) begin
          fresh_writes++;
        end
        if (order_watch) begin
          order_map.push_back(address_map(l2_addr_seen));
        end
      end
      l2_hold_previous = l2_valid_seen && !l2_ready && strip_rst_n;
      l2_addr_previous = l2_addr_seen;
      l2_data_previous = l2_data_seen;
      case (l2_mode)
        L2_ALWAYS:   l2_ready_next = 1'b1;
        L2_HOLD_LOW: l2_ready_next = 1'b0;
        L2_RANDOM:   l2_ready_next = board.chance(l2_ready_percent);
        default: begin
          if (l2_burst_left > 0) begin
            l2_burst_left--;
            l2_ready_next = 1'b0;
          end else if (board.chance(2)) begin
            l2_burst_left = board.random_range(8, 60);
            l2_ready_next = 1'b0;
          end else begin
            l2_ready_next = board.chance(l2_ready_percent);
          end
        end
      endcase
      if (!outputs_armed) begin
        l2_ready_next = 1'b0;
      end
      if (!l2_ready) begin
        l2_low_cycles++;
      end

      // Flush observation
      if (board.flush_watch) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!req_ready_seen[p]) begin
            if (!stop_seen[p]) begin
              stop_seen[p]  = 1'b1;
              stop_cycle[p] = cycle;
            end
            low_run[p]++;
            if (low_run[p] > low_run_max[p]) begin
              low_run_max[p] = low_run[p];
            end
          end else begin
            low_run[p] = 0;
          end
        end
      end

      column_step();
      copy_step();
    end
  end

  // --------------------------------------------------------------------------
  // Partition reset lag
  // --------------------------------------------------------------------------

  // Counts the edges that sampled the partition's lagged pin low, or high. The
  // synchronizer passes a low at the second such edge and req_ready is cleared
  // at the third. Once the pin is high again, req_ready can be registered
  // only after two synchronizer edges and the tag clear, and is seen one edge
  // later.
  function automatic void lag_step(input int p);
    if (lag_pin[p]) begin
      lag_low[p]  = 0;
      lag_high[p] = (lag_high[p] < LAG_READY_RISE) ? lag_high[p] + 1 : lag_high[p];
    end else begin
      lag_low[p]  = (lag_low[p] <= LAG_READY_FALL) ? lag_low[p] + 1 : lag_low[p];
      lag_high[p] = 0;
    end

    if (req_ready_seen[p] && lag_low[p] > LAG_READY_FALL) begin
      fail($sformatf("partition %0d: req_ready high with its own reset in effect (lag %0d)", p, lag_fall[p]));
    end
    if (req_valid[p] && req_ready_seen[p] && lag_low[p] > LAG_READY_FALL) begin
      fail($sformatf("partition %0d: quad tag %h accepted with its own reset in effect", p, driven_quad[p].tag));
    end
    if (req_ready_seen[p] && lag_pin[p] && lag_high[p] < LAG_READY_RISE) begin
      fail($sformatf("partition %0d: req_ready high %0d edges after its own reset ended, before its tag clear (lag %0d)",
                     p, lag_high[p], lag_rise[p]));
    end
    if (cpl_valid_seen[p] && outputs_armed && lag_low[p] > LAG_READY_FALL) begin
      fail($sformatf("partition %0d: cpl_valid with its own reset in effect", p));
    end
  endfunction

  // Lags of 0 to LAG_MAX cycles, with at least one partition at each end
  function automatic void lag_draw(input bit rise);
    int lags [PARTITIONS];
    int first;
    int last;
    for (int p = 0; p < PARTITIONS; p++) begin
      lags[p] = board.random_range(0, LAG_MAX);
    end
    first       = board.random_range(0, PARTITIONS - 1);
    last        = (first + board.random_range(1, PARTITIONS - 1)) % PARTITIONS;
    lags[first] = 0;
    lags[last]  = LAG_MAX;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rise) begin
        lag_rise[p] = lags[p];
      end else begin
        lag_fall[p] = lags[p];
      end
    end
  endfunction

  // Each partition's copy takes the pin's new level whole cycles later, so it
  // stays as clear of the clock edges as the pin
  task automatic lag_follow(input logic level, input bit rise);
    for (int p = 0; p < PARTITIONS; p++) begin
      automatic int  index = p;
      automatic real delay = core_period_ns * real'(rise ? lag_rise[p] : lag_fall[p]);
      if (delay == 0.0) begin
        lag_pin[index] = level;
      end else begin
        lag_pending++;
        fork
          begin
            #(delay);
            lag_pin[index] = level;
            lag_pending--;
          end
        join_none
      end
    end
  endtask

  // Lags of 1 to LAG_MAX cycles for the strip. The last edge of the run takes
  // whichever lag has not yet been drawn, so that the run sees both.
  function automatic void strip_draw(input int round);
    strip_fall = board.random_range(1, LAG_MAX);
    strip_rise = board.random_range(1, LAG_MAX);
    strip_lags_drawn[strip_fall] = 1'b1;
    if (round == LAG_ROUNDS - 1) begin
      for (int lag = 1; lag <= LAG_MAX; lag++) begin
        if (!strip_lags_drawn[lag]) begin
          strip_rise = lag;
        end
      end
    end
    strip_lags_drawn[strip_rise] = 1'b1;
  endfunction

  // The strip's copy, whole cycles behind the pin as the partitions' are
  task automatic strip_follow(input logic level, input bit rise);
    real delay;
    delay = core_period_ns * real'(rise ? strip_rise : strip_fall);
    if (!strip_forced || delay == 0.0) begin
      strip_pin = level;
    end else begin
      lag_pending++;
      fork
        begin
          #(delay);
          strip_pin = level;
          lag_pending--;
        end
      join_none
    end
  endtask

  task automatic lagged_core_reset();
    lag_pin      = '1;
    lag_forced   = 1'b1;
    strip_pin    = 1'b1;
    strip_forced = strip_watch;
    reset_edge_clear(1'b1, 1'b0);
    core_rst_n = 1'b0;
    lag_follow(1'b0, 1'b0);
    strip_follow(1'b0, 1'b0);
    #(RESET_MIN_NS);
    reset_edge_clear(1'b1, 1'b0);
    core_rst_n = 1'b1;
    lag_follow(1'b1, 1'b1);
    strip_follow(1'b1, 1'b1);
  endtask

  // Forces are released once every synchronizer has passed the high
  task automatic lag_release(input string label);
    int waited;
    waited = 0;
    while ((lag_pending != 0 || lag_pin != '1 || !strip_pin) && waited < LAG_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (lag_pending != 0 || lag_pin != '1 || !strip_pin) begin
      fail($sformatf("%s: lagged reset pins %b, strip %b, not all high %0d cycles after the pin rose", label,
                     lag_pin, strip_pin, waited));
    end
    core_cycles(PARTITION_SYNC + 1);
    lag_forced   = 1'b0;
    strip_forced = 1'b0;
    if (strip_watch) begin
      if (strip_mismatch != 0) begin
        fail($sformatf("%s: the strip's synchronizer input differed from its forced value at %0d edges", label,
                       strip_mismatch));
      end
      if (strip_behind_fall != strip_fall || strip_behind_rise != strip_rise) begin
        fail($sformatf("%s: the strip's synchronizer input lagged the pin by %0d edges on the fall and %0d on the rise, expected %0d and %0d",
                       label, strip_behind_fall, strip_behind_rise, strip_fall, strip_rise));
      end
      if (strip_top_moved != 0) begin
        fail($sformatf("%s: the top's own core_rst_n differed from the pin at %0d edges", label, strip_top_moved));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (lag_mismatch[p] != 0) begin
        fail($sformatf("%s: partition %0d's core_rst_n differed from its forced value at %0d edges", label, p,
                       lag_mismatch[p]));
      end
      if (lag_behind[p] != lag_fall[p] + lag_rise[p]) begin
        fail($sformatf("%s: partition %0d's core_rst_n differed from the pin at %0d edges, expected %0d", label,
                       p, lag_behind[p], lag_fall[p] + lag_rise[p]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptor copy
  // --------------------------------------------------------------------------

  function automatic void copy_fail(input string message);
    copy_errors++;
    if (copy_errors <= 3) begin
      fail($sformatf("descriptor copy: %s", message));
    end else begin
      board.errors++;
    end
  endfunction

  // Checks each core edge that the copy was not cleared at. A copy shows as a toggle of the acknowledge and
  // loads the maps that the request names from the APB registers seen before the edge. A map whose APB
  // registers change across that edge is not judged, since its fields were not held for the copy. A full
  // copy that finds cfg_valid high keeps every map's region size. cfg_valid is followed here as low from
  // the strip's core reset until the next full copy.
  function automatic void copy_step();
    copy_sample_t now;
    descriptor_t  expected;
    bit           copied;
    bit           named;
    now = copy_seen;
    if (copy_probe && outputs_armed && copy_prev_ok && !copy_prev.clear) begin
      if (copy_prev.request != copy_prev.acknowledge && now.request == copy_prev.request &&
          (now.copy_all != copy_prev.copy_all || now.copy_map != copy_prev.copy_map)) begin
        copy_fail($sformatf("selection changed from all %0b, map %0d to all %0b, map %0d while requested",
                            copy_prev.copy_all, copy_prev.copy_map, now.copy_all, now.copy_map));
      end
      if (now.request != copy_prev.request && copy_prev.request != copy_prev.acknowledge) begin
        copy_fail("request toggled before the previous one was acknowledged");
      end
      copied = (now.acknowledge != copy_prev.acknowledge);
      for (int m = 0; m < MAPS; m++) begin
        named    = copied && (copy_prev.copy_all || copy_prev.copy_map == 3'(m));
        expected = copy_prev.apb[m];
        if (copy_prev.copy_all && copy_config_valid) begin
          expected.region_log2 = copy_prev.core[m].region_log2;
        end
        if (named && now.apb[m] == copy_prev.apb[m]) begin
          copies_checked++;
          if (now.core[m] != expected) begin
            copy_fail($sformatf("map %0d copied as %h, expected %h from APB registers %h", m, now.core[m],
                                expected, copy_prev.apb[m]));
          end
        end else if (!named && now.core[m] != copy_prev.core[m]) begin
          copy_fail($sformatf("map %0d changed from %h to %h without a copy naming it", m, copy_prev.core[m],
                              now.core[m]));
        end
      end
      if (copied) begin
        copy_ack_cycle = cycle;
      end
      if (copied && copy_prev.copy_all) begin
        copy_config_valid = 1'b1;
      end
    end
    if (!strip_rst_n) begin
      copy_config_valid = 1'b0;
    end
    copy_prev    = now;
    copy_prev_ok = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Eviction column
  // --------------------------------------------------------------------------

  // Checks each edge of every bus against the credit rules and gathers the figures of the column cases. A
  // take at an edge shows as fwd_valid after it, and the arbiter's take as credit_return after it.
  function automatic void column_step();
    bit settled;
    bit all_full;
    bit any_taken;
    bit taken [PARTITIONS];
    int expected;
    int hop;
    int landing;
    int buffered;
    int takes;
    int taken_bus;

    // req_ready falls, seen at the ports in every build. One may come only once the relay has run out of
    // credits, which only a build with probes can tell.
    if (outputs_armed && core_rst_n) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (!req_ready_seen[k] && first_low[k] < 0) begin
          first_low[k] = cycle;
          if (column_probes && first_zero[k] < 0) begin
            early_falls++;
          end
        end
      end
    end

    if (!column_probes || !outputs_armed) begin
      column_prev_ok = 1'b0;
      return;
    end
    // The column takes its reset from the strip's synchronizer
    settled   = strip_rst_n && cycle > strip_release_cycle + COLUMN_SETTLE;
    all_full  = 1'b1;
    any_taken = 1'b0;
    hop       = 0;
    landing   = 0;
    buffered  = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      hop      += int'(fwd_seen[k]);
      landing  += int'(land_seen[k]);
      buffered += int'(count_seen[k]);
    end
    if (!strip_rst_n && hop + landing + buffered == 0 && column_hop + column_landing + column_buffered > 0) begin
      reset_lost_hop      = column_hop;
      reset_lost_landing  = column_landing;
      reset_lost_buffered = column_buffered;
    end
    column_hop      = hop;
    column_landing  = landing;
    column_buffered = buffered;

    // Grants after a core reset, counted from a reset seen in full
    if (!strip_rst_n) begin
      grants_watch = 1'b1;
      for (int k = 0; k < PARTITIONS; k++) begin
        grants_seen[k] = 0;
      end
    end

    for (int k = 0; k < PARTITIONS; k++) begin
      taken[k] = 1'b0;
      if ($isunknown({credits_seen[k], landed_seen[k], fwd_seen[k], idle_seen[k], land_seen[k], count_seen[k],
                      return_seen[k], left_seen[k]})) begin
        fail($sformatf("bus %0d: unknown value in the relay or receive buffer", k));
        continue;
      end

      // Bounds, idle and the sum hold at every edge, in reset too
      if (credits_seen[k] > COLUMN_DEPTH) begin
        fail($sformatf("relay %0d holds %0d credits", k, credits_seen[k]));
      end
      if (count_seen[k] > COLUMN_DEPTH) begin
        fail($sformatf("receive buffer %0d holds %0d lines", k, count_seen[k]));
      end
      if (left_seen[k] > COLUMN_DEPTH) begin
        fail($sformatf("receive buffer %0d has %0d credits left to grant", k, left_seen[k]));
      end
      if (idle_seen[k] !== (credits_seen[k] == COLUMN_DEPTH && !fwd_seen[k])) begin
        fail($sformatf("relay %0d: idle %0b with %0d credits and fwd_valid %0b", k, idle_seen[k],
                       credits_seen[k], fwd_seen[k]));
      end
      if (int'(credits_seen[k]) + int'(fwd_seen[k]) + int'(land_seen[k]) + int'(count_seen[k]) +
          int'(return_seen[k]) + int'(landed_seen[k]) + int'(left_seen[k]) != COLUMN_DEPTH) begin
        fail($sformatf("bus %0d: %0d credits, %0d on the hop, %0d landing, %0d buffered, %0d returning, %0d credit landing, %0d to grant, not %0d in all",
                       k, credits_seen[k], fwd_seen[k], land_seen[k], count_seen[k], return_seen[k],
                       landed_seen[k], left_seen[k], COLUMN_DEPTH));
      end

      // A return is a take by the arbiter only from a buffer that held a line and had no grant left
      taken[k] = return_seen[k] && count_prev[k] != 0 && left_prev[k] == 0;
      if (strip_rst_n && column_prev_ok && return_seen[k] && left_prev[k] != 0) begin
        grants_seen[k]++;
      end

      if (settled && column_prev_ok) begin
        expected = int'(credits_prev[k]) - int'(fwd_seen[k]) + int'(landed_prev[k]);
        if (int'(credits_seen[k]) != expected) begin
          fail($sformatf("relay %0d: %0d credits after an edge with %0d before, take %0b, credit_land %0b", k,
                         credits_seen[k], credits_prev[k], fwd_seen[k], landed_prev[k]));
        end
        if (landed_seen[k] !== return_prev[k]) begin
          fail($sformatf("relay %0d: credit_land %0b after an edge with credit_return %0b before", k,
                         landed_seen[k], return_prev[k]));
        end
        if (land_seen[k] !== fwd_prev[k]) begin
          fail($sformatf("receive buffer %0d: land_valid %0b after an edge with fwd_valid %0b before", k,
                         land_seen[k], fwd_prev[k]));
        end
        expected = int'(count_prev[k]) + int'(land_prev[k]) - int'(taken[k]);
        if (int'(count_seen[k]) != expected) begin
          fail($sformatf("receive buffer %0d: %0d lines after an edge with %0d before, arrival %0b, take %0b", k,
                         count_seen[k], count_prev[k], land_prev[k], taken[k]));
        end
        expected = int'(left_prev[k]) - int'(left_prev[k] != 0);
        if (int'(left_seen[k]) != expected) begin
          fail($sformatf("receive buffer %0d: %0d credits left to grant after an edge with %0d before", k,
                         left_seen[k], left_prev[k]));
        end
      end

      // Epoch counts
      if (fwd_seen[k]) begin
        bus_sent[k]++;
      end
      if (taken[k]) begin
        bus_taken[k]++;
        any_taken = 1'b1;
      end

      // Figures since the mark
      if (settled) begin
        if (fwd_seen[k]) begin
          mark_sent[k]++;
          if (first_sent[k] < 0) begin
            first_sent[k] = cycle;
          end
          last_sent[k] = cycle;
          if (credits_seen[k] == 0) begin
            hop_at_zero[k]++;
          end
          if (column_prev_ok && landed_prev[k]) begin
            same_edge[k]++;
          end
          if (column_prev_ok && credits_prev[k] == 0 && landed_prev[k]) begin
            zero_race[k]++;
          end
        end
        if (credits_seen[k] == 0 && first_zero[k] < 0) begin
          first_zero[k] = cycle;
          if (first_low[k] == cycle) begin
            early_falls--;
          end
        end
        if (count_seen[k] == COLUMN_DEPTH && first_full[k] < 0) begin
          first_full[k] = cycle;
        end
        if (int'(credits_seen[k]) > max_credits[k]) begin
          max_credits[k] = int'(credits_seen[k]);
        end
        if (int'(count_seen[k]) > max_count[k]) begin
          max_count[k] = int'(count_seen[k]);
        end
        // A run lasts while every round trip carries a line on each credit
        sent_window[k]  = {sent_window[k][6:0], fwd_seen[k]} & 8'((1 << COLUMN_ROUND_TRIP) - 1);
        taken_window[k] = {taken_window[k][6:0], taken[k]} & 8'((1 << COLUMN_ROUND_TRIP) - 1);
        sent_run[k]     = ($countones(sent_window[k]) >= COLUMN_DEPTH) ? sent_run[k] + 1 : 0;
        taken_run[k]    = ($countones(taken_window[k]) >= COLUMN_DEPTH) ? taken_run[k] + 1 : 0;
        if (sent_run[k] > sent_run_max[k]) begin
          sent_run_max[k] = sent_run[k];
        end
        if (taken_run[k] > taken_run_max[k]) begin
          taken_run_max[k] = taken_run[k];
        end
      end
      if (credits_seen[k] != 0 || count_seen[k] != COLUMN_DEPTH) begin
        all_full = 1'b0;
      end
    end

    // The last grant reaches the relay's count at the eighth edge after the strip's reset rises, three before
    // settling
    if (grants_watch && strip_rst_n && cycle == strip_release_cycle + COLUMN_SETTLE + 1) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (grants_seen[k] != COLUMN_DEPTH || left_seen[k] != 0) begin
          fail($sformatf("bus %0d: %0d credits granted after core reset, %0d left, expected %0d", k,
                         grants_seen[k], left_seen[k], COLUMN_DEPTH));
        end
      end
      grants_watch = 1'b0;
    end

    // Round robin: a take goes to the first buffer after the one served last that held a line before it
    takes     = 0;
    taken_bus = -1;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (return_seen[k]) begin
        takes++;
        taken_bus = k;
      end
    end
    if (!settled || !column_prev_ok) begin
      served_known = 1'b0;
    end else if (takes > 1) begin
      fail($sformatf("arbiter took %0d lines at one edge", takes));
    end else if (takes == 1) begin
      expected = -1;
      for (int step = 1; step <= PARTITIONS && expected < 0; step++) begin
        if (count_prev[(served_last + step) % PARTITIONS] != 0) begin
          expected = (served_last + step) % PARTITIONS;
        end
      end
      if (served_known && taken_bus != expected) begin
        fail($sformatf("arbiter served bus %0d after bus %0d, round robin gives bus %0d", taken_bus, served_last,
                       expected));
      end
      served_last  = taken_bus;
      served_known = 1'b1;
    end

    if (settled) begin
      arbiter_run = any_taken ? arbiter_run + 1 : 0;
      if (arbiter_run > arbiter_run_max) begin
        arbiter_run_max = arbiter_run;
      end
      if (any_taken) begin
        for (int k = 0; k < PARTITIONS; k++) begin
          arbiter_takes += taken[k];
        end
        if (arbiter_first < 0) begin
          arbiter_first = cycle;
        end
        arbiter_last = cycle;
      end
      if (all_full && all_full_cycle < 0) begin
        all_full_cycle = cycle;
      end
    end

    for (int k = 0; k < PARTITIONS; k++) begin
      credits_prev[k] = credits_seen[k];
      landed_prev[k]  = landed_seen[k];
      fwd_prev[k]     = fwd_seen[k];
      land_prev[k]    = land_seen[k];
      count_prev[k]   = count_seen[k];
      return_prev[k]  = return_seen[k];
      left_prev[k]    = left_seen[k];
    end
    column_prev_ok = 1'b1;
  endfunction

  function automatic void column_mark();
    mark_cycle = cycle;
    for (int k = 0; k < PARTITIONS; k++) begin
      mark_sent[k]     = 0;
      first_sent[k]    = -1;
      last_sent[k]     = -1;
      first_zero[k]    = -1;
      first_full[k]    = -1;
      first_low[k]     = -1;
      max_credits[k]   = 0;
      max_count[k]     = 0;
      zero_race[k]     = 0;
      same_edge[k]     = 0;
      hop_at_zero[k]   = 0;
      sent_window[k]   = '0;
      taken_window[k]  = '0;
      sent_run[k]      = 0;
      sent_run_max[k]  = 0;
      taken_run[k]     = 0;
      taken_run_max[k] = 0;
    end
    all_full_cycle  = -1;
    arbiter_run     = 0;
    arbiter_run_max = 0;
    arbiter_takes   = 0;
    arbiter_first   = -1;
    arbiter_last    = -1;
    early_falls     = 0;
    l2_low_cycles   = 0;
  endfunction

  function automatic void column_epoch_clear();
    for (int k = 0; k < PARTITIONS; k++) begin
      bus_sent[k]  = 0;
      bus_taken[k] = 0;
    end
  endfunction

  // Every relay holds all its credits and nothing is on a hop, landing or in a receive buffer
  function automatic void column_expect_idle(input string label);
    if (!column_probes) begin
      return;
    end
    for (int k = 0; k < PARTITIONS; k++) begin
      if (credits_seen[k] != COLUMN_DEPTH || fwd_seen[k] || !idle_seen[k] || land_seen[k] || count_seen[k] != 0 ||
          return_seen[k] || landed_seen[k] || left_seen[k] != 0) begin
        fail($sformatf("%s: bus %0d not idle (%0d credits, fwd_valid %0b, idle %0b, land_valid %0b, %0d buffered, return %0b, credit_land %0b, %0d to grant)",
                       label, k, credits_seen[k], fwd_seen[k], idle_seen[k], land_seen[k], count_seen[k],
                       return_seen[k], landed_seen[k], left_seen[k]));
      end
    end
  endfunction

  function automatic bit stale_address(input logic [36:0] address);
    for (int m = 0; m < MAPS; m++) begin
      if (stale_desc[m].enable && address >= stale_desc[m].base &&
          address < stale_desc[m].base + 37'(stale_desc[m].pitch) * 37'(stale_desc[m].height)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit window_holds(input descriptor_t descriptor, input logic [36:0] address);
    return descriptor.enable && address >= descriptor.base &&
           address < descriptor.base + 37'(descriptor.pitch) * 37'(descriptor.height);
  endfunction

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_age <= apb_reset_age + 1;
      apb_run_age   <= 0;
    end else begin
      apb_reset_age <= 0;
      apb_run_age   <= (apb_run_age < 1000) ? apb_run_age + 1 : apb_run_age;
    end
    if (outputs_armed && $isunknown({apb_prdata_seen, apb_pready_seen, apb_pslverr_seen})) begin
      fail("unknown value on an APB output");
    end
    if (!apb_rst_n && apb_reset_age >= 3 && apb_pready_seen) begin
      fail("apb_pready high in APB reset");
    end
  end

  // One transfer at a time; a transfer cut by an APB reset ends undone
  initial begin
    apb_requested = 0;
    apb_served    = 0;
    apb_late      = 0;
    apb_early_waits = 0;
    ctrl_waits_max = 0;
    forever begin
      wait (apb_requested != apb_served);
      apb_result_data  = '0;
      apb_result_error = 1'b0;
      apb_result_done  = 1'b0;
      apb_result_waits = 0;
      apb_result_setup_age = 0;
      @(negedge apb_clk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_data;
      @(negedge apb_clk);
      apb_result_setup_age = apb_run_age;
      if (apb_rst_n) begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_clk);
          if (!apb_rst_n) begin
            break;
          end
          if (apb_pready_seen) begin
            apb_result_data  = apb_prdata_seen;
            apb_result_error = apb_pslverr_seen;
            apb_result_done  = 1'b1;
            break;
          end
          apb_result_waits++;
          if (apb_result_waits > APB_TIMEOUT) begin
            fail($sformatf("APB access to %h: no apb_pready", apb_request_address));
            break;
          end
        end
        @(negedge apb_clk);
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_served  = apb_requested;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = wdata;
    apb_requested++;
    wait (apb_served == apb_requested);
  endtask

  function automatic void apb_judge(input string kind, input logic [11:0] address, input bit expect_error,
                                    input bit expect_at_once);
    if (!apb_result_done) begin
      fail($sformatf("APB %s of %h did not complete", kind, address));
    end else begin
      if (apb_result_error !== expect_error) begin
        fail($sformatf("APB %s of %h: pslverr %0b, expected %0b", kind, address, apb_result_error, expect_error));
      end
      // The APB logic stays in reset through the synchronizer's edges, so a transfer set up there may wait
      if (expect_at_once && apb_result_waits != 0 && apb_result_setup_age <= APB_SYNC_EDGES) begin
        apb_early_waits++;
      end else if (expect_at_once && apb_result_waits != 0) begin
        apb_late++;
        if (apb_late <= 3) begin
          fail($sformatf("APB %s of %h waited %0d cycles (setup at APB edge %0d after reset)", kind, address, apb_result_waits, apb_result_setup_age));
        end else begin
          board.errors++;
        end
      end
    end
  endfunction

  task automatic run_apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input bit expect_at_once);
    apb_transfer(1'b1, address, data);
    apb_judge("write", address, expect_error, expect_at_once);
  endtask

  task automatic run_apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    apb_transfer(1'b0, address, 32'd0);
    apb_judge("read", address, expect_error, 1'b1);
    data = apb_result_data;
  endtask

  task automatic run_apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    run_apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
    end
  endtask

  function automatic logic [11:0] map_register(input int map, input int offset);
    return 12'(16 * map + offset);
  endfunction

  task automatic run_disable_map(input int map);
    descriptor_t descriptor;
    descriptor        = board.register_desc[map];
    descriptor.enable = 1'b0;
    run_apb_write(map_register(map, 12), ctrl_word(descriptor), 1'b0, 1'b0);
    board.register_desc[map] = descriptor;
    board.core_desc[map]     = descriptor;
  endtask

  // Fields first, then MAP_CTRL, which carries the enable and starts the copy
  task automatic run_program_map(input int map, input descriptor_t descriptor);
    if (board.register_desc[map].enable) begin
      run_disable_map(map);
    end
    run_apb_write(map_register(map, 0), descriptor.base[31:0], 1'b0, 1'b1);
    run_apb_write(map_register(map, 4), {27'd0, descriptor.base[36:32]}, 1'b0, 1'b1);
    run_apb_write(map_register(map, 8), size_word(descriptor), 1'b0, 1'b1);
    run_apb_write(map_register(map, 12), ctrl_word(descriptor), 1'b0, 1'b0);
    if (apb_result_waits > ctrl_waits_max) begin
      ctrl_waits_max = apb_result_waits;
    end
    board.register_desc[map] = descriptor;
    board.core_desc[map]     = descriptor;
  endtask

  task automatic run_expect_map_registers(input int map, input descriptor_t descriptor, input string label);
    run_apb_expect(map_register(map, 0), descriptor.base[31:0], label);
    run_apb_expect(map_register(map, 4), {27'd0, descriptor.base[36:32]}, label);
    run_apb_expect(map_register(map, 8), size_word(descriptor), label);
    run_apb_expect(map_register(map, 12), ctrl_word(descriptor), label);
  endtask

  task automatic run_expect_all_registers(input string label);
    for (int m = 0; m < MAPS; m++) begin
      run_expect_map_registers(m, board.register_desc[m], label);
    end
  endtask

  task automatic run_read_status(output logic [31:0] status);
    run_apb_read(STATUS_ADDRESS, status, 1'b0);
    if (status[31:4] != 28'd0) begin
      fail($sformatf("STATUS reads %h: unlisted bits set", status));
    end
  endtask

  // Polls STATUS until the bit given reads as wanted
  task automatic run_wait_status(input int bit_index, input bit wanted, input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      run_read_status(status);
      polls++;
    end while (status[bit_index] != wanted && polls < STATUS_POLLS);
    if (status[bit_index] != wanted) begin
      fail($sformatf("%s: STATUS bit %0d never read %0b", label, bit_index, wanted));
    end
  endtask

  // A read set up at the first APB edge after the reset synchronizer has released; it must not wait
  task automatic first_read_after_reset(input string label);
    wait (apb_run_age >= APB_SYNC_EDGES);
    apb_transfer(1'b0, STATUS_ADDRESS, 32'd0);
    if (apb_result_setup_age != APB_SYNC_EDGES + 1) begin
      fail($sformatf("%s: read set up at APB edge %0d after the reset, not at edge %0d", label,
                     apb_result_setup_age, APB_SYNC_EDGES + 1));
    end
    apb_judge({label, ": read in the first cycle after reset"}, STATUS_ADDRESS, 1'b0, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Asynchronous to both clocks: a random fraction of a core cycle away
  task automatic reset_jitter();
    #(core_period_ns * real'(board.random_range(1, 97)) / 100.0);
  endtask

  function automatic int outstanding();
    int total;
    total = board.pending_total();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (offer_active[p]) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic wait_partition_idle(input int p, input string label);
    int waited;
    waited = 0;
    while ((board.pending[p].size() > 0 || offer_active[p] || board.quad_list[p].size() > 0) &&
           waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (board.pending[p].size() > 0 || offer_active[p]) begin
      fail($sformatf("%s: partition %0d still has quads outstanding after %0d cycles", label, p, waited));
    end
  endtask

  task automatic wait_idle(input string label);
    int waited;
    waited = 0;
    while ((outstanding() > 0 || board.lists_left() > 0) && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (outstanding() > 0 || board.lists_left() > 0) begin
      fail($sformatf("%s: %0d quads still outstanding after %0d cycles", label, outstanding(), waited));
    end
    core_cycles(4);
  endtask

  // Play the partitions' quad lists, then stop
  task automatic play_lists(input string label);
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_LIST, 600);
    end
    wait_idle(label);
    board.stop_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  task automatic arm_flush_watch();
    for (int p = 0; p < PARTITIONS; p++) begin
      stop_seen[p]   = 1'b0;
      stop_cycle[p]  = 0;
      low_run[p]     = 0;
      low_run_max[p] = 0;
    end
    board.quads_in_flush = 0;
    board.flush_watch    = 1'b1;
  endtask

  // Polls STATUS until the flush ends; done and aborted never show together or in turn
  task automatic run_wait_flush_end(input string label, output logic [31:0] status, output bit seen_done);
    int polls;
    polls     = 0;
    seen_done = 1'b0;
    do begin
      run_read_status(status);
      if (status[STATUS_DONE] && status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS shows a flush both done and aborted (%h)", label, status));
      end
      if (seen_done && status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS turned from done to aborted", label));
      end
      if (status[STATUS_DONE]) begin
        seen_done = 1'b1;
      end
      polls++;
    end while (status[STATUS_BUSY] && polls < STATUS_POLLS);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: flush still busy after %0d polls", label, polls));
    end
    board.flush_watch = 1'b0;
  endtask

  // Every quad accepted before the request is then in the L2
  task automatic run_complete_flush(input string label);
    logic [31:0] count;
    flushes_done++;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!stop_seen[p]) begin
        fail($sformatf("%s: partition %0d kept req_ready high through the flush", label, p));
      end else begin
        if (low_run_max[p] < FLUSH_WALK) begin
          fail($sformatf("%s: partition %0d held req_ready low only %0d cycles", label, p, low_run_max[p]));
        end
        board.mark_flushed(p, stop_cycle[p]);
      end
    end
    board.account_drops();
    void'(board.check_image(label, 1'b0));
    if (column_probes && board.quads_in_flush == 0) begin
      column_expect_idle(label);
    end
    board.judge_lines(label, column_probes, bus_sent, bus_taken, board.quads_in_flush > 0);
    column_epoch_clear();
    run_apb_read(DROP_COUNT_ADDRESS, count, 1'b0);
    drops_judged = board.judge_drops(label, count, board.quads_in_flush > 0);
  endtask

  task automatic run_flush(input string label);
    logic [31:0] status;
    bit          seen_done;
    arm_flush_watch();
    run_apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    run_wait_flush_end(label, status, seen_done);
    if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
      fail($sformatf("%s: flush ended with STATUS %h", label, status));
    end else begin
      if (int'(cycle - last_l2_write) > done_delay_max) begin
        done_delay_max = int'(cycle - last_l2_write);
      end
      run_complete_flush(label);
    end
  endtask

  // --------------------------------------------------------------------------
  // Commands, run by one process so that each call site stays small
  // --------------------------------------------------------------------------

  localparam int COMMAND_WRITE       = 0;
  localparam int COMMAND_READ        = 1;
  localparam int COMMAND_EXPECT      = 2;
  localparam int COMMAND_DISABLE     = 3;
  localparam int COMMAND_PROGRAM     = 4;
  localparam int COMMAND_EXPECT_MAP  = 5;
  localparam int COMMAND_EXPECT_ALL  = 6;
  localparam int COMMAND_STATUS      = 7;
  localparam int COMMAND_WAIT_STATUS = 8;
  localparam int COMMAND_FLUSH_END   = 9;
  localparam int COMMAND_COMPLETE    = 10;
  localparam int COMMAND_FLUSH       = 11;

  int          command_requested;
  int          command_served;
  int          command_kind;
  logic [11:0] command_address;
  logic [31:0] command_data;
  bit          command_flag;
  bit          command_second_flag;
  int          command_number;
  descriptor_t command_descriptor;
  string       command_label;
  logic [31:0] command_result;
  bit          command_result_flag;

  initial begin
    command_requested = 0;
    command_served    = 0;
    forever begin
      wait (command_requested != command_served);
      case (command_kind)
        COMMAND_WRITE:       run_apb_write(command_address, command_data, command_flag, command_second_flag);
        COMMAND_READ:        run_apb_read(command_address, command_result, command_flag);
        COMMAND_EXPECT:      run_apb_expect(command_address, command_data, command_label);
        COMMAND_DISABLE:     run_disable_map(command_number);
        COMMAND_PROGRAM:     run_program_map(command_number, command_descriptor);
        COMMAND_EXPECT_MAP:  run_expect_map_registers(command_number, command_descriptor, command_label);
        COMMAND_EXPECT_ALL:  run_expect_all_registers(command_label);
        COMMAND_STATUS:      run_read_status(command_result);
        COMMAND_WAIT_STATUS: run_wait_status(command_number, command_flag, command_label);
        COMMAND_FLUSH_END:   run_wait_flush_end(command_label, command_result, command_result_flag);
        COMMAND_COMPLETE:    run_complete_flush(command_label);
        default:             run_flush(command_label);
      endcase
      command_served = command_requested;
    end
  end

  task automatic command(input int kind, input logic [11:0] address, input logic [31:0] data, input bit flag,
                         input bit second_flag, input int number, input descriptor_t descriptor, input string label);
    command_kind        = kind;
    command_address     = address;
    command_data        = data;
    command_flag        = flag;
    command_second_flag = second_flag;
    command_number      = number;
    command_descriptor  = descriptor;
    command_label       = label;
    command_requested++;
    wait (command_served == command_requested);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input bit expect_at_once);
    command(COMMAND_WRITE, address, data, expect_error, expect_at_once, 0, '0, "");
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    command(COMMAND_READ, address, 32'd0, expect_error, 1'b0, 0, '0, "");
    data = command_result;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    command(COMMAND_EXPECT, address, expected, 1'b0, 1'b0, 0, '0, label);
  endtask

  task automatic disable_map(input int map);
    command(COMMAND_DISABLE, '0, 32'd0, 1'b0, 1'b0, map, '0, "");
  endtask

  task automatic program_map(input int map, input descriptor_t descriptor);
    command(COMMAND_PROGRAM, '0, 32'd0, 1'b0, 1'b0, map, descriptor, "");
  endtask

  task automatic expect_map_registers(input int map, input descriptor_t descriptor, input string label);
    command(COMMAND_EXPECT_MAP, '0, 32'd0, 1'b0, 1'b0, map, descriptor, label);
  endtask

  task automatic expect_all_registers(input string label);
    command(COMMAND_EXPECT_ALL, '0, 32'd0, 1'b0, 1'b0, 0, '0, label);
  endtask

  task automatic read_status(output logic [31:0] status);
    command(COMMAND_STATUS, '0, 32'd0, 1'b0, 1'b0, 0, '0, "");
    status = command_result;
  endtask

  task automatic wait_status(input int bit_index, input bit wanted, input string label);
    command(COMMAND_WAIT_STATUS, '0, 32'd0, wanted, 1'b0, bit_index, '0, label);
  endtask

  task automatic wait_flush_end(input string label, output logic [31:0] status, output bit seen_done);
    command(COMMAND_FLUSH_END, '0, 32'd0, 1'b0, 1'b0, 0, '0, label);
    status    = command_result;
    seen_done = command_result_flag;
  endtask

  task automatic complete_flush(input string label);
    command(COMMAND_COMPLETE, '0, 32'd0, 1'b0, 1'b0, 0, '0, label);
  endtask

  task automatic flush(input string label);
    command(COMMAND_FLUSH, '0, 32'd0, 1'b0, 1'b0, 0, '0, label);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  always @(negedge core_rst_n) begin
    if (outputs_armed) begin
      board.release_unflushed();
    end
  end

  always @(posedge core_rst_n) begin
    if (started) begin
      core_release_cycle = cycle;
      board.core_reset_released(cycle);
      column_epoch_clear();
    end
  end

  always @(posedge strip_rst_n) begin
    if (started) begin
      strip_release_cycle = cycle;
    end
  end

  // The core flushes on an APB reset, which the reference does not
  always @(negedge apb_rst_n) begin
    if (outputs_armed) begin
      board.release_unflushed();
      board.epoch_exact    = 1'b0;
      board.baseline_valid = 1'b0;
      board.lines_exact    = 1'b0;
    end
  end

  // Held at least length_ns; each end waits until it is clear of the clock edges
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    reset_edge_clear(core, apb);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      apb_rst_n = 1'b0;
    end
    #(length_ns);
    reset_edge_clear(core, apb);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (apb) begin
      apb_rst_n = 1'b1;
    end
  endtask

  // A quad waits on every partition, so that one is offered in the first cycle out of reset
  task automatic prime_offers(input int row);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!offer_active[p]) begin
        offer_quad[p]   = board.line_quad(p, p, 40 + p, 50 + row);
        offer_active[p] = 1'b1;
      end
    end
  endtask

  // Pulse a number of core cycles after the access drives its setup phase
  task automatic reset_during_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                                    input bit core, input bit apb);
    fork
      apb_transfer(1'b1, address, data);
      begin
        wait (apb_psel);
        core_cycles(delay);
        reset_jitter();
        prime_offers(delay % 8);
        pulse_resets(core, apb, RESET_MIN_NS);
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  task automatic initialise();
    board = new(seed);
    for (int p = 0; p < PARTITIONS; p++) begin
      offer_active[p] = 1'b0;
      offer_quad[p]   = '0;
      driven_quad[p]  = '0;
      stop_seen[p]    = 1'b0;
      stop_cycle[p]   = 0;
      low_run[p]      = 0;
      low_run_max[p]  = 0;
    end
    cycle              = 0;
    core_reset_age     = 0;
    apb_reset_age      = 0;
    apb_run_age        = 0;
    apb_reset_rounds   = 0;
    core_release_cycle = 0;
    strip_reset_age    = 0;
    strip_release_cycle = 0;
    outputs_armed      = 1'b0;
    expect_not_ready   = 1'b0;
    window_cycles      = 0;
    window_offered_all = 1'b1;
    l2_mode            = L2_ALWAYS;
    l2_ready_percent   = 100;
    l2_burst_left      = 0;
    l2_hold_previous   = 1'b0;
    l2_addr_previous   = '0;
    l2_data_previous   = '0;
    flushes_done       = 0;
    last_l2_write      = 0;
    done_delay_max     = 0;
    drops_judged       = 1'b0;
    order_watch        = 1'b0;
    bench_done         = 1'b0;
    column_probes      = 1'b0;
    column_prev_ok     = 1'b0;
    copy_probe         = 1'b0;
    copy_prev_ok       = 1'b0;
    copies_checked     = 0;
    copy_errors        = 0;
    copy_config_valid  = 1'b0;
    copy_ack_cycle     = -1;
    stale_watch        = 1'b0;
    stale_writes       = 0;
    fresh_watch        = 1'b0;
    fresh_desc         = '0;
    fresh_writes       = 0;
    column_hop         = 0;
    column_landing     = 0;
    column_buffered    = 0;
    grants_watch       = 1'b0;
    served_last        = 0;
    served_known       = 1'b0;
    reset_lost_hop     = 0;
    reset_lost_landing = 0;
    reset_lost_buffered = 0;
    for (int m = 0; m < MAPS; m++) begin
      stale_desc[m] = '0;
    end
    lag_late_quads = 0;
    lag_pending    = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      lag_fall[p]     = 0;
      lag_rise[p]     = 0;
      lag_low[p]      = 0;
      lag_high[p]     = LAG_READY_RISE;
      lag_accepted[p] = 0;
    end
    for (int k = 0; k < PARTITIONS; k++) begin
      credits_seen[k]  = '0;
      landed_seen[k]   = 1'b0;
      fwd_seen[k]      = 1'b0;
      idle_seen[k]     = 1'b0;
      land_seen[k]     = 1'b0;
      count_seen[k]    = '0;
      return_seen[k]   = 1'b0;
      left_seen[k]     = '0;
      credits_prev[k]  = '0;
      landed_prev[k]   = 1'b0;
      fwd_prev[k]      = 1'b0;
      land_prev[k]     = 1'b0;
      count_prev[k]    = '0;
      return_prev[k]   = 1'b0;
      left_prev[k]     = '0;
      grants_seen[k]   = 0;
    end
    column_epoch_clear();
    column_mark();

    core_rst_n    = 1'b0;
    apb_rst_n     = 1'b0;
    req_valid     = '0;
    req_tag       = '0;
    req_map       = '0;
    req_lane_mask = '0;
    req_u         = '0;
    req_v         = '0;
    req_lod       = '0;
    req_aniso     = '0;
    req_axis_u    = '0;
    req_axis_v    = '0;
    l2_ready      = 1'b0;
    l2_ready_next = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    req_ready_seen   = '0;
    cpl_valid_seen   = '0;
    cpl_tag_seen     = '0;
    l2_valid_seen    = 1'b0;
    l2_addr_seen     = '0;
    l2_data_seen     = '0;
    scan_out_seen    = '0;
    apb_prdata_seen  = '0;
    apb_pready_seen  = 1'b0;
    apb_pslverr_seen = 1'b0;
  endtask

  task automatic power_up();
    #(RESET_MIN_NS + 3.0);
    reset_edge_clear(1'b1, 1'b0);
    core_rst_n = 1'b1;
    #(core_period_ns * 1.37);
    reset_edge_clear(1'b0, 1'b1);
    apb_rst_n = 1'b1;
    core_cycles(2);
    outputs_armed = 1'b1;
    find_column_probes();
    find_copy_probe();
    first_read_after_reset("power-up");
    wait_status(STATUS_READY, 1'b1, "power-up");
    core_cycles(8);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!req_ready_seen[p]) begin
        fail($sformatf("partition %0d: req_ready low with STATUS.core_ready set and no traffic", p));
      end
    end
  endtask

  // Every relay and receive buffer carries a probe in an RTL build and none does in a netlist, whose column
  // is then judged at the ports alone
  function automatic void find_column_probes();
    if (probe_relays == 0 && probe_receivers == 0 && probe_misplaced == "") begin
      note("no probe bound to a relay or receive buffer: the column is judged at the ports alone");
      column_probes = 1'b0;
    end else if (probe_relays != PARTITIONS || probe_receivers != PARTITIONS || probe_misplaced != "") begin
      fail($sformatf("%0d relays and %0d receive buffers found at their specified instances, misplaced:%s",
                     probe_relays, probe_receivers, probe_misplaced));
      column_probes = 1'b0;
    end else begin
      note("column probes found in every relay and receive buffer");
      column_probes = 1'b1;
    end
  endfunction

  // The descriptor copy carries a probe in an RTL build and none in a netlist
  function automatic void find_copy_probe();
    if (copy_probes == 0 && copy_probe_misplaced == "") begin
      note("no probe bound to the descriptor copy: the copy is judged at the ports alone");
      copy_probe = 1'b0;
    end else if (copy_probes != 1 || copy_probe_misplaced != "") begin
      fail($sformatf("descriptor copy probe found %0d times at its specified instance, misplaced:%s",
                     copy_probes, copy_probe_misplaced));
      copy_probe = 1'b0;
    end else begin
      note("descriptor copy probe found");
      copy_probe = 1'b1;
    end
  endfunction

  task automatic program_all(input int generation, input int region_log2);
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, generation, region_log2));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real lowest;
    real rate;
    longint writes_before;
    program_all(0, 5);
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(400);
    window_offered_all = 1'b1;
    writes_before      = board.l2_writes;
    window_cycles      = 0;
    board.window_open  = 1'b1;
    core_cycles(2000);
    board.window_open = 1'b0;
    if (!window_offered_all) begin
      fail("workload: a partition was not offered a quad in every cycle of the window");
    end
    lowest = 1.0e9;
    for (int p = 0; p < PARTITIONS; p++) begin
      rate = real'(board.window_accepted[p]) / real'(window_cycles);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    note($sformatf("workload: window of %0d cycles, %0d L2 writes in it", window_cycles,
                   board.l2_writes - writes_before));
    $display("FIGURE quads_per_cycle %0.4f", lowest);
    board.stop_traffic();
    wait_idle("workload");
    order_map.delete();
    order_watch = 1'b1;
    flush("workload flush");
    order_watch = 1'b0;
    check_round_robin("workload flush");
    evict_pressure("workload eviction pressure");
    void'(board.check_image("workload final", 1'b1));
    if (board.timed_quads == 0) begin
      fail("workload: no conflict-free quad was timed");
    end
    $display("FIGURE latency_cycles %0d", (board.timed_latency_max > board.chain_latency_max) ?
             board.timed_latency_max : board.chain_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test: eviction back-pressure with l2_ready high
  // --------------------------------------------------------------------------

  // Every partition offers a quad of new lines of its own map in every cycle. Once the sets are full every
  // line misses and evicts, the L2 port writes a line in nearly every cycle, and req_ready falls
  // (specification, section 4.5). Every quad accepted meanwhile is timed against the quad ahead, among
  // them quads of eight updates in two Line split cycles without a bank conflict, which the queue must
  // never hold once they are accepted.
  task automatic evict_pressure(input string label);
    longint writes_before;
    int     accepted_before;
    int     checked_before;
    int     early_before;
    int     quads;
    int     writes;
    int     eight_update_quads;
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, make_descriptor(37'(m) * 37'h0080_0000 + 37'h100, MAP_LINES, MAP_LINES, MAP_LINES, 8, 1'b1));
    end
    l2_mode           = L2_ALWAYS;
    writes_before     = board.l2_writes;
    accepted_before   = board.record_quad.size();
    checked_before    = board.chain_checked;
    early_before      = board.chain_early;
    board.chain_watch = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.pressure_x[p]     = 1;
      board.pressure_count[p] = 0;
      board.traffic[p]        = simple_traffic(TRAFFIC_PRESSURE, 1000);
    end
    core_cycles(PRESSURE_CYCLES);
    writes = int'(board.l2_writes - writes_before);
    board.stop_traffic();
    wait_idle(label);
    board.chain_watch = 1'b0;
    quads = board.record_quad.size() - accepted_before;
    eight_update_quads = 0;
    for (int id = accepted_before; id < board.record_quad.size(); id++) begin
      if (board.record_count[id] == EIGHT_UPDATES && board.record_free[id] && board.record_split[id] == 2) begin
        eight_update_quads++;
      end
    end
    note($sformatf("%s: %0d quads (%0d of eight updates) and %0d L2 writes in %0d cycles, %0d quads timed against the quad ahead, %0d before the latency of section 4.1",
                   label, quads, eight_update_quads, writes, PRESSURE_CYCLES, board.chain_checked - checked_before,
                   board.chain_early - early_before));
    if (quads < PRESSURE_QUADS_MIN || board.chain_checked - checked_before != quads || writes < PRESSURE_CYCLES / 2) begin
      fail($sformatf("%s: %0d quads, %0d timed, %0d L2 writes; the eviction path was not under pressure", label,
                     quads, board.chain_checked - checked_before, writes));
    end
    if (eight_update_quads < quads / 8) begin
      fail($sformatf("%s: %0d of %0d quads had eight updates in two Line split cycles", label, eight_update_quads,
                     quads));
    end
    flush({label, " flush"});
  endtask

  task automatic test_evict_pressure();
    evict_pressure("eviction pressure");
    void'(board.check_image("eviction pressure final", 1'b1));
    $display("FIGURE latency_cycles %0d", board.chain_latency_max);
  endtask

  // Every partition evicts hundreds of lines of its own map in this flush, so each receive buffer is
  // seldom empty while its partition has lines left. Round robin then serves it in nearly every turn, and
  // a gap of four turns leaves room for a buffer that was empty at its turn.
  task automatic check_round_robin(input string label);
    int last_write [PARTITIONS];
    int gap_max;
    int map;
    for (int p = 0; p < PARTITIONS; p++) begin
      last_write[p] = -1;
    end
    gap_max = 0;
    foreach (order_map[i]) begin
      map = order_map[i];
      if (map < 0) begin
        fail($sformatf("%s: L2 write %0d outside every map window", label, i));
        continue;
      end
      if (last_write[map] >= 0 && i - last_write[map] > gap_max) begin
        gap_max = i - last_write[map];
      end
      last_write[map] = i;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (last_write[p] < 0) begin
        fail($sformatf("%s: no L2 write of partition %0d", label, p));
      end
    end
    if (gap_max > 4 * PARTITIONS) begin
      fail($sformatf("%s: %0d L2 writes passed between two of one partition, round robin allows %0d", label,
                     gap_max, 4 * PARTITIONS));
    end
    note($sformatf("%s: %0d L2 writes, at most %0d between two of one partition", label, order_map.size(),
                   gap_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: registers, flush and reprogramming
  // --------------------------------------------------------------------------

  task automatic test_apb();
    logic [31:0] status;
    bit          seen_done;
    descriptor_t first;
    descriptor_t second;
    descriptor_t refused;
    logic [11:0] unlisted [6];

    // Reset values
    expect_all_registers("reset values");
    apb_expect(CONTROL_ADDRESS, 32'd0, "CONTROL at reset");
    apb_expect(DROP_COUNT_ADDRESS, 32'd0, "DROP_COUNT at reset");
    read_status(status);
    if (status[2:0] != 3'd0 || !status[STATUS_READY]) begin
      fail($sformatf("STATUS after reset %h", status));
    end

    // Unlisted bits read 0
    apb_write(map_register(5, 0), 32'hffff_ffff, 1'b0, 1'b1);
    apb_write(map_register(5, 4), 32'hffff_ffff, 1'b0, 1'b1);
    apb_write(map_register(5, 8), 32'hffff_ffff, 1'b0, 1'b1);
    apb_write(map_register(5, 12), 32'h7fff_ffff, 1'b0, 1'b0);
    apb_expect(map_register(5, 0), 32'hffff_ffff, "BASE_LO bits");
    apb_expect(map_register(5, 4), 32'h0000_001f, "BASE_HI bits");
    apb_expect(map_register(5, 8), 32'h0fff_0fff, "SIZE bits");
    apb_expect(map_register(5, 12), 32'h000f_0fff, "CTRL bits");
    board.register_desc[5] = make_descriptor(37'h1f_ffff_ffff, 12'hfff, 12'hfff, 12'hfff, 15, 1'b0);
    board.core_desc[5]     = board.register_desc[5];

    // Fields of the other maps, written while they are disabled, stay out of the core copy at the copy of
    // map 5. Only the copy probe can tell, because lines of a disabled map are dropped whatever its fields.
    for (int m = 0; m < MAPS; m++) begin
      if (m != 5) begin
        board.register_desc[m] = make_descriptor(37'h0a00_0000 + 37'(m) * 37'h1000, 0, 16 + m, 8 + m, 0, 1'b0);
        apb_write(map_register(m, 0), board.register_desc[m].base[31:0], 1'b0, 1'b1);
        apb_write(map_register(m, 8), size_word(board.register_desc[m]), 1'b0, 1'b1);
      end
    end
    apb_write(map_register(5, 12), ctrl_word(board.register_desc[5]), 1'b0, 1'b0);
    expect_all_registers("fields of disabled maps");

    // Unlisted addresses fail and change nothing
    unlisted = '{12'h08c, 12'h090, 12'h0fc, 12'h100, 12'h7f0, 12'hffc};
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hffff_ffff, 1'b1, 1'b1);
      apb_transfer(1'b0, unlisted[i], 32'd0);
      apb_judge("read", unlisted[i], 1'b1, 1'b1);
    end
    expect_all_registers("after unlisted accesses");
    apb_write(CONTROL_ADDRESS, 32'd0, 1'b0, 1'b1);
    read_status(status);
    if (status[2:0] != 3'd0) begin
      fail($sformatf("unlisted writes or CONTROL of 0 changed STATUS to %h", status));
    end

    // Maps in use
    program_all(0, 5);
    expect_all_registers("programmed");

    // Refused writes to an enabled map
    first = board.register_desc[3];
    apb_write(map_register(3, 0), 32'h0bad_0000, 1'b1, 1'b1);
    apb_write(map_register(3, 4), 32'h0000_0007, 1'b1, 1'b1);
    apb_write(map_register(3, 8), 32'h0001_0001, 1'b1, 1'b1);
    refused       = first;
    refused.pitch = 12'd1;
    apb_write(map_register(3, 12), ctrl_word(refused), 1'b1, 1'b0);
    refused.enable = 1'b0;
    apb_write(map_register(3, 12), ctrl_word(refused), 1'b1, 1'b0);
    apb_write(map_register(3, 12), ctrl_word(first), 1'b1, 1'b0);
    expect_map_registers(3, first, "refused writes");

    // Flush in traffic, twice in a row
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 700);
    end
    core_cycles(300);
    flush("flush in traffic");
    flush("second flush in traffic");
    board.stop_traffic();
    wait_idle("apb traffic");
    flush("idle flush");
    flush("flush twice in a row");

    // A second request while busy is ignored
    arm_flush_watch();
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_ABORTED]) begin
      fail($sformatf("STATUS %h right after a flush request", status));
    end
    wait_flush_end("flush while busy", status, seen_done);
    if (!status[STATUS_DONE]) begin
      fail($sformatf("flush while busy ended with STATUS %h", status));
    end else begin
      complete_flush("flush while busy");
    end

    // Reprogramming in order: stop, flush enabled, disable, fields, enable
    board.traffic[3] = simple_traffic(TRAFFIC_WORKLOAD, 800);
    core_cycles(200);
    board.traffic[3].kind = TRAFFIC_OFF;
    wait_idle("map 3 traffic");
    flush("flush before reprogramming");
    disable_map(3);
    expect_map_registers(3, board.register_desc[3], "disabled");
    second        = standard_descriptor(3, 1, 5);
    second.width  = 40;
    second.height = 24;
    second.pitch  = 48;
    program_map(3, second);
    expect_map_registers(3, second, "reprogrammed");
    board.traffic[3] = simple_traffic(TRAFFIC_WORKLOAD, 800);
    core_cycles(300);
    board.traffic[3].kind = TRAFFIC_OFF;
    wait_idle("map 3 new traffic");
    flush("flush after reprogramming");

    // Disabled before the flush: cached lines are dropped and counted
    board.traffic[4] = random_traffic(4, 4, 20, 20, 16, 300);
    core_cycles(60);
    board.traffic[4].kind = TRAFFIC_OFF;
    wait_idle("map 4 traffic");
    disable_map(4);
    board.release_map(4);
    flush("flush after disable");
    if (!drops_judged) begin
      fail("apb: the drop count of a map disabled before its flush was not judged");
    end
    program_map(4, standard_descriptor(4, 2, 5));

    // Final traffic on every map and an exact image
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 900);
    end
    core_cycles(300);
    board.stop_traffic();
    wait_idle("apb final traffic");
    flush("apb final flush");
    void'(board.check_image("apb final", 1'b1));
    $display("FIGURE latency_cycles %0d", board.timed_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test: one line from eight partitions at the combining buffer
  // --------------------------------------------------------------------------

  task automatic hazard_maps();
    program_map(0, make_descriptor(37'h4000, 96, 64, 48, 15, 1'b1));
    for (int m = 1; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 0, 15));
    end
  endtask

  task automatic test_hazard();
    hazard_maps();
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 70;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_HAZARD, 1000);
    end
    core_cycles(2500);
    flush("hazard flush in traffic");
    core_cycles(1200);
    board.stop_traffic();
    wait_idle("hazard traffic");
    l2_ready_percent = 50;
    flush("hazard flush under l2_ready bursts");
    void'(board.check_image("hazard final", 1'b1));
    note($sformatf("hazard: %0d L2 writes, largest latency %0d", board.l2_writes, board.any_latency_max));
    paced_flush("hazard paced flush");
  endtask

  // --------------------------------------------------------------------------
  // Case: flush between paced quads
  // --------------------------------------------------------------------------

  // Each partition takes a new line of its own map in one-line quads, one
  // every three to five cycles, when the flush request arrives. A quad
  // accepted at one of the three edges before req_ready falls, with no quad
  // at the two edges ahead of it, is still in the stages before Line split
  // while Line split and Merge are empty. The flush must still take it to the
  // L2 before STATUS.flush_done, which the image check at the flush end
  // judges. The flush request is swept over the gaps, and the case fails
  // when a partition meets the flush in that state in fewer than three rounds.
  task automatic paced_flush(input string label);
    traffic_t t;
    quad_t    quad;
    int       next_line [PARTITIONS];
    int       reached   [PARTITIONS];
    int       period;
    bit       all_stopped;
    string    round_label;
    string    counts;

    for (int p = 0; p < PARTITIONS; p++) begin
      next_line[p] = 0;
      reached[p]   = 0;
    end
    board.stop_traffic();
    wait_idle({label, ": before"});
    l2_mode = L2_ALWAYS;

    for (int round = 0; round < PACED_ROUNDS; round++) begin
      period      = 3 + round % 3;
      round_label = $sformatf("%s %0d", label, round);
      for (int p = 0; p < PARTITIONS; p++) begin
        board.quad_list[p].delete();
        for (int i = 0; i < PACED_QUADS; i++) begin
          quad = board.line_quad(p, p, next_line[p] % 64, PACED_ROW + (next_line[p] / 64) % 16);
          if (quad_lane_lines(quad, board.region_vector()) != 1) begin
            fail($sformatf("%s: paced quad of partition %0d touches %0d lines, not one", round_label, p,
                           quad_lane_lines(quad, board.region_vector())));
          end
          board.quad_list[p].push_back(quad);
          next_line[p]++;
        end
      end

      // Partitions start in turn, so that they meet the request at different points of the gap
      for (int phase = 0; phase < period; phase++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if ((p + round) % period == phase) begin
            t                = simple_traffic(TRAFFIC_LIST, 1000);
            t.gap            = period - 1;
            board.traffic[p] = t;
          end
        end
        core_cycles(1);
      end
      core_cycles(PACED_LEAD + round);

      // Offers stop once every req_ready has fallen, so that no later quad reaches the L2 before the image check
      fork
        flush(round_label);
        begin
          do begin
            @(posedge core_clk);
          end while (!board.flush_watch);
          do begin
            @(posedge core_clk);
            all_stopped = 1'b1;
            for (int p = 0; p < PARTITIONS; p++) begin
              all_stopped &= stop_seen[p];
            end
          end while (!all_stopped && board.flush_watch);
          board.stop_traffic();
          for (int p = 0; p < PARTITIONS; p++) begin
            board.quad_list[p].delete();
          end
        end
      join

      for (int p = 0; p < PARTITIONS; p++) begin
        if (stop_seen[p] && board.front_only_at_stop(p, stop_cycle[p])) begin
          reached[p]++;
        end
      end
    end

    wait_idle({label, ": after"});
    flush({label, ": last"});
    void'(board.check_image({label, " final"}, 1'b1));

    counts = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      counts = {counts, $sformatf(" %0d", reached[p])};
    end
    note($sformatf("%s: flushes that met a quad before Line split behind two empty edges, by partition:%s of %0d",
                   label, counts, PACED_ROUNDS));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (reached[p] < PACED_NEEDED) begin
        fail($sformatf("%s: partition %0d met the flush with a quad before Line split in %0d flushes, at least %0d needed",
                       label, p, reached[p], PACED_NEEDED));
      end
    end
  endtask

  task automatic test_paced_flush();
    hazard_maps();
    paced_flush("paced flush");
  endtask

  // --------------------------------------------------------------------------
  // Test: map and grid edges
  // --------------------------------------------------------------------------

  task automatic edge_lists();
    quad_t quad;

    // Map 0: width 12, height 8; lines x = 11 and 12, y = 7 and 8
    for (int y = 6; y <= 9; y++) begin
      for (int x = 10; x <= 13; x++) begin
        board.quad_list[0].push_back(board.point_quad(0, 0, 2 * x + (x & 1), 2 * y + (y & 1), 16 * (x % 8) + 3));
      end
    end
    board.quad_list[0].push_back(board.point_quad(0, 0, 0, 0, 0));

    // Map 3 from partition 0: lane 1 a column of four lines (y = 4 to 7), which takes two cycles
    quad = board.empty_quad(0, 3);
    quad = board.with_lane(quad, 1, 256 * 2 + 128, 256 * 8 + 128, 8'h00, 7, 0, 256);
    board.quad_list[0].push_back(quad);

    // Map 1: whole grid; corners with kernels and taps past the grid
    quad = board.empty_quad(1, 1);
    quad = board.with_lane(quad, 0, 5, 7, 8'h28, 0, 0, 0);
    quad = board.with_lane(quad, 1, 20'hfffff, 20'hfffff, 8'h28, 0, 0, 0);
    quad = board.with_lane(quad, 2, 100, 20'hfff00, 8'h10, 15, -2047, 2047);
    quad = board.with_lane(quad, 3, 20'hffe00, 300, 8'h19, 3, 2047, -2048);
    board.quad_list[1].push_back(quad);
    quad = board.empty_quad(1, 1);
    quad = board.with_lane(quad, 0, 20'h00100, 20'hffeff, 8'h00, 0, 0, 0);
    quad = board.with_lane(quad, 2, 20'h7ff80, 20'h00080, 8'h31, 2, 200, -60);
    board.quad_list[1].push_back(quad);

    // Map 2: LOD 15.5 and its neighbours on large regions
    quad = board.empty_quad(2, 2);
    quad = board.with_lane(quad, 0, 256 * 40 + 128, 256 * 40 + 128, 8'hf8, 0, 0, 0);
    quad = board.with_lane(quad, 1, 256 * 60 + 20, 256 * 40 + 128, 8'hf0, 0, 0, 0);
    quad = board.with_lane(quad, 2, 256 * 80 + 128, 256 * 41 + 250, 8'he8, 0, 0, 0);
    quad = board.with_lane(quad, 3, 256 * 20 + 128, 256 * 20 + 128, 8'h08, 0, 0, 0);
    board.quad_list[2].push_back(quad);

    // Map 3: a region border at a mip transition, LOD 3.0 and 2.5 in one line
    quad = board.empty_quad(3, 3);
    quad = board.with_lane(quad, 0, 256 * 8 + 128, 256 * 8 + 128, 8'h30, 0, 0, 0);
    quad = board.with_lane(quad, 1, 256 * 9 + 128, 256 * 8 + 128, 8'h28, 0, 0, 0);
    board.quad_list[3].push_back(quad);
    quad = board.empty_quad(3, 3);
    quad = board.with_lane(quad, 0, 256 * 9 + 250, 256 * 12 + 128, 8'h4c, 0, 0, 0);
    quad = board.with_lane(quad, 1, 256 * 10 + 5, 256 * 12 + 128, 8'h50, 0, 0, 0);
    board.quad_list[3].push_back(quad);

    // Map 4: kernel of four regions at level 15, about 25 lines in one lane; then an empty quad
    quad = board.empty_quad(4, 4);
    quad = board.with_lane(quad, 0, 256 * 30 + 128, 256 * 30 + 128, 8'hf8, 0, 0, 0);
    board.quad_list[4].push_back(quad);
    board.quad_list[4].push_back(board.empty_quad(4, 4));

    // Map 3 from partition 4: lane 0 on line (0, 0), lane 2 on lines (1, 0) and (2, 0), so that the first
    // update and the last share bank 0
    quad = board.empty_quad(4, 3);
    quad = board.with_lane(quad, 0, 128, 128, 8'h00, 0, 0, 0);
    quad = board.with_lane(quad, 2, 256 * 3 + 128, 128, 8'h10, 1, 256, 0);
    board.quad_list[4].push_back(quad);

    // Map 5 disabled, map 6 of width 0, map 7 of height 1
    board.quad_list[5].push_back(board.point_quad(5, 5, 3, 3, 8'h10));
    board.quad_list[5].push_back(board.point_quad(5, 5, 30, 3, 8'h20));
    board.quad_list[6].push_back(board.point_quad(6, 6, 0, 0, 8'h10));
    board.quad_list[6].push_back(board.point_quad(6, 6, 9, 1, 8'h10));
    board.quad_list[7].push_back(board.point_quad(7, 7, 4, 1, 8'h10));
    board.quad_list[7].push_back(board.point_quad(7, 7, 4, 2, 8'h10));
    board.quad_list[7].push_back(board.point_quad(7, 7, 4095, 0, 8'h10));
  endtask

  // Random lanes around each map's right and bottom edges
  task automatic edge_random_lists(input int count);
    descriptor_t descriptor;
    quad_t       quad;
    for (int p = 0; p < PARTITIONS; p++) begin
      descriptor = board.core_desc[p];
      for (int i = 0; i < count; i++) begin
        quad = board.empty_quad(p, p);
        for (int lane = 0; lane < 4; lane++) begin
          if (board.chance(80)) begin
            quad = board.with_lane(quad, lane,
                                   256 * (2 * (int'(descriptor.width) % 2048) + board.random_range(-3, 2)) +
                                   board.random_range(0, 255),
                                   256 * (2 * (int'(descriptor.height) % 2048) + board.random_range(-3, 2)) +
                                   board.random_range(0, 255),
                                   board.random_range(0, 8'h3f), board.random_range(0, 2),
                                   board.random_range(-100, 100), board.random_range(-100, 100));
          end
        end
        board.quad_list[p].push_back(quad);
      end
    end
  endtask

  task automatic test_edges();
    program_map(0, make_descriptor(37'h00_0001_0000, 16, 12, 8, 15, 1'b1));
    program_map(1, make_descriptor(37'h10_0000_0000, 2048, 2048, 2048, 4, 1'b1));
    program_map(2, make_descriptor(37'h00_0100_0000, 200, 200, 200, 15, 1'b1));
    program_map(3, make_descriptor(37'h00_0200_0000, 64, 64, 64, 15, 1'b1));
    program_map(4, make_descriptor(37'h1f_fff0_0000, 64, 40, 40, 12, 1'b1));
    program_map(5, make_descriptor(37'h00_0300_0000, 64, 64, 64, 15, 1'b0));
    program_map(6, make_descriptor(37'h00_0400_0000, 64, 0, 64, 15, 1'b1));
    program_map(7, make_descriptor(37'h00_0500_0000, 2048, 2048, 1, 15, 1'b1));
    l2_mode = L2_ALWAYS;
    edge_lists();
    play_lists("edge lists");
    flush("edge flush");
    if (!drops_judged) begin
      fail("edges: the drop count could not be predicted");
    end

    // Second epoch around each map's right and bottom edges, under L2 back-pressure
    disable_map(0);
    program_map(0, make_descriptor(37'h00_0001_0000, 16, 12, 8, 4, 1'b1));
    edge_random_lists(12);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 60;
    play_lists("edge random lists");
    flush("edge random flush");
    void'(board.check_image("edges final", 1'b1));
    if (!drops_judged) begin
      fail("edges: the drop count could not be predicted in the second epoch");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: long L2 stall
  // --------------------------------------------------------------------------

  task automatic test_stall();
    program_all(0, 5);
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(250);
    l2_mode = L2_HOLD_LOW;
    core_cycles(1500);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 40;
    core_cycles(800);
    l2_mode = L2_ALWAYS;
    core_cycles(300);
    board.stop_traffic();
    wait_idle("stall traffic");
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 60;
    flush("stall flush");
    void'(board.check_image("stall final", 1'b1));
    $display("FIGURE stall_latency_cycles %0d", board.timed_latency_max);
    note($sformatf("stall: largest latency of any quad %0d", board.any_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: random quads, bank conflicts, wide footprints
  // --------------------------------------------------------------------------

  // Random traffic on every partition, partition p's area at x = first + step * p
  task automatic random_phase(input int first, input int step, input int lod_max, input int aniso_max,
                              input int axis_max);
    traffic_t t;
    for (int p = 0; p < PARTITIONS; p++) begin
      t               = random_traffic(0, 7, first + step * p, 8, 40, board.random_range(300, 1000));
      t.lod_max       = lod_max;
      t.aniso_max     = aniso_max;
      t.axis_max      = axis_max;
      t.empty_percent = 3;
      t.spread        = 700;
      board.traffic[p] = t;
    end
  endtask

  task automatic test_random();
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, make_descriptor(37'(m) * 37'h0100_0000 + 37'(board.random_range(0, 4095)), 80 + m, 70, 64 + m,
                                     board.random_range(2, 6), m != 6));
    end
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 80;
    random_phase(0, 10, 8'h2f, 4, 160);
    core_cycles(1500);
    flush("random flush in traffic");
    core_cycles(800);
    board.stop_traffic();
    wait_idle("random traffic");
    flush("random final flush");
    void'(board.check_image("random final", 1'b1));

    // Long taps: up to eight taps four regions apart along any axis, so that
    // lanes walk footprints many lines wide or tall from their own registers,
    // around line 60 in x, where the lines' x reaches 64 and beyond
    random_phase(100, 2, 8'h1f, 7, 1024);
    core_cycles(600);
    board.stop_traffic();
    wait_idle("random long taps");
    flush("random long taps flush");
    void'(board.check_image("random long taps", 1'b1));
    note($sformatf("random: %0d quads, %0d L2 writes, largest latency %0d", board.record_quad.size(),
                   board.l2_writes, board.any_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset alone
  // --------------------------------------------------------------------------

  // Region size 1 and LOD 0, so that footprints do not depend on the region size field
  task automatic reset_traffic(input int rate, input int area_y);
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = random_traffic(p, p, 8 * p, area_y, 16, rate);
    end
  endtask

  // One quad of partition 6 at a line that marks the step
  task automatic step_quad(input int step);
    board.quad_list[6].push_back(board.line_quad(6, 6, 2 * (step % 24), 40 + step / 24));
    board.traffic[6] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_partition_idle(6, "step quad");
    board.traffic[6].kind = TRAFFIC_OFF;
  endtask

  // A core reset in each core cycle of a flush request: aborted, never done
  task automatic sweep_core_reset_over_flush(input int steps);
    logic [31:0] status;
    bit          seen_done;
    for (int step = 0; step < steps; step++) begin
      step_quad(step);
      arm_flush_watch();
      reset_during_write(CONTROL_ADDRESS, 32'd1, step, 1'b1, 1'b0);
      apb_judge("write", CONTROL_ADDRESS, 1'b0, 1'b1);
      wait_flush_end("core reset in flush", status, seen_done);
      if (seen_done || status[STATUS_DONE] || !status[STATUS_ABORTED]) begin
        fail($sformatf("core reset %0d cycles into a flush: STATUS %h, done seen %0b", step, status, seen_done));
      end
      wait_status(STATUS_READY, 1'b1, "core reset in flush");
    end
  endtask

  // Core cycles from the CONTROL setup edge until partition 6 raises req_ready after its flush
  task automatic flush_with_reset_at(input int reset_cycle, output int returned, output logic [31:0] status);
    bit seen_done;
    int count;
    int low;
    step_quad(board.random_range(100, 200));
    arm_flush_watch();
    fork
      apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
      begin
        wait (apb_psel);
        returned = -1;
        count    = 0;
        low      = 0;
        while ((reset_cycle >= 0 && count < reset_cycle) || (reset_cycle < 0 && returned < 0 && count < 4000)) begin
          @(posedge core_clk);
          count++;
          if (returned < 0) begin
            if (!req_ready_seen[6]) begin
              low++;
            end else if (low >= FLUSH_WALK) begin
              returned = count;
            end
          end
        end
        if (reset_cycle >= 0) begin
          reset_jitter();
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        end
      end
    join
    wait_flush_end("flush with a core reset", status, seen_done);
    if (reset_cycle >= 0) begin
      wait_status(STATUS_READY, 1'b1, "core reset near the flush end");
    end else begin
      run_complete_flush("calibration flush");
    end
  endtask

  // Lines of partition 6 beyond its map's width, dropped at the L2 stage when a flush evicts them
  task automatic queue_drops(input int count, input int row);
    for (int i = 0; i < count; i++) begin
      board.quad_list[6].push_back(board.line_quad(6, 6, 64 + 2 * i, row));
    end
  endtask

  // A core reset in each cycle around the end of a flush: aborted before it, exactly one of done and aborted
  // after. Each flush drops lines, and DROP_COUNT must then read the count of lines dropped since the last
  // core reset when STATUS shows the flush done, and keep its value when aborted (Grosgrain-SFB interface,
  // section 3). The reset reaches the strip at different points of the acknowledge's crossing, and in some
  // steps between the core's acknowledge and the APB side's load of DROP_COUNT.
  task automatic sweep_core_reset_over_flush_end(input int steps);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] shown;
    int          duration;
    int          returned;
    int          target;
    int          done_count;
    int          dropped;
    int          drops;

    // From a core reset, so that the count starts at zero
    reset_jitter();
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_status(STATUS_READY, 1'b1, "flush end sweep");
    apb_read(DROP_COUNT_ADDRESS, shown, 1'b0);
    queue_drops(3, 20);
    dropped = 3;
    flush_with_reset_at(-1, duration, status);
    if (duration < FLUSH_WALK) begin
      fail($sformatf("flush end sweep: req_ready returned %0d cycles after the flush request", duration));
    end
    apb_read(DROP_COUNT_ADDRESS, shown, 1'b0);
    if (shown != 32'(dropped)) begin
      fail($sformatf("flush end sweep: DROP_COUNT %0d after a flush that dropped %0d lines", shown, dropped));
    end

    done_count = 0;
    for (int step = 0; step < steps; step++) begin
      target = duration - steps / 2 + step;
      drops  = 1 + step % 4;
      queue_drops(drops, 21 + step);
      dropped += drops;
      flush_with_reset_at(target, returned, status);
      if (status[STATUS_DONE] == status[STATUS_ABORTED]) begin
        fail($sformatf("core reset %0d cycles after a flush request: STATUS %h", target, status));
      end else if (status[STATUS_DONE] && returned < 0 && target < duration - 8) begin
        fail($sformatf("core reset %0d cycles after a flush request, before it ended: STATUS shows done", target));
      end
      apb_read(DROP_COUNT_ADDRESS, count, 1'b0);
      if (status[STATUS_DONE] && count != 32'(dropped)) begin
        fail($sformatf("core reset %0d cycles after a flush request: STATUS done, DROP_COUNT %0d, %0d lines dropped by its end",
                       target, count, dropped));
      end else if (status[STATUS_ABORTED] && count != shown) begin
        fail($sformatf("core reset %0d cycles after a flush request: STATUS aborted, DROP_COUNT %0d, was %0d",
                       target, count, shown));
      end
      if (status[STATUS_DONE]) begin
        done_count++;
      end
      shown   = count;
      dropped = 0;
    end
    note($sformatf("core reset %0d to %0d cycles after a flush request that takes %0d: %0d done, %0d aborted",
                   duration - steps / 2, duration - steps / 2 + steps - 1, duration, done_count, steps - done_count));
  endtask

  task automatic test_drop_snapshot();
    program_all(0, 0);
    l2_mode = L2_ALWAYS;
    sweep_core_reset_over_flush_end(24);
    void'(board.check_image("drop snapshot final", 1'b1));
  endtask

  // A core reset in each core cycle of a descriptor copy: the write completes and the copy holds it
  task automatic sweep_core_reset_over_descriptor(input int steps);
    descriptor_t descriptor;
    for (int step = 0; step < steps; step++) begin
      descriptor      = standard_descriptor(6, 2 + step % 6, 0);
      descriptor.base = descriptor.base + 37'(step * 4096);
      disable_map(6);
      apb_write(map_register(6, 0), descriptor.base[31:0], 1'b0, 1'b1);
      apb_write(map_register(6, 4), {27'd0, descriptor.base[36:32]}, 1'b0, 1'b1);
      apb_write(map_register(6, 8), size_word(descriptor), 1'b0, 1'b1);
      reset_during_write(map_register(6, 12), ctrl_word(descriptor), step, 1'b1, 1'b0);
      apb_judge("write", map_register(6, 12), 1'b0, 1'b0);
      board.register_desc[6] = descriptor;
      board.core_desc[6]     = descriptor;
      expect_map_registers(6, descriptor, "descriptor after core reset");
      wait_status(STATUS_READY, 1'b1, "core reset in descriptor copy");
      step_quad(step);
      wait_idle("descriptor sweep");
      flush("descriptor sweep flush");
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    program_all(0, 0);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 85;

    // In traffic, from a random point; quads wait at the pins, APB reads at once after
    for (int round = 0; round < 3; round++) begin
      reset_traffic(700, 4 + 10 * round);
      core_cycles(board.random_range(150, 600));
      note($sformatf("core reset %0d in traffic", round));
      reset_jitter();
      prime_offers(round);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      apb_read(STATUS_ADDRESS, data, 1'b0);
      wait_status(STATUS_READY, 1'b1, "core reset in traffic");
      core_cycles(300);
      flush("flush after core reset");
    end
    board.stop_traffic();
    wait_idle("core reset traffic");

    // Writes during a long core reset complete at once and are copied when it ends
    reset_edge_clear(1'b1, 1'b0);
    core_rst_n = 1'b0;
    apb_cycles(6);
    apb_write(map_register(7, 12), ctrl_word(board.register_desc[7]) & 32'h7fff_ffff, 1'b0, 1'b1);
    apb_write(map_register(7, 0), 32'h0000_7700, 1'b0, 1'b1);
    apb_write(map_register(7, 12), ctrl_word(board.register_desc[7]), 1'b0, 1'b1);
    board.register_desc[7].base[31:0] = 32'h0000_7700;
    board.core_desc[7]                = board.register_desc[7];
    prime_offers(5);
    apb_cycles(2);
    reset_jitter();
    reset_edge_clear(1'b1, 1'b0);
    core_rst_n = 1'b1;
    apb_read(STATUS_ADDRESS, data, 1'b0);
    wait_status(STATUS_READY, 1'b1, "long core reset");
    board.traffic[7] = random_traffic(7, 7, 60, 60, 8, 500);
    core_cycles(200);
    board.traffic[7].kind = TRAFFIC_OFF;
    wait_idle("after long core reset");
    flush("flush after long core reset");

    sweep_core_reset_over_flush(36);
    sweep_core_reset_over_flush_end(24);
    sweep_core_reset_over_descriptor(40);

    reset_traffic(800, 60);
    core_cycles(300);
    board.stop_traffic();
    wait_idle("core reset final traffic");
    flush("core reset final flush");
    void'(board.check_image("core reset final", 1'b1));
  endtask

  // --------------------------------------------------------------------------
  // Test: APB reset alone, and both resets together
  // --------------------------------------------------------------------------

  // Bench view after an APB reset: registers and core copy at reset values, next maps planned
  task automatic maps_after_apb_reset(input int generation);
    for (int m = 0; m < MAPS; m++) begin
      board.register_desc[m] = '0;
      board.core_desc[m]     = '0;
      board.alt_desc[m]      = standard_descriptor(m, generation, 0);
    end
  endtask

  // Bench view after an APB reset alone: every field at its reset value but the region size, which the core
  // keeps until the map is copied by a MAP_CTRL write (specification, section 6.3)
  task automatic maps_keep_region();
    descriptor_t kept;
    for (int m = 0; m < MAPS; m++) begin
      kept                   = '0;
      kept.region_log2       = board.core_desc[m].region_log2;
      board.register_desc[m] = '0;
      board.core_desc[m]     = kept;
      board.alt_desc[m]      = '0;
    end
  endtask

  // Lines cached until now may reach the L2 under the maps written here
  task automatic reprogram_after_apb_reset(input int first_map, input int last_map);
    for (int m = first_map; m <= last_map; m++) begin
      program_map(m, board.alt_desc[m]);
    end
    for (int m = 0; m < MAPS; m++) begin
      board.alt_desc[m] = '0;
    end
    board.accept_must = 1'b1;
  endtask

  // Lines cached before the reset must never reach the new maps; the probe map stays disabled
  task automatic apb_reset_round(input string label, input int generation, input bit also_core,
                                 input int sweep_step, input int first_map, input int last_map);
    descriptor_t probe;
    board.accept_must = 1'b0;
    if (sweep_step >= 0) begin
      probe = standard_descriptor(7, 7, 0);
      disable_map(7);
      apb_write(map_register(7, 0), probe.base[31:0], 1'b0, 1'b1);
      reset_during_write(map_register(7, 12), ctrl_word(probe), sweep_step, also_core, 1'b1);
    end else begin
      reset_jitter();
      pulse_resets(also_core, 1'b1, RESET_MIN_NS);
    end
    maps_after_apb_reset(generation);

    // Alternately a write set up while the APB logic is still in reset, which must land, and a read in the
    // first cycle after it
    apb_reset_rounds++;
    if (apb_reset_rounds % 2 == 0) begin
      first_read_after_reset(label);
    end
    apb_transfer(1'b1, map_register(0, 0), board.alt_desc[0].base[31:0]);
    apb_judge("first write after reset", map_register(0, 0), 1'b0, 1'b0);
    board.register_desc[0].base[31:0] = board.alt_desc[0].base[31:0];
    expect_map_registers(0, board.register_desc[0], {label, ": first write"});
    expect_map_registers(7, '0, {label, ": probe map"});
    wait_status(STATUS_READY, 1'b1, label);
    wait_status(STATUS_BUSY, 1'b0, label);

    board.quad_list[7].push_back(board.line_quad(7, 7, 3, 3));
    board.traffic[7] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_partition_idle(7, {label, ": probe"});
    board.traffic[7].kind = TRAFFIC_OFF;
    flush({label, ": flush with every map disabled"});
    reprogram_after_apb_reset(first_map, last_map);
  endtask

  // A flush runs on through a long reset, so that most of its lines reach the L2 stage under the reset
  // values of the descriptors. Only a line already offered when the reset arrives may still be written.
  task automatic long_apb_reset(input string label, input bit also_core);
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = random_traffic(p, p, 8 * p, 60, 12, 500);
    end
    core_cycles(120);
    board.stop_traffic();
    wait_idle({label, ": long reset traffic"});
    board.accept_must = 1'b0;
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    core_cycles(FLUSH_RUNNING);
    reset_jitter();
    pulse_resets_long(also_core);
    maps_after_apb_reset(3);
    wait_status(STATUS_READY, 1'b1, {label, ": long reset"});
    wait_status(STATUS_BUSY, 1'b0, {label, ": long reset"});
    reprogram_after_apb_reset(0, MAPS - 1);
  endtask

  task automatic pulse_resets_long(input bit also_core);
    longint writes_before;
    reset_edge_clear(also_core, 1'b1);
    if (also_core) begin
      core_rst_n = 1'b0;
    end
    apb_rst_n = 1'b0;
    core_cycles(OFFER_SETTLE);
    writes_before = board.l2_writes;
    #(LONG_APB_RESET_NS);
    if (board.l2_writes != writes_before) begin
      fail($sformatf("long APB reset: %0d lines written to the L2 after every map was reset",
                     board.l2_writes - writes_before));
    end else begin
      note($sformatf("long APB reset: %0d L2 writes before it, none in it", writes_before));
    end
    reset_edge_clear(also_core, 1'b1);
    if (also_core) begin
      core_rst_n = 1'b1;
    end
    apb_rst_n = 1'b1;
  endtask

  // A quad of map 1 holds Line split of partition 0 for thousands of cycles while five quads of map 0 wait in
  // the stages before it. The APB reset arrives meanwhile. Each of the five keeps the region size of 4096
  // texels under which it was accepted (specification, section 6.3), so each takes one line and completes
  // right behind the quad ahead, and the reset's flush then takes its usual time. Every line of the six
  // quads leaves once, written before the reset or dropped after it. A quad that misses its bound ends the
  // run, since one expanded with a region size of 0 takes about 100,000 cycles.
  task automatic region_hold(input string label);
    descriptor_t small_map;
    descriptor_t large_map;
    descriptor_t kept;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      writes_before;
    longint      start;
    longint      written;
    longint      bound;
    int          first;
    int          id;
    int          lines;
    bit          line_seen [logic [24:0]];

    small_map = make_descriptor(37'h100, MAP_LINES, MAP_LINES, MAP_LINES, 12, 1'b1);
    large_map = make_descriptor(37'h0080_0100, MAP_LINES, MAP_LINES, MAP_LINES, 8, 1'b1);
    program_map(0, small_map);
    program_map(1, large_map);
    flush({label, ": before"});
    apb_read(DROP_COUNT_ADDRESS, drops_before, 1'b0);
    writes_before = board.l2_writes;

    // Level 15 at 500 regions: 65 by 65 lines. Level 9 at 1000.5 regions: one line.
    first = board.record_quad.size();
    board.quad_list[0].push_back(board.with_lane(board.empty_quad(0, 1), 0, 128000, 128000, 8'hF0, 0, 0, 0));
    for (int i = 0; i < 5; i++) begin
      board.quad_list[0].push_back(board.with_lane(board.empty_quad(0, 0), 0, 256128, 256128, 8'h90, 0, 0, 0));
    end
    board.traffic[0] = simple_traffic(TRAFFIC_LIST, 1000);
    start = cycle;
    while (board.record_quad.size() < first + 6 && cycle - start < HOLD_ACCEPT_LIMIT) begin
      @(posedge core_clk);
    end
    board.traffic[0].kind = TRAFFIC_OFF;
    if (board.record_quad.size() < first + 6) begin
      fail($sformatf("%s: %0d of six quads accepted in %0d cycles", label, board.record_quad.size() - first,
                     HOLD_ACCEPT_LIMIT));
      finish_bench();
      return;
    end
    for (int i = 1; i < 6; i++) begin
      board.record_chained[first + i] = 1'b1;
    end
    note($sformatf("%s: six quads accepted at cycles %0d to %0d, the first of %0d lines", label,
                   board.record_accept[first], board.record_accept[first + 5], board.record_count[first]));

    while (cycle < board.record_accept[first] + HOLD_RESET_DELAY) begin
      @(posedge core_clk);
    end
    reset_jitter();
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    maps_keep_region();

    while (board.record_done[first] < 0 && cycle - board.record_accept[first] < HOLD_LARGE_LIMIT) begin
      @(posedge core_clk);
    end
    if (board.record_done[first] < 0) begin
      fail($sformatf("%s: the quad of %0d lines not complete %0d cycles after acceptance", label,
                     board.record_count[first], HOLD_LARGE_LIMIT));
      finish_bench();
      return;
    end
    // The five complete behind it, while a MAP_CTRL write of map 0, set up as the large quad completes,
    // waits for the reset's flush
    kept        = small_map;
    kept.base   = '0;
    kept.width  = '0;
    kept.height = '0;
    fork
      begin
        for (int i = 1; i < 6; i++) begin
          id    = first + i;
          bound = board.chain_bound(id, board.record_done[id - 1]);
          while (board.record_done[id] < 0 && cycle - 1 <= bound) begin
            @(posedge core_clk);
          end
          if (board.record_done[id] < 0) begin
            fail($sformatf("%s: quad tag %h accepted at cycle %0d not complete %0d edges after the quad ahead, at most %0d",
                           label, board.record_quad[id].tag, board.record_accept[id],
                           cycle - 1 - board.record_done[id - 1], bound - board.record_done[id - 1]));
            finish_bench();
            break;
          end
        end
      end
      begin
        start = cycle;
        apb_write(map_register(0, 12), ctrl_word(kept), 1'b0, 1'b0);
        written = cycle;
      end
    join
    board.register_desc[0] = kept;
    board.core_desc[0]     = kept;
    note($sformatf("%s: the quad of %0d lines completed after %0d cycles, the five after it at cycles %0d to %0d",
                   label, board.record_count[first], board.record_done[first] - board.record_accept[first],
                   board.record_done[first + 1], board.record_done[first + 5]));
    note($sformatf("%s: MAP_CTRL write of map 0 set up at cycle %0d, done %0d cycles later", label, start,
                   written - start));
    if (written - start > HOLD_FLUSH_LIMIT) begin
      fail($sformatf("%s: MAP_CTRL write of map 0 waited %0d cycles for the reset's flush, at most %0d", label,
                     written - start, HOLD_FLUSH_LIMIT));
    end

    flush({label, ": after"});
    apb_read(DROP_COUNT_ADDRESS, drops_after, 1'b0);
    for (int i = 0; i < 6; i++) begin
      for (int u = 0; u < board.record_count[first + i]; u++) begin
        line_seen[board.update_store[board.record_first[first + i] + u].line] = 1'b1;
      end
    end
    lines = line_seen.size();
    note($sformatf("%s: %0d lines written and %0d dropped of the %0d that the six quads take", label,
                   board.l2_writes - writes_before, drops_after - drops_before, lines));
    if (board.l2_writes - writes_before + longint'(drops_after - drops_before) != longint'(lines)) begin
      fail($sformatf("%s: %0d lines written and %0d dropped, the six quads take %0d", label,
                     board.l2_writes - writes_before, drops_after - drops_before, lines));
    end
  endtask

  task automatic test_region_hold();
    region_hold("region hold");
    program_all(1, 0);
    reset_traffic(800, 100);
    core_cycles(300);
    board.stop_traffic();
    wait_idle("region hold traffic");
    flush("region hold final flush");
    void'(board.check_image("region hold final", 1'b1));
  endtask

  // A user flush waits on a line that l2_ready holds at the port while an APB reset arrives. CONTROL.flush
  // and then map 2 are written before that line is taken, so the flush that the core owes the reset serves
  // the second request too (specification, section 6.3). The MAP_CTRL write must wait until that flush is
  // over, and the quads of map 2 taken just before it must never be written in the new window.
  task automatic combined_flush(input string label);
    descriptor_t fresh;
    quad_t       quad;
    logic [31:0] status;
    longint      start;
    longint      setup;
    longint      released;
    longint      written;
    longint      writes_before;
    longint      accepted_at [PARTITIONS];
    int          low_edges   [PARTITIONS];
    bit          held;
    bit          followed;

    program_all(5, 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = random_traffic(p, p, 8 * p, 20, 12, 500);
    end
    core_cycles(60);
    board.stop_traffic();
    wait_idle({label, ": traffic"});

    // User flush held at the L2 port
    board.accept_must = 1'b0;
    l2_mode           = L2_HOLD_LOW;
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    start = cycle;
    while (!l2_valid_seen && cycle - start < HOLD_FLUSH_LIMIT) begin
      @(posedge core_clk);
    end
    if (!l2_valid_seen) begin
      fail($sformatf("%s: no line offered to the L2 in %0d cycles of the flush", label, HOLD_FLUSH_LIMIT));
      l2_mode = L2_ALWAYS;
      return;
    end
    writes_before = board.l2_writes;

    reset_jitter();
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    maps_keep_region();

    // Second request and the new map while the line is still held
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    fresh        = standard_descriptor(COMBINED_MAP, 6, 0);
    fresh_desc   = fresh;
    fresh_writes = 0;
    fresh_watch  = 1'b1;
    held         = 1'b0;
    followed     = 1'b0;
    fork
      begin
        program_map(COMBINED_MAP, fresh);
        written = cycle;
        read_status(status);
      end
      begin
        wait (apb_psel && apb_paddr == map_register(COMBINED_MAP, 12));
        setup = cycle;
        core_cycles(COMBINED_RELEASE);
        held = l2_valid_seen && board.l2_writes == writes_before;

        // A quad of four lines on every partition, taken as the held flush ends
        for (int p = 0; p < PARTITIONS; p++) begin
          quad = board.empty_quad(p, COMBINED_MAP);
          for (int lane = 0; lane < 4; lane++) begin
            quad = board.with_line(quad, lane, 4 * p + lane, 8 * lane + p);
          end
          offer_quad[p]   = quad;
          offer_active[p] = 1'b1;
          accepted_at[p]  = -1;
          low_edges[p]    = 0;
        end
        l2_mode  = L2_ALWAYS;
        released = cycle;

        // Each quad is followed by req_ready low through a flush walk
        while (!followed && cycle - released < COMBINED_LIMIT) begin
          @(posedge core_clk);
          followed = 1'b1;
          for (int p = 0; p < PARTITIONS; p++) begin
            if (accepted_at[p] < 0 && !offer_active[p]) begin
              accepted_at[p] = cycle;
            end else if (accepted_at[p] >= 0 && low_edges[p] < FLUSH_WALK) begin
              low_edges[p] = req_ready_seen[p] ? 0 : low_edges[p] + 1;
            end
            followed = followed && low_edges[p] >= FLUSH_WALK;
          end
        end
      end
    join
    note($sformatf("%s: MAP_CTRL write of map %0d set up at cycle %0d, l2_ready released at %0d, write done at %0d, then STATUS %h",
                   label, COMBINED_MAP, setup, released, written, status));

    if (!held) begin
      fail($sformatf("%s: the user flush was not held at the L2 port until the second request had been written",
                     label));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (accepted_at[p] < 0) begin
        fail($sformatf("%s: partition %0d did not take its quad of map %0d", label, p, COMBINED_MAP));
      end else if (low_edges[p] < FLUSH_WALK) begin
        fail($sformatf("%s: partition %0d took its quad of map %0d at cycle %0d, and no flush walk followed", label,
                       p, COMBINED_MAP, accepted_at[p]));
      end
    end
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || status[STATUS_ABORTED]) begin
      fail($sformatf("%s: MAP_CTRL write of map %0d done before the flush that serves the APB reset and CONTROL.flush was over (STATUS %h)",
                     label, COMBINED_MAP, status));
    end
    wait_status(STATUS_BUSY, 1'b0, label);
    fresh_watch = 1'b0;
    if (fresh_writes != 0) begin
      fail($sformatf("%s: %0d L2 writes in the new window of map %0d from quads taken before the flush", label,
                     fresh_writes, COMBINED_MAP));
    end
    flush({label, ": after"});
  endtask

  task automatic test_combined_flush();
    combined_flush("combined flush");
    program_all(1, 0);
    reset_traffic(800, 100);
    core_cycles(300);
    board.stop_traffic();
    wait_idle("combined flush traffic");
    flush("combined flush final flush");
    void'(board.check_image("combined flush final", 1'b1));
  endtask

  // APB reset alone with no line and no quad in the core, after a flush. The core then flushes with nothing
  // to drop, so the epoch that the last flush closed is still judged exactly. Returns at the first edge at
  // which partition 0's req_ready is seen high again after the reset's flush, with the edges it was low.
  task automatic quiet_apb_reset(input string label, output int low_edges, output bit ended);
    bit     epoch_exact;
    bit     baseline_valid;
    bit     lines_exact;
    longint start;

    epoch_exact    = board.epoch_exact;
    baseline_valid = board.baseline_valid;
    lines_exact    = board.lines_exact;
    reset_jitter();
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    maps_keep_region();
    board.epoch_exact    = epoch_exact;
    board.baseline_valid = baseline_valid;
    board.lines_exact    = lines_exact;

    start     = cycle;
    low_edges = 0;
    while (req_ready_seen[0] && cycle - start < COPY_READY_LIMIT) begin
      @(posedge core_clk);
    end
    while (!req_ready_seen[0] && cycle - start < COPY_READY_LIMIT) begin
      @(posedge core_clk);
      low_edges++;
    end
    ended = req_ready_seen[0] && low_edges > 0;
    if (!ended) begin
      fail($sformatf("%s: partition 0 showed no flush after the APB reset in %0d cycles", label,
                     COPY_READY_LIMIT));
    end
  endtask

  function automatic void case_verdict(input string label, input int errors_before, input string figures);
    if (board.errors == errors_before) begin
      note($sformatf("%s: PASS, %s", label, figures));
    end else begin
      note($sformatf("%s: FAIL, %0d errors, %s", label, board.errors - errors_before, figures));
    end
  endfunction

  // Every map has a region size of 256 texels when an APB reset finds the core empty. Ten quads of map 0,
  // which the reset disabled, are taken 500 cycles after the reset's flush, each at level 0 at
  // u = 256 R + 250 and v = 256 S + 250 with R and S odd. That is region R by S alone under a size of 256,
  // but two regions each way, in four lines, under a size of 0. R and S step by four from one quad to the
  // next, so no two quads share a line. The full copy that follows the reset keeps the size (specification,
  // section 6.3), so each quad takes one line, which the next flush drops, and DROP_COUNT rises by exactly
  // ten. Map 0 is then copied again with a region size of 0, which its next quad must take.
  task automatic drops_after_copy(input string label);
    quad_t       quad;
    logic [31:0] kept_vector;
    logic [31:0] cleared_vector;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int          errors_before;
    int          low_edges;
    int          first;
    int          lines;
    int          again;
    bit          ended;

    errors_before = board.errors;
    program_all(7, 8);
    flush({label, ": before"});
    apb_read(DROP_COUNT_ADDRESS, drops_before, 1'b0);
    quiet_apb_reset(label, low_edges, ended);
    core_cycles(COPY_DROP_DELAY);

    kept_vector          = board.region_vector();
    cleared_vector       = kept_vector;
    cleared_vector[3:0]  = 4'd0;
    first                = board.record_quad.size();
    for (int i = 0; i < COPY_DROP_QUADS; i++) begin
      quad = board.with_lane(board.empty_quad(0, 0), 0, 256 * (4 * i + 1) + 250, 256 * (4 * i + 3) + 250, 0, 0,
                             0, 0);
      if (quad_lane_lines(quad, kept_vector) != 1 || quad_lane_lines(quad, cleared_vector) != 4) begin
        fail($sformatf("bench: quad %0d takes %0d lines under region size %0d and %0d under 0, planned 1 and 4", i,
                       quad_lane_lines(quad, kept_vector), kept_vector[3:0], quad_lane_lines(quad, cleared_vector)));
      end
      board.quad_list[0].push_back(quad);
    end
    board.traffic[0] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_partition_idle(0, label);
    board.traffic[0].kind = TRAFFIC_OFF;
    lines = 0;
    for (int i = 0; i < COPY_DROP_QUADS; i++) begin
      lines += board.record_count[first + i];
    end

    flush({label, ": after"});
    if (!drops_judged) begin
      fail($sformatf("%s: DROP_COUNT after the quads of the disabled map was not judged", label));
    end
    apb_read(DROP_COUNT_ADDRESS, drops_after, 1'b0);

    // Copied again, map 0 takes the region size of its MAP_CTRL write
    board.alt_desc[0] = standard_descriptor(0, 7, 0);
    reprogram_after_apb_reset(0, 0);
    again = board.record_quad.size();
    board.quad_list[0].push_back(board.with_lane(board.empty_quad(0, 0), 0, 256 * 41 + 250, 256 * 43 + 250, 0, 0,
                                                 0, 0));
    board.traffic[0] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_partition_idle(0, label);
    board.traffic[0].kind = TRAFFIC_OFF;
    if (board.record_count[again] != 4) begin
      fail($sformatf("bench: the quad after map 0 was copied again takes %0d lines, planned 4",
                     board.record_count[again]));
    end
    flush({label, ": map 0 copied again"});
    case_verdict(label, errors_before,
                 $sformatf("req_ready low %0d edges for the reset's flush, %0d quads of the disabled map 0 for %0d lines, DROP_COUNT %0d before the reset and %0d after the next flush (rise %0d, expected %0d)",
                           low_edges, COPY_DROP_QUADS, lines, drops_before, drops_after, drops_after - drops_before,
                           lines));
  endtask

  // Map 0 has a region size of 4096 texels and every other map 256 when an APB reset finds the core empty.
  // As soon as the reset's flush lets it, partition 0 is offered a quad of map 1 of 65 by 65 lines and then
  // six quads of map 0 of one line each, back to back. The full copy that follows the reset lands while
  // most of the six still wait ahead of Footprint A. It keeps every map's region size (specification, section 6.3),
  // so the six complete right behind the large quad. Under a region size of 0 each of them would take
  // 257 by 257 lines and about 80,000 cycles, so the case ends the run when one is still open
  // COPY_SMALL_LIMIT edges after the large quad. Every line is dropped, since the reset disabled every map.
  task automatic region_after_copy(input string label);
    descriptor_t descriptor;
    quad_t       quad;
    string       finished;
    longint      reset_cycle;
    longint      ready_cycle;
    longint      large_done;
    int          errors_before;
    int          low_edges;
    int          first;
    int          id;
    int          waiting;
    bit          ended;

    errors_before = board.errors;
    for (int m = 0; m < MAPS; m++) begin
      descriptor = make_descriptor(37'(m) * 37'h0080_0000 + 37'h100, MAP_LINES, MAP_LINES, MAP_LINES,
                                   (m == 0) ? 12 : 8, 1'b1);
      program_map(m, descriptor);
    end
    flush({label, ": before"});
    reset_cycle = cycle;
    quiet_apb_reset(label, low_edges, ended);
    if (!ended) begin
      case_verdict(label, errors_before, "no flush after the reset");
      finish_bench();
      return;
    end

    // Level 15 at 1000.5 regions: 65 by 65 lines. Level 9 at 2000.5 regions: one line. Line split holds the
    // large quad while the three Footprint stages and both skid buffer entries fill, so the first five
    // small quads are taken at once and the sixth as the large quad leaves Line split.
    first = board.record_quad.size();
    quad  = board.with_lane(board.empty_quad(0, 1), 0, 256128, 256128, 8'hF0, 0, 0, 0);
    for (int i = 0; i < COPY_SMALL_QUADS; i++) begin
      board.quad_list[0].push_back(board.with_lane(board.empty_quad(0, 0), 0, 512128, 512128, 8'h90, 0, 0, 0));
    end
    offer_quad[0]    = quad;
    offer_active[0]  = 1'b1;
    board.traffic[0] = simple_traffic(TRAFFIC_LIST, 1000);
    ready_cycle      = cycle;
    while (board.record_quad.size() < first + COPY_SMALL_QUADS && cycle - ready_cycle < HOLD_ACCEPT_LIMIT) begin
      @(posedge core_clk);
    end
    finished = "";
    for (int i = first; i < board.record_quad.size(); i++) begin
      finished = {finished, $sformatf(" %0d", board.record_accept[i] - ready_cycle)};
    end
    if (board.record_quad.size() < first + COPY_SMALL_QUADS) begin
      fail($sformatf("%s: %0d of the first six quads accepted in %0d cycles, at edges%s after the offer", label,
                     board.record_quad.size() - first, HOLD_ACCEPT_LIMIT, finished));
      case_verdict(label, errors_before, "quads not accepted");
      finish_bench();
      return;
    end
    for (int i = 1; i < COPY_SMALL_QUADS; i++) begin
      if (board.record_accept[first + i] != board.record_accept[first] + i) begin
        fail($sformatf("%s: quad %0d accepted at cycle %0d, %0d cycles after the first", label, i,
                       board.record_accept[first + i], board.record_accept[first + i] - board.record_accept[first]));
      end
      board.record_chained[first + i] = 1'b1;
    end
    note($sformatf("%s: req_ready low %0d edges for the reset's flush, six quads accepted at edges%s after the offer, the first of %0d lines",
                   label, low_edges, finished, board.record_count[first]));

    // Each small quad is chained as it is taken, well before it can complete
    while ((board.record_quad.size() <= first + COPY_SMALL_QUADS || board.record_done[first] < 0) &&
           cycle - board.record_accept[first] < HOLD_LARGE_LIMIT) begin
      @(posedge core_clk);
      if (board.record_quad.size() > first + COPY_SMALL_QUADS) begin
        board.record_chained[first + COPY_SMALL_QUADS] = 1'b1;
      end
    end
    board.traffic[0].kind = TRAFFIC_OFF;
    if (board.record_done[first] < 0) begin
      fail($sformatf("%s: the quad of %0d lines not complete %0d cycles after acceptance", label,
                     board.record_count[first], HOLD_LARGE_LIMIT));
    end
    if (board.record_quad.size() <= first + COPY_SMALL_QUADS) begin
      fail($sformatf("%s: the last small quad not accepted %0d cycles after the large quad", label,
                     HOLD_LARGE_LIMIT));
    end
    if (board.record_done[first] < 0 || board.record_quad.size() <= first + COPY_SMALL_QUADS) begin
      case_verdict(label, errors_before, "the large quad or the last small quad stuck");
      finish_bench();
      return;
    end
    large_done = board.record_done[first];

    // The chain judge times each of the six against the quad ahead as it completes
    waiting = COPY_SMALL_QUADS;
    while (waiting > 0 && cycle - 1 <= large_done + COPY_SMALL_LIMIT) begin
      @(posedge core_clk);
      waiting = 0;
      for (int i = 1; i <= COPY_SMALL_QUADS; i++) begin
        if (board.record_done[first + i] < 0) begin
          waiting++;
        end
      end
    end
    finished = "";
    for (int i = 1; i <= COPY_SMALL_QUADS; i++) begin
      id = first + i;
      if (board.record_done[id] < 0) begin
        finished = {finished, " open"};
        fail($sformatf("%s: quad tag %h accepted at cycle %0d not complete %0d edges after the quad of %0d lines",
                       label, board.record_quad[id].tag, board.record_accept[id], cycle - 1 - large_done,
                       board.record_count[first]));
      end else begin
        finished = {finished, $sformatf(" %0d", board.record_done[id] - large_done)};
      end
    end
    note($sformatf("%s: the quad of %0d lines completed %0d edges after acceptance and %0d after the last small quad was accepted, the six small quads at edges%s behind it",
                   label, board.record_count[first], large_done - board.record_accept[first],
                   large_done - board.record_accept[first + COPY_SMALL_QUADS], finished));
    if (copy_probe && copy_ack_cycle > reset_cycle) begin
      note($sformatf("%s: the full copy after the reset was acknowledged at cycle %0d, %0d edges after the first quad was accepted",
                     label, copy_ack_cycle, copy_ack_cycle - board.record_accept[first]));
    end
    if (waiting > 0) begin
      case_verdict(label, errors_before, $sformatf("%0d of the six small quads still open", waiting));
      finish_bench();
      return;
    end

    flush({label, ": after"});
    if (!drops_judged) begin
      fail($sformatf("%s: DROP_COUNT after the quads of the disabled maps was not judged", label));
    end
    case_verdict(label, errors_before,
                 $sformatf("req_ready low %0d edges for the reset's flush, the six small quads completed at edges%s behind the large quad",
                           low_edges, finished));
  endtask

  task automatic test_drops_after_copy();
    drops_after_copy("drops after copy");
    program_all(1, 0);
    reset_traffic(800, 100);
    core_cycles(300);
    board.stop_traffic();
    wait_idle("drops after copy traffic");
    flush("drops after copy final flush");
    void'(board.check_image("drops after copy final", 1'b1));
  endtask

  task automatic test_region_after_copy();
    region_after_copy("region after copy");
    program_all(1, 0);
    reset_traffic(800, 100);
    core_cycles(300);
    board.stop_traffic();
    wait_idle("region after copy traffic");
    flush("region after copy final flush");
    void'(board.check_image("region after copy final", 1'b1));
  endtask

  task automatic test_apb_reset(input bit also_core);
    string label;
    label = also_core ? "both resets" : "APB reset";
    if (!also_core) begin
      region_hold("region hold");
      combined_flush("combined flush");
      drops_after_copy("drops after copy");
      region_after_copy("region after copy");
    end
    program_all(0, 0);
    l2_mode          = L2_ALWAYS;
    long_apb_reset(label, also_core);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 85;

    // In traffic; each phase draws its lines from its own rows
    for (int round = 0; round < 2; round++) begin
      reset_traffic(700, 4 + 10 * round);
      core_cycles(board.random_range(150, 500));
      note($sformatf("%s %0d in traffic", label, round));
      reset_traffic(700, 40 + 10 * round);
      apb_reset_round(label, 1 + round, also_core, -1, 0, MAPS - 1);
      reset_traffic(700, 80 + 10 * round);
      core_cycles(200);
    end
    board.stop_traffic();
    wait_idle(label);
    flush({label, " flush"});

    // Core released first: no quad before the APB side has copied the maps
    if (also_core) begin
      reset_edge_clear(1'b1, 1'b1);
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
      #(RESET_MIN_NS);
      reset_edge_clear(1'b1, 1'b0);
      core_rst_n       = 1'b1;
      expect_not_ready = 1'b1;
      #(300.0);
      expect_not_ready = 1'b0;
      reset_edge_clear(1'b0, 1'b1);
      apb_rst_n        = 1'b1;
      maps_after_apb_reset(9);
      wait_status(STATUS_READY, 1'b1, "core released first");
      reprogram_after_apb_reset(5, 7);
    end

    // Reset in each core cycle of a descriptor copy
    for (int step = 0; step < 40; step++) begin
      board.traffic[6] = random_traffic(6, 6, 0, 0, 4, 300);
      core_cycles(30);
      board.traffic[6].kind = TRAFFIC_OFF;
      apb_reset_round({label, " in descriptor copy"}, 4 + step % 3, also_core, step, 5, 7);
    end

    // Reset in each core cycle of a flush request
    for (int step = 0; step < 20; step++) begin
      board.traffic[5] = random_traffic(5, 5, 0, 0, 4, 300);
      core_cycles(30);
      board.traffic[5].kind = TRAFFIC_OFF;
      wait_idle("flush sweep quads");
      board.accept_must = 1'b0;
      reset_during_write(CONTROL_ADDRESS, 32'd1, step, also_core, 1'b1);
      maps_after_apb_reset(1 + step % 3);
      expect_map_registers(5, '0, "map 5 after reset in flush");
      wait_status(STATUS_READY, 1'b1, "reset in flush");
      wait_status(STATUS_BUSY, 1'b0, "reset in flush");
      reprogram_after_apb_reset(5, 7);
      flush("flush after reset in flush");
    end

    program_all(8, 0);
    reset_traffic(800, 100);
    core_cycles(300);
    board.stop_traffic();
    wait_idle({label, " final traffic"});
    flush({label, " final flush"});
    void'(board.check_image({label, " final"}, 1'b1));
  endtask


  // --------------------------------------------------------------------------
  // Column cases: helpers
  // --------------------------------------------------------------------------

  // Workload quads from the current point of the partition's sequence
  task automatic workload_quads(input int p, input int quads);
    traffic_t t;
    t                = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    t.limit          = board.generated[p] + quads;
    board.traffic[p] = t;
  endtask

  // Until every partition has offered its last counted quad and all are complete
  task automatic wait_counted(input string label);
    int waited;
    bit left;
    waited = 0;
    do begin
      left = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (board.traffic[p].kind != TRAFFIC_OFF && board.generated[p] < board.traffic[p].limit) begin
          left = 1'b1;
        end
      end
      if (left) begin
        @(posedge core_clk);
        waited++;
      end
    end while (left && waited < DRAIN_TIMEOUT);
    if (left) begin
      fail($sformatf("%s: counted quads not offered within %0d cycles", label, waited));
    end
    wait_idle(label);
    board.stop_traffic();
  endtask

  // Restarts the sequence, whose first 128 quads fill every set of the four banks without an eviction
  task automatic fill_partitions(input logic [PARTITIONS-1:0] which, input string label);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (which[p]) begin
        board.generated[p] = 0;
        workload_quads(p, FILL_QUADS);
      end
    end
    wait_counted(label);
  endtask

  // Until every relay is at 0 credits with its receive buffer full, in one cycle
  task automatic wait_column_full(input string label);
    int waited;
    waited = 0;
    while (column_probes && all_full_cycle < 0 && waited < FULL_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (column_probes && all_full_cycle < 0) begin
      fail($sformatf("%s: the column never had every relay at 0 credits and every receive buffer full", label));
    end
  endtask

  // With l2_ready low the column fills until every relay is at 0 credits and every receive buffer full
  task automatic fill_column(input string label);
    l2_mode = L2_HOLD_LOW;
    column_mark();
    for (int p = 0; p < PARTITIONS; p++) begin
      workload_quads(p, EVICT_QUADS);
    end
    wait_counted(label);
    wait_column_full(label);
    core_cycles(8);
    if (column_probes) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (credits_seen[k] != 0 || count_seen[k] != COLUMN_DEPTH) begin
          fail($sformatf("%s: bus %0d left the full state with l2_ready low (%0d credits, %0d buffered)", label,
                         k, credits_seen[k], count_seen[k]));
        end
        if (hop_at_zero[k] == 0) begin
          fail($sformatf("%s: relay %0d never had a line on the long hop at 0 credits", label, k));
        end
      end
      note($sformatf("%s: every relay at 0 credits and every receive buffer full %0d cycles after l2_ready fell",
                     label, all_full_cycle - mark_cycle));
    end
  endtask

  function automatic int total_sent_since_mark();
    int total;
    total = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      total += int'(mark_sent[k]);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Test: credit return racing a new line
  // --------------------------------------------------------------------------

  task automatic test_credit_race();
    real    rate;
    real    lowest_rate;
    int     shortest_run;
    int     least_race;
    program_all(0, 5);
    l2_mode = L2_ALWAYS;

    // One bus alone, taken by the arbiter at once, sends a line on every credit in each round trip
    lowest_rate  = 1.0e9;
    shortest_run = 1000000;
    for (int k = 0; k < PARTITIONS; k++) begin
      fill_partitions(PARTITIONS'(1) << k, "single bus fill");
      column_mark();
      flush($sformatf("bus %0d alone", k));
      if (!column_probes) begin
        continue;
      end
      for (int other = 0; other < PARTITIONS; other++) begin
        if (other != k && mark_sent[other] != 0) begin
          fail($sformatf("bus %0d alone: bus %0d carried %0d lines", k, other, mark_sent[other]));
        end
      end
      if (mark_sent[k] == 0) begin
        fail($sformatf("bus %0d alone: no line sent", k));
        continue;
      end
      rate = real'(mark_sent[k]) / real'(last_sent[k] - first_sent[k] + 1);
      note($sformatf("bus %0d alone: %0d lines in %0d cycles, %0d cycles at %0d per round trip sent and %0d taken, %0d takes at the edge of a return",
                     k, mark_sent[k], last_sent[k] - first_sent[k] + 1, sent_run_max[k], COLUMN_DEPTH,
                     taken_run_max[k], same_edge[k]));
      if (sent_run_max[k] < STREAM_RUN_MIN || taken_run_max[k] < STREAM_RUN_MIN) begin
        fail($sformatf("bus %0d alone: %0d lines per round trip sent for at most %0d cycles and taken for %0d, expected %0d",
                       k, COLUMN_DEPTH, sent_run_max[k], taken_run_max[k], STREAM_RUN_MIN));
      end
      if (same_edge[k] == 0) begin
        fail($sformatf("bus %0d alone: no line taken at the edge where a credit returned", k));
      end
      if (rate < lowest_rate) begin
        lowest_rate = rate;
      end
      if (sent_run_max[k] < shortest_run) begin
        shortest_run = sent_run_max[k];
      end
    end
    if (column_probes) begin
      $display("FIGURE single_bus_lines_per_cycle %0.4f", lowest_rate);
      note($sformatf("credit race: every bus alone sent %0d lines per round trip for at least %0d cycles", COLUMN_DEPTH, shortest_run));
    end

    // Eight buses share the arbiter, so every relay runs out and takes a line on each returned credit.
    // Every receive buffer then holds a line at each turn, and the L2 writes follow the partitions in
    // rotation, each partition writing its own map.
    fill_partitions('1, "all buses fill");
    column_mark();
    order_map.delete();
    order_watch = 1'b1;
    flush("all buses");
    order_watch = 1'b0;
    check_rotation("all buses");
    if (column_probes) begin
      least_race = 1000000;
      for (int k = 0; k < PARTITIONS; k++) begin
        if (zero_race[k] == 0) begin
          fail($sformatf("all buses: relay %0d never took a line in the first cycle of a credit returned at 0", k));
        end
        if (first_zero[k] < 0) begin
          fail($sformatf("all buses: relay %0d never ran out of credits", k));
        end
        if (zero_race[k] < least_race) begin
          least_race = zero_race[k];
        end
      end
      rate = real'(arbiter_takes) / real'(arbiter_last - arbiter_first + 1);
      note($sformatf("all buses: %0d lines, arbiter %0.4f lines per cycle, %0d cycles in a row with a take, at least %0d takes on a credit just returned at 0 per relay",
                     arbiter_takes, rate, arbiter_run_max, least_race));
      $display("FIGURE arbiter_lines_per_cycle %0.4f", rate);
      if (arbiter_run_max < STREAM_RUN_MIN) begin
        fail($sformatf("all buses: the arbiter took a line in at most %0d consecutive cycles", arbiter_run_max));
      end
    end
    void'(board.check_image("credit race final", 1'b1));
  endtask

  // Only where a bus starts or runs dry may a write leave the rotation
  task automatic check_rotation(input string label);
    int breaks;
    breaks = 0;
    for (int i = 1; i < order_map.size(); i++) begin
      if (order_map[i] != (order_map[i - 1] + 1) % PARTITIONS) begin
        breaks++;
      end
    end
    note($sformatf("%s: %0d L2 writes, %0d out of rotation", label, order_map.size(), breaks));
    if (order_map.size() < FILL_QUADS * 4 * PARTITIONS || breaks > 2 * PARTITIONS) begin
      fail($sformatf("%s: %0d L2 writes with %0d out of rotation, at most %0d allowed", label, order_map.size(),
                     breaks, 2 * PARTITIONS));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: flush and core reset with the column full
  // --------------------------------------------------------------------------

  // Flush requested with l2_ready low and the column full, then l2_ready held low a while longer
  task automatic flush_full_column();
    logic [31:0] status;
    bit          seen_done;
    longint      release_cycle;
    int          buffered;
    fill_partitions('1, "full flush fill");
    fill_column("full flush");
    buffered = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      buffered += int'(count_seen[k]);
    end

    arm_flush_watch();
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    core_cycles(HOLD_AFTER_REQUEST);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("full flush: STATUS %h with l2_ready low since before the request", status));
    end
    column_mark();
    release_cycle    = cycle;
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 30;
    wait_flush_end("full flush", status, seen_done);
    if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
      fail($sformatf("full flush: ended with STATUS %h", status));
    end else begin
      column_expect_idle("full flush done");
      complete_flush("full flush");
    end
    note($sformatf("full flush: %0d lines buffered at the request, %0d lines sent after l2_ready rose, done read %0d cycles later",
                   buffered, total_sent_since_mark(), cycle - release_cycle));
  endtask

  // Core reset with the column full. Its lines are lost, and each relay starts again with all its credits.
  task automatic reset_full_column();
    fill_partitions('1, "full reset fill");
    fill_column("full reset");
    for (int m = 0; m < MAPS; m++) begin
      stale_desc[m] = board.core_desc[m];
    end

    // l2_ready rises, so the arbiter takes a line in every cycle while the partitions' queues still hold
    // lines, and each returned credit sends one onto its hop. The registers reset at the third edge after
    // the pin falls, and an L2 write up to that edge still counts.
    l2_mode = L2_ALWAYS;
    core_cycles(12);
    reset_lost_hop      = 0;
    reset_lost_landing  = 0;
    reset_lost_buffered = 0;
    fork
      begin
        reset_jitter();
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      end
      begin
        wait (!core_rst_n);
        core_cycles(3);
        @(negedge core_clk);
        stale_watch = 1'b1;
      end
    join
    note($sformatf("full reset: core reset took effect with %0d lines on the hops, %0d landing and %0d in receive buffers",
                   reset_lost_hop, reset_lost_landing, reset_lost_buffered));
    if (column_probes && (reset_lost_hop + reset_lost_landing == 0 || reset_lost_buffered == 0)) begin
      fail("full reset: the core reset took effect with no line on a hop or in a receive buffer");
    end
    wait_status(STATUS_READY, 1'b1, "full reset");
    column_expect_idle("after core reset");

    // New windows, so that a line from before the reset shows wherever it lands
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 1, 5));
    end
    l2_mode = L2_ALWAYS;
    fill_partitions('1, "after reset fill");
    fill_column("after reset");
    if (column_probes) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (max_credits[k] != COLUMN_DEPTH || max_count[k] != COLUMN_DEPTH) begin
          fail($sformatf("after reset: relay %0d held at most %0d credits and its buffer %0d lines", k,
                         max_credits[k], max_count[k]));
        end
      end
    end
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 70;
    flush("after reset");
    stale_watch = 1'b0;
    note($sformatf("full reset: %0d L2 writes to lines lost in the reset", stale_writes));
  endtask

  task automatic test_full_column();
    program_all(0, 5);
    l2_mode = L2_ALWAYS;
    flush_full_column();
    l2_mode = L2_ALWAYS;
    reset_full_column();
    void'(board.check_image("full column final", 1'b1));
  endtask

  // --------------------------------------------------------------------------
  // Test: l2_ready low for longer than the round trip
  // --------------------------------------------------------------------------

  task automatic wait_ready_steady(input string label);
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    while (steady < READY_STEADY && waited < RECOVERY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
      steady = (req_ready_seen == '1) ? steady + 1 : 0;
    end
    if (steady < READY_STEADY) begin
      fail($sformatf("%s: req_ready did not return on every partition within %0d cycles", label, waited));
    end
  endtask

  task automatic hold_l2(input int length, input bit must_fall);
    string  label;
    longint all_low;
    int     fell;
    int     zero;
    label = $sformatf("l2_ready low %0d cycles", length);
    wait_ready_steady({label, ", before"});
    column_mark();
    l2_mode = L2_HOLD_LOW;
    core_cycles(length);
    l2_mode = L2_ALWAYS;
    core_cycles(1);
    fell = 0;
    zero = 0;
    all_low = -1;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (first_low[k] >= 0) begin
        fell++;
        if (first_low[k] > all_low) begin
          all_low = first_low[k];
        end
      end
      if (first_zero[k] >= 0) begin
        zero++;
      end
    end
    if (column_probes) begin
      if (early_falls > 0) begin
        fail($sformatf("%s: req_ready fell on %0d partitions whose relay still held credits", label, early_falls));
      end
      if (must_fall && (zero != PARTITIONS || all_full_cycle < 0)) begin
        fail($sformatf("%s: %0d relays ran out of credits, column full %0b", label, zero, all_full_cycle >= 0));
      end
      note($sformatf("%s: %0d relays ran out of credits, column full after %0d cycles", label, zero,
                     all_full_cycle >= 0 ? all_full_cycle - mark_cycle : -1));
    end
    note($sformatf("%s (%0d seen): req_ready fell on %0d partitions, on all after %0d cycles", label, l2_low_cycles,
                   fell, fell == PARTITIONS ? all_low - mark_cycle : -1));
    if (must_fall && fell != PARTITIONS) begin
      fail($sformatf("%s: req_ready fell on only %0d partitions", label, fell));
    end
    wait_ready_steady({label, ", after"});
  endtask

  task automatic test_l2_hold();
    program_all(0, 5);
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 950);
    end
    core_cycles(400);
    for (int i = 0; i < 12; i++) begin
      hold_l2(5, 1'b0);
      core_cycles(i);
    end
    for (int i = 0; i < 3; i++) begin
      hold_l2(40, 1'b0);
    end
    hold_l2(300, 1'b1);
    core_cycles(200);
    board.stop_traffic();
    wait_idle("l2 hold traffic");
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 60;
    flush("l2 hold flush");
    void'(board.check_image("l2 hold final", 1'b1));
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset with the partitions' and the strip's resets held back
  // --------------------------------------------------------------------------

  task automatic lag_round(input string name, input int round);
    string label;
    string lags;
    int    offered;
    int    backed_up;
    int    ahead_fall;
    int    ahead_rise;
    int    behind_fall;
    int    behind_rise;
    bit    flush_through;
    bit    seen_done;
    logic [31:0] status;
    label = $sformatf("%s %0d", name, round);

    // Evicting traffic, then the column and the eviction queues backed up behind l2_ready
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.generated[p] = 0;
      board.traffic[p]   = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(FILL_QUADS + board.random_range(40, 120));
    l2_mode = L2_HOLD_LOW;
    core_cycles(board.random_range(LAG_HOLD_MIN, LAG_HOLD_MAX));
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 50;
    core_cycles(board.random_range(0, 8));

    // The second round requests a flush first, so that the lagged reset arrives while the caches are
    // still being walked: the flush is then aborted, never done, whichever of strip and partitions
    // enters reset first.
    flush_through = (round == 1);
    if (flush_through) begin
      arm_flush_watch();
      apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
      core_cycles(board.random_range(2, 20));
    end

    // Reset with lags drawn for each edge
    lag_draw(1'b0);
    lag_draw(1'b1);
    if (strip_watch) begin
      strip_draw(round);
    end
    offered           = 0;
    backed_up         = 0;
    lags              = "";
    strip_mismatch    = 0;
    strip_behind_fall = 0;
    strip_behind_rise = 0;
    strip_top_moved   = 0;
    ahead_fall        = 0;
    ahead_rise        = 0;
    behind_fall       = 0;
    behind_rise       = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      lag_mismatch[p] = 0;
      lag_behind[p]   = 0;
      lag_accepted[p] = 0;
      offered        += int'(offer_active[p]);
      backed_up      += int'(!req_ready_seen[p]);
      lags            = {lags, $sformatf(" %0d/%0d", lag_fall[p], lag_rise[p])};
      ahead_fall     += int'(lag_fall[p] < strip_fall);
      ahead_rise     += int'(lag_rise[p] < strip_rise);
      behind_fall    += int'(lag_fall[p] > strip_fall);
      behind_rise    += int'(lag_rise[p] > strip_rise);
    end
    if (offered != PARTITIONS) begin
      fail($sformatf("%s: only %0d partitions offered a quad before the reset", label, offered));
    end
    for (int m = 0; m < MAPS; m++) begin
      stale_desc[m] = board.core_desc[m];
    end
    reset_lost_hop      = 0;
    reset_lost_landing  = 0;
    reset_lost_buffered = 0;
    fork
      begin
        reset_jitter();
        lagged_core_reset();
      end
      // The L2 path resets with the strip, which reset_lead holds behind the pin
      begin
        wait (!strip_rst_n);
        core_cycles(3);
        @(negedge core_clk);
        stale_watch = 1'b1;
      end
      // Offers are withdrawn once every partition is in reset, so that none is taken under the old windows
      begin
        wait (!core_rst_n);
        core_cycles(LAG_MAX + LAG_READY_FALL + 1);
        board.stop_traffic();
        for (int p = 0; p < PARTITIONS; p++) begin
          offer_active[p] = 1'b0;
        end
      end
    join
    lag_release(label);
    for (int p = 0; p < PARTITIONS; p++) begin
      lag_late_quads += lag_accepted[p];
    end
    note($sformatf("%s: lags on fall/rise%s, req_ready low on %0d partitions at the pin, quads taken after it %0d %0d %0d %0d %0d %0d %0d %0d",
                   label, lags, backed_up, lag_accepted[0], lag_accepted[1], lag_accepted[2], lag_accepted[3],
                   lag_accepted[4], lag_accepted[5], lag_accepted[6], lag_accepted[7]));
    if (strip_watch) begin
      note($sformatf("%s: strip lag %0d/%0d, partitions ahead of the strip %0d/%0d, behind it %0d/%0d", label,
                     strip_fall, strip_rise, ahead_fall, ahead_rise, behind_fall, behind_rise));
    end
    if (column_probes) begin
      note($sformatf("%s: core reset took effect with %0d lines on the hops, %0d landing and %0d in receive buffers",
                     label, reset_lost_hop, reset_lost_landing, reset_lost_buffered));
      if (reset_lost_hop + reset_lost_landing + reset_lost_buffered == 0) begin
        fail($sformatf("%s: the core reset took effect with the column empty", label));
      end
    end
    if (flush_through) begin
      wait_flush_end({label, ": flush through the reset"}, status, seen_done);
      if (seen_done || status[STATUS_DONE] || !status[STATUS_ABORTED]) begin
        fail($sformatf("%s: a flush requested before the reset ended with STATUS %h, done seen %0b", label,
                       status, seen_done));
      end else begin
        note($sformatf("%s: the flush requested before the reset shows aborted", label));
      end
    end
    wait_status(STATUS_READY, 1'b1, label);
    column_expect_idle({label, ": after the reset"});

    // New windows, so that a line from before the reset shows wherever it lands
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, round + 1, 5));
    end
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 85;
    for (int p = 0; p < PARTITIONS; p++) begin
      board.generated[p] = 0;
      board.traffic[p]   = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(FILL_QUADS + board.random_range(60, 160));
    board.stop_traffic();
    wait_idle({label, " traffic"});
    l2_mode = L2_ALWAYS;
    flush({label, " flush"});
    stale_watch = 1'b0;
  endtask

  // reset_lead also holds the strip's own synchronizer input 1 to 2 cycles behind the pin, so that
  // partitions enter and leave reset up to two edges ahead of the strip.
  task automatic test_reset_skew(input bit lead);
    string name;
    name = lead ? "reset lead" : "reset skew";
    if (lag_bound != PARTITIONS || lag_misplaced != "") begin
      fail($sformatf("%s: lag module bound to %0d partitions, misplaced:%s", name, lag_bound, lag_misplaced));
      return;
    end
    if (lead && (strip_bound != 1 || strip_misplaced != "")) begin
      fail($sformatf("%s: strip lag module bound %0d times, misplaced:%s", name, strip_bound, strip_misplaced));
      return;
    end
    strip_watch      = lead;
    strip_lags_drawn = '0;
    lag_watch        = 1'b1;
    program_all(0, 5);
    for (int round = 0; round < LAG_ROUNDS; round++) begin
      lag_round(name, round);
    end
    lag_watch   = 1'b0;
    strip_watch = 1'b0;
    if (lag_late_quads == 0) begin
      fail($sformatf("%s: no partition took a quad after the pin fell", name));
    end
    note($sformatf("%s: %0d quads taken after the pin fell, %0d L2 writes to lines lost in a reset", name,
                   lag_late_quads, stale_writes));
    void'(board.check_image({name, " final"}, 1'b1));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    real period;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    core_high_ns   = real'(longint'(period * 500.0)) / 1000.0;
    core_low_ns    = period - core_high_ns;
    core_period_ns = period;
    core_lead_ns   = real'(longint'(period * 125.0)) / 1000.0;
    core_margin_ns = real'(longint'(period * 200.0)) / 1000.0;
    apb_phase_ns   = 0.317 + real'(hash_word(32'(seed)) % 4000) / 1000.0;
    core_rise_ns   = core_low_ns - core_period_ns;
    apb_rise_ns    = apb_phase_ns - 2.0 * APB_HALF_NS;
    initialise();
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, apb_clk phase %0.3f ns", test_name, seed, period,
                   apb_phase_ns));
    started = 1'b1;
    power_up();

    case (test_name)
      "workload":   test_workload();
      "apb":        test_apb();
      "hazard":     test_hazard();
      "edges":      test_edges();
      "stall":      test_stall();
      "random":     test_random();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset(1'b0);
      "both_reset": test_apb_reset(1'b1);
      "credit_race": test_credit_race();
      "full_column": test_full_column();
      "l2_hold":    test_l2_hold();
      "reset_skew": test_reset_skew(1'b0);
      "reset_lead": test_reset_skew(1'b1);
      "evict_pressure": test_evict_pressure();
      "region_hold": test_region_hold();
      "combined_flush": test_combined_flush();
      "drops_after_copy": test_drops_after_copy();
      "region_after_copy": test_region_after_copy();
      "drop_snapshot": test_drop_snapshot();
      "paced_flush": test_paced_flush();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Summary and verdict, also for a case that has to stop early
  task automatic finish_bench();
    note($sformatf("%0d quads accepted, %0d completions, %0d L2 writes, %0d flushes, %0d core cycles",
                   board.record_quad.size(), board.completions, board.l2_writes, flushes_done, cycle));
    note($sformatf("latency of conflict-free quads %0d to %0d cycles over %0d quads, of any quad up to %0d",
                   board.timed_latency_min, board.timed_latency_max, board.timed_quads, board.any_latency_max));
    note($sformatf("MAP_CTRL writes waited up to %0d APB cycles; flush done read up to %0d cycles after the last L2 write",
                   ctrl_waits_max, done_delay_max));
    note($sformatf("%0d APB accesses set up while the APB logic was still in reset waited", apb_early_waits));
    if (copy_probe) begin
      note($sformatf("descriptor copy: %0d maps checked against their APB registers at a copy", copies_checked));
      if (copies_checked == 0) begin
        fail("descriptor copy: no copy was checked");
      end
    end
    if (apb_late > 0) begin
      note($sformatf("%0d APB accesses waited although they must complete in their first access cycle", apb_late));
    end
    bench_done = 1'b1;
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    if (!bench_done) begin
      $display("watchdog: test %s did not finish in %0.0f ns", test_name, WATCHDOG_NS);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
