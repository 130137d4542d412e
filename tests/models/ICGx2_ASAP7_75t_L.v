// ============================================================================
// ICGx2_ASAP7_75t_L.v   Test model of the ASAP7 clock gate cell
// ============================================================================

// The kit ships no model of the low-threshold flavour, so this one stands in
// for simulation only. The latch is open while CLK is low.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
