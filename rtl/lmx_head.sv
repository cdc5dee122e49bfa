// ============================================================================
// lmx_head.sv: head select, SEC-DED correction, header and output buffer
// ============================================================================

module lmx_head (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       grant,
  input  logic [7:0][63:0] word,
  output logic             room,
  output logic             link_valid,
  output logic [63:0]      link_data,
  input  logic             phy_ready,
  output logic [7:0]       sent,
  output logic             corrected,
  output logic             uncorrectable
);

  // Hsiao columns: the 8-bit values of weight three in ascending order
  function automatic logic [55:0][7:0] hsiao_columns();
    int j;
    j = 0;
    hsiao_columns = '0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        hsiao_columns[j] = 8'(value);
        j++;
      end
    end
  endfunction

  // Data bits covered by each check bit
  function automatic logic [7:0][55:0] check_masks(input logic [55:0][7:0] columns);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 56; j++) begin
        check_masks[k][j] = columns[j][k];
      end
    end
  endfunction

  localparam logic [55:0][7:0] COLUMN = hsiao_columns();
  localparam logic [7:0][55:0] MASK   = check_masks(COLUMN);

  // Grant of the cycle before
  logic [7:0]       granted;
  logic             push;

  // Decode
  logic [63:0]      selected;
  logic [55:0]      stored_data;
  logic [7:0]       stored_check;
  logic [7:0]       syndrome;
  logic [55:0]      match;
  logic [53:0]      data;
  logic             pair_set;
  logic             single_error;
  logic             multiple_error;

  // Header
  logic [2:0]       stream;
  logic [5:0]       sequence_number;
  logic [7:0][5:0]  sequence_count;
  logic [63:0]      link_word;

  // Output buffer, entry 0 drives the link, and its entry 3
  logic [2:0][63:0] buffer;
  logic [63:0]      top_entry;
  logic [2:0]       held;
  logic [2:0]       held_next;
  logic [2:0]       place;
  logic             pop;
  logic             no_room;
  logic             top_load;
  logic             top_clk;

  // Registered grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  assign push = |granted;

  // Head select
  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | ({64{granted[i]}} & word[i]);
    end
  end

  assign stored_data  = selected[55:0];
  assign stored_check = selected[63:56];

  // Syndrome
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      syndrome[k] = stored_check[k] ^ (^(stored_data & MASK[k]));
    end
  end

  // Correction
  // The spare bits [55:54] do not reach the link word, but a syndrome that names them
  // still counts as a single error.
  always_comb begin
    for (int j = 0; j < 56; j++) begin
      match[j] = syndrome == COLUMN[j];
    end
  end

  assign data = stored_data[53:0] ^ match[53:0];

  // Error class
  // A syndrome of weight one names a check bit, one of weight three a data bit.
  always_comb begin
    pair_set = 1'b0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        pair_set = pair_set | (syndrome[a] & syndrome[b]);
      end
    end
  end

  assign single_error   = (|match) | ((|syndrome) & ~pair_set);
  assign multiple_error = (|syndrome) & ~single_error;

  // Header
  always_comb begin
    stream          = '0;
    sequence_number = '0;
    for (int i = 0; i < 8; i++) begin
      stream          = stream | ({3{granted[i]}} & 3'(i));
      sequence_number = sequence_number | ({6{granted[i]}} & sequence_count[i]);
    end
  end

  assign link_word = {stream,
                      sequence_number,
                      data[51],
                      data[52],
                      data[53],
                      multiple_error,
                      data[50:48],
                      data[47:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (granted[i]) begin
          sequence_count[i] <= sequence_count[i] + 6'd1;
        end
      end
    end
  end

  // Output buffer
  assign pop       = link_valid & phy_ready;
  assign place     = held - {2'd0, pop};
  assign held_next = place + {2'd0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer     <= '0;
      held       <= '0;
      link_valid <= 1'b0;
      no_room    <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (push & (place == 3'(k))) begin
          buffer[k] <= link_word;
        end else if (pop) begin
          buffer[k] <= buffer[k + 1];
        end
      end
      if (push & (place == 3'd2)) begin
        buffer[2] <= link_word;
      end else if (pop) begin
        buffer[2] <= top_entry;
      end
      held       <= held_next;
      link_valid <= held_next != 3'd0;
      no_room    <= held_next[2] | ((|grant) & (held_next == 3'd3));
    end
  end

  // Entry 3 loads only when a push finds three words held; entries 0 to 2 load with
  // every pop as well and stay on the clock.
  assign top_load = push & (place == 3'd3);

  lmx_clkgate u_top_gate (
    .clk     (clk),
    .en      (top_load),
    .test_en (scan_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_entry <= '0;
    end else begin
      top_entry <= link_word;
    end
  end

  assign link_data = buffer[0];
  assign room      = ~no_room;

  // Event pulses, one cycle after the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent          <= '0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      sent          <= {8{pop}} & (8'd1 << link_data[63:61]);
      corrected     <= push & single_error;
      uncorrectable <= push & multiple_error;
    end
  end

endmodule
