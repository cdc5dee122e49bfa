// ============================================================================
// lmx_secded_enc.sv: Hsiao (64,56) encoder and queue write register
// ============================================================================

module lmx_secded_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [55:0] in_info,
  input  logic        inj_en,
  input  logic [63:0] inj_mask,
  output logic        inj_done,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_word
);

  // Parity-check columns
  // Data bit j has the j-th byte value of weight three in ascending order;
  // row k of the result lists the data bits that check bit k covers.
  function automatic logic [7:0][55:0] check_rows();
    logic [7:0][55:0] rows;
    logic [7:0]       column;
    int               j;
    rows = '0;
    j    = 0;
    for (int value = 0; value < 256; value++) begin
      column = 8'(value);
      if ($countones(column) == 3) begin
        for (int k = 0; k < 8; k++) begin
          rows[k][j] = column[k];
        end
        j = j + 1;
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][55:0] ROWS = check_rows();

  logic [7:0]  check;
  logic [63:0] codeword;
  logic        load;
  logic        word_valid;
  logic [63:0] word;
  logic        word_clk;

  // Check bits
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(in_info & ROWS[k]);
    end
  end

  assign codeword = {check, in_info};

  // Write register
  assign in_ready = ~word_valid | out_ready;
  assign load     = in_valid & in_ready;
  assign inj_done = load & inj_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      if (in_ready) begin
        word_valid <= in_valid;
      end
    end
  end

  // The output word loads only with an accepted payload
  lmx_clkgate u_word_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= inj_en ? codeword ^ inj_mask : codeword;
    end
  end

  assign out_valid = word_valid;
  assign out_word  = word;

endmodule
