// ============================================================================
// lmx_queue_sp.sv: queue over two single-port SRAM banks
// ============================================================================
// ENTRIES is 512 (two banks of 256 words, lmx) or 1,024 (two banks of 512
// words, lmx_q1k). The bank macro follows LMX_MACROS_512: a generate branch
// would add a scope to the macro's instance name and change the released
// levels' layout, so the wrapper is picked by the define, and elaboration
// stops if the define and ENTRIES disagree.

module lmx_queue_sp #(
  parameter int ENTRIES = 512
) (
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

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int ADDR_W  = INDEX_W - 1;
  localparam int COUNT_W = INDEX_W + 1;
`ifdef LMX_MACROS_512
  localparam int BANK_WORDS = 512;
`else
  localparam int BANK_WORDS = 256;
`endif

  if (ENTRIES != 2 * BANK_WORDS) begin : g_bank_check
    $error("lmx_queue_sp: ENTRIES %0d needs two banks of %0d words", ENTRIES, ENTRIES / 2);
  end

  // Pointers and count
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] occupied;
  logic [COUNT_W-1:0] occupied_after;
  logic             readable;
  logic             read_bank;

  // Write holding register
  logic             hold_valid;
  logic             hold_bank;
  logic [ADDR_W-1:0] hold_address;
  logic             write_clk;

  // Macro input registers and their next values
  logic [1:0]       bank_ren;
  logic [1:0]       bank_wen;
  logic [1:0][ADDR_W-1:0] bank_addr;
  logic [1:0][63:0] bank_din;
  logic [1:0][63:0] bank_dout;
  logic [1:0]       ren_next;
  logic [1:0]       wen_next;
  logic [1:0][ADDR_W-1:0] addr_next;
  logic [1:0]       din_load;
  logic [1:0]       din_clock;
  logic [1:0]       addr_load;
  logic [1:0]       addr_clock;

  // Write and read events
  logic             accept;
  logic             collision;

  // Read acknowledge
  assign rd_ack = rd_req & readable;

  // Bank use
  // Entry n sits in bank n mod 2 at address n / 2. The read and write decided
  // in a cycle are loaded into the banks' input registers at the edge that
  // ends it, and the macros act on them at the next edge. A refill read takes
  // its bank; an accepted word that needs the same bank stays in its bank's
  // data register and is written one cycle later, when the next read (if any)
  // uses the other bank.
  assign accept    = wr_valid & wr_ready;
  assign collision = rd_ack & (read_index[0] == write_index[0]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ren_next[k] = rd_ack & (read_index[0] == 1'(k));
      if (hold_valid & (hold_bank == 1'(k))) begin
        wen_next[k]  = 1'b1;
        addr_next[k] = hold_address;
      end else begin
        wen_next[k]  = accept & ~ren_next[k] & (write_index[0] == 1'(k));
        addr_next[k] = ren_next[k] ? read_index[INDEX_W-1:1] : write_index[INDEX_W-1:1];
      end
      din_load[k]  = accept & (write_index[0] == 1'(k));
      addr_load[k] = (readable & (read_index[0] == 1'(k))) | din_load[k] | (hold_valid & (hold_bank == 1'(k)));
    end
  end

  // Enables load every cycle. They follow the grant, which arrives too late
  // for a clock gate's enable, and they must fall to 0 after each access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ren <= '0;
      bank_wen <= '0;
    end else begin
      bank_ren <= ren_next;
      bank_wen <= wen_next;
    end
  end

  // Address and data registers of each bank
  // The address loads in any cycle that can start an access of its bank: a
  // read, which needs a readable word on that bank, or a write. The data
  // register loads only with a word accepted for its bank, and holds that
  // word while its write waits.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic [ADDR_W-1:0] address;
    logic [63:0] data;

    lmx_clkgate addr_gate (
      .clk     (clk),
      .en      (addr_load[k]),
      .test_en (scan_en),
      .gclk    (addr_clock[k])
    );

    always_ff @(posedge addr_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= addr_next[k];
      end
    end

    lmx_clkgate din_gate (
      .clk     (clk),
      .en      (din_load[k]),
      .test_en (scan_en),
      .gclk    (din_clock[k])
    );

    always_ff @(posedge din_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= wr_data;
      end
    end

    assign bank_addr[k] = address;
    assign bank_din[k]  = data;

`ifdef LMX_MACROS_512
    lmx_sram_sp512x64 bank (
`else
    lmx_sram_sp256x64 bank (
`endif
      .clk  (clk),
      .ren  (bank_ren[k]),
      .wen  (bank_wen[k]),
      .addr (bank_addr[k]),
      .din  (bank_din[k]),
      .dout (bank_dout[k])
    );
  end

  // Holding register and write index
  // The valid bit loads every cycle. The write index, and the bank and
  // address of the holding register, move with each accepted word: they are
  // read only in the cycle after a collision, whose word was accepted.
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
    end else begin
      write_index  <= write_index + INDEX_W'(1);
      hold_bank    <= write_index[0];
      hold_address <= write_index[INDEX_W-1:1];
    end
  end

  // Count
  // A word accepted in one cycle can be read from the next: its write reaches
  // the macro one edge before that read. A word that waits in its data
  // register shares its bank's parity with the read that made it wait, so it
  // is at least two entries past that read and is not read before its write.
  // The read acknowledge arrives late in the cycle, so it only selects
  // between values computed before it.
  assign occupied_after = occupied + {(COUNT_W-1)'(0), accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      occupied   <= '0;
      readable   <= 1'b0;
      wr_ready   <= 1'b0;
    end else begin
      if (rd_ack) begin
        read_index <= read_index + INDEX_W'(1);
        occupied   <= occupied_after - COUNT_W'(1);
        readable   <= occupied_after > COUNT_W'(1);
        wr_ready   <= 1'b1;
      end else begin
        occupied   <= occupied_after;
        readable   <= |occupied_after;
        wr_ready   <= occupied_after != COUNT_W'(ENTRIES);
      end
    end
  end

  assign empty = ~readable;

  // Read data, two cycles after the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      rd_valid  <= |bank_ren;
      read_bank <= bank_ren[1];
    end
  end

  assign rd_data = read_bank ? bank_dout[1] : bank_dout[0];

endmodule
