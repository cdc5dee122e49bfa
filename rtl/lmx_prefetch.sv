// ============================================================================
// lmx_prefetch.sv: per-stream prefetch buffer between queue and scheduler
// ============================================================================

module lmx_prefetch #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        rd_req,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        grant,
  output logic        head_valid,
  output logic [2:0]  head_fill,
  output logic [63:0] out_word,
  output logic        empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  localparam logic [DEPTH-1:0]      FIRST_SLOT = DEPTH'(1);
  localparam logic [COUNT_BITS-1:0] FULL       = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] ONE        = COUNT_BITS'(1);

  // Entry storage and pointers
  // The slot pointers are one-hot, so each entry select is one AND-OR level.
  logic [DEPTH-1:0][63:0]  entry;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [DEPTH-1:0]        out_slot;
  logic [DEPTH-1:0]        write_slot_next;
  logic [DEPTH-1:0]        read_slot_next;

  // Entries held, and entries held plus reads outstanding
  logic [COUNT_BITS-1:0]   held;
  logic [COUNT_BITS-1:0]   occupied;
  logic [COUNT_BITS:0]     held_after;
  logic [COUNT_BITS-1:0]   held_next;
  logic [COUNT_BITS-1:0]   occupied_next;
  logic [2:0]              stored_fill;

  // Refill request
  // A grant frees its entry in this cycle, so the read that refills it is
  // requested now. The queue registers the read at the edge that ends the
  // cycle, and the word arrives two cycles after the request.
  assign rd_req = grant | (occupied != FULL);

  // Entry load, one clock gate per entry
  // The SRAM output reaches the entry flops through the bank select only: the entry
  // enable is the gate, not a multiplexer in front of the flops.
  assign entry_load = {DEPTH{rd_valid}} & write_slot;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [63:0] data;

    lmx_clkgate gate (
      .clk     (clk),
      .en      (entry_load[k]),
      .test_en (scan_en),
      .gclk    (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= rd_data;
      end
    end

    assign entry[k] = data;
  end

  // Slot pointers, each a ring of one-hot bits
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_slot_next[k] = write_slot[(k + DEPTH - 1) % DEPTH];
      read_slot_next[k]  = read_slot[(k + DEPTH - 1) % DEPTH];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= FIRST_SLOT;
      read_slot  <= FIRST_SLOT;
      out_slot   <= FIRST_SLOT;
    end else begin
      if (rd_valid) begin
        write_slot <= write_slot_next;
      end
      if (grant) begin
        read_slot <= read_slot_next;
      end
      out_slot <= read_slot;
    end
  end

  // Counts
  // The grant and the read acknowledge arrive late in the cycle, so they only select
  // between values computed before them.
  assign held_after = {1'b0, held} + {{COUNT_BITS{1'b0}}, rd_valid};

  always_comb begin
    if (grant) begin
      held_next     = COUNT_BITS'(held_after - {1'b0, ONE});
      occupied_next = rd_ack ? occupied : occupied - ONE;
    end else begin
      held_next     = COUNT_BITS'(held_after);
      occupied_next = rd_ack ? occupied + ONE : occupied;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      occupied   <= '0;
      head_valid <= 1'b0;
    end else begin
      held       <= held_next;
      occupied   <= occupied_next;
      head_valid <= grant ? (held_after > {1'b0, ONE}) : (|held_after);
    end
  end

  // Head fill, and the word granted in the cycle before
  always_comb begin
    stored_fill = '0;
    out_word    = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_fill = stored_fill | ({3{read_slot[k]}} & entry[k][50:48]);
      out_word    = out_word | ({64{out_slot[k]}} & entry[k]);
    end
  end

  // Fill for scheduling, raw codeword bits clamped to 1 to 6
  always_comb begin
    case (stored_fill)
      3'd0:    head_fill = 3'd1;
      3'd7:    head_fill = 3'd6;
      default: head_fill = stored_fill;
    endcase
  end

  assign empty = occupied == '0;

endmodule
