// ============================================================================
// sfb_apb_registers.sv
// APB registers and APB ends of both handshakes
// ============================================================================

module sfb_apb_registers
  import sfb_pkg::*;
(
  input  logic                         apb_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         core_active,

  // APB3 slave
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // Descriptors
  output logic [MAPS*L2_ADDR_BITS-1:0] map_base,
  output logic [MAPS*12-1:0]           map_pitch,
  output logic [MAPS*12-1:0]           map_width,
  output logic [MAPS*12-1:0]           map_height,
  output logic [MAPS*4-1:0]            map_region_log2,
  output logic [MAPS-1:0]              map_enable,

  // Descriptor copy handshake
  output logic                         copy_request,
  output logic                         copy_all,
  output logic [2:0]                   copy_map,
  input  logic                         copy_acknowledge,

  // Flush handshake
  output logic                         flush_request,
  input  logic                         flush_acknowledge,
  input  logic [31:0]                  drop_snapshot,

  input  logic                         cfg_valid
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic handshake_clear;
  logic copy_acknowledge_sync;
  logic flush_acknowledge_sync;
  logic core_ready;

  // Both handshakes return to reset while either domain is in reset
  assign handshake_clear = !rst_n || !core_active;

  sfb_sync u_copy_acknowledge_sync (
    .clk      (apb_clk),
    .clear    (handshake_clear),
    .data_in  (copy_acknowledge),
    .data_out (copy_acknowledge_sync)
  );

  sfb_sync u_flush_acknowledge_sync (
    .clk      (apb_clk),
    .clear    (handshake_clear),
    .data_in  (flush_acknowledge),
    .data_out (flush_acknowledge_sync)
  );

  sfb_sync u_core_ready_sync (
    .clk      (apb_clk),
    .clear    (!rst_n),
    .data_in  (cfg_valid),
    .data_out (core_ready)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [11:0] CONTROL_ADDRESS    = 12'h080;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h084;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h088;

  localparam logic [1:0] BASE_LOW  = 2'd0;
  localparam logic [1:0] BASE_HIGH = 2'd1;
  localparam logic [1:0] SIZE      = 2'd2;
  localparam logic [1:0] CONTROL   = 2'd3;

  logic       map_access;
  logic       control_access;
  logic       status_access;
  logic       drop_access;
  logic [2:0] map_index;
  logic [1:0] register_index;
  logic       disable_write;
  logic       refused;
  logic       error;
  logic       write_waits;

  assign map_access     = (apb_paddr[11:7] == 5'd0) && (apb_paddr[1:0] == 2'd0);
  assign control_access = (apb_paddr == CONTROL_ADDRESS);
  assign status_access  = (apb_paddr == STATUS_ADDRESS);
  assign drop_access    = (apb_paddr == DROP_COUNT_ADDRESS);
  assign map_index      = apb_paddr[6:4];
  assign register_index = apb_paddr[3:2];

  assign disable_write = (register_index == CONTROL)
                      && !apb_pwdata[31]
                      && (apb_pwdata[11:0] == map_pitch[map_index*12 +: 12])
                      && (apb_pwdata[19:16] == map_region_log2[map_index*4 +: 4]);

  assign refused     = apb_pwrite && map_access && map_enable[map_index] && !disable_write;
  assign error       = !(map_access || control_access || status_access || drop_access) || refused;
  assign write_waits = apb_pwrite && map_access && (register_index == CONTROL) && !refused && core_active;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        flush_busy;
  logic        flush_done;
  logic        flush_aborted;
  logic [31:0] drop_count;
  logic [31:0] map_read;
  logic [31:0] read_value;

  always_comb begin
    case (register_index)
      BASE_LOW:  map_read = map_base[map_index*L2_ADDR_BITS +: 32];
      BASE_HIGH: map_read = {27'd0, map_base[map_index*L2_ADDR_BITS+32 +: 5]};
      SIZE:      map_read = {4'd0, map_height[map_index*12 +: 12], 4'd0, map_width[map_index*12 +: 12]};
      default:   map_read = {map_enable[map_index], 11'd0, map_region_log2[map_index*4 +: 4], 4'd0,
                             map_pitch[map_index*12 +: 12]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (map_access) begin
      read_value = map_read;
    end else if (status_access) begin
      read_value = {28'd0, core_ready, flush_aborted, flush_done, flush_busy};
    end else if (drop_access) begin
      read_value = drop_count;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CHANNEL,
    WAIT_ACKNOWLEDGE,
    COMPLETE
  } transfer_state_t;

  transfer_state_t state;
  logic            ready_q;
  logic            error_q;
  logic [31:0]     read_q;
  logic            channel_busy;
  logic            full_copy_pending;
  logic            full_copy_sent;
  logic            launch_full;
  logic            launch_control;
  logic            write_now;

  assign channel_busy   = copy_request ^ copy_acknowledge_sync;
  assign launch_full    = core_active && full_copy_pending && !full_copy_sent && !channel_busy;
  assign launch_control = core_active && (state == WAIT_CHANNEL) && !full_copy_pending && !channel_busy;
  assign write_now      = (state == COMPLETE) && apb_psel && apb_penable && apb_pwrite && !error_q;

  // Outputs are registered in the setup cycle, since the APB budget leaves no
  // time for a path from the bus inputs through to the bus outputs.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_q  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            error_q <= error;
            read_q  <= apb_pwrite ? 32'd0 : read_value;
            if (write_waits && !error) begin
              state <= WAIT_CHANNEL;
            end else begin
              state   <= COMPLETE;
              ready_q <= 1'b1;
            end
          end
        end
        WAIT_CHANNEL: begin
          if (!core_active) begin
            state   <= COMPLETE;
            ready_q <= 1'b1;
          end else if (launch_control) begin
            state <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!core_active || !channel_busy) begin
            state   <= COMPLETE;
            ready_q <= 1'b1;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            state   <= IDLE;
            ready_q <= 1'b0;
            error_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = read_q;

  // ==========================================================================
  // Descriptor copy handshake
  // ==========================================================================

  // A full copy follows every reset of either domain. It comes before any
  // waiting MAP_CTRL write, so the core never runs on maps it has not copied.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      copy_request      <= 1'b0;
      copy_all          <= 1'b0;
      copy_map          <= '0;
      full_copy_pending <= 1'b1;
      full_copy_sent    <= 1'b0;
    end else if (!core_active) begin
      copy_request      <= 1'b0;
      full_copy_pending <= 1'b1;
      full_copy_sent    <= 1'b0;
    end else begin
      if (launch_full) begin
        copy_request   <= !copy_request;
        copy_all       <= 1'b1;
        full_copy_sent <= 1'b1;
      end else if (launch_control) begin
        copy_request <= !copy_request;
        copy_all     <= 1'b0;
        copy_map     <= map_index;
      end
      if (full_copy_sent && !channel_busy) begin
        full_copy_pending <= 1'b0;
        full_copy_sent    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Map registers
  // ==========================================================================

  for (genvar m = 0; m < MAPS; m++) begin : gen_map

    logic                    map_select;
    logic                    map_load;
    logic                    map_clk;
    logic [L2_ADDR_BITS-1:0] base_q;
    logic [11:0]             pitch_q;
    logic [11:0]             width_q;
    logic [11:0]             height_q;
    logic [3:0]              region_log2_q;
    logic                    enable_q;

    assign map_select = map_access && (map_index == 3'(m));
    assign map_load   = !rst_n || (map_select && (write_now || launch_control));

    sfb_clock_gate u_map_gate (
      .clk       (apb_clk),
      .enable    (map_load),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        base_q        <= '0;
        width_q       <= '0;
        height_q      <= '0;
        pitch_q       <= '0;
        region_log2_q <= '0;
        enable_q      <= 1'b0;
      end else begin
        case (register_index)
          BASE_LOW: begin
            base_q[31:0] <= apb_pwdata;
          end
          BASE_HIGH: begin
            base_q[36:32] <= apb_pwdata[4:0];
          end
          SIZE: begin
            width_q  <= apb_pwdata[11:0];
            height_q <= apb_pwdata[27:16];
          end
          default: begin
            pitch_q       <= apb_pwdata[11:0];
            region_log2_q <= apb_pwdata[19:16];
            enable_q      <= apb_pwdata[31];
          end
        endcase
      end
    end

    assign map_base[m*L2_ADDR_BITS +: L2_ADDR_BITS] = base_q;
    assign map_pitch[m*12 +: 12]                    = pitch_q;
    assign map_width[m*12 +: 12]                    = width_q;
    assign map_height[m*12 +: 12]                   = height_q;
    assign map_region_log2[m*4 +: 4]                = region_log2_q;
    assign map_enable[m]                            = enable_q;

  end

  // ==========================================================================
  // Flush handshake and status
  // ==========================================================================

  logic flush_write;
  logic flush_finished;

  assign flush_write    = write_now && control_access && apb_pwdata[0];
  assign flush_finished = flush_busy && (flush_request == flush_acknowledge_sync);

  // A core reset cancels a flush, and reports it as aborted, never as done
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      flush_busy    <= 1'b0;
      flush_done    <= 1'b0;
      flush_aborted <= 1'b0;
    end else if (!core_active) begin
      flush_request <= 1'b0;
      flush_busy    <= 1'b0;
      if (flush_busy || flush_write) begin
        flush_done    <= 1'b0;
        flush_aborted <= 1'b1;
      end
    end else if (flush_finished) begin
      flush_busy <= 1'b0;
      flush_done <= 1'b1;
    end else if (flush_write && !flush_busy) begin
      flush_request <= !flush_request;
      flush_busy    <= 1'b1;
      flush_done    <= 1'b0;
      flush_aborted <= 1'b0;
    end
  end

  // The snapshot is held in the core from the acknowledge until the next flush ends
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (core_active && flush_finished) begin
      drop_count <= drop_snapshot;
    end
  end

endmodule
