// ============================================================================
// sfb_evict_receiver.sv
// Receive buffer at the north end of one eviction bus
// ============================================================================

module sfb_evict_receiver
  import sfb_pkg::*;
#(
  parameter int EVICT_RECV_DEPTH = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Long hop from the relay
  input  logic                 fwd_valid,
  input  logic [LINE_BITS-1:0] fwd_line,
  input  logic [DATA_BITS-1:0] fwd_data,
  output logic                 credit_return,

  // Head entry to the arbiter
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic [DATA_BITS-1:0] head_data,
  input  logic                 head_take
);

  localparam int POINTER_BITS = $clog2(EVICT_RECV_DEPTH);
  localparam int FILL_BITS    = $clog2(EVICT_RECV_DEPTH + 1);
  localparam int SLOT_BITS    = LINE_BITS + DATA_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    count;
  logic                    full;

  assign full = (count == FILL_BITS'(EVICT_RECV_DEPTH));

  // ==========================================================================
  // Landing register
  // ==========================================================================

  // The hop ends in a register of its own, so that the column's wire and the
  // fanout to the entries never share a cycle. Line and data need no enable.
  logic                 land_valid;
  logic [LINE_BITS-1:0] land_line;
  logic [DATA_BITS-1:0] land_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_line <= fwd_line;
    land_data <= fwd_data;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [EVICT_RECV_DEPTH-1:0][SLOT_BITS-1:0] entry;

  // The free entry under the write pointer takes the landing register in
  // every cycle that the buffer is not full, so each gate's enable comes
  // from registers. land_valid only moves the pointer and the count.
  for (genvar i = 0; i < EVICT_RECV_DEPTH; i++) begin : gen_entry
    logic                 load;
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] word;

    assign load = (write_pointer == POINTER_BITS'(i)) & ~full;

    sfb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {land_line, land_data};
    end

    assign entry[i] = word;
  end

  // ==========================================================================
  // Pointers, count and credit return
  // ==========================================================================

  // The relay leaves reset with no credit, and the buffer grants it one
  // credit a cycle through the return path until all are out.
  logic [FILL_BITS-1:0] grant_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      grant_left    <= FILL_BITS'(EVICT_RECV_DEPTH);
      credit_return <= 1'b0;
    end else begin
      if (land_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(EVICT_RECV_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_take) begin
        read_pointer  <= (read_pointer == POINTER_BITS'(EVICT_RECV_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count         <= count + FILL_BITS'(land_valid) - FILL_BITS'(head_take);
      grant_left    <= grant_left - FILL_BITS'(grant_left != '0);
      credit_return <= head_take | (grant_left != '0);
    end
  end

  assign head_valid = (count != '0);
  assign {head_line, head_data} = entry[read_pointer];

endmodule
