// ============================================================================
// sfb_top_tb_pkg.sv
// Stimulus and scoreboard of the top-level testbench
// ============================================================================

`ifndef SFB_TOP_TB_PKG_SV
`define SFB_TOP_TB_PKG_SV

package sfb_top_tb_pkg;

  import sfb_model_pkg::*;
  import sfb_hold_edges_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and kinds
  // --------------------------------------------------------------------------

  localparam int PARTITIONS       = 8;
  localparam int MAPS             = 8;
  localparam int LATENCY_LIMIT    = 10;

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_RANDOM   = 1;
  localparam int TRAFFIC_WORKLOAD = 2;
  localparam int TRAFFIC_HAZARD   = 3;
  localparam int TRAFFIC_LIST     = 4;
  localparam int TRAFFIC_PRESSURE = 5;

  localparam int STEER_EDGE       = 6;
  localparam int COMPLETE_EDGE    = 9;
  localparam int PRESSURE_ROW     = 3;
  localparam int EIGHT_UPDATES    = 8;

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
    int limit;
    int gap;
  } traffic_t;

  // --------------------------------------------------------------------------
  // Descriptor helpers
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

  // Disjoint windows per map and generation, so that a wrong base shows
  function automatic descriptor_t standard_descriptor(input int map, input int generation, input int region_log2);
    return make_descriptor(37'(map) * 37'h0080_0000 + 37'(generation) * 37'h0008_0000 + 37'h100, 64, 64, 64,
                           region_log2, 1'b1);
  endfunction

  function automatic logic [31:0] ctrl_word(input descriptor_t descriptor);
    return {descriptor.enable, 11'd0, descriptor.region_log2, 4'd0, descriptor.pitch};
  endfunction

  function automatic logic [31:0] size_word(input descriptor_t descriptor);
    return {4'd0, descriptor.height, 4'd0, descriptor.width};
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

  function automatic traffic_t random_traffic(input int map_low, input int map_high, input int area_x,
                                              input int area_y, input int size, input int rate);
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
    t.limit         = 0;
    t.gap           = 0;
    return t;
  endfunction

  function automatic traffic_t simple_traffic(input int kind, input int rate);
    traffic_t t;
    t      = random_traffic(0, 0, 0, 0, 1, rate);
    t.kind = kind;
    return t;
  endfunction

  // --------------------------------------------------------------------------
  // Eviction column probes
  // --------------------------------------------------------------------------

  // Written by the probe modules bound into each relay and receive buffer. A
  // netlist build instantiates neither module, so no probe binds there.
  int          probe_relays    = 0;
  int          probe_receivers = 0;
  string       probe_misplaced = "";
  bit          probe_relay_bound    [PARTITIONS];
  bit          probe_receiver_bound [PARTITIONS];
  logic [7:0]  probe_credits        [PARTITIONS];
  logic        probe_credit_land    [PARTITIONS];
  logic        probe_fwd_valid      [PARTITIONS];
  logic        probe_idle           [PARTITIONS];
  logic        probe_land_valid     [PARTITIONS];
  logic [7:0]  probe_count          [PARTITIONS];
  logic        probe_credit_return  [PARTITIONS];
  logic [7:0]  probe_grant_left     [PARTITIONS];

  // Bus index of a probe from its path, else -1
  function automatic int column_probe_index(input string path, input bit receiver);
    string head;
    string tail;
    int    index;
    head = receiver ? "sfb_top_tb.dut.gen_receiver[" : "sfb_top_tb.dut.gen_relay[";
    tail = receiver ? "].u_evict_receiver." : "].u_evict_relay.";
    if (path.len() < head.len() + 1 + tail.len() || path.substr(0, head.len() - 1) != head) begin
      return -1;
    end
    index = path.getc(head.len()) - "0";
    if (index < 0 || index >= PARTITIONS ||
        path.substr(head.len() + 1, head.len() + tail.len()) != tail) begin
      return -1;
    end
    return index;
  endfunction

  function automatic void column_probe_register(input string path, input bit receiver, output int index);
    index = column_probe_index(path, receiver);
    if (index < 0 || (receiver ? probe_receiver_bound[index] : probe_relay_bound[index])) begin
      probe_misplaced = {probe_misplaced, " ", path};
      index = -1;
    end else if (receiver) begin
      probe_receiver_bound[index] = 1'b1;
      probe_receivers++;
    end else begin
      probe_relay_bound[index] = 1'b1;
      probe_relays++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor copy probe
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                    clear;
    logic                    request;
    logic                    copy_all;
    logic [2:0]              copy_map;
    logic                    acknowledge;
    descriptor_t [MAPS-1:0]  apb;
    descriptor_t [MAPS-1:0]  core;
  } copy_sample_t;

  // Written by the probe bound into the core's descriptor copy, which a
  // netlist build does not instantiate
  int           copy_probes          = 0;
  string        copy_probe_misplaced = "";
  copy_sample_t probe_copy;

  function automatic void copy_probe_register(input string path, output bit bound);
    bound = (path == "sfb_top_tb.dut.u_descriptor_copy.u_copy_probe") && (copy_probes == 0);
    if (bound) begin
      copy_probes++;
    end else begin
      copy_probe_misplaced = {copy_probe_misplaced, " ", path};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and scoreboard
  // --------------------------------------------------------------------------

  class sfb_top_scoreboard;

    // Settings
    int                 seed;
    longint unsigned    random_state;
    int                 errors;
    int                 printed;
    descriptor_t        register_desc [MAPS];
    descriptor_t        core_desc     [MAPS];
    descriptor_t        alt_desc      [MAPS];
    bit                 accept_must;

    // Traffic
    traffic_t           traffic       [PARTITIONS];
    int                 generated     [PARTITIONS];
    int                 workload_new  [PARTITIONS];
    logic [7:0]         next_tag      [PARTITIONS];
    quad_t              quad_list     [PARTITIONS][$];
    int                 blocking      [PARTITIONS];
    int                 pause_left    [PARTITIONS];

    // Accepted quads
    quad_t              record_quad      [$];
    int                 record_partition [$];
    longint             record_accept    [$];
    bit                 record_must      [$];
    bit                 record_flushed   [$];
    descriptor_t        record_desc      [$];
    descriptor_t        record_alt       [$];
    bit                 record_timed     [$];
    bit                 record_plain     [$];
    int                 record_first     [$];
    int                 record_count     [$];
    update_t            update_store     [$];
    int                 pending          [PARTITIONS][$];
    longint             accepted         [PARTITIONS];

    // Quads timed in a stream against the quad ahead
    bit                 chain_watch;
    bit                 record_chained   [$];
    bit                 record_free      [$];
    int                 record_steer     [$];
    int                 record_load_at   [$];
    int                 record_split     [$];
    int                 load_store       [$];
    longint             record_done      [$];
    longint             last_done        [PARTITIONS];
    sfb_hold_edges      hold_edges       [PARTITIONS];
    int                 chain_checked;
    int                 chain_early;
    int                 chain_latency_max;
    int                 pressure_x       [PARTITIONS];
    int                 pressure_count   [PARTITIONS];

    // Figures
    bit                 window_open;
    longint             window_accepted  [PARTITIONS];
    int                 timed_latency_max;
    int                 timed_latency_min;
    int                 any_latency_max;
    int                 timed_quads;
    longint             completions;
    int                 quads_in_flush;
    bit                 flush_watch;

    // Reference banks; DROP_COUNT is judged as its rise over an epoch between flushes
    sfb_partition_model partition_model  [PARTITIONS];
    int unsigned        epoch_drops;
    bit                 epoch_exact;
    bit                 baseline_valid;
    logic [31:0]        baseline;

    // Evictions of each partition in the epoch that the last flush closed
    int                 epoch_evictions [PARTITIONS];
    int                 epoch_written;
    bit                 epoch_distinct;
    bit                 lines_exact;
    longint             epoch_l2_start;

    // L2 image
    logic [63:0]        l2_image [logic [36:0]];
    longint             l2_writes;

    function new(input int seed);
      this.seed         = seed;
      this.random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
      void'(random_word());
      errors            = 0;
      printed           = 0;
      accept_must       = 1'b1;
      for (int m = 0; m < MAPS; m++) begin
        register_desc[m] = '0;
        core_desc[m]     = '0;
        alt_desc[m]      = '0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic[p]         = simple_traffic(TRAFFIC_OFF, 0);
        generated[p]       = 0;
        workload_new[p]    = 0;
        next_tag[p]        = 8'(17 * p);
        blocking[p]        = 0;
        pause_left[p]      = 0;
        accepted[p]        = 0;
        window_accepted[p] = 0;
        partition_model[p] = new();
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        last_done[p]      = 0;
        hold_edges[p]     = new();
        pressure_x[p]     = 1;
        pressure_count[p] = 0;
      end
      chain_watch       = 1'b0;
      chain_checked     = 0;
      chain_early       = 0;
      chain_latency_max = 0;
      window_open       = 1'b0;
      timed_latency_max = 0;
      timed_latency_min = 1000000;
      any_latency_max   = 0;
      timed_quads       = 0;
      completions       = 0;
      quads_in_flush    = 0;
      flush_watch       = 1'b0;
      epoch_drops       = 0;
      epoch_exact       = 1'b1;
      baseline_valid    = 1'b1;
      baseline          = '0;
      l2_writes         = 0;
      lines_exact       = 1'b1;
      epoch_l2_start    = 0;
    endfunction

    function void fail(input string message);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("ERROR %s", message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0];
    endfunction

    function int random_range(input int low, input int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Quads
    // ------------------------------------------------------------------------

    function logic [31:0] region_vector();
      logic [31:0] vector;
      for (int m = 0; m < MAPS; m++) begin
        vector[4 * m +: 4] = core_desc[m].region_log2;
      end
      return vector;
    endfunction

    function quad_t empty_quad(input int p, input int map);
      quad_t quad;
      quad        = '0;
      quad.tag    = next_tag[p];
      quad.map    = map[2:0];
      next_tag[p] = next_tag[p] + 8'd1;
      return quad;
    endfunction

    function quad_t with_lane(input quad_t quad, input int lane, input int u, input int v, input int lod,
                              input int aniso, input int axis_u, input int axis_v);
      quad_t result;
      result                         = quad;
      result.lane_mask[lane]         = 1'b1;
      result.u[20 * lane +: 20]      = u[19:0];
      result.v[20 * lane +: 20]      = v[19:0];
      result.lod[8 * lane +: 8]      = lod[7:0];
      result.aniso[4 * lane +: 4]    = aniso[3:0];
      result.axis_u[12 * lane +: 12] = axis_u[11:0];
      result.axis_v[12 * lane +: 12] = axis_v[11:0];
      return result;
    endfunction

    // Position inside a line with a margin from its edges, in 1/256 region
    function int inner_position(input int line);
      return 512 * line + random_range(154, 358);
    endfunction

    function quad_t point_quad(input int p, input int map, input int region_x, input int region_y, input int lod);
      return with_lane(empty_quad(p, map), 0, 256 * region_x + 128, 256 * region_y + 128, lod, 0, 0, 0);
    endfunction

    function quad_t line_quad(input int p, input int map, input int line_x, input int line_y);
      return with_lane(empty_quad(p, map), 0, inner_position(line_x), inner_position(line_y), 0, 0, 0, 0);
    endfunction

    // Conflict-free: merged updates in distinct banks, lanes of two lines at most
    function bit quad_is_plain(input quad_t quad);
      logic [31:0] vector;
      vector = region_vector();
      return quad_lane_lines(quad, vector) <= 2 && bank_load(quad_updates(quad, vector)) <= 1;
    endfunction

    // Fill 128 blocks (every set full), then hot blocks and one new line every eighth quad
    function quad_t workload_quad(input int p);
      quad_t quad;
      int    n;
      int    block_x;
      int    block_y;
      int    line_x;
      int    line_y;
      int    lane_line;
      int    index;
      n    = generated[p];
      quad = empty_quad(p, p);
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
      if (n < 128) begin
        block_x = 2 * (n % 16);
        block_y = 2 * (n / 16);
      end else begin
        block_x = 2 * random_range(0, 3);
        block_y = 0;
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
    function quad_t hazard_quad(input int p);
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
        quad = with_lane(quad, lane, 256 * (2 * line_x + (region & 1)) + 128,
                         256 * (2 * line_y + (region >> 1)) + 128, 16 * p, 0, 0, 0);
      end
      return quad;
    endfunction

    function quad_t random_quad(input int p);
      quad_t    quad;
      traffic_t t;
      int       centre_u;
      int       centre_v;
      t        = traffic[p];
      quad     = empty_quad(p, random_range(t.map_low, t.map_high));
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

    // Lane on one line, a point inside its lower left region
    function quad_t with_line(input quad_t quad, input int lane, input int line_x, input int line_y);
      return with_lane(quad, lane, 512 * line_x + 300, 512 * line_y + 300, 0, 0, 0, 0);
    endfunction

    // New lines of the partition's own map with a region size of 256 texels
    // in every quad. Most have one lane at u = 1024 x, v = 1024 y + 512 and
    // level 1, whose kernel of one unit reaches lines 2x - 1 and 2x by 2y and
    // 2y + 1, one in each bank, in two line split cycles. In each round of
    // twelve, two quads take one line, one takes two lines in one bank and
    // one in another, and one takes four lines in one bank. Three more add a
    // second lane 1024 lines to the right and one line lower, on lines
    // 2x + 1023 and 2x + 1024 by 2y + 1 and 2y + 2. Line split then gives
    // rows 2y and 2y + 1 of the two lanes in its first cycle and the rows
    // below in its second, four updates in distinct banks in each.
    function quad_t pressure_quad(input int p);
      quad_t quad;
      int    x;
      int    y;
      int    kind;
      int    lines_expected;
      int    steer_expected;
      int    updates_expected;
      int    loads [$];
      x                = pressure_x[p];
      y                = PRESSURE_ROW;
      kind             = pressure_count[p] % 12;
      quad             = empty_quad(p, p);
      updates_expected = 0;
      case (kind)
        1, 6, 11: begin
          if (1024 * x + 524288 > 1048575) begin
            fail($sformatf("bench: pressure quads of partition %0d have run off the grid", p));
          end
          quad             = with_lane(quad, 0, 1024 * x, 1024 * y + 512, 8'h10, 0, 0, 0);
          quad             = with_lane(quad, 1, 1024 * x + 524288, 1024 * y + 1024, 8'h10, 0, 0, 0);
          lines_expected   = 4;
          steer_expected   = 2;
          updates_expected = EIGHT_UPDATES;
          pressure_x[p]    = x + 1;
        end
        3, 8: begin
          quad           = with_line(quad, 0, 2 * x, 2 * y);
          lines_expected = 1;
          steer_expected = 1;
          pressure_x[p]  = x + 1;
        end
        5: begin
          quad           = with_line(quad, 0, 2 * x - 1, 2 * y);
          quad           = with_line(quad, 1, 2 * x + 1, 2 * y);
          quad           = with_line(quad, 2, 2 * x, 2 * y + 1);
          lines_expected = 1;
          steer_expected = 2;
          pressure_x[p]  = x + 2;
        end
        10: begin
          for (int lane = 0; lane < 4; lane++) begin
            quad = with_line(quad, lane, 2 * x - 1 + 2 * lane, 2 * y);
          end
          lines_expected = 1;
          steer_expected = 4;
          pressure_x[p]  = x + 4;
        end
        default: begin
          quad           = with_lane(quad, 0, 1024 * x, 1024 * y + 512, 8'h10, 0, 0, 0);
          lines_expected = 4;
          steer_expected = 2;
          pressure_x[p]  = x + 1;
        end
      endcase
      pressure_count[p]++;
      line_split_loads(quad, region_vector(), loads);
      if (quad_lane_lines(quad, region_vector()) != lines_expected || loads.sum() != steer_expected ||
          (updates_expected != 0 &&
           (quad_updates(quad, region_vector(), 1'b1).size() != updates_expected || loads.size() != 2))) begin
        fail($sformatf("bench: pressure quad of kind %0d has %0d lines in a lane, %0d Steer cycles in %0d Line split cycles and %0d updates",
                       kind, quad_lane_lines(quad, region_vector()), loads.sum(), loads.size(),
                       quad_updates(quad, region_vector(), 1'b1).size()));
      end
      return quad;
    endfunction

    // Next quad to offer, drawn with the partition's rate after the traffic's gap
    function bit next_offer(input int p, output quad_t quad);
      quad = '0;
      if (traffic[p].kind == TRAFFIC_OFF || (traffic[p].limit > 0 && generated[p] >= traffic[p].limit)) begin
        return 1'b0;
      end
      if (pause_left[p] > 0) begin
        pause_left[p]--;
        return 1'b0;
      end
      if (int'(random_word() % 1000) >= traffic[p].rate) begin
        return 1'b0;
      end
      case (traffic[p].kind)
        TRAFFIC_WORKLOAD: quad = workload_quad(p);
        TRAFFIC_HAZARD:   quad = hazard_quad(p);
        TRAFFIC_RANDOM:   quad = random_quad(p);
        TRAFFIC_PRESSURE: quad = pressure_quad(p);
        default: begin
          if (quad_list[p].size() == 0) begin
            return 1'b0;
          end
          quad = quad_list[p].pop_front();
        end
      endcase
      generated[p]++;
      pause_left[p] = traffic[p].gap;
      return 1'b1;
    endfunction

    function int lists_left();
      int total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        total += quad_list[p].size();
      end
      return total;
    endfunction

    function void stop_traffic();
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic[p].kind = TRAFFIC_OFF;
        pause_left[p]   = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance and completion
    // ------------------------------------------------------------------------

    function void accept_quad(input int p, input quad_t quad, input longint cycle, input bit core_running);
      update_queue_t updates;
      int            loads [$];
      int            id;
      bit            plain;
      partition_model[p].cfg_region_log2 = region_vector();
      plain   = quad_is_plain(quad);
      updates = partition_model[p].accept(quad);
      line_split_loads(quad, region_vector(), loads);
      id      = record_quad.size();
      record_quad.push_back(quad);
      record_partition.push_back(p);
      record_accept.push_back(cycle);
      record_must.push_back(accept_must && core_running);
      record_flushed.push_back(1'b0);
      record_desc.push_back(core_desc[quad.map]);
      record_alt.push_back(alt_desc[quad.map]);
      record_timed.push_back(plain && blocking[p] == 0);
      record_plain.push_back(plain);
      record_chained.push_back(chain_watch);
      record_free.push_back(quad_lane_lines(quad, region_vector()) <= 4 && loads.sum() == loads.size());
      record_steer.push_back(loads.sum());
      record_load_at.push_back(load_store.size());
      record_split.push_back(loads.size());
      foreach (loads[i]) begin
        load_store.push_back(loads[i]);
      end
      record_done.push_back(-1);
      record_first.push_back(update_store.size());
      record_count.push_back(updates.size());
      foreach (updates[i]) begin
        update_store.push_back(updates[i]);
      end
      if (!plain) begin
        blocking[p]++;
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

    // Seen at the edge after the one that registered cpl_valid; latency counts edges from acceptance to that one
    function void completion(input int p, input logic [7:0] tag, input longint cycle);
      int id;
      int latency;
      if (pending[p].size() == 0) begin
        fail($sformatf("partition %0d: completion tag %h at cycle %0d with no quad outstanding", p, tag, cycle));
        return;
      end
      id      = pending[p].pop_front();
      latency = int'(cycle - 1 - record_accept[id]);
      completions++;
      if (!record_plain[id]) begin
        blocking[p]--;
      end
      if (tag !== record_quad[id].tag) begin
        fail($sformatf("partition %0d: completion tag %h at cycle %0d, expected %h", p, tag, cycle,
                       record_quad[id].tag));
      end
      if (latency > any_latency_max) begin
        any_latency_max = latency;
      end
      record_done[id] = cycle - 1;
      if (record_chained[id]) begin
        chain_judge(p, id);
      end
      record_holds(p, id);
      last_done[p] = cycle - 1;
      if (record_timed[id]) begin
        timed_quads++;
        if (latency > timed_latency_max) begin
          timed_latency_max = latency;
        end
        if (latency < timed_latency_min) begin
          timed_latency_min = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("partition %0d: conflict-free quad tag %h took %0d cycles", p, tag, latency));
        end
      end
    endfunction

    // Edge by which a quad in a stream must complete. Its own latency is 8
    // edges and one per Steer cycle, to which specification section 4.1 adds
    // the edges after its acceptance at which quads ahead of it still hold
    // Line split or Steer. It may also complete right behind the quad ahead,
    // two edges for a quad without a bank conflict and its Steer cycles and
    // one more with a conflict, which covers a quad ahead that waited in
    // Steer for entries (section 4.5).
    function longint chain_bound(input int id, input longint ahead_done);
      longint own;
      longint behind;
      own    = record_accept[id] + COMPLETE_EDGE - 1 + record_steer[id] + held_after(id);
      behind = ahead_done + (record_free[id] ? 2 : record_steer[id] + 1);
      return (own > behind) ? own : behind;
    endfunction

    // Hold edges of the quads ahead that fall after the quad's acceptance
    function int held_after(input int id);
      return hold_edges[record_partition[id]].count_after(record_accept[id]);
    endfunction

    // The figure is the latency less the edges allowed for the quads ahead
    function void chain_judge(input int p, input int id);
      longint bound;
      int     allowed;
      int     held;
      int     figure;
      bound   = chain_bound(id, last_done[p]);
      held    = held_after(id);
      allowed = COMPLETE_EDGE - 1 + record_steer[id];
      figure  = int'(record_done[id] - bound) + allowed;
      chain_checked++;
      if (record_done[id] < record_accept[id] + allowed + held) begin
        chain_early++;
      end
      if (record_done[id] > bound) begin
        fail($sformatf("partition %0d: quad tag %h of %0d Steer cycles: latency %0d, %0d edges after the quad ahead; at most %0d with %0d held by quads ahead, or %0d behind it",
                       p, record_quad[id].tag, record_steer[id], record_done[id] - record_accept[id],
                       record_done[id] - last_done[p], allowed + held, held,
                       record_free[id] ? 2 : record_steer[id] + 1));
      end
      if (record_free[id] && figure > chain_latency_max) begin
        chain_latency_max = figure;
      end
    endfunction

    // A completed quad's hold edges, less those no quad in flight can count
    function void record_holds(input int p, input int id);
      int loads [$];
      for (int index = 0; index < record_split[id]; index++) begin
        loads.push_back(load_store[record_load_at[id] + index]);
      end
      hold_edges[p].record(record_done[id] - (COMPLETE_EDGE - STEER_EDGE), loads);
      if (pending[p].size() == 0) begin
        hold_edges[p].clear();
      end else begin
        hold_edges[p].prune(record_accept[pending[p][0]]);
      end
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        total += pending[p].size();
      end
      return total;
    endfunction

    function void l2_write(input logic [36:0] address, input logic [63:0] data);
      l2_image[address] = (l2_image.exists(address) ? l2_image[address] : 64'd0) | data;
      l2_writes++;
    endfunction

    // ------------------------------------------------------------------------
    // Resets and flushes
    // ------------------------------------------------------------------------

    // Unflushed quads lose their guarantee when the core or the maps reset
    function void release_unflushed();
      for (int id = 0; id < record_quad.size(); id++) begin
        if (!record_flushed[id]) begin
          record_must[id] = 1'b0;
        end
      end
    endfunction

    function void release_map(input int map);
      for (int id = 0; id < record_quad.size(); id++) begin
        if (!record_flushed[id] && int'(record_quad[id].map) == map) begin
          record_must[id] = 1'b0;
        end
      end
    endfunction

    function void core_reset_released(input longint cycle);
      for (int p = 0; p < PARTITIONS; p++) begin
        pending[p].delete();
        hold_edges[p].clear();
        blocking[p] = 0;
        partition_model[p].reset();
      end
      epoch_drops    = 0;
      epoch_exact    = 1'b1;
      baseline_valid = 1'b1;
      baseline       = '0;
      lines_exact    = 1'b1;
      epoch_l2_start = l2_writes;
    endfunction

    // Whether the partition's last quad before stop_cycle was accepted at one of the three edges before it,
    // with no quad at the two edges ahead of that one
    function bit front_only_at_stop(input int p, input longint stop_cycle);
      longint last;
      longint ahead;
      last  = -1;
      ahead = -1;
      for (int id = record_quad.size() - 1; id >= 0 && ahead < 0; id--) begin
        if (record_partition[id] == p && record_accept[id] < stop_cycle) begin
          if (last < 0) begin
            last = record_accept[id];
          end else begin
            ahead = record_accept[id];
          end
        end
      end
      return last >= stop_cycle - 3 && (ahead < 0 || ahead <= last - 3);
    endfunction

    function void mark_flushed(input int p, input longint stop_cycle);
      for (int id = 0; id < record_quad.size(); id++) begin
        if (record_partition[id] == p && !record_flushed[id] && record_accept[id] < stop_cycle) begin
          record_flushed[id] = 1'b1;
        end
      end
    endfunction

    // Lines that reached the L2 stage this flush epoch while dropped
    function void account_drops();
      int          count_by_line [logic [24:0]];
      bit          written_address [logic [36:0]];
      logic [24:0] line;
      logic [36:0] address;
      int          drops;
      drops          = 0;
      epoch_written  = 0;
      epoch_distinct = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_model[p].flush();
        epoch_evictions[p] = 0;
        for (int b = 0; b < BANKS; b++) begin
          epoch_evictions[p] += partition_model[p].banks[b].expected.size();
          foreach (partition_model[p].banks[b].expected[i]) begin
            line = partition_model[p].banks[b].expected[i].eviction.line;
            if (!map_line(core_desc[line[24:22]], line, address)) begin
              drops++;
              count_by_line[line] = count_by_line.exists(line) ? count_by_line[line] + 1 : 1;
            end else begin
              epoch_written++;
              if (written_address.exists(address)) begin
                epoch_distinct = 1'b0;
              end
              written_address[address] = 1'b1;
            end
          end
          partition_model[p].banks[b].expected.delete();
        end
      end
      foreach (count_by_line[l]) begin
        if (count_by_line[l] > 1) begin
          epoch_exact = 1'b0;
        end
      end
      epoch_drops = drops;
    endfunction

    // Judge DROP_COUNT after a flush; returns 1 when the epoch was predictable
    function bit judge_drops(input string label, input logic [31:0] count, input bit quads_in_flight);
      bit judged;
      judged = epoch_exact && baseline_valid && !quads_in_flight;
      if (judged) begin
        if (count - baseline !== 32'(epoch_drops)) begin
          fail($sformatf("%s: DROP_COUNT %0d rose by %0d, expected %0d", label, count, count - baseline,
                         epoch_drops));
        end else begin
          $display("%s: DROP_COUNT %0d, rose by %0d as expected", label, count, epoch_drops);
        end
      end else begin
        $display("%s: DROP_COUNT %0d (this epoch not predicted)", label, count);
      end
      baseline       = count;
      baseline_valid = 1'b1;
      epoch_exact    = !quads_in_flight;
      return judged;
    endfunction

    // Lines of the epoch against the reference's evictions. Quads accepted during a flush are flushed by
    // the reference at once but stay in the banks, so such an epoch and the next are not judged. Lines to
    // distinct L2 words never merge, so each then gives exactly one write.
    function void judge_lines(input string label, input bit probed, input longint sent [PARTITIONS],
                              input longint taken [PARTITIONS], input bit quads_in_flight);
      longint total;
      longint written;
      written = l2_writes - epoch_l2_start;
      if (lines_exact && !quads_in_flight && epoch_distinct) begin
        if (written != longint'(epoch_written)) begin
          fail($sformatf("%s: %0d L2 writes, the reference evicts %0d lines to distinct words", label, written,
                         epoch_written));
        end else begin
          $display("%s: %0d L2 writes, one for each line", label, written);
        end
      end
      if (lines_exact && !quads_in_flight && probed) begin
        total = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          total += sent[p];
          if (sent[p] != longint'(epoch_evictions[p]) || taken[p] != longint'(epoch_evictions[p])) begin
            fail($sformatf("%s: bus %0d carried %0d lines and its receive buffer gave %0d, the reference evicts %0d",
                           label, p, sent[p], taken[p], epoch_evictions[p]));
          end
        end
        $display("%s: %0d lines through the relays, as the reference evicts", label, total);
      end
      lines_exact    = !quads_in_flight;
      epoch_l2_start = l2_writes;
    endfunction

    // Holds must <= L2 <= may per word; returns the number of faulty words
    function int check_image(input string label, input bit final_check);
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
      $display("image %s: %0d words written, %0d required, %0d quads, %0d faulty", label, l2_image.size(),
               must_words, record_quad.size(), faults);
      return faults;
    endfunction

  endclass

endpackage

`endif
