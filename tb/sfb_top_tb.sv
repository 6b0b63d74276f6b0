// ============================================================================
// sfb_top_tb.sv
// Self-checking testbench of the feedback writer top
// ============================================================================

`timescale 1ns/1ps

module sfb_top_tb;

  import sfb_model_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          PARTITIONS         = 8;
  localparam int          MAPS               = 8;
  localparam int          LATENCY_LIMIT      = 10;
  localparam int          FLUSH_WALK         = 128;
  localparam int          TAG_CLEAR          = 32;
  localparam int          RESET_SETTLE       = 6;
  localparam int          APB_TIMEOUT        = 600;
  localparam int          STATUS_POLLS       = 3000;
  localparam int          DRAIN_TIMEOUT      = 20000;
  localparam real         APB_HALF_NS        = 2.5;
  localparam real         RESET_MIN_NS       = 40.0;
  localparam real         WATCHDOG_NS        = 400000.0;

  localparam logic [11:0] CONTROL_ADDRESS    = 12'h080;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h084;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h088;

  localparam int          STATUS_BUSY        = 0;
  localparam int          STATUS_DONE        = 1;
  localparam int          STATUS_ABORTED     = 2;
  localparam int          STATUS_READY       = 3;

  // Traffic kinds
  localparam int          TRAFFIC_OFF        = 0;
  localparam int          TRAFFIC_RANDOM     = 1;
  localparam int          TRAFFIC_WORKLOAD   = 2;
  localparam int          TRAFFIC_HAZARD     = 3;
  localparam int          TRAFFIC_LIST       = 4;

  // L2 ready patterns
  localparam int          L2_ALWAYS          = 0;
  localparam int          L2_RANDOM          = 1;
  localparam int          L2_HOLD_LOW        = 2;
  localparam int          L2_BURSTS          = 3;

  typedef struct packed {
    logic        enable;
    logic [36:0] base;
    logic [11:0] pitch;
    logic [11:0] width;
    logic [11:0] height;
    logic [3:0]  region_log2;
  } descriptor_t;

  typedef struct {
    int kind;
    int rate;
    int map_low;
    int map_high;
    int area_x;
    int area_y;
    int area_width;
    int area_height;
    int spread;
    int lod_max;
    int aniso_max;
    int axis_max;
    int empty_percent;
  } traffic_t;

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

  string            test_name;
  int               seed;
  longint unsigned  random_state;
  int               errors;
  bit               bench_done;

  real              core_period_ns;
  real              core_high_ns;
  real              core_low_ns;
  real              apb_phase_ns;

  longint           cycle;
  longint           apb_cycle;
  int               core_reset_age;
  int               apb_reset_age;
  longint           core_release_cycle;
  bit               outputs_armed;
  bit               expect_not_ready;

  // Descriptors: APB registers as written, and the core copy that quads see
  descriptor_t      register_desc [MAPS];
  descriptor_t      core_desc     [MAPS];
  descriptor_t      alt_desc      [MAPS];
  bit               accept_must;

  // Traffic
  traffic_t         traffic         [PARTITIONS];
  bit               offer_active    [PARTITIONS];
  quad_t            offer_quad      [PARTITIONS];
  bit               offer_timed     [PARTITIONS];
  int               generated       [PARTITIONS];
  int               workload_new    [PARTITIONS];
  logic [7:0]       next_tag        [PARTITIONS];
  quad_t            quad_list       [PARTITIONS][$];
  longint           untimed_until   [PARTITIONS];

  // Accepted quads
  quad_t            record_quad      [$];
  int               record_partition [$];
  longint           record_accept    [$];
  bit               record_must      [$];
  bit               record_flushed   [$];
  descriptor_t      record_desc      [$];
  descriptor_t      record_alt       [$];
  bit               record_timed     [$];
  int               record_first     [$];
  int               record_count     [$];
  update_t          update_store     [$];
  int               pending          [PARTITIONS][$];
  longint           accepted         [PARTITIONS];

  // Throughput window
  bit               window_open;
  longint           window_cycles;
  longint           window_accepted  [PARTITIONS];
  bit               window_offered_all;

  // Latency
  int               timed_latency_max;
  int               any_latency_max;
  int               timed_quads;
  longint           completions;

  // Reference banks for drop prediction
  sfb_partition_model partition_model [PARTITIONS];
  int unsigned      drop_expected;
  bit               drop_exact;

  // L2 responder
  logic [63:0]      l2_image [logic [36:0]];
  longint           l2_writes;
  int               l2_mode;
  int               l2_ready_percent;
  int               l2_burst_left;
  bit               l2_hold_previous;
  logic [36:0]      l2_addr_previous;
  logic [63:0]      l2_data_previous;

  // Flush observation
  bit               flush_watch;
  bit               stop_seen      [PARTITIONS];
  longint           stop_cycle     [PARTITIONS];
  int               low_run        [PARTITIONS];
  int               low_run_max    [PARTITIONS];
  int               quads_in_flush;
  int               flushes_done;

  // Reset bring-up
  longint           first_ready    [PARTITIONS];
  bit               ready_seen     [PARTITIONS];

  // APB master
  int               apb_last_waits;
  bit               apb_last_error;
  bit               apb_last_done;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Stateless hash, so that partitions can share one line sequence
  function automatic int unsigned hash_word(input int unsigned value);
    int unsigned h;
    h = value ^ 32'h9e3779b9;
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors and images
  // --------------------------------------------------------------------------

  function automatic descriptor_t make_descriptor(input logic [36:0] base, input int pitch, input int width,
                                                  input int height, input int region_log2, input bit enable);
    descriptor_t descriptor;
    descriptor.enable      = enable;
    descriptor.base        = base;
    descriptor.pitch       = pitch[11:0];
    descriptor.width       = width[11:0];
    descriptor.height      = height[11:0];
    descriptor.region_log2 = region_log2[3:0];
    return descriptor;
  endfunction

  function automatic logic [31:0] ctrl_word(input descriptor_t descriptor);
    return {descriptor.enable, 11'd0, descriptor.region_log2, 4'd0, descriptor.pitch};
  endfunction

  function automatic logic [31:0] size_word(input descriptor_t descriptor);
    return {4'd0, descriptor.height, 4'd0, descriptor.width};
  endfunction

  function automatic logic [31:0] region_vector();
    logic [31:0] vector;
    for (int m = 0; m < MAPS; m++) begin
      vector[4 * m +: 4] = core_desc[m].region_log2;
    end
    return vector;
  endfunction

  function automatic bit map_line(input descriptor_t descriptor, input logic [24:0] line, output logic [36:0] address);
    int x;
    int y;
    x       = int'(line[10:0]);
    y       = int'(line[21:11]);
    address = '0;
    if (!descriptor.enable || x >= int'(descriptor.width) || y >= int'(descriptor.height)) begin
      return 1'b0;
    end
    address = descriptor.base + 37'(y) * 37'(descriptor.pitch) + 37'(x);
    return 1'b1;
  endfunction

  // Holds must <= L2 <= may per word; returns the number of faulty words
  function automatic int check_image(input string label, input bit final_check);
    logic [63:0] must_image [logic [36:0]];
    logic [63:0] may_image  [logic [36:0]];
    logic [36:0] address;
    logic [63:0] seen;
    logic [63:0] allowed;
    update_t     update;
    int          faults;
    int          must_words;

    for (int id = 0; id < record_quad.size(); id++) begin
      for (int i = 0; i < record_count[id]; i++) begin
        update = update_store[record_first[id] + i];
        if (map_line(record_desc[id], update.line, address)) begin
          may_image[address] = (may_image.exists(address) ? may_image[address] : 64'd0) | update.mask;
          if (record_must[id] && (final_check || record_flushed[id])) begin
            must_image[address] = (must_image.exists(address) ? must_image[address] : 64'd0) | update.mask;
          end
        end
        if (map_line(record_alt[id], update.line, address)) begin
          may_image[address] = (may_image.exists(address) ? may_image[address] : 64'd0) | update.mask;
        end
      end
    end

    faults = 0;
    foreach (l2_image[a]) begin
      allowed = may_image.exists(a) ? may_image[a] : 64'd0;
      if ((l2_image[a] & ~allowed) != 64'd0) begin
        faults++;
        if (faults <= 8) begin
          fail($sformatf("%s: L2 word %h holds %h, only %h may be written", label, a, l2_image[a], allowed));
        end
      end
    end
    must_words = 0;
    foreach (must_image[a]) begin
      must_words++;
      seen = l2_image.exists(a) ? l2_image[a] : 64'd0;
      if ((must_image[a] & ~seen) != 64'd0) begin
        faults++;
        if (faults <= 8) begin
          fail($sformatf("%s: L2 word %h holds %h, misses bits %h", label, a, seen, must_image[a] & ~seen));
        end
      end
    end
    note($sformatf("image %s: %0d words written, %0d required, %0d quads, %0d faulty", label,
                   l2_image.size(), must_words, record_quad.size(), faults));
    return faults;
  endfunction

  // Lines that reached the L2 stage this flush epoch while dropped
  function automatic void account_drops();
    int          count_by_line [logic [24:0]];
    logic [24:0] line;
    logic [36:0] address;
    int          drops;
    drops = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_model[p].flush();
      for (int b = 0; b < BANKS; b++) begin
        foreach (partition_model[p].banks[b].expected[i]) begin
          line = partition_model[p].banks[b].expected[i].eviction.line;
          if (!map_line(core_desc[line[24:22]], line, address)) begin
            drops++;
            count_by_line[line] = count_by_line.exists(line) ? count_by_line[line] + 1 : 1;
          end
        end
        partition_model[p].banks[b].expected.delete();
      end
    end
    foreach (count_by_line[l]) begin
      if (count_by_line[l] > 1) begin
        drop_exact = 1'b0;
      end
    end
    drop_expected += drops;
  endfunction

  function automatic void reset_models();
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_model[p].reset();
    end
    drop_expected = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Quads
  // --------------------------------------------------------------------------

  function automatic quad_t empty_quad(input int p, input int map);
    quad_t quad;
    quad           = '0;
    quad.tag       = next_tag[p];
    quad.map       = map[2:0];
    next_tag[p]    = next_tag[p] + 8'd1;
    return quad;
  endfunction

  function automatic quad_t with_lane(input quad_t quad, input int lane, input int u, input int v, input int lod,
                                      input int aniso, input int axis_u, input int axis_v);
    quad_t result;
    result                          = quad;
    result.lane_mask[lane]          = 1'b1;
    result.u[20 * lane +: 20]       = u[19:0];
    result.v[20 * lane +: 20]       = v[19:0];
    result.lod[8 * lane +: 8]       = lod[7:0];
    result.aniso[4 * lane +: 4]     = aniso[3:0];
    result.axis_u[12 * lane +: 12]  = axis_u[11:0];
    result.axis_v[12 * lane +: 12]  = axis_v[11:0];
    return result;
  endfunction

  // Conflict-free: merged updates in distinct banks, lanes of two lines at most
  function automatic bit quad_is_plain(input quad_t quad);
    logic [31:0] vector;
    vector = region_vector();
    return quad_lane_lines(quad, vector) <= 2 && bank_load(quad_updates(quad, vector)) <= 1;
  endfunction

  // Position inside line (x, y) with a margin from the line's edges
  function automatic int inner_position(input int line);
    return 512 * line + random_range(154, 358);
  endfunction

  function automatic quad_t workload_quad(input int p);
    quad_t quad;
    int    n;
    int    block_x;
    int    block_y;
    int    line_x;
    int    line_y;
    int    lane_line;
    int    index;
    n = generated[p];
    quad = empty_quad(p, p);
    if (n < 128) begin
      block_x = 2 * (n % 16);
      block_y = 2 * (n / 16);
    end else begin
      block_x = 2 * random_range(0, 3);
      block_y = 0;
    end
    if (n >= 128 && (n + p) % 8 == 0) begin
      index  = workload_new[p];
      workload_new[p]++;
      line_x = 32 + index % 32;
      line_y = index / 32;
      for (int lane = 0; lane < 4; lane++) begin
        quad = with_lane(quad, lane, inner_position(line_x), inner_position(line_y), random_range(0, 63),
                         random_range(0, 1), random_range(-24, 24), random_range(-24, 24));
      end
      return quad;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_line = (n < 128) ? lane : random_range(0, 3);
      line_x    = block_x + (lane_line & 1);
      line_y    = block_y + (lane_line >> 1);
      quad = with_lane(quad, lane, inner_position(line_x), inner_position(line_y), random_range(0, 63),
                       random_range(0, 1), random_range(-24, 24), random_range(-24, 24));
    end
    return quad;
  endfunction

  // Every partition walks one shared line sequence with its own mip level
  function automatic quad_t hazard_quad(input int p);
    quad_t       quad;
    int unsigned h;
    int          line_x;
    int          line_y;
    int          region;
    quad = empty_quad(p, 0);
    for (int lane = 0; lane < 4; lane++) begin
      h      = hash_word(32'(generated[p]) * 4 + 32'(lane) + 32'(seed) * 7919);
      line_x = int'(h % 48);
      line_y = int'((h >> 8) % 32);
      region = int'((h >> 16) & 3);
      quad = with_lane(quad, lane, 256 * (2 * line_x + (region & 1)) + 128, 256 * (2 * line_y + (region >> 1)) + 128,
                       16 * p, 0, 0, 0);
    end
    return quad;
  endfunction

  function automatic quad_t random_quad(input int p);
    quad_t    quad;
    traffic_t t;
    int       map;
    int       centre_u;
    int       centre_v;
    t        = traffic[p];
    map      = random_range(t.map_low, t.map_high);
    quad     = empty_quad(p, map);
    centre_u = 256 * t.area_x + random_range(0, 256 * t.area_width - 1);
    centre_v = 256 * t.area_y + random_range(0, 256 * t.area_height - 1);
    if (chance(t.empty_percent)) begin
      return quad;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (chance(85)) begin
        quad = with_lane(quad, lane,
                         centre_u + random_range(-t.spread, t.spread),
                         centre_v + random_range(-t.spread, t.spread),
                         random_range(0, t.lod_max), random_range(0, t.aniso_max),
                         random_range(-t.axis_max, t.axis_max), random_range(-t.axis_max, t.axis_max));
      end
    end
    return quad;
  endfunction

  function automatic bit next_offer(input int p, output quad_t quad);
    traffic_t t;
    t = traffic[p];
    case (t.kind)
      TRAFFIC_WORKLOAD: quad = workload_quad(p);
      TRAFFIC_HAZARD:   quad = hazard_quad(p);
      TRAFFIC_RANDOM:   quad = random_quad(p);
      TRAFFIC_LIST: begin
        if (quad_list[p].size() == 0) begin
          return 1'b0;
        end
        quad = quad_list[p].pop_front();
      end
      default: return 1'b0;
    endcase
    generated[p]++;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Acceptance and completion bookkeeping
  // --------------------------------------------------------------------------

  function automatic void accept_quad(input int p, input quad_t quad);
    update_queue_t updates;
    int            id;
    bit            plain;
    partition_model[p].cfg_region_log2 = region_vector();
    plain   = quad_is_plain(quad);
    updates = partition_model[p].accept(quad);
    id      = record_quad.size();
    record_quad.push_back(quad);
    record_partition.push_back(p);
    record_accept.push_back(cycle);
    record_must.push_back(accept_must && core_rst_n);
    record_flushed.push_back(1'b0);
    record_desc.push_back(core_desc[quad.map]);
    record_alt.push_back(alt_desc[quad.map]);
    record_timed.push_back(plain && cycle >= untimed_until[p]);
    record_first.push_back(update_store.size());
    record_count.push_back(updates.size());
    foreach (updates[i]) begin
      update_store.push_back(updates[i]);
    end
    if (!plain) begin
      untimed_until[p] = cycle + 2 * LATENCY_LIMIT;
    end
    pending[p].push_back(id);
    accepted[p]++;
    if (window_open) begin
      window_accepted[p]++;
    end
    if (flush_watch) begin
      quads_in_flush++;
    end
  endfunction

  // Unflushed quads lose their guarantee when the core or the maps reset
  function automatic void release_unflushed();
    for (int id = 0; id < record_quad.size(); id++) begin
      if (!record_flushed[id]) begin
        record_must[id] = 1'b0;
      end
    end
  endfunction

  function automatic void release_map(input int map);
    for (int id = 0; id < record_quad.size(); id++) begin
      if (!record_flushed[id] && int'(record_quad[id].map) == map) begin
        record_must[id] = 1'b0;
      end
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      total += pending[p].size();
      if (offer_active[p]) begin
        total++;
      end
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    apb_clk  = 1'b0;
    wait (core_period_ns > 0.0);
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

  // --------------------------------------------------------------------------
  // Core-side driver and monitors
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    quad_t quad;
    bit    taken;
    int    id;
    int    latency;

    cycle <= cycle + 1;

    if (!core_rst_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end

    // Outputs known once out of the first reset
    if (outputs_armed) begin
      if ($isunknown({req_ready, cpl_valid, cpl_tag, l2_valid, l2_addr, l2_data, scan_out})) begin
        fail("unknown value on a core-side output");
      end
    end

    // Requests
    for (int p = 0; p < PARTITIONS; p++) begin
      taken = 1'b0;
      if (req_ready[p] && !core_rst_n && core_reset_age >= RESET_SETTLE) begin
        fail($sformatf("partition %0d: req_ready high in core reset", p));
      end
      if (req_ready[p] && core_rst_n && cycle < core_release_cycle + TAG_CLEAR) begin
        fail($sformatf("partition %0d: req_ready high %0d cycles after core reset, before the tag clear",
                       p, cycle - core_release_cycle));
      end
      if (req_ready[p] && expect_not_ready) begin
        fail($sformatf("partition %0d: req_ready high while the descriptor copy cannot have completed", p));
      end
      if (req_ready[p] && core_rst_n && !ready_seen[p]) begin
        ready_seen[p]  = 1'b1;
        first_ready[p] = cycle;
      end
      if (req_valid[p] && req_ready[p]) begin
        accept_quad(p, offer_quad[p]);
        taken           = 1'b1;
        offer_active[p] = 1'b0;
      end
      if (!offer_active[p] && (core_rst_n || taken)) begin
        if (traffic[p].kind != TRAFFIC_OFF && int'(random_word() % 1000) < traffic[p].rate) begin
          if (next_offer(p, quad)) begin
            offer_quad[p]   = quad;
            offer_active[p] = 1'b1;
          end
        end
      end
      if (window_open && !offer_active[p]) begin
        window_offered_all = 1'b0;
      end
      req_valid[p]                    <= offer_active[p];
      req_tag[8 * p +: 8]             <= offer_quad[p].tag;
      req_map[3 * p +: 3]             <= offer_quad[p].map;
      req_lane_mask[4 * p +: 4]       <= offer_quad[p].lane_mask;
      req_u[80 * p +: 80]             <= offer_quad[p].u;
      req_v[80 * p +: 80]             <= offer_quad[p].v;
      req_lod[32 * p +: 32]           <= offer_quad[p].lod;
      req_aniso[16 * p +: 16]         <= offer_quad[p].aniso;
      req_axis_u[48 * p +: 48]        <= offer_quad[p].axis_u;
      req_axis_v[48 * p +: 48]        <= offer_quad[p].axis_v;
    end
    if (window_open) begin
      window_cycles++;
    end

    // Completion tokens
    for (int p = 0; p < PARTITIONS; p++) begin
      if (cpl_valid[p]) begin
        if (!core_rst_n && core_reset_age >= RESET_SETTLE) begin
          fail($sformatf("partition %0d: cpl_valid in core reset", p));
        end else if (pending[p].size() == 0) begin
          fail($sformatf("partition %0d: completion tag %h with no quad outstanding", p, cpl_tag[8 * p +: 8]));
        end else begin
          id = pending[p].pop_front();
          latency = int'(cycle - record_accept[id]);
          completions++;
          if (cpl_tag[8 * p +: 8] !== record_quad[id].tag) begin
            fail($sformatf("partition %0d: completion tag %h, expected %h", p, cpl_tag[8 * p +: 8],
                           record_quad[id].tag));
          end
          if (latency > any_latency_max) begin
            any_latency_max = latency;
          end
          if (record_timed[id]) begin
            timed_quads++;
            if (latency > timed_latency_max) begin
              timed_latency_max = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("partition %0d: conflict-free quad tag %h took %0d cycles", p, record_quad[id].tag,
                             latency));
            end
          end
        end
      end
    end

    // L2 port
    if (l2_valid && !core_rst_n && core_reset_age >= RESET_SETTLE) begin
      fail("l2_valid in core reset");
    end
    if (l2_hold_previous && core_rst_n && core_reset_age == 0) begin
      if (!l2_valid || l2_addr !== l2_addr_previous || l2_data !== l2_data_previous) begin
        fail("L2 write changed or withdrawn before l2_ready");
      end
    end
    if (l2_valid && l2_ready) begin
      l2_image[l2_addr] = (l2_image.exists(l2_addr) ? l2_image[l2_addr] : 64'd0) | l2_data;
      l2_writes++;
    end
    l2_hold_previous = l2_valid && !l2_ready && core_rst_n;
    l2_addr_previous = l2_addr;
    l2_data_previous = l2_data;
    case (l2_mode)
      L2_ALWAYS:   l2_ready <= 1'b1;
      L2_HOLD_LOW: l2_ready <= 1'b0;
      L2_RANDOM:   l2_ready <= chance(l2_ready_percent);
      default: begin
        if (l2_burst_left > 0) begin
          l2_burst_left--;
          l2_ready <= 1'b0;
        end else if (chance(2)) begin
          l2_burst_left = random_range(8, 60);
          l2_ready <= 1'b0;
        end else begin
          l2_ready <= chance(l2_ready_percent);
        end
      end
    endcase

    // Flush observation
    if (flush_watch) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!req_ready[p]) begin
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
  end

  // --------------------------------------------------------------------------
  // APB-side monitor
  // --------------------------------------------------------------------------

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
    if (!apb_rst_n) begin
      apb_reset_age <= apb_reset_age + 1;
    end else begin
      apb_reset_age <= 0;
    end
    if (outputs_armed && $isunknown({apb_prdata, apb_pready, apb_pslverr})) begin
      fail("unknown value on an APB output");
    end
    if (!apb_rst_n && apb_reset_age >= 3 && apb_pready) begin
      fail("apb_pready high in APB reset");
    end
  end

  // --------------------------------------------------------------------------
  // Reset events
  // --------------------------------------------------------------------------

  always @(negedge core_rst_n) begin
    if (outputs_armed) begin
      release_unflushed();
    end
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      pending[p].delete();
      ready_seen[p]    = 1'b0;
      untimed_until[p] = cycle + 4 * LATENCY_LIMIT;
    end
    reset_models();
    drop_exact = 1'b1;
  end

  always @(negedge apb_rst_n) begin
    if (outputs_armed) begin
      release_unflushed();
      drop_exact = 1'b0;
    end
  end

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
    #(core_period_ns * real'(random_range(1, 97)) / 100.0);
  endtask

  task automatic wait_idle(input string label);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("%s: %0d quads still outstanding after %0d cycles", label, outstanding(), waited));
    end
    core_cycles(4);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p].kind = TRAFFIC_OFF;
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    rdata          = '0;
    apb_last_done  = 1'b0;
    apb_last_error = 1'b0;
    apb_last_waits = 0;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_last_waits = waits;
        return;
      end
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h: no apb_pready", write ? "write" : "read", address));
        break;
      end
    end
    rdata          = apb_prdata;
    apb_last_error = apb_pslverr;
    apb_last_done  = apb_pready;
    apb_last_waits = waits;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input bit expect_at_once);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
    if (!apb_last_done) begin
      fail($sformatf("APB write %h to %h did not complete", data, address));
    end else begin
      if (apb_last_error !== expect_error) begin
        fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, address, apb_last_error,
                       expect_error));
      end
      if (expect_at_once && apb_last_waits != 0) begin
        fail($sformatf("APB write %h to %h waited %0d cycles", data, address, apb_last_waits));
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    apb_transfer(1'b0, address, 32'd0, data);
    if (!apb_last_done) begin
      fail($sformatf("APB read of %h did not complete", address));
    end else begin
      if (apb_last_error !== expect_error) begin
        fail($sformatf("APB read of %h: pslverr %0b, expected %0b", address, apb_last_error, expect_error));
      end
      if (apb_last_waits != 0) begin
        fail($sformatf("APB read of %h waited %0d cycles", address, apb_last_waits));
      end
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
    end
  endtask

  function automatic logic [11:0] map_register(input int map, input int offset);
    return 12'(16 * map + offset);
  endfunction

  // Fields first, then MAP_CTRL, which carries the enable and starts the copy
  task automatic program_map(input int map, input descriptor_t descriptor);
    if (register_desc[map].enable) begin
      disable_map(map);
    end
    apb_write(map_register(map, 0), descriptor.base[31:0], 1'b0, 1'b1);
    apb_write(map_register(map, 4), {27'd0, descriptor.base[36:32]}, 1'b0, 1'b1);
    apb_write(map_register(map, 8), size_word(descriptor), 1'b0, 1'b1);
    apb_write(map_register(map, 12), ctrl_word(descriptor), 1'b0, 1'b0);
    register_desc[map] = descriptor;
    core_desc[map]     = descriptor;
  endtask

  task automatic disable_map(input int map);
    descriptor_t descriptor;
    descriptor        = register_desc[map];
    descriptor.enable = 1'b0;
    apb_write(map_register(map, 12), ctrl_word(descriptor), 1'b0, 1'b0);
    register_desc[map] = descriptor;
    core_desc[map]     = descriptor;
  endtask

  task automatic expect_map_registers(input int map, input descriptor_t descriptor, input string label);
    apb_expect(map_register(map, 0), descriptor.base[31:0], label);
    apb_expect(map_register(map, 4), {27'd0, descriptor.base[36:32]}, label);
    apb_expect(map_register(map, 8), size_word(descriptor), label);
    apb_expect(map_register(map, 12), ctrl_word(descriptor), label);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status, 1'b0);
    if (status[31:4] != 28'd0) begin
      fail($sformatf("STATUS reads %h: unlisted bits set", status));
    end
  endtask

  task automatic wait_core_ready(input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STATUS_READY] && polls < STATUS_POLLS);
    if (!status[STATUS_READY]) begin
      fail($sformatf("%s: STATUS.core_ready never rose", label));
    end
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
    quads_in_flush = 0;
    flush_watch    = 1'b1;
  endtask

  // Polls STATUS until the flush ends; returns the final status
  task automatic wait_flush_end(input string label, output logic [31:0] status, output bit seen_done);
    int polls;
    polls     = 0;
    seen_done = 1'b0;
    do begin
      read_status(status);
      if (status[STATUS_DONE] && status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS shows a flush both done and aborted (%h)", label, status));
      end
      if (status[STATUS_DONE]) begin
        seen_done = 1'b1;
      end
      if (seen_done && status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS turned from done to aborted", label));
      end
      polls++;
    end while (status[STATUS_BUSY] && polls < STATUS_POLLS);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: flush still busy after %0d polls", label, polls));
    end
  endtask

  // After a completed flush every quad accepted before the request is in the L2
  task automatic complete_flush(input string label);
    logic [31:0] count;
    flushes_done++;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!stop_seen[p]) begin
        fail($sformatf("%s: partition %0d kept req_ready high through the flush", label, p));
      end else if (low_run_max[p] < FLUSH_WALK) begin
        fail($sformatf("%s: partition %0d held req_ready low only %0d cycles", label, p, low_run_max[p]));
      end
    end
    for (int id = 0; id < record_quad.size(); id++) begin
      if (!record_flushed[id] && stop_seen[record_partition[id]] &&
          record_accept[id] < stop_cycle[record_partition[id]]) begin
        record_flushed[id] = 1'b1;
      end
    end
    if (quads_in_flush > 0) begin
      drop_exact = 1'b0;
    end
    account_drops();
    void'(check_image(label, 1'b0));
    apb_read(DROP_COUNT_ADDRESS, count, 1'b0);
    if (drop_exact) begin
      if (count !== 32'(drop_expected)) begin
        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, count, drop_expected));
      end else begin
        note($sformatf("%s: DROP_COUNT %0d as expected", label, count));
      end
    end else begin
      note($sformatf("%s: DROP_COUNT %0d (not predicted here)", label, count));
    end
  endtask

  task automatic flush(input string label);
    logic [31:0] status;
    bit          seen_done;
    arm_flush_watch();
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    wait_flush_end(label, status, seen_done);
    flush_watch = 1'b0;
    if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
      fail($sformatf("%s: flush ended with STATUS %h", label, status));
    end else begin
      complete_flush(label);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      apb_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (apb) begin
      apb_rst_n = 1'b1;
    end
  endtask

  // Offer a quad on every partition so that one waits at the first cycle out of reset
  task automatic prime_offers(input int row);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!offer_active[p]) begin
        offer_quad[p]   = with_lane(empty_quad(p, p), 0, inner_position(40 + p), inner_position(50 + row), 0, 0, 0, 0);
        offer_active[p] = 1'b1;
      end
    end
  endtask

  // Core reset of the minimum length, a quad waiting at its end, APB access in the first APB cycle after
  task automatic core_reset_with_access(input string label, input int probe_map);
    logic [31:0] data;
    reset_jitter();
    prime_offers(probe_map);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[STATUS_DONE] && data[STATUS_ABORTED]) begin
      fail($sformatf("%s: STATUS %h after core reset", label, data));
    end
    wait_core_ready(label);
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  task automatic initialise();
    for (int m = 0; m < MAPS; m++) begin
      register_desc[m] = '0;
      core_desc[m]     = '0;
      alt_desc[m]      = '0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p]         = '{TRAFFIC_OFF, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0};
      offer_active[p]    = 1'b0;
      offer_quad[p]      = '0;
      offer_timed[p]     = 1'b0;
      generated[p]       = 0;
      workload_new[p]    = 0;
      next_tag[p]        = 8'(17 * p);
      accepted[p]        = 0;
      window_accepted[p] = 0;
      untimed_until[p]   = 0;
      stop_seen[p]       = 1'b0;
      stop_cycle[p]      = 0;
      low_run[p]         = 0;
      low_run_max[p]     = 0;
      first_ready[p]     = 0;
      ready_seen[p]      = 1'b0;
      partition_model[p] = new();
    end
    accept_must        = 1'b1;
    errors             = 0;
    bench_done         = 1'b0;
    cycle              = 0;
    apb_cycle          = 0;
    core_reset_age     = 0;
    apb_reset_age      = 0;
    core_release_cycle = 0;
    outputs_armed      = 1'b0;
    expect_not_ready   = 1'b0;
    window_open        = 1'b0;
    window_cycles      = 0;
    window_offered_all = 1'b1;
    timed_latency_max  = 0;
    any_latency_max    = 0;
    timed_quads        = 0;
    completions        = 0;
    drop_expected      = 0;
    drop_exact         = 1'b1;
    l2_writes          = 0;
    l2_mode            = L2_ALWAYS;
    l2_ready_percent   = 100;
    l2_burst_left      = 0;
    l2_hold_previous   = 1'b0;
    l2_addr_previous   = '0;
    l2_data_previous   = '0;
    flush_watch        = 1'b0;
    quads_in_flush     = 0;
    flushes_done       = 0;
    apb_last_waits     = 0;
    apb_last_error     = 1'b0;
    apb_last_done      = 1'b0;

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
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
  endtask

  task automatic power_up();
    #(RESET_MIN_NS + 3.0);
    core_rst_n = 1'b1;
    #(core_period_ns * 1.37);
    apb_rst_n = 1'b1;
    core_cycles(2);
    outputs_armed = 1'b1;
    wait_core_ready("power-up");
    core_cycles(8);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!req_ready[p]) begin
        fail($sformatf("partition %0d: req_ready low with STATUS.core_ready set and no traffic", p));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic settings
  // --------------------------------------------------------------------------

  function automatic traffic_t random_traffic(input int map_low, input int map_high, input int area_x, input int area_y,
                                              input int size, input int rate);
    traffic_t t;
    t.kind          = TRAFFIC_RANDOM;
    t.rate          = rate;
    t.map_low       = map_low;
    t.map_high      = map_high;
    t.area_x        = area_x;
    t.area_y        = area_y;
    t.area_width    = size;
    t.area_height   = size;
    t.spread        = 512;
    t.lod_max       = 0;
    t.aniso_max     = 0;
    t.axis_max      = 0;
    t.empty_percent = 0;
    return t;
  endfunction

  function automatic traffic_t simple_traffic(input int kind, input int rate);
    traffic_t t;
    t      = random_traffic(0, 0, 0, 0, 1, rate);
    t.kind = kind;
    return t;
  endfunction

  // Disjoint 8 Mi-word windows per map, so that a wrong base shows
  function automatic descriptor_t standard_descriptor(input int map, input int generation, input int region_log2);
    return make_descriptor(37'(map) * 37'h0080_0000 + 37'(generation) * 37'h0010_0000 + 37'h100, 64, 64, 64,
                           region_log2, 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real    rate;
    real    lowest;
    longint evictions_before;
    longint window_start;
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 0, 5));
    end
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(400);
    window_offered_all = 1'b1;
    evictions_before   = l2_writes;
    window_start       = cycle;
    window_open        = 1'b1;
    core_cycles(2000);
    window_open = 1'b0;
    if (!window_offered_all) begin
      fail("workload: a partition was not offered a quad in every cycle of the window");
    end
    lowest = 1.0e9;
    for (int p = 0; p < PARTITIONS; p++) begin
      rate = real'(window_accepted[p]) / real'(window_cycles);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    note($sformatf("workload: window of %0d cycles, %0d L2 writes, %0d quads per partition at least",
                   window_cycles, l2_writes - evictions_before, longint'(lowest * real'(window_cycles))));
    $display("FIGURE quads_per_cycle %0.4f", lowest);
    stop_traffic();
    wait_idle("workload");
    flush("workload flush");
    void'(check_image("workload final", 1'b1));
    if (timed_quads == 0) begin
      fail("workload: no conflict-free quad was timed");
    end
    $display("FIGURE latency_cycles %0d", timed_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test: registers, flush and reprogramming
  // --------------------------------------------------------------------------

  task automatic expect_all_registers(input string label);
    for (int m = 0; m < MAPS; m++) begin
      expect_map_registers(m, register_desc[m], label);
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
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
    register_desc[5] = make_descriptor(37'h1f_ffff_ffff, 12'hfff, 12'hfff, 12'hfff, 15, 1'b0);
    core_desc[5]     = register_desc[5];

    // Unlisted addresses
    unlisted = '{12'h08c, 12'h090, 12'h0fc, 12'h100, 12'h7f0, 12'hffc};
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hffff_ffff, 1'b1, 1'b1);
      apb_transfer(1'b0, unlisted[i], 32'd0, data);
      if (!apb_last_done || apb_last_error !== 1'b1) begin
        fail($sformatf("APB read of unlisted %h: no pslverr", unlisted[i]));
      end
    end
    expect_all_registers("after unlisted accesses");
    read_status(status);
    if (status[STATUS_BUSY]) begin
      fail("unlisted write started a flush");
    end
    apb_write(CONTROL_ADDRESS, 32'd0, 1'b0, 1'b1);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("CONTROL write of 0 changed STATUS to %h", status));
    end

    // Maps in use
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 0, 5));
    end
    expect_all_registers("programmed");

    // Refused writes to an enabled map
    first = register_desc[3];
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

    // Traffic of conflict-free quads on all maps, then flush twice in a row
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 700);
    end
    core_cycles(300);
    flush("flush in traffic");
    core_cycles(100);
    flush("second flush in traffic");
    stop_traffic();
    wait_idle("apb traffic");
    flush("idle flush");
    flush("flush twice in a row");

    // A second request while busy is ignored
    arm_flush_watch();
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
    read_status(status);
    if (!status[STATUS_BUSY] && !status[STATUS_DONE]) begin
      fail($sformatf("STATUS %h right after a flush request", status));
    end
    wait_flush_end("flush while busy", status, seen_done);
    flush_watch = 1'b0;
    if (!status[STATUS_DONE]) begin
      fail($sformatf("flush while busy ended with STATUS %h", status));
    end else begin
      complete_flush("flush while busy");
    end

    // Reprogramming in order: stop, flush enabled, disable, fields, enable
    traffic[3] = simple_traffic(TRAFFIC_WORKLOAD, 800);
    core_cycles(200);
    traffic[3].kind = TRAFFIC_OFF;
    wait_idle("map 3 traffic");
    flush("flush before reprogramming");
    disable_map(3);
    expect_map_registers(3, register_desc[3], "disabled");
    second = standard_descriptor(3, 1, 5);
    second.width  = 40;
    second.height = 24;
    second.pitch  = 48;
    program_map(3, second);
    expect_map_registers(3, second, "reprogrammed");
    traffic[3] = simple_traffic(TRAFFIC_WORKLOAD, 800);
    core_cycles(300);
    traffic[3].kind = TRAFFIC_OFF;
    wait_idle("map 3 new traffic");
    flush("flush after reprogramming");

    // Wrong order: disabled before the flush, so its cached lines are dropped and counted
    traffic[4] = random_traffic(4, 4, 20, 20, 16, 300);
    core_cycles(60);
    traffic[4].kind = TRAFFIC_OFF;
    wait_idle("map 4 traffic");
    disable_map(4);
    release_map(4);
    flush("flush after disable");
    second = standard_descriptor(4, 2, 5);
    program_map(4, second);

    // Final traffic on every map and an exact image
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 900);
    end
    core_cycles(300);
    stop_traffic();
    wait_idle("apb final traffic");
    flush("apb final flush");
    void'(check_image("apb final", 1'b1));
    $display("FIGURE latency_cycles %0d", timed_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test: combining-buffer hazard, one line from eight partitions
  // --------------------------------------------------------------------------

  task automatic test_hazard();
    program_map(0, make_descriptor(37'h4000, 96, 64, 48, 15, 1'b1));
    for (int m = 1; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 0, 15));
    end
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 70;
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_HAZARD, 1000);
    end
    core_cycles(2500);
    flush("hazard flush in traffic");
    core_cycles(1200);
    stop_traffic();
    wait_idle("hazard traffic");
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 50;
    flush("hazard flush under l2_ready bursts");
    void'(check_image("hazard final", 1'b1));
    note($sformatf("hazard: %0d L2 writes, largest latency %0d", l2_writes, any_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: map and grid edges
  // --------------------------------------------------------------------------

  // One lane, no kernel (region size 2^15 at levels below 8), at region (rx, ry)
  function automatic quad_t point_quad(input int p, input int map, input int region_x, input int region_y, input int lod);
    return with_lane(empty_quad(p, map), 0, 256 * region_x + 128, 256 * region_y + 128, lod, 0, 0, 0);
  endfunction

  task automatic edge_lists();
    quad_t quad;

    // Map 0: width 12, height 8; lines x = 11 and 12, y = 7 and 8
    for (int y = 6; y <= 9; y++) begin
      for (int x = 10; x <= 13; x++) begin
        quad_list[0].push_back(point_quad(0, 0, 2 * x + (x & 1), 2 * y + (y & 1), 16 * (x % 8) + 3));
      end
    end
    quad_list[0].push_back(point_quad(0, 0, 0, 0, 0));

    // Map 1: full grid; corners with kernels and taps past the grid
    quad = empty_quad(1, 1);
    quad = with_lane(quad, 0, 5, 7, 8'h28, 0, 0, 0);
    quad = with_lane(quad, 1, 20'hfffff, 20'hfffff, 8'h28, 0, 0, 0);
    quad = with_lane(quad, 2, 100, 20'hfff00, 8'h10, 15, -2047, 2047);
    quad = with_lane(quad, 3, 20'hffe00, 300, 8'h19, 3, 2047, -2048);
    quad_list[1].push_back(quad);
    quad = empty_quad(1, 1);
    quad = with_lane(quad, 0, 20'h00100, 20'hffeff, 8'h00, 0, 0, 0);
    quad = with_lane(quad, 2, 20'h7ff80, 20'h00080, 8'h31, 2, 200, -60);
    quad_list[1].push_back(quad);

    // Map 2: LOD 15.5 and its neighbours on large regions
    quad = empty_quad(2, 2);
    quad = with_lane(quad, 0, 256 * 40 + 128, 256 * 40 + 128, 8'hf8, 0, 0, 0);
    quad = with_lane(quad, 1, 256 * 60 + 20, 256 * 40 + 128, 8'hf0, 0, 0, 0);
    quad = with_lane(quad, 2, 256 * 80 + 128, 256 * 41 + 250, 8'he8, 0, 0, 0);
    quad = with_lane(quad, 3, 256 * 20 + 128, 256 * 20 + 128, 8'h08, 0, 0, 0);
    quad_list[2].push_back(quad);

    // Map 3: a region border at a mip transition (LOD 3.0 and 2.5 in one line)
    quad = empty_quad(3, 3);
    quad = with_lane(quad, 0, 256 * 8 + 128, 256 * 8 + 128, 8'h30, 0, 0, 0);
    quad = with_lane(quad, 1, 256 * 9 + 128, 256 * 8 + 128, 8'h28, 0, 0, 0);
    quad_list[3].push_back(quad);
    quad = empty_quad(3, 3);
    quad = with_lane(quad, 0, 256 * 9 + 250, 256 * 12 + 128, 8'h4c, 0, 0, 0);
    quad = with_lane(quad, 1, 256 * 10 + 5, 256 * 12 + 128, 8'h50, 0, 0, 0);
    quad_list[3].push_back(quad);

    // Map 4: kernel of 4 regions at level 15 (region size 2^12), about 25 lines in a lane
    quad = empty_quad(4, 4);
    quad = with_lane(quad, 0, 256 * 30 + 128, 256 * 30 + 128, 8'hf8, 0, 0, 0);
    quad_list[4].push_back(quad);
    quad = empty_quad(4, 4);
    quad_list[4].push_back(quad);

    // Map 5 disabled, map 6 of width 0, map 7 of height 1
    quad_list[5].push_back(point_quad(5, 5, 3, 3, 8'h10));
    quad_list[5].push_back(point_quad(5, 5, 30, 3, 8'h20));
    quad_list[6].push_back(point_quad(6, 6, 0, 0, 8'h10));
    quad_list[6].push_back(point_quad(6, 6, 9, 1, 8'h10));
    quad_list[7].push_back(point_quad(7, 7, 4, 1, 8'h10));
    quad_list[7].push_back(point_quad(7, 7, 4, 2, 8'h10));
    quad_list[7].push_back(point_quad(7, 7, 4095, 0, 8'h10));
  endtask

  task automatic run_lists(input string label);
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_LIST, 600);
    end
    while (outstanding() > 0 || quad_lists_left() > 0) begin
      core_cycles(16);
    end
    stop_traffic();
    wait_idle(label);
  endtask

  function automatic int quad_lists_left();
    int total;
    total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      total += quad_list[p].size();
    end
    return total;
  endfunction

  // Random lanes around a map's right and bottom edges
  task automatic edge_random_lists(input int count);
    descriptor_t descriptor;
    quad_t       quad;
    int          map;
    for (int p = 0; p < PARTITIONS; p++) begin
      map        = p;
      descriptor = core_desc[map];
      for (int i = 0; i < count; i++) begin
        quad = empty_quad(p, map);
        for (int lane = 0; lane < 4; lane++) begin
          if (chance(80)) begin
            quad = with_lane(quad, lane,
                             256 * (2 * (int'(descriptor.width) % 2048) + random_range(-3, 2)) + random_range(0, 255),
                             256 * (2 * (int'(descriptor.height) % 2048) + random_range(-3, 2)) + random_range(0, 255),
                             random_range(0, 8'h5f), random_range(0, 2), random_range(-100, 100),
                             random_range(-100, 100));
          end
        end
        quad_list[p].push_back(quad);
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
    run_lists("edge lists");
    flush("edge flush");
    if (!drop_exact) begin
      fail("edges: the drop count could not be predicted");
    end

    // Second epoch around each map's right and bottom edges
    disable_map(0);
    program_map(0, make_descriptor(37'h00_0001_0000, 16, 12, 8, 4, 1'b1));
    edge_random_lists(12);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 60;
    run_lists("edge random lists");
    flush("edge random flush");
    void'(check_image("edges final", 1'b1));
    if (!drop_exact) begin
      fail("edges: the drop count could not be predicted in the second epoch");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: long L2 stall
  // --------------------------------------------------------------------------

  task automatic test_stall();
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, 0, 5));
    end
    l2_mode = L2_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = simple_traffic(TRAFFIC_WORKLOAD, 1000);
    end
    core_cycles(250);
    l2_mode = L2_HOLD_LOW;
    core_cycles(1500);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 40;
    core_cycles(800);
    l2_mode = L2_ALWAYS;
    core_cycles(300);
    stop_traffic();
    wait_idle("stall traffic");
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 60;
    flush("stall flush");
    void'(check_image("stall final", 1'b1));
    $display("FIGURE stall_latency_cycles %0d", timed_latency_max);
    note($sformatf("stall: largest latency of any quad %0d", any_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: random quads, conflicts, wide footprints
  // --------------------------------------------------------------------------

  task automatic test_random();
    traffic_t t;
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, make_descriptor(37'(m) * 37'h0100_0000 + 37'(random_range(0, 4095)), 80 + m, 70, 64 + m,
                                     random_range(2, 6), m != 6));
    end
    l2_mode          = L2_BURSTS;
    l2_ready_percent = 80;
    for (int p = 0; p < PARTITIONS; p++) begin
      t               = random_traffic(0, 7, 10 * p, 8, 40, random_range(300, 1000));
      t.lod_max       = 8'h2f;
      t.aniso_max     = 4;
      t.axis_max      = 160;
      t.empty_percent = 3;
      t.spread        = 700;
      traffic[p]      = t;
    end
    core_cycles(1500);
    flush("random flush in traffic");
    core_cycles(800);
    stop_traffic();
    wait_idle("random traffic");
    flush("random final flush");
    void'(check_image("random final", 1'b1));
    note($sformatf("random: %0d quads, %0d L2 writes, largest latency %0d", record_quad.size(), l2_writes,
                   any_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Reset tests
  // --------------------------------------------------------------------------

  // Region size 1 and LOD 0: footprints do not depend on the region size field
  task automatic reset_traffic(input int rate, input int area_y);
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic[p] = random_traffic(p, p, 8 * p, area_y, 16, rate);
    end
  endtask

  task automatic program_all(input int generation);
    for (int m = 0; m < MAPS; m++) begin
      program_map(m, standard_descriptor(m, generation, 0));
    end
  endtask

  // One quad of partition 6 at a line that marks the sweep step
  task automatic sweep_quad(input int step, input int map);
    quad_list[6].push_back(with_lane(empty_quad(6, map), 0, inner_position(2 * (step % 24)),
                                     inner_position(40 + step / 24), 0, 0, 0, 0));
    traffic[6] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_idle("sweep quad");
    traffic[6].kind = TRAFFIC_OFF;
  endtask

  task automatic wait_not_busy(input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BUSY] && polls < STATUS_POLLS);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS.flush_busy stuck", label));
    end
  endtask

  // A core reset in each core cycle of a flush request
  task automatic sweep_core_reset_over_flush(input int steps);
    logic [31:0] status;
    bit          seen_done;
    for (int step = 0; step < steps; step++) begin
      sweep_quad(step, 6);
      arm_flush_watch();
      fork
        apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
        begin
          @(posedge apb_clk);
          core_cycles(step);
          reset_jitter();
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      wait_flush_end("core reset in flush", status, seen_done);
      flush_watch = 1'b0;
      if (seen_done || status[STATUS_DONE] || !status[STATUS_ABORTED]) begin
        fail($sformatf("core reset %0d cycles into a flush: STATUS %h, done seen %0b", step, status, seen_done));
      end
      wait_core_ready("core reset in flush");
    end
  endtask

  // A core reset just after the last L2 write of a flush: exactly one of done and aborted
  task automatic sweep_core_reset_over_flush_end(input int steps);
    logic [31:0] status;
    bit          seen_done;
    int          lines;
    longint      writes_start;
    for (int step = 0; step < steps; step++) begin
      sweep_quad(step + 100, 6);
      core_cycles(150);
      lines = 0;
      for (int b = 0; b < BANKS; b++) begin
        lines += partition_model[6].banks[b].valid_lines();
      end
      writes_start = l2_writes;
      arm_flush_watch();
      fork
        apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
        begin
          while (l2_writes < writes_start + lines) begin
            @(posedge core_clk);
          end
          core_cycles(step);
          reset_jitter();
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      wait_flush_end("core reset at flush end", status, seen_done);
      flush_watch = 1'b0;
      if (status[STATUS_DONE] == status[STATUS_ABORTED]) begin
        fail($sformatf("core reset %0d cycles after the last flush write: STATUS %h", step, status));
      end
      note($sformatf("core reset %0d cycles after the last of %0d flush writes: %s", step, lines,
                     status[STATUS_DONE] ? "done" : "aborted"));
      wait_core_ready("core reset at flush end");
    end
  endtask

  // A core reset in each core cycle of a descriptor copy: the write completes and the copy holds it
  task automatic sweep_core_reset_over_descriptor(input int steps);
    descriptor_t descriptor;
    logic [31:0] ignored;
    for (int step = 0; step < steps; step++) begin
      descriptor      = standard_descriptor(6, 2 + step % 6, 0);
      descriptor.base = descriptor.base + 37'(step * 4096);
      disable_map(6);
      apb_write(map_register(6, 0), descriptor.base[31:0], 1'b0, 1'b1);
      apb_write(map_register(6, 4), {27'd0, descriptor.base[36:32]}, 1'b0, 1'b1);
      apb_write(map_register(6, 8), size_word(descriptor), 1'b0, 1'b1);
      fork
        apb_write(map_register(6, 12), ctrl_word(descriptor), 1'b0, 1'b0);
        begin
          @(posedge apb_clk);
          core_cycles(step);
          reset_jitter();
          prime_offers(step % 8);
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      register_desc[6] = descriptor;
      core_desc[6]     = descriptor;
      expect_map_registers(6, descriptor, "descriptor after core reset");
      wait_core_ready("core reset in descriptor copy");
      sweep_quad(step, 6);
      wait_idle("descriptor sweep");
      flush("descriptor sweep flush");
    end
  endtask

  // Core reset alone, of the minimum length, at random points of busy traffic
  task automatic test_core_reset();
    logic [31:0] data;
    program_all(0);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 85;
    for (int round = 0; round < 3; round++) begin
      reset_traffic(700, 4 + 10 * round);
      core_cycles(random_range(150, 600));
      note($sformatf("core reset %0d in traffic", round));
      core_reset_with_access("core reset in traffic", round);
      core_cycles(300);
      flush("flush after core reset");
    end
    stop_traffic();
    wait_idle("core reset traffic");

    // A write during a long core reset completes at once and is copied when the reset ends
    core_rst_n = 1'b0;
    apb_cycles(6);
    apb_write(map_register(7, 12), ctrl_word(register_desc[7]) & 32'h7fff_ffff, 1'b0, 1'b1);
    apb_write(map_register(7, 0), 32'h0000_7700, 1'b0, 1'b1);
    apb_write(map_register(7, 12), ctrl_word(register_desc[7]), 1'b0, 1'b1);
    register_desc[7].base[31:0] = 32'h0000_7700;
    core_desc[7]                = register_desc[7];
    prime_offers(5);
    apb_cycles(2);
    reset_jitter();
    core_rst_n = 1'b1;
    apb_read(STATUS_ADDRESS, data, 1'b0);
    wait_core_ready("long core reset");
    traffic[7] = random_traffic(7, 7, 60, 60, 8, 500);
    core_cycles(200);
    traffic[7].kind = TRAFFIC_OFF;
    wait_idle("after long core reset");
    flush("flush after long core reset");

    sweep_core_reset_over_flush(36);
    sweep_core_reset_over_flush_end(10);
    sweep_core_reset_over_descriptor(30);

    reset_traffic(800, 60);
    core_cycles(300);
    stop_traffic();
    wait_idle("core reset final traffic");
    flush("core reset final flush");
    void'(check_image("core reset final", 1'b1));
  endtask

  // Bench view after an APB reset: registers and core copy at reset values
  task automatic maps_after_apb_reset(input int generation);
    for (int m = 0; m < MAPS; m++) begin
      register_desc[m] = '0;
      core_desc[m]     = '0;
      alt_desc[m]      = standard_descriptor(m, generation, 0);
    end
  endtask

  // Lines cached from here on may reach the L2 under the maps written next
  task automatic reprogram_after_apb_reset(input int first_map, input int last_map);
    for (int m = first_map; m <= last_map; m++) begin
      program_map(m, alt_desc[m]);
    end
    for (int m = 0; m < MAPS; m++) begin
      alt_desc[m] = '0;
    end
    accept_must = 1'b1;
  endtask

  // APB reset (and core reset with it), then the checks that follow every such reset
  task automatic apb_reset_round(input string label, input int generation, input bit also_core, input int sweep_step,
                                 input int first_map, input int last_map);
    logic [31:0] data;
    descriptor_t probe;
    accept_must = 1'b0;
    if (sweep_step >= 0) begin
      probe = standard_descriptor(7, 7, 0);
      disable_map(7);
      apb_write(map_register(7, 0), probe.base[31:0], 1'b0, 1'b1);
      fork
        apb_transfer(1'b1, map_register(7, 12), ctrl_word(probe), data);
        begin
          @(posedge apb_clk);
          core_cycles(sweep_step);
          reset_jitter();
          pulse_resets(also_core, 1'b1, RESET_MIN_NS);
        end
      join
    end else begin
      reset_jitter();
      pulse_resets(also_core, 1'b1, RESET_MIN_NS);
    end
    maps_after_apb_reset(generation);

    // First APB cycle after the reset: a write that must land
    apb_transfer(1'b1, map_register(0, 0), alt_desc[0].base[31:0], data);
    if (!apb_last_done || apb_last_error) begin
      fail($sformatf("%s: write in the first APB cycle after reset failed", label));
    end
    register_desc[0].base[31:0] = alt_desc[0].base[31:0];
    expect_map_registers(0, register_desc[0], {label, ": first write"});
    expect_map_registers(7, '0, {label, ": probe map after reset"});
    wait_core_ready(label);
    wait_not_busy(label);

    // Every map is disabled in the core copy, the probe map too
    quad_list[7].push_back(with_lane(empty_quad(7, 7), 0, inner_position(3), inner_position(3), 0, 0, 0, 0));
    traffic[7] = simple_traffic(TRAFFIC_LIST, 1000);
    wait_idle({label, ": probe"});
    traffic[7].kind = TRAFFIC_OFF;
    flush({label, ": flush with every map disabled"});
    reprogram_after_apb_reset(first_map, last_map);
  endtask

  task automatic test_apb_reset(input bit also_core);
    string label;
    label = also_core ? "both resets" : "APB reset";
    program_all(0);
    l2_mode          = L2_RANDOM;
    l2_ready_percent = 85;

    // In traffic, then reprogrammed; each phase draws lines from its own rows
    for (int round = 0; round < 3; round++) begin
      reset_traffic(700, 4 + 10 * round);
      core_cycles(random_range(150, 500));
      note($sformatf("%s %0d in traffic", label, round));
      reset_traffic(700, 40 + 10 * round);
      apb_reset_round(label, 1 + round, also_core, -1, 0, MAPS - 1);
      reset_traffic(700, 80 + 10 * round);
      core_cycles(200);
    end
    stop_traffic();
    wait_idle(label);
    flush({label, " flush"});

    // Core released first: no quad before the APB side has copied the maps
    if (also_core) begin
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
      #(RESET_MIN_NS);
      core_rst_n       = 1'b1;
      expect_not_ready = 1'b1;
      #(300.0);
      expect_not_ready = 1'b0;
      apb_rst_n        = 1'b1;
      maps_after_apb_reset(9);
      wait_core_ready("core released first");
      reprogram_after_apb_reset(5, 7);
    end

    // Reset in each core cycle of a descriptor copy
    for (int step = 0; step < 30; step++) begin
      traffic[6] = random_traffic(6, 6, 0, 0, 4, 300);
      core_cycles(30);
      traffic[6].kind = TRAFFIC_OFF;
      apb_reset_round({label, " in descriptor copy"}, 4 + step % 3, also_core, step, 5, 7);
    end

    // Reset in each core cycle of a flush request
    for (int step = 0; step < 20; step++) begin
      traffic[5] = random_traffic(5, 5, 0, 0, 4, 300);
      core_cycles(30);
      traffic[5].kind = TRAFFIC_OFF;
      wait_idle("flush sweep quads");
      accept_must = 1'b0;
      fork
        apb_write(CONTROL_ADDRESS, 32'd1, 1'b0, 1'b1);
        begin
          @(posedge apb_clk);
          core_cycles(step);
          reset_jitter();
          pulse_resets(also_core, 1'b1, RESET_MIN_NS);
        end
      join
      maps_after_apb_reset(1 + step % 3);
      expect_map_registers(5, '0, "map 5 after reset in flush");
      wait_core_ready("reset in flush");
      wait_not_busy("reset in flush");
      reprogram_after_apb_reset(5, 7);
      flush("flush after reset in flush");
    end

    program_all(8);
    reset_traffic(800, 100);
    core_cycles(300);
    stop_traffic();
    wait_idle({label, " final traffic"});
    flush({label, " final flush"});
    void'(check_image({label, " final"}, 1'b1));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    real watchdog_ns;
    core_period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    begin
      real period;
      period = 0.943;
      if ($value$plusargs("period_ns=%f", period)) begin
        note($sformatf("core_clk period %0.4f ns", period));
      end
      core_high_ns = real'(longint'(period * 500.0)) / 1000.0;
      core_low_ns  = period - core_high_ns;
      apb_phase_ns = 0.317 + real'(hash_word(32'(seed)) % 4000) / 1000.0;
      core_period_ns = period;
    end
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'(random_word());
    initialise();
    note($sformatf("test %s seed %0d, apb_clk phase %0.3f ns", test_name, seed, apb_phase_ns));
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
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d quads accepted, %0d completions, %0d L2 writes, %0d flushes, %0d core cycles",
                   record_quad.size(), completions, l2_writes, flushes_done, cycle));
    bench_done = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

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
