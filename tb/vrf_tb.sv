// ============================================================================
// vrf_tb.sv: self-checking top-level testbench of vrf
// ============================================================================

module vrf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_model_pkg::*;
  import vrf_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic           clk;
  logic           axi_clk;
  logic           rst_n;
  logic           axi_rst_n;

  logic           cmd_rd0_valid;
  logic           cmd_rd0_ready;
  logic [2:0]     cmd_rd0_kind;
  logic [2:0]     cmd_rd0_reg;
  logic [3:0]     cmd_rd0_index;
  logic           cmd_rd1_valid;
  logic           cmd_rd1_ready;
  logic [2:0]     cmd_rd1_kind;
  logic [2:0]     cmd_rd1_reg;
  logic [3:0]     cmd_rd1_index;
  logic           cmd_wr_valid;
  logic           cmd_wr_ready;
  logic [2:0]     cmd_wr_kind;
  logic [2:0]     cmd_wr_reg;
  logic [3:0]     cmd_wr_index;

  logic [1023:0]  lane_rd0_data;
  logic [3:0]     lane_rd0_valid;
  logic [1023:0]  lane_rd1_data;
  logic [3:0]     lane_rd1_valid;
  logic [1023:0]  lane_wr_data;
  logic [127:0]   lane_wr_strb;

  logic           axi_awvalid;
  logic           axi_awready;
  logic [7:0]     axi_awaddr;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [7:0]     axi_araddr;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           scan_en;
  logic [4:0]     scan_in;
  logic [4:0]     scan_out;

  vrf dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .cmd_rd0_valid  (cmd_rd0_valid),
    .cmd_rd0_ready  (cmd_rd0_ready),
    .cmd_rd0_kind   (cmd_rd0_kind),
    .cmd_rd0_reg    (cmd_rd0_reg),
    .cmd_rd0_index  (cmd_rd0_index),
    .cmd_rd1_valid  (cmd_rd1_valid),
    .cmd_rd1_ready  (cmd_rd1_ready),
    .cmd_rd1_kind   (cmd_rd1_kind),
    .cmd_rd1_reg    (cmd_rd1_reg),
    .cmd_rd1_index  (cmd_rd1_index),
    .cmd_wr_valid   (cmd_wr_valid),
    .cmd_wr_ready   (cmd_wr_ready),
    .cmd_wr_kind    (cmd_wr_kind),
    .cmd_wr_reg     (cmd_wr_reg),
    .cmd_wr_index   (cmd_wr_index),
    .lane_rd0_data  (lane_rd0_data),
    .lane_rd0_valid (lane_rd0_valid),
    .lane_rd1_data  (lane_rd1_data),
    .lane_rd1_valid (lane_rd1_valid),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_strb   (lane_wr_strb),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  MAX_EDGES        = 40000;
  localparam int  MAX_PRINTED      = 40;
  localparam real SETTLE_NS        = 0.010;
  localparam int  AXI_TIMEOUT      = 800;

  string          test_name;
  int             seed;
  real            period_ns;
  real            high_ns;
  real            low_ns;
  real            axi_skew_ns;
  bit             setup_done;
  bit             verbose;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  vrf_model       model;
  int             edge_number;
  int             errors;

  // Command ports: 0 rd0, 1 rd1, 2 wr
  command_fifo    command_queue     [3];
  command_entry   offered           [3];
  logic           ready_seen        [3];
  int             accepted_count    [3];
  read_fifo       reads_in_flight   [2];
  int             worst_latency;
  int             reads_checked;
  longint         lanes_compared;
  longint         lanes_known;
  int             last_accept_edge;

  // Resets
  int             core_reset_from;
  int             core_reset_until;
  int             axi_reset_from;
  int             axi_reset_until;
  bit             core_in_reset;
  int             core_low_last;
  int             core_reset_count;
  bit             axi_in_reset;
  int             axi_reset_count;
  int             both_count;
  int             both_reset_count;
  bit             lane_checks_armed;
  bit             axi_checks_armed;

  // AXI master and register copies
  axi_transfer    axi_writes [$];
  axi_transfer    axi_reads  [$];
  logic [3:0]     axi_map;
  logic [3:0]     axi_geom;
  bit             sampled_awready;
  bit             sampled_wready;
  bit             sampled_arready;
  bit             sampled_bvalid;
  logic [1:0]     sampled_bresp;
  bit             sampled_rvalid;
  logic [31:0]    sampled_rdata;
  logic [1:0]     sampled_rresp;
  bit             held_bvalid;
  logic [1:0]     held_bresp;
  bit             held_rvalid;
  logic [31:0]    held_rdata;
  logic [1:0]     held_rresp;
  int             same_edge_read_write;
  int             axi_transfers_done;

  // Configuration change in progress
  bit             change_active;
  bit             change_drained;
  bit             change_low_seen;
  int             change_accept_edge;
  int             change_drain_edge;
  axi_transfer    change_transfer;
  logic [3:0]     change_old_map;
  logic [3:0]     change_old_geom;
  logic [3:0]     change_new_map;
  logic [3:0]     change_new_geom;
  bit             change_status;
  bit             config_uncertain;
  bit             uncertain_status;
  logic [3:0]     resolved_map;
  logic [3:0]     resolved_geom;
  int             ready_grace_until;
  int             drain_count;
  int             resolved_applied;
  int             resolved_abandoned;

  // Traffic generator
  bit             traffic_on;
  int             traffic_busy;
  int             traffic_depth;
  logic [7:0]     traffic_registers;
  int             traffic_invalid;
  int             traffic_partial;
  int             traffic_zero;
  int             traffic_patience;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED) $display("ERROR edge %0d: %s", edge_number, message);
    if (errors == MAX_PRINTED) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("edge %0d: %s", edge_number, message);
  endfunction

  function automatic void trace(string message);
    if (verbose) $display("edge %0d: %s", edge_number, message);
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_RD0: return "rd0";
      PORT_RD1: return "rd1";
      default:  return "wr";
    endcase
  endfunction

  // ==========================================================================
  // Random values
  // ==========================================================================

  function automatic logic [1023:0] random_lanes();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [7:0] random_partial_strobe();
    logic [7:0] strobe;
    do strobe = 8'($urandom()); while (strobe == 8'h00 || strobe == 8'hff);
    return strobe;
  endfunction

  function automatic logic [127:0] random_strobes(int partial_percent, int zero_percent);
    logic [127:0] strobe;
    for (int lane = 0; lane < 16; lane++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < zero_percent) strobe[8*lane +: 8] = 8'h00;
      else if (pick < zero_percent + partial_percent) strobe[8*lane +: 8] = random_partial_strobe();
      else strobe[8*lane +: 8] = 8'hff;
    end
    return strobe;
  endfunction

  // View v of 65: rows, columns, diagonal, blocks, transposed blocks
  function automatic void view_of(int view, output int kind, output int index);
    if (view < 16) begin
      kind  = 0;
      index = view;
    end else if (view < 32) begin
      kind  = 1;
      index = view - 16;
    end else if (view == 32) begin
      kind  = 2;
      index = $urandom_range(15);
    end else if (view < 49) begin
      kind  = 3;
      index = view - 33;
    end else begin
      kind  = 4;
      index = view - 49;
    end
  endfunction

  // ==========================================================================
  // Command queues
  // ==========================================================================

  function automatic command_entry read_command(int kind, int register_number, int index);
    command_entry entry;
    entry = new();
    entry.valid           = 1;
    entry.kind            = kind & 7;
    entry.register_number = register_number & 7;
    entry.index           = index & 15;
    return entry;
  endfunction

  function automatic command_entry write_command(int kind, int register_number, int index,
                                                 logic [1023:0] data, logic [127:0] strobe);
    command_entry entry;
    entry = read_command(kind, register_number, index);
    entry.data   = data;
    entry.strobe = strobe;
    return entry;
  endfunction

  function automatic command_entry idle_command();
    command_entry entry;
    entry = new();
    entry.valid = 0;
    return entry;
  endfunction

  function automatic void push(int port, command_entry entry);
    command_fifo fifo;
    fifo = command_queue[port];
    fifo.items.push_back(entry);
  endfunction

  function automatic int queue_size(int port);
    command_fifo fifo;
    fifo = command_queue[port];
    return fifo.items.size();
  endfunction

  function automatic void push_idle(int port, int cycles);
    for (int i = 0; i < cycles; i++) push(port, idle_command());
  endfunction

  // Behind the entry on offer, so it goes out next
  function automatic void push_next(int port, command_entry entry);
    command_fifo fifo;
    fifo = command_queue[port];
    if (fifo.items.size() > 0 && offered[port] == fifo.items[0])
      fifo.items.insert(1, entry);
    else
      fifo.items.push_front(entry);
  endfunction

  function automatic bit queues_empty();
    return queue_size(0) == 0 && queue_size(1) == 0 && queue_size(2) == 0;
  endfunction

  function automatic command_entry random_command(int port);
    command_entry entry;
    int kind;
    int register_number;
    int pick;
    if ($urandom_range(99) >= traffic_busy) return idle_command();
    if (port == PORT_WR) entry = write_command(0, 0, 0, random_lanes(), random_strobes(traffic_partial, traffic_zero));
    else entry = read_command(0, 0, 0);
    entry.patience = traffic_patience;
    kind = $urandom_range(4);
    do register_number = $urandom_range(7); while (!traffic_registers[register_number]);
    pick = $urandom_range(99);
    if (pick < traffic_invalid) begin
      if ($urandom_range(1) == 0) kind = 5 + $urandom_range(2);
      else register_number = $urandom_range(7);
    end
    entry.kind            = kind;
    entry.register_number = register_number;
    entry.index           = $urandom_range(15);
    return entry;
  endfunction

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  function automatic void start_change(axi_transfer transfer, int edge_value, logic [3:0] old_map,
                                       logic [3:0] old_geom, bit status_clear);
    change_active      = 1;
    change_drained     = 0;
    change_low_seen    = 0;
    change_accept_edge = edge_value;
    change_transfer  = transfer;
    change_old_map   = old_map;
    change_old_geom  = old_geom;
    change_new_map   = axi_map;
    change_new_geom  = axi_geom;
    change_status    = status_clear;
    transfer.configuration_change = 1;
  endfunction

  function automatic void make_uncertain(logic [3:0] old_map, logic [3:0] old_geom,
                                         logic [3:0] new_map, logic [3:0] new_geom, bit status_clear);
    trace($sformatf("configuration uncertain: MAP 0x%0h GEOM 0x%0h or MAP 0x%0h GEOM 0x%0h", old_map, old_geom, new_map, new_geom));
    config_uncertain = 1;
    uncertain_status = status_clear;
    change_old_map   = old_map;
    change_old_geom  = old_geom;
    change_new_map   = new_map;
    change_new_geom  = new_geom;
    resolved_map     = 4'hx;
    resolved_geom    = 4'hx;
    if (status_clear) model.status_clear_unsure();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit axi_phase;

  always @(posedge clk) begin
    axi_phase = !axi_phase;
    if (axi_skew_ns > 0.0) #(axi_skew_ns);
    axi_clk = axi_phase;
  end

  initial begin
    int period_ps;
    int skew_ps;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "views";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    void'($urandom(seed * 7919 + test_name.len() * 104729 + 17));

    // axi_clk arrives 0 to 60 ps after clk
    skew_ps = 0;
    if (test_name == "random") skew_ps = (seed == 1) ? 60 : $urandom_range(60);
    if (test_name == "strobes" || test_name == "config" || test_name == "reset_axi" || test_name == "reset_both")
      skew_ps = 1 + $urandom_range(59);
    axi_skew_ns = skew_ps / 1000.0;
    $display("vrf_tb: test %s seed %0d period %0.3f ns axi_clk skew %0d ps", test_name, seed, period_ns, skew_ps);

    // Inputs at power-up
    clk          = 1'b0;
    axi_clk      = 1'b0;
    axi_phase    = 1'b1;
    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    axi_awvalid  = 1'b0;
    axi_awaddr   = '0;
    axi_wvalid   = 1'b0;
    axi_wdata    = '0;
    axi_wstrb    = '0;
    axi_bready   = 1'b0;
    axi_arvalid  = 1'b0;
    axi_araddr   = '0;
    axi_rready   = 1'b0;
    lane_wr_data = '0;
    lane_wr_strb = '0;
    cmd_rd0_valid = 1'b0;
    cmd_rd0_kind  = '0;
    cmd_rd0_reg   = '0;
    cmd_rd0_index = '0;
    cmd_rd1_valid = 1'b0;
    cmd_rd1_kind  = '0;
    cmd_rd1_reg   = '0;
    cmd_rd1_index = '0;
    cmd_wr_valid  = 1'b0;
    cmd_wr_kind   = '0;
    cmd_wr_reg    = '0;
    cmd_wr_index  = '0;

    initialise_state();
    setup_done = 1;

    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  function automatic void initialise_state();
    model = new();
    edge_number        = 0;
    errors             = 0;
    for (int p = 0; p < 3; p++) begin
      command_queue[p]  = new();
      if (p < 2) reads_in_flight[p] = new();
      offered[p]        = null;
      ready_seen[p]     = 0;
      accepted_count[p] = 0;
    end
    worst_latency      = 0;
    reads_checked      = 0;
    lanes_compared     = 0;
    lanes_known        = 0;
    last_accept_edge   = 0;

    // Both resets low together at power-up for six axi_clk cycles
    core_reset_from    = 1;
    core_reset_until   = 12;
    axi_reset_from     = 2;
    axi_reset_until    = 12;
    core_in_reset      = 0;
    core_low_last      = -100;
    core_reset_count   = 0;
    axi_in_reset       = 0;
    axi_reset_count    = 0;
    both_count         = 0;
    both_reset_count   = 0;
    lane_checks_armed  = 0;
    axi_checks_armed   = 0;

    axi_map            = MAP_RESET;
    axi_geom           = GEOM_RESET;
    sampled_awready    = 0;
    sampled_wready     = 0;
    sampled_arready    = 0;
    sampled_bvalid     = 0;
    sampled_bresp      = '0;
    sampled_rvalid     = 0;
    sampled_rdata      = '0;
    sampled_rresp      = '0;
    held_bvalid        = 0;
    held_bresp         = '0;
    held_rvalid        = 0;
    held_rdata         = '0;
    held_rresp         = '0;
    same_edge_read_write = 0;
    axi_transfers_done = 0;

    change_active      = 0;
    change_drained     = 0;
    change_low_seen    = 0;
    change_accept_edge = 0;
    change_drain_edge  = 0;
    change_transfer    = null;
    change_old_map     = '0;
    change_old_geom    = '0;
    change_new_map     = '0;
    change_new_geom    = '0;
    change_status      = 0;
    config_uncertain   = 0;
    uncertain_status   = 0;
    resolved_map       = '0;
    resolved_geom      = '0;
    ready_grace_until  = 0;
    drain_count        = 0;
    resolved_applied   = 0;
    resolved_abandoned = 0;

    traffic_on         = 0;
    traffic_busy       = 100;
    traffic_depth      = 2;
    traffic_registers  = 8'hff;
    traffic_invalid    = 0;
    traffic_partial    = 0;
    traffic_zero       = 0;
    traffic_patience   = -1;
  endfunction

  // ==========================================================================
  // Cycle engine: samples after the falling edge, drives for the next edge
  // ==========================================================================

  initial begin
    wait (setup_done);
    forever begin
      @(negedge clk);
      engine_cycle();
    end
  end

  task automatic engine_cycle();
    int  n;
    bit  axi_edge;
    edge_number++;
    n        = edge_number;
    axi_edge = (n % 2) == 0;

    if (n > MAX_EDGES) begin
      fail($sformatf("watchdog: test %s did not finish within %0d clk cycles", test_name, MAX_EDGES));
      finish_run();
    end

    take_commands(n);
    model.step(n);
    track_resets(n, axi_edge);
    check_lanes(n);
    if (axi_edge) axi_edge_events(n);

    drive_commands(n);
    drive_resets(n, axi_edge);
    if (axi_edge) drive_axi(n);

    #(SETTLE_NS);
    sample_ready(n);
    if (!axi_edge) sample_axi(n);
  endtask

  // --------------------------------------------------------------------------
  // Command handshakes at edge n
  // --------------------------------------------------------------------------

  function automatic void take_commands(int n);
    for (int p = 0; p < 3; p++) begin
      command_entry entry;
      command_fifo  fifo;
      read_fifo     returns;
      entry = offered[p];
      if (entry == null || !ready_seen[p]) continue;
      fifo = command_queue[p];
      entry.accepted    = 1;
      entry.accept_edge = n;
      if (fifo.items.size() > 0 && fifo.items[0] == entry) void'(fifo.items.pop_front());
      else fail($sformatf("bench: %s entry on offer was not at the head of its queue", port_name(p)));
      accepted_count[p]++;
      last_accept_edge = n;
      if (p == PORT_WR) begin
        model.accept_write(n, entry.kind, entry.register_number, entry.index, entry.data, entry.strobe);
      end else begin
        read_op op;
        op = model.accept_read(n, p, entry.kind, entry.register_number, entry.index);
        if (!op.legal) trace($sformatf("invalid %s", op.describe()));
        returns = reads_in_flight[p];
        returns.items.push_back(op);
        returns.accept_edges.push_back(n);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  function automatic void track_resets(int n, bit axi_edge);
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset    = 1;
        core_reset_count++;
        trace("core reset starts");
        core_reset_started(n);
      end
      core_low_last = n;
    end else if (core_in_reset) begin
      core_in_reset     = 0;
      lane_checks_armed = 1;
    end

    if (axi_edge) begin
      if (!axi_rst_n) begin
        if (!axi_in_reset) begin
          axi_in_reset    = 1;
          axi_reset_count++;
          trace("AXI reset starts");
        end
        axi_checks_armed = 1;
      end else begin
        axi_in_reset = 0;
      end
      if (!rst_n && !axi_rst_n) begin
        both_count++;
        if (both_count == 4) both_reset(n);
      end else begin
        both_count = 0;
      end
    end
  endfunction

  function automatic void core_reset_started(int n);
    model.core_reset(n);
    for (int p = 0; p < 2; p++) begin
      read_fifo returns;
      returns = reads_in_flight[p];
      returns.accept_edges.delete();
    end

    // A pending change completes: the applied copy loads from the AXI copy
    if (change_active && !change_drained) begin
      change_drained  = 1;
      change_low_seen = 1;
    end
    if (!config_uncertain) model.set_config(axi_map, axi_geom);
    ready_grace_until = 0;
  endfunction

  function automatic void both_reset(int n);
    both_reset_count++;
    axi_map  = MAP_RESET;
    axi_geom = GEOM_RESET;
    model.set_config(MAP_RESET, GEOM_RESET);
    if (config_uncertain && uncertain_status) model.status_clear_end(n);
    config_uncertain  = 0;
    change_active     = 0;
    ready_grace_until = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Read lanes
  // --------------------------------------------------------------------------

  function automatic void check_lanes(int n);
    for (int p = 0; p < 2; p++) begin
      logic [3:0]    valid;
      logic [1023:0] data;
      read_fifo      returns;
      returns = reads_in_flight[p];
      valid = (p == 0) ? lane_rd0_valid : lane_rd1_valid;
      data  = (p == 0) ? lane_rd0_data  : lane_rd1_data;

      if (valid != 4'h0 && returns.accept_edges.size() > 0) begin
        int latency;
        latency = n - returns.accept_edges.pop_front();
        if (latency > worst_latency) worst_latency = latency;
      end

      while (returns.items.size() > 0 && returns.items[0].accept_edge + READ_LATENCY < n) begin
        read_op lost;
        lost = returns.items.pop_front();
        if (!lost.uncertain) fail($sformatf("%s: no valid for %s", port_name(p), lost.describe()));
      end

      if (returns.items.size() > 0 && returns.items[0].accept_edge + READ_LATENCY == n) begin
        read_op op;
        op = returns.items.pop_front();
        if (!op.uncertain && valid !== 4'hf)
          fail($sformatf("%s: valid %b, expected 1111 for %s", port_name(p), valid, op.describe()));
        if (op.uncertain && valid !== 4'hf && valid !== 4'h0)
          fail($sformatf("%s: valid %b, expected 1111 or 0000 for %s", port_name(p), valid, op.describe()));
        for (int partition = 0; partition < 4; partition++) begin
          if (valid[partition] !== 1'b1) continue;
          for (int k = 0; k < 4; k++) begin
            int    lane;
            string why;
            lane = 4 * partition + k;
            why  = op.check_lane(lane, data[64*lane +: 64]);
            lanes_compared++;
            if (op.lane_known(lane)) lanes_known++;
            if (why != "") fail($sformatf("%s lane %0d: %s for %s", port_name(p), lane, why, op.describe()));
          end
        end
        reads_checked++;
      end else if (valid != 4'h0 && lane_checks_armed) begin
        fail($sformatf("%s: valid %b with no read accepted at edge %0d", port_name(p), valid, n - READ_LATENCY));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Command drive for edge n + 1
  // --------------------------------------------------------------------------

  function automatic void drive_commands(int n);
    for (int p = 0; p < 3; p++) begin
      command_entry entry;
      command_fifo  fifo;
      entry = null;
      fifo  = command_queue[p];
      if (!config_uncertain) begin
        while (fifo.items.size() > 0) begin
          command_entry head;
          head = fifo.items[0];
          if (!head.valid) begin
            void'(fifo.items.pop_front());
            break;
          end
          if (head.patience == 0) begin
            void'(fifo.items.pop_front());
            continue;
          end
          if (head.patience > 0) head.patience--;
          entry = head;
          break;
        end
      end
      offered[p] = entry;
      drive_port(p, entry);
    end
  endfunction

  function automatic void drive_port(int p, command_entry entry);
    logic       valid;
    logic [2:0] kind;
    logic [2:0] register_number;
    logic [3:0] index;
    logic [1023:0] data;
    logic [127:0]  strobe;
    valid = (entry != null);
    if (valid) begin
      kind            = 3'(entry.kind);
      register_number = 3'(entry.register_number);
      index           = 4'(entry.index);
      data            = entry.data;
      strobe          = entry.strobe;
    end else begin
      kind            = 3'($urandom());
      register_number = 3'($urandom());
      index           = 4'($urandom());
      data            = random_lanes();
      strobe          = random_lanes()[127:0];
    end
    case (p)
      PORT_RD0: begin
        cmd_rd0_valid = valid;
        cmd_rd0_kind  = kind;
        cmd_rd0_reg   = register_number;
        cmd_rd0_index = index;
      end
      PORT_RD1: begin
        cmd_rd1_valid = valid;
        cmd_rd1_kind  = kind;
        cmd_rd1_reg   = register_number;
        cmd_rd1_index = index;
      end
      default: begin
        cmd_wr_valid  = valid;
        cmd_wr_kind   = kind;
        cmd_wr_reg    = register_number;
        cmd_wr_index  = index;
        lane_wr_data  = data;
        lane_wr_strb  = strobe;
      end
    endcase
  endfunction

  function automatic void drive_resets(int n, bit axi_edge);
    rst_n = !((n + 1) >= core_reset_from && (n + 1) <= core_reset_until);
    if (axi_edge) axi_rst_n = !((n + 2) >= axi_reset_from && (n + 2) <= axi_reset_until);
  endfunction

  // --------------------------------------------------------------------------
  // Ready rules, sampled for edge n + 1
  // --------------------------------------------------------------------------

  // A core reset completes a pending change, so only writes taken after it excuse a low ready
  function automatic bit axi_write_open();
    foreach (axi_writes[i]) begin
      axi_transfer t;
      int          first_edge;
      t = axi_writes[i];
      first_edge = (t.address_done && t.data_done) ? ((t.address_edge < t.data_edge) ? t.address_edge : t.data_edge)
                 : t.address_done ? t.address_edge : t.data_edge;
      if ((t.address_done || t.data_done) && !t.response_seen && first_edge > core_low_last) return 1;
    end
    return 0;
  endfunction

  function automatic void sample_ready(int n);
    bit must_low;
    bit may_low;
    bit all_low;
    bit any_low;
    ready_seen[0] = cmd_rd0_ready;
    ready_seen[1] = cmd_rd1_ready;
    ready_seen[2] = cmd_wr_ready;
    all_low = !ready_seen[0] && !ready_seen[1] && !ready_seen[2];
    any_low = !ready_seen[0] || !ready_seen[1] || !ready_seen[2];

    must_low = core_low_last >= n - 1;
    may_low  = must_low || (change_active && change_accept_edge > core_low_last) || config_uncertain ||
               axi_write_open() || n <= ready_grace_until;
    if (ready_seen[0] != ready_seen[1] || ready_seen[0] != ready_seen[2])
      fail($sformatf("ready outputs differ: rd0 %b rd1 %b wr %b", ready_seen[0], ready_seen[1], ready_seen[2]));
    if (must_low && !all_low)
      fail($sformatf("ready high in the cycle after edge %0d, rst_n was sampled low at edge %0d", n, core_low_last));
    if (!may_low && any_low)
      fail($sformatf("ready low after edge %0d with no reset or configuration change", n));

    // The first cycle with every ready low applies a pending change
    if (all_low && change_active) begin
      change_low_seen = 1;
      if (!change_drained) begin
        change_drained    = 1;
        change_drain_edge = n;
        drain_count++;
        model.set_config(change_new_map, change_new_geom);
        trace($sformatf("ready low: change applied, MAP 0x%0h GEOM 0x%0h", change_new_map, change_new_geom));
      end
    end
    if (all_low && config_uncertain) change_low_seen = 1;
  endfunction

  // ==========================================================================
  // AXI4-Lite master and checks
  // ==========================================================================

  function automatic axi_transfer next_address_write();
    foreach (axi_writes[i]) if (!axi_writes[i].address_done) return axi_writes[i];
    return null;
  endfunction

  function automatic axi_transfer next_data_write();
    foreach (axi_writes[i]) if (!axi_writes[i].data_done) return axi_writes[i];
    return null;
  endfunction

  function automatic axi_transfer next_response_write();
    foreach (axi_writes[i]) if (axi_writes[i].accepted) return axi_writes[i];
    return null;
  endfunction

  function automatic axi_transfer next_address_read();
    foreach (axi_reads[i]) if (!axi_reads[i].address_done) return axi_reads[i];
    return null;
  endfunction

  function automatic axi_transfer next_response_read();
    foreach (axi_reads[i]) if (axi_reads[i].address_done) return axi_reads[i];
    return null;
  endfunction

  function automatic void retire(axi_transfer transfer);
    transfer.done = 1;
    axi_transfers_done++;
    foreach (axi_writes[i]) if (axi_writes[i] == transfer) begin axi_writes.delete(i); return; end
    foreach (axi_reads[i]) if (axi_reads[i] == transfer) begin axi_reads.delete(i); return; end
  endfunction

  // --------------------------------------------------------------------------
  // Outputs sampled before the axi_clk edge m + 1
  // --------------------------------------------------------------------------

  function automatic void sample_axi(int m);
    axi_transfer response;
    sampled_awready = axi_awready;
    sampled_wready  = axi_wready;
    sampled_arready = axi_arready;
    sampled_bvalid  = axi_bvalid;
    sampled_bresp   = axi_bresp;
    sampled_rvalid  = axi_rvalid;
    sampled_rdata   = axi_rdata;
    sampled_rresp   = axi_rresp;
    if (!axi_checks_armed) return;

    if (axi_in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail($sformatf("AXI outputs not low in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      held_bvalid = 0;
      held_rvalid = 0;
      return;
    end

    // A response stays until it is taken
    if (held_bvalid && (!sampled_bvalid || sampled_bresp !== held_bresp))
      fail($sformatf("bvalid/bresp changed before bready: bvalid %b bresp %b, was %b", sampled_bvalid, sampled_bresp, held_bresp));
    if (held_rvalid && (!sampled_rvalid || sampled_rdata !== held_rdata || sampled_rresp !== held_rresp))
      fail($sformatf("rvalid/rdata changed before rready: rvalid %b rdata %h, was %h", sampled_rvalid, sampled_rdata, held_rdata));

    if (sampled_bvalid) begin
      response = next_response_write();
      if (response == null) begin
        fail("bvalid with no write accepted");
      end else if (!response.response_seen) begin
        response.response_seen = 1;
        response_risen(response, m - 1, m);
      end
    end
    if (sampled_rvalid) begin
      response = next_response_read();
      if (response == null) fail("rvalid with no read accepted");
      else response.response_seen = 1;
    end
  endfunction

  function automatic void response_risen(axi_transfer transfer, int rise_edge, int m);
    if (transfer.configuration_change && change_active && transfer == change_transfer) begin
      if (!change_drained)
        fail($sformatf("%s: B sent before the command ports drained (no cycle with every ready low)", transfer.describe()));
      if (change_status) model.status_clear_end(rise_edge);
      change_active     = 0;
      ready_grace_until = m + 2;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Handshakes at axi_clk edge n
  // --------------------------------------------------------------------------

  function automatic void axi_edge_events(int n);
    axi_transfer aw_item;
    axi_transfer w_item;
    axi_transfer ar_item;
    axi_transfer b_item;
    axi_transfer r_item;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;

    aw_item = next_address_write();
    w_item  = next_data_write();
    ar_item = next_address_read();
    b_item  = next_response_write();
    r_item  = next_response_read();
    aw_handshake = axi_awvalid && sampled_awready && aw_item != null;
    w_handshake  = axi_wvalid  && sampled_wready  && w_item  != null;
    ar_handshake = axi_arvalid && sampled_arready && ar_item != null;
    b_handshake  = sampled_bvalid && axi_bready;
    r_handshake  = sampled_rvalid && axi_rready;

    if (!axi_rst_n) begin
      axi_drop(n, aw_handshake ? aw_item : null, w_handshake ? w_item : null, ar_handshake ? ar_item : null);
      return;
    end

    // AR first: a read sees the registers before a write of the same edge
    if (ar_handshake) begin
      foreach (axi_reads[i])
        if (axi_reads[i] != ar_item && axi_reads[i].address_done)
          fail($sformatf("arready high while %s waits for R", axi_reads[i].describe()));
      ar_item.address_done = 1;
      ar_item.address_edge = n;
      read_expectation(ar_item, n);
      trace($sformatf("%s accepted, expect 0x%08h", ar_item.describe(), ar_item.expect_data));
    end

    if (aw_handshake) begin
      foreach (axi_writes[i])
        if (axi_writes[i] != aw_item && axi_writes[i].address_done)
          fail($sformatf("awready high while %s waits for B", axi_writes[i].describe()));
      aw_item.address_done = 1;
      aw_item.address_edge = n;
    end
    if (w_handshake) begin
      foreach (axi_writes[i])
        if (axi_writes[i] != w_item && axi_writes[i].data_done)
          fail($sformatf("wready high while %s waits for B", axi_writes[i].describe()));
      w_item.data_done = 1;
      w_item.data_edge = n;
    end
    foreach (axi_writes[i]) begin
      if (axi_writes[i].address_done && axi_writes[i].data_done && !axi_writes[i].accepted) begin
        axi_writes[i].accepted    = 1;
        axi_writes[i].accept_edge = n;
        write_accepted(axi_writes[i], n);
        trace($sformatf("%s accepted, MAP 0x%0h GEOM 0x%0h", axi_writes[i].describe(), axi_map, axi_geom));
        if (ar_handshake && (ar_item.address[7:2] == axi_writes[i].address[7:2])) same_edge_read_write++;
      end
    end

    if (b_handshake) begin
      if (b_item == null) begin
        fail("B handshake with no write accepted");
      end else begin
        if (sampled_bresp !== b_item.expect_response)
          fail($sformatf("%s: bresp %b, expected %b", b_item.describe(), sampled_bresp, b_item.expect_response));
        b_item.response = sampled_bresp;
        retire(b_item);
      end
      held_bvalid = 0;
    end else begin
      held_bvalid = sampled_bvalid;
      held_bresp  = sampled_bresp;
    end

    if (r_handshake) begin
      if (r_item == null) begin
        fail("R handshake with no read accepted");
      end else begin
        check_read_response(r_item);
        retire(r_item);
      end
      held_rvalid = 0;
    end else begin
      held_rvalid = sampled_rvalid;
      held_rdata  = sampled_rdata;
      held_rresp  = sampled_rresp;
    end
  endfunction

  function automatic void read_expectation(axi_transfer transfer, int n);
    logic [2:0] status_value;
    logic [2:0] status_care;
    transfer.expect_either   = 0;
    transfer.expect_care     = 32'hffff_ffff;
    transfer.expect_response = RESPONSE_OKAY;
    case (transfer.address[7:2])
      6'd0: transfer.expect_data = ID_VALUE;
      6'd1: begin
        transfer.expect_data = {28'd0, axi_map};
        if (config_uncertain) begin
          transfer.expect_data   = {28'd0, change_old_map};
          transfer.expect_other  = {28'd0, change_new_map};
          transfer.expect_either = 1;
        end
      end
      6'd2: begin
        transfer.expect_data = {28'd0, axi_geom};
        if (config_uncertain) begin
          transfer.expect_data   = {28'd0, change_old_geom};
          transfer.expect_other  = {28'd0, change_new_geom};
          transfer.expect_either = 1;
        end
      end
      6'd3: begin
        model.status_expect(n, status_value, status_care);
        transfer.expect_data = {29'd0, status_value};
        transfer.expect_care = {29'h1fff_ffff, status_care};
      end
      default: begin
        transfer.expect_data     = 32'd0;
        transfer.expect_response = RESPONSE_SLVERR;
      end
    endcase
  endfunction

  function automatic void check_read_response(axi_transfer transfer);
    bit match;
    transfer.read_data = sampled_rdata;
    transfer.response  = sampled_rresp;
    match = ((sampled_rdata ^ transfer.expect_data) & transfer.expect_care) == 32'd0;
    if (transfer.expect_either && sampled_rdata === transfer.expect_other) match = 1;
    if (!match)
      fail($sformatf("%s accepted at edge %0d: rdata 0x%08h, expected 0x%08h (care 0x%08h)%s", transfer.describe(),
                     transfer.address_edge, sampled_rdata, transfer.expect_data, transfer.expect_care,
                     transfer.expect_either ? $sformatf(" or 0x%08h", transfer.expect_other) : ""));
    if (sampled_rresp !== transfer.expect_response)
      fail($sformatf("%s: rresp %b, expected %b", transfer.describe(), sampled_rresp, transfer.expect_response));
    if (config_uncertain && transfer.address[7:2] == 6'd1) resolved_map  = sampled_rdata[3:0];
    if (config_uncertain && transfer.address[7:2] == 6'd2) resolved_geom = sampled_rdata[3:0];
  endfunction

  function automatic void write_accepted(axi_transfer transfer, int n);
    logic [3:0] old_map;
    logic [3:0] old_geom;
    old_map  = axi_map;
    old_geom = axi_geom;
    transfer.expect_response = RESPONSE_OKAY;
    case (transfer.address[7:2])
      6'd0: ;
      6'd1: begin
        if (transfer.strobe[0]) begin
          axi_map = transfer.data[3:0];
          start_change(transfer, n, old_map, old_geom, 0);
        end
      end
      6'd2: begin
        if (transfer.strobe[0]) begin
          axi_geom = transfer.data[3:0];
          start_change(transfer, n, old_map, old_geom, 0);
        end
      end
      6'd3: begin
        if (transfer.strobe[0]) begin
          model.status_clear_begin(n, transfer.data[2:0]);
          start_change(transfer, n, old_map, old_geom, 1);
        end
      end
      default: transfer.expect_response = RESPONSE_SLVERR;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AXI reset at edge n: transfers in progress are dropped
  // --------------------------------------------------------------------------

  function automatic void axi_drop(int n, axi_transfer aw_now, axi_transfer w_now, axi_transfer ar_now);
    axi_transfer dropped [$];

    foreach (axi_writes[i]) begin
      axi_transfer t;
      bit address_now;
      bit data_now;
      t = axi_writes[i];
      address_now = (t == aw_now);
      data_now    = (t == w_now);
      if (!(t.address_done || t.data_done || address_now || data_now)) continue;

      // A change not yet applied may or may not be applied
      if (t.accepted && !t.response_seen && change_active && t == change_transfer) begin
        ready_grace_until = n + 30;
        // Ready still low since the drain began: the change may be abandoned
        if (!change_drained || last_accept_edge <= change_drain_edge)
          make_uncertain(change_old_map, change_old_geom, change_new_map, change_new_geom, change_status);
        else if (change_status) model.status_clear_end(n);
        change_active = 0;
      end else if (!t.accepted && (t.address_done || address_now) && (t.data_done || data_now) && t.strobe[0] &&
                   t.address[7:2] >= 6'd1 && t.address[7:2] <= 6'd3) begin
        logic [3:0] new_map;
        logic [3:0] new_geom;
        new_map  = (t.address[7:2] == 6'd1) ? t.data[3:0] : axi_map;
        new_geom = (t.address[7:2] == 6'd2) ? t.data[3:0] : axi_geom;
        if (t.address[7:2] == 6'd3) model.status_clear_begin(n, t.data[2:0]);
        make_uncertain(axi_map, axi_geom, new_map, new_geom, t.address[7:2] == 6'd3);
        ready_grace_until = n + 30;
      end
      dropped.push_back(t);
    end
    foreach (axi_reads[i]) begin
      if (axi_reads[i].address_done || axi_reads[i] == ar_now) dropped.push_back(axi_reads[i]);
    end
    foreach (dropped[i]) begin
      dropped[i].dropped = 1;
      retire(dropped[i]);
    end

    // The AXI copy reloads from the applied copy
    if (!config_uncertain) begin
      axi_map  = 4'(model.key_row | (model.key_column << 2));
      axi_geom = 4'(model.geom);
    end
    held_bvalid = 0;
    held_rvalid = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Master drive for axi_clk edge n + 2
  // --------------------------------------------------------------------------

  function automatic void drive_axi(int n);
    axi_transfer aw_item;
    axi_transfer w_item;
    axi_transfer ar_item;
    axi_transfer b_item;
    axi_transfer r_item;

    // Transfers that never finish
    foreach (axi_writes[i]) if (axi_writes[i].start_edge < 0) axi_writes[i].start_edge = n;
    foreach (axi_reads[i])  if (axi_reads[i].start_edge < 0)  axi_reads[i].start_edge  = n;
    foreach (axi_writes[i]) begin
      if (n - axi_writes[i].start_edge > AXI_TIMEOUT) begin
        fail($sformatf("%s did not complete within %0d clk cycles", axi_writes[i].describe(), AXI_TIMEOUT));
        axi_writes[i].dropped = 1;
        retire(axi_writes[i]);
        break;
      end
    end
    foreach (axi_reads[i]) begin
      if (n - axi_reads[i].start_edge > AXI_TIMEOUT) begin
        fail($sformatf("%s did not complete within %0d clk cycles", axi_reads[i].describe(), AXI_TIMEOUT));
        axi_reads[i].dropped = 1;
        retire(axi_reads[i]);
        break;
      end
    end

    aw_item = next_address_write();
    w_item  = next_data_write();
    ar_item = next_address_read();
    b_item  = next_response_write();
    r_item  = next_response_read();

    if (aw_item != null && aw_item.address_delay == 0) begin
      axi_awvalid = 1'b1;
      axi_awaddr  = aw_item.address;
    end else begin
      if (aw_item != null) aw_item.address_delay--;
      axi_awvalid = 1'b0;
      axi_awaddr  = 8'($urandom());
    end

    if (w_item != null && w_item.data_delay == 0) begin
      axi_wvalid = 1'b1;
      axi_wdata  = w_item.data;
      axi_wstrb  = w_item.strobe;
    end else begin
      if (w_item != null) w_item.data_delay--;
      axi_wvalid = 1'b0;
      axi_wdata  = $urandom();
      axi_wstrb  = 4'($urandom());
    end

    if (ar_item != null && ar_item.address_delay == 0) begin
      axi_arvalid = 1'b1;
      axi_araddr  = ar_item.address;
    end else begin
      if (ar_item != null) ar_item.address_delay--;
      axi_arvalid = 1'b0;
      axi_araddr  = 8'($urandom());
    end

    if (b_item != null) begin
      axi_bready = (b_item.response_wait >= b_item.response_delay);
      b_item.response_wait++;
    end else begin
      axi_bready = 1'($urandom());
    end

    if (r_item != null) begin
      axi_rready = (r_item.response_wait >= r_item.response_delay);
      r_item.response_wait++;
    end else begin
      axi_rready = 1'($urandom());
    end
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (!queues_empty()) @(posedge clk);
    while (edge_number < last_accept_edge + READ_LATENCY + 2) @(posedge clk);
  endtask

  task automatic wait_axi_idle();
    while (axi_writes.size() > 0 || axi_reads.size() > 0) @(posedge clk);
  endtask

  function automatic axi_transfer axi_write_start(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                                  int address_delay, int data_delay, int response_delay);
    axi_transfer transfer;
    transfer = new();
    transfer.write          = 1;
    transfer.address        = address;
    transfer.data           = data;
    transfer.strobe         = strobe;
    transfer.address_delay  = address_delay;
    transfer.data_delay     = data_delay;
    transfer.response_delay = response_delay;
    axi_writes.push_back(transfer);
    return transfer;
  endfunction

  function automatic axi_transfer axi_read_start(logic [7:0] address, int address_delay, int response_delay);
    axi_transfer transfer;
    transfer = new();
    transfer.write          = 0;
    transfer.address        = address;
    transfer.address_delay  = address_delay;
    transfer.response_delay = response_delay;
    axi_reads.push_back(transfer);
    return transfer;
  endfunction

  task automatic axi_wait(axi_transfer transfer);
    while (!transfer.done) @(posedge clk);
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    axi_transfer transfer;
    transfer = axi_write_start(address, data, 4'hf, $urandom_range(2), $urandom_range(2), $urandom_range(2));
    axi_wait(transfer);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    axi_transfer transfer;
    transfer = axi_read_start(address, $urandom_range(2), $urandom_range(2));
    axi_wait(transfer);
    data = transfer.read_data;
  endtask

  task automatic axi_read_check(logic [7:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_all_registers();
    axi_read_check(ADDRESS_ID);
    axi_read_check(ADDRESS_MAP);
    axi_read_check(ADDRESS_GEOM);
    axi_read_check(ADDRESS_STATUS);
  endtask

  // After an AXI reset during a change: MAP and GEOM tell whether it was applied
  task automatic resolve_config();
    logic [31:0] value;
    if (!config_uncertain) return;
    axi_read(ADDRESS_MAP, value);
    axi_read(ADDRESS_GEOM, value);
    if (!config_uncertain) return;
    if (resolved_map === change_new_map && resolved_geom === change_new_geom) begin
      resolved_applied++;
      if (!change_low_seen && (change_new_map != change_old_map || change_new_geom != change_old_geom))
        fail($sformatf("MAP 0x%0h GEOM 0x%0h read back as applied, but the command ports never drained",
                       resolved_map, resolved_geom));
    end else if (resolved_map === change_old_map && resolved_geom === change_old_geom) begin
      resolved_abandoned++;
    end else begin
      fail($sformatf("MAP 0x%0h GEOM 0x%0h after the AXI reset, expected MAP 0x%0h GEOM 0x%0h or MAP 0x%0h GEOM 0x%0h",
                     resolved_map, resolved_geom, change_old_map, change_old_geom, change_new_map, change_new_geom));
      resolved_map  = change_old_map;
      resolved_geom = change_old_geom;
    end
    axi_map  = resolved_map;
    axi_geom = resolved_geom;
    model.set_config(resolved_map, resolved_geom);
    if (uncertain_status) model.status_clear_end(edge_number);
    config_uncertain  = 0;
    ready_grace_until = edge_number + 30;
  endtask

  task automatic set_map(int value);
    axi_write(ADDRESS_MAP, 32'(value));
  endtask

  task automatic set_geom(int value);
    axi_write(ADDRESS_GEOM, 32'(value));
  endtask

  task automatic clear_status(int mask);
    axi_write(ADDRESS_STATUS, 32'(mask));
  endtask

  // Sixteen row writes with full strobes
  task automatic fill_register(int register_number);
    for (int row = 0; row < 16; row++)
      push(PORT_WR, write_command(0, register_number, row, random_lanes(), '1));
  endtask

  // Every row on rd0 and every column on rd1
  task automatic read_register(int register_number);
    for (int i = 0; i < 16; i++) begin
      push(PORT_RD0, read_command(0, register_number, i));
      push(PORT_RD1, read_command(1, register_number, 15 - i));
    end
  endtask

  task automatic start_traffic(int busy, logic [7:0] registers, int invalid, int partial, int zero);
    traffic_busy      = busy;
    traffic_registers = registers;
    traffic_invalid   = invalid;
    traffic_partial   = partial;
    traffic_zero      = zero;
    traffic_on        = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_quiet();
  endtask

  initial begin
    wait (setup_done);
    forever begin
      @(posedge clk);
      if (traffic_on) begin
        for (int p = 0; p < 3; p++)
          while (queue_size(p) < traffic_depth) push(p, random_command(p));
      end
    end
  end

  // ==========================================================================
  // test=views
  // ==========================================================================

  task automatic test_views();
    int key_settings [4];
    int previous;
    key_settings[0] = 4'b0000;
    key_settings[1] = 4'b1001;
    key_settings[2] = 4'b0111;
    key_settings[3] = 4'b1110;
    previous = -1;

    for (int s = 0; s < 4; s++) begin
      int register_a;
      int register_b;
      int kind;
      int index;
      register_a = (2 * s) % 8;
      register_b = register_a + 1;
      if (s > 0) set_map(key_settings[s]);
      note($sformatf("views: key_row %0d key_col %0d, registers %0d and %0d",
                     key_settings[s] & 3, key_settings[s] >> 2, register_a, register_b));

      // Contents written under the previous keys, now mapped anew
      if (previous >= 0) begin
        for (int v = 0; v < 65; v++) begin
          view_of(v, kind, index);
          push(PORT_RD0, read_command(kind, previous, index));
          view_of(64 - v, kind, index);
          push(PORT_RD1, read_command(kind, previous, index));
        end
      end

      // Every write view, back to back, with reads of the other register
      for (int v = 0; v < 65; v++) begin
        view_of((v * 7) % 65, kind, index);
        push(PORT_WR, write_command(kind, register_a, index, random_lanes(), '1));
        view_of(v, kind, index);
        push(PORT_WR, write_command(kind, register_b, index, random_lanes(), '1));
      end
      wait_quiet();

      // Every read view on both ports
      for (int v = 0; v < 65; v++) begin
        view_of(v, kind, index);
        push(PORT_RD0, read_command(kind, register_a, index));
        push(PORT_RD1, read_command(kind, register_b, index));
      end
      for (int v = 0; v < 65; v++) begin
        view_of(64 - v, kind, index);
        push(PORT_RD0, read_command(kind, register_b, index));
        push(PORT_RD1, read_command(kind, register_a, index));
      end
      wait_quiet();
      previous = register_a;
    end
    read_all_registers();
  endtask

  // ==========================================================================
  // test=random
  // ==========================================================================

  task automatic test_random();
    logic [31:0] value;
    set_map($urandom_range(15));
    for (int segment = 0; segment < 10; segment++) begin
      int busy;
      logic [7:0] registers;
      busy      = (segment % 3 == 0) ? 100 : 30 + $urandom_range(60);
      registers = (segment % 2 == 0) ? 8'h07 : 8'hff;
      traffic_depth    = 1 + $urandom_range(2);
      traffic_patience = (segment % 4 == 1) ? 1 + $urandom_range(2) : -1;
      start_traffic(busy, registers, 3, 20, 8);
      cycles(150 + $urandom_range(100));

      // Configuration traffic while commands flow
      case ($urandom_range(4))
        0: set_map($urandom_range(15));
        1: set_geom((segment == 7) ? 12 : 5 + $urandom_range(3));
        2: clear_status($urandom_range(7));
        3: axi_read(ADDRESS_STATUS, value);
        default: begin
          axi_read(ADDRESS_MAP, value);
          axi_read(ADDRESS_GEOM, value);
        end
      endcase
    end
    stop_traffic();
    set_geom(8);
    read_all_registers();
  endtask

  // ==========================================================================
  // test=strobes
  // ==========================================================================

  function automatic logic [127:0] mixed_strobes();
    logic [127:0] strobe;
    int order [16];
    for (int lane = 0; lane < 16; lane++) order[lane] = lane;
    order.shuffle();
    for (int i = 0; i < 16; i++) begin
      int lane;
      lane = order[i];
      if (i < 5) strobe[8*lane +: 8] = 8'hff;
      else if (i < 11) strobe[8*lane +: 8] = random_partial_strobe();
      else strobe[8*lane +: 8] = 8'h00;
    end
    return strobe;
  endfunction

  task automatic test_strobes();
    int kind;
    int index;
    set_map(4'b0110);
    fill_register(1);
    fill_register(2);
    fill_register(3);
    wait_quiet();

    // Read after write at offsets 0..4 on both read ports, same and crossing views
    for (int port = 0; port < 2; port++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        for (int crossing = 0; crossing < 2; crossing++) begin
          int row;
          int column;
          row    = $urandom_range(15);
          column = $urandom_range(15);
          push(PORT_WR, write_command(0, 1, row, random_lanes(), mixed_strobes()));
          push_idle(port, offset);
          if (crossing == 0) push(port, read_command(0, 1, row));
          else push(port, read_command(1, 1, column));

          // The other port reads the written row in the same cycle
          push_idle(1 - port, offset);
          push(1 - port, read_command(0, 1, row));
          wait_quiet();
        end
      end
    end

    // Zero strobe on lane 5 of a row-2 write, column-5 read three cycles later
    begin
      logic [127:0] strobe;
      strobe = '1;
      strobe[8*5 +: 8] = 8'h00;
      push(PORT_WR, write_command(0, 2, 2, random_lanes(), strobe));
      push_idle(PORT_RD0, 3);
      push(PORT_RD0, read_command(1, 2, 5));
      push_idle(PORT_RD1, 3);
      push(PORT_RD1, read_command(0, 2, 2));
      wait_quiet();
    end

    // Zero strobes over never-written elements at offset 3: the write word must not come back
    for (int i = 0; i < 4; i++) begin
      logic [127:0] strobe;
      strobe = random_strobes(20, 50);
      push(PORT_WR, write_command(i, 5, 3 + i, random_lanes(), strobe));
      push_idle(PORT_RD0, 3);
      push(PORT_RD0, read_command(i, 5, 3 + i));
      push_idle(PORT_RD1, 3);
      push(PORT_RD1, read_command(i, 5, 3 + i));
      wait_quiet();
    end

    // Write after write at offsets 1..4, then both read ports
    for (int offset = 1; offset <= 4; offset++) begin
      int row;
      row = $urandom_range(15);
      push(PORT_WR, write_command(0, 3, row, random_lanes(), mixed_strobes()));
      push_idle(PORT_WR, offset - 1);
      view_of(16 + $urandom_range(15), kind, index);
      push(PORT_WR, write_command(0, 3, row, random_lanes(), mixed_strobes()));
      push_idle(PORT_RD0, offset + 4);
      push(PORT_RD0, read_command(0, 3, row));
      push_idle(PORT_RD1, offset + 1);
      push(PORT_RD1, read_command(kind, 3, index));
      wait_quiet();
    end

    // Dense mixed traffic on one register with heavy partial and zero strobes
    traffic_depth = 2;
    start_traffic(90, 8'h02, 0, 45, 25);
    cycles(500);
    stop_traffic();
    read_register(1);
    read_register(2);
    read_register(3);
    wait_quiet();

    // Coverage of the cases this run exists for
    for (int port = 0; port < 2; port++)
      for (int offset = 0; offset <= 4; offset++)
        for (int strobe = 0; strobe < 3; strobe++)
          if (model.cover_read_write[port][offset][strobe] == 0)
            fail($sformatf("coverage: no %s read at offset %0d of a write with %s strobe", port_name(port), offset,
                           strobe == STROBE_FULL ? "full" : strobe == STROBE_PARTIAL ? "partial" : "zero"));
    for (int offset = 1; offset <= 4; offset++)
      if (model.cover_write_write[offset][STROBE_PARTIAL] == 0)
        fail($sformatf("coverage: no partial write %0d cycles after a write of the same element", offset));
    if (model.cover_same_cycle == 0) fail("coverage: rd0 and rd1 never read one element in one cycle");
  endtask

  // ==========================================================================
  // test=illegal
  // ==========================================================================

  task automatic test_illegal();
    logic [31:0] value;
    set_map(4'b1011);
    for (int r = 0; r < 8; r++) fill_register(r);
    wait_quiet();
    axi_read(ADDRESS_STATUS, value);

    // Undefined kinds on every port, next to valid commands
    for (int kind = 5; kind <= 7; kind++) begin
      push(PORT_RD0, read_command(kind, $urandom_range(7), $urandom_range(15)));
      push(PORT_RD1, read_command(0, 1, $urandom_range(15)));
      push(PORT_WR,  write_command(kind, $urandom_range(7), $urandom_range(15), random_lanes(), '1));
      push(PORT_RD0, read_command(1, 2, $urandom_range(15)));
      push(PORT_RD1, read_command(kind, $urandom_range(7), $urandom_range(15)));
      push(PORT_WR,  write_command(0, 6, $urandom_range(15), random_lanes(), mixed_strobes()));
    end
    wait_quiet();
    cycles(4);
    axi_read(ADDRESS_STATUS, value);

    // STATUS bits clear one at a time
    clear_status(3'b001);
    axi_read(ADDRESS_STATUS, value);
    clear_status(3'b100);
    axi_read(ADDRESS_STATUS, value);
    void'(axi_write_start(ADDRESS_STATUS, 32'h7, 4'b1110, 0, 0, 0));
    wait_axi_idle();
    axi_read(ADDRESS_STATUS, value);
    clear_status(3'b010);
    axi_read(ADDRESS_STATUS, value);

    // GEOM 5: registers 5..7 are invalid on every port
    set_geom(5);
    for (int r = 3; r < 8; r++) begin
      push(PORT_RD0, read_command($urandom_range(4), r, $urandom_range(15)));
      push(PORT_RD1, read_command($urandom_range(4), 10 - r, $urandom_range(15)));
      push(PORT_WR,  write_command($urandom_range(4), r, $urandom_range(15), random_lanes(), '1));
    end
    wait_quiet();

    // An invalid write three cycles ahead of a read of its elements
    push(PORT_WR, write_command(0, 6, 9, random_lanes(), '1));
    push(PORT_WR, write_command(0, 4, 9, random_lanes(), '1));
    push_idle(PORT_RD0, 3);
    push(PORT_RD0, read_command(0, 6, 9));
    push_idle(PORT_RD1, 4);
    push(PORT_RD1, read_command(0, 4, 9));
    wait_quiet();
    cycles(4);
    axi_read(ADDRESS_STATUS, value);
    clear_status(3'b111);
    axi_read(ADDRESS_STATUS, value);

    // Values above 8 act as 8
    set_geom(12);
    axi_read(ADDRESS_GEOM, value);
    push(PORT_WR, write_command(1, 7, 4, random_lanes(), '1));
    push_idle(PORT_RD0, 4);
    push(PORT_RD0, read_command(0, 7, 4));
    push(PORT_RD1, read_command(2, 7, 0));
    wait_quiet();
    set_geom(9);
    axi_read(ADDRESS_GEOM, value);
    push(PORT_RD0, read_command(3, 7, 5));
    wait_quiet();

    // GEOM 0: every command is invalid
    set_geom(0);
    for (int r = 0; r < 8; r++) begin
      push(PORT_RD0, read_command(r % 5, r, $urandom_range(15)));
      push(PORT_RD1, read_command((r + 2) % 5, 7 - r, $urandom_range(15)));
      push(PORT_WR,  write_command(r % 5, r, $urandom_range(15), random_lanes(), '1));
    end
    wait_quiet();
    cycles(4);
    axi_read(ADDRESS_STATUS, value);
    clear_status(3'b111);
    axi_read(ADDRESS_STATUS, value);

    // Nothing was changed by an invalid write
    set_geom(8);
    for (int r = 0; r < 8; r++) read_register(r);
    wait_quiet();
    cycles(4);
    axi_read(ADDRESS_STATUS, value);
    read_all_registers();
  endtask

  // ==========================================================================
  // test=config
  // ==========================================================================

  task automatic test_config();
    logic [31:0] value;
    axi_transfer first;
    axi_transfer second;
    axi_transfer reading;

    // Register map at reset, low address bits ignored
    for (int a = 0; a < 16; a++) axi_read_check(8'(a));
    for (int i = 0; i < 8; i++) axi_read_check(8'(16 + 4 * $urandom_range(59) + $urandom_range(3)));
    axi_read_check(8'hfc);
    axi_read_check(8'hff);

    // Writes that change nothing
    first = axi_write_start(8'h10, 32'hffff_ffff, 4'hf, 0, 0, 0);
    axi_wait(first);
    first = axi_write_start(8'hf3, 32'hffff_ffff, 4'hf, 1, 0, 2);
    axi_wait(first);
    first = axi_write_start(ADDRESS_ID, 32'h1234_5678, 4'hf, 0, 0, 0);
    axi_wait(first);
    first = axi_write_start(ADDRESS_MAP, 32'hffff_ffff, 4'h0, 0, 0, 0);
    axi_wait(first);
    first = axi_write_start(ADDRESS_MAP, 32'hffff_ffff, 4'b1110, 0, 0, 0);
    axi_wait(first);
    first = axi_write_start(ADDRESS_GEOM, 32'h0000_0003, 4'b1110, 0, 0, 0);
    axi_wait(first);
    read_all_registers();

    // Field widths
    first = axi_write_start(ADDRESS_MAP, 32'hffff_fff6, 4'b0001, 0, 0, 0);
    axi_wait(first);
    axi_read_check(ADDRESS_MAP);
    first = axi_write_start(ADDRESS_GEOM, 32'hffff_fffa, 4'hf, 0, 0, 0);
    axi_wait(first);
    axi_read_check(ADDRESS_GEOM);
    set_geom(8);

    // AW before W, W before AW, at the same edge, and the next write queued behind B
    first  = axi_write_start(ADDRESS_MAP, 32'h3, 4'hf, 0, 4, 1);
    second = axi_write_start(ADDRESS_MAP, 32'h9, 4'hf, 0, 0, 3);
    axi_wait(second);
    axi_read_check(ADDRESS_MAP);
    first  = axi_write_start(ADDRESS_GEOM, 32'h7, 4'hf, 4, 0, 0);
    second = axi_write_start(ADDRESS_GEOM, 32'h8, 4'hf, 3, 1, 5);
    reading = axi_read_start(ADDRESS_GEOM, 1, 2);
    axi_wait(second);
    axi_wait(reading);
    axi_read_check(ADDRESS_GEOM);

    // Read and write of one register at the same edge: the read sees the old value
    for (int attempt = 0; attempt < 8 && same_edge_read_write < 2; attempt++) begin
      int skew;
      skew = attempt % 4;
      wait_axi_idle();
      cycles(2);
      first   = axi_write_start((attempt % 2) ? ADDRESS_GEOM : ADDRESS_MAP,
                                (attempt % 2) ? 32'(5 + attempt % 4) : 32'($urandom_range(15)), 4'hf, skew, skew, 0);
      reading = axi_read_start((attempt % 2) ? ADDRESS_GEOM : ADDRESS_MAP, skew + attempt / 4, 0);
      axi_wait(first);
      axi_wait(reading);
    end
    if (same_edge_read_write == 0) fail("coverage: an AXI read and write of one register never met at one edge");
    set_geom(8);

    // Changes while commands are in flight on every port
    fill_register(0);
    fill_register(1);
    wait_quiet();
    traffic_depth = 1;
    for (int i = 0; i < 8; i++) begin
      int row;
      start_traffic(100, 8'h0f, 0, 15, 5);
      cycles(10 + $urandom_range(20));
      case (i % 4)
        0, 2: first = axi_write_start(ADDRESS_MAP, 32'($urandom_range(15)), 4'hf, $urandom_range(2), $urandom_range(2), $urandom_range(3));
        1:    first = axi_write_start(ADDRESS_GEOM, 32'(3 + $urandom_range(5)), 4'hf, 0, 1, 0);
        default: first = axi_write_start(ADDRESS_STATUS, 32'h7, 4'hf, 1, 0, 1);
      endcase
      reading = axi_read_start(first.address, 1 + $urandom_range(2), 0);
      axi_wait(first);

      // A write view right after B uses the new values
      traffic_on = 0;
      row = $urandom_range(15);
      push_next(PORT_WR, write_command(1, 2, row, random_lanes(), '1));
      push_next(PORT_RD0, read_command(1, 2, row));
      for (int k = 0; k < 4; k++) push_next(PORT_RD0, idle_command());
      push_next(PORT_RD1, read_command(0, 2, $urandom_range(15)));
      for (int k = 0; k < 5; k++) push_next(PORT_RD1, idle_command());
      wait_quiet();
      axi_wait(reading);
    end
    set_geom(8);
    read_register(0);
    read_register(1);
    read_register(2);
    wait_quiet();
    if (drain_count == 0) fail("coverage: no configuration change was seen to drain the command ports");

    // A second AR waits behind an R that is held off
    first   = axi_read_start(ADDRESS_ID, 0, 6);
    reading = axi_read_start(ADDRESS_MAP, 0, 0);
    second  = axi_read_start(8'h44, 0, 2);
    axi_wait(second);

    // Reads and writes outstanding together
    for (int i = 0; i < 6; i++) begin
      first   = axi_write_start(8'(4 * $urandom_range(4)), $urandom(), 4'($urandom()), $urandom_range(3), $urandom_range(3), $urandom_range(3));
      reading = axi_read_start(8'($urandom_range(31)), $urandom_range(3), $urandom_range(3));
      axi_wait(first);
      axi_wait(reading);
    end
    set_geom(8);
    read_all_registers();
  endtask

  // ==========================================================================
  // test=reset_core
  // ==========================================================================

  task automatic core_reset_pulse(int delay);
    int first;
    first = edge_number + 2 + delay;
    core_reset_from  = first;
    core_reset_until = first + 3;
    while (edge_number <= first + 5) @(posedge clk);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    axi_transfer change;
    set_map(4'b1101);
    fill_register(0);
    fill_register(1);
    fill_register(2);
    fill_register(3);
    wait_quiet();

    // Reset in mid-traffic with every port offering a command at every edge
    traffic_depth = 1;
    for (int i = 0; i < 8; i++) begin
      traffic_patience = (i % 2) ? 1 : -1;
      start_traffic(100, 8'h0f, (i < 4) ? 6 : 0, 10, 5);
      cycles(15 + $urandom_range(20));
      core_reset_pulse(i % 3);
      cycles(12 + $urandom_range(10));
      stop_traffic();
      traffic_patience = -1;
      axi_read_check(ADDRESS_STATUS);
      axi_read_check(ADDRESS_MAP);
      axi_read_check(ADDRESS_GEOM);
      for (int r = 0; r < 4; r++) read_register(r);
      wait_quiet();
    end

    // A write in the first ready cycle after the reset, read back
    for (int i = 0; i < 3; i++) begin
      int row;
      row = $urandom_range(15);
      core_reset_pulse(0);
      push(PORT_WR, write_command(i, 2, row, random_lanes(), mixed_strobes()));
      push(PORT_RD0, read_command(i, 2, row));
      push(PORT_RD1, read_command((i + 1) % 5, 2, row));
      wait_quiet();
      push(PORT_RD0, read_command(i, 2, row));
      wait_quiet();
    end

    // Reset while a MAP, STATUS or GEOM change drains: the change completes
    for (int i = 0; i < 9; i++) begin
      logic [7:0]  address;
      logic [31:0] data;
      case (i % 3)
        0: begin
          address = ADDRESS_MAP;
          data    = 32'($urandom_range(15));
        end
        1: begin
          address = ADDRESS_STATUS;
          data    = 32'h7;
        end
        default: begin
          address = ADDRESS_GEOM;
          data    = (axi_geom == 8) ? 32'(5 + i % 2) : 32'd8;
        end
      endcase
      start_traffic(100, 8'h0f, 4, 0, 0);
      cycles(10);
      change = axi_write_start(address, data, 4'hf, 0, 0, 0);
      while (!change.accepted) @(posedge clk);
      core_reset_pulse(i % 6);
      axi_wait(change);
      traffic_invalid = 0;
      cycles(20);
      stop_traffic();
      axi_read_check(ADDRESS_MAP);
      axi_read_check(ADDRESS_GEOM);
      axi_read_check(ADDRESS_STATUS);
      for (int r = 0; r < 4; r++) read_register(r);
      wait_quiet();
    end
    set_geom(8);

    // STATUS cleared by the reset
    push(PORT_RD0, read_command(6, 0, 0));
    push(PORT_WR, write_command(7, 0, 0, random_lanes(), '1));
    wait_quiet();
    cycles(4);
    axi_read(ADDRESS_STATUS, value);
    core_reset_pulse(0);
    axi_read(ADDRESS_STATUS, value);
    read_all_registers();
  endtask

  // ==========================================================================
  // test=reset_axi
  // ==========================================================================

  task automatic axi_reset_pulse(int delay_cycles);
    int first;
    first = edge_number + 2 + 2 * delay_cycles;
    if (first % 2) first++;
    if (first <= edge_number + 2) first += 2;
    axi_reset_from  = first;
    axi_reset_until = first + 2;
    while (edge_number < first) @(posedge clk);
  endtask

  task automatic wait_axi_release();
    while (edge_number <= axi_reset_until) @(posedge clk);
  endtask

  task automatic test_reset_axi();
    axi_transfer transfer;
    axi_transfer after;
    set_map(4'b0110);
    fill_register(0);
    fill_register(1);
    wait_quiet();
    traffic_depth = 1;
    start_traffic(70, 8'h0f, 2, 10, 5);

    // In each cycle of a read transfer
    for (int d = 0; d < 6; d++) begin
      transfer = axi_read_start(ADDRESS_MAP, d % 2, 3);
      axi_reset_pulse(d);
      after = axi_read_start(ADDRESS_GEOM, 0, 0);
      axi_wait(after);
      wait_axi_idle();
    end

    // In each cycle of a write transfer that changes nothing
    for (int d = 0; d < 6; d++) begin
      transfer = axi_write_start((d % 2) ? ADDRESS_ID : 8'h20, $urandom(), 4'hf, d % 3, (d + 1) % 3, 3);
      axi_reset_pulse(d);
      after = axi_read_start(ADDRESS_MAP, 0, 0);
      axi_wait(after);
      wait_axi_idle();
    end

    // In each cycle of a configuration handshake
    for (int d = 0; d < 16; d++) begin
      logic [31:0] data;
      logic [7:0]  address;
      case (d % 4)
        0, 1: begin
          address = ADDRESS_MAP;
          data    = 32'((axi_map + 1 + $urandom_range(14)) % 16);
        end
        2: begin
          address = ADDRESS_GEOM;
          data    = 32'((axi_geom == 8) ? 6 : 8);
        end
        default: begin
          address = ADDRESS_STATUS;
          data    = 32'h7;
        end
      endcase
      transfer = axi_write_start(address, data, 4'hf, 0, d % 2, 2);
      axi_reset_pulse(d);

      // MAP and GEOM read in the first cycle after the reset
      after = axi_read_start(ADDRESS_MAP, 0, 0);
      wait_axi_release();
      axi_wait(after);
      resolve_config();
      wait_axi_idle();
      cycles(10);
    end

    // Back to quiet: every register written before reads back
    stop_traffic();
    read_register(0);
    read_register(1);
    read_register(2);
    read_register(3);
    wait_quiet();
    read_all_registers();
  endtask

  // ==========================================================================
  // test=reset_both
  // ==========================================================================

  task automatic test_reset_both();
    logic [31:0] value;
    axi_transfer change;
    axi_transfer after [4];
    for (int i = 0; i < 8; i++) begin
      int first;
      int core_shift;
      int core_extend;
      int axi_shift;
      int axi_extend;

      // Random start state: contents written under random keys, then a random GEOM
      set_map(1 + $urandom_range(14));
      set_geom(8);
      for (int r = 0; r < 4; r++) fill_register((i + r) % 8);
      for (int r = 0; r < 8; r++) push(PORT_WR, write_command($urandom_range(4), r, $urandom_range(15), random_lanes(), '1));
      wait_quiet();
      set_geom(1 + $urandom_range(14));
      push(PORT_RD0, read_command(5, 0, 0));
      push(PORT_RD1, read_command(0, 7, 0));
      wait_quiet();
      traffic_depth = 1;
      start_traffic(80, 8'hff, 5, 10, 5);
      cycles(10 + $urandom_range(10));

      // Both resets with an overlap of exactly four axi_clk cycles, half of them while a MAP change drains
      core_shift  = (i == 2) ? 1 : (i == 5) ? 3 : 0;
      core_extend = (i == 3) ? 2 : 0;
      axi_shift   = (i == 4) ? 2 : 0;
      axi_extend  = (i == 7) ? 4 : 0;
      first = edge_number + 8;
      if (i % 2 == 1) begin
        change = axi_write_start(ADDRESS_MAP, 32'((axi_map + 1 + $urandom_range(14)) % 16), 4'hf, 0, 0, 0);
        while (!change.accepted) @(posedge clk);
        first = change.accept_edge + 4 + 2 * (i / 2);
      end
      if (first % 2) first++;
      core_reset_from  = first - core_shift;
      core_reset_until = first + 7 + core_extend;
      axi_reset_from   = first - axi_shift;
      axi_reset_until  = first + 6 + axi_extend;
      note($sformatf("reset_both: rst_n low at edges %0d..%0d, axi_rst_n low at edges %0d..%0d",
                     core_reset_from, core_reset_until, axi_reset_from, axi_reset_until));
      while (edge_number < first) @(posedge clk);
      traffic_on = 0;
      for (int p = 0; p < 3; p++) begin
        command_fifo fifo;
        fifo = command_queue[p];
        fifo.items.delete();
      end

      // Registers read in the first cycle after, commands in the first ready cycle
      after[0] = axi_read_start(ADDRESS_MAP, 0, 0);
      while (edge_number < core_reset_until) @(posedge clk);
      push(PORT_WR, write_command(0, 7, 3, random_lanes(), '1));
      push(PORT_RD0, read_command(0, 7, 3));
      push(PORT_RD1, read_command(1, 0, $urandom_range(15)));
      axi_wait(after[0]);
      axi_read(ADDRESS_GEOM, value);
      axi_read(ADDRESS_STATUS, value);
      axi_read(ADDRESS_ID, value);
      wait_quiet();
      push_idle(PORT_RD0, 1);
      push(PORT_RD0, read_command(0, 7, 3));
      for (int r = 0; r < 8; r++) read_register(r);
      wait_quiet();
      wait_axi_idle();
    end
    if (both_reset_count < 9) fail($sformatf("coverage: %0d overlapping resets, expected 9", both_reset_count));
    read_all_registers();
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  task automatic test_workload();
    int window_first;
    int window_last;
    int accepted_first [3];
    int accepted_last  [3];
    longint read_elements;
    longint write_elements;
    int window;
    set_map(4'b1001);
    traffic_depth = 3;
    start_traffic(100, 8'hff, 0, 8, 2);
    cycles(50);
    window_first = edge_number;
    for (int p = 0; p < 3; p++) accepted_first[p] = accepted_count[p];
    cycles(3000);
    window_last = edge_number;
    for (int p = 0; p < 3; p++) accepted_last[p] = accepted_count[p];
    stop_traffic();

    window         = window_last - window_first;
    read_elements  = 16 * (accepted_last[0] - accepted_first[0] + accepted_last[1] - accepted_first[1]);
    write_elements = 16 * (accepted_last[2] - accepted_first[2]);
    if (read_elements % window == 0) $display("FIGURE read_elements_per_cycle %0d", read_elements / window);
    else $display("FIGURE read_elements_per_cycle %0.3f", real'(read_elements) / window);
    if (write_elements % window == 0) $display("FIGURE write_elements_per_cycle %0d", write_elements / window);
    else $display("FIGURE write_elements_per_cycle %0.3f", real'(write_elements) / window);
    $display("FIGURE read_latency_cycles %0d", worst_latency);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_run();
    $display("vrf_tb: %0d edges, %0d reads checked, %0d lanes compared (%0d with known data), accepted rd0 %0d rd1 %0d wr %0d, %0d AXI transfers",
             edge_number, reads_checked, lanes_compared, lanes_known, accepted_count[0], accepted_count[1], accepted_count[2],
             axi_transfers_done);
    $display("vrf_tb: %0d core resets, %0d AXI resets, %0d overlapping resets, %0d drains seen, changes cut by an AXI reset %0d applied %0d abandoned, %0d errors",
             core_reset_count, axi_reset_count, both_reset_count, drain_count, resolved_applied, resolved_abandoned, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    wait (setup_done);
    if (model.check_mapping(16 * 5 * 16) != 0) fail("model: a view meets a bank or a partition pair more than once");
    while (edge_number < core_reset_until + 4 || edge_number < axi_reset_until + 4) @(posedge clk);

    case (test_name)
      "views":      test_views();
      "random":     test_random();
      "strobes":    test_strobes();
      "illegal":    test_illegal();
      "config":     test_config();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      "workload":   test_workload();
      "reset_touch": test_reset_touch();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_on = 0;
    wait_quiet();
    wait_axi_idle();
    cycles(4);
    for (int p = 0; p < 2; p++) begin
      read_fifo returns;
      returns = reads_in_flight[p];
      if (returns.items.size() != 0) fail($sformatf("%s: %0d reads never returned", port_name(p), returns.items.size()));
    end
    if (reads_checked == 0) fail("no read was checked");
    finish_run();
  end

  // ==========================================================================
  // test=reset_touch
  // ==========================================================================

  // A core reset and an AXI reset that no axi_clk edge samples low together
  // each act alone, so MAP, GEOM and the mapping are kept. The AXI reset
  // starts 0 to 3 edges after rst_n is first sampled high, or ends 1 to 4
  // edges before rst_n is first sampled low, with and without traffic.
  task automatic test_reset_touch();
    int overlaps;
    overlaps = both_reset_count;
    for (int i = 0; i < 16; i++) begin
      int  first;
      int  lag;
      bit  axi_first;
      bit  busy;
      lag       = (i % 8) % 4;
      axi_first = (i % 8) >= 4;
      busy      = i >= 8;

      // Three changes, so the request toggle is odd unless a reset cleared it
      set_map(1 + $urandom_range(14));
      set_geom(5 + $urandom_range(2));
      clear_status(0);
      fill_register(0);
      fill_register(3);
      wait_quiet();
      if (busy) start_traffic(100, 8'h1f, 0, 10, 5);
      cycles(4);

      first = edge_number + 6;
      if (!axi_first) begin
        if ((first + 4 + lag) % 2) first++;
        core_reset_from  = first;
        core_reset_until = first + 3;
        axi_reset_from   = core_reset_until + 1 + lag;
        axi_reset_until  = axi_reset_from + 2;
      end else begin
        if (first % 2) first++;
        axi_reset_from   = first;
        axi_reset_until  = first + 2;
        core_reset_from  = axi_reset_until + 1 + lag;
        core_reset_until = core_reset_from + 3;
      end
      note($sformatf("reset_touch: rst_n low at edges %0d..%0d, axi_rst_n low at edges %0d..%0d",
                     core_reset_from, core_reset_until, axi_reset_from, axi_reset_until));
      while (edge_number <= core_reset_until + 4 || edge_number <= axi_reset_until + 4) @(posedge clk);
      if (busy) stop_traffic();

      read_register(0);
      read_register(3);
      wait_quiet();
      axi_read_check(ADDRESS_MAP);
      axi_read_check(ADDRESS_GEOM);
      axi_read_check(ADDRESS_STATUS);
    end
    if (both_reset_count != overlaps) fail($sformatf("coverage: %0d overlapping resets, expected none", both_reset_count - overlaps));
  endtask

endmodule
