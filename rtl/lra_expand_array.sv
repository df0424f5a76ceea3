// Expand array: L lanes chained over the ranks of one pass
//
// An element enters lane 0 through the input registers and passes the lanes in order,
// four cycles in each. Every lane takes its own B field, delayed to meet the element, and
// loads its rank operand from its read port just before the first element of the pass
// reaches it, four cycles later than the lane before.
module lra_expand_array #(
  parameter int L = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [31:0]        in_sum,
  input  logic [63:0]        in_b_word,
  input  logic [1:0]         in_field_base,
  input  logic [L-1:0][31:0] op_value,
  output logic               out_valid,
  output logic [31:0]        out_sum
);

  localparam int DEPTH = 4;

  // Input registers
  logic        entry_valid;
  logic [31:0] entry_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_sum <= in_sum;
  end

  // Operand loads, lane l in the cycle before element 0 reaches it
  logic [L-1:0] op_load;

  logic [DEPTH*(L-1):1] first_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_line <= '0;
    end else begin
      first_line <= {first_line[DEPTH*(L-1)-1:1], in_valid & in_first};
    end
  end

  assign op_load[0] = in_valid & in_first;

  for (genvar l = 1; l < L; l++) begin : g_load
    assign op_load[l] = first_line[DEPTH*l];
  end

  // B fields, each delayed to its lane
  logic [L-1:0][15:0] lane_b;

  for (genvar l = 0; l < L; l++) begin : g_field
    logic [1:0]  index;
    // Packed, so that each flop has the same name in the RTL and in the netlist.
    logic [DEPTH*l:0][15:0] b_line;

    // At L = 4 every pass starts at field 0, so the B word goes to the lanes without a
    // select behind the bank select.
    if (L == 4) begin : g_fixed
      assign index = 2'(l);
    end else begin : g_rotated
      assign index = in_field_base + 2'(l);
    end

    always_ff @(posedge clk) begin
      b_line[0] <= in_b_word[16*index +: 16];
      for (int i = 1; i <= DEPTH * l; i++) begin
        b_line[i] <= b_line[i-1];
      end
    end

    assign lane_b[l] = b_line[DEPTH*l];
  end

  // Lane chain
  logic        chain_valid [L+1];
  logic [31:0] chain_sum   [L+1];

  assign chain_valid[0] = entry_valid;
  assign chain_sum[0] = entry_sum;

  for (genvar l = 0; l < L; l++) begin : g_lane
    lra_expand_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .op_load   (op_load[l]),
      .op_value  (op_value[l][31:16]),
      .in_valid  (chain_valid[l]),
      .in_sum    (chain_sum[l]),
      .in_b      (lane_b[l]),
      .out_valid (chain_valid[l+1]),
      .out_sum   (chain_sum[l+1])
    );
  end

  assign out_valid = chain_valid[L];
  assign out_sum = chain_sum[L];

endmodule
