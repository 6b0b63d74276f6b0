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
  localparam int FILL_BITS = $clog2(EVICT_DEPTH + 1);

  // ==========================================================================
  // Push
  // ==========================================================================

  // The write slot is kept as a one-hot column and a one-hot row, so that
  // each entry's load enable is a few gates from the bank outputs.
  logic [3:0]                     write_column;
  logic [ROWS-1:0]                write_row;
  logic [ROWS-1:0]                next_row;
  logic [3:0]                     column_behind;
  logic [3:0][1:0]                push_offset;
  logic [2:0]                     push_count;
  logic [3:0][3:0]                push_column;
  logic [3:0][3:0]                column_source;
  logic [3:0]                     column_write;
  logic [3:0][SLOT_BITS-1:0]      column_data;
  logic [3:0][ROWS-1:0]           column_row;
  logic                           row_wrap;

  assign next_row = {write_row[ROWS-2:0], write_row[ROWS-1]};

  // Columns before the write column wrap into the next row
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_behind[column] = 1'b0;
      for (int later = column + 1; later < 4; later++) begin
        column_behind[column] = column_behind[column] | write_column[later];
      end
    end
  end

  always_comb begin
    push_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      push_offset[bank] = push_count[1:0];
      push_count        = push_count + 3'(push_valid[bank]);
    end
  end

  // The row advances when the pushes reach past column 3
  assign row_wrap = (write_column[0] & (push_count >= 3'd4)) |
                    (write_column[1] & (push_count >= 3'd3)) |
                    (write_column[2] & (push_count >= 3'd2)) |
                    (write_column[3] & (push_count >= 3'd1));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      case (push_offset[bank])
        2'd0:    push_column[bank] = write_column;
        2'd1:    push_column[bank] = {write_column[2:0], write_column[3]};
        2'd2:    push_column[bank] = {write_column[1:0], write_column[3:2]};
        default: push_column[bank] = {write_column[0], write_column[3:1]};
      endcase
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        column_source[column][bank] = push_valid[bank] & push_column[bank][column];
        column_data[column] = column_data[column] |
                              ({push_line[bank], push_data[bank]} & {SLOT_BITS{column_source[column][bank]}});
      end
      column_write[column] = (column_source[column] != 4'd0);
      column_row[column]   = column_behind[column] ? next_row : write_row;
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

      assign load = column_write[column] & column_row[column][row];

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
  // Pop into the output stage
  // ==========================================================================

  // The read slot is one-hot, so the read is an AND-OR of registered selects.
  // A spare register behind the output register lets the queue pop on
  // registered state alone; the late evict_ready only reaches clock gates
  // and the two valid flags.
  logic [4*ROWS-1:0]     read_slot;
  logic [FILL_BITS-1:0]  count;
  logic                  stored;
  logic                  pop;
  logic [FILL_BITS-1:0]  count_next;
  logic [SLOT_BITS-1:0]  read_word;
  logic                  spare_valid;
  logic [SLOT_BITS-1:0]  spare_word;
  logic                  taken;
  logic                  output_free;
  logic                  output_load;
  logic                  spare_load;
  logic                  output_clock;
  logic                  spare_clock;

  assign pop        = stored & ~spare_valid;
  assign count_next = count + FILL_BITS'(push_count) - FILL_BITS'(pop);

  always_comb begin
    read_word = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 4; column++) begin
        read_word = read_word | (entry[row][column] & {SLOT_BITS{read_slot[4*row+column]}});
      end
    end
  end

  assign taken       = evict_valid & evict_ready;
  assign output_free = ~evict_valid | evict_ready;
  assign output_load = output_free & (spare_valid | pop);
  assign spare_load  = pop & ~output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row    <= ROWS'(1);
      write_column <= 4'd1;
      read_slot    <= (4*ROWS)'(1);
      count        <= '0;
      stored       <= 1'b0;
      spare_valid  <= 1'b0;
      evict_valid  <= 1'b0;
      evict_taken  <= 1'b0;
    end else begin
      case (push_count)
        3'd1:    write_column <= {write_column[2:0], write_column[3]};
        3'd2:    write_column <= {write_column[1:0], write_column[3:2]};
        3'd3:    write_column <= {write_column[0], write_column[3:1]};
        default: write_column <= write_column;
      endcase
      if (row_wrap) begin
        write_row <= next_row;
      end
      if (pop) begin
        read_slot <= {read_slot[4*ROWS-2:0], read_slot[4*ROWS-1]};
      end
      count       <= count_next;
      stored      <= (count_next != '0);
      spare_valid <= (spare_valid & ~output_free) | spare_load;
      evict_valid <= output_load | (evict_valid & ~evict_ready);
      evict_taken <= taken;
    end
  end

  sfb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  sfb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge output_clock) begin
    {evict_line, evict_data} <= spare_valid ? spare_word : read_word;
  end

  always_ff @(posedge spare_clock) begin
    spare_word <= read_word;
  end

  assign empty = (count == '0) & ~spare_valid & ~evict_valid;

endmodule
