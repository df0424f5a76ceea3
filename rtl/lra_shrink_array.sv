// Shrink array: L lanes over the ranks of a token, and the result stage for its finals
//
// The inputs are registered straight behind the bank select. Lane l owns ranks
// L*a + l, and in sub-cycle h it takes field L*h + l of the A word. The finals of all
// lanes land in a 16-entry result stage, which the controller drains and releases.
module lra_shrink_array #(
  parameter int L = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_a_word,
  input  logic [15:0] in_x,
  input  logic        in_sub,
  input  logic [2:0]  in_acc,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_rank16,
  output logic        res_full,
  output logic        res_rank16,
  input  logic [3:0]  res_rd_index,
  output logic [31:0] res_rd_data,
  input  logic        res_release
);

  // Input registers
  logic        op_valid;
  logic [63:0] op_a_word;
  logic [15:0] op_x;
  logic [2:0]  op_acc;
  logic        op_first;
  logic        op_last;
  logic        op_rank16;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_a_word <= in_a_word;
    op_x <= in_x;
    op_acc <= in_acc;
    op_first <= in_first;
    op_last <= in_last;
    op_rank16 <= in_rank16;
  end

  // Lanes
  logic        lane_final  [L];
  logic [2:0]  lane_acc    [L];
  logic        lane_rank16 [L];
  logic [31:0] lane_value  [L];

  // Lane l takes field L*h + l, so at L = 4 the sub-cycle is always 0
  logic op_sub;

  if (L == 2) begin : g_sub
    always_ff @(posedge clk) begin
      op_sub <= in_sub;
    end
  end else begin : g_whole
    assign op_sub = 1'b0;
  end

  for (genvar l = 0; l < L; l++) begin : g_lane
    logic [15:0] field;

    assign field = op_a_word[16*(L*op_sub+l) +: 16];

    lra_shrink_lane #(
      .L (L)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (op_valid),
      .in_a       (field),
      .in_x       (op_x),
      .in_first   (op_first),
      .in_last    (op_last),
      .in_acc     (op_acc),
      .in_rank16  (op_rank16),
      .out_final  (lane_final[l]),
      .out_acc    (lane_acc[l]),
      .out_rank16 (lane_rank16[l]),
      .out_value  (lane_value[l])
    );
  end

  // Result stage, rank j = L*a + l
  // Packed, so that each flop has the same name in the RTL and in the netlist.
  logic [15:0][31:0] result;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (lane_final[j % L] && (lane_acc[j % L] == 3'(j / L))) begin
        result[j] <= lane_value[j % L];
      end
    end
  end

  assign res_rd_data = result[res_rd_index];

  // The stage is full once the last accumulator of the token has landed
  logic [2:0] last_acc;

  assign last_acc = lane_rank16[0] ? 3'(16 / L - 1) : 3'(8 / L - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_full <= 1'b0;
    end else if (lane_final[0] && (lane_acc[0] == last_acc)) begin
      res_full <= 1'b1;
    end else if (res_release) begin
      res_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_rank16 <= 1'b0;
    end else if (lane_final[0] && (lane_acc[0] == last_acc)) begin
      res_rank16 <= lane_rank16[0];
    end
  end

endmodule
