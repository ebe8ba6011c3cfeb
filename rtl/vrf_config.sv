// ============================================================================
// vrf_config.sv: AXI4-Lite configuration registers
// ============================================================================

module vrf_config (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Only the register fields are used: address bits 7..2, data 3..0, strobe 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        rst_n,
  input  logic [1:0]  key_row,
  input  logic [1:0]  key_col,
  input  logic [3:0]  geom,
  input  logic [2:0]  status,
  input  logic        change_acknowledge,

  output logic        both_reset,
  output logic        change_request,
  output logic [3:0]  axi_map,
  output logic [3:0]  axi_geom,
  output logic [2:0]  axi_status_clear
);

  localparam logic [5:0]  ADDRESS_ID     = 6'h00;
  localparam logic [5:0]  ADDRESS_MAP    = 6'h01;
  localparam logic [5:0]  ADDRESS_GEOM   = 6'h02;
  localparam logic [5:0]  ADDRESS_STATUS = 6'h03;

  localparam logic [31:0] ID_VALUE       = 32'h5652_4601;
  localparam logic [3:0]  MAP_RESET      = 4'd0;
  localparam logic [3:0]  GEOM_RESET     = 4'd8;

  logic        address_held;
  logic        data_held;
  logic [5:0]  held_address;
  logic [3:0]  held_data;
  logic        held_strobe;
  logic        waiting;
  logic        write_slverr;

  logic        address_accept;
  logic        data_accept;
  logic        execute;
  logic [5:0]  write_address;
  logic [3:0]  write_data;
  logic        write_strobe;
  logic        write_known;
  logic        write_change;
  logic        change_open;
  logic        both_low;

  logic        next_address_held;
  logic        next_data_held;
  logic        next_waiting;
  logic        next_bvalid;
  logic        next_rvalid;

  logic        read_accept;
  logic [5:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;
  logic        read_slverr;

  // ==========================================================================
  // Write address and data
  // ==========================================================================

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept    = axi_wvalid & axi_wready;

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      held_address <= axi_awaddr[7:2];
    end
    if (data_accept) begin
      held_data   <= axi_wdata[3:0];
      held_strobe <= axi_wstrb[0];
    end
  end

  assign write_address = address_held ? held_address : axi_awaddr[7:2];
  assign write_data    = data_held ? held_data : axi_wdata[3:0];
  assign write_strobe  = data_held ? held_strobe : axi_wstrb[0];

  // The write takes effect at the edge that completes its second half.
  assign execute      = (address_held | address_accept) & (data_held | data_accept);
  assign write_known  = write_address <= ADDRESS_STATUS;
  assign write_change = write_strobe & write_known & (write_address != ADDRESS_ID);

  // ==========================================================================
  // Write channel state
  // ==========================================================================

  // A request still open after an AXI reset blocks new writes until the
  // core side has acknowledged it.
  assign change_open = change_request ^ change_acknowledge;

  always_comb begin
    next_address_held = (address_held | address_accept) & ~execute;
    next_data_held    = (data_held | data_accept) & ~execute;
    next_waiting      = execute ? write_change : waiting & change_open;
    next_bvalid       = (execute & ~write_change) | (waiting & ~change_open) | (axi_bvalid & ~axi_bready);
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      waiting      <= 1'b0;
      axi_bvalid   <= 1'b0;
      write_slverr <= 1'b0;
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
    end else begin
      address_held <= next_address_held;
      data_held    <= next_data_held;
      waiting      <= next_waiting;
      axi_bvalid   <= next_bvalid;
      if (execute) begin
        write_slverr <= ~write_known;
      end
      axi_awready  <= ~next_address_held & ~next_waiting & ~next_bvalid & ~change_open;
      axi_wready   <= ~next_data_held & ~next_waiting & ~next_bvalid & ~change_open;
    end
  end

  assign axi_bresp = {write_slverr, 1'b0};

  // ==========================================================================
  // AXI copy and change request
  // ==========================================================================

  // An AXI reset alone reloads the AXI copy from the applied copy and keeps
  // the request toggle, so an open change is finished by the core side with
  // the reloaded values. Both resets are taken together only where this edge
  // samples both ports low. The core side then follows one edge later from
  // both_reset, so the two copies and the two toggles take their reset
  // values from one decision.
  assign both_low = ~axi_rst_n & ~rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_status_clear <= 3'd0;
      if (both_low) begin
        axi_map        <= MAP_RESET;
        axi_geom       <= GEOM_RESET;
        change_request <= 1'b0;
      end else begin
        axi_map        <= {key_col, key_row};
        axi_geom       <= geom;
      end
    end else if (execute && write_change) begin
      if (write_address == ADDRESS_MAP) begin
        axi_map <= write_data;
      end
      if (write_address == ADDRESS_GEOM) begin
        axi_geom <= write_data;
      end
      axi_status_clear <= write_address == ADDRESS_STATUS ? write_data[2:0] : 3'd0;
      change_request   <= ~change_request;
    end
  end

  always_ff @(posedge axi_clk) begin
    both_reset <= both_low;
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign read_accept  = axi_arvalid & axi_arready;
  assign read_address = axi_araddr[7:2];
  assign next_rvalid  = read_accept | (axi_rvalid & ~axi_rready);

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID:     read_data = ID_VALUE;
      ADDRESS_MAP:    read_data = {28'd0, axi_map};
      ADDRESS_GEOM:   read_data = {28'd0, axi_geom};
      ADDRESS_STATUS: read_data = {29'd0, status};
      default:        read_error = 1'b1;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
      read_slverr <= 1'b0;
    end else begin
      axi_rvalid  <= next_rvalid;
      axi_arready <= ~next_rvalid;
      if (read_accept) begin
        read_slverr <= read_error;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      axi_rdata <= read_data;
    end
  end

  assign axi_rresp = {read_slverr, 1'b0};

endmodule
