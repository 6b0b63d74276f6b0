// ============================================================================
// sfb_evict_receiver.sv
// Two-entry receive buffer for one eviction bus
// ============================================================================

module sfb_evict_receiver
  import sfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Eviction bus from the partition
  input  logic                 evict_valid,
  output logic                 evict_ready,
  input  logic [LINE_BITS-1:0] evict_line,
  input  logic [DATA_BITS-1:0] evict_data,

  // Head entry to the arbiter
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic [DATA_BITS-1:0] head_data,
  input  logic                 head_take
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [LINE_BITS-1:0] slot_line [2];
  logic [DATA_BITS-1:0] slot_data [2];
  logic                 write_slot;
  logic                 read_slot;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 push;
  logic                 ready_q;

  assign push       = evict_valid & ready_q;
  assign count_next = count + {1'b0, push} - {1'b0, head_take};

  // The free slot under the write pointer takes the bus in every cycle that
  // ready is high, whether or not valid is, so that its enable comes from
  // registers. The bus's valid arrives late from the far partitions and
  // only moves the pointer and the count.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      slot_line[write_slot] <= evict_line;
      slot_data[write_slot] <= evict_data;
    end
  end

  // ==========================================================================
  // Pointers and registered ready
  // ==========================================================================

  // Ready is registered from the next count, so a line taken in the cycle
  // that fills the second slot is always followed by a low ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= 2'd0;
      ready_q    <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ head_take;
      count      <= count_next;
      ready_q    <= (count_next != 2'd2);
    end
  end

  assign evict_ready = ready_q;
  assign head_valid  = (count != 2'd0);
  assign head_line   = slot_line[read_slot];
  assign head_data   = slot_data[read_slot];

endmodule
