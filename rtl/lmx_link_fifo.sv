// ============================================================================
// lmx_link_fifo.sv: output FIFO and link output register
// ============================================================================

module lmx_link_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        phy_ready,
  output logic        link_valid,
  output logic [63:0] link_data,
  output logic        pop,
  output logic [2:0]  held
);

  localparam int ENTRIES = 4;

  // Entries and pointers, one wrap bit above the index
  logic [ENTRIES-1:0][63:0] entry;
  logic [ENTRIES-1:0]       entry_load;
  logic [ENTRIES-1:0]       entry_clk;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [2:0]               stored;
  logic                     write;
  logic                     empty;

  // Next state of the output register
  logic                     has_next;
  logic [63:0]              next_word;
  logic                     load;
  logic                     take;

  assign stored = write_pointer - read_pointer;
  assign empty  = stored == 3'd0;
  assign held   = stored + {2'd0, link_valid};

  // Write side
  // A word is written whenever the output register is full, even in a cycle
  // that pops, so the write enables never depend on phy_ready. A word that
  // meets an empty FIFO and a pop goes straight to the output register, and
  // the read pointer passes over its entry in the same cycle.
  assign write = push & link_valid;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_load[k] = write & (write_pointer[1:0] == 2'(k));
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    lmx_clkgate u_gate (
      .clk     (clk),
      .en      (entry_load[k]),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        entry[k] <= '0;
      end else begin
        entry[k] <= push_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Read side
  // Everything but phy_ready is known from registers at the start of the
  // cycle, so phy_ready only chooses between holding and advancing.
  assign has_next  = ~empty | push;
  assign next_word = empty ? push_word : entry[read_pointer[1:0]];
  assign pop       = link_valid & phy_ready;
  assign load      = has_next & (phy_ready | ~link_valid);
  assign take      = pop & has_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      link_valid   <= 1'b0;
      link_data    <= '0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      link_valid <= has_next | (link_valid & ~phy_ready);
      if (load) begin
        link_data <= next_word;
      end
    end
  end

endmodule
