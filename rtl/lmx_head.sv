// ============================================================================
// lmx_head.sv: head select, head stage, decode and output FIFO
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

  // Words that may be held at once: the output register and four FIFO entries
  localparam int CAPACITY = 5;

  // Grant of the cycle before
  logic [7:0]       granted;
  logic             selecting;

  // Head select
  logic [63:0]      selected;
  logic [2:0]       selected_stream;
  logic [5:0]       selected_sequence;
  logic [7:0][5:0]  sequence_count;

  // Head stage
  logic             stage_valid;
  logic [63:0]      stage_codeword;
  logic [2:0]       stage_stream;
  logic [5:0]       stage_sequence;
  logic             stage_clk;

  // Decode
  logic [63:0]      link_word;
  logic             single_error;
  logic             multiple_error;

  // Output FIFO and room
  logic             pop;
  logic [2:0]       held;
  logic [3:0]       owned;
  logic             full;

  // Event pulses
  logic             sent_pulse;
  logic [2:0]       sent_stream;

  // Registered grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  assign selecting = |granted;

  // Head select
  always_comb begin
    selected          = '0;
    selected_stream   = '0;
    selected_sequence = '0;
    for (int i = 0; i < 8; i++) begin
      selected          = selected | ({64{granted[i]}} & word[i]);
      selected_stream   = selected_stream | ({3{granted[i]}} & 3'(i));
      selected_sequence = selected_sequence | ({6{granted[i]}} & sequence_count[i]);
    end
  end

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

  // Head stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= selecting;
    end
  end

  lmx_clkgate u_stage_gate (
    .clk     (clk),
    .en      (selecting),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_codeword <= '0;
      stage_stream   <= '0;
      stage_sequence <= '0;
    end else begin
      stage_codeword <= selected;
      stage_stream   <= selected_stream;
      stage_sequence <= selected_sequence;
    end
  end

  // Decode and header
  lmx_head_decode u_decode (
    .codeword        (stage_codeword),
    .stream          (stage_stream),
    .sequence_number (stage_sequence),
    .link_word       (link_word),
    .single_error    (single_error),
    .multiple_error  (multiple_error)
  );

  // Output FIFO
  lmx_link_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (stage_valid),
    .push_word  (link_word),
    .phy_ready  (phy_ready),
    .link_valid (link_valid),
    .link_data  (link_data),
    .pop        (pop),
    .held       (held)
  );

  // Room
  // The grant of this cycle is not counted: room for the next cycle assumes it
  // was made, which keeps the grant and phy_ready off this register. Words
  // held, in the head stage and selected, plus this cycle's and the next
  // cycle's grant, never exceed the capacity.
  assign owned = {1'b0, held} + {3'd0, stage_valid} + {3'd0, selecting};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= owned > 4'(CAPACITY - 2);
    end
  end

  assign room = ~full;

  // Event pulses, one cycle after the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_pulse    <= 1'b0;
      sent_stream   <= '0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      sent_pulse    <= pop;
      sent_stream   <= link_data[63:61];
      corrected     <= stage_valid & single_error;
      uncorrectable <= stage_valid & multiple_error;
    end
  end

  assign sent = {8{sent_pulse}} & (8'd1 << sent_stream);

endmodule
