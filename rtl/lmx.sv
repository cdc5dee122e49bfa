// ============================================================================
// lmx.sv: link multiplexer and scheduler, top level
// ============================================================================

module lmx #(
  parameter int          PREFETCH_DEPTH          = 3,
  parameter int          TWO_PORT_PREFETCH_DEPTH = 3,
  // Entries of each single-port queue and of the shared two-port queue, and
  // the ID register's value: release 1.4's by default, lmx_q1k's there
  parameter int          SP_ENTRIES              = 512,
  parameter int          TP_ENTRIES              = 256,
  parameter logic [31:0] ID_VALUE                = 32'h4C4D_5801,
  localparam int         REGION_W                = $clog2(TP_ENTRIES)
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chain inputs are connected when scan is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        vid0_tvalid,
  output logic        vid0_tready,
  input  logic [63:0] vid0_tdata,
  input  logic [7:0]  vid0_tkeep,
  input  logic        vid0_tlast,
  input  logic        vid0_tuser,
  input  logic        vid1_tvalid,
  output logic        vid1_tready,
  input  logic [63:0] vid1_tdata,
  input  logic [7:0]  vid1_tkeep,
  input  logic        vid1_tlast,
  input  logic        vid1_tuser,
  input  logic        vid2_tvalid,
  output logic        vid2_tready,
  input  logic [63:0] vid2_tdata,
  input  logic [7:0]  vid2_tkeep,
  input  logic        vid2_tlast,
  input  logic        vid2_tuser,
  input  logic        vid3_tvalid,
  output logic        vid3_tready,
  input  logic [63:0] vid3_tdata,
  input  logic [7:0]  vid3_tkeep,
  input  logic        vid3_tlast,
  input  logic        vid3_tuser,
  input  logic        eth_tvalid,
  output logic        eth_tready,
  input  logic [63:0] eth_tdata,
  input  logic [7:0]  eth_tkeep,
  input  logic        eth_tlast,
  input  logic        eth_tuser,
  input  logic        aud0_tvalid,
  output logic        aud0_tready,
  input  logic [31:0] aud0_tdata,
  input  logic [3:0]  aud0_tkeep,
  input  logic        aud0_tlast,
  input  logic        aud1_tvalid,
  output logic        aud1_tready,
  input  logic [31:0] aud1_tdata,
  input  logic [3:0]  aud1_tkeep,
  input  logic        aud1_tlast,
  input  logic        ctl_tvalid,
  output logic        ctl_tready,
  input  logic [31:0] ctl_tdata,
  input  logic [3:0]  ctl_tkeep,
  input  logic        ctl_tlast,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        link_valid,
  output logic [63:0] link_data,
  input  logic        phy_ready,
  input  logic [7:0]  crd_inc
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_rst_n;
  logic aclk_rst_n;

  lmx_rst_sync u_clk_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  lmx_rst_sync u_aclk_rst_sync (
    .clk       (aclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (aclk_rst_n)
  );

  assign scan_out = 8'h00;

  // ==========================================================================
  // Stream ports by width
  // ==========================================================================

  logic [4:0]       wide_tvalid;
  logic [4:0]       wide_tready;
  logic [4:0][63:0] wide_tdata;
  logic [4:0][7:0]  wide_tkeep;
  logic [4:0]       wide_tlast;
  logic [4:0]       wide_tuser;
  logic [2:0]       narrow_tvalid;
  logic [2:0]       narrow_tready;
  logic [2:0][31:0] narrow_tdata;
  logic [2:0][3:0]  narrow_tkeep;
  logic [2:0]       narrow_tlast;

  assign wide_tvalid = {eth_tvalid, vid3_tvalid, vid2_tvalid, vid1_tvalid, vid0_tvalid};
  assign wide_tdata  = {eth_tdata, vid3_tdata, vid2_tdata, vid1_tdata, vid0_tdata};
  assign wide_tkeep  = {eth_tkeep, vid3_tkeep, vid2_tkeep, vid1_tkeep, vid0_tkeep};
  assign wide_tlast  = {eth_tlast, vid3_tlast, vid2_tlast, vid1_tlast, vid0_tlast};
  assign wide_tuser  = {eth_tuser, vid3_tuser, vid2_tuser, vid1_tuser, vid0_tuser};

  assign {eth_tready, vid3_tready, vid2_tready, vid1_tready, vid0_tready} = wide_tready;

  assign narrow_tvalid = {ctl_tvalid, aud1_tvalid, aud0_tvalid};
  assign narrow_tdata  = {ctl_tdata, aud1_tdata, aud0_tdata};
  assign narrow_tkeep  = {ctl_tkeep, aud1_tkeep, aud0_tkeep};
  assign narrow_tlast  = {ctl_tlast, aud1_tlast, aud0_tlast};

  assign {ctl_tready, aud1_tready, aud0_tready} = narrow_tready;

  // ==========================================================================
  // Per-stream signals, indexed by stream number
  // ==========================================================================

  logic [7:0]       seg_valid;
  logic [7:0]       seg_ready;
  logic [7:0][55:0] seg_info;
  logic [7:0]       null_beat;
  logic [7:0]       enc_valid;
  logic [7:0]       enc_ready;
  logic [7:0][63:0] enc_word;
  logic [7:0]       inj_done;
  logic [7:0]       rd_req;
  logic [7:0]       rd_ack;
  logic [7:0]       rd_valid;
  logic [7:0][63:0] queue_rd_data;
  logic [63:0]      tp_rd_data;
  logic [7:0]       queue_empty;
  logic [7:0]       prefetch_empty;
  logic [7:0]       stream_empty;
  logic [7:0]       head_valid;
  logic [7:0][2:0]  head_fill;
  logic [7:0][63:0] head_word;
  logic [7:0]       grant;
  logic             room;
  logic [7:0]       sent;
  logic             corrected_pulse;
  logic             uncorrectable_pulse;

  // Held write data of the AXI4-Lite slave, which the register file and the
  // settings' clk registers load from
  logic [31:0]      wr_data;

  // Register file outputs
  logic             setting_toggle;
  logic             select_control;
  logic             select_rate;
  logic             select_cap;
  logic [7:0]       select_quantum;
  logic [7:0]       select_limit;
  logic [7:0]       enable;
  logic [2:0][REGION_W-1:0] region_base;
  logic [2:0][REGION_W:0]   region_size;
  logic             credit_reload_toggle;
  logic [7:0]       credit_reload_mask;
  logic             counter_clear_toggle;
  logic             error_clear_toggle;
  logic [7:0]       error_clear_mask;
  logic             inject_toggle;
  logic [2:0]       inject_stream;
  logic [5:0]       inject_bit_a;
  logic [5:0]       inject_bit_b;
  logic             inject_two;

  // Scheduler status, and the settings' clk registers that the register file reads
  logic [7:0][10:0] credit_count;
  logic [7:0]       credit_error;
  logic [15:0]      token_rate;
  logic [11:0]      token_cap;
  logic [7:0][11:0] quantum;
  logic [7:0][9:0]  credit_limit;

  // ==========================================================================
  // Write side: input register, segmenter, encoder
  // ==========================================================================

  // Video marks the frame start on the first payload, Ethernet the frame
  // error on the last.
  for (genvar s = 0; s < 5; s++) begin : g_wide
    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic [7:0]  beat_keep;
    logic        beat_last;
    logic        beat_user;

    lmx_in_skid #(
      .W    (64),
      .USER (1)
    ) u_skid (
      .clk      (clk),
      .rst_n    (clk_rst_n),
      .scan_en  (scan_en),
      .s_tvalid (wide_tvalid[s]),
      .s_tready (wide_tready[s]),
      .s_tdata  (wide_tdata[s]),
      .s_tkeep  (wide_tkeep[s]),
      .s_tlast  (wide_tlast[s]),
      .s_tuser  (wide_tuser[s]),
      .m_valid  (beat_valid),
      .m_ready  (beat_ready),
      .m_data   (beat_data),
      .m_keep   (beat_keep),
      .m_last   (beat_last),
      .m_user   (beat_user)
    );

    lmx_seg #(
      .W    (64),
      .MARK ((s == 4) ? 2 : 1)
    ) u_seg (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .scan_en   (scan_en),
      .in_valid  (beat_valid),
      .in_ready  (beat_ready),
      .in_data   (beat_data),
      .in_keep   (beat_keep),
      .in_last   (beat_last),
      .in_user   (beat_user),
      .out_valid (seg_valid[s]),
      .out_ready (seg_ready[s]),
      .out_info  (seg_info[s]),
      .null_beat (null_beat[s])
    );
  end

  for (genvar s = 5; s < 8; s++) begin : g_narrow
    logic        beat_valid;
    logic        beat_ready;
    logic [31:0] beat_data;
    logic [3:0]  beat_keep;
    logic        beat_last;
    logic        beat_user;

    lmx_in_skid #(
      .W    (32),
      .USER (0)
    ) u_skid (
      .clk      (clk),
      .rst_n    (clk_rst_n),
      .scan_en  (scan_en),
      .s_tvalid (narrow_tvalid[s-5]),
      .s_tready (narrow_tready[s-5]),
      .s_tdata  (narrow_tdata[s-5]),
      .s_tkeep  (narrow_tkeep[s-5]),
      .s_tlast  (narrow_tlast[s-5]),
      .s_tuser  (1'b0),
      .m_valid  (beat_valid),
      .m_ready  (beat_ready),
      .m_data   (beat_data),
      .m_keep   (beat_keep),
      .m_last   (beat_last),
      .m_user   (beat_user)
    );

    lmx_seg #(
      .W    (32),
      .MARK (0)
    ) u_seg (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .scan_en   (scan_en),
      .in_valid  (beat_valid),
      .in_ready  (beat_ready),
      .in_data   (beat_data),
      .in_keep   (beat_keep),
      .in_last   (beat_last),
      .in_user   (beat_user),
      .out_valid (seg_valid[s]),
      .out_ready (seg_ready[s]),
      .out_info  (seg_info[s]),
      .null_beat (null_beat[s])
    );
  end

  // Error injection
  logic [7:0]  inject_pending;
  logic [63:0] inject_mask;
  logic        inject_pulse;
  logic        inject_load;
  logic        inject_clk;

  lmx_toggle_pulse u_inject_pulse (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .toggle (inject_toggle),
    .pulse  (inject_pulse)
  );

  assign inject_mask = (64'd1 << inject_bit_a) | ({64{inject_two}} & (64'd1 << inject_bit_b));

  // The pending flags load only on a command or an injection done
  assign inject_load = inject_pulse | (|inj_done);

  lmx_clkgate u_inject_gate (
    .clk     (clk),
    .en      (inject_load),
    .test_en (scan_en),
    .gclk    (inject_clk)
  );

  // A new command wins over the completion of an earlier one
  always_ff @(posedge inject_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      inject_pending <= 8'h00;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (inject_pulse && inject_stream == 3'(s)) begin
          inject_pending[s] <= 1'b1;
        end else if (inj_done[s]) begin
          inject_pending[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_enc
    lmx_secded_enc u_enc (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .scan_en   (scan_en),
      .in_valid  (seg_valid[s]),
      .in_ready  (seg_ready[s]),
      .in_info   (seg_info[s]),
      .inj_en    (inject_pending[s]),
      .inj_mask  (inject_mask),
      .inj_done  (inj_done[s]),
      .out_valid (enc_valid[s]),
      .out_ready (enc_ready[s]),
      .out_word  (enc_word[s])
    );
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  for (genvar s = 0; s < 5; s++) begin : g_queue_sp
    lmx_queue_sp #(
      .ENTRIES (SP_ENTRIES)
    ) u_queue (
      .clk      (clk),
      .rst_n    (clk_rst_n),
      .scan_en  (scan_en),
      .wr_valid (enc_valid[s]),
      .wr_ready (enc_ready[s]),
      .wr_data  (enc_word[s]),
      .rd_req   (rd_req[s]),
      .rd_ack   (rd_ack[s]),
      .rd_valid (rd_valid[s]),
      .rd_data  (queue_rd_data[s]),
      .empty    (queue_empty[s])
    );
  end

  lmx_queue_tp #(
    .ENTRIES (TP_ENTRIES)
  ) u_queue_tp (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .wr_valid    (enc_valid[7:5]),
    .wr_ready    (enc_ready[7:5]),
    .wr_data     (enc_word[7:5]),
    .rd_req      (rd_req[7:5]),
    .rd_refill   (grant[7:5]),
    .rd_ack      (rd_ack[7:5]),
    .rd_valid    (rd_valid[7:5]),
    .rd_data     (tp_rd_data),
    .empty       (queue_empty[7:5]),
    .region_base (region_base),
    .region_size (region_size)
  );

  // The shared queue reads one word per cycle for all three streams
  assign queue_rd_data[7:5] = {3{tp_rd_data}};

  // ==========================================================================
  // Read side: prefetch buffers, scheduler, head
  // ==========================================================================

  // The refill loop takes three cycles, so a stream needs three entries to be
  // granted in every cycle. That holds for the two-port streams too: their
  // 32-bit inputs fill at most two cycles in three, but a backlog already in
  // the shared queue is read once per cycle, and at two entries a backlogged
  // audio or control stream would get at most two cycles in three.
  for (genvar s = 0; s < 8; s++) begin : g_prefetch
    lmx_prefetch #(
      .DEPTH ((s < 5) ? PREFETCH_DEPTH : TWO_PORT_PREFETCH_DEPTH)
    ) u_prefetch (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .scan_en    (scan_en),
      .rd_req     (rd_req[s]),
      .rd_ack     (rd_ack[s]),
      .rd_valid   (rd_valid[s]),
      .rd_data    (queue_rd_data[s]),
      .grant      (grant[s]),
      .head_valid (head_valid[s]),
      .head_fill  (head_fill[s]),
      .out_word   (head_word[s]),
      .empty      (prefetch_empty[s])
    );
  end

  assign stream_empty = queue_empty & prefetch_empty;

  // Counter clear from the register file
  logic clear_pulse;

  lmx_toggle_pulse u_clear_pulse (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .toggle (counter_clear_toggle),
    .pulse  (clear_pulse)
  );

  // Credit returns, registered at the ports
  logic [7:0] credit_return;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      credit_return <= 8'h00;
    end else begin
      credit_return <= crd_inc;
    end
  end

  lmx_sched u_sched (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .setting_toggle       (setting_toggle),
    .select_control       (select_control),
    .select_rate          (select_rate),
    .select_cap           (select_cap),
    .select_quantum       (select_quantum),
    .select_limit         (select_limit),
    .wr_data              (wr_data[15:0]),
    .enable_reg           (enable),
    .credit_reload_toggle (credit_reload_toggle),
    .credit_reload_mask   (credit_reload_mask),
    .error_clear_toggle   (error_clear_toggle),
    .error_clear_mask     (error_clear_mask),
    .credit_return        (credit_return),
    .head_valid           (head_valid),
    .head_fill            (head_fill),
    .stream_empty         (stream_empty),
    .room                 (room),
    .grant                (grant),
    .credit_count         (credit_count),
    .credit_error         (credit_error),
    .token_rate           (token_rate),
    .token_cap            (token_cap),
    .quantum              (quantum),
    .credit_limit         (credit_limit)
  );

  lmx_head u_head (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .grant         (grant),
    .word          (head_word),
    .room          (room),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .phy_ready     (phy_ready),
    .sent          (sent),
    .corrected     (corrected_pulse),
    .uncorrectable (uncorrectable_pulse)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [7:0][31:0] words_count;
  logic [31:0]      corrected_count;
  logic [31:0]      uncorrectable_count;
  logic [31:0]      null_count;
  logic [3:0]       null_sum;
  logic             null_load;
  logic             null_clk;

  for (genvar s = 0; s < 8; s++) begin : g_words
    lmx_counter u_words (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .scan_en (scan_en),
      .clear   (clear_pulse),
      .inc     (sent[s]),
      .count   (words_count[s])
    );
  end

  lmx_counter u_corrected (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .clear   (clear_pulse),
    .inc     (corrected_pulse),
    .count   (corrected_count)
  );

  lmx_counter u_uncorrectable (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .clear   (clear_pulse),
    .inc     (uncorrectable_pulse),
    .count   (uncorrectable_count)
  );

  // Null beats
  // Every stream can drop a beat in the same cycle, so this counter adds up
  // to eight per cycle instead of the one that lmx_counter takes.
  always_comb begin
    null_sum = 4'd0;
    for (int s = 0; s < 8; s++) begin
      null_sum = null_sum + 4'(null_beat[s]);
    end
  end

  // The count loads only on a clear or a dropped beat
  assign null_load = clear_pulse | (|null_beat);

  lmx_clkgate u_null_gate (
    .clk     (clk),
    .en      (null_load),
    .test_en (scan_en),
    .gclk    (null_clk)
  );

  always_ff @(posedge null_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      null_count <= '0;
    end else if (clear_pulse) begin
      null_count <= 32'(null_sum);
    end else begin
      null_count <= null_count + 32'(null_sum);
    end
  end

  // ==========================================================================
  // AXI4-Lite slave and register file
  // ==========================================================================

  logic        wr_en;
  logic [11:0] wr_addr;
  logic [3:0]  wr_strb;
  logic        wr_err;
  logic [11:0] rd_addr;
  logic [31:0] rd_data;
  logic        rd_err;

  lmx_axil u_axil (
    .aclk           (aclk),
    .rst_n          (aclk_rst_n),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_err         (wr_err),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_err         (rd_err)
  );

  lmx_regs #(
    .TP_ENTRIES (TP_ENTRIES),
    .ID_VALUE   (ID_VALUE)
  ) u_regs (
    .aclk                 (aclk),
    .rst_n                (aclk_rst_n),
    .scan_en              (scan_en),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_strb              (wr_strb),
    .wr_err               (wr_err),
    .rd_addr              (rd_addr),
    .rd_data              (rd_data),
    .rd_err               (rd_err),
    .setting_toggle       (setting_toggle),
    .select_control       (select_control),
    .select_rate          (select_rate),
    .select_cap           (select_cap),
    .select_quantum       (select_quantum),
    .select_limit         (select_limit),
    .enable               (enable),
    .quantum              (quantum),
    .credit_limit         (credit_limit),
    .token_rate           (token_rate),
    .token_cap            (token_cap),
    .region_base          (region_base),
    .region_size          (region_size),
    .credit_reload_toggle (credit_reload_toggle),
    .credit_reload_mask   (credit_reload_mask),
    .counter_clear_toggle (counter_clear_toggle),
    .error_clear_toggle   (error_clear_toggle),
    .error_clear_mask     (error_clear_mask),
    .inject_toggle        (inject_toggle),
    .inject_stream        (inject_stream),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_two           (inject_two),
    .credit_count         (credit_count),
    .credit_error         (credit_error),
    .stream_empty         (stream_empty),
    .region_word_held     (enc_valid[7:5]),
    .inject_pending       (|inject_pending),
    .words                (words_count),
    .corrected            (corrected_count),
    .uncorrectable        (uncorrectable_count),
    .null_beats           (null_count)
  );

endmodule
