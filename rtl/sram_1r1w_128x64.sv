// ============================================================================
// sram_1r1w_128x64.sv: 1R1W 128x64 macro with byte strobes
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_strobe
);

  logic        write_enable;
  logic [63:0] write_mask;

  // Strobe to bit mask
  assign write_enable = write_valid & (|write_strobe);

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  // Port clocks
  // The macro takes the same energy on every edge of either clock pin,
  // enabled or not, so each pin is clocked only when its port is enabled.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_valid),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
