// ============================================================================
// sfb_partition_tb_pkg.sv
// Stimulus and checks of the partition testbench
// ============================================================================

package sfb_partition_tb_pkg;

  timeunit      1ns;
  timeprecision 1ps;

  import sfb_model_pkg::*;
  import sfb_hold_edges_pkg::*;

  localparam int     RESET_GRACE_EDGES  = 4;
  localparam int     TAG_CLEAR_EDGES    = 32;
  localparam int     FLUSH_WALK_CYCLES  = 128;
  localparam int     FLUSH_EMPTY_EXTRA  = 8;
  localparam int     STEER_EDGE         = 6;
  localparam int     COMPLETE_EDGE      = 9;
  localparam int     EVICT_ENTRIES      = 64;
  localparam longint CYCLE_LIMIT        = 400000;
  localparam int     WAIT_LIMIT         = 20000;
  localparam real    RESET_MINIMUM_NS   = 40.0;

  // Eviction back-pressure run
  localparam int     PRESSURE_MAP       = 5;
  localparam int     PRESSURE_ROW       = 3;
  localparam int     PRESSURE_CYCLES    = 3000;
  localparam int     PRESSURE_QUADS_MIN = 60;

  // Credit runs
  localparam int     QUAD_RESERVE       = 8;
  localparam int     SINGLE_RETURN      = 4;
  localparam int     CHARGE_ENTRIES     = 4;
  localparam int     STREAM_QUADS       = 300;
  localparam int     BLOCK_LINES        = 8;
  localparam int     FULL_HELD_MAX      = 11;
  localparam int     FULL_LEAD_MAX      = 3;
  localparam int     FULL_HOLD_CYCLES   = 40;
  localparam int     FULL_SETTLED_FREE  = QUAD_RESERVE - 1;
  localparam int     FULL_WAITING_FREE  = CHARGE_ENTRIES - 1;

  typedef enum int {
    READY_EIGHTH,
    READY_RANDOM,
    READY_ALWAYS,
    READY_NEVER
  } ready_policy_t;

  typedef struct {
    logic [7:0]  tag;
    longint      accepted;
    int          expected_latency;
    bit          conflict_free;
    int          steer_cycles;
    int          cycle_loads [$];
    bit          chained;
    bit          exceeding;
  } token_t;

  typedef struct {
    int u;
    int v;
    int lod;
    int aniso;
    int axis_u;
    int axis_v;
  } lane_t;

  class sfb_partition_tb_env;

    virtual sfb_partition_tb_if bus;

    // --------------------------------------------------------------------------
    // Settings and counters
    // --------------------------------------------------------------------------

    real                period_ns;
    string              test_name;
    int unsigned        seed;
    sfb_partition_model model;
    sfb_image           seen_image;
    int                 errors;
    longint             cycle;
    token_t             tokens [$];
    ready_policy_t      ready_policy;
    int                 ready_percent;
    bit                 offer;
    quad_t              offer_quad;
    bit                 offer_stream;
    int                 stream_side;
    bit                 accepted_last;
    logic [7:0]         next_tag;
    bit                 exact_latency;
    int                 max_latency;
    int                 max_conflict_free_latency;
    int                 latency_checked;
    int                 last_latency;
    bit                 chain_check;
    longint             last_completion;
    int                 chain_checked;
    int                 chain_latency_max;
    int                 chain_early;
    sfb_hold_edges      hold_edges;
    bit                 last_exceeding;
    int                 chain_behind_exceeding;
    int                 pressure_x;
    int                 pressure_count;
    longint             quads_accepted;
    longint             evictions_seen;
    int                 flushes_done;
    int                 resets_done;
    bit                 model_reset_pending;
    bit                 reset_acted;
    bit                 flush_previous;
    bit                 flush_done_previous;
    bit                 evict_hold;
    logic [24:0]        evict_line_previous;
    logic [63:0]        evict_data_previous;

    // --------------------------------------------------------------------------
    // Control state
    // --------------------------------------------------------------------------

    // Tasks change these only through methods. Verilator 5 drops a member
    // write that precedes a loop of task calls and is overwritten after it.
    function void set_offer(input bit value);
      offer = value;
    endfunction

    function void set_offer_quad(input quad_t value);
      offer_quad = value;
    endfunction

    function void set_offer_stream(input bit value);
      offer_stream = value;
    endfunction

    function void set_stream_side(input int value);
      stream_side = value;
    endfunction

    function void set_ready_policy(input ready_policy_t value);
      ready_policy = value;
    endfunction

    function void set_ready_percent(input int value);
      ready_percent = value;
    endfunction

    function void set_exact_latency(input bit value);
      exact_latency = value;
    endfunction

    function void set_chain_check(input bit value);
      chain_check = value;
    endfunction

    function void set_model_reset_pending(input bit value);
      model_reset_pending = value;
    endfunction

    // --------------------------------------------------------------------------
    // Reporting
    // --------------------------------------------------------------------------

    function void fail(input string message);
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function int region_log2(input int map);
      return int'(bus.cfg_region_log2[4 * map +: 4]);
    endfunction

    // --------------------------------------------------------------------------
    // Quad figures
    // --------------------------------------------------------------------------


    // Entries that a quad keeps once Line split has taken it
    function int reservation(input quad_t quad);
      if (quad_lane_lines(quad, bus.cfg_region_log2) <= 2) begin
        return QUAD_RESERVE - SINGLE_RETURN;
      end
      return QUAD_RESERVE;
    endfunction

    // --------------------------------------------------------------------------
    // Output checks, once per cycle at the falling edge
    // --------------------------------------------------------------------------

    function void check_outputs();
      token_t token;
      int     latency;
      bit     in_reset;

      in_reset = !bus.core_rst_n && bus.low_edges >= RESET_GRACE_EDGES;

      if (reset_acted && !(!bus.core_rst_n && bus.low_edges < RESET_GRACE_EDGES)) begin
        if ($isunknown({bus.req_ready, bus.cpl_valid, bus.cpl_tag, bus.evict_valid, bus.evict_line, bus.evict_data, bus.flush_done, bus.scan_out})) begin
          fail("unknown value on an output");
        end
      end

      if (in_reset) begin
        if (bus.req_ready || bus.cpl_valid || bus.evict_valid || bus.flush_done) begin
          fail($sformatf("output active in reset: ready %b cpl %b evict %b flush_done %b",
                         bus.req_ready, bus.cpl_valid, bus.evict_valid, bus.flush_done));
        end
        return;
      end

      if (bus.core_rst_n && reset_acted) begin
        if (bus.req_ready && bus.high_edges <= TAG_CLEAR_EDGES) begin
          fail($sformatf("req_ready %0d edges after reset, before the tag clear", bus.high_edges));
        end
        if (bus.req_ready && !bus.cfg_valid) begin
          fail("req_ready while cfg_valid is low");
        end
        if (bus.req_ready && bus.flush_req) begin
          fail("req_ready while flush_req is high");
        end
        if (bus.flush_done && !bus.flush_req && !flush_previous) begin
          fail("flush_done while flush_req is low");
        end
        if (bus.flush_done && !flush_done_previous && bus.flush_req) begin
          if (bus.evict_valid || model.pending() != 0 || tokens.size() != 0) begin
            fail($sformatf("flush_done with work left: evict_valid %b, %0d evictions and %0d tokens outstanding",
                           bus.evict_valid, model.pending(), tokens.size()));
          end
        end
        if (evict_hold) begin
          if (!bus.evict_valid || bus.evict_line !== evict_line_previous || bus.evict_data !== evict_data_previous) begin
            fail("eviction withdrawn or changed before evict_ready");
          end
        end
      end

      if (bus.cpl_valid) begin
        if (tokens.size() == 0) begin
          fail($sformatf("completion tag %h with no quad outstanding", bus.cpl_tag));
        end else begin
          token = tokens.pop_front();
          // Edges from the accepting edge to the edge that registered cpl_valid
          latency = int'(cycle - token.accepted) - 1;
          last_latency = latency;
          if (bus.cpl_tag !== token.tag) begin
            fail($sformatf("completion tag %h, expected %h", bus.cpl_tag, token.tag));
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (token.conflict_free && latency > max_conflict_free_latency) begin
            max_conflict_free_latency = latency;
          end
          if (token.expected_latency != 0) begin
            latency_checked++;
            if (latency != token.expected_latency) begin
              fail($sformatf("quad %h latency %0d, expected %0d", token.tag, latency, token.expected_latency));
            end
          end
          if (token.chained) begin
            chain_judge(token, cycle - 1);
          end
          record_holds(token, cycle - 1);
          last_completion = cycle - 1;
          last_exceeding  = token.exceeding;
        end
      end
    endfunction

    // A quad in a stream completes within its own latency, 8 edges and one
    // per Steer cycle, plus the edges after its acceptance at which quads
    // ahead of it still hold Line split or Steer (specification, section
    // 4.1). It may also complete its own Steer cycles after the quad ahead,
    // which covers a quad ahead that waited in Steer for entries (section
    // 4.5). Edges are counted as for latency. The figure is the latency less
    // the edges so allowed for the quads ahead.
    function void chain_judge(input token_t token, input longint completed);
      longint own;
      longint behind;
      longint bound;
      int     allowed;
      int     held;
      int     figure;
      allowed = COMPLETE_EDGE - 1 + token.steer_cycles;
      held    = hold_edges.count_after(token.accepted);
      own     = token.accepted + allowed + held;
      behind  = last_completion + token.steer_cycles;
      bound   = (own > behind) ? own : behind;
      figure  = int'(completed - bound) + allowed;
      chain_checked++;
      if (completed < own) begin
        chain_early++;
      end
      if (last_exceeding && behind >= own) begin
        chain_behind_exceeding++;
      end
      if (completed > bound) begin
        fail($sformatf("quad %h of %0d Steer cycles: latency %0d, %0d edges after the quad ahead; at most %0d with %0d held by quads ahead, or %0d behind it",
                       token.tag, token.steer_cycles, completed - token.accepted, completed - last_completion,
                       allowed + held, held, behind - last_completion));
      end
      if (token.conflict_free && figure > chain_latency_max) begin
        chain_latency_max = figure;
      end
    endfunction

    // A completed quad's hold edges, less those no quad in flight can count
    function void record_holds(input token_t token, input longint completed);
      hold_edges.record(completed - (COMPLETE_EDGE - STEER_EDGE), token.cycle_loads);
      if (tokens.size() == 0) begin
        hold_edges.clear();
      end else begin
        hold_edges.prune(tokens[0].accepted);
      end
    endfunction

    // --------------------------------------------------------------------------
    // One cycle: check, then drive the inputs for the next rising edge
    // --------------------------------------------------------------------------

    function bit choose_evict_ready();
      case (ready_policy)
        READY_EIGHTH: return (cycle % 8) == 0;
        READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
        READY_ALWAYS: return 1'b1;
        default:      return 1'b0;
      endcase
    endfunction

    task step();
      string         message;
      update_queue_t updates;
      token_t        token;
      int            lines;

      @(negedge bus.core_clk);
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end

      if (!bus.core_rst_n && bus.low_edges >= RESET_GRACE_EDGES && model_reset_pending) begin
        model.reset();
        seen_image.clear();
        tokens.delete();
        hold_edges.clear();
        set_model_reset_pending(1'b0);
        evict_hold    = 1'b0;
        bus.flush_req = 1'b0;
        reset_acted   = 1'b1;
      end

      check_outputs();

      // Eviction port
      bus.evict_ready = choose_evict_ready();
      evict_hold  = 1'b0;
      if (bus.evict_valid && bus.evict_ready) begin
        message = model.take(bus.evict_line, bus.evict_data);
        if (message != "") begin
          fail(message);
        end
        seen_image.add(bus.evict_line, bus.evict_data);
        evictions_seen++;
      end else if (bus.evict_valid && bus.core_rst_n && reset_acted) begin
        evict_hold          = 1'b1;
        evict_line_previous = bus.evict_line;
        evict_data_previous = bus.evict_data;
      end

      // Request port
      bus.req_valid     = offer;
      bus.req_tag       = offer_quad.tag;
      bus.req_map       = offer_quad.map;
      bus.req_lane_mask = offer_quad.lane_mask;
      bus.req_u         = offer_quad.u;
      bus.req_v         = offer_quad.v;
      bus.req_lod       = offer_quad.lod;
      bus.req_aniso     = offer_quad.aniso;
      bus.req_axis_u    = offer_quad.axis_u;
      bus.req_axis_v    = offer_quad.axis_v;
      accepted_last = offer && bus.req_ready;
      if (accepted_last) begin
        lines = quad_lane_lines(offer_quad, bus.cfg_region_log2);
        if (lines > 4096) begin
          fail($sformatf("bench: quad %h of %0d lines in a lane", offer_quad.tag, lines));
          finish_run();
        end
        model.cfg_region_log2 = bus.cfg_region_log2;
        updates = model.accept(offer_quad);
        token.tag              = offer_quad.tag;
        token.accepted         = cycle;
        token.expected_latency = 0;
        token.steer_cycles     = steer_cycles(offer_quad, bus.cfg_region_log2);
        line_split_loads(offer_quad, bus.cfg_region_log2, token.cycle_loads);
        token.conflict_free    = lines <= 4 && token.steer_cycles == token.cycle_loads.size();
        token.chained          = chain_check;
        token.exceeding        = updates.size() > reservation(offer_quad);
        // Handshake cycle to the cycle after Complete; a second line split cycle adds one
        if (exact_latency && token.conflict_free) begin
          token.expected_latency = (lines <= 2) ? COMPLETE_EDGE : COMPLETE_EDGE + 1;
        end
        tokens.push_back(token);
        quads_accepted++;
        if (bus.flush_req && flush_previous) begin
          fail("quad accepted during flush");
        end
        if (offer_stream) begin
          set_offer_quad(random_quad(stream_side));
        end
      end

      flush_previous      = bus.flush_req;
      flush_done_previous = bus.flush_done;
    endtask

    // --------------------------------------------------------------------------
    // Sequencing helpers
    // --------------------------------------------------------------------------

    task idle(input int cycles);
      set_offer(1'b0);
      repeat (cycles) begin
        step();
      end
    endtask

    // Offer a quad until it is taken; the next call may follow at once
    task send(input quad_t quad);
      int waited;
      set_offer(1'b1);
      set_offer_quad(quad);
      waited     = 0;
      do begin
        step();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail("watchdog: quad not accepted");
          finish_run();
        end
      end while (!accepted_last);
      set_offer(1'b0);
    endtask

    task drain();
      int            waited;
      ready_policy_t saved;
      set_offer(1'b0);
      saved  = ready_policy;
      waited = 0;
      if (ready_policy == READY_NEVER) begin
        set_ready_policy(READY_ALWAYS);
      end
      while (tokens.size() != 0 || model.pending() != 0 || bus.evict_valid) begin
        step();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("watchdog: drain stuck with %0d tokens and %0d evictions outstanding",
                         tokens.size(), model.pending()));
          finish_run();
        end
      end
      set_ready_policy(saved);
    endtask

    // The model flushes at once, since no quad is taken after the edge that
    // first sees flush_req
    function void start_flush();
      bus.flush_req = 1'b1;
      model.flush();
    endfunction

    // Flush while quads may still be offered
    task flush(input int hold_cycles, input bit check_image);
      start_flush();
      finish_flush(hold_cycles, check_image, 0);
    endtask

    // Rest of a flush whose request rose already_waited cycles ago
    task finish_flush(input int hold_cycles, input bit check_image, input int already_waited);
      int waited;
      waited = already_waited;
      do begin
        step();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("watchdog: flush_done missing, %0d evictions outstanding", model.pending()));
          finish_run();
        end
      end while (!bus.flush_done);
      if (waited < FLUSH_WALK_CYCLES) begin
        fail($sformatf("flush_done %0d cycles after flush_req, before the walk of %0d", waited, FLUSH_WALK_CYCLES));
      end
      repeat (hold_cycles) begin
        step();
        if (!bus.flush_done) begin
          fail("flush_done fell while flush_req is high");
        end
      end
      if (model.pending() != 0 || tokens.size() != 0) begin
        fail("flush_done with work outstanding");
      end
      bus.flush_req = 1'b0;
      flushes_done++;
      if (check_image) begin
        compare_image("after flush");
      end

      // One edge with flush_req low, so that a flush right behind is seen as new
      step();
    endtask

    task compare_image(input string where);
      int differences;
      differences = model.image.compare(seen_image, 1'b1);
      if (differences != 0) begin
        fail($sformatf("L2 image %s: %0d lines differ", where, differences));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (model.banks[bank].valid_lines() != 0) begin
          fail("model holds lines after a flush");
        end
      end
    endtask

    // Reset of the given length, asserted at a random phase of the clock,
    // while the steps go on; cfg_valid rises cfg_delay cycles after it ends
    task core_reset(input real length_ns, input int cfg_delay, input bit new_region_sizes);
      real phase;
      phase = period_ns * real'($urandom_range(95, 5)) / 100.0;
      fork
        begin
          @(posedge bus.core_clk);
          #(phase);
          bus.core_rst_n          = 1'b0;
          bus.cfg_valid           = 1'b0;
          set_model_reset_pending(1'b1);
          if (new_region_sizes) begin
            bus.cfg_region_log2 = $urandom;
            set_offer_quad(random_quad(2));
          end
          #(length_ns);
          bus.core_rst_n = 1'b1;
        end
      join_none
      do begin
        step();
      end while (bus.core_rst_n || model_reset_pending);
      while (!bus.core_rst_n) begin
        step();
      end
      resets_done++;
      repeat (cfg_delay) begin
        step();
        if (accepted_last) begin
          fail("quad accepted before cfg_valid");
        end
      end
      bus.cfg_valid = 1'b1;
    endtask

    task finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("checks failed: %0d", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // --------------------------------------------------------------------------
    // Quad builders
    // --------------------------------------------------------------------------

    function quad_t empty_quad(input int map);
      quad_t quad;
      quad      = '0;
      quad.tag  = next_tag;
      quad.map  = map[2:0];
      next_tag  = next_tag + 8'd1;
      return quad;
    endfunction

    function void put_lane(inout quad_t quad, input int lane, input lane_t fields);
      quad.lane_mask[lane]         = 1'b1;
      quad.u[20 * lane +: 20]      = fields.u[19:0];
      quad.v[20 * lane +: 20]      = fields.v[19:0];
      quad.lod[8 * lane +: 8]      = fields.lod[7:0];
      quad.aniso[4 * lane +: 4]    = fields.aniso[3:0];
      quad.axis_u[12 * lane +: 12] = fields.axis_u[11:0];
      quad.axis_v[12 * lane +: 12] = fields.axis_v[11:0];
    endfunction

    function lane_t make_lane(input int u, input int v, input int lod, input int aniso,
                             input int axis_u, input int axis_v);
      lane_t fields;
      fields.u      = u;
      fields.v      = v;
      fields.lod    = lod;
      fields.aniso  = aniso;
      fields.axis_u = axis_u;
      fields.axis_v = axis_v;
      return fields;
    endfunction

    function int random_between(input int low, input int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom_range(high - low, 0));
    endfunction

    // Start of the tap line on one axis so that the box covers exactly lines first..last
    function bit place_axis(input int first, input int last, input longint kernel,
                          input int taps, input int axis, output int start);
      longint span;
      longint low;
      longint high;
      longint smallest;
      span = longint'(taps) * longint'(axis);
      if (span < 0) begin
        span = -span;
      end
      low  = longint'(first) * 512 + kernel;
      high = longint'(first) * 512 + 511 + kernel;
      if (longint'(last) * 512 - kernel - span > low) begin
        low = longint'(last) * 512 - kernel - span;
      end
      if (longint'(last) * 512 + 511 - kernel - span < high) begin
        high = longint'(last) * 512 + 511 - kernel - span;
      end
      if (high > 1048575 - span) begin
        high = 1048575 - span;
      end
      if (low < 0) begin
        low = 0;
      end
      if (low > high) begin
        return 1'b0;
      end
      smallest = low + longint'($urandom_range(int'(high - low), 0));
      start    = int'((axis >= 0) ? smallest : smallest + span);
      return 1'b1;
    endfunction

    // Random lane whose line box is exactly lines x0..x1 by y0..y1
    function bit lane_box(input int map, input int x0, input int y0, input int x1, input int y1,
                        output lane_t fields);
      int         region_bits;
      int         width;
      int         top_level_limit;
      int         level;
      int         fraction;
      int         top;
      longint     kernel;
      int         taps;
      int         limit_u;
      int         limit_v;
      quad_t      quad;
      footprint_t footprint;

      region_bits = region_log2(map);
      width       = ((x1 - x0) < (y1 - y0)) ? (x1 - x0 + 1) * 512 : (y1 - y0 + 1) * 512;
      top_level_limit = -1;
      for (int candidate = 0; candidate < 16; candidate++) begin
        if (2 * kernel_width(candidate, region_bits) <= longint'(width - 1)) begin
          top_level_limit = candidate;
        end
      end
      if (top_level_limit < 0) begin
        return 1'b0;
      end

      for (int attempt = 0; attempt < 64; attempt++) begin
        level    = random_between(0, top_level_limit);
        fraction = (level < top_level_limit && $urandom_range(1, 0) == 1) ? random_between(1, 15) : 0;
        top      = (fraction != 0) ? level + 1 : level;
        kernel   = kernel_width(top, region_bits);
        taps     = ($urandom_range(1, 0) == 1) ? random_between(1, 15) : 0;
        limit_u  = 2047;
        limit_v  = 2047;
        if (taps != 0) begin
          limit_u = int'((longint'(x1 - x0 + 1) * 512 - 1 - 2 * kernel) / taps);
          limit_v = int'((longint'(y1 - y0 + 1) * 512 - 1 - 2 * kernel) / taps);
          limit_u = (limit_u > 2047) ? 2047 : limit_u;
          limit_v = (limit_v > 2047) ? 2047 : limit_v;
        end
        fields.aniso  = taps;
        fields.lod    = level * 16 + fraction;
        fields.axis_u = random_between(-limit_u, limit_u);
        fields.axis_v = random_between(-limit_v, limit_v);
        if (!place_axis(x0, x1, kernel, taps, fields.axis_u, fields.u)) begin
          continue;
        end
        if (!place_axis(y0, y1, kernel, taps, fields.axis_v, fields.v)) begin
          continue;
        end
        quad = '0;
        quad.map = map[2:0];
        put_lane(quad, 0, fields);
        footprint = lane_footprint(quad, 0, bus.cfg_region_log2);
        if (footprint.line_x0 == x0 && footprint.line_x1 == x1 && footprint.line_y0 == y0 && footprint.line_y1 == y1) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function lane_t lane_in_box(input int map, input int x0, input int y0, input int x1, input int y1);
      lane_t fields;
      if (!lane_box(map, x0, y0, x1, y1, fields)) begin
        fail($sformatf("bench: no lane for box %0d,%0d..%0d,%0d of map %0d", x0, y0, x1, y1, map));
      end
      return fields;
    endfunction

    // A resident line of the map in the bank, or an invalid line
    function logic [24:0] resident_line(input int map, input int bank, output bit found);
      logic [24:0] candidates [$];
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (model.banks[bank].valid[set][way] && int'(model.banks[bank].tag[set][way][17:15]) == map) begin
            candidates.push_back(line_from_tag(bank, set, model.banks[bank].tag[set][way]));
          end
        end
      end
      found = candidates.size() != 0;
      if (!found) begin
        return '0;
      end
      return candidates[$urandom_range(candidates.size() - 1, 0)];
    endfunction

    // A set of the bank with no valid way, else any set
    function int empty_set(input int bank);
      int start;
      start = random_between(0, SETS - 1);
      for (int i = 0; i < SETS; i++) begin
        bit used;
        used = 1'b0;
        for (int way = 0; way < WAYS; way++) begin
          used = used | model.banks[bank].valid[(start + i) % SETS][way];
        end
        if (!used) begin
          return (start + i) % SETS;
        end
      end
      return start;
    endfunction

    function logic [24:0] fresh_line(input int map, input int bank, input int set);
      logic [17:0] tag;
      logic [24:0] line;
      do begin
        tag        = 18'($urandom);
        tag[17:15] = map[2:0];
        line       = line_from_tag(bank, set, tag);
      end while (model.resident(line));
      return line;
    endfunction

    // Random quad around a small area, with bank conflicts when large
    function quad_t random_quad(input int largest_side);
      quad_t quad;
      int    map;
      int    base_x;
      int    base_y;
      int    x0;
      int    y0;
      int    width;
      int    height;
      map    = random_between(0, 7);
      base_x = random_between(0, 2047 - 24);
      base_y = random_between(0, 2047 - 24);
      if ($urandom_range(3, 0) != 0) begin
        base_x = 64 * map;
        base_y = 32;
      end
      quad = empty_quad(map);
      for (int lane = 0; lane < 4; lane++) begin
        if ($urandom_range(9, 0) == 0) begin
          continue;
        end
        width  = random_between(1, largest_side);
        height = random_between(1, largest_side);
        if (width * height > 6) begin
          height = 1;
        end
        x0 = base_x + random_between(0, 12);
        y0 = base_y + random_between(0, 12);
        put_lane(quad, lane, lane_in_box(map, x0, y0, x0 + width - 1, y0 + height - 1));
      end
      return quad;
    endfunction

    // Quad of one line per bank from the model's resident lines, at most two lines a lane
    function quad_t resident_quad(input int evicting_bank);
      quad_t       quad;
      int          map;
      bit          found;
      logic [24:0] lines [4];
      bit          have [4];
      int          block_x;
      int          block_y;
      int          lane_line;
      int          pair;
      map  = random_between(0, 7);
      quad = empty_quad(map);
      for (int bank = 0; bank < BANKS; bank++) begin
        lines[bank] = resident_line(map, bank, found);
        have[bank]  = found;
        if (bank == evicting_bank) begin
          lines[bank] = fresh_line(map, bank, random_between(0, SETS - 1));
          have[bank]  = 1'b1;
        end
      end

      // Whole resident 2x2 blocks allow lanes of two lines
      if (evicting_bank < 0 && have[0] && $urandom_range(1, 0) == 1) begin
        block_x = line_x(lines[0]);
        block_y = line_y(lines[0]);
        block_x = block_x - random_between(0, 1);
        block_y = block_y - random_between(0, 1);
        if (block_x >= 0 && block_y >= 0 && block_x < 2047 && block_y < 2047 &&
            model.resident(make_line(map, block_x, block_y)) && model.resident(make_line(map, block_x + 1, block_y)) &&
            model.resident(make_line(map, block_x, block_y + 1)) && model.resident(make_line(map, block_x + 1, block_y + 1))) begin
          for (int lane = 0; lane < 4; lane++) begin
            pair = random_between(0, 5);
            case (pair)
              0:       put_lane(quad, lane, lane_in_box(map, block_x, block_y + lane / 2, block_x + 1, block_y + lane / 2));
              1:       put_lane(quad, lane, lane_in_box(map, block_x + lane % 2, block_y, block_x + lane % 2, block_y + 1));
              default: put_lane(quad, lane, lane_in_box(map, block_x + lane % 2, block_y + lane / 2,
                                                        block_x + lane % 2, block_y + lane / 2));
            endcase
          end
          return quad;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        lane_line = (lane + random_between(0, 1) * random_between(0, 3)) % 4;
        if (!have[lane_line]) begin
          lane_line = lane;
        end
        if (have[lane_line]) begin
          put_lane(quad, lane, lane_in_box(map, line_x(lines[lane_line]), line_y(lines[lane_line]),
                                           line_x(lines[lane_line]), line_y(lines[lane_line])));
        end
      end
      if (evicting_bank >= 0 && !quad.lane_mask[evicting_bank]) begin
        put_lane(quad, evicting_bank, lane_in_box(map, line_x(lines[evicting_bank]), line_y(lines[evicting_bank]),
                                                  line_x(lines[evicting_bank]), line_y(lines[evicting_bank])));
      end
      return quad;
    endfunction

    // Quad of single-line lanes on the given lines of one map
    function quad_t lines_quad(input logic [24:0] lines [$]);
      quad_t quad;
      int    map;
      map  = int'(line_map(lines[0]));
      quad = empty_quad(map);
      foreach (lines[i]) begin
        put_lane(quad, i, lane_in_box(map, line_x(lines[i]), line_y(lines[i]), line_x(lines[i]), line_y(lines[i])));
      end
      return quad;
    endfunction

    function quad_t line_quad(input logic [24:0] line);
      logic [24:0] lines [$];
      lines.push_back(line);
      return lines_quad(lines);
    endfunction

    // --------------------------------------------------------------------------
    // Fill every way with lines, grouped in 2x2 blocks where sets allow
    // --------------------------------------------------------------------------

    task fill_cache();
      int          planned [BANKS][SETS];
      logic [24:0] line;
      logic [24:0] block [$];
      bit          fits;
      int          map;
      int          x0;
      int          y0;

      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 0; set < SETS; set++) begin
          planned[bank][set] = 0;
          for (int way = 0; way < WAYS; way++) begin
            if (model.banks[bank].valid[set][way]) begin
              planned[bank][set]++;
            end
          end
        end
      end

      for (int attempt = 0; attempt < 600; attempt++) begin
        map = random_between(0, 7);
        x0  = random_between(0, 2046);
        y0  = random_between(0, 2046);
        block.delete();
        fits = 1'b1;
        for (int corner = 0; corner < 4; corner++) begin
          line = make_line(map, x0 + corner % 2, y0 + corner / 2);
          block.push_back(line);
          if (planned[line_bank(line)][line_set(line)] >= WAYS || model.resident(line)) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          foreach (block[i]) begin
            planned[line_bank(block[i])][line_set(block[i])]++;
          end
          send(lines_quad(block));
        end
      end

      for (int set = 0; set < SETS; set++) begin
        while (planned[0][set] < WAYS || planned[1][set] < WAYS || planned[2][set] < WAYS || planned[3][set] < WAYS) begin
          map = random_between(0, 7);
          block.delete();
          for (int bank = 0; bank < BANKS; bank++) begin
            if (planned[bank][set] < WAYS) begin
              planned[bank][set]++;
              block.push_back(fresh_line(map, bank, set));
            end
          end
          send(lines_quad(block));
        end
      end
    endtask

    // --------------------------------------------------------------------------
    // Runs
    // --------------------------------------------------------------------------

    // Sustained traffic: distinct banks, lanes of at most two lines, one
    // evicting miss every eight quads against a drain of one line per 8 cycles
    task run_workload();
      int     window;
      longint start_cycle;
      longint start_quads;
      longint window_quads;
      int     evicting_bank;
      quad_t  quad;
      real    rate;

      drain();
      set_exact_latency(1'b1);
      set_ready_policy(READY_EIGHTH);
      fill_cache();
      drain();

      window       = 1600;
      start_cycle  = cycle;
      start_quads  = quads_accepted;
      set_offer(1'b1);
      set_offer_quad(resident_quad(-1));
      while (cycle - start_cycle < window) begin
        step();
        if (accepted_last) begin
          evicting_bank = ((quads_accepted % 8) == 0) ? random_between(0, 3) : -1;
          set_offer_quad(resident_quad(evicting_bank));
        end
      end
      window_quads = quads_accepted - start_quads;
      set_offer(1'b0);
      drain();

      // Isolated quads of four-line lanes add the line split cycle
      for (int i = 0; i < 6; i++) begin
        int map;
        int x0;
        int y0;
        map  = random_between(0, 7);
        x0   = random_between(0, 2046);
        y0   = random_between(0, 2046);
        quad = empty_quad(map);
        put_lane(quad, i % 4, lane_in_box(map, x0, y0, x0 + 1, y0 + 1));
        if (i >= 3) begin
          put_lane(quad, (i + 1) % 4, lane_in_box(map, x0 + 1, y0, x0 + 1, y0 + 1));
        end
        send(quad);
        drain();
        idle(4);
        send(resident_quad(-1));
        drain();
      end

      flush(3, 1'b1);
      rate = real'(window_quads) / real'(window);
      $display("workload: %0d quads in %0d cycles, %0d evictions, %0d latencies checked",
               window_quads, window, evictions_seen, latency_checked);
      $display("FIGURE quads_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", max_conflict_free_latency);
      if (rate < 1.0) begin
        fail($sformatf("throughput %0.3f quads per cycle below one quad per cycle", rate));
      end
    endtask

    task run_conflicts();
      logic [24:0] lines [$];
      int          map;
      int          bank;
      int          set;
      set_ready_policy(READY_RANDOM);
      set_ready_percent(50);
      for (int i = 0; i < 700; i++) begin
        if (i % 100 == 50) begin
          set_ready_percent(random_between(5, 100));
        end
        if ($urandom_range(3, 0) == 0) begin
          // Four lanes in one bank, often one set
          map  = random_between(0, 7);
          bank = random_between(0, 3);
          set  = random_between(0, SETS - 1);
          lines.delete();
          for (int lane = 0; lane < 4; lane++) begin
            if ($urandom_range(1, 0) == 1) begin
              set = random_between(0, SETS - 1);
            end
            if ($urandom_range(1, 0) == 1 && model.banks[bank].valid_lines() > 0) begin
              bit found;
              lines.push_back(resident_line(map, bank, found));
              if (!found) begin
                lines[lane] = fresh_line(map, bank, set);
              end
            end else begin
              lines.push_back(fresh_line(map, bank, set));
            end
          end
          send(lines_quad(lines));
        end else begin
          send(random_quad(4));
        end
        if ($urandom_range(15, 0) == 0) begin
          idle(random_between(1, 12));
        end
      end
      drain();
      flush(2, 1'b1);
      reservation_stream();
    endtask

    // --------------------------------------------------------------------------
    // Quads beyond their reservation
    // --------------------------------------------------------------------------

    // Quad on lines of one block of 8 x 8 lines aligned to 8, which holds
    // one line for each set of each bank, so that it never evicts from an
    // empty cache. A quad that exceeds its reservation has four lanes of one
    // to four lines and more updates than it keeps entries once Line split
    // has taken it; any other has up to four lanes of one or two lines and
    // at most four updates.
    function quad_t block_quad(input int map, input int block_x, input int block_y, input bit exceeding);
      quad_t         quad;
      quad_t         blank;
      update_queue_t updates;
      int            width;
      int            height;
      int            x0;
      int            y0;
      bit            planned;

      blank   = empty_quad(map);
      planned = 1'b0;
      for (int attempt = 0; attempt < 64 && !planned; attempt++) begin
        quad = blank;
        for (int lane = 0; lane < 4; lane++) begin
          if (!exceeding && $urandom_range(1, 0) == 1) begin
            continue;
          end
          width  = random_between(1, 2);
          height = 1;
          if (exceeding) begin
            height = random_between(1, 2);
          end
          x0 = block_x + random_between(0, BLOCK_LINES - width);
          y0 = block_y + random_between(0, BLOCK_LINES - height);
          put_lane(quad, lane, lane_in_box(map, x0, y0, x0 + width - 1, y0 + height - 1));
        end
        updates = quad_updates(quad, bus.cfg_region_log2, 1'b1);
        planned = (updates.size() > reservation(quad)) == exceeding;
        foreach (updates[i]) begin
          if (int'(line_map(updates[i].line)) != map ||
              line_x(updates[i].line) < block_x || line_x(updates[i].line) >= block_x + BLOCK_LINES ||
              line_y(updates[i].line) < block_y || line_y(updates[i].line) >= block_y + BLOCK_LINES) begin
            planned = 1'b0;
          end
        end
      end
      if (!planned) begin
        fail($sformatf("bench: no quad %s its reservation in block %0d,%0d of map %0d",
                       exceeding ? "beyond" : "within", block_x, block_y, map));
      end
      return quad;
    endfunction

    // A quad with more updates than its reservation takes credits beyond it
    // in its later Steer cycles. With no eviction waiting they are there at
    // once (specification, section 4.5), so in a stream offered in every
    // cycle each quad, and each quad behind one, is held to chain_judge.
    task reservation_stream();
      int     map;
      int     block_x;
      int     block_y;
      int     exceeding;
      int     start_checked;
      longint start_evictions;

      set_ready_policy(READY_ALWAYS);
      map                    = random_between(0, 7);
      block_x                = BLOCK_LINES * random_between(0, 2047 / BLOCK_LINES - 1);
      block_y                = BLOCK_LINES * random_between(0, 2047 / BLOCK_LINES - 1);
      exceeding              = 0;
      start_checked          = chain_checked;
      start_evictions        = evictions_seen;
      chain_behind_exceeding = 0;
      set_chain_check(1'b1);
      for (int i = 0; i < STREAM_QUADS; i++) begin
        if ($urandom_range(1, 0) == 1) begin
          exceeding++;
          send(block_quad(map, block_x, block_y, 1'b1));
        end else begin
          send(block_quad(map, block_x, block_y, 1'b0));
        end
      end
      drain();
      set_chain_check(1'b0);
      $display("reservation stream: %0d quads, %0d beyond their reservation, %0d timed, %0d timed behind such a quad, %0d before the latency of section 4.1",
               STREAM_QUADS, exceeding, chain_checked - start_checked, chain_behind_exceeding, chain_early);
      if (evictions_seen != start_evictions) begin
        fail($sformatf("bench: reservation stream evicted %0d lines", evictions_seen - start_evictions));
      end
      if (chain_checked - start_checked != STREAM_QUADS || chain_behind_exceeding < STREAM_QUADS / 8) begin
        fail("reservation stream: too few quads timed behind a quad beyond its reservation");
      end
      flush(1, 1'b1);
    endtask

    // Pairs of quads on one line or set at distance 1 to 3
    task back_to_back(input logic [24:0] first, input logic [24:0] second, input int distance);
      send(line_quad(first));
      for (int i = 1; i < distance; i++) begin
        send(line_quad(make_line(line_map(first) ^ 3'd4, 1000 + i, 7)));
      end
      send(line_quad(second));
    endtask

    task run_hazards();
      quad_t       quad;
      logic [24:0] lines [$];
      logic [24:0] set_lines [$];
      int          bank;
      int          set;
      int          map;

      set_ready_policy(READY_ALWAYS);

      // One line reached by two lanes in different line split cycles gets one
      // update, so its use count is 1 and the fourth miss on its set evicts it
      cfg_check_region(2, 2);
      for (int i = 0; i < 2; i++) begin
        quad = empty_quad(2);
        put_lane(quad, 0, make_lane(512 + 4096 * i, 512, 8'h00, 0, 0, 0));
        put_lane(quad, 1, make_lane(128 + 4096 * i, 640, 8'h00, 0, 0, 0));
        send(quad);
        bank = line_bank(make_line(2, 8 * i, 1));
        set  = line_set(make_line(2, 8 * i, 1));
        for (int j = 0; j < 4; j++) begin
          send(line_quad(fresh_line(2, bank, set)));
        end
      end

      // Two and four lanes on one line
      for (int i = 0; i < 12; i++) begin
        map  = random_between(0, 7);
        quad = empty_quad(map);
        for (int lane = 0; lane < 4; lane++) begin
          if (lane < 2 || i % 2 == 1) begin
            put_lane(quad, lane, lane_in_box(map, 100 + i, 200, 100 + i, 200));
          end
        end
        send(quad);
      end

      // One line back to back: miss then hits, at distance 1, 2 and 3
      for (int distance = 1; distance <= 3; distance++) begin
        for (int i = 0; i < 6; i++) begin
          map = random_between(0, 3);
          lines.delete();
          lines.push_back(make_line(map, 300 + 8 * distance + i, 40 + i));
          back_to_back(lines[0], lines[0], distance);
          back_to_back(lines[0], lines[0], distance);
        end
      end

      // One set: fill, then misses after misses at distance 1, 2 and 3
      for (int distance = 1; distance <= 3; distance++) begin
        for (int round = 0; round < 4; round++) begin
          map  = random_between(0, 7);
          bank = random_between(0, 3);
          set  = empty_set(bank);
          set_lines.delete();
          for (int i = 0; i < 10; i++) begin
            set_lines.push_back(fresh_line(map, bank, set));
          end
          for (int i = 0; i < 10; i += 2) begin
            back_to_back(set_lines[i], set_lines[i + 1], distance);
          end
          // Hits that make one way least used, then a miss right behind a hit to it
          for (int i = 0; i < 3; i++) begin
            back_to_back(set_lines[6 + i], set_lines[7 + i], distance);
          end
          back_to_back(set_lines[9], fresh_line(map, bank, set), distance);
          back_to_back(set_lines[random_between(6, 9)], fresh_line(map, bank, set), distance);
          idle(random_between(0, 3));
        end
      end

      // Victim just written: line A least used, hit A, then a miss evicts it
      for (int distance = 1; distance <= 3; distance++) begin
        for (int round = 0; round < 4; round++) begin
          map  = random_between(0, 7);
          bank = random_between(0, 3);
          set  = empty_set(bank);
          set_lines.delete();
          for (int i = 0; i < 4; i++) begin
            set_lines.push_back(fresh_line(map, bank, set));
          end
          for (int i = 0; i < 4; i++) begin
            send(line_quad(set_lines[i]));
          end
          idle(10);
          for (int repeat_hit = 0; repeat_hit < 3; repeat_hit++) begin
            for (int i = 1; i < 4; i++) begin
              send(line_quad(set_lines[i]));
            end
          end
          idle(10);
          back_to_back(set_lines[0], fresh_line(map, bank, set), distance);
          back_to_back(fresh_line(map, bank, set), fresh_line(map, bank, set), distance);
        end
      end

      // Four lanes on four lines of one set in one quad
      for (int i = 0; i < 8; i++) begin
        map  = random_between(0, 7);
        bank = random_between(0, 3);
        set  = random_between(0, SETS - 1);
        lines.delete();
        for (int lane = 0; lane < 4; lane++) begin
          lines.push_back(fresh_line(map, bank, set));
        end
        send(lines_quad(lines));
        send(lines_quad(lines));
      end

      // Region border at a mip transition: LOD 3.0 in region 0, LOD 2.5 in region 1
      cfg_check_region(0, 8);
      for (int i = 0; i < 4; i++) begin
        quad = empty_quad(0);
        put_lane(quad, 0, make_lane((2 * (500 + i)) * 256 + 128, 300 * 256 + 128, 8'h30, 0, 0, 0));
        put_lane(quad, 1, make_lane((2 * (500 + i) + 1) * 256 + 128, 300 * 256 + 128, 8'h28, 0, 0, 0));
        if (i >= 2) begin
          put_lane(quad, 2, make_lane((2 * (500 + i) + 1) * 256 + 128, 301 * 256 + 128, 8'h31, 0, 0, 0));
        end
        send(quad);
      end

      // LOD 1.5 in one line: the lower level reaches one region, the upper two
      cfg_check_region(1, 4);
      for (int i = 0; i < 4; i++) begin
        quad = empty_quad(1);
        put_lane(quad, i, make_lane((2 * (600 + i)) * 256 + 236, (2 * 70) * 256 + 128, 8'h18, 0, 0, 0));
        put_lane(quad, (i + 2) % 4, make_lane((2 * (600 + i)) * 256 + 20, (2 * 70) * 256 + 236, 8'h18, 0, 0, 0));
        send(quad);
      end

      // Bilinear footprint over four lines at u = v = 2.0 with 4-texel regions
      cfg_check_region(2, 2);
      for (int i = 0; i < 4; i++) begin
        quad = empty_quad(2);
        put_lane(quad, i, make_lane(512 + 2048 * i, 512, 8'h00, 0, 0, 0));
        send(quad);
        idle(2);
      end
      quad = empty_quad(2);
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(quad, lane, make_lane(512 + 1024 * lane, 512 + 1024 * lane, 8'h00, 0, 0, 0));
      end
      send(quad);

      // Lane mask zero still completes
      for (int i = 0; i < 4; i++) begin
        send(empty_quad(i));
      end

      set_ready_policy(READY_RANDOM);
      set_ready_percent(30);
      for (int i = 0; i < 200; i++) begin
        map  = random_between(0, 7);
        bank = random_between(0, 3);
        set  = random_between(0, 3);
        if ($urandom_range(1, 0) == 1) begin
          bit found;
          lines.delete();
          lines.push_back(resident_line(map, bank, found));
          if (!found) begin
            lines[0] = fresh_line(map, bank, set);
          end
          send(line_quad(lines[0]));
        end else begin
          send(line_quad(fresh_line(map, bank, set)));
        end
      end
      drain();
      flush(2, 1'b1);
    endtask

    // The region size of a map is set while idle, as the interface allows
    task cfg_check_region(input int map, input int bits);
      if (region_log2(map) != bits) begin
        drain();
        bus.cfg_region_log2[4 * map +: 4] = bits[3:0];
      end
    endtask

    // Lane at a grid corner with taps and kernel pointing out of the grid
    function lane_t edge_lane(input int map);
      int    positions [4];
      int    outward [2];
      lane_t fields;
      quad_t quad;
      positions = '{0, 300, 1048575 - 300, 1048575};
      for (int attempt = 0; attempt < 16; attempt++) begin
        fields.u = positions[random_between(0, 3)];
        fields.v = positions[random_between(0, 3)];
        outward  = '{(fields.u < 1000) ? -1 : 1, (fields.v < 1000) ? -1 : 1};
        fields.lod   = 0;
        fields.aniso = random_between(0, 15);
        if (region_log2(map) >= 3) begin
          fields.lod = random_between(0, 47);
        end else if (region_log2(map) >= 1) begin
          fields.lod = random_between(0, 15);
        end
        if ($urandom_range(1, 0) == 1) begin
          fields.axis_u = outward[0] * ((attempt < 8) ? 2048 : random_between(1, 300));
          fields.axis_v = outward[1] * random_between(0, 40);
        end else begin
          fields.axis_u = outward[0] * random_between(0, 40);
          fields.axis_v = outward[1] * ((attempt < 8) ? 2048 : random_between(1, 300));
        end
        if (fields.axis_u == 2048) begin
          fields.axis_u = 2047;
        end
        if (fields.axis_v == 2048) begin
          fields.axis_v = 2047;
        end
        quad = '0;
        quad.map = map[2:0];
        put_lane(quad, 0, fields);
        if (quad_lane_lines(quad, bus.cfg_region_log2) <= 40) begin
          return fields;
        end
      end
      fields.aniso = 0;
      return fields;
    endfunction

    task run_edges();
      quad_t quad;
      int    map;

      set_ready_policy(READY_RANDOM);
      set_ready_percent(60);

      // Grid edges 0 and 4095 on every side
      for (int i = 0; i < 48; i++) begin
        map  = i % 8;
        quad = empty_quad(map);
        for (int lane = 0; lane < 4; lane++) begin
          put_lane(quad, lane, edge_lane(map));
        end
        send(quad);
      end

      // LOD 15.5 and 15.94: level 15 only
      for (int i = 0; i < 8; i++) begin
        map  = (i % 2) ? 7 : 5;
        quad = empty_quad(map);
        for (int lane = 0; lane < 4; lane++) begin
          put_lane(quad, lane, make_lane(random_between(0, 1048575), random_between(0, 1048575),
                                         (lane % 2) ? 8'hF8 : 8'hFF, 0, 0, 0));
        end
        if (quad_lane_lines(quad, bus.cfg_region_log2) > 40) begin
          fail("bench: LOD 15 quad larger than planned");
        end
        send(quad);
      end

      // Large footprints: taps along one axis, and a wide kernel
      for (int i = 0; i < 6; i++) begin
        map  = 4;
        quad = empty_quad(map);
        put_lane(quad, i % 4, make_lane(random_between(40000, 1000000), random_between(40000, 1000000), 8'h00,
                                        random_between(5, 7), (i % 2) ? 2047 : -2048, random_between(-20, 20)));
        send(quad);
      end
      quad = empty_quad(0);
      put_lane(quad, 1, make_lane(600 * 256 + 77, 900 * 256 + 3, 8'h41, 0, 0, 0));
      put_lane(quad, 3, make_lane(1048575, 1048575, 8'h40, 0, 0, 0));
      send(quad);
      quad = empty_quad(5);
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(quad, lane, make_lane(4000 + 300 * lane, 1048575 - 5000 * lane, 8'h48, 7, 300, -300));
      end
      send(quad);

      // Narrow, tall footprints: one line wide and 5 to 8 lines tall in every
      // lane, so that each lane walks down two rows a cycle from its own
      // registers for at least two cycles, from each of eight top rows
      for (int i = 0; i < 16; i++) begin
        map  = i % 8;
        quad = empty_quad(map);
        for (int lane = 0; lane < 4; lane++) begin
          int x0;
          int y0;
          x0 = 64 * map + 8 * lane + random_between(0, 3);
          y0 = 40 + i % 8 + 16 * (i / 8);
          put_lane(quad, lane, lane_in_box(map, x0, y0, x0, y0 + random_between(4, 7)));
        end
        send(quad);
      end
      drain();
      flush(2, 1'b1);
    endtask

    // A quad with a conflict in bank 0 has two updates, both within what is
    // left of its reservation, while held evictions leave 4 to 7 entries
    // free beside that. flush_req rises before its second update leaves
    // Steer, so no quad can be accepted behind it. Steer then has no reason
    // to wait, and the conflict adds exactly one cycle.
    task conflict_in_flush(input int held, input int flush_delay);
      logic [24:0] lines [$];
      logic [24:0] line;
      bit          found;
      int          map;
      int          free;
      int          waited;

      drain();
      set_ready_policy(READY_ALWAYS);
      fill_cache();
      drain();

      // Evictions held in the queue, none from bank 0
      set_ready_policy(READY_NEVER);
      while (model.pending() < held) begin
        send(line_quad(fresh_line(random_between(0, 7), random_between(1, 3), random_between(0, SETS - 1))));
      end
      idle(16);

      // Two resident lines of one map in bank 0
      lines.delete();
      while (lines.size() < 2) begin
        map  = random_between(0, 7);
        line = resident_line(map, 0, found);
        if (found && (lines.size() == 0 || (line_map(lines[0]) == map[2:0] && lines[0] != line))) begin
          lines.push_back(line);
        end
      end
      free = EVICT_ENTRIES - model.pending() - (QUAD_RESERVE - SINGLE_RETURN);
      if (EVICT_ENTRIES - model.pending() < QUAD_RESERVE) begin
        fail($sformatf("bench: %0d entries free, %0d needed to take the quad", EVICT_ENTRIES - model.pending(), QUAD_RESERVE));
      end

      send(lines_quad(lines));
      tokens[tokens.size() - 1].expected_latency = COMPLETE_EDGE + 1;
      idle(flush_delay);
      start_flush();
      waited = 0;
      while (tokens.size() != 0) begin
        step();
        waited++;
      end
      $display("conflict in flush: %0d evictions held, %0d entries free, flush_req from edge %0d, latency %0d",
               held, free, flush_delay, last_latency);
      set_ready_policy(READY_ALWAYS);
      finish_flush(1, 1'b1, waited);
    endtask

    task run_flush();
      for (int free = 7; free >= 4; free--) begin
        conflict_in_flush(EVICT_ENTRIES - (QUAD_RESERVE - SINGLE_RETURN) - free, 5);
      end
      conflict_in_flush(EVICT_ENTRIES - (QUAD_RESERVE - SINGLE_RETURN) - 6, 2);

      set_ready_policy(READY_RANDOM);
      set_ready_percent(60);
      set_stream_side(3);
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 80; i++) begin
          send(random_quad(3));
        end

        // Quads stay offered through the flush
        set_offer(1'b1);
        set_offer_stream(1'b1);
        set_offer_quad(random_quad(3));
        repeat (random_between(0, 3)) begin
          step();
        end
        flush(random_between(0, 4), 1'b0);
        set_ready_policy((round == 1) ? READY_EIGHTH : READY_RANDOM);
        if (round == 2) begin
          flush(0, 1'b0);
          flush(1, 1'b0);
        end
        set_offer_stream(1'b0);
        send(offer_quad);
      end
      drain();
      flush(1, 1'b1);
      flush(0, 1'b1);
      empty_flush_time();
    endtask

    // A flush of an empty, idle partition with the eviction port free walks
    // each bank's 128 slots one a cycle (specification, section 4.6), so
    // flush_done must follow flush_req within the walk and the 8 edges of
    // the request register, the drain, the four pipeline stages behind
    // Steer and the done register (FLUSH_EMPTY_EXTRA): 136 edges. A walk
    // that pauses or starts over shows as a longer flush.
    task empty_flush_time();
      int waited;
      set_ready_policy(READY_ALWAYS);
      drain();
      idle(8);
      start_flush();
      waited = 0;
      do begin
        step();
        waited++;
      end while (!bus.flush_done && waited <= FLUSH_WALK_CYCLES + FLUSH_EMPTY_EXTRA);
      $display("empty flush: flush_done %0d cycles after flush_req", waited);
      if (!bus.flush_done || waited > FLUSH_WALK_CYCLES + FLUSH_EMPTY_EXTRA) begin
        fail($sformatf("empty flush: no flush_done within %0d cycles of flush_req",
                       FLUSH_WALK_CYCLES + FLUSH_EMPTY_EXTRA));
      end
      finish_flush(1, 1'b1, waited);
    endtask

    // Core resets of the minimum length in traffic, in a flush and under a stall
    task run_reset();
      set_ready_policy(READY_RANDOM);
      set_ready_percent(50);
      set_stream_side(2);
      for (int round = 0; round < 5; round++) begin
        for (int i = 0; i < 100; i++) begin
          send(random_quad(2));
        end
        set_offer(1'b1);
        set_offer_stream(1'b1);
        set_offer_quad(random_quad(2));
        repeat (random_between(0, 6)) begin
          step();
        end
        case (round)
          0: begin
            core_reset(RESET_MINIMUM_NS, 3, 1'b0);
          end
          1: begin
            start_flush();
            repeat (random_between(10, 60)) begin
              step();
            end
            core_reset(RESET_MINIMUM_NS, 60, 1'b0);
          end
          2: begin
            set_ready_policy(READY_NEVER);
            repeat (400) begin
              step();
            end
            core_reset(RESET_MINIMUM_NS, 1, 1'b1);
            set_ready_policy(READY_RANDOM);
          end
          3: begin
            core_reset(RESET_MINIMUM_NS + 7.3, 34, 1'b0);
          end
          default: begin
            set_offer(1'b0);
            set_offer_stream(1'b0);
            core_reset(RESET_MINIMUM_NS, 0, 1'b1);
          end
        endcase
        repeat (100) begin
          step();
        end
        set_offer_stream(1'b0);
        send(offer_quad);
        drain();
        flush(1, 1'b1);
      end
    endtask

    task run_l2stall();
      int stall_cycles;
      fill_cache();
      set_ready_policy(READY_NEVER);
      set_offer(1'b1);
      set_offer_quad(resident_quad(random_between(0, 3)));
      stall_cycles = 0;
      while (stall_cycles < 3000) begin
        step();
        stall_cycles++;
        if (accepted_last) begin
          set_offer_quad(($urandom_range(1, 0) == 1) ? resident_quad(random_between(0, 3)) : random_quad(2));
        end
      end
      set_ready_policy(READY_EIGHTH);
      repeat (600) begin
        step();
        if (accepted_last) begin
          set_offer_quad(resident_quad(random_between(0, 3)));
        end
      end
      set_offer(1'b0);
      set_ready_policy(READY_ALWAYS);
      drain();
      flush(1, 1'b1);
      $display("l2stall: %0d quads, %0d evictions", quads_accepted, evictions_seen);
      $display("FIGURE stall_latency_cycles %0d", max_latency);
    endtask

    // --------------------------------------------------------------------------
    // Eviction back-pressure
    // --------------------------------------------------------------------------

    // Lane on one line, a point inside its lower left region
    function lane_t line_lane(input int x, input int y);
      return make_lane(512 * x + 300, 512 * y + 300, 0, 0, 0, 0);
    endfunction

    // Every quad takes new lines of one map with a region size of 256
    // texels. Most have one lane at u = 1024 x, v = 1024 y + 512 and level 1,
    // whose kernel of one unit reaches lines 2x - 1 and 2x by 2y and 2y + 1,
    // one in each bank, in two line split cycles. In each round of twelve,
    // two quads take one line, one takes two lines in one bank and one in
    // another, and one takes four lines in one bank. Three more add a second
    // lane 1024 lines to the right and one line lower, on lines 2x + 1023
    // and 2x + 1024 by 2y + 1 and 2y + 2. Line split then gives rows 2y and
    // 2y + 1 of the two lanes in its first cycle and the rows below in its
    // second, four updates in distinct banks in each (eight updates).
    function quad_t pressure_quad();
      quad_t quad;
      int    x;
      int    y;
      int    kind;
      int    lines_expected;
      int    steer_expected;
      int    updates_expected;
      x                = pressure_x;
      y                = PRESSURE_ROW;
      kind             = pressure_count % 12;
      quad             = empty_quad(PRESSURE_MAP);
      updates_expected = 0;
      case (kind)
        1, 6, 11: begin
          if (1024 * x + 524288 > 1048575) begin
            fail("bench: pressure quads have run off the grid");
          end
          put_lane(quad, 0, make_lane(1024 * x, 1024 * y + 512, 8'h10, 0, 0, 0));
          put_lane(quad, 1, make_lane(1024 * x + 524288, 1024 * y + 1024, 8'h10, 0, 0, 0));
          lines_expected   = 4;
          steer_expected   = 2;
          updates_expected = 8;
          pressure_x       = x + 1;
        end
        3, 8: begin
          put_lane(quad, 0, line_lane(2 * x, 2 * y));
          lines_expected = 1;
          steer_expected = 1;
          pressure_x     = x + 1;
        end
        5: begin
          put_lane(quad, 0, line_lane(2 * x - 1, 2 * y));
          put_lane(quad, 1, line_lane(2 * x + 1, 2 * y));
          put_lane(quad, 2, line_lane(2 * x, 2 * y + 1));
          lines_expected = 1;
          steer_expected = 2;
          pressure_x     = x + 2;
        end
        10: begin
          for (int lane = 0; lane < 4; lane++) begin
            put_lane(quad, lane, line_lane(2 * x - 1 + 2 * lane, 2 * y));
          end
          lines_expected = 1;
          steer_expected = 4;
          pressure_x     = x + 4;
        end
        default: begin
          put_lane(quad, 0, make_lane(1024 * x, 1024 * y + 512, 8'h10, 0, 0, 0));
          lines_expected = 4;
          steer_expected = 2;
          pressure_x     = x + 1;
        end
      endcase
      pressure_count++;
      if (quad_lane_lines(quad, bus.cfg_region_log2) != lines_expected ||
          steer_cycles(quad, bus.cfg_region_log2) != steer_expected ||
          (updates_expected != 0 && quad_updates(quad, bus.cfg_region_log2, 1'b1).size() != updates_expected)) begin
        fail($sformatf("bench: pressure quad of kind %0d has %0d lines in a lane, %0d Steer cycles and %0d updates", kind,
                       quad_lane_lines(quad, bus.cfg_region_log2), steer_cycles(quad, bus.cfg_region_log2),
                       quad_updates(quad, bus.cfg_region_log2, 1'b1).size()));
      end
      return quad;
    endfunction

    // A quad is offered in every cycle and one line leaves every eight
    // cycles, while every line misses once the sets are full. The queue then
    // fills, req_ready falls (specification, section 4.5), and every quad
    // is timed by chain_judge.
    task run_evict_pressure();
      longint start_cycle;
      longint start_quads;
      longint start_evictions;
      int     held;
      int     quads;
      int     eight_update_quads;

      set_ready_policy(READY_ALWAYS);
      drain();
      flush(0, 1'b1);
      bus.cfg_region_log2[4 * PRESSURE_MAP +: 4] = 4'd8;
      set_ready_policy(READY_EIGHTH);
      set_chain_check(1'b1);
      start_cycle        = cycle;
      start_quads        = quads_accepted;
      start_evictions    = evictions_seen;
      held               = 0;
      eight_update_quads = 0;
      set_offer(1'b1);
      set_offer_quad(pressure_quad());
      while (cycle - start_cycle < PRESSURE_CYCLES) begin
        step();
        if (accepted_last) begin
          if ((pressure_count - 1) % 12 inside {1, 6, 11}) begin
            eight_update_quads++;
          end
          set_offer_quad(pressure_quad());
        end else if (!bus.req_ready) begin
          held++;
        end
      end
      set_offer(1'b0);
      drain();
      set_chain_check(1'b0);
      quads = int'(quads_accepted - start_quads);
      $display("evict pressure: %0d quads in %0d cycles (%0d of eight updates), %0d evictions, req_ready low in %0d offered cycles, %0d quads timed, %0d before the latency of section 4.1",
               quads, PRESSURE_CYCLES, eight_update_quads, evictions_seen - start_evictions, held, chain_checked, chain_early);
      if (quads < PRESSURE_QUADS_MIN || chain_checked != quads || held < PRESSURE_CYCLES / 2) begin
        fail($sformatf("evict pressure: %0d quads, %0d timed, req_ready low in %0d cycles; the queue was not under pressure",
                       quads, chain_checked, held));
      end
      set_ready_policy(READY_ALWAYS);
      flush(1, 1'b1);
      full_queue_cases();
      $display("FIGURE latency_cycles %0d", chain_latency_max);
    endtask

    // Quad of four new lines, one in each bank
    function quad_t four_new_quad();
      logic [24:0] lines [$];
      int          map;
      map = random_between(0, 7);
      for (int bank = 0; bank < BANKS; bank++) begin
        lines.push_back(fresh_line(map, bank, random_between(0, SETS - 1)));
      end
      return lines_quad(lines);
    endfunction

    // Quad of eight new lines, two in each bank, in four lanes of two lines
    // in one line split cycle: four updates from what is left of its
    // reservation, then four beyond it
    function quad_t eight_new_quad();
      logic [24:0] lines [$];
      quad_t       quad;
      int          map;
      int          x;
      int          y;
      bit          fresh;

      fresh = 1'b0;
      while (!fresh) begin
        map = random_between(0, 7);
        x   = 2 * random_between(0, 1015);
        y   = 2 * random_between(0, 1020);
        lines.delete();
        fresh = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          for (int side = 0; side < 2; side++) begin
            lines.push_back(make_line(map, x + 2 * lane + side, y + lane / 2));
            fresh = fresh & !model.resident(lines[lines.size() - 1]);
          end
        end
      end

      // Read back from the lines: Verilator 5 passed a stale map to
      // empty_quad when it was last written inside the loop
      map  = int'(line_map(lines[0]));
      quad = empty_quad(map);
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(quad, lane, lane_in_box(map, line_x(lines[2 * lane]), line_y(lines[2 * lane]),
                                         line_x(lines[2 * lane + 1]), line_y(lines[2 * lane + 1])));
      end
      if (quad_updates(quad, bus.cfg_region_log2, 1'b1).size() != 8 || steer_cycles(quad, bus.cfg_region_log2) != 2) begin
        fail($sformatf("bench: quad %h of %0d updates and %0d Steer cycles, planned 8 and 2", quad.tag,
                       quad_updates(quad, bus.cfg_region_log2, 1'b1).size(), steer_cycles(quad, bus.cfg_region_log2)));
      end
      return quad;
    endfunction

    function bit outstanding(input logic [7:0] tag);
      foreach (tokens[i]) begin
        if (tokens[i].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Every set full, evict_ready low and 0 to FULL_HELD_MAX evictions held.
    // A quad of eight new lines follows 0 to FULL_LEAD_MAX quads of four new
    // lines and leads more, one offered in every cycle. Every update evicts
    // and no entry is freed. Every quad takes one Line split cycle, so it
    // holds eight entries until the cycle after Line split takes it and four
    // from then on, and the quad of eight needs four beyond those
    // (specification, section 4.5). The queue then settles in one of two
    // ways. Either every quad has completed and fewer than eight entries are
    // free, as eight let one more quad in (FULL_SETTLED_FREE). Or the quad of
    // eight waits in Steer with fewer than four free, as four let it go while
    // fewer than twelve keep req_ready low (FULL_WAITING_FREE). Each quad
    // behind it still holds eight, but one taken in the next cycle, which
    // Line split takes before the quad of eight holds Steer. The evictions
    // are then drained and checked in order.
    task full_queue_cases();
      quad_t      quad;
      logic [7:0] large_tag;
      longint     large_accepted;
      int         taken;
      int         behind;
      int         split_behind;
      int         large_done;
      int         in_flight;
      int         free;
      int         free_limit;
      int         completed;

      set_ready_policy(READY_ALWAYS);
      fill_cache();
      drain();
      completed = 0;
      for (int held = 0; held <= FULL_HELD_MAX; held++) begin
        for (int lead = 0; lead <= FULL_LEAD_MAX; lead++) begin
          set_ready_policy(READY_NEVER);
          while (model.pending() < held) begin
            send(line_quad(fresh_line(random_between(0, 7), random_between(0, 3), random_between(0, SETS - 1))));
          end
          idle(16);

          taken          = 0;
          split_behind   = 0;
          large_accepted = 0;
          if (lead == 0) begin
            quad      = eight_new_quad();
            large_tag = quad.tag;
          end else begin
            quad = four_new_quad();
          end
          set_offer(1'b1);
          set_offer_quad(quad);
          repeat (FULL_HOLD_CYCLES) begin
            step();
            if (accepted_last) begin
              taken++;
              if (taken == lead + 1) begin
                large_accepted = cycle;
              end
              if (taken == lead + 2 && cycle == large_accepted + 1) begin
                split_behind = 1;
              end
              if (taken == lead) begin
                quad      = eight_new_quad();
                large_tag = quad.tag;
              end else begin
                quad = four_new_quad();
              end
              set_offer_quad(quad);
            end
          end
          set_offer(1'b0);

          // Entries in use and reserved once settled
          large_done = 0;
          if (taken > lead && !outstanding(large_tag)) begin
            large_done = 1;
          end
          completed += large_done;
          behind = taken - lead - 1;
          if (large_done != 0) begin
            in_flight  = 0;
            free       = EVICT_ENTRIES - held - BANKS * (taken + 1);
            free_limit = FULL_SETTLED_FREE;
          end else begin
            in_flight  = behind + 1;
            free       = EVICT_ENTRIES - held - BANKS * (lead + 1) - QUAD_RESERVE * behind + SINGLE_RETURN * split_behind;
            free_limit = FULL_WAITING_FREE;
          end
          if (taken <= lead || model.pending() != held + 4 * taken + 4 * (taken > lead)) begin
            fail($sformatf("bench: %0d held, %0d quads taken with %0d ahead of the quad of eight, %0d evictions expected",
                           held, taken, lead, model.pending()));
          end
          if (tokens.size() != in_flight) begin
            fail($sformatf("queue with %0d held evictions: %0d quads taken, quad of eight %s, %0d quads in flight, expected %0d",
                           held, taken, (large_done != 0) ? "completed" : "waiting", tokens.size(), in_flight));
          end
          if (free < 0 || free > free_limit) begin
            fail($sformatf("queue with %0d held evictions: %0d quads taken, quad of eight %s, %0d entries left free, expected 0 to %0d",
                           held, taken, (large_done != 0) ? "completed" : "waiting", free, free_limit));
          end
          set_ready_policy(READY_ALWAYS);
          drain();
        end
      end
      $display("full queue: %0d cases, the quad of eight completed in %0d and waited for entries in the others",
               (FULL_HELD_MAX + 1) * (FULL_LEAD_MAX + 1), completed);
      flush(1, 1'b1);
    endtask

    task run_random();
      int choice;
      set_ready_policy(READY_RANDOM);
      set_ready_percent(50);
      for (int episode = 0; episode < 30; episode++) begin
        choice = random_between(0, 19);
        if (choice < 10) begin
          for (int i = 0; i < 60; i++) begin
            send(random_quad(random_between(1, 3)));
          end
        end else if (choice < 13) begin
          set_offer(1'b1);
          set_offer_quad(resident_quad(($urandom_range(3, 0) == 0) ? random_between(0, 3) : -1));
          repeat (60) begin
            step();
            if (accepted_last) begin
              set_offer_quad(resident_quad(($urandom_range(7, 0) == 0) ? random_between(0, 3) : -1));
            end
          end
          send(offer_quad);
        end else if (choice < 15) begin
          // Eviction stall under a stream of quads, then another drain pattern
          set_ready_policy(READY_NEVER);
          set_offer_quad(random_quad(2));
          set_offer(1'b1);
          set_offer_stream(1'b1);
          repeat (random_between(1, 300)) begin
            step();
          end
          set_ready_policy(ready_policy_t'(random_between(0, 2)));
          set_ready_percent(random_between(1, 100));
          set_offer_stream(1'b0);
          send(offer_quad);
          idle(random_between(1, 40));
        end else if (choice < 18) begin
          set_offer($urandom_range(1, 0));
          set_offer_stream(offer);
          set_offer_quad(random_quad(2));
          if (ready_policy == READY_NEVER) begin
            set_ready_policy(READY_RANDOM);
          end
          flush(random_between(0, 3), 1'b1);
          set_offer_stream(1'b0);
          if (offer) begin
            send(offer_quad);
          end
        end else begin
          set_offer(1'b1);
          set_offer_stream(1'b1);
          set_offer_quad(random_quad(2));
          core_reset(RESET_MINIMUM_NS + real'(random_between(0, 20)), random_between(0, 50), $urandom_range(1, 0));
          set_offer_stream(1'b0);
          send(offer_quad);
        end
      end
      set_ready_policy(READY_ALWAYS);
      drain();
      flush(1, 1'b1);
    endtask

    // --------------------------------------------------------------------------
    // Main
    // --------------------------------------------------------------------------

    task run();
      real start_ns;

      errors                    = 0;
      cycle                     = 0;
      next_tag                  = 8'd0;
      max_latency               = 0;
      max_conflict_free_latency = 0;
      latency_checked           = 0;
      last_completion           = 0;
      chain_checked             = 0;
      chain_latency_max         = 0;
      chain_early               = 0;
      last_exceeding            = 1'b0;
      chain_behind_exceeding    = 0;
      pressure_x                = 1;
      pressure_count            = 0;
      set_chain_check(1'b0);
      quads_accepted            = 0;
      evictions_seen            = 0;
      flushes_done              = 0;
      resets_done               = 0;
      reset_acted               = 1'b0;
      flush_previous            = 1'b0;
      flush_done_previous       = 1'b0;
      evict_hold                = 1'b0;
      accepted_last             = 1'b0;
      model                     = new($test$plusargs("revision_b"));
      seen_image                = new();
      set_exact_latency(1'b0);
      set_model_reset_pending(1'b1);
      set_offer(1'b0);
      set_offer_quad('0);
      set_offer_stream(1'b0);
      set_stream_side(2);
      set_ready_policy(READY_ALWAYS);
      set_ready_percent(50);

      period_ns = 0.943;
      void'($value$plusargs("period_ns=%f", period_ns));
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));

      // Power-up: random inputs while the reset is held
      bus.core_rst_n      = 1'b0;
      bus.cfg_valid       = 1'b0;
      bus.flush_req       = 1'b0;
      bus.scan_en         = 1'b0;
      bus.scan_in         = 4'd0;
      bus.evict_ready     = 1'b0;
      bus.req_valid       = 1'b0;
      bus.cfg_region_log2 = 32'hF8C6_4210 ^ (32'(seed) * 32'h0101_0101 & 32'h0000_3300);
      start_ns            = $realtime;
      while (bus.low_edges < RESET_GRACE_EDGES) begin
        @(negedge bus.core_clk);
        bus.req_valid   = $urandom_range(1, 0);
        bus.evict_ready = $urandom_range(1, 0);
        bus.flush_req   = $urandom_range(1, 0);
        {bus.req_u, bus.req_v} = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
      set_offer(1'b1);
      set_offer_quad({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      set_ready_policy(READY_RANDOM);
      while ($realtime - start_ns < RESET_MINIMUM_NS) begin
        step();
      end
      bus.core_rst_n = 1'b1;

      // Offered from the first cycle after reset, taken only after cfg_valid and the tag clear
      set_offer_quad(random_quad(2));
      repeat (random_between(0, 40)) begin
        step();
      end
      bus.cfg_valid = 1'b1;
      do begin
        step();
        if (cycle > 400) begin
          fail("quad never accepted after reset");
          finish_run();
        end
      end while (!accepted_last);
      set_offer(1'b0);
      $display("test %s seed %0d period %0.3f ns, count rule of revision %s: req_ready after %0d edges",
               test_name, seed, period_ns, $test$plusargs("revision_b") ? "B" : "A", bus.high_edges);

      case (test_name)
        "workload":  run_workload();
        "conflicts": run_conflicts();
        "hazards":   run_hazards();
        "edges":     run_edges();
        "flush":     run_flush();
        "reset":     run_reset();
        "l2stall":   run_l2stall();
        "random":    run_random();
        "evict_pressure": run_evict_pressure();
        default: begin
          fail($sformatf("unknown test %s", test_name));
        end
      endcase

      drain();
      if (tokens.size() != 0) begin
        fail($sformatf("%0d quads never completed", tokens.size()));
      end
      if (model.pending() != 0) begin
        fail($sformatf("%0d evictions never seen", model.pending()));
      end
      $display("test %s: %0d cycles, %0d quads, %0d evictions, %0d flushes, %0d resets, latency max %0d",
               test_name, cycle, quads_accepted, evictions_seen, flushes_done, resets_done, max_latency);
      finish_run();
    endtask

    function new(input virtual sfb_partition_tb_if port_bus);
      bus        = port_bus;
      hold_edges = new();
    endfunction

  endclass

endpackage
