// Rank-vector file: 48 x 32 flops, two write ports and L + 1 read ports
//
// Each read port keeps its address as a one-hot register, so the 48-to-1 select is an
// AND-OR tree whose select lines come straight from flops. The reader registers the
// selected word in the cycle after the load, which makes the read one cycle from the
// address register to its operand register.
module lra_rv_file #(
  parameter int L = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                wr1_en,
  input  logic [5:0]          wr1_addr,
  input  logic [31:0]         wr1_data,
  input  logic                wr2_en,
  input  logic [5:0]          wr2_addr,
  input  logic [31:0]         wr2_data,
  input  logic [L:0]          rd_load,
  input  logic [L:0][5:0]     rd_addr,
  output logic [L:0][31:0]    rd_data
);

  localparam int ENTRIES = 48;

  // Entries, port 2 wins a write to the same entry
  // Packed, so that each flop has the same name in the RTL and in the netlist.
  logic [ENTRIES-1:0][31:0] entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (wr2_en && (wr2_addr == 6'(e))) begin
        entry[e] <= wr2_data;
      end else if (wr1_en && (wr1_addr == 6'(e))) begin
        entry[e] <= wr1_data;
      end
    end
  end

  // Read ports
  for (genvar p = 0; p <= L; p++) begin : g_port
    logic [ENTRIES-1:0] select;

    always_ff @(posedge clk) begin
      if (rst) begin
        select <= ENTRIES'(1);
      end else if (rd_load[p]) begin
        for (int e = 0; e < ENTRIES; e++) begin
          select[e] <= rd_addr[p] == 6'(e);
        end
      end
    end

    always_comb begin
      rd_data[p] = 32'h00000000;
      for (int e = 0; e < ENTRIES; e++) begin
        rd_data[p] = rd_data[p] | ({32{select[e]}} & entry[e]);
      end
    end
  end

endmodule
