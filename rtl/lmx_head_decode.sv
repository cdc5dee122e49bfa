// ============================================================================
// lmx_head_decode.sv: SEC-DED correction and link word header
// ============================================================================

module lmx_head_decode (
  input  logic [63:0] codeword,
  input  logic [2:0]  stream,
  input  logic [5:0]  sequence_number,
  output logic [63:0] link_word,
  output logic        single_error,
  output logic        multiple_error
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

  logic [55:0] stored_data;
  logic [7:0]  stored_check;
  logic [7:0]  syndrome;
  logic [55:0] match;
  logic [53:0] data;
  logic        pair_set;

  assign stored_data  = codeword[55:0];
  assign stored_check = codeword[63:56];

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

  // Header and payload
  assign link_word = {stream,
                      sequence_number,
                      data[51],
                      data[52],
                      data[53],
                      multiple_error,
                      data[50:48],
                      data[47:0]};

endmodule
