// Multi-adapter low-rank decode tile
module lra_tile #(
  parameter int L = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         wbus_in_valid,
  output logic         wbus_in_ready,
  input  logic [511:0] wbus_in_data,

  input  logic         act_in_valid,
  output logic         act_in_ready,
  input  logic [63:0]  act_in_data,
  input  logic         act_in_last,
  input  logic [15:0]  act_in_adapter,
  input  logic [7:0]   act_in_tag,

  input  logic         base_in_valid,
  output logic         base_in_ready,
  input  logic [127:0] base_in_data,
  input  logic         base_in_last,

  output logic         wbus_out_valid,
  input  logic         wbus_out_ready,
  output logic [511:0] wbus_out_data,

  output logic         corr_out_valid,
  input  logic         corr_out_ready,
  output logic [127:0] corr_out_data,
  output logic         corr_out_last,
  output logic [7:0]   corr_out_tag,

  output logic         ring_tx_valid,
  output logic [127:0] ring_tx_data,
  input  logic         ring_tx_credit,
  input  logic         ring_rx_valid,
  input  logic [127:0] ring_rx_data,
  output logic         ring_rx_credit,

  input  logic         fill_in_valid,
  output logic         fill_in_ready,
  input  logic [63:0]  fill_in_data,
  input  logic         fill_in_last,

  output logic         miss_out_valid,
  input  logic         miss_out_ready,
  output logic [31:0]  miss_out_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int SIDE_W = 12;

  logic core_rst;
  logic cfg_rst;

  // Scan chains are stitched after placement
  assign scan_out = 12'h000;

  // Reset synchronizers
  lra_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  lra_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // Weight broadcast bus
  lra_wbus_slice u_wbus_slice (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .wbus_in_valid  (wbus_in_valid),
    .wbus_in_ready  (wbus_in_ready),
    .wbus_in_data   (wbus_in_data),
    .wbus_out_valid (wbus_out_valid),
    .wbus_out_ready (wbus_out_ready),
    .wbus_out_data  (wbus_out_data)
  );

  // Token gates at the pins
  // The handshakes at the pins decide when a token has begun or left, so the activation and
  // base slices are enabled from counts kept here. A first activation beat is taken only with
  // ACCEPT set and fewer than 16 tokens between the pins, and a base beat only for a token whose
  // first activation beat the pin has taken. The east edge is far from the west pins, so the
  // end of an output token is registered there before it counts, which only delays the count.
  logic       accept;
  logic       act_pin_take;
  logic       act_pin_first;
  logic       act_pin_busy;
  logic       base_pin_done;
  logic       corr_pin_done;
  logic       corr_pin_done_q;
  logic [3:0] act_pin_beat;
  logic [3:0] base_pin_beat;
  logic [4:0] tokens_inside;
  logic [4:0] tokens_inside_next;
  logic       tokens_full;
  logic [4:0] base_pending;
  logic [4:0] base_pending_next;
  logic       act_enable;
  logic       base_enable;

  assign act_pin_take = act_in_valid & act_in_ready;
  assign act_pin_first = act_pin_take & (act_pin_beat == 4'd0);
  assign base_pin_done = base_in_valid & base_in_ready & (base_pin_beat == 4'd15);
  assign corr_pin_done = corr_out_valid & corr_out_ready & corr_out_last;

  // The counts step by one, so both neighbours come from the flops and the pin handshakes
  // only select among them.
  always_comb begin
    tokens_inside_next = tokens_inside;
    if (act_pin_first & ~corr_pin_done_q) begin
      tokens_inside_next = tokens_inside + 5'd1;
    end else if (corr_pin_done_q & ~act_pin_first) begin
      tokens_inside_next = tokens_inside - 5'd1;
    end
    base_pending_next = base_pending;
    if (act_pin_first & ~base_pin_done) begin
      base_pending_next = base_pending + 5'd1;
    end else if (base_pin_done & ~act_pin_first) begin
      base_pending_next = base_pending - 5'd1;
    end
  end

  // The enables are written out from flop decodes, so the input valids come in last.
  assign act_pin_busy = (act_pin_beat == 4'd0) ? act_pin_take : ~(act_pin_take & (act_pin_beat == 4'd15));
  assign tokens_full = ((tokens_inside == 5'd16) & ~(corr_pin_done_q & ~act_pin_first)) |
                       ((tokens_inside == 5'd15) & act_pin_first & ~corr_pin_done_q);
  assign act_enable = act_pin_busy | (accept & ~tokens_full);
  assign base_enable = (base_pending > 5'd1) | ((base_pending == 5'd1) & ~(base_pin_done & ~act_pin_first)) |
                       act_pin_first;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      act_pin_beat <= 4'd0;
      base_pin_beat <= 4'd0;
      tokens_inside <= '0;
      base_pending <= '0;
      corr_pin_done_q <= 1'b0;
    end else begin
      corr_pin_done_q <= corr_pin_done;
      if (act_pin_take) begin
        act_pin_beat <= act_pin_beat + 4'd1;
      end
      if (base_in_valid & base_in_ready) begin
        base_pin_beat <= base_pin_beat + 4'd1;
      end
      tokens_inside <= tokens_inside_next;
      base_pending <= base_pending_next;
    end
  end

  // Input port slices
  logic        act_valid;
  logic        act_ready;
  logic [63:0] act_data;
  logic        act_last;
  logic [15:0] act_adapter;
  logic [7:0]  act_tag;

  lra_port_slice #(.W(89)) u_act_slice (
    .clk       (core_clk),
    .rst       (core_rst),
    .enable    (act_enable),
    .in_valid  (act_in_valid),
    .in_ready  (act_in_ready),
    .in_data   ({act_in_tag, act_in_adapter, act_in_last, act_in_data}),
    .out_valid (act_valid),
    .out_ready (act_ready),
    .out_data  ({act_tag, act_adapter, act_last, act_data})
  );

  logic         base_valid;
  logic         base_ready;
  logic [127:0] base_data;
  logic         base_last;

  lra_port_slice #(.W(129)) u_base_slice (
    .clk       (core_clk),
    .rst       (core_rst),
    .enable    (base_enable),
    .in_valid  (base_in_valid),
    .in_ready  (base_in_ready),
    .in_data   ({base_in_last, base_in_data}),
    .out_valid (base_valid),
    .out_ready (base_ready),
    .out_data  ({base_last, base_data})
  );

  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic        fill_last;

  lra_port_slice #(.W(65)) u_fill_slice (
    .clk       (core_clk),
    .rst       (core_rst),
    .enable    (1'b1),
    .in_valid  (fill_in_valid),
    .in_ready  (fill_in_ready),
    .in_data   ({fill_in_last, fill_in_data}),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  ({fill_last, fill_data})
  );

  logic        miss_valid;
  logic        miss_ready;
  logic [31:0] miss_data;

  lra_port_slice #(.W(32)) u_miss_slice (
    .clk       (core_clk),
    .rst       (core_rst),
    .enable    (1'b1),
    .in_valid  (miss_valid),
    .in_ready  (miss_ready),
    .in_data   (miss_data),
    .out_valid (miss_out_valid),
    .out_ready (miss_out_ready),
    .out_data  (miss_out_data)
  );

  // Configuration
  logic        cfg_req;
  logic        cfg_req_we;
  logic [11:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic [3:0]  cfg_req_wstrb;
  logic        cfg_ack;
  logic [31:0] cfg_ack_rdata;
  logic        cfg_ack_err;

  lra_axi_slave u_axi_slave (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req         (cfg_req),
    .req_we      (cfg_req_we),
    .req_addr    (cfg_req_addr),
    .req_wdata   (cfg_req_wdata),
    .req_wstrb   (cfg_req_wstrb),
    .ack         (cfg_ack),
    .ack_rdata   (cfg_ack_rdata),
    .ack_err     (cfg_ack_err)
  );

  logic [4:0]       tx_credits;
  logic [2:0]       rx_count;
  logic [5:0]       free_groups;
  logic [7:0][19:0] tag_status;
  logic [4:0]       err_set;
  logic             miss_sent;

  lra_cfg_regs #(.L(L)) u_cfg_regs (
    .clk         (core_clk),
    .rst         (core_rst),
    .req         (cfg_req),
    .req_we      (cfg_req_we),
    .req_addr    (cfg_req_addr),
    .req_wdata   (cfg_req_wdata),
    .req_wstrb   (cfg_req_wstrb),
    .ack         (cfg_ack),
    .ack_rdata   (cfg_ack_rdata),
    .ack_err     (cfg_ack_err),
    .occupancy   (tokens_inside),
    .tx_credits  (tx_credits),
    .rx_count    (rx_count),
    .free_groups (free_groups),
    .tag_status  (tag_status),
    .err_set     (err_set),
    .token_done  (corr_pin_done_q),
    .miss_sent   (miss_sent),
    .accept      (accept)
  );

  // Descriptor state shared by the control units
  logic [15:0]       desc_valid;
  logic [15:0][15:0] desc_age;
  logic [15:0][7:0]  desc_tag;
  logic [15:0]       desc_act_done;
  logic [15:0]       desc_base_done;
  logic [15:0]       desc_hit;
  logic [15:0][2:0]  desc_entry;
  logic [15:0]       desc_rank_known;
  logic [15:0]       desc_rank16;
  logic [15:0]       desc_started;
  logic              free_valid;
  logic [3:0]        free_slot;

  logic              alloc_valid;
  logic [3:0]        alloc_slot;
  logic [15:0]       alloc_adapter;
  logic [7:0]        alloc_tag;
  logic              act_done_valid;
  logic [3:0]        act_done_slot;
  logic              base_done_valid;
  logic [3:0]        base_done_slot;
  logic              out_done_valid;
  logic [3:0]        out_done_slot;
  logic              start_valid;
  logic [3:0]        start_slot;
  logic [2:0]        start_entry;

  logic              lookup_compare;
  logic [15:0]       lookup_id;
  logic              lookup_decide;
  logic [3:0]        lookup_exclude;
  logic              result_hit;
  logic [2:0]        result_entry;
  logic              result_rank16;
  logic              result_join;
  logic              result_reserve;
  logic [1:0]        result_pair;
  logic              result_no_victim;

  logic [3:0]        pair_reserved;
  logic [3:0][15:0]  pair_fill_id;
  logic [3:0]        pair_fill_half;
  logic [7:0]        entry_held;
  logic [7:0][15:0]  entry_scale;
  logic              header_valid;
  logic [1:0]        header_pair;
  logic              header_rank16;
  logic [15:0]       header_scale;
  logic              header_half;
  logic              fill_done_valid;
  logic [1:0]        fill_done_pair;
  logic              fill_retry_valid;
  logic [1:0]        fill_retry_pair;
  logic              ref_dec_valid;
  logic [2:0]        ref_dec_entry;

  logic [15:0]       group_held;
  logic [15:0][2:0]  group_first;
  logic [15:0][2:0]  group_second;
  logic              group_free_valid;
  logic [3:0]        group_free_slot;
  logic [15:0]       returns_done;

  logic              err_act_frame;
  logic              err_fill_frame;
  logic              err_fill_unmatched;
  logic              err_ring_tag;
  logic              err_ring_overflow;

  assign err_set = {err_act_frame, err_ring_overflow, err_ring_tag, err_fill_unmatched, err_fill_frame};

  // Activation buffer and intake
  logic        act_buf_ce;
  logic        act_buf_we;
  logic [7:0]  act_buf_addr;
  logic [63:0] act_buf_wdata;
  logic [63:0] act_buf_rdata;
  logic        act_rd_soon;
  logic        act_rd_en;
  logic [7:0]  act_rd_addr;

  lra_act_intake u_act_intake (
    .clk            (core_clk),
    .rst            (core_rst),
    .in_valid       (act_valid),
    .in_ready       (act_ready),
    .in_data        (act_data),
    .in_last        (act_last),
    .in_adapter     (act_adapter),
    .in_tag         (act_tag),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_adapter  (alloc_adapter),
    .alloc_tag      (alloc_tag),
    .done_valid     (act_done_valid),
    .done_slot      (act_done_slot),
    .err_frame      (err_act_frame),
    .shrink_rd_soon (act_rd_soon),
    .shrink_rd_en   (act_rd_en),
    .shrink_rd_addr (act_rd_addr),
    .buf_ce         (act_buf_ce),
    .buf_we         (act_buf_we),
    .buf_addr       (act_buf_addr),
    .buf_wdata      (act_buf_wdata)
  );

  lra_sram_256x64 u_act_buf (
    .clk   (core_clk),
    .ce    (act_buf_ce),
    .we    (act_buf_we),
    .addr  (act_buf_addr),
    .wdata (act_buf_wdata),
    .rdata (act_buf_rdata)
  );

  // Token queue
  lra_token_queue u_token_queue (
    .clk             (core_clk),
    .rst             (core_rst),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_adapter   (alloc_adapter),
    .alloc_tag       (alloc_tag),
    .act_done_valid  (act_done_valid),
    .act_done_slot   (act_done_slot),
    .base_done_valid (base_done_valid),
    .base_done_slot  (base_done_slot),
    .out_done_valid  (out_done_valid),
    .out_done_slot   (out_done_slot),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .ref_dec_valid   (ref_dec_valid),
    .fill_done_valid (fill_done_valid),
    .fill_done_pair  (fill_done_pair),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .desc_valid      (desc_valid),
    .desc_age        (desc_age),
    .desc_tag        (desc_tag),
    .desc_act_done   (desc_act_done),
    .desc_base_done  (desc_base_done),
    .desc_hit        (desc_hit),
    .desc_entry      (desc_entry),
    .desc_rank_known (desc_rank_known),
    .desc_rank16     (desc_rank16),
    .desc_started    (desc_started),
    .lookup_compare  (lookup_compare),
    .lookup_id       (lookup_id),
    .lookup_decide   (lookup_decide),
    .lookup_exclude  (lookup_exclude),
    .result_hit      (result_hit),
    .result_entry    (result_entry),
    .result_rank16   (result_rank16),
    .result_join     (result_join),
    .result_reserve  (result_reserve),
    .result_pair     (result_pair),
    .result_no_victim (result_no_victim),
    .pair_reserved   (pair_reserved),
    .header_valid    (header_valid),
    .header_pair     (header_pair),
    .header_rank16   (header_rank16),
    .header_half     (header_half)
  );

  // Adapter cache
  logic        miss_push_valid;
  logic [1:0]  miss_push_pair;

  lra_cache_ctrl u_cache_ctrl (
    .clk            (core_clk),
    .rst            (core_rst),
    .lookup_compare (lookup_compare),
    .lookup_id      (lookup_id),
    .lookup_decide  (lookup_decide),
    .lookup_exclude (lookup_exclude),
    .result_hit     (result_hit),
    .result_entry   (result_entry),
    .result_rank16  (result_rank16),
    .result_join    (result_join),
    .result_reserve (result_reserve),
    .result_pair    (result_pair),
    .result_no_victim (result_no_victim),
    .miss_valid     (miss_push_valid),
    .miss_pair      (miss_push_pair),
    .ref_inc_valid  (start_valid),
    .ref_inc_entry  (start_entry),
    .ref_dec_valid  (ref_dec_valid),
    .ref_dec_entry  (ref_dec_entry),
    .header_valid   (header_valid),
    .header_pair    (header_pair),
    .header_rank16  (header_rank16),
    .header_scale   (header_scale),
    .header_half    (header_half),
    .done_valid     (fill_done_valid),
    .done_pair      (fill_done_pair),
    .pair_reserved  (pair_reserved),
    .pair_fill_id   (pair_fill_id),
    .pair_fill_half (pair_fill_half),
    .entry_held     (entry_held),
    .entry_scale    (entry_scale),
    .tag_status     (tag_status)
  );

  logic [3:0]  fill_a_we;
  logic [3:0]  fill_b_we;
  logic [7:0]  fill_addr;
  logic [63:0] fill_wdata;

  lra_fill_engine u_fill_engine (
    .clk            (core_clk),
    .rst            (core_rst),
    .in_valid       (fill_valid),
    .in_ready       (fill_ready),
    .in_data        (fill_data),
    .in_last        (fill_last),
    .pair_reserved  (pair_reserved),
    .pair_fill_id   (pair_fill_id),
    .pair_fill_half (pair_fill_half),
    .header_valid   (header_valid),
    .header_pair    (header_pair),
    .header_rank16  (header_rank16),
    .header_scale   (header_scale),
    .header_half    (header_half),
    .done_valid     (fill_done_valid),
    .done_pair      (fill_done_pair),
    .retry_valid    (fill_retry_valid),
    .retry_pair     (fill_retry_pair),
    .err_frame      (err_fill_frame),
    .err_unmatched  (err_fill_unmatched),
    .bank_a_we      (fill_a_we),
    .bank_b_we      (fill_b_we),
    .bank_addr      (fill_addr),
    .bank_wdata     (fill_wdata)
  );

  lra_miss_req u_miss_req (
    .clk          (core_clk),
    .rst          (core_rst),
    .miss_valid   (miss_push_valid),
    .miss_pair    (miss_push_pair),
    .retry_valid  (fill_retry_valid),
    .retry_pair   (fill_retry_pair),
    .pair_fill_id (pair_fill_id),
    .out_valid    (miss_valid),
    .out_ready    (miss_ready),
    .out_data     (miss_data),
    .sent         (miss_sent)
  );

  // Adapter banks
  logic [3:0]       a_rd_en;
  logic [7:0]       a_rd_addr;
  logic [3:0][63:0] a_rdata;
  logic [3:0]       b_rd_en;
  logic [7:0]       b_rd_addr;
  logic [3:0][63:0] b_rdata;
  logic [3:0]       a_ce;
  logic [3:0][7:0]  a_addr;
  logic [3:0]       b_ce;
  logic [3:0][7:0]  b_addr;

  // A fill only ever writes a reserved pair, which no token reads, so the
  // write takes the port without arbitration.
  for (genvar p = 0; p < 4; p++) begin : g_bank_port
    assign a_ce[p] = fill_a_we[p] | a_rd_en[p];
    assign a_addr[p] = fill_a_we[p] ? fill_addr : a_rd_addr;
    assign b_ce[p] = fill_b_we[p] | b_rd_en[p];
    assign b_addr[p] = fill_b_we[p] ? fill_addr : b_rd_addr;
  end

  lra_sram_256x64 u_bank_a0 (
    .clk   (core_clk),
    .ce    (a_ce[0]),
    .we    (fill_a_we[0]),
    .addr  (a_addr[0]),
    .wdata (fill_wdata),
    .rdata (a_rdata[0])
  );

  lra_sram_256x64 u_bank_a1 (
    .clk   (core_clk),
    .ce    (a_ce[1]),
    .we    (fill_a_we[1]),
    .addr  (a_addr[1]),
    .wdata (fill_wdata),
    .rdata (a_rdata[1])
  );

  lra_sram_256x64 u_bank_a2 (
    .clk   (core_clk),
    .ce    (a_ce[2]),
    .we    (fill_a_we[2]),
    .addr  (a_addr[2]),
    .wdata (fill_wdata),
    .rdata (a_rdata[2])
  );

  lra_sram_256x64 u_bank_a3 (
    .clk   (core_clk),
    .ce    (a_ce[3]),
    .we    (fill_a_we[3]),
    .addr  (a_addr[3]),
    .wdata (fill_wdata),
    .rdata (a_rdata[3])
  );

  lra_sram_256x64 u_bank_b0 (
    .clk   (core_clk),
    .ce    (b_ce[0]),
    .we    (fill_b_we[0]),
    .addr  (b_addr[0]),
    .wdata (fill_wdata),
    .rdata (b_rdata[0])
  );

  lra_sram_256x64 u_bank_b1 (
    .clk   (core_clk),
    .ce    (b_ce[1]),
    .we    (fill_b_we[1]),
    .addr  (b_addr[1]),
    .wdata (fill_wdata),
    .rdata (b_rdata[1])
  );

  lra_sram_256x64 u_bank_b2 (
    .clk   (core_clk),
    .ce    (b_ce[2]),
    .we    (fill_b_we[2]),
    .addr  (b_addr[2]),
    .wdata (fill_wdata),
    .rdata (b_rdata[2])
  );

  lra_sram_256x64 u_bank_b3 (
    .clk   (core_clk),
    .ce    (b_ce[3]),
    .we    (fill_b_we[3]),
    .addr  (b_addr[3]),
    .wdata (fill_wdata),
    .rdata (b_rdata[3])
  );

  // Rank-vector groups
  lra_group_alloc u_group_alloc (
    .clk             (core_clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_rank_known (desc_rank_known),
    .desc_rank16     (desc_rank16),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .free_valid      (group_free_valid),
    .free_slot       (group_free_slot),
    .group_held      (group_held),
    .group_first     (group_first),
    .group_second    (group_second),
    .free_mask       (free_groups)
  );

  // Rank-vector file
  logic            rv_wr1_en;
  logic [5:0]      rv_wr1_addr;
  logic [31:0]     rv_wr1_data;
  logic            rv_wr2_en;
  logic [5:0]      rv_wr2_addr;
  logic [31:0]     rv_wr2_data;
  logic [L:0]      rv_rd_load;
  logic [L:0][5:0] rv_rd_addr;
  logic [L:0][31:0] rv_rd_data;

  lra_rv_file #(.L(L)) u_rv_file (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr1_en  (rv_wr1_en),
    .wr1_addr(rv_wr1_addr),
    .wr1_data(rv_wr1_data),
    .wr2_en  (rv_wr2_en),
    .wr2_addr(rv_wr2_addr),
    .wr2_data(rv_wr2_data),
    .rd_load (rv_rd_load),
    .rd_addr (rv_rd_addr),
    .rd_data (rv_rd_data)
  );

  // Shrink
  logic        sh_in_valid;
  logic [63:0] sh_in_a_word;
  logic [15:0] sh_in_x;
  logic        sh_in_sub;
  logic [2:0]  sh_in_acc;
  logic        sh_in_first;
  logic        sh_in_last;
  logic        sh_in_rank16;
  logic        sh_res_full;
  logic        sh_res_rank16;
  logic [3:0]  sh_res_rd_index;
  logic [31:0] sh_res_rd_data;
  logic        sh_res_release;

  logic        send_valid;
  logic [7:0]  send_tag;
  logic        send_rank16;
  logic [2:0]  send_group0;
  logic [2:0]  send_group1;
  logic        send_ready;

  lra_shrink_ctrl #(.L(L)) u_shrink_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_age        (desc_age),
    .desc_tag        (desc_tag),
    .desc_act_done   (desc_act_done),
    .desc_hit        (desc_hit),
    .desc_entry      (desc_entry),
    .desc_rank16     (desc_rank16),
    .desc_started    (desc_started),
    .entry_held      (entry_held),
    .group_held      (group_held),
    .group_first     (group_first),
    .group_second    (group_second),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_entry     (start_entry),
    .act_rd_soon     (act_rd_soon),
    .act_rd_en       (act_rd_en),
    .act_rd_addr     (act_rd_addr),
    .act_rd_data     (act_buf_rdata),
    .bank_rd_en      (a_rd_en),
    .bank_rd_addr    (a_rd_addr),
    .bank_rd_data    (a_rdata),
    .arr_valid       (sh_in_valid),
    .arr_a_word      (sh_in_a_word),
    .arr_x           (sh_in_x),
    .arr_sub         (sh_in_sub),
    .arr_acc         (sh_in_acc),
    .arr_first       (sh_in_first),
    .arr_last        (sh_in_last),
    .arr_rank16      (sh_in_rank16),
    .res_full        (sh_res_full),
    .res_rank16      (sh_res_rank16),
    .res_rd_index    (sh_res_rd_index),
    .res_rd_data     (sh_res_rd_data),
    .res_release     (sh_res_release),
    .rv_wr_en        (rv_wr1_en),
    .rv_wr_addr      (rv_wr1_addr),
    .rv_wr_data      (rv_wr1_data),
    .send_valid      (send_valid),
    .send_tag        (send_tag),
    .send_rank16     (send_rank16),
    .send_group0     (send_group0),
    .send_group1     (send_group1),
    .send_ready      (send_ready)
  );

  lra_shrink_array #(.L(L)) u_shrink_array (
    .clk          (core_clk),
    .rst          (core_rst),
    .in_valid     (sh_in_valid),
    .in_a_word    (sh_in_a_word),
    .in_x         (sh_in_x),
    .in_sub       (sh_in_sub),
    .in_acc       (sh_in_acc),
    .in_first     (sh_in_first),
    .in_last      (sh_in_last),
    .in_rank16    (sh_in_rank16),
    .res_full     (sh_res_full),
    .res_rank16   (sh_res_rank16),
    .res_rd_index (sh_res_rd_index),
    .res_rd_data  (sh_res_rd_data),
    .res_release  (sh_res_release)
  );

  // Reduction ring
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_pop;

  lra_ring_if u_ring_if (
    .clk            (core_clk),
    .rst            (core_rst),
    .send_valid     (send_valid),
    .send_tag       (send_tag),
    .send_rank16    (send_rank16),
    .send_group0    (send_group0),
    .send_group1    (send_group1),
    .send_ready     (send_ready),
    .rv_rd_load     (rv_rd_load[0]),
    .rv_rd_addr     (rv_rd_addr[0]),
    .rv_rd_data     (rv_rd_data[0]),
    .ring_tx_valid  (ring_tx_valid),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_credit (ring_tx_credit),
    .ring_rx_valid  (ring_rx_valid),
    .ring_rx_data   (ring_rx_data),
    .ring_rx_credit (ring_rx_credit),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_pop         (rx_pop),
    .tx_credits     (tx_credits),
    .rx_count       (rx_count),
    .err_overflow   (err_ring_overflow)
  );

  // Return path and scaling
  logic              sc_in_valid;
  logic [31:0]       sc_in_value;
  logic [15:0]       sc_in_scale;
  logic [SIDE_W-1:0] sc_in_side;
  logic              sc_out_valid;
  logic [15:0]       sc_out_value;
  logic [SIDE_W-1:0] sc_out_side;

  lra_return_ctrl u_return_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_pop        (rx_pop),
    .desc_tag      (desc_tag),
    .desc_entry    (desc_entry),
    .desc_rank16   (desc_rank16),
    .group_held    (group_held),
    .group_first   (group_first),
    .group_second  (group_second),
    .entry_scale   (entry_scale),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .scale_valid   (sc_in_valid),
    .scale_value   (sc_in_value),
    .scale_factor  (sc_in_scale),
    .scale_side    (sc_in_side),
    .scaled_valid  (sc_out_valid),
    .scaled_value  (sc_out_value),
    .scaled_side   (sc_out_side),
    .rv_wr_en      (rv_wr2_en),
    .rv_wr_addr    (rv_wr2_addr),
    .rv_wr_data    (rv_wr2_data),
    .returns_done  (returns_done),
    .err_tag       (err_ring_tag)
  );

  lra_scale_unit #(.SIDE_W(SIDE_W)) u_scale_unit (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (sc_in_valid),
    .in_value  (sc_in_value),
    .in_scale  (sc_in_scale),
    .in_side   (sc_in_side),
    .out_valid (sc_out_valid),
    .out_value (sc_out_value),
    .out_side  (sc_out_side)
  );

  // Expand
  logic              ex_in_valid;
  logic              ex_in_first;
  logic [31:0]       ex_in_sum;
  logic [63:0]       ex_in_b_word;
  logic [1:0]        ex_in_field_base;
  logic [L-1:0][31:0] ex_op_value;
  logic              ex_out_valid;
  logic [31:0]       ex_out_sum;

  logic [1:0]   frame_phase;
  logic         ex_base_rd_req;
  logic [7:0]   ex_base_rd_addr;
  logic         ex_base_wr_req;
  logic [7:0]   ex_base_wr_addr;
  logic [127:0] ex_base_wr_data;
  logic [127:0] base_buf_rdata;

  logic        os_cmd_valid;
  logic [3:0]  os_cmd_slot;
  logic [7:0]  os_cmd_tag;
  logic        os_cmd_ready;

  lra_expand_ctrl #(.L(L)) u_expand_ctrl (
    .clk            (core_clk),
    .rst            (core_rst),
    .desc_valid     (desc_valid),
    .desc_age       (desc_age),
    .desc_tag       (desc_tag),
    .desc_base_done (desc_base_done),
    .desc_entry     (desc_entry),
    .desc_rank16    (desc_rank16),
    .returns_done   (returns_done),
    .group_first    (group_first),
    .group_second   (group_second),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .group_free_valid (group_free_valid),
    .group_free_slot  (group_free_slot),
    .ref_dec_valid  (ref_dec_valid),
    .ref_dec_entry  (ref_dec_entry),
    .bank_rd_en     (b_rd_en),
    .bank_rd_addr   (b_rd_addr),
    .bank_rd_data   (b_rdata),
    .rv_rd_load     (rv_rd_load[L:1]),
    .rv_rd_addr     (rv_rd_addr[L:1]),
    .rv_rd_data     (rv_rd_data[L:1]),
    .frame_phase    (frame_phase),
    .base_rd_req    (ex_base_rd_req),
    .base_rd_addr   (ex_base_rd_addr),
    .base_rd_data   (base_buf_rdata),
    .base_wr_req    (ex_base_wr_req),
    .base_wr_addr   (ex_base_wr_addr),
    .base_wr_data   (ex_base_wr_data),
    .arr_valid      (ex_in_valid),
    .arr_first      (ex_in_first),
    .arr_sum        (ex_in_sum),
    .arr_b_word     (ex_in_b_word),
    .arr_field_base (ex_in_field_base),
    .arr_op_value   (ex_op_value),
    .arr_out_valid  (ex_out_valid),
    .arr_out_sum    (ex_out_sum),
    .cmd_valid      (os_cmd_valid),
    .cmd_slot       (os_cmd_slot),
    .cmd_tag        (os_cmd_tag),
    .cmd_ready      (os_cmd_ready)
  );

  lra_expand_array #(.L(L)) u_expand_array (
    .clk            (core_clk),
    .rst            (core_rst),
    .in_valid       (ex_in_valid),
    .in_first       (ex_in_first),
    .in_sum         (ex_in_sum),
    .in_b_word      (ex_in_b_word),
    .in_field_base  (ex_in_field_base),
    .op_value       (ex_op_value),
    .out_valid      (ex_out_valid),
    .out_sum        (ex_out_sum)
  );

  // Base buffer and output
  logic         base_buf_ce;
  logic         base_buf_we;
  logic [7:0]   base_buf_addr;
  logic [127:0] base_buf_wdata;
  logic         os_rd_req;
  logic [7:0]   os_rd_addr;
  logic         os_rd_grant;

  lra_base_arb u_base_arb (
    .clk             (core_clk),
    .rst             (core_rst),
    .in_valid        (base_valid),
    .in_ready        (base_ready),
    .in_data         (base_data),
    .in_last         (base_last),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .done_valid      (base_done_valid),
    .done_slot       (base_done_slot),
    .frame_phase     (frame_phase),
    .expand_rd_req   (ex_base_rd_req),
    .expand_rd_addr  (ex_base_rd_addr),
    .expand_wr_req   (ex_base_wr_req),
    .expand_wr_addr  (ex_base_wr_addr),
    .expand_wr_data  (ex_base_wr_data),
    .out_rd_req      (os_rd_req),
    .out_rd_addr     (os_rd_addr),
    .out_rd_grant    (os_rd_grant),
    .buf_ce          (base_buf_ce),
    .buf_we          (base_buf_we),
    .buf_addr        (base_buf_addr),
    .buf_wdata       (base_buf_wdata)
  );

  lra_sram_256x128 u_base_buf (
    .clk   (core_clk),
    .ce    (base_buf_ce),
    .we    (base_buf_we),
    .addr  (base_buf_addr),
    .wdata (base_buf_wdata),
    .rdata (base_buf_rdata)
  );

  lra_out_stream u_out_stream (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cmd_valid      (os_cmd_valid),
    .cmd_slot       (os_cmd_slot),
    .cmd_tag        (os_cmd_tag),
    .cmd_ready      (os_cmd_ready),
    .rd_req         (os_rd_req),
    .rd_addr        (os_rd_addr),
    .rd_grant       (os_rd_grant),
    .rd_data        (base_buf_rdata),
    .corr_out_valid (corr_out_valid),
    .corr_out_ready (corr_out_ready),
    .corr_out_data  (corr_out_data),
    .corr_out_last  (corr_out_last),
    .corr_out_tag   (corr_out_tag),
    .done_valid     (out_done_valid),
    .done_slot      (out_done_slot)
  );

endmodule
