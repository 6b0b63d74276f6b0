// ============================================================================
// sfb_combining_buffer.sv
// Write-combining buffer of evicted lines
// ============================================================================

module sfb_combining_buffer
  import sfb_pkg::*;
#(
  parameter int WCB_ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Line from the arbiter
  input  logic                 in_valid,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic [DATA_BITS-1:0] in_data,
  output logic                 in_accept,

  // Write-out to the L2 port
  input  logic                 drain,
  input  logic                 out_ready_next,
  output logic                 out_valid,
  output logic [LINE_BITS-1:0] out_line,
  output logic [DATA_BITS-1:0] out_data,

  output logic                 empty
);

  localparam int INDEX_BITS = $clog2(WCB_ENTRIES);
  localparam int OCCUPANCY_BITS = $clog2(WCB_ENTRIES + 1);
  localparam int HALF       = WCB_ENTRIES / 2;
  localparam int STAMP_BITS = 6;

  // ==========================================================================
  // State
  // ==========================================================================

  // Entries are allocated at the tail and only ever written out from the
  // head, so allocation order is age order and the oldest entry is the head.
  logic [WCB_ENTRIES-1:0] entry_valid;
  logic [WCB_ENTRIES-1:0] entry_expired;
  logic [LINE_BITS-1:0]   entry_line  [WCB_ENTRIES];
  logic [DATA_BITS-1:0]   entry_data  [WCB_ENTRIES];
  logic [STAMP_BITS-1:0]  entry_stamp [WCB_ENTRIES];

  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;
  logic [OCCUPANCY_BITS-1:0]  count;
  logic                   pop;
  logic [STAMP_BITS-1:0]  now;

  // ==========================================================================
  // Match and allocation
  // ==========================================================================

  logic [WCB_ENTRIES-1:0] popping;
  logic [WCB_ENTRIES-1:0] match;
  logic [WCB_ENTRIES-1:0] allocate_entry;
  logic [WCB_ENTRIES-1:0] write_entry;
  logic                   any_match;
  logic                   full;
  logic                   allocate;

  // The entry read out in this cycle no longer matches, so a line of the
  // same address takes a new entry instead of merging into data that has left.
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      popping[i] = pop && (head == INDEX_BITS'(i));
      match[i]   = entry_valid[i] && !popping[i] && (entry_line[i] == in_line);
    end
  end

  assign any_match = (match != '0);
  assign full      = (count == OCCUPANCY_BITS'(WCB_ENTRIES));
  assign allocate  = in_valid && !any_match && !full;
  assign in_accept = in_valid && (any_match || !full);

  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      allocate_entry[i] = allocate && (tail == INDEX_BITS'(i));
      write_entry[i]    = allocate_entry[i] || (in_valid && match[i]);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < WCB_ENTRIES; i++) begin : gen_entry

    logic                  entry_clk;
    logic [LINE_BITS-1:0]  line_q;
    logic [DATA_BITS-1:0]  data_q;
    logic [STAMP_BITS-1:0] stamp_q;

    sfb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q  <= in_line;
      data_q  <= (allocate_entry[i] ? '0 : data_q) | in_data;
      stamp_q <= allocate_entry[i] ? now : stamp_q;
    end

    assign entry_line[i]  = line_q;
    assign entry_data[i]  = data_q;
    assign entry_stamp[i] = stamp_q;

    // Expiry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i]   <= 1'b0;
        entry_expired[i] <= 1'b0;
      end else if (allocate_entry[i]) begin
        entry_valid[i]   <= 1'b1;
        entry_expired[i] <= 1'b0;
      end else if (popping[i]) begin
        entry_valid[i]   <= 1'b0;
        entry_expired[i] <= 1'b0;
      end else if (entry_valid[i] && (now == entry_stamp[i])) begin
        entry_expired[i] <= 1'b1;
      end
    end

  end

  // ==========================================================================
  // Write-out decision
  // ==========================================================================

  logic [OCCUPANCY_BITS-1:0] remaining;
  logic                  more_than_half;
  logic                  not_empty_next;
  logic                  aged;
  logic                  pop_next;

  // The choice is registered one cycle ahead of the read-out and counts this
  // cycle's allocation, which keeps the 16-way match off the L2 stall path.
  assign remaining      = count - OCCUPANCY_BITS'(pop);
  assign more_than_half = (remaining > OCCUPANCY_BITS'(HALF)) || ((remaining == OCCUPANCY_BITS'(HALF)) && allocate);
  assign not_empty_next = (remaining != '0) || allocate;
  assign aged           = ((entry_expired & ~popping) != '0);
  assign pop_next       = out_ready_next && not_empty_next && (more_than_half || aged || drain);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(WCB_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      pop   <= 1'b0;
      now   <= '0;
    end else begin
      if (pop) begin
        head <= next_index(head);
      end
      if (allocate) begin
        tail <= next_index(tail);
      end
      count <= remaining + OCCUPANCY_BITS'(allocate);
      pop   <= pop_next;
      now   <= now + 1'b1;
    end
  end

  // ==========================================================================
  // Read-out
  // ==========================================================================

  assign out_valid = pop;
  assign out_line  = entry_line[head];
  assign out_data  = entry_data[head];
  assign empty     = (count == '0);

endmodule
