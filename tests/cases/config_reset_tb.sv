// ============================================================================
// config_reset_tb.sv: configuration registers under random resets
// ============================================================================

`timescale 1ns/1ps

module config_reset_tb;

  localparam int CLOCK_NS       = 10;
  localparam int SPACINGS       = 11;
  localparam int CHANGE_CYCLES  = 24;
  localparam int PENDING_LIMIT  = 20;
  localparam int RESPONSE_LIMIT = 48;
  localparam int SETTLE_LIMIT   = 600;
  localparam int ERRORS_SHOWN   = 20;

  // Reset classes: core reset first with 0..10 axi_clk edges between the
  // two, AXI reset first likewise, overlaps of 1..5 and of 6 or more edges,
  // and each reset alone
  localparam int CLASS_AXI_FIRST  = SPACINGS;
  localparam int CLASS_OVERLAP    = 2 * SPACINGS;
  localparam int CLASS_CORE_ALONE = CLASS_OVERLAP + 6;
  localparam int CLASS_AXI_ALONE  = CLASS_CORE_ALONE + 1;
  localparam int CLASS_OTHER      = CLASS_AXI_ALONE + 1;
  localparam int CLASSES          = CLASS_OTHER + 1;

  localparam logic [5:0] ADDRESS_ID     = 6'h00;
  localparam logic [5:0] ADDRESS_MAP    = 6'h01;
  localparam logic [5:0] ADDRESS_GEOM   = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [3:0] MAP_RESET      = 4'd0;
  localparam logic [3:0] GEOM_RESET     = 4'd8;

  typedef enum int {WRITE_NONE, WRITE_WAIT, WRITE_ACTIVE, WRITE_DONE, WRITE_DROPPED} write_phase_t;
  typedef enum int {READ_NONE, READ_ACTIVE, READ_DONE} read_phase_t;

  // ==========================================================================
  // Ports and internal nets
  // ==========================================================================

  logic            clk = 1'b0;
  logic            axi_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            axi_rst_n = 1'b0;

  logic            axi_awvalid = 1'b0;
  logic            axi_awready;
  logic [7:0]      axi_awaddr = '0;
  logic            axi_wvalid = 1'b0;
  logic            axi_wready;
  logic [31:0]     axi_wdata = '0;
  logic [3:0]      axi_wstrb = '0;
  logic            axi_bvalid;
  logic            axi_bready = 1'b0;
  logic [1:0]      axi_bresp;
  logic            axi_arvalid = 1'b0;
  logic            axi_arready;
  logic [7:0]      axi_araddr = '0;
  logic            axi_rvalid;
  logic            axi_rready = 1'b0;
  logic [31:0]     axi_rdata;
  logic [1:0]      axi_rresp;

  logic            partition_reset_n;
  logic            core_reset_n;
  logic            both_reset;
  logic            axi_in_reset;
  logic            change_request;
  logic            change_acknowledge;
  logic [3:0]      axi_map;
  logic [3:0]      axi_geom;
  logic [2:0]      axi_status_clear;
  logic [1:0]      key_row;
  logic [1:0]      key_col;
  logic [3:0][1:0] partition_key_row;
  logic [3:0][1:0] partition_key_col;
  logic [3:0]      geom;
  logic [2:0]      status;
  logic [2:0]      error_event;
  logic            cmd_ready;
  logic            busy;
  logic            drain_hold;

  assign error_event = '0;

  // Ports connect by name, so the port list before the one-edge reset
  // decision (core_reset_n and axi_in_reset in place of rst_n and
  // both_reset) builds as well, as the check's bad input.
  vrf_reset u_reset (.*);
  vrf_config u_config (.*);
  vrf_config_apply u_config_apply (.*);

  // ==========================================================================
  // Ready and busy
  // ==========================================================================

  // Ready as vrf_command registers it, and busy as vrf_inflight makes it
  // from the command register and the eight stages behind it, with one
  // command valid standing for the three ports.
  logic       cmd_valid = 1'b0;
  logic       command_accepted;
  logic [8:1] command_stage;

  always_ff @(posedge clk) begin
    cmd_ready        <= rst_n & partition_reset_n & ~drain_hold;
    command_accepted <= cmd_valid & cmd_ready;
    if (!core_reset_n) begin
      command_stage <= '0;
    end else begin
      command_stage <= {command_stage[7:1], command_accepted};
    end
  end

  assign busy = command_accepted | (|command_stage);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles in the same time step as every rising clk edge, so it
  // rises with the odd clk edges.
  always begin
    #(CLOCK_NS / 2);
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    #(CLOCK_NS / 2);
    clk     = 1'b0;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           seed;
  int           scenarios;
  int           scenario;
  int           edge_number;
  int           errors;
  bit           checking;

  // Reset plan: rst_n low at clk edges [first, end), axi_rst_n low at the
  // axi_clk edges in [first, end)
  int           core_low_first;
  int           core_low_end;
  int           axi_low_first;
  int           axi_low_end;
  int           planned_class;
  int           traffic_percent;
  int           response_percent;

  write_phase_t write_phase;
  int           write_start;
  int           write_begin;
  int           address_delay;
  int           data_delay;
  bit           address_sent;
  bit           data_sent;
  bit           write_executed;
  int           execute_edge;
  bit           response_due;
  int           response_wait;
  logic [1:0]   response_expected;

  read_phase_t  read_phase;
  bit           read_sent;
  logic [31:0]  read_expected;

  logic [3:0]   expected_map;
  logic [3:0]   expected_geom;
  bit           expected_valid;

  bit           owed;
  bit           owed_abandoned;
  bit           owed_in_core_reset;
  logic [3:0]   owed_map;
  logic [3:0]   owed_geom;
  int           pending_run;

  int           rst_high_run;
  bit           axi_low_last;
  int           seen_core_first;
  int           seen_core_last;
  int           seen_axi_first;
  int           seen_axi_last;
  int           both_run;
  int           both_run_longest;
  bit           reset_values_due;

  logic         previous_awready;
  logic         previous_wready;
  logic         previous_bvalid;
  logic [1:0]   previous_bresp;
  logic         previous_arready;
  logic         previous_rvalid;
  logic [31:0]  previous_rdata;
  logic [1:0]   previous_rresp;
  logic         previous_acknowledge;
  logic         previous_cmd_ready;
  logic         previous_busy;
  logic [3:0]   previous_axi_map;
  logic [3:0]   previous_axi_geom;

  int           class_count [CLASSES];
  int           failed_count [CLASSES];
  int           core_change_cycle [CHANGE_CYCLES];
  int           axi_change_cycle [CHANGE_CYCLES / 2];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int draw(input int low, input int high);
    draw = low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  function automatic int odd_at_or_after(input int edge_index);
    odd_at_or_after = edge_index % 2 == 1 ? edge_index : edge_index + 1;
  endfunction

  function automatic int odd_at_or_before(input int edge_index);
    odd_at_or_before = edge_index % 2 == 1 ? edge_index : edge_index - 1;
  endfunction

  // Arguments are the first and last axi_clk edges that sample each reset
  // low, 0 where the reset is absent.
  function automatic int reset_class(input int core_first, input int core_last,
                                     input int axi_first, input int axi_last);
    int overlap;
    int spacing;
    if (core_first == 0 && axi_first == 0) begin
      return CLASS_OTHER;
    end
    if (axi_first == 0) begin
      return CLASS_CORE_ALONE;
    end
    if (core_first == 0) begin
      return CLASS_AXI_ALONE;
    end

    overlap = ((core_last < axi_last ? core_last : axi_last)
             - (core_first > axi_first ? core_first : axi_first)) / 2 + 1;
    if (overlap > 0) begin
      return CLASS_OVERLAP + (overlap < 6 ? overlap : 6) - 1;
    end

    if (core_last < axi_first) begin
      spacing = (axi_first - core_last) / 2 - 1;
      return spacing < SPACINGS ? spacing : CLASS_OTHER;
    end
    spacing = (core_first - axi_last) / 2 - 1;
    return spacing < SPACINGS ? CLASS_AXI_FIRST + spacing : CLASS_OTHER;
  endfunction

  function automatic int planned_reset_class(input int core_first, input int core_end,
                                             input int axi_first, input int axi_end);
    int core_axi_first = 0;
    int core_axi_last = 0;
    int axi_axi_first = 0;
    int axi_axi_last = 0;
    if (core_end > core_first) begin
      core_axi_first = odd_at_or_after(core_first);
      core_axi_last  = odd_at_or_before(core_end - 1);
    end
    if (axi_end > axi_first) begin
      axi_axi_first = axi_first;
      axi_axi_last  = odd_at_or_before(axi_end - 1);
    end
    return reset_class(core_axi_first, core_axi_last, axi_axi_first, axi_axi_last);
  endfunction

  function automatic string class_name(input int class_index);
    if (class_index < CLASS_AXI_FIRST) begin
      return $sformatf("core first, %0d edges apart", class_index);
    end
    if (class_index < CLASS_OVERLAP) begin
      return $sformatf("AXI first, %0d edges apart", class_index - CLASS_AXI_FIRST);
    end
    if (class_index < CLASS_CORE_ALONE) begin
      return $sformatf("overlap of %0d edges", class_index - CLASS_OVERLAP + 1);
    end
    if (class_index == CLASS_CORE_ALONE) begin
      return "core reset alone";
    end
    if (class_index == CLASS_AXI_ALONE) begin
      return "AXI reset alone";
    end
    return "other";
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR edge %0d scenario %0d (%s): %s",
               edge_number, scenario, class_name(planned_class), message);
    end
  endtask

  function automatic bit copies_agree();
    bit agree;
    agree = axi_map === {key_col, key_row} && axi_geom === geom;
    for (int p = 0; p < 4; p++) begin
      agree &= partition_key_row[p] === key_row && partition_key_col[p] === key_col;
    end
    return agree;
  endfunction

  function automatic string copies_text();
    return $sformatf("AXI copy MAP %h GEOM %h, applied MAP %h GEOM %h, partitions %h %h %h %h",
                     axi_map, axi_geom, {key_col, key_row}, geom,
                     {partition_key_col[0], partition_key_row[0]}, {partition_key_col[1], partition_key_row[1]},
                     {partition_key_col[2], partition_key_row[2]}, {partition_key_col[3], partition_key_row[3]});
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // rst_n changes at the falling clk edge before the edge that samples it.
  // The AXI side changes only after its own edges, for the next one.
  always @(negedge clk) begin
    rst_n     = !(edge_number + 1 >= core_low_first && edge_number + 1 < core_low_end);
    cmd_valid = draw(0, 99) < traffic_percent;
    if (edge_number % 2 == 1) begin
      drive_axi(edge_number + 2);
    end
  end

  task automatic drive_axi(input int next_edge);
    bit in_reset;
    in_reset  = next_edge >= axi_low_first && next_edge < axi_low_end;
    axi_rst_n = !in_reset;

    if (in_reset) begin
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready  = 1'b0;
      return;
    end

    if (write_phase == WRITE_WAIT && next_edge >= write_start) begin
      write_phase = WRITE_ACTIVE;
      write_begin = next_edge;
    end
    axi_awvalid = write_phase == WRITE_ACTIVE && !address_sent && next_edge >= write_begin + 2 * address_delay;
    axi_wvalid  = write_phase == WRITE_ACTIVE && !data_sent && next_edge >= write_begin + 2 * data_delay;
    axi_bready  = write_phase == WRITE_ACTIVE && write_executed && draw(0, 99) < response_percent;
    axi_arvalid = read_phase == READ_ACTIVE && !read_sent;
    axi_rready  = read_phase == READ_ACTIVE && read_sent && draw(0, 1) != 0;
  endtask

  task automatic plan_write();
    int choice;
    write_phase    = draw(0, 9) == 0 ? WRITE_NONE : WRITE_WAIT;
    write_start    = edge_number + draw(4, 24);
    address_sent   = 1'b0;
    data_sent      = 1'b0;
    write_executed = 1'b0;
    address_delay  = draw(0, 3);
    data_delay     = draw(0, 3);
    axi_wdata      = $random(seed);
    axi_wstrb      = draw(0, 15);
    if (draw(0, 4) != 0) begin
      axi_wstrb[0] = 1'b1;
    end

    choice = draw(0, 19);
    if (choice < 8) begin
      axi_awaddr = {ADDRESS_MAP, 2'(draw(0, 3))};
    end else if (choice < 15) begin
      axi_awaddr = {ADDRESS_GEOM, 2'(draw(0, 3))};
    end else if (choice < 17) begin
      axi_awaddr = {ADDRESS_STATUS, 2'(draw(0, 3))};
    end else if (choice < 18) begin
      axi_awaddr = {ADDRESS_ID, 2'(draw(0, 3))};
    end else begin
      axi_awaddr = 8'(draw(16, 255));
    end
  endtask

  // Lengths at and above the minima, drawn until the pair falls in the
  // class asked for.
  task automatic plan_resets(input int class_index, input int earliest);
    int core_length;
    int axi_length;
    int core_first;
    int core_end;
    int axi_first;
    int axi_end;
    int core_axi_first;
    int core_axi_last;
    int shift;
    int tries;

    for (tries = 0; tries < 10000; tries++) begin
      core_length    = draw(0, 2) == 0 ? 4 : draw(4, 16);
      axi_length     = draw(0, 2) == 0 ? 2 : draw(2, 8);
      core_first     = 1000 + draw(0, 1);
      core_end       = core_first + core_length;
      core_axi_first = odd_at_or_after(core_first);
      core_axi_last  = odd_at_or_before(core_end - 1);

      if (class_index < CLASS_AXI_FIRST) begin
        axi_first = core_axi_last + 2 * (class_index + 1);
      end else if (class_index < CLASS_OVERLAP) begin
        axi_first = core_axi_first - 2 * (class_index - CLASS_AXI_FIRST + axi_length);
      end else begin
        axi_first = core_axi_first + 2 * draw(-axi_length, (core_axi_last - core_axi_first) / 2);
      end
      axi_end = axi_first + 2 * axi_length - 1;

      if (class_index == CLASS_CORE_ALONE) begin
        axi_first = 0;
        axi_end   = 0;
      end
      if (class_index == CLASS_AXI_ALONE) begin
        core_first = 0;
        core_end   = 0;
      end

      if (planned_reset_class(core_first, core_end, axi_first, axi_end) == class_index) begin
        break;
      end
    end
    if (tries == 10000) begin
      $fatal(1, "no reset plan found for class %s", class_name(class_index));
    end

    // Shift by an even number of edges, which keeps the AXI reset on axi_clk
    // edges, to start the earlier reset at or just after the edge asked for.
    if (class_index == CLASS_AXI_ALONE) begin
      shift = earliest - axi_first;
    end else if (class_index == CLASS_CORE_ALONE || core_first < axi_first) begin
      shift = earliest - core_first;
    end else begin
      shift = earliest - axi_first;
    end
    if (shift % 2 != 0) begin
      shift++;
    end

    core_low_first = class_index == CLASS_AXI_ALONE ? 0 : core_first + shift;
    core_low_end   = class_index == CLASS_AXI_ALONE ? 0 : core_end + shift;
    axi_low_first  = class_index == CLASS_CORE_ALONE ? 0 : axi_first + shift;
    axi_low_end    = class_index == CLASS_CORE_ALONE ? 0 : axi_end + shift;
    planned_class = class_index;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Each clk edge is checked 1 ns after it, when the registers have settled
  // and the inputs still hold the values that the edge sampled. The values
  // before the edge are those kept from the last check.
  always begin
    @(posedge clk);
    #1;
    edge_number++;
    check_edge();
  end

  task automatic check_edge();
    bit   axi_edge;
    bit   core_low;
    bit   axi_low;
    bit   both_low;
    bit   core_reset_active;
    bit   address_accept;
    bit   data_accept;
    logic pending;
    logic [5:0] address;

    axi_edge = edge_number % 2 == 1;
    core_low = !rst_n;
    axi_low  = axi_edge && !axi_rst_n;
    both_low = axi_low && core_low;

    // Reset windows, and where each reset starts in the life of a write
    // from its first valid to its B handshake
    if (checking && write_phase == WRITE_ACTIVE && edge_number - write_begin < CHANGE_CYCLES) begin
      if (core_low && rst_high_run != 0) begin
        core_change_cycle[edge_number - write_begin]++;
      end
      if (axi_low && !axi_low_last) begin
        axi_change_cycle[(edge_number - write_begin) / 2]++;
      end
    end
    rst_high_run      = core_low ? 0 : rst_high_run + 1;
    core_reset_active = rst_high_run < 2;
    if (axi_edge) begin
      axi_low_last = axi_low;
    end

    if (axi_edge && core_low) begin
      if (seen_core_first == 0) begin
        seen_core_first = edge_number;
      end
      seen_core_last = edge_number;
    end
    if (axi_low) begin
      if (seen_axi_first == 0) begin
        seen_axi_first = edge_number;
      end
      seen_axi_last = edge_number;
    end

    // Both resets together
    if (both_low) begin
      both_run++;
      if (both_run > both_run_longest) begin
        both_run_longest = both_run;
      end
      owed = 1'b0;
      if (both_run >= 4) begin
        expected_map   = MAP_RESET;
        expected_geom  = GEOM_RESET;
        expected_valid = 1'b1;
      end else begin
        expected_valid = 1'b0;
      end
    end else if (axi_edge) begin
      both_run = 0;
    end

    if (!checking) begin
      keep_previous();
      return;
    end

    // Icarus misreads $isunknown on some concatenations, so the reduction is
    // used instead.
    if ((^{change_request, change_acknowledge, axi_map, axi_geom, key_row, key_col,
           partition_key_row, partition_key_col, geom, drain_hold,
           axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}) === 1'bx) begin
      fail("unknown value on a configuration or handshake signal");
    end
    pending = change_request ^ change_acknowledge;

    // Both copies take their reset values by the clk edge after the fourth
    // axi_clk edge that samples both resets low.
    if (reset_values_due && (axi_map !== MAP_RESET || axi_geom !== GEOM_RESET || !copies_agree())) begin
      fail({"reset values not loaded by both resets together: ", copies_text()});
    end
    reset_values_due = both_low && both_run >= 4;

    // Acknowledge
    if (change_acknowledge !== previous_acknowledge && !core_reset_active
        && (previous_cmd_ready !== 1'b0 || previous_busy !== 1'b0)) begin
      fail("change applied with ready high or a command in flight");
    end
    if (owed && pending === 1'b0) begin
      if (!owed_abandoned) begin
        expected_map   = owed_map;
        expected_geom  = owed_geom;
        expected_valid = 1'b1;
      end
      owed = 1'b0;
    end
    if (axi_low && owed) begin
      owed_abandoned = 1'b1;
    end

    // AXI write
    if (axi_low) begin
      if (write_phase == WRITE_ACTIVE) begin
        write_phase = WRITE_DROPPED;
      end
      response_due = 1'b0;
    end else if (axi_edge) begin
      address_accept = axi_awvalid && previous_awready;
      data_accept    = axi_wvalid && previous_wready;
      address_sent  |= address_accept;
      data_sent     |= data_accept;

      if (previous_bvalid && axi_bready) begin
        if (previous_bresp !== response_expected) begin
          fail($sformatf("B response %0d, expected %0d", previous_bresp, response_expected));
        end
        response_due = 1'b0;
        write_phase  = WRITE_DONE;
      end

      if ((address_accept || data_accept) && address_sent && data_sent && !write_executed) begin
        write_executed    = 1'b1;
        execute_edge      = edge_number;
        response_due      = 1'b1;
        response_wait     = 0;
        address           = axi_awaddr[7:2];
        response_expected = address > ADDRESS_STATUS ? 2'd2 : 2'd0;
        if (!expected_valid) begin
          expected_map   = previous_axi_map;
          expected_geom  = previous_axi_geom;
          expected_valid = 1'b1;
        end

        if (axi_wstrb[0] && address != ADDRESS_ID && address <= ADDRESS_STATUS) begin
          owed           = 1'b1;
          owed_abandoned = 1'b0;
          owed_map       = address == ADDRESS_MAP ? axi_wdata[3:0] : expected_map;
          owed_geom      = address == ADDRESS_GEOM ? axi_wdata[3:0] : expected_geom;
          if (pending !== 1'b1) begin
            fail("configuration write executed without a pending change");
          end
          if (axi_map !== owed_map || axi_geom !== owed_geom) begin
            fail($sformatf("AXI copy MAP %h GEOM %h after the write, expected %h %h",
                           axi_map, axi_geom, owed_map, owed_geom));
          end
        end
      end
    end

    // AXI read
    if (axi_edge && !axi_low) begin
      if (axi_arvalid && previous_arready) begin
        read_sent     = 1'b1;
        read_expected = {28'd0, axi_araddr[7:2] == ADDRESS_MAP ? expected_map : expected_geom};
      end
      if (previous_rvalid && axi_rready && read_phase == READ_ACTIVE) begin
        if (previous_rdata !== read_expected || previous_rresp !== 2'd0) begin
          fail($sformatf("read of %h returned %h response %0d, expected %h",
                         axi_araddr, previous_rdata, previous_rresp, read_expected));
        end
        read_phase = READ_DONE;
      end
    end

    // Response
    if (axi_bvalid && !previous_bvalid) begin
      if (!response_due) begin
        fail("B without an executed write");
      end
      if (owed) begin
        fail("B before the change was applied");
      end
    end
    response_wait = response_due && !axi_bvalid ? response_wait + 1 : 0;
    if (response_wait == RESPONSE_LIMIT) begin
      fail($sformatf("no B within %0d clk edges of the write", RESPONSE_LIMIT));
    end

    // Request and acknowledge in step. An edge that samples both resets low
    // clears the request one clk edge before the acknowledge, so a change
    // can show as pending for that one cycle.
    if (pending === 1'b1 && !owed && !both_low) begin
      fail("change pending without a write behind it");
    end
    pending_run = pending === 1'b1 ? pending_run + 1 : 0;
    if (pending_run == PENDING_LIMIT) begin
      fail($sformatf("change pending for %0d clk edges", PENDING_LIMIT));
    end

    // Changes met by a core reset are applied by edge t1 + 1.
    if (!owed) begin
      owed_in_core_reset = 1'b0;
    end else if (rst_high_run <= 1) begin
      owed_in_core_reset = 1'b1;
    end
    if (rst_high_run == 2 && owed && owed_in_core_reset) begin
      fail("change met by a core reset not applied by the edge after rst_n rose");
    end

    // AXI copy, applied copy and expected values
    if (!core_reset_active && !axi_low_last && pending === 1'b0) begin
      if (!copies_agree()) begin
        fail({"copies differ with no change pending: ", copies_text()});
      end else if (expected_valid && (axi_map !== expected_map || axi_geom !== expected_geom)) begin
        fail($sformatf("MAP %h GEOM %h, expected %h %h", axi_map, axi_geom, expected_map, expected_geom));
        expected_map  = axi_map;
        expected_geom = axi_geom;
      end
    end

    // Ready rule
    if (pending === 1'b0 && !core_reset_active && drain_hold !== 1'b0) begin
      fail("drain_hold high with no change pending");
    end

    keep_previous();
  endtask

  task automatic keep_previous();
    previous_awready     = axi_awready;
    previous_wready      = axi_wready;
    previous_bvalid      = axi_bvalid;
    previous_bresp       = axi_bresp;
    previous_arready     = axi_arready;
    previous_rvalid      = axi_rvalid;
    previous_rdata       = axi_rdata;
    previous_rresp       = axi_rresp;
    previous_acknowledge = change_acknowledge;
    previous_cmd_ready   = cmd_ready;
    previous_busy        = busy;
    previous_axi_map     = axi_map;
    previous_axi_geom    = axi_geom;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic next_check();
    @(posedge clk);
    #2;
  endtask

  task automatic wait_settled(input int plan_end);
    int start;
    int quiet;
    start = edge_number;
    quiet = 0;
    while (quiet < 4) begin
      next_check();
      if (edge_number >= plan_end && rst_high_run >= 2 && !axi_low_last
          && write_phase != WRITE_WAIT && write_phase != WRITE_ACTIVE
          && (change_request ^ change_acknowledge) === 1'b0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (edge_number - start > SETTLE_LIMIT) begin
        fail("scenario did not settle");
        return;
      end
    end
  endtask

  task automatic read_register(input logic [5:0] address);
    axi_araddr = {address, 2'(draw(0, 3))};
    read_sent  = 1'b0;
    read_phase = READ_ACTIVE;
    for (int edges = 0; read_phase != READ_DONE; edges++) begin
      next_check();
      if (edges > 40) begin
        fail($sformatf("no read response for address %h", axi_araddr));
        read_phase = READ_DONE;
      end
    end
    read_phase = READ_NONE;
  endtask

  task automatic finish_scenario(input int plan_end);
    int observed_class;

    wait_settled(plan_end);

    observed_class = reset_class(seen_core_first, seen_core_last, seen_axi_first, seen_axi_last);
    if (observed_class != planned_class) begin
      fail($sformatf("resets fell in class %s", class_name(observed_class)));
    end
    if (scenario > 0) begin
      class_count[observed_class]++;
    end

    if (!expected_valid) begin
      expected_map   = axi_map;
      expected_geom  = axi_geom;
      expected_valid = 1'b1;
    end else if (axi_map !== expected_map || axi_geom !== expected_geom || !copies_agree()) begin
      fail($sformatf("expected MAP %h GEOM %h: %s", expected_map, expected_geom, copies_text()));
      expected_map  = axi_map;
      expected_geom = axi_geom;
    end

    read_register(ADDRESS_MAP);
    read_register(ADDRESS_GEOM);
  endtask

  task automatic run_scenario(input int class_index);
    int earliest;
    int plan_end;
    int errors_before;

    errors_before = errors;

    seen_core_first  = 0;
    seen_core_last   = 0;
    seen_axi_first   = 0;
    seen_axi_last    = 0;
    both_run_longest = 0;
    case (draw(0, 3))
      0:       traffic_percent = 0;
      1:       traffic_percent = 25;
      2:       traffic_percent = 75;
      default: traffic_percent = 100;
    endcase
    response_percent = draw(0, 2) == 0 ? 30 : 80;

    plan_write();
    earliest = write_start + (draw(0, 3) == 0 ? draw(-16, 40) : draw(0, 24));
    if (earliest < edge_number + 4) begin
      earliest = edge_number + 4;
    end
    plan_resets(class_index, earliest);
    plan_end = core_low_end > axi_low_end ? core_low_end : axi_low_end;

    finish_scenario(plan_end);
    if (errors != errors_before) begin
      failed_count[class_index]++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scenarios=%d", scenarios)) scenarios = 3000;
    errors          = 0;
    checking        = 1'b0;
    rst_high_run    = 0;
    write_phase     = WRITE_NONE;
    read_phase      = READ_NONE;
    traffic_percent = 0;
    response_percent = 100;
    planned_class   = CLASS_OVERLAP + 5;

    // Power-up: both resets low at the first 6 axi_clk edges
    core_low_first = 1;
    core_low_end   = 12;
    axi_low_first  = 1;
    axi_low_end    = 12;
    while (edge_number < 16) begin
      next_check();
    end
    checking = 1'b1;
    keep_previous();
    owed     = 1'b0;
    scenario = 0;
    finish_scenario(16);

    for (scenario = 1; scenario <= scenarios; scenario++) begin
      run_scenario(draw(0, CLASS_AXI_ALONE));
    end
    report();
  end

  function automatic int class_total(input bit failed, input int class_index);
    return failed ? failed_count[class_index] : class_count[class_index];
  endfunction

  function automatic string overlap_summary(input bit failed);
    int apart;
    string text;

    apart = 0;
    for (int c = 0; c < CLASS_OVERLAP; c++) begin
      apart += class_total(failed, c);
    end
    text = $sformatf("overlap 0:%0d", apart);
    for (int c = CLASS_OVERLAP; c < CLASS_CORE_ALONE - 1; c++) begin
      text = {text, $sformatf(" %0d:%0d", c - CLASS_OVERLAP + 1, class_total(failed, c))};
    end
    return {text, $sformatf(" 6+:%0d alone core:%0d axi:%0d", class_total(failed, CLASS_CORE_ALONE - 1),
                            class_total(failed, CLASS_CORE_ALONE), class_total(failed, CLASS_AXI_ALONE))};
  endfunction

  function automatic string spacing_summary(input bit failed);
    string text;

    text = "spacing core_first";
    for (int c = 0; c < CLASS_OVERLAP; c++) begin
      if (c == CLASS_AXI_FIRST) begin
        text = {text, " axi_first"};
      end
      text = {text, $sformatf(" %0d", class_total(failed, c))};
    end
    return text;
  endfunction

  task automatic report();
    int holes;
    int core_cycles;
    int axi_cycles;

    holes = 0;
    for (int c = 0; c <= CLASS_AXI_ALONE; c++) begin
      holes += class_count[c] == 0;
    end

    // An AXI reset sampled at the write's first edge keeps the write from
    // starting, so its count starts at the next axi_clk edge.
    core_cycles = 0;
    axi_cycles  = 0;
    for (int cycle = 0; cycle < CHANGE_CYCLES; cycle++) begin
      core_cycles += core_change_cycle[cycle] != 0;
    end
    for (int cycle = 1; cycle < CHANGE_CYCLES / 2; cycle++) begin
      axi_cycles += axi_change_cycle[cycle] != 0;
    end
    holes += CHANGE_CYCLES - core_cycles + CHANGE_CYCLES / 2 - 1 - axi_cycles;

    $display("SCENARIOS %s", overlap_summary(1'b0));
    $display("SCENARIOS %s", spacing_summary(1'b0));
    $display("FAILED %s", overlap_summary(1'b1));
    $display("FAILED %s", spacing_summary(1'b1));
    $display("CHANGE_CYCLES core %0d/%0d axi %0d/%0d", core_cycles, CHANGE_CYCLES, axi_cycles, CHANGE_CYCLES / 2 - 1);
    $display("CONFIG_RESET scenarios %0d edges %0d holes %0d errors %0d", scenarios, edge_number, holes, errors);
    if (errors != 0 || holes != 0) begin
      $fatal(1, "config_reset: %0d errors, %0d coverage holes", errors, holes);
    end
    $finish;
  endtask

endmodule
