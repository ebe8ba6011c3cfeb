// ============================================================================
// vrf.sv: polymorphic 2D vector register file, top level
// ============================================================================

module vrf (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic          cmd_rd0_valid,
  output logic          cmd_rd0_ready,
  input  logic [2:0]    cmd_rd0_kind,
  input  logic [2:0]    cmd_rd0_reg,
  input  logic [3:0]    cmd_rd0_index,
  input  logic          cmd_rd1_valid,
  output logic          cmd_rd1_ready,
  input  logic [2:0]    cmd_rd1_kind,
  input  logic [2:0]    cmd_rd1_reg,
  input  logic [3:0]    cmd_rd1_index,
  input  logic          cmd_wr_valid,
  output logic          cmd_wr_ready,
  input  logic [2:0]    cmd_wr_kind,
  input  logic [2:0]    cmd_wr_reg,
  input  logic [3:0]    cmd_wr_index,

  output logic [1023:0] lane_rd0_data,
  output logic [3:0]    lane_rd0_valid,
  output logic [1023:0] lane_rd1_data,
  output logic [3:0]    lane_rd1_valid,
  input  logic [1023:0] lane_wr_data,
  input  logic [127:0]  lane_wr_strb,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]    scan_out
);

  // Port index 0 is rd0, 1 is rd1 and 2 is wr; partition index p is u_bankrow{p}.
  logic                   partition_reset_n;
  logic                   core_reset_n;

  logic                   cmd_ready;
  logic [2:0]             command_valid;
  logic [2:0][2:0]        command_kind;
  logic [2:0][2:0]        command_reg;
  logic [2:0][3:0]        command_index;

  logic [2:0]             error_event;
  logic [2:0]             view_valid;
  logic [1:0]             view_null;
  logic [2:0][2:0]        view_kind;
  logic [2:0][2:0]        view_reg;
  logic [2:0][3:0]        view_index;
  logic [2:0][3:0][7:0]   view_bsel;
  logic [2:0][3:0][7:0]   view_lsel;

  logic [1:0]             read_station_enable;
  logic                   write_station_enable;
  logic                   busy;
  logic                   drain_hold;

  logic                   both_reset;
  logic                   change_request;
  logic                   change_acknowledge;
  logic [3:0]             axi_map;
  logic [3:0]             axi_geom;
  logic [2:0]             axi_status_clear;
  logic [1:0]             key_row;
  logic [1:0]             key_col;
  logic [3:0][1:0]        partition_key_row;
  logic [3:0][1:0]        partition_key_col;
  logic [3:0]             geom;
  logic [2:0]             status;

  logic [3:0][191:0]      xout_rd0_data;
  logic [3:0][191:0]      xout_rd1_data;
  logic [3:0][191:0]      xout_wr_data;
  logic [3:0][23:0]       xout_wr_strb;
  logic [3:0][191:0]      xin_rd0_data;
  logic [3:0][191:0]      xin_rd1_data;
  logic [3:0][191:0]      xin_wr_data;
  logic [3:0][23:0]       xin_wr_strb;

  // ==========================================================================
  // Resets
  // ==========================================================================

  vrf_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_reset_n (partition_reset_n),
    .core_reset_n      (core_reset_n)
  );

  // ==========================================================================
  // Commands (edge 0)
  // ==========================================================================

  vrf_command u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_reset_n (partition_reset_n),
    .scan_en           (scan_en),
    .drain_hold        (drain_hold),
    .cmd_valid         ({cmd_wr_valid, cmd_rd1_valid, cmd_rd0_valid}),
    .cmd_kind          ({cmd_wr_kind, cmd_rd1_kind, cmd_rd0_kind}),
    .cmd_reg           ({cmd_wr_reg, cmd_rd1_reg, cmd_rd0_reg}),
    .cmd_index         ({cmd_wr_index, cmd_rd1_index, cmd_rd0_index}),
    .cmd_ready         (cmd_ready),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_reg       (command_reg),
    .command_index     (command_index)
  );

  assign cmd_rd0_ready = cmd_ready;
  assign cmd_rd1_ready = cmd_ready;
  assign cmd_wr_ready  = cmd_ready;

  // ==========================================================================
  // View decoder (edge 1)
  // ==========================================================================

  vrf_decoder u_decoder (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .key_row       (key_row),
    .key_col       (key_col),
    .geom          (geom),
    .command_valid (command_valid),
    .command_kind  (command_kind),
    .command_reg   (command_reg),
    .command_index (command_index),
    .error_event   (error_event),
    .view_valid    (view_valid),
    .view_null     (view_null),
    .view_kind     (view_kind),
    .view_reg      (view_reg),
    .view_index    (view_index),
    .view_bsel     (view_bsel),
    .view_lsel     (view_lsel)
  );

  vrf_inflight u_inflight (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .command_valid        (command_valid),
    .view_valid           (view_valid),
    .read_station_enable  (read_station_enable),
    .write_station_enable (write_station_enable),
    .busy                 (busy)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  vrf_config u_config (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .rst_n              (rst_n),
    .key_row            (key_row),
    .key_col            (key_col),
    .geom               (geom),
    .status             (status),
    .change_acknowledge (change_acknowledge),
    .both_reset         (both_reset),
    .change_request     (change_request),
    .axi_map            (axi_map),
    .axi_geom           (axi_geom),
    .axi_status_clear   (axi_status_clear)
  );

  vrf_config_apply u_config_apply (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .both_reset         (both_reset),
    .change_request     (change_request),
    .axi_map            (axi_map),
    .axi_geom           (axi_geom),
    .axi_status_clear   (axi_status_clear),
    .change_acknowledge (change_acknowledge),
    .cmd_ready          (cmd_ready),
    .busy               (busy),
    .drain_hold         (drain_hold),
    .error_event        (error_event),
    .key_row            (key_row),
    .key_col            (key_col),
    .partition_key_row  (partition_key_row),
    .partition_key_col  (partition_key_col),
    .geom               (geom),
    .status             (status)
  );

  // ==========================================================================
  // Exchange stations (read edge 7, write edge 4)
  // ==========================================================================

  // Station p -> p^d takes slot d of partition p and drives slot d of
  // partition p^d. Slot d sits at bits 64*(d-1) of a data bus and 8*(d-1)
  // of a strobe bus.
  for (genvar p = 0; p < 4; p++) begin : g_source
    for (genvar d = 1; d < 4; d++) begin : g_slot
      vrf_station u_station (
        .clk        (clk),
        .scan_en    (scan_en),
        .rd0_enable (read_station_enable[0]),
        .rd1_enable (read_station_enable[1]),
        .wr_enable  (write_station_enable),
        .rd0_in     (xout_rd0_data[p][64 * (d - 1) +: 64]),
        .rd1_in     (xout_rd1_data[p][64 * (d - 1) +: 64]),
        .wr_in      ({xout_wr_strb[p][8 * (d - 1) +: 8], xout_wr_data[p][64 * (d - 1) +: 64]}),
        .rd0_out    (xin_rd0_data[p ^ d][64 * (d - 1) +: 64]),
        .rd1_out    (xin_rd1_data[p ^ d][64 * (d - 1) +: 64]),
        .wr_out     ({xin_wr_strb[p ^ d][8 * (d - 1) +: 8], xin_wr_data[p ^ d][64 * (d - 1) +: 64]})
      );
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  bankrow u_bankrow0 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .cfg_row        (2'd0),
    .cfg_key_row    (partition_key_row[0]),
    .cfg_key_col    (partition_key_col[0]),
    .cmd_rd0_valid  (view_valid[0]),
    .cmd_rd0_null   (view_null[0]),
    .cmd_rd0_kind   (view_kind[0]),
    .cmd_rd0_reg    (view_reg[0]),
    .cmd_rd0_index  (view_index[0]),
    .cmd_rd0_bsel   (view_bsel[0][0]),
    .cmd_rd0_lsel   (view_lsel[0][0]),
    .cmd_rd1_valid  (view_valid[1]),
    .cmd_rd1_null   (view_null[1]),
    .cmd_rd1_kind   (view_kind[1]),
    .cmd_rd1_reg    (view_reg[1]),
    .cmd_rd1_index  (view_index[1]),
    .cmd_rd1_bsel   (view_bsel[1][0]),
    .cmd_rd1_lsel   (view_lsel[1][0]),
    .cmd_wr_valid   (view_valid[2]),
    .cmd_wr_kind    (view_kind[2]),
    .cmd_wr_reg     (view_reg[2]),
    .cmd_wr_index   (view_index[2]),
    .cmd_wr_bsel    (view_bsel[2][0]),
    .cmd_wr_lsel    (view_lsel[2][0]),
    .xout_rd0_data  (xout_rd0_data[0]),
    .xout_rd1_data  (xout_rd1_data[0]),
    .xout_wr_data   (xout_wr_data[0]),
    .xout_wr_strb   (xout_wr_strb[0]),
    .xin_rd0_data   (xin_rd0_data[0]),
    .xin_rd1_data   (xin_rd1_data[0]),
    .xin_wr_data    (xin_wr_data[0]),
    .xin_wr_strb    (xin_wr_strb[0]),
    .lane_wr_data   (lane_wr_data[256 * 0 +: 256]),
    .lane_wr_strb   (lane_wr_strb[32 * 0 +: 32]),
    .lane_rd0_data  (lane_rd0_data[256 * 0 +: 256]),
    .lane_rd1_data  (lane_rd1_data[256 * 0 +: 256]),
    .lane_rd0_valid (lane_rd0_valid[0]),
    .lane_rd1_valid (lane_rd1_valid[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  bankrow u_bankrow1 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .cfg_row        (2'd1),
    .cfg_key_row    (partition_key_row[1]),
    .cfg_key_col    (partition_key_col[1]),
    .cmd_rd0_valid  (view_valid[0]),
    .cmd_rd0_null   (view_null[0]),
    .cmd_rd0_kind   (view_kind[0]),
    .cmd_rd0_reg    (view_reg[0]),
    .cmd_rd0_index  (view_index[0]),
    .cmd_rd0_bsel   (view_bsel[0][1]),
    .cmd_rd0_lsel   (view_lsel[0][1]),
    .cmd_rd1_valid  (view_valid[1]),
    .cmd_rd1_null   (view_null[1]),
    .cmd_rd1_kind   (view_kind[1]),
    .cmd_rd1_reg    (view_reg[1]),
    .cmd_rd1_index  (view_index[1]),
    .cmd_rd1_bsel   (view_bsel[1][1]),
    .cmd_rd1_lsel   (view_lsel[1][1]),
    .cmd_wr_valid   (view_valid[2]),
    .cmd_wr_kind    (view_kind[2]),
    .cmd_wr_reg     (view_reg[2]),
    .cmd_wr_index   (view_index[2]),
    .cmd_wr_bsel    (view_bsel[2][1]),
    .cmd_wr_lsel    (view_lsel[2][1]),
    .xout_rd0_data  (xout_rd0_data[1]),
    .xout_rd1_data  (xout_rd1_data[1]),
    .xout_wr_data   (xout_wr_data[1]),
    .xout_wr_strb   (xout_wr_strb[1]),
    .xin_rd0_data   (xin_rd0_data[1]),
    .xin_rd1_data   (xin_rd1_data[1]),
    .xin_wr_data    (xin_wr_data[1]),
    .xin_wr_strb    (xin_wr_strb[1]),
    .lane_wr_data   (lane_wr_data[256 * 1 +: 256]),
    .lane_wr_strb   (lane_wr_strb[32 * 1 +: 32]),
    .lane_rd0_data  (lane_rd0_data[256 * 1 +: 256]),
    .lane_rd1_data  (lane_rd1_data[256 * 1 +: 256]),
    .lane_rd0_valid (lane_rd0_valid[1]),
    .lane_rd1_valid (lane_rd1_valid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  bankrow u_bankrow2 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .cfg_row        (2'd2),
    .cfg_key_row    (partition_key_row[2]),
    .cfg_key_col    (partition_key_col[2]),
    .cmd_rd0_valid  (view_valid[0]),
    .cmd_rd0_null   (view_null[0]),
    .cmd_rd0_kind   (view_kind[0]),
    .cmd_rd0_reg    (view_reg[0]),
    .cmd_rd0_index  (view_index[0]),
    .cmd_rd0_bsel   (view_bsel[0][2]),
    .cmd_rd0_lsel   (view_lsel[0][2]),
    .cmd_rd1_valid  (view_valid[1]),
    .cmd_rd1_null   (view_null[1]),
    .cmd_rd1_kind   (view_kind[1]),
    .cmd_rd1_reg    (view_reg[1]),
    .cmd_rd1_index  (view_index[1]),
    .cmd_rd1_bsel   (view_bsel[1][2]),
    .cmd_rd1_lsel   (view_lsel[1][2]),
    .cmd_wr_valid   (view_valid[2]),
    .cmd_wr_kind    (view_kind[2]),
    .cmd_wr_reg     (view_reg[2]),
    .cmd_wr_index   (view_index[2]),
    .cmd_wr_bsel    (view_bsel[2][2]),
    .cmd_wr_lsel    (view_lsel[2][2]),
    .xout_rd0_data  (xout_rd0_data[2]),
    .xout_rd1_data  (xout_rd1_data[2]),
    .xout_wr_data   (xout_wr_data[2]),
    .xout_wr_strb   (xout_wr_strb[2]),
    .xin_rd0_data   (xin_rd0_data[2]),
    .xin_rd1_data   (xin_rd1_data[2]),
    .xin_wr_data    (xin_wr_data[2]),
    .xin_wr_strb    (xin_wr_strb[2]),
    .lane_wr_data   (lane_wr_data[256 * 2 +: 256]),
    .lane_wr_strb   (lane_wr_strb[32 * 2 +: 32]),
    .lane_rd0_data  (lane_rd0_data[256 * 2 +: 256]),
    .lane_rd1_data  (lane_rd1_data[256 * 2 +: 256]),
    .lane_rd0_valid (lane_rd0_valid[2]),
    .lane_rd1_valid (lane_rd1_valid[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  bankrow u_bankrow3 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .cfg_row        (2'd3),
    .cfg_key_row    (partition_key_row[3]),
    .cfg_key_col    (partition_key_col[3]),
    .cmd_rd0_valid  (view_valid[0]),
    .cmd_rd0_null   (view_null[0]),
    .cmd_rd0_kind   (view_kind[0]),
    .cmd_rd0_reg    (view_reg[0]),
    .cmd_rd0_index  (view_index[0]),
    .cmd_rd0_bsel   (view_bsel[0][3]),
    .cmd_rd0_lsel   (view_lsel[0][3]),
    .cmd_rd1_valid  (view_valid[1]),
    .cmd_rd1_null   (view_null[1]),
    .cmd_rd1_kind   (view_kind[1]),
    .cmd_rd1_reg    (view_reg[1]),
    .cmd_rd1_index  (view_index[1]),
    .cmd_rd1_bsel   (view_bsel[1][3]),
    .cmd_rd1_lsel   (view_lsel[1][3]),
    .cmd_wr_valid   (view_valid[2]),
    .cmd_wr_kind    (view_kind[2]),
    .cmd_wr_reg     (view_reg[2]),
    .cmd_wr_index   (view_index[2]),
    .cmd_wr_bsel    (view_bsel[2][3]),
    .cmd_wr_lsel    (view_lsel[2][3]),
    .xout_rd0_data  (xout_rd0_data[3]),
    .xout_rd1_data  (xout_rd1_data[3]),
    .xout_wr_data   (xout_wr_data[3]),
    .xout_wr_strb   (xout_wr_strb[3]),
    .xin_rd0_data   (xin_rd0_data[3]),
    .xin_rd1_data   (xin_rd1_data[3]),
    .xin_wr_data    (xin_wr_data[3]),
    .xin_wr_strb    (xin_wr_strb[3]),
    .lane_wr_data   (lane_wr_data[256 * 3 +: 256]),
    .lane_wr_strb   (lane_wr_strb[32 * 3 +: 32]),
    .lane_rd0_data  (lane_rd0_data[256 * 3 +: 256]),
    .lane_rd1_data  (lane_rd1_data[256 * 3 +: 256]),
    .lane_rd0_valid (lane_rd0_valid[3]),
    .lane_rd1_valid (lane_rd1_valid[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  // The AXI chain is stitched by scan insertion.
  assign scan_out[4] = 1'b0;

endmodule
