// Two-entry register slice with registered valid and ready
//
// With GATED set, the two data registers sit behind clock gates. out_ready then reaches
// only the gate enables and a few control flops, not every data flop: an output port whose
// ready arrives late in the cycle meets timing without a wide buffer tree behind it.
module lra_port_slice #(
  parameter int W = 8,
  parameter bit GATED = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en = 1'b0,
  input  logic         enable = 1'b1,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         room;
  logic         room_next;
  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic         accept;
  logic         advance;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // Output and skid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  if (GATED) begin : g_gated
    // The skid register takes every accepted word: it is read only while skid_valid is
    // set, and no word is accepted then, since in_ready is low. The enables include
    // reset so that every data flop clears.
    logic out_load;
    logic out_gclk;
    logic skid_gclk;

    assign out_load = (advance & (skid_valid | accept)) | rst;

    lra_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_gclk)
    );

    lra_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (accept | rst),
      .scan_en (scan_en),
      .gclk    (skid_gclk)
    );

    always_ff @(posedge out_gclk) begin
      if (rst) begin
        out_data <= '0;
      end else begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge skid_gclk) begin
      if (rst) begin
        skid_data <= '0;
      end else begin
        skid_data <= in_data;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (rst) begin
        out_data <= '0;
      end else if (advance) begin
        if (skid_valid) begin
          out_data <= skid_data;
        end else if (accept) begin
          out_data <= in_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_data <= '0;
      end else if (~advance & accept) begin
        skid_data <= in_data;
      end
    end
  end

  // Ready
  // It stays low through reset and while the skid entry is taken. The enable is the
  // allowance for the next cycle, so a ready that it holds low never takes a beat.
  always_comb begin
    room_next = room;
    if (advance) begin
      room_next = 1'b1;
    end else if (accept) begin
      room_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      room <= room_next;
      in_ready <= room_next & enable;
    end
  end

endmodule
