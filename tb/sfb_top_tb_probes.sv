// ============================================================================
// sfb_top_tb_probes.sv
// Column and descriptor-copy probes for RTL runs
// ============================================================================

// Sign-off's bench run reads only the top's ports, so these probes are
// compiled by the project's own column check (make column-probes) alone.
// ----------------------------------------------------------------------------
// Probe bound into each relay and receive buffer
// ----------------------------------------------------------------------------

module sfb_top_tb_column_probe
  import sfb_top_tb_pkg::*;
#(
  parameter bit RECEIVER = 1'b0
) (
  input logic       clk,
  input logic [7:0] value,
  input logic       pulse,
  input logic       flag,
  input logic       landed,
  input logic [7:0] left
);

  int index = -1;

  initial begin
    column_probe_register($sformatf("%m"), RECEIVER, index);
  end

  // Sampled at the falling edge, long after the rising edge's updates have settled
  always @(negedge clk) begin
    if (index >= 0 && RECEIVER) begin
      probe_count[index]         = value;
      probe_credit_return[index] = pulse;
      probe_land_valid[index]    = landed;
      probe_grant_left[index]    = left;
    end else if (index >= 0) begin
      probe_credits[index]       = value;
      probe_fwd_valid[index]     = pulse;
      probe_idle[index]          = flag;
      probe_credit_land[index]   = landed;
    end
  end

endmodule

bind sfb_evict_relay sfb_top_tb_column_probe #(.RECEIVER(1'b0)) u_column_probe (
  .clk    (clk),
  .value  (8'(credits)),
  .pulse  (fwd_valid),
  .flag   (idle),
  .landed (credit_land),
  .left   (8'd0)
);

bind sfb_evict_receiver sfb_top_tb_column_probe #(.RECEIVER(1'b1)) u_column_probe (
  .clk    (clk),
  .value  (8'(count)),
  .pulse  (credit_return),
  .flag   (1'b0),
  .landed (land_valid),
  .left   (8'(grant_left))
);

// ----------------------------------------------------------------------------
// Probe bound into the core's descriptor copy
// ----------------------------------------------------------------------------

module sfb_top_tb_copy_probe
  import sfb_top_tb_pkg::*;
(
  input logic                 clear,
  input logic                 request,
  input logic                 copy_all,
  input logic [2:0]           copy_map,
  input logic                 acknowledge,
  input logic [MAPS*37-1:0]   apb_base,
  input logic [MAPS*12-1:0]   apb_pitch,
  input logic [MAPS*12-1:0]   apb_width,
  input logic [MAPS*12-1:0]   apb_height,
  input logic [MAPS*4-1:0]    apb_region_log2,
  input logic [MAPS-1:0]      apb_enable,
  input logic [MAPS*37-1:0]   core_base,
  input logic [MAPS*12-1:0]   core_pitch,
  input logic [MAPS*12-1:0]   core_width,
  input logic [MAPS*12-1:0]   core_height,
  input logic [MAPS*4-1:0]    core_region_log2,
  input logic [MAPS-1:0]      core_enable
);

  bit bound = 1'b0;

  initial begin
    copy_probe_register($sformatf("%m"), bound);
  end

  always @* begin
    if (bound) begin
      probe_copy.clear       = clear;
      probe_copy.request     = request;
      probe_copy.copy_all    = copy_all;
      probe_copy.copy_map    = copy_map;
      probe_copy.acknowledge = acknowledge;
      for (int m = 0; m < MAPS; m++) begin
        probe_copy.apb[m].enable        = apb_enable[m];
        probe_copy.apb[m].base          = apb_base[37 * m +: 37];
        probe_copy.apb[m].pitch         = apb_pitch[12 * m +: 12];
        probe_copy.apb[m].width         = apb_width[12 * m +: 12];
        probe_copy.apb[m].height        = apb_height[12 * m +: 12];
        probe_copy.apb[m].region_log2   = apb_region_log2[4 * m +: 4];
        probe_copy.core[m].enable       = core_enable[m];
        probe_copy.core[m].base         = core_base[37 * m +: 37];
        probe_copy.core[m].pitch        = core_pitch[12 * m +: 12];
        probe_copy.core[m].width        = core_width[12 * m +: 12];
        probe_copy.core[m].height       = core_height[12 * m +: 12];
        probe_copy.core[m].region_log2  = core_region_log2[4 * m +: 4];
      end
    end
  end

endmodule

bind sfb_descriptor_copy sfb_top_tb_copy_probe u_copy_probe (
  .clear            (handshake_clear),
  .request          (copy_request),
  .copy_all         (copy_all),
  .copy_map         (copy_map),
  .acknowledge      (copy_acknowledge),
  .apb_base         (apb_base),
  .apb_pitch        (apb_pitch),
  .apb_width        (apb_width),
  .apb_height       (apb_height),
  .apb_region_log2  (apb_region_log2),
  .apb_enable       (apb_enable),
  .core_base        (map_base),
  .core_pitch       (map_pitch),
  .core_width       (map_width),
  .core_height      (map_height),
  .core_region_log2 (map_region_log2),
  .core_enable      (map_enable)
);
