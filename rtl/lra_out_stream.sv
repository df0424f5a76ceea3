// Output streamer: corrected words of finished tokens to corr_out, then the slot is freed
module lra_out_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [3:0]   cmd_slot,
  input  logic [7:0]   cmd_tag,
  output logic         cmd_ready,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic [127:0] rd_data,

  output logic         corr_out_valid,
  input  logic         corr_out_ready,
  output logic [127:0] corr_out_data,
  output logic         corr_out_last,
  output logic [7:0]   corr_out_tag,

  output logic         done_valid,
  output logic [3:0]   done_slot
);

  // Finished tokens in the order their expand ended
  logic [15:0][11:0] queue_entry;
  logic [3:0]        queue_write;
  logic [3:0]        queue_read;
  logic [4:0]        queue_count;
  logic [4:0]        queue_count_next;
  logic              queue_push;
  logic              queue_pop;

  assign queue_push = cmd_valid & cmd_ready;
  assign queue_count_next = queue_count + 5'(queue_push) - 5'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count_next;
      cmd_ready <= queue_count_next != 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {cmd_slot, cmd_tag};
    end
  end

  // Token being sent
  logic       active;
  logic [3:0] slot;
  logic [7:0] tag;
  logic [4:0] words_asked;
  logic       in_flight;
  logic       flight_last;

  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         slice_ready;
  logic         push;

  assign queue_pop = ~active & (queue_count != 5'd0);
  assign push = hold_valid & slice_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= '0;
      tag <= '0;
    end else if (queue_pop) begin
      active <= 1'b1;
      {slot, tag} <= queue_entry[queue_read];
    end else if (push && hold_last) begin
      active <= 1'b0;
    end
  end

  // One read at a time, asked only when its word has a place to land
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
      words_asked <= '0;
      in_flight <= 1'b0;
      flight_last <= 1'b0;
    end else begin
      in_flight <= rd_req & rd_grant;
      if (queue_pop) begin
        words_asked <= '0;
      end else if (rd_req && rd_grant) begin
        rd_req <= 1'b0;
        flight_last <= words_asked == 5'd15;
        words_asked <= words_asked + 5'd1;
      end else if (active && !rd_req && !in_flight && (!hold_valid || push) && (words_asked != 5'd16)) begin
        rd_req <= 1'b1;
        rd_addr <= {slot, words_asked[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else if (in_flight) begin
      hold_valid <= 1'b1;
      hold_last <= flight_last;
    end else if (push) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      hold_data <= rd_data;
    end
  end

  // Output register slice
  logic [3:0] out_slot;

  lra_port_slice #(.W(141), .GATED(1'b1)) u_out_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (hold_valid),
    .in_ready  (slice_ready),
    .in_data   ({slot, hold_last, tag, hold_data}),
    .out_valid (corr_out_valid),
    .out_ready (corr_out_ready),
    .out_data  ({out_slot, corr_out_last, corr_out_tag, corr_out_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      done_valid <= corr_out_valid & corr_out_ready & corr_out_last;
      done_slot <= out_slot;
    end
  end

endmodule
