// ============================================================================
// lmx_queue_sp.sv: 512-entry queue over two single-port SRAM banks
// ============================================================================

module lmx_queue_sp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        rd_req,
  output logic        rd_ack,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        empty
);

  // Pointers and counts
  logic [8:0]       write_index;
  logic [8:0]       read_index;
  logic [9:0]       stored;
  logic [9:0]       occupied;
  logic             readable;
  logic             read_bank;

  // Write holding register
  logic             hold_valid;
  logic             hold_bank;
  logic [7:0]       hold_address;
  logic [63:0]      hold_data;
  logic             write_clk;

  // Bank ports
  logic [1:0]       bank_ren;
  logic [1:0]       bank_wen;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][7:0]  bank_write_addr;
  logic [1:0][63:0] bank_din;
  logic [1:0][63:0] bank_dout;

  // Write and read events
  logic             accept;
  logic             direct_write;
  logic             collision;
  logic             bank_match;
  logic [1:0]       writes_if_idle;
  logic [1:0]       writes_if_read;
  logic [9:0]       stored_if_idle;
  logic [9:0]       stored_if_read;
  logic [9:0]       occupied_after;

  // Read acknowledge
  assign rd_ack = rd_req & readable;

  // Bank use
  // Entry n sits in bank n mod 2 at address n / 2. A refill read takes its bank; an
  // accepted word that needs the same bank goes to the holding register and is written
  // in the next cycle, when the next read (if any) uses the other bank.
  assign accept       = wr_valid & wr_ready;
  assign collision    = rd_ack & bank_match;
  assign direct_write = accept & ~collision;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_ren[k] = rd_ack & (read_index[0] == 1'(k));
      if (hold_valid & (hold_bank == 1'(k))) begin
        bank_wen[k]        = 1'b1;
        bank_write_addr[k] = hold_address;
        bank_din[k]        = hold_data;
      end else begin
        bank_wen[k]        = direct_write & (write_index[0] == 1'(k));
        bank_write_addr[k] = write_index[8:1];
        bank_din[k]        = wr_data;
      end
      bank_addr[k] = bank_ren[k] ? read_index[8:1] : bank_write_addr[k];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    lmx_sram_sp256x64 bank (
      .clk  (clk),
      .ren  (bank_ren[k]),
      .wen  (bank_wen[k]),
      .addr (bank_addr[k]),
      .din  (bank_din[k]),
      .dout (bank_dout[k])
    );
  end

  // Holding register and write index
  // The valid bit loads every cycle and waits on the collision. The write index moves
  // with each accepted word. The data, address and bank of the holding register load
  // with each accepted word too: they are read only in the cycle after a collision,
  // whose word was accepted, so the cycles without one need not load them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept & collision;
    end
  end

  lmx_clkgate u_write_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= '0;
      hold_bank    <= 1'b0;
      hold_address <= '0;
      hold_data    <= '0;
    end else begin
      write_index  <= write_index + 9'd1;
      hold_bank    <= write_index[0];
      hold_address <= write_index[8:1];
      hold_data    <= wr_data;
    end
  end

  // Counts with and without this cycle's read
  // The read acknowledge arrives late in the cycle, so it only selects between values
  // and flags computed before it. A read also decides whether an accepted word is
  // written now or held, so the stored count has one sum for each case.
  assign bank_match      = read_index[0] == write_index[0];
  assign writes_if_idle  = {1'b0, hold_valid} + {1'b0, accept};
  assign writes_if_read  = {1'b0, hold_valid} + {1'b0, accept & ~bank_match};
  assign stored_if_idle  = stored + {8'd0, writes_if_idle};
  assign stored_if_read  = stored + {8'd0, writes_if_read} - 10'd1;
  assign occupied_after  = occupied + {9'd0, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      stored     <= '0;
      occupied   <= '0;
      readable   <= 1'b0;
      wr_ready   <= 1'b0;
      empty      <= 1'b1;
    end else begin
      if (rd_ack) begin
        read_index <= read_index + 9'd1;
        occupied   <= occupied_after - 10'd1;
        wr_ready   <= 1'b1;
        empty      <= occupied_after < 10'd2;
      end else begin
        occupied   <= occupied_after;
        wr_ready   <= occupied_after != 10'd512;
        empty      <= ~|occupied_after;
      end

      // An AND-OR select keeps synthesis from moving the acknowledge in front of the adders
      stored   <= ({10{rd_ack}} & stored_if_read) | ({10{~rd_ack}} & stored_if_idle);
      readable <= (rd_ack & (|stored_if_read)) | (~rd_ack & (|stored_if_idle));
    end
  end

  // Read data, one cycle after the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      rd_valid  <= rd_ack;
      read_bank <= read_index[0];
    end
  end

  assign rd_data = read_bank ? bank_dout[1] : bank_dout[0];

endmodule
