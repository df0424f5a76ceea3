// Weight-bus register stage with two alternating word registers.
// A word is written into the register that the write side points at and leaves from
// it, so it passes exactly one flop. The second register takes the word that arrives
// while the east side holds back, which lets the ready towards the west come from a
// flop. Each register is split into quarters behind their own clock gates. The read
// pointer is kept in one copy for each 32 output bits, so that no flop drives all 512
// output multiplexers across the east edge.
module lra_wbus_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wbus_in_valid,
  output logic         wbus_in_ready,
  input  logic [511:0] wbus_in_data,
  output logic         wbus_out_valid,
  input  logic         wbus_out_ready,
  output logic [511:0] wbus_out_data
);

  localparam int GATE_BITS = 128;
  localparam int GATES = 512 / GATE_BITS;
  localparam int SEL_BITS = 32;
  localparam int SELS = 512 / SEL_BITS;

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_sel;
  logic [SELS-1:0] read_sel;
  logic         push;
  logic         pop;
  logic [1:0]   load;
  logic [1:0][GATES-1:0][GATE_BITS-1:0] word;

  assign push = wbus_in_valid & wbus_in_ready;
  assign pop = wbus_out_valid & wbus_out_ready;

  // Occupancy and pointers
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_sel <= 1'b0;
      read_sel <= '0;
      wbus_in_ready <= 1'b0;
      wbus_out_valid <= 1'b0;
    end else begin
      count <= count_next;
      write_sel <= write_sel ^ push;
      read_sel <= read_sel ^ {SELS{pop}};
      wbus_in_ready <= count_next != 2'd2;
      wbus_out_valid <= count_next != 2'd0;
    end
  end

  // Word registers
  // The gate enables see only the west valid and flops, so wbus_out_ready stays on
  // the pointer flops. The enables include reset so that every word flop clears.
  assign load[0] = (push & ~write_sel) | rst;
  assign load[1] = (push & write_sel) | rst;

  for (genvar b = 0; b < 2; b++) begin : g_word
    for (genvar q = 0; q < GATES; q++) begin : g_quarter
      logic                 gclk;
      logic [GATE_BITS-1:0] stored;

      lra_clock_gate u_gate (
        .clk     (clk),
        .enable  (load[b]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= wbus_in_data[q*GATE_BITS +: GATE_BITS];
        end
      end

      assign word[b][q] = stored;
    end
  end

  // Output select
  logic [1:0][511:0] word_flat;

  assign word_flat[0] = word[0];
  assign word_flat[1] = word[1];

  for (genvar s = 0; s < SELS; s++) begin : g_out
    assign wbus_out_data[s*SEL_BITS +: SEL_BITS] =
      read_sel[s] ? word_flat[1][s*SEL_BITS +: SEL_BITS] : word_flat[0][s*SEL_BITS +: SEL_BITS];
  end

endmodule
