// ============================================================================
// sfb_xcheck_tb.sv
// Unknown control outputs after a minimum-length reset
// ============================================================================

`timescale 1ns/1ps

module sfb_xcheck_tb;

  localparam realtime CORE_PERIOD  = 0.943;
  localparam realtime APB_PERIOD   = 5.0;
  localparam int      CORE_RESET   = 43;
  localparam int      APB_RESET    = 8;
  localparam int      READY_CYCLES = 400;
  localparam int      FLUSH_CYCLES = 4000;
  localparam int      QUADS        = 24;
  localparam int      PARTITIONS   = 8;
  localparam int      MAPS         = 8;

`ifdef XCHECK_TOP_LEVEL
  localparam int PORTS = PARTITIONS;
`else
  localparam int PORTS = 1;
`endif

  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  logic checking   = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2)  apb_clk  = ~apb_clk;

  logic [PORTS-1:0]        req_valid = '0;
  logic [PORTS-1:0]        req_ready;
  logic [PORTS*8-1:0]      req_tag = '0;
  logic [PORTS*3-1:0]      req_map = '0;
  logic [PORTS*4-1:0]      req_lane_mask = '0;
  logic [PORTS*80-1:0]     req_u = '0;
  logic [PORTS*80-1:0]     req_v = '0;
  logic [PORTS*32-1:0]     req_lod = '0;
  logic [PORTS*16-1:0]     req_aniso = '0;
  logic [PORTS*48-1:0]     req_axis_u = '0;
  logic [PORTS*48-1:0]     req_axis_v = '0;
  logic [PORTS-1:0]        cpl_valid;
  logic [PORTS*8-1:0]      cpl_tag;

  // ==========================================================================
  // Design and its control outputs
  // ==========================================================================

`ifdef XCHECK_TOP_LEVEL
  logic        l2_valid;
  logic        l2_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  sfb_top dut (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .req_valid, .req_ready, .req_tag, .req_map, .req_lane_mask, .req_u, .req_v,
    .req_lod, .req_aniso, .req_axis_u, .req_axis_v, .cpl_valid, .cpl_tag,
    .l2_valid, .l2_ready, .l2_addr (), .l2_data (),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  wire [PORTS+PORTS:0] core_controls = {req_ready, cpl_valid, l2_valid};
  wire [1:0]           apb_controls  = {apb_pready, apb_pslverr};
  localparam string CORE_NAMES = "{req_ready, cpl_valid, l2_valid}";
  localparam string APB_NAMES  = "{apb_pready, apb_pslverr}";
`else
  logic evict_valid;
  logic evict_ready = 1'b1;
  logic flush_req   = 1'b0;
  logic flush_done;
  logic cfg_valid   = 1'b0;

  // apb_rst_n has no partition pin and only sets the length of the run.
  sfb_partition dut (
    .core_clk, .core_rst_n,
    .req_valid, .req_ready, .req_tag, .req_map, .req_lane_mask, .req_u, .req_v,
    .req_lod, .req_aniso, .req_axis_u, .req_axis_v, .cpl_valid, .cpl_tag,
    .evict_valid, .evict_ready, .evict_line (), .evict_data (),
    .flush_req, .flush_done,
    .cfg_region_log2 ({8{4'd2}}), .cfg_valid,
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  wire [3:0] core_controls = {req_ready, cpl_valid, evict_valid, flush_done};
  wire       apb_controls  = 1'b0;
  localparam string CORE_NAMES = "{req_ready, cpl_valid, evict_valid, flush_done}";
  localparam string APB_NAMES  = "none";
`endif

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int core_samples;
  int apb_samples;
  int unknown_samples;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        if (unknown_samples < 8) $display("UNKNOWN at %0t: %s = %b", $realtime, CORE_NAMES, core_controls);
        unknown_samples++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_controls)) begin
        if (unknown_samples < 8) $display("UNKNOWN at %0t: %s = %b", $realtime, APB_NAMES, apb_controls);
        unknown_samples++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int stalls;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Quads of one lane each, two regions apart, so that they miss and evict.
  // Every port keeps its own handshake.
  task automatic send_quads();
    int sent [PORTS];
    int done;
    for (int port = 0; port < PORTS; port++) sent[port] = 0;
    done = 0;
    while (done < PORTS && stalls < FLUSH_CYCLES) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        req_valid[port]             = (sent[port] < QUADS);
        req_tag[port*8 +: 8]        = 8'(sent[port]);
        req_map[port*3 +: 3]        = 3'(sent[port] % MAPS);
        req_lane_mask[port*4 +: 4]  = 4'b0001;
        req_u[port*80 +: 20]        = 20'((sent[port] * 2 + port) << 8);
        req_v[port*80 +: 20]        = 20'((sent[port] * 4) << 8);
        req_lod[port*32 +: 8]       = 8'h18;
      end
      @(posedge core_clk);
      stalls++;
      done = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (req_valid[port] && req_ready[port] === 1'b1) sent[port]++;
        if (sent[port] >= QUADS) done++;
      end
    end
    @(negedge core_clk);
    req_valid = '0;
  endtask

`ifdef XCHECK_TOP_LEVEL
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data   = apb_prdata;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask
`endif

  initial begin
    int ready_wait;
    int flush_wait;
    bit completed;
    logic [31:0] status;
    string outcome;

    $timeformat(-9, 3, " ns", 0);

    // Both resets at the minimum length, released apart
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET) @(posedge apb_clk);
        @(negedge apb_clk) apb_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

`ifndef XCHECK_TOP_LEVEL
    wait_core(4);
    @(negedge core_clk) cfg_valid = 1'b1;
`endif

    ready_wait = 0;
    while (!(&req_ready === 1'b1) && ready_wait < READY_CYCLES) begin
      @(posedge core_clk);
      ready_wait++;
    end
    completed = (ready_wait < READY_CYCLES);
    if (!completed) $display("ERROR req_ready not high %0d cycles after reset", READY_CYCLES);

    if (completed) begin
      stalls = 0;
      send_quads();
      completed = (stalls < FLUSH_CYCLES);
      if (!completed) $display("ERROR quads not accepted");
    end

    // Flush every line out
    if (completed) begin
`ifdef XCHECK_TOP_LEVEL
      apb_access(1'b1, 12'h080, 32'h1, status);
      flush_wait = 0;
      do begin
        apb_access(1'b0, 12'h084, 32'h0, status);
        flush_wait++;
      end while (status[1] !== 1'b1 && flush_wait < FLUSH_CYCLES / 5);
      completed = (status[1] === 1'b1);
`else
      @(negedge core_clk) flush_req = 1'b1;
      flush_wait = 0;
      while (flush_done !== 1'b1 && flush_wait < FLUSH_CYCLES) begin
        @(posedge core_clk);
        flush_wait++;
      end
      completed = (flush_done === 1'b1);
      @(negedge core_clk) flush_req = 1'b0;
`endif
      if (!completed) $display("ERROR flush not done");
      wait_core(40);
    end

    outcome = completed ? "complete" : "incomplete";
    $display("XCHECK %0d core and %0d APB samples, %0d unknown, run %s, ready after %0d cycles, flush %0d polls",
             core_samples, apb_samples, unknown_samples, outcome, ready_wait, flush_wait);
    $finish;
  end

endmodule
