// ============================================================================
// sfb_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module sfb_scan_tb;

`ifdef SCAN_TOP_LEVEL
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 4;
`endif

  localparam int PATTERN_BITS = 64;
  localparam int TRAILER_BITS = 8;

  logic              clock = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Netlist
  // ==========================================================================

`ifdef SCAN_TOP_LEVEL
  sfb_top dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .apb_clk       (clock),
    .apb_rst_n     (1'b1),
    .req_valid     ('0),
    .req_tag       ('0),
    .req_map       ('0),
    .req_lane_mask ('0),
    .req_u         ('0),
    .req_v         ('0),
    .req_lod       ('0),
    .req_aniso     ('0),
    .req_axis_u    ('0),
    .req_axis_v    ('0),
    .l2_ready      (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  sfb_partition dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .req_valid       (1'b0),
    .req_tag         ('0),
    .req_map         ('0),
    .req_lane_mask   ('0),
    .req_u           ('0),
    .req_v           ('0),
    .req_lod         ('0),
    .req_aniso       ('0),
    .req_axis_u      ('0),
    .req_axis_v      ('0),
    .evict_ready     (1'b0),
    .flush_req       (1'b0),
    .cfg_region_log2 ('0),
    .cfg_valid       (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  always #5 clock = ~clock;

  // ==========================================================================
  // Chains
  // ==========================================================================

  int lengths    [CHAINS];
  int inversions [CHAINS];
  bit listed     [CHAINS];
  bit pattern    [CHAINS][PATTERN_BITS];

  // Each chain gets its own pattern, so that two crossed chains differ.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 40503);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  function automatic bit driven(int chain, int cycle);
    return (cycle >= 0 && cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string table_file;
    int    file;
    int    chain;
    int    length;
    int    inversion;
    int    longest;
    int    cycles;
    int    mismatches [CHAINS];
    int    compared   [CHAINS];
    int    failures;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains= table");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", table_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        lengths[chain]    = length;
        inversions[chain] = inversion;
        listed[chain]     = 1'b1;
      end
    end
    $fclose(file);

    make_patterns();
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      mismatches[index] = 0;
      compared[index]   = 0;
      if (listed[index] && lengths[index] > longest) longest = lengths[index];
    end
    cycles = longest + PATTERN_BITS + TRAILER_BITS;

    scan_en = 1'b1;
    scan_in = '0;

    // Edge k captures the bit driven before it, and the last flop of a chain
    // of length L shows bit k - L + 1 after it.
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = driven(index, cycle);
      end
      @(posedge clock);
      @(negedge clock);
      for (int index = 0; index < CHAINS; index++) begin
        int source;
        logic expected;
        if (!listed[index]) continue;
        source = cycle - lengths[index] + 1;
        if (source < 0 || source >= PATTERN_BITS + TRAILER_BITS) continue;
        expected = driven(index, source) ^ inversions[index][0];
        compared[index]++;
        if (scan_out[index] !== expected) begin
          if (mismatches[index] < 4) begin
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
          end
          mismatches[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $display("FAIL chain %0d: not in the table", index);
        failures++;
      end else if (mismatches[index] != 0 || compared[index] != PATTERN_BITS + TRAILER_BITS) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", index, lengths[index], mismatches[index], compared[index]);
        failures++;
      end else begin
        string sense;
        sense = inversions[index] ? "inverted" : "not inverted";
        $display("pass chain %0d: %0d flops, %s, %0d bits", index, lengths[index], sense, compared[index]);
      end
    end
    $display("SCAN %0d chains, %0d failed, %0d cycles", CHAINS, failures, cycles);
    $finish;
  end

endmodule
