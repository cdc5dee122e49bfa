// ============================================================================
// lmx_queue_tp.sv: shared two-port queue for audio and control
// ============================================================================
// ENTRIES is 256 (two 256x32 macros, lmx) or 512 (two 512x32 macros,
// lmx_q1k). As in lmx_queue_sp, the macro follows LMX_MACROS_512, and
// elaboration stops if the define and ENTRIES disagree.

module lmx_queue_tp #(
  parameter int ENTRIES = 256,
  localparam int ADDR_W = $clog2(ENTRIES)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       wr_valid,
  output logic [2:0]       wr_ready,
  input  logic [2:0][63:0] wr_data,
  input  logic [2:0]       rd_req,
  input  logic [2:0]       rd_refill,
  output logic [2:0]       rd_ack,
  output logic [2:0]       rd_valid,
  output logic [63:0]      rd_data,
  output logic [2:0]       empty,
  input  logic [2:0][ADDR_W-1:0] region_base,
  input  logic [2:0][ADDR_W:0]   region_size
);

  localparam int CTL = 2;
`ifdef LMX_MACROS_512
  localparam int MACRO_WORDS = 512;
`else
  localparam int MACRO_WORDS = 256;
`endif

  if (ENTRIES != MACRO_WORDS) begin : g_macro_check
    $error("lmx_queue_tp: ENTRIES %0d needs macros of %0d words", ENTRIES, ENTRIES);
  end

  // Per-stream offsets in the region, and counts
  logic [2:0][ADDR_W-1:0] write_offset;
  logic [2:0][ADDR_W-1:0] read_offset;
  logic [2:0][ADDR_W-1:0] write_address;
  logic [2:0][ADDR_W-1:0] read_address;
  logic [2:0][ADDR_W:0]   count;
  logic [2:0][ADDR_W:0]   count_if_idle;
  logic [2:0][ADDR_W:0]   count_if_read;
  logic [2:0]       drained_if_idle;
  logic [2:0]       drained_if_read;
  logic [2:0][ADDR_W-1:0] write_offset_step;
  logic [2:0][ADDR_W-1:0] read_offset_step;
  logic [2:0][ADDR_W-1:0] write_offset_if_idle;
  logic [2:0][ADDR_W-1:0] write_offset_if_read;
  logic [2:0][ADDR_W-1:0] read_offset_if_idle;
  logic [2:0][ADDR_W-1:0] read_offset_if_read;
  logic [2:0][ADDR_W:0]   region_last;
  logic [2:0]       readable;
  logic [2:0]       has_room;

  // Port A
  logic [2:0]       write_request;
  logic [2:0]       write_grant;
  logic             write_turn;
  logic             write_load;
  logic             write_clk;
  logic [ADDR_W-1:0] addr_a_next;
  logic [63:0]      din_a_next;

  // Port B
  logic [2:0]       read_active;
  logic [2:0]       waited;
  logic [2:0]       waited_active;
  logic [2:0]       read_candidates;
  logic             read_turn;
  logic [ADDR_W-1:0] addr_b_next;
  logic [2:0]       read_stream;

  // Macro input registers
  logic             a_wen;
  logic [ADDR_W-1:0] a_addr;
  logic [63:0]      a_din;
  logic             b_ren;
  logic [ADDR_W-1:0] b_addr;

  // A ctl fill always comes before a granted refill, so the ctl refill bit is not needed
  logic             ctl_refill_unused;

  // Region addresses
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      region_last[i]   = region_size[i] - (ADDR_W+1)'(1);
      write_address[i] = region_base[i] + write_offset[i];
      read_address[i]  = region_base[i] + read_offset[i];
      has_room[i]      = count[i] < region_size[i];
    end
  end

  // Port A order: ctl first, then audio in turn
  assign write_request = wr_valid & has_room;

  always_comb begin
    write_grant = 3'b000;
    if (write_request[CTL]) begin
      write_grant[CTL] = 1'b1;
    end else if (write_request[0] & write_request[1]) begin
      write_grant[{1'b0, write_turn}] = 1'b1;
    end else begin
      write_grant[1:0] = write_request[1:0];
    end
  end

  assign wr_ready = write_grant;

  always_comb begin
    addr_a_next = '0;
    din_a_next  = '0;
    for (int i = 0; i < 3; i++) begin
      addr_a_next = addr_a_next | ({ADDR_W{write_grant[i]}} & write_address[i]);
      din_a_next  = din_a_next | ({64{write_grant[i]}} & wr_data[i]);
    end
  end

  // Port A registers
  // The write decided in a cycle is loaded at the edge that ends it, and the
  // macros write it at the next edge. Address and data load only with a
  // write.
  assign write_load = |write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_wen <= 1'b0;
    end else begin
      a_wen <= write_load;
    end
  end

  lmx_clkgate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr <= '0;
      a_din  <= '0;
    end else begin
      a_addr <= addr_a_next;
      a_din  <= din_a_next;
    end
  end

  // Port B order: a read that lost in the cycle before, ctl fill, granted refill,
  // then other fills in turn. Among reads that lost, the same order applies.
  assign ctl_refill_unused = rd_refill[CTL];
  assign read_active       = rd_req & readable;
  assign waited_active     = read_active & waited;
  assign read_candidates   = (|waited_active) ? waited_active : read_active;

  always_comb begin
    rd_ack = 3'b000;
    if (read_candidates[CTL]) begin
      rd_ack[CTL] = 1'b1;
    end else if (read_candidates[0] & read_candidates[1]) begin
      if (rd_refill[0]) begin
        rd_ack[0] = 1'b1;
      end else if (rd_refill[1]) begin
        rd_ack[1] = 1'b1;
      end else begin
        rd_ack[{1'b0, read_turn}] = 1'b1;
      end
    end else begin
      rd_ack[1:0] = read_candidates[1:0];
    end
  end

  always_comb begin
    addr_b_next = '0;
    for (int i = 0; i < 3; i++) begin
      addr_b_next = addr_b_next | ({ADDR_W{rd_ack[i]}} & read_address[i]);
    end
  end

  // Port B registers
  // They load every cycle. The read follows the grant, which arrives too
  // late for a clock gate's enable, and the one condition known from
  // flip-flops, a readable stream, holds in 94 of 100 cycles of the bench's
  // workload. The read data is valid two cycles after the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_ren       <= 1'b0;
      b_addr      <= '0;
      read_stream <= '0;
      rd_valid    <= '0;
    end else begin
      b_ren       <= |read_active;
      b_addr      <= addr_b_next;
      read_stream <= rd_ack;
      rd_valid    <= read_stream;
    end
  end

  // Macros: bits [31:0] and [63:32] of one codeword at one address
`ifdef LMX_MACROS_512
  lmx_sram_tp512x32 memory_low (
`else
  lmx_sram_tp256x32 memory_low (
`endif
    .clk    (clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  (a_din[31:0]),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout (rd_data[31:0])
  );

`ifdef LMX_MACROS_512
  lmx_sram_tp512x32 memory_high (
`else
  lmx_sram_tp256x32 memory_high (
`endif
    .clk    (clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  (a_din[63:32]),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout (rd_data[63:32])
  );

  // Counts and offsets with and without this cycle's read
  // A word written in one cycle can be read from the next: its write reaches
  // the macros one edge before that read.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      count_if_idle[i]   = count[i] + {ADDR_W'(0), write_grant[i]};
      count_if_read[i]   = count[i] + {ADDR_W'(0), write_grant[i]} - (ADDR_W+1)'(1);
      drained_if_idle[i] = count_if_idle[i] == (ADDR_W+1)'(0);
      drained_if_read[i] = count_if_read[i] == (ADDR_W+1)'(0);
      read_offset_step[i]  = ({1'b0, read_offset[i]} == region_last[i]) ? ADDR_W'(0) : read_offset[i] + ADDR_W'(1);
      write_offset_step[i] = write_offset[i];
      if (write_grant[i]) begin
        write_offset_step[i] = ({1'b0, write_offset[i]} == region_last[i]) ? ADDR_W'(0) : write_offset[i] + ADDR_W'(1);
      end
      write_offset_if_idle[i] = drained_if_idle[i] ? ADDR_W'(0) : write_offset_step[i];
      write_offset_if_read[i] = drained_if_read[i] ? ADDR_W'(0) : write_offset_step[i];
      read_offset_if_idle[i]  = drained_if_idle[i] ? ADDR_W'(0) : read_offset[i];
      read_offset_if_read[i]  = drained_if_read[i] ? ADDR_W'(0) : read_offset_step[i];
    end
  end

  // Offsets
  // An empty stream returns both offsets to 0, so a region written while the stream
  // is empty takes effect with its next word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_offset <= '0;
      read_offset  <= '0;
      count        <= '0;
      readable     <= '0;
    end else begin
      // An AND-OR select keeps synthesis from moving the acknowledge in front of the adders
      for (int i = 0; i < 3; i++) begin
        count[i]        <= ({(ADDR_W+1){rd_ack[i]}} & count_if_read[i]) | ({(ADDR_W+1){~rd_ack[i]}} & count_if_idle[i]);
        readable[i]     <= (rd_ack[i] & ~drained_if_read[i]) | (~rd_ack[i] & ~drained_if_idle[i]);
        write_offset[i] <= ({ADDR_W{rd_ack[i]}} & write_offset_if_read[i]) | ({ADDR_W{~rd_ack[i]}} & write_offset_if_idle[i]);
        read_offset[i]  <= ({ADDR_W{rd_ack[i]}} & read_offset_if_read[i]) | ({ADDR_W{~rd_ack[i]}} & read_offset_if_idle[i]);
      end
    end
  end

  // Turns and lost reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      read_turn  <= 1'b0;
      waited     <= '0;
    end else begin
      if (write_grant[0] | write_grant[1]) begin
        write_turn <= write_grant[0];
      end
      if (rd_ack[0] | rd_ack[1]) begin
        read_turn <= rd_ack[0];
      end
      waited   <= read_active & ~rd_ack;
    end
  end

  assign empty = ~readable;

endmodule
