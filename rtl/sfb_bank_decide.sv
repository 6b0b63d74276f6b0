// ============================================================================
// sfb_bank_decide.sv
// Tag bypass, compare and way choice
// ============================================================================

module sfb_bank_decide
  import sfb_pkg::*;
(
  input  logic                            lookup_flush,
  input  logic [TAG_BITS-1:0]             lookup_tag,
  input  logic [1:0]                      lookup_way,
  input  logic                            take_ahead_one,
  input  logic                            take_ahead_two,
  input  logic                            take_stored,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] stored_entries,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] ahead_one_entries,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] ahead_two_entries,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] next_entries,
  output logic [1:0]                      next_way,
  output logic                            next_hit,
  output logic                            next_evict,
  output logic [TAG_BITS-1:0]             victim_tag
);

  // ==========================================================================
  // Same-set bypass
  // ==========================================================================

  // The selects are registered and one-hot, so the macro data meets a single
  // AND-OR level. Unread macro data is X in simulation and is masked here.
  logic [WAYS-1:0][ENTRY_BITS-1:0] entries;

  assign entries = ({WAYS*ENTRY_BITS{take_ahead_one}} & ahead_one_entries)
                 | ({WAYS*ENTRY_BITS{take_ahead_two}} & ahead_two_entries)
                 | ({WAYS*ENTRY_BITS{take_stored}}    & stored_entries);

  logic [WAYS-1:0]                 valid;
  logic [WAYS-1:0][TAG_BITS-1:0]   tag;
  logic [WAYS-1:0][COUNT_BITS-1:0] count;

  for (genvar way = 0; way < WAYS; way++) begin : g_field
    assign valid[way] = entries[way][ENTRY_VALID];
    assign tag[way]   = entries[way][ENTRY_TAG_MSB:0];
    assign count[way] = entries[way][ENTRY_COUNT_MSB:ENTRY_COUNT_LSB];
  end

  // ==========================================================================
  // Tag compare
  // ==========================================================================

  logic [WAYS-1:0] hit_way;
  logic            hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign hit_way[way] = valid[way] & (tag[way] == lookup_tag) & ~lookup_flush;
  end

  assign hit = |hit_way;

  // ==========================================================================
  // Replacement choice
  // ==========================================================================

  // Lowest invalid way
  logic [WAYS-1:0] free_way;
  logic            any_free;

  assign free_way[0] = ~valid[0];
  assign free_way[1] = ~valid[1] & valid[0];
  assign free_way[2] = ~valid[2] & valid[1] & valid[0];
  assign free_way[3] = ~valid[3] & valid[2] & valid[1] & valid[0];
  assign any_free    = ~&valid;

  // Least count, lowest way on a tie
  logic [WAYS-1:0] least_way;

  assign least_way[0] = (count[0] <= count[1]) & (count[0] <= count[2]) & (count[0] <= count[3]);
  assign least_way[1] = (count[1] <  count[0]) & (count[1] <= count[2]) & (count[1] <= count[3]);
  assign least_way[2] = (count[2] <  count[0]) & (count[2] <  count[1]) & (count[2] <= count[3]);
  assign least_way[3] = (count[3] <  count[0]) & (count[3] <  count[1]) & (count[3] <  count[2]);

  logic [WAYS-1:0] victim_way;

  assign victim_way = any_free ? free_way : least_way;

  // Flush target
  logic [WAYS-1:0] flush_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_flush
    assign flush_way[way] = lookup_flush & (lookup_way == way);
  end

  // Miss fill
  logic [WAYS-1:0] fill_way;

  assign fill_way = victim_way & {WAYS{~lookup_flush}};

  // ==========================================================================
  // Use counts
  // ==========================================================================

  logic [WAYS-1:0][COUNT_BITS-1:0] raised_count;

  for (genvar way = 0; way < WAYS; way++) begin : g_count
    assign raised_count[way] = (&count[way]) ? count[way] : count[way] + 1'b1;
  end

  // ==========================================================================
  // Next set state
  // ==========================================================================

  // Both outcomes are formed while the tags are compared, and the hit picks
  // one last, because it is the latest signal in the loop.
  logic [WAYS-1:0][ENTRY_BITS-1:0] hit_entries;
  logic [WAYS-1:0][ENTRY_BITS-1:0] miss_entries;

  for (genvar way = 0; way < WAYS; way++) begin : g_entry
    assign hit_entries[way] = {hit_way[way] ? raised_count[way] : count[way],
                               entries[way][ENTRY_VALID:0]};

    assign miss_entries[way] = flush_way[way] ? '0
                             : fill_way[way]  ? {COUNT_BITS'(1), 1'b1, 1'b0, lookup_tag}
                             :                  entries[way];

    assign next_entries[way] = hit ? hit_entries[way] : miss_entries[way];
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [WAYS-1:0] found_way;

  assign found_way = hit ? hit_way : victim_way;

  logic [1:0]      found_index;

  assign found_index = {found_way[3] | found_way[2], found_way[3] | found_way[1]};
  assign next_way    = lookup_flush ? lookup_way : found_index;

  assign next_hit   = hit;
  assign next_evict = lookup_flush ? valid[lookup_way] : (~hit & ~any_free);

  // Victim tag
  logic [WAYS-1:0] evict_way;

  assign evict_way = lookup_flush ? flush_way : victim_way;

  assign victim_tag = (tag[0] & {TAG_BITS{evict_way[0]}})
                    | (tag[1] & {TAG_BITS{evict_way[1]}})
                    | (tag[2] & {TAG_BITS{evict_way[2]}})
                    | (tag[3] & {TAG_BITS{evict_way[3]}});

endmodule
