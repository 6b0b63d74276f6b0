// ============================================================================
// sfb_model_pkg.sv
// Transaction model of the feedback partition
// ============================================================================

package sfb_model_pkg;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam int BANKS       = 4;
  localparam int SETS        = 32;
  localparam int WAYS        = 4;
  localparam int GRID_MAX    = 4095;
  localparam int COUNT_MAX   = 7;

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  map;
    logic [3:0]  lane_mask;
    logic [79:0] u;
    logic [79:0] v;
    logic [31:0] lod;
    logic [15:0] aniso;
    logic [47:0] axis_u;
    logic [47:0] axis_v;
  } quad_t;

  typedef struct packed {
    logic [24:0] line;
    logic [63:0] mask;
  } update_t;

  typedef update_t update_queue_t [$];

  // One lane's footprint before the merge
  typedef struct {
    int          level_lo;
    int          level_hi;
    bit          has_hi;
    int          region_x0 [2];
    int          region_x1 [2];
    int          region_y0 [2];
    int          region_y1 [2];
    int          line_x0;
    int          line_x1;
    int          line_y0;
    int          line_y1;
    int          line_count;
  } footprint_t;

  // Expected eviction; group 0 is ordered, a flush walk shares one group
  typedef struct {
    update_t     eviction;
    int unsigned group;
  } expected_t;

  // --------------------------------------------------------------------------
  // Line address, bank, set and tag
  // --------------------------------------------------------------------------

  function automatic logic [24:0] make_line(input logic [2:0] map, input int x, input int y);
    logic [10:0] x_bits;
    logic [10:0] y_bits;
    x_bits = x[10:0];
    y_bits = y[10:0];
    return {map, y_bits, x_bits};
  endfunction

  function automatic logic [2:0] line_map(input logic [24:0] line);
    return line[24:22];
  endfunction

  function automatic int line_x(input logic [24:0] line);
    return int'(line[10:0]);
  endfunction

  function automatic int line_y(input logic [24:0] line);
    return int'(line[21:11]);
  endfunction

  function automatic int line_bank(input logic [24:0] line);
    logic [10:0] x;
    logic [10:0] y;
    x = line[10:0];
    y = line[21:11];
    return int'({y[0], x[0]});
  endfunction

  function automatic int line_set(input logic [24:0] line);
    logic [2:0]  map;
    logic [10:0] x;
    logic [10:0] y;
    logic [4:0]  set;
    map = line[24:22];
    y   = line[21:11];
    x   = line[10:0];
    set = x[5:1] ^ {y[2:1], y[5:3]} ^ {map, 2'b00};
    return int'(set);
  endfunction

  function automatic logic [17:0] line_tag(input logic [24:0] line);
    logic [2:0]  map;
    logic [10:0] x;
    logic [10:0] y;
    map = line[24:22];
    y   = line[21:11];
    x   = line[10:0];
    return {map, y[10:1], x[10:6]};
  endfunction

  // Inverse of the hash, as the bank rebuilds a victim's address
  function automatic logic [24:0] line_from_tag(input int bank, input int set, input logic [17:0] tag);
    logic [2:0]  map;
    logic [10:0] x;
    logic [10:0] y;
    logic [4:0]  set_bits;
    logic [1:0]  bank_bits;
    set_bits  = set[4:0];
    bank_bits = bank[1:0];
    map       = tag[17:15];
    y         = {tag[14:5], bank_bits[1]};
    x[10:6]   = tag[4:0];
    x[5:1]    = set_bits ^ {y[2:1], y[5:3]} ^ {map, 2'b00};
    x[0]      = bank_bits[0];
    return {map, y, x};
  endfunction

  // --------------------------------------------------------------------------
  // Footprint
  // --------------------------------------------------------------------------

  function automatic int clamp_region(input longint position);
    longint region;
    region = position >>> 8;
    if (region < 0) begin
      return 0;
    end
    if (region > longint'(GRID_MAX)) begin
      return GRID_MAX;
    end
    return int'(region);
  endfunction

  function automatic longint kernel_width(input int level, input int region_log2);
    int shift;
    shift = level + 7 - region_log2;
    if (shift < 0) begin
      return 0;
    end
    return longint'(1) << shift;
  endfunction

  function automatic int lane_region_log2(input logic [2:0] map, input logic [31:0] cfg_region_log2);
    return int'(cfg_region_log2[4 * map +: 4]);
  endfunction

  function automatic footprint_t lane_footprint(input quad_t quad, input int lane, input logic [31:0] cfg_region_log2);
    footprint_t  footprint;
    longint      u0;
    longint      v0;
    longint      u1;
    longint      v1;
    longint      u_min;
    longint      u_max;
    longint      v_min;
    longint      v_max;
    longint      kernel;
    int          taps;
    int          region_log2;
    logic [7:0]  lod;
    logic [11:0] axis_u;
    logic [11:0] axis_v;
    int          top;

    lod         = quad.lod[8 * lane +: 8];
    taps        = int'(quad.aniso[4 * lane +: 4]);
    axis_u      = quad.axis_u[12 * lane +: 12];
    axis_v      = quad.axis_v[12 * lane +: 12];
    region_log2 = lane_region_log2(quad.map, cfg_region_log2);

    footprint.level_lo = int'(lod[7:4]);
    footprint.has_hi   = (lod[3:0] != 4'd0) && (footprint.level_lo < 15);
    footprint.level_hi = footprint.level_lo + 1;

    u0    = longint'(quad.u[20 * lane +: 20]);
    v0    = longint'(quad.v[20 * lane +: 20]);
    u1    = u0 + longint'(taps) * longint'($signed(axis_u));
    v1    = v0 + longint'(taps) * longint'($signed(axis_v));
    u_min = (u0 < u1) ? u0 : u1;
    u_max = (u0 < u1) ? u1 : u0;
    v_min = (v0 < v1) ? v0 : v1;
    v_max = (v0 < v1) ? v1 : v0;

    for (int side = 0; side < 2; side++) begin
      kernel = kernel_width(footprint.level_lo + side, region_log2);
      footprint.region_x0[side] = clamp_region(u_min - kernel);
      footprint.region_x1[side] = clamp_region(u_max + kernel);
      footprint.region_y0[side] = clamp_region(v_min - kernel);
      footprint.region_y1[side] = clamp_region(v_max + kernel);
    end

    top = footprint.has_hi ? 1 : 0;
    footprint.line_x0    = footprint.region_x0[top] >> 1;
    footprint.line_x1    = footprint.region_x1[top] >> 1;
    footprint.line_y0    = footprint.region_y0[top] >> 1;
    footprint.line_y1    = footprint.region_y1[top] >> 1;
    footprint.line_count = (footprint.line_x1 - footprint.line_x0 + 1) * (footprint.line_y1 - footprint.line_y0 + 1);
    return footprint;
  endfunction

  function automatic logic [63:0] line_mask(input footprint_t footprint, input int x, input int y);
    logic [63:0] mask;
    int          region_x;
    int          region_y;
    mask = '0;
    for (int q = 0; q < 4; q++) begin
      region_x = 2 * x + (q & 1);
      region_y = 2 * y + (q >> 1);
      if (region_x >= footprint.region_x0[0] && region_x <= footprint.region_x1[0] &&
          region_y >= footprint.region_y0[0] && region_y <= footprint.region_y1[0]) begin
        mask[16 * q + footprint.level_lo] = 1'b1;
      end
      if (footprint.has_hi &&
          region_x >= footprint.region_x0[1] && region_x <= footprint.region_x1[1] &&
          region_y >= footprint.region_y0[1] && region_y <= footprint.region_y1[1]) begin
        mask[16 * q + footprint.level_hi] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Lines of one lane in raster order, x first
  function automatic update_queue_t lane_updates(input quad_t quad, input int lane, input logic [31:0] cfg_region_log2);
    update_queue_t updates;
    footprint_t    footprint;
    update_t       update;
    updates = {};
    if (!quad.lane_mask[lane]) begin
      return updates;
    end
    footprint = lane_footprint(quad, lane, cfg_region_log2);
    for (int y = footprint.line_y0; y <= footprint.line_y1; y++) begin
      for (int x = footprint.line_x0; x <= footprint.line_x1; x++) begin
        update.line = make_line(quad.map, x, y);
        update.mask = line_mask(footprint, x, y);
        updates.push_back(update);
      end
    end
    return updates;
  endfunction

  // Largest number of lines in one lane of the quad
  function automatic int quad_lane_lines(input quad_t quad, input logic [31:0] cfg_region_log2);
    footprint_t footprint;
    int         largest;
    largest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (quad.lane_mask[lane]) begin
        footprint = lane_footprint(quad, lane, cfg_region_log2);
        if (footprint.line_count > largest) begin
          largest = footprint.line_count;
        end
      end
    end
    return largest;
  endfunction

  // Merged distinct line updates of a quad. Lines keep the order of their
  // first appearance in line split: cycle, then lane, then the lane's slot.
  // With per_cycle set, lines merge only within one line split cycle, so a
  // line that two lanes reach in different cycles gives one update per cycle.
  function automatic update_queue_t quad_updates(input quad_t quad, input logic [31:0] cfg_region_log2,
                                                 input bit per_cycle = 1'b0);
    update_queue_t lanes [4];
    update_queue_t merged;
    int            cycles;
    int            index;
    int            first;
    bit            found;
    merged = {};
    cycles = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = lane_updates(quad, lane, cfg_region_log2);
      if ((lanes[lane].size() + 1) / 2 > cycles) begin
        cycles = (lanes[lane].size() + 1) / 2;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      first = merged.size();
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          index = 2 * cycle + slot;
          if (index < lanes[lane].size()) begin
            found = 1'b0;
            foreach (merged[m]) begin
              if ((!per_cycle || m >= first) && merged[m].line == lanes[lane][index].line) begin
                merged[m].mask = merged[m].mask | lanes[lane][index].mask;
                found          = 1'b1;
              end
            end
            if (!found) begin
              merged.push_back(lanes[lane][index]);
            end
          end
        end
      end
    end
    return merged;
  endfunction

  // Updates in the order the banks take them: bank 0 first
  function automatic update_queue_t bank_order(input update_queue_t updates);
    update_queue_t ordered;
    ordered = {};
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (updates[i]) begin
        if (line_bank(updates[i].line) == bank) begin
          ordered.push_back(updates[i]);
        end
      end
    end
    return ordered;
  endfunction

  // Most updates that one bank takes from the quad
  function automatic int bank_load(input update_queue_t updates);
    int load [BANKS];
    int largest;
    largest = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      load[bank] = 0;
    end
    foreach (updates[i]) begin
      load[line_bank(updates[i].line)]++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (load[bank] > largest) begin
        largest = load[bank];
      end
    end
    return largest;
  endfunction

  // Most updates that one bank takes in each Line split cycle, after the
  // merge of that cycle; a quad without updates takes one cycle
  function automatic void line_split_loads(input quad_t quad, input logic [31:0] cfg_region_log2,
                                           output int loads [$]);
    update_queue_t lanes [4];
    update_queue_t chunk;
    int            cycles;
    int            index;
    bit            found;
    loads  = {};
    cycles = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = lane_updates(quad, lane, cfg_region_log2);
      if ((lanes[lane].size() + 1) / 2 > cycles) begin
        cycles = (lanes[lane].size() + 1) / 2;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      chunk = {};
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          index = 2 * cycle + slot;
          if (index < lanes[lane].size()) begin
            found = 1'b0;
            foreach (chunk[i]) begin
              found = found | (chunk[i].line == lanes[lane][index].line);
            end
            if (!found) begin
              chunk.push_back(lanes[lane][index]);
            end
          end
        end
      end
      loads.push_back((chunk.size() == 0) ? 1 : bank_load(chunk));
    end
  endfunction

  // Cycles that Steer spends on a quad
  function automatic int steer_cycles(input quad_t quad, input logic [31:0] cfg_region_log2);
    int loads [$];
    line_split_loads(quad, cfg_region_log2, loads);
    return loads.sum();
  endfunction

  // --------------------------------------------------------------------------
  // Memory image, line address to OR of data
  // --------------------------------------------------------------------------

  class sfb_image;
    logic [63:0] words [logic [24:0]];

    function void clear();
      words.delete();
    endfunction

    function void add(input logic [24:0] line, input logic [63:0] data);
      if (words.exists(line)) begin
        words[line] = words[line] | data;
      end else begin
        words[line] = data;
      end
    endfunction

    function logic [63:0] read(input logic [24:0] line);
      if (words.exists(line)) begin
        return words[line];
      end
      return '0;
    endfunction

    // Number of lines that differ; zero words count as absent
    function int compare(input sfb_image other, input bit verbose);
      int          differences;
      logic [24:0] line;
      differences = 0;
      foreach (words[line_index]) begin
        line = line_index;
        if (words[line] !== other.read(line)) begin
          differences++;
          if (verbose && differences <= 8) begin
            $display("image line %h: expected %h, seen %h", line, words[line], other.read(line));
          end
        end
      end
      foreach (other.words[line_index]) begin
        line = line_index;
        if (!words.exists(line) && other.words[line] !== 64'd0) begin
          differences++;
          if (verbose && differences <= 8) begin
            $display("image line %h: expected 0, seen %h", line, other.words[line]);
          end
        end
      end
      return differences;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Merge bank
  // --------------------------------------------------------------------------

  class sfb_bank_model;
    int          index;
    bit          revision_b;
    bit          valid [SETS][WAYS];
    logic [17:0] tag   [SETS][WAYS];
    int          count [SETS][WAYS];
    logic [63:0] data  [SETS][WAYS];
    expected_t   expected [$];
    int unsigned hits;
    int unsigned misses;
    int unsigned evictions;

    function new(input int bank_index, input bit count_halving = 1'b0);
      index      = bank_index;
      revision_b = count_halving;
      reset();
    endfunction

    function void reset();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 1'b0;
          tag[set][way]   = '0;
          count[set][way] = 0;
          data[set][way]  = '0;
        end
      end
      expected.delete();
      hits      = 0;
      misses    = 0;
      evictions = 0;
    endfunction

    function int find(input logic [24:0] line);
      int          set;
      logic [17:0] line_tag_bits;
      set           = line_set(line);
      line_tag_bits = line_tag(line);
      for (int way = 0; way < WAYS; way++) begin
        if (valid[set][way] && tag[set][way] == line_tag_bits) begin
          return way;
        end
      end
      return -1;
    endfunction

    function int victim_way(input int set);
      int chosen;
      for (int way = 0; way < WAYS; way++) begin
        if (!valid[set][way]) begin
          return way;
        end
      end
      chosen = 0;
      for (int way = 1; way < WAYS; way++) begin
        if (count[set][way] < count[set][chosen]) begin
          chosen = way;
        end
      end
      return chosen;
    endfunction

    // Apply one update; returns 1 with the victim when a valid line leaves
    function bit apply(input update_t update, output update_t victim);
      int set;
      int way;
      bit evicted;
      set    = line_set(update.line);
      way    = find(update.line);
      victim = '0;
      if (way >= 0) begin
        hits++;
        data[set][way] = data[set][way] | update.mask;
        if (revision_b && count[set][way] == COUNT_MAX) begin
          for (int other = 0; other < WAYS; other++) begin
            count[set][other] = count[set][other] >> 1;
          end
          count[set][way] = (COUNT_MAX >> 1) + 1;
        end else if (count[set][way] < COUNT_MAX) begin
          count[set][way]++;
        end
        return 1'b0;
      end

      misses++;
      way     = victim_way(set);
      evicted = valid[set][way];
      if (evicted) begin
        victim.line = line_from_tag(index, set, tag[set][way]);
        victim.mask = data[set][way];
        evictions++;
        expected.push_back('{eviction: victim, group: 0});
      end
      valid[set][way] = 1'b1;
      tag[set][way]   = line_tag(update.line);
      count[set][way] = 1;
      data[set][way]  = update.mask;
      return evicted;
    endfunction

    // Flush walk; its evictions form one unordered group
    function void flush(input int unsigned group);
      update_t victim;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (valid[set][way]) begin
            victim.line = line_from_tag(index, set, tag[set][way]);
            victim.mask = data[set][way];
            evictions++;
            expected.push_back('{eviction: victim, group: group});
          end
          valid[set][way] = 1'b0;
          count[set][way] = 0;
        end
      end
    endfunction

    function int valid_lines();
      int lines;
      lines = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (valid[set][way]) begin
            lines++;
          end
        end
      end
      return lines;
    endfunction

    // Check one observed eviction; returns an empty string when it matches
    function string take(input logic [24:0] line, input logic [63:0] data_seen);
      int unsigned group;
      if (expected.size() == 0) begin
        return $sformatf("bank %0d: eviction of line %h data %h not expected", index, line, data_seen);
      end
      group = expected[0].group;
      if (group == 0) begin
        if (expected[0].eviction.line !== line || expected[0].eviction.mask !== data_seen) begin
          return $sformatf("bank %0d: eviction of line %h data %h, expected line %h data %h",
                           index, line, data_seen, expected[0].eviction.line, expected[0].eviction.mask);
        end
        void'(expected.pop_front());
        return "";
      end
      for (int i = 0; i < expected.size() && expected[i].group == group; i++) begin
        if (expected[i].eviction.line === line) begin
          if (expected[i].eviction.mask !== data_seen) begin
            return $sformatf("bank %0d: flush eviction of line %h data %h, expected data %h",
                             index, line, data_seen, expected[i].eviction.mask);
          end
          expected.delete(i);
          return "";
        end
      end
      return $sformatf("bank %0d: flush eviction of line %h data %h not among the %0d lines expected",
                       index, line, data_seen, expected.size());
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------

  class sfb_partition_model;
    sfb_bank_model banks [BANKS];
    logic [31:0]   cfg_region_log2;
    sfb_image      image;
    int unsigned   flush_group;
    bit            merge_per_cycle;
    int unsigned   quads;
    int unsigned   updates;

    function new(input bit count_halving = 1'b0);
      for (int bank = 0; bank < BANKS; bank++) begin
        banks[bank] = new(bank, count_halving);
      end
      image           = new();
      cfg_region_log2 = '0;
      flush_group     = 0;
      merge_per_cycle = 1'b1;
      reset();
    endfunction

    // State after a core reset: every way invalid, nothing in flight
    function void reset();
      for (int bank = 0; bank < BANKS; bank++) begin
        banks[bank].reset();
      end
      image.clear();
      quads   = 0;
      updates = 0;
    endfunction

    // Apply a quad at acceptance; returns its merged updates in bank order
    function update_queue_t accept(input quad_t quad);
      update_queue_t merged;
      update_t       victim;
      merged = bank_order(quad_updates(quad, cfg_region_log2, merge_per_cycle));
      foreach (merged[i]) begin
        void'(banks[line_bank(merged[i].line)].apply(merged[i], victim));
        image.add(merged[i].line, merged[i].mask);
      end
      quads++;
      updates += merged.size();
      return merged;
    endfunction

    function void flush();
      flush_group++;
      for (int bank = 0; bank < BANKS; bank++) begin
        banks[bank].flush(flush_group);
      end
    endfunction

    function string take(input logic [24:0] line, input logic [63:0] data_seen);
      return banks[line_bank(line)].take(line, data_seen);
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        total += banks[bank].expected.size();
      end
      return total;
    endfunction

    function bit resident(input logic [24:0] line);
      return banks[line_bank(line)].find(line) >= 0;
    endfunction

    // Victim that a miss on this line would evict, if it would evict one
    function bit would_evict(input logic [24:0] line);
      int set;
      int bank;
      bank = line_bank(line);
      set  = line_set(line);
      if (banks[bank].find(line) >= 0) begin
        return 1'b0;
      end
      return banks[bank].valid[set][banks[bank].victim_way(set)];
    endfunction
  endclass

endpackage
