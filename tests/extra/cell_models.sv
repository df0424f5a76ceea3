// Behavioural model of the kit's integrated clock gate for Verilator, for the runs of
// tests/extra/run.sh: the enable (or the scan enable) is latched while the clock is low.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_low;

  always_latch begin
    if (!CLK) enable_low = ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
