// ============================================================================
// icg_cell.sv: ICGx1 and ICGx5 simulation models
// ============================================================================

// The Liberty-generated cell models leave the clock gate out, since its
// latch is a statetable. This is the cell's function: a latch transparent
// while CLK is low holds ENA or SE, and GCLK is CLK and the latched enable.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The macro clock gates are sized up to ICGx5 in the flow, with the same
// function.
module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
