// ============================================================================
// bankrow_bank.sv: one bank, two macro copies with write bypass
// ============================================================================

module bankrow_bank #(
  parameter logic [1:0] COLUMN = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       bank_row,
  input  logic [1:0]       key_row,
  input  logic [1:0]       key_col,

  input  logic [1:0]       read_fetch_s2,
  input  logic [1:0][2:0]  read_kind_s2,
  input  logic [1:0][2:0]  read_reg_s2,
  input  logic [1:0][3:0]  read_index_s2,
  output logic [1:0][63:0] read_data_s5,

  input  logic             write_valid_s5,
  input  logic [2:0]       write_kind_s5,
  input  logic [2:0]       write_reg_s5,
  input  logic [3:0]       write_index_s5,
  input  logic [63:0]      write_data_s5,
  input  logic [7:0]       write_strobe_s5
);

  logic [1:0][6:0]  read_address;
  logic [1:0]       read_enable_s3;
  logic [1:0]       read_sampled_s4;
  logic [1:0]       bypass_hit_s4;

  logic [6:0]       write_address;
  logic             write_enable_s6;
  logic [6:0]       write_address_s6;
  logic [63:0]      write_data_s6;
  logic [7:0]       write_strobe_s6;
  logic             write_active;
  logic [63:0]      written_data_s7;

  // ==========================================================================
  // Address generation
  // ==========================================================================

  bankrow_addr_gen #(
    .COLUMN (COLUMN)
  ) u_addr_gen (
    .bank_row    (bank_row),
    .key_row     (key_row),
    .key_col     (key_col),
    .rd0_kind    (read_kind_s2[0]),
    .rd0_reg     (read_reg_s2[0]),
    .rd0_index   (read_index_s2[0]),
    .rd1_kind    (read_kind_s2[1]),
    .rd1_reg     (read_reg_s2[1]),
    .rd1_index   (read_index_s2[1]),
    .wr_kind     (write_kind_s5),
    .wr_reg      (write_reg_s5),
    .wr_index    (write_index_s5),
    .rd0_address (read_address[0]),
    .rd1_address (read_address[1]),
    .wr_address  (write_address)
  );

  // ==========================================================================
  // Read and write valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_s3  <= '0;
      read_sampled_s4 <= '0;
      write_enable_s6 <= 1'b0;
    end else begin
      read_enable_s3  <= read_fetch_s2;
      read_sampled_s4 <= read_enable_s3;
      write_enable_s6 <= write_valid_s5;
    end
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  bankrow_stage #(
    .WIDTH (79)
  ) u_write_s6 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_valid_s5),
    .data_in  ({write_address, write_strobe_s5, write_data_s5}),
    .data_out ({write_address_s6, write_strobe_s6, write_data_s6})
  );

  assign write_active = write_enable_s6 & (|write_strobe_s6);

  // ==========================================================================
  // Bypass word
  // ==========================================================================

  // A read that reaches the macro at the edge of a write to its address gets
  // the old word (read-first), so the written word is held one more cycle and
  // replaces the macro output. A partial strobe still forwards the whole word.
  bankrow_stage #(
    .WIDTH (64)
  ) u_written_s7 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_active),
    .data_in  (write_data_s6),
    .data_out (written_data_s7)
  );

  // ==========================================================================
  // Read ports: copy A serves rd0, copy B serves rd1
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [6:0]  address_s3;
    logic [63:0] macro_data;

    // Read address register
    bankrow_stage #(
      .WIDTH (7)
    ) u_address_s3 (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (read_fetch_s2[p]),
      .data_in  (read_address[p]),
      .data_out (address_s3)
    );

    // Macro copy
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_valid    (read_enable_s3[p]),
      .read_address  (address_s3),
      .read_data     (macro_data),
      .write_valid   (write_enable_s6),
      .write_address (write_address_s6),
      .write_data    (write_data_s6),
      .write_strobe  (write_strobe_s6)
    );

    // Bypass hit, sampled with the macro
    always_ff @(posedge clk) begin
      bypass_hit_s4[p] <= write_active & (address_s3 == write_address_s6);
    end

    // Read data register
    bankrow_stage #(
      .WIDTH (64)
    ) u_data_s5 (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (read_sampled_s4[p]),
      .data_in  (bypass_hit_s4[p] ? written_data_s7 : macro_data),
      .data_out (read_data_s5[p])
    );
  end

endmodule
