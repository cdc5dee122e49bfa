// ============================================================================
// lmx_axil.sv: AXI4-Lite slave protocol engine
// ============================================================================

module lmx_axil (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        wr_en,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_err,
  output logic [11:0] rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_err
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_ready;
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_ready;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic        b_error;
  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_valid_next;

  logic        ar_ready;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;
  logic        ar_take;
  logic        r_done;
  logic        ar_held_next;
  logic        r_valid_next;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;

  // Write address and data, in either order
  assign aw_take = s_axil_awvalid & aw_ready;
  assign w_take  = s_axil_wvalid & w_ready;
  assign b_done  = b_valid & s_axil_bready;

  // The write acts in the cycle after both halves are held, and the ready
  // outputs stay low until its response is taken: one write in flight.
  assign wr_en        = aw_held & w_held;
  assign aw_held_next = aw_take | (aw_held & ~wr_en);
  assign w_held_next  = w_take | (w_held & ~wr_en);
  assign b_valid_next = wr_en | (b_valid & ~b_done);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      aw_ready <= 1'b0;
      aw_held  <= 1'b0;
      w_ready  <= 1'b0;
      w_held   <= 1'b0;
      b_valid  <= 1'b0;
      b_error  <= 1'b0;
    end else begin
      aw_ready <= ~aw_held_next & ~b_valid_next;
      aw_held  <= aw_held_next;
      w_ready  <= ~w_held_next & ~b_valid_next;
      w_held   <= w_held_next;
      b_valid  <= b_valid_next;
      if (wr_en) begin
        b_error <= wr_err;
      end
    end
  end

  // The address and data registers load only when their half is taken
  lmx_clkgate u_aw_gate (
    .clk     (aclk),
    .en      (aw_take),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  lmx_clkgate u_w_gate (
    .clk     (aclk),
    .en      (w_take),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= s_axil_awaddr;
    end
  end

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  assign wr_addr = aw_addr;
  assign wr_data = w_data;
  assign wr_strb = w_strb;

  assign s_axil_awready = aw_ready;
  assign s_axil_wready  = w_ready;
  assign s_axil_bvalid  = b_valid;
  assign s_axil_bresp   = b_error ? SLVERR : OKAY;

  // Read address and data
  // The read data is taken at the same edge as a write of that cycle, so a
  // read and a write accepted together see the register before the write.
  assign ar_take      = s_axil_arvalid & ar_ready;
  assign r_done       = r_valid & s_axil_rready;
  assign ar_held_next = ar_take;
  assign r_valid_next = ar_held | (r_valid & ~r_done);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
      ar_held  <= 1'b0;
      r_valid  <= 1'b0;
    end else begin
      ar_ready <= ~ar_held_next & ~r_valid_next;
      ar_held  <= ar_held_next;
      r_valid  <= r_valid_next;
    end
  end

  // The read address loads when taken, the read data in the cycle after
  lmx_clkgate u_ar_gate (
    .clk     (aclk),
    .en      (ar_take),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  lmx_clkgate u_r_gate (
    .clk     (aclk),
    .en      (ar_held),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axil_araddr;
    end
  end

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_error <= 1'b0;
      r_data  <= '0;
    end else begin
      r_error <= rd_err;
      r_data  <= rd_err ? '0 : rd_data;
    end
  end

  assign rd_addr = ar_addr;

  assign s_axil_arready = ar_ready;
  assign s_axil_rvalid  = r_valid;
  assign s_axil_rdata   = r_data;
  assign s_axil_rresp   = r_error ? SLVERR : OKAY;

endmodule
