// ============================================================================
// vrf_config_apply.sv: applied configuration, drain and STATUS
// ============================================================================

module vrf_config_apply (
  input  logic       clk,
  input  logic       core_reset_n,

  input  logic       both_reset,
  input  logic       change_request,
  input  logic [3:0] axi_map,
  input  logic [3:0] axi_geom,
  input  logic [2:0] axi_status_clear,
  output logic       change_acknowledge,

  input  logic       cmd_ready,
  input  logic       busy,
  output logic       drain_hold,

  input  logic [2:0] error_event,

  output logic [1:0] key_row,
  output logic [1:0] key_col,
  output logic [3:0][1:0] partition_key_row,
  output logic [3:0][1:0] partition_key_col,
  output logic [3:0] geom,
  output logic [2:0] status
);

  localparam logic [3:0] MAP_RESET  = 4'd0;
  localparam logic [3:0] GEOM_RESET = 4'd8;

  logic       pending;
  logic       apply;
  logic [2:0] status_clear;

  // ==========================================================================
  // Drain
  // ==========================================================================

  // A change waits for ready to be low and every stage to be empty. It is then
  // applied, and ready rises again at the same edge.
  assign pending    = change_request ^ change_acknowledge;
  assign apply      = pending & ~cmd_ready & ~busy;
  assign drain_hold = pending & ~apply;

  // ==========================================================================
  // Applied copy
  // ==========================================================================

  // A core reset alone reloads the applied copy from the AXI copy and
  // completes a pending change, so the mapping survives it. both_reset is
  // the AXI side's decision that one axi_clk edge sampled both resets low,
  // where the AXI copy and the request toggle took their reset values.
  (* keep *)
  always_ff @(posedge clk) begin
    if (both_reset) begin
      key_row            <= MAP_RESET[1:0];
      key_col            <= MAP_RESET[3:2];
      geom               <= GEOM_RESET;
      change_acknowledge <= 1'b0;
    end else if (!core_reset_n || apply) begin
      key_row            <= axi_map[1:0];
      key_col            <= axi_map[3:2];
      geom               <= axi_geom;
      change_acknowledge <= change_request;
    end
  end

  // ==========================================================================
  // Partition keys
  // ==========================================================================

  // Each partition gets its own copy of the keys, placed beside its pins,
  // since one register cannot reach the four partitions within their input
  // budget. keep stops synthesis from merging the copies.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      if (both_reset) begin
        partition_key_row[p] <= MAP_RESET[1:0];
        partition_key_col[p] <= MAP_RESET[3:2];
      end else if (!core_reset_n || apply) begin
        partition_key_row[p] <= axi_map[1:0];
        partition_key_col[p] <= axi_map[3:2];
      end
    end
  end

  // ==========================================================================
  // STATUS
  // ==========================================================================

  assign status_clear = apply ? axi_status_clear : 3'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | error_event;
    end
  end

endmodule
