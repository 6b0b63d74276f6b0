// ============================================================================
// sfb_evict_queue.sv
// Eviction queue, four pushes and one pop per cycle
// ============================================================================

module sfb_evict_queue
  import sfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [3:0]               push_valid,
  input  logic [3:0][24:0]         push_line,
  input  logic [3:0][63:0]         push_data,

  output logic                     evict_valid,
  input  logic                     evict_ready,
  output logic [24:0]              evict_line,
  output logic [63:0]              evict_data,

  output logic                     evict_taken,
  output logic                     empty
);

  // Entries stand in four columns, so that four consecutive slots always fall
  // in four different columns and each column needs only one write port.
  localparam int ROWS      = EVICT_DEPTH / 4;
  localparam int SLOT_BITS = LINE_BITS + DATA_BITS;
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int FILL_BITS = $clog2(EVICT_DEPTH + 1);

  // ==========================================================================
  // Push
  // ==========================================================================

  logic [ROW_BITS-1:0]            write_row;
  logic [1:0]                     write_column;
  logic [ROW_BITS-1:0]            next_row;
  logic [3:0][1:0]                push_offset;
  logic [2:0]                     push_count;
  logic [3:0][3:0]                column_source;
  logic [3:0]                     column_write;
  logic [3:0][SLOT_BITS-1:0]      column_data;
  logic [3:0][ROW_BITS-1:0]       column_row;

  assign next_row = (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + 1'b1;

  always_comb begin
    push_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      push_offset[bank] = push_count[1:0];
      push_count        = push_count + 3'(push_valid[bank]);
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        column_source[column][bank] = push_valid[bank] &
                                      (2'(write_column + push_offset[bank]) == 2'(column));
        column_data[column] = column_data[column] |
                              ({push_line[bank], push_data[bank]} & {SLOT_BITS{column_source[column][bank]}});
      end
      column_write[column] = (column_source[column] != 4'd0);
      column_row[column]   = (2'(column) >= write_column) ? write_row : next_row;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ROWS-1:0][3:0][SLOT_BITS-1:0] entry;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic                 load;
      logic                 entry_clock;
      logic [SLOT_BITS-1:0] word;

      assign load = column_write[column] & (column_row[column] == ROW_BITS'(row));

      sfb_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= column_data[column];
      end

      assign entry[row][column] = word;
    end
  end

  // ==========================================================================
  // Pop into the output register
  // ==========================================================================

  logic [ROW_BITS-1:0]  read_row;
  logic [1:0]           read_column;
  logic [FILL_BITS-1:0] count;
  logic                 load_output;
  logic [2:0]           column_sum;

  // evict_ready arrives late, so it only enables the load of a word read
  // ahead from the registered read pointer
  assign load_output = (count != '0) & (~evict_valid | evict_ready);
  assign column_sum  = {1'b0, write_column} + push_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row    <= '0;
      write_column <= '0;
      read_row     <= '0;
      read_column  <= '0;
      count        <= '0;
      evict_valid  <= 1'b0;
      evict_taken  <= 1'b0;
    end else begin
      write_column <= column_sum[1:0];
      if (column_sum[2]) begin
        write_row <= next_row;
      end
      if (load_output) begin
        read_column <= read_column + 2'd1;
        if (read_column == 2'd3) begin
          read_row <= (read_row == ROW_BITS'(ROWS - 1)) ? '0 : read_row + 1'b1;
        end
        count <= count + FILL_BITS'(push_count) - FILL_BITS'(1);
      end else begin
        count <= count + FILL_BITS'(push_count);
      end
      evict_valid <= load_output | (evict_valid & ~evict_ready);
      evict_taken <= evict_valid & evict_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      {evict_line, evict_data} <= entry[read_row][read_column];
    end
  end

  assign empty = (count == '0) & ~evict_valid;

endmodule
