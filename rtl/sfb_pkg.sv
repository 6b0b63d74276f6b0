// ============================================================================
// sfb_pkg.sv
// Sizes, line hash and entry layout
// ============================================================================

package sfb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES        = 4;
  localparam int BANKS        = 4;
  localparam int SETS         = 32;
  localparam int WAYS         = 4;
  localparam int MAPS         = 8;
  localparam int PARTITIONS   = 8;
  localparam int EVICT_DEPTH  = 64;
  localparam int SCAN_CHAINS  = 4;

  localparam int LINE_BITS    = 25;
  localparam int DATA_BITS    = 64;
  localparam int TAG_BITS     = 18;
  localparam int ENTRY_BITS   = 23;
  localparam int COUNT_BITS   = 3;
  localparam int TAG_WORD     = 2 * ENTRY_BITS;
  localparam int L2_ADDR_BITS = 37;

  // ==========================================================================
  // Tag entry fields
  // ==========================================================================

  localparam int ENTRY_COUNT_MSB = 22;
  localparam int ENTRY_COUNT_LSB = 20;
  localparam int ENTRY_VALID     = 19;
  localparam int ENTRY_TAG_MSB   = 17;

  // ==========================================================================
  // Line hash
  // ==========================================================================

  function automatic logic [1:0] line_bank(input logic [LINE_BITS-1:0] line);
    logic [10:0] x;
    logic [10:0] y;
    x = line[10:0];
    y = line[21:11];
    return {y[0], x[0]};
  endfunction

  function automatic logic [4:0] line_set(input logic [LINE_BITS-1:0] line);
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  map;
    x   = line[10:0];
    y   = line[21:11];
    map = line[24:22];
    return x[5:1] ^ {y[2:1], y[5:3]} ^ {map, 2'b00};
  endfunction

  function automatic logic [TAG_BITS-1:0] line_tag(input logic [LINE_BITS-1:0] line);
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  map;
    x   = line[10:0];
    y   = line[21:11];
    map = line[24:22];
    return {map, y[10:1], x[10:6]};
  endfunction

  function automatic logic [LINE_BITS-1:0] line_address(input logic [1:0]          bank,
                                                        input logic [4:0]          set,
                                                        input logic [TAG_BITS-1:0] tag);
    logic [2:0]  map;
    logic [10:0] x;
    logic [10:0] y;
    map      = tag[17:15];
    y[10:1]  = tag[14:5];
    y[0]     = bank[1];
    x[10:6]  = tag[4:0];
    x[5:1]   = set ^ {y[2:1], y[5:3]} ^ {map, 2'b00};
    x[0]     = bank[0];
    return {map, y, x};
  endfunction

endpackage
