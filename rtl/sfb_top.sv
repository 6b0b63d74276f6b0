// ============================================================================
// sfb_top.sv
// Eight partitions, eviction path, L2 port and registers
// ============================================================================

module sfb_top
  import sfb_pkg::*;
#(
  parameter int WCB_ENTRIES = 8
) (
  // Clocks and resets
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,

  // Requests
  input  logic [7:0]               req_valid,
  output logic [7:0]               req_ready,
  input  logic [63:0]              req_tag,
  input  logic [23:0]              req_map,
  input  logic [31:0]              req_lane_mask,
  input  logic [639:0]             req_u,
  input  logic [639:0]             req_v,
  input  logic [255:0]             req_lod,
  input  logic [127:0]             req_aniso,
  input  logic [383:0]             req_axis_u,
  input  logic [383:0]             req_axis_v,

  // Completion tokens
  output logic [7:0]               cpl_valid,
  output logic [63:0]              cpl_tag,

  // L2 write port
  output logic                     l2_valid,
  input  logic                     l2_ready,
  output logic [L2_ADDR_BITS-1:0]  l2_addr,
  output logic [DATA_BITS-1:0]     l2_data,

  // APB3
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Scan
  input  logic                     scan_en,
  input  logic [33:0]              scan_in,
  output logic [33:0]              scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic apb_active;
  logic core_active;
  logic apb_reset_seen;

  sfb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_n_sync)
  );

  sfb_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .raw_rst_n (apb_rst_n),
    .rst_n     (apb_rst_n_sync)
  );

  // Reset state of each domain seen in the other. These synchronizers have
  // no clear, so they follow the other domain during their own reset as well.
  sfb_sync u_apb_state_sync (
    .clk      (core_clk),
    .clear    (1'b0),
    .data_in  (apb_rst_n_sync),
    .data_out (apb_active)
  );

  sfb_sync u_core_state_sync (
    .clk      (apb_clk),
    .clear    (1'b0),
    .data_in  (core_rst_n_sync),
    .data_out (core_active)
  );

  assign apb_reset_seen = !apb_active;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [PARTITIONS-1:0]           evict_valid;
  logic [PARTITIONS-1:0]           evict_ready;
  logic [PARTITIONS*LINE_BITS-1:0] evict_line;
  logic [PARTITIONS*DATA_BITS-1:0] evict_data;
  logic [PARTITIONS-1:0]           flush_req;
  logic [PARTITIONS-1:0]           flush_done;
  logic [PARTITIONS*MAPS*4-1:0]    cfg_region_log2;
  logic [PARTITIONS-1:0]           cfg_valid;

  sfb_partition u_partition_0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_tag         (req_tag[0*8 +: 8]),
    .req_map         (req_map[0*3 +: 3]),
    .req_lane_mask   (req_lane_mask[0*4 +: 4]),
    .req_u           (req_u[0*80 +: 80]),
    .req_v           (req_v[0*80 +: 80]),
    .req_lod         (req_lod[0*32 +: 32]),
    .req_aniso       (req_aniso[0*16 +: 16]),
    .req_axis_u      (req_axis_u[0*48 +: 48]),
    .req_axis_v      (req_axis_v[0*48 +: 48]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_tag         (cpl_tag[0*8 +: 8]),
    .evict_valid     (evict_valid[0]),
    .evict_ready     (evict_ready[0]),
    .evict_line      (evict_line[0*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[0*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[0]),
    .flush_done      (flush_done[0]),
    .cfg_region_log2 (cfg_region_log2[0*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*4 +: 4]),
    .scan_out        (scan_out[0*4 +: 4])
  );

  sfb_partition u_partition_1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_tag         (req_tag[1*8 +: 8]),
    .req_map         (req_map[1*3 +: 3]),
    .req_lane_mask   (req_lane_mask[1*4 +: 4]),
    .req_u           (req_u[1*80 +: 80]),
    .req_v           (req_v[1*80 +: 80]),
    .req_lod         (req_lod[1*32 +: 32]),
    .req_aniso       (req_aniso[1*16 +: 16]),
    .req_axis_u      (req_axis_u[1*48 +: 48]),
    .req_axis_v      (req_axis_v[1*48 +: 48]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_tag         (cpl_tag[1*8 +: 8]),
    .evict_valid     (evict_valid[1]),
    .evict_ready     (evict_ready[1]),
    .evict_line      (evict_line[1*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[1*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[1]),
    .flush_done      (flush_done[1]),
    .cfg_region_log2 (cfg_region_log2[1*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*4 +: 4]),
    .scan_out        (scan_out[1*4 +: 4])
  );

  sfb_partition u_partition_2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_tag         (req_tag[2*8 +: 8]),
    .req_map         (req_map[2*3 +: 3]),
    .req_lane_mask   (req_lane_mask[2*4 +: 4]),
    .req_u           (req_u[2*80 +: 80]),
    .req_v           (req_v[2*80 +: 80]),
    .req_lod         (req_lod[2*32 +: 32]),
    .req_aniso       (req_aniso[2*16 +: 16]),
    .req_axis_u      (req_axis_u[2*48 +: 48]),
    .req_axis_v      (req_axis_v[2*48 +: 48]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_tag         (cpl_tag[2*8 +: 8]),
    .evict_valid     (evict_valid[2]),
    .evict_ready     (evict_ready[2]),
    .evict_line      (evict_line[2*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[2*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[2]),
    .flush_done      (flush_done[2]),
    .cfg_region_log2 (cfg_region_log2[2*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*4 +: 4]),
    .scan_out        (scan_out[2*4 +: 4])
  );

  sfb_partition u_partition_3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_tag         (req_tag[3*8 +: 8]),
    .req_map         (req_map[3*3 +: 3]),
    .req_lane_mask   (req_lane_mask[3*4 +: 4]),
    .req_u           (req_u[3*80 +: 80]),
    .req_v           (req_v[3*80 +: 80]),
    .req_lod         (req_lod[3*32 +: 32]),
    .req_aniso       (req_aniso[3*16 +: 16]),
    .req_axis_u      (req_axis_u[3*48 +: 48]),
    .req_axis_v      (req_axis_v[3*48 +: 48]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_tag         (cpl_tag[3*8 +: 8]),
    .evict_valid     (evict_valid[3]),
    .evict_ready     (evict_ready[3]),
    .evict_line      (evict_line[3*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[3*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[3]),
    .flush_done      (flush_done[3]),
    .cfg_region_log2 (cfg_region_log2[3*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*4 +: 4]),
    .scan_out        (scan_out[3*4 +: 4])
  );

  sfb_partition u_partition_4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[4]),
    .req_ready       (req_ready[4]),
    .req_tag         (req_tag[4*8 +: 8]),
    .req_map         (req_map[4*3 +: 3]),
    .req_lane_mask   (req_lane_mask[4*4 +: 4]),
    .req_u           (req_u[4*80 +: 80]),
    .req_v           (req_v[4*80 +: 80]),
    .req_lod         (req_lod[4*32 +: 32]),
    .req_aniso       (req_aniso[4*16 +: 16]),
    .req_axis_u      (req_axis_u[4*48 +: 48]),
    .req_axis_v      (req_axis_v[4*48 +: 48]),
    .cpl_valid       (cpl_valid[4]),
    .cpl_tag         (cpl_tag[4*8 +: 8]),
    .evict_valid     (evict_valid[4]),
    .evict_ready     (evict_ready[4]),
    .evict_line      (evict_line[4*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[4*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[4]),
    .flush_done      (flush_done[4]),
    .cfg_region_log2 (cfg_region_log2[4*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*4 +: 4]),
    .scan_out        (scan_out[4*4 +: 4])
  );

  sfb_partition u_partition_5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[5]),
    .req_ready       (req_ready[5]),
    .req_tag         (req_tag[5*8 +: 8]),
    .req_map         (req_map[5*3 +: 3]),
    .req_lane_mask   (req_lane_mask[5*4 +: 4]),
    .req_u           (req_u[5*80 +: 80]),
    .req_v           (req_v[5*80 +: 80]),
    .req_lod         (req_lod[5*32 +: 32]),
    .req_aniso       (req_aniso[5*16 +: 16]),
    .req_axis_u      (req_axis_u[5*48 +: 48]),
    .req_axis_v      (req_axis_v[5*48 +: 48]),
    .cpl_valid       (cpl_valid[5]),
    .cpl_tag         (cpl_tag[5*8 +: 8]),
    .evict_valid     (evict_valid[5]),
    .evict_ready     (evict_ready[5]),
    .evict_line      (evict_line[5*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[5*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[5]),
    .flush_done      (flush_done[5]),
    .cfg_region_log2 (cfg_region_log2[5*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*4 +: 4]),
    .scan_out        (scan_out[5*4 +: 4])
  );

  sfb_partition u_partition_6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[6]),
    .req_ready       (req_ready[6]),
    .req_tag         (req_tag[6*8 +: 8]),
    .req_map         (req_map[6*3 +: 3]),
    .req_lane_mask   (req_lane_mask[6*4 +: 4]),
    .req_u           (req_u[6*80 +: 80]),
    .req_v           (req_v[6*80 +: 80]),
    .req_lod         (req_lod[6*32 +: 32]),
    .req_aniso       (req_aniso[6*16 +: 16]),
    .req_axis_u      (req_axis_u[6*48 +: 48]),
    .req_axis_v      (req_axis_v[6*48 +: 48]),
    .cpl_valid       (cpl_valid[6]),
    .cpl_tag         (cpl_tag[6*8 +: 8]),
    .evict_valid     (evict_valid[6]),
    .evict_ready     (evict_ready[6]),
    .evict_line      (evict_line[6*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[6*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[6]),
    .flush_done      (flush_done[6]),
    .cfg_region_log2 (cfg_region_log2[6*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*4 +: 4]),
    .scan_out        (scan_out[6*4 +: 4])
  );

  sfb_partition u_partition_7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[7]),
    .req_ready       (req_ready[7]),
    .req_tag         (req_tag[7*8 +: 8]),
    .req_map         (req_map[7*3 +: 3]),
    .req_lane_mask   (req_lane_mask[7*4 +: 4]),
    .req_u           (req_u[7*80 +: 80]),
    .req_v           (req_v[7*80 +: 80]),
    .req_lod         (req_lod[7*32 +: 32]),
    .req_aniso       (req_aniso[7*16 +: 16]),
    .req_axis_u      (req_axis_u[7*48 +: 48]),
    .req_axis_v      (req_axis_v[7*48 +: 48]),
    .cpl_valid       (cpl_valid[7]),
    .cpl_tag         (cpl_tag[7*8 +: 8]),
    .evict_valid     (evict_valid[7]),
    .evict_ready     (evict_ready[7]),
    .evict_line      (evict_line[7*LINE_BITS +: LINE_BITS]),
    .evict_data      (evict_data[7*DATA_BITS +: DATA_BITS]),
    .flush_req       (flush_req[7]),
    .flush_done      (flush_done[7]),
    .cfg_region_log2 (cfg_region_log2[7*MAPS*4 +: MAPS*4]),
    .cfg_valid       (cfg_valid[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*4 +: 4]),
    .scan_out        (scan_out[7*4 +: 4])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[33:32] = 2'b00;

  // ==========================================================================
  // Eviction relays
  // ==========================================================================

  logic [PARTITIONS-1:0]           fwd_valid;
  logic [PARTITIONS*LINE_BITS-1:0] fwd_line;
  logic [PARTITIONS*DATA_BITS-1:0] fwd_data;
  logic [PARTITIONS-1:0]           credit_return;
  logic [PARTITIONS-1:0]           relay_idle;
  logic [PARTITIONS-1:0]           column_flush_req;
  logic [PARTITIONS-1:0]           column_flush_done;
  logic [MAPS*4-1:0]               column_region_log2;
  logic                            column_cfg_valid;

  // The receive buffer's depth is also each relay's credit count.
  localparam int EVICT_RECV_DEPTH = 4;

  // The column's reset. The strip's synchronizer drives thousands of
  // registers through its buffer tree, and the relays' reset then crossed
  // the column behind that tree and the relays' logic in one cycle. A
  // register of its own at the strip now drives the column alone, and each
  // relay takes it into a bare register of its own (sfb_evict_relay). The
  // receive buffers take the same two-stage delay at the strip, so relay
  // and receive buffer still leave reset at one edge with a full credit
  // count. Enter and leave are two cycles after the rest of the core, which
  // holds reset for longer than that. keep stops synthesis from merging
  // these equal registers into one.
  logic column_rst_n;
  logic receiver_rst_n;

  (* keep *) always_ff @(posedge core_clk) column_rst_n   <= core_rst_n_sync;
  (* keep *) always_ff @(posedge core_clk) receiver_rst_n <= column_rst_n;

  // Each relay stands in its partition's own channel.
  for (genvar k = 0; k < PARTITIONS; k++) begin : gen_relay
    sfb_evict_relay #(
      .EVICT_RECV_DEPTH (EVICT_RECV_DEPTH)
    ) u_evict_relay (
      .clk                (core_clk),
      .rst_n              (column_rst_n),
      .evict_valid        (evict_valid[k]),
      .evict_ready        (evict_ready[k]),
      .evict_line         (evict_line[k*LINE_BITS +: LINE_BITS]),
      .evict_data         (evict_data[k*DATA_BITS +: DATA_BITS]),
      .fwd_valid          (fwd_valid[k]),
      .fwd_line           (fwd_line[k*LINE_BITS +: LINE_BITS]),
      .fwd_data           (fwd_data[k*DATA_BITS +: DATA_BITS]),
      .credit_return      (credit_return[k]),
      .column_flush_req   (column_flush_req[k]),
      .column_cfg_valid   (column_cfg_valid),
      .column_region_log2 (column_region_log2),
      .column_flush_done  (column_flush_done[k]),
      .flush_req          (flush_req[k]),
      .cfg_valid          (cfg_valid[k]),
      .cfg_region_log2    (cfg_region_log2[k*MAPS*4 +: MAPS*4]),
      .flush_done         (flush_done[k]),
      .idle               (relay_idle[k])
    );
  end

  // ==========================================================================
  // Eviction receive buffers
  // ==========================================================================

  logic [PARTITIONS-1:0]           head_valid;
  logic [PARTITIONS*LINE_BITS-1:0] head_line;
  logic [PARTITIONS*DATA_BITS-1:0] head_data;
  logic [PARTITIONS-1:0]           head_take;

  for (genvar k = 0; k < PARTITIONS; k++) begin : gen_receiver
    sfb_evict_receiver #(
      .EVICT_RECV_DEPTH (EVICT_RECV_DEPTH)
    ) u_evict_receiver (
      .clk           (core_clk),
      .rst_n         (receiver_rst_n),
      .scan_en       (scan_en),
      .fwd_valid     (fwd_valid[k]),
      .fwd_line      (fwd_line[k*LINE_BITS +: LINE_BITS]),
      .fwd_data      (fwd_data[k*DATA_BITS +: DATA_BITS]),
      .credit_return (credit_return[k]),
      .head_valid    (head_valid[k]),
      .head_line     (head_line[k*LINE_BITS +: LINE_BITS]),
      .head_data     (head_data[k*DATA_BITS +: DATA_BITS]),
      .head_take     (head_take[k])
    );
  end

  // ==========================================================================
  // Arbiter and combining buffer
  // ==========================================================================

  logic                 chosen_valid;
  logic [LINE_BITS-1:0] chosen_line;
  logic [DATA_BITS-1:0] chosen_data;
  logic                 chosen_accept;
  logic                 drain;
  logic                 write_ready_next;
  logic                 write_valid;
  logic [LINE_BITS-1:0] write_line;
  logic [DATA_BITS-1:0] write_data;
  logic                 buffer_empty;

  sfb_evict_arbiter u_evict_arbiter (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .head_valid (head_valid),
    .head_line  (head_line),
    .head_data  (head_data),
    .head_take  (head_take),
    .out_valid  (chosen_valid),
    .out_line   (chosen_line),
    .out_data   (chosen_data),
    .out_accept (chosen_accept)
  );

  sfb_combining_buffer #(
    .WCB_ENTRIES (WCB_ENTRIES)
  ) u_combining_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .in_valid       (chosen_valid),
    .in_line        (chosen_line),
    .in_data        (chosen_data),
    .in_accept      (chosen_accept),
    .drain          (drain),
    .out_ready_next (write_ready_next),
    .out_valid      (write_valid),
    .out_line       (write_line),
    .out_data       (write_data),
    .empty          (buffer_empty)
  );

  // ==========================================================================
  // L2 port
  // ==========================================================================

  logic [MAPS*L2_ADDR_BITS-1:0] map_base;
  logic [MAPS*12-1:0]           map_pitch;
  logic [MAPS*12-1:0]           map_width;
  logic [MAPS*12-1:0]           map_height;
  logic [MAPS-1:0]              map_enable;
  logic [31:0]                  drop_count;
  logic                         port_idle;

  sfb_l2_port u_l2_port (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .in_valid   (write_valid),
    .in_line    (write_line),
    .in_data    (write_data),
    .ready_next (write_ready_next),
    .map_base   (map_base),
    .map_pitch  (map_pitch),
    .map_width  (map_width),
    .map_height (map_height),
    .map_enable (map_enable),
    .l2_valid   (l2_valid),
    .l2_ready   (l2_ready),
    .l2_addr    (l2_addr),
    .l2_data    (l2_data),
    .drop_count (drop_count),
    .idle       (port_idle)
  );

  // ==========================================================================
  // Flush
  // ==========================================================================

  logic        path_idle;
  logic        flush_request;
  logic        flush_acknowledge;
  logic [31:0] drop_snapshot;
  logic        descriptor_hold;

  assign path_idle = (head_valid == '0) && !chosen_valid && buffer_empty && port_idle;

  sfb_flush_control u_flush_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .apb_reset_seen    (apb_reset_seen),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge),
    .flush_req         (column_flush_req),
    .flush_done        (column_flush_done),
    .drain             (drain),
    .relay_idle        (relay_idle),
    .path_idle         (path_idle),
    .drop_count        (drop_count),
    .drop_snapshot     (drop_snapshot),
    .descriptor_hold   (descriptor_hold)
  );

  // ==========================================================================
  // Registers and descriptor copy
  // ==========================================================================

  logic [MAPS*L2_ADDR_BITS-1:0] apb_base;
  logic [MAPS*12-1:0]           apb_pitch;
  logic [MAPS*12-1:0]           apb_width;
  logic [MAPS*12-1:0]           apb_height;
  logic [MAPS*4-1:0]            apb_region_log2;
  logic [MAPS-1:0]              apb_enable;
  logic                         copy_request;
  logic                         copy_all;
  logic [2:0]                   copy_map;
  logic                         copy_acknowledge;

  sfb_apb_registers u_apb_registers (
    .apb_clk           (apb_clk),
    .rst_n             (apb_rst_n_sync),
    .scan_en           (scan_en),
    .core_active       (core_active),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .map_base          (apb_base),
    .map_pitch         (apb_pitch),
    .map_width         (apb_width),
    .map_height        (apb_height),
    .map_region_log2   (apb_region_log2),
    .map_enable        (apb_enable),
    .copy_request      (copy_request),
    .copy_all          (copy_all),
    .copy_map          (copy_map),
    .copy_acknowledge  (copy_acknowledge),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge),
    .drop_snapshot     (drop_snapshot),
    .cfg_valid         (column_cfg_valid)
  );

  sfb_descriptor_copy u_descriptor_copy (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .apb_reset_seen   (apb_reset_seen),
    .hold             (descriptor_hold),
    .copy_request     (copy_request),
    .copy_all         (copy_all),
    .copy_map         (copy_map),
    .copy_acknowledge (copy_acknowledge),
    .apb_base         (apb_base),
    .apb_pitch        (apb_pitch),
    .apb_width        (apb_width),
    .apb_height       (apb_height),
    .apb_region_log2  (apb_region_log2),
    .apb_enable       (apb_enable),
    .map_base         (map_base),
    .map_pitch        (map_pitch),
    .map_width        (map_width),
    .map_height       (map_height),
    .map_region_log2  (column_region_log2),
    .map_enable       (map_enable),
    .cfg_valid        (column_cfg_valid)
  );

endmodule
