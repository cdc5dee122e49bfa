// ============================================================================
// lmx_regs.sv: register file, write checks and read multiplexer
// ============================================================================

module lmx_regs #(
  // Entries of the shared queue (LMX interface specification, section 6:
  // the region fields are as wide as its addresses and counts)
  parameter int          TP_ENTRIES = 256,
  // Value of the ID register
  parameter logic [31:0] ID_VALUE   = 32'h4C4D_5801,
  localparam int         BASE_W     = $clog2(TP_ENTRIES)
) (
  input  logic               aclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wr_en,
  input  logic [11:0]        wr_addr,
  // No register holds write data bits 29 to 25 (29 to 26 in lmx_q1k)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         wr_strb,
  output logic               wr_err,
  input  logic [11:0]        rd_addr,
  output logic [31:0]        rd_data,
  output logic               rd_err,
  output logic               setting_toggle,
  output logic               select_control,
  output logic               select_rate,
  output logic               select_cap,
  output logic [7:0]         select_quantum,
  output logic [7:0]         select_limit,
  output logic [7:0]         enable,
  input  logic [7:0][11:0]   quantum,
  input  logic [7:0][9:0]    credit_limit,
  input  logic [15:0]        token_rate,
  input  logic [11:0]        token_cap,
  output logic [2:0][BASE_W-1:0] region_base,
  output logic [2:0][BASE_W:0]   region_size,
  output logic               credit_reload_toggle,
  output logic [7:0]         credit_reload_mask,
  output logic               counter_clear_toggle,
  output logic               error_clear_toggle,
  output logic [7:0]         error_clear_mask,
  output logic               inject_toggle,
  output logic [2:0]         inject_stream,
  output logic [5:0]         inject_bit_a,
  output logic [5:0]         inject_bit_b,
  output logic               inject_two,
  input  logic [7:0][10:0]   credit_count,
  input  logic [7:0]         credit_error,
  input  logic [7:0]         stream_empty,
  // Codeword formed and held in the encoder of each shared-queue stream
  // (aud0, aud1, ctl): port A may grant it in this clk cycle
  input  logic [2:0]         region_word_held,
  input  logic               inject_pending,
  input  logic [7:0][31:0]   words,
  input  logic [31:0]        corrected,
  input  logic [31:0]        uncorrectable,
  input  logic [31:0]        null_beats
);

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_STREAM_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_CREDIT_RELOAD = 10'h002;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h003;
  localparam logic [9:0] ADDR_CREDIT_ERROR  = 10'h004;
  localparam logic [9:0] ADDR_TOKEN_RATE    = 10'h005;
  localparam logic [9:0] ADDR_TOKEN_CAP     = 10'h006;
  localparam logic [9:0] ADDR_ERROR_INJECT  = 10'h007;
  localparam logic [9:0] ADDR_STATUS        = 10'h008;
  localparam logic [6:0] ADDR_QUANTUM       = 7'h02;
  localparam logic [6:0] ADDR_CREDIT_LIMIT  = 7'h03;
  localparam logic [6:0] ADDR_CREDIT_COUNT  = 7'h04;
  localparam logic [7:0] ADDR_REGION        = 8'h0A;
  localparam logic [6:0] ADDR_WORDS         = 7'h08;
  localparam logic [9:0] ADDR_CORRECTED     = 10'h048;
  localparam logic [9:0] ADDR_UNCORRECTABLE = 10'h049;
  localparam logic [9:0] ADDR_NULL_BEATS    = 10'h04A;

  // Release 1.2's reload check (LMX interface specification, sections 3.5
  // and 6.1): the fixed levels set LMX_RELOAD_CHECK, and without it the
  // block keeps release 1.1's function
`ifdef LMX_RELOAD_CHECK
  localparam bit RELOAD_CHECK = 1'b1;
`else
  localparam bit RELOAD_CHECK = 1'b0;
`endif

  // Region fields: base, size and end (base plus size) widths
  localparam int SIZE_W = BASE_W + 1;
  localparam int END_W  = BASE_W + 2;

  // Reset regions: three eighths of the shared queue each for aud0 and aud1,
  // a quarter for ctl (0-95, 96-191, 192-255 of 256 entries)
  localparam int AUD_SIZE = TP_ENTRIES * 3 / 8;
  localparam int CTL_SIZE = TP_ENTRIES / 4;
  localparam logic [2:0][BASE_W-1:0] BASE_RESET = {BASE_W'(2 * AUD_SIZE), BASE_W'(AUD_SIZE), BASE_W'(0)};
  localparam logic [2:0][SIZE_W-1:0] SIZE_RESET = {SIZE_W'(CTL_SIZE), SIZE_W'(AUD_SIZE), SIZE_W'(AUD_SIZE)};

  logic [9:0] wr_word;
  logic [2:0] wr_index;
  logic [1:0] wr_region;
  logic       hit_enable;
  logic       hit_reload;
  logic       hit_clear;
  logic       hit_error;
  logic       hit_rate;
  logic       hit_cap;
  logic       hit_inject;
  logic       hit_quantum;
  logic       hit_limit;
  logic       hit_region;
  logic       writable;
  logic       rate_err;
  logic       cap_err;
  logic       quantum_err;
  logic       limit_err;
  logic       reload_err;
  logic       region_err;
  logic       write;

  logic [BASE_W-1:0] new_base;
  logic [SIZE_W-1:0] new_size;
  logic [END_W-1:0]  new_end;
  logic       region_busy;
  logic       region_overlap;

  logic       control_clk;
  logic       region_clk;

  // Write decode
  assign wr_word   = wr_addr[11:2];
  assign wr_index  = wr_word[2:0];
  assign wr_region = wr_word[1:0];

  assign hit_enable  = wr_word == ADDR_STREAM_ENABLE;
  assign hit_reload  = wr_word == ADDR_CREDIT_RELOAD;
  assign hit_clear   = wr_word == ADDR_COUNTER_CLEAR;
  assign hit_error   = wr_word == ADDR_CREDIT_ERROR;
  assign hit_rate    = wr_word == ADDR_TOKEN_RATE;
  assign hit_cap     = wr_word == ADDR_TOKEN_CAP;
  assign hit_inject  = wr_word == ADDR_ERROR_INJECT;
  assign hit_quantum = wr_word[9:3] == ADDR_QUANTUM;
  assign hit_limit   = wr_word[9:3] == ADDR_CREDIT_LIMIT;
  assign hit_region  = wr_word[9:2] == ADDR_REGION && wr_region != 2'd3;

  assign writable = hit_enable | hit_reload | hit_clear | hit_error | hit_rate | hit_cap |
                    hit_inject | hit_quantum | hit_limit | hit_region;

  // Value checks
  assign rate_err    = hit_rate & wr_data[15:0] == 16'd0;
  assign cap_err     = hit_cap & wr_data[11:0] < 12'd6;
  assign quantum_err = hit_quantum & wr_data[11:0] != 12'd0 & wr_data[11:0] < 12'd6;
  assign limit_err   = hit_limit & enable[wr_index];
  assign reload_err  = RELOAD_CHECK & hit_reload & |(wr_data[7:0] & enable);

  // Region checks: the stream's own state, then the other two regions.
  // A stream is busy while enabled, while its queue or prefetch buffer holds
  // a word, or while its encoder holds a codeword. Port A forms a write
  // address from the region base in the cycle that grants a held codeword,
  // while the stream's count changes only at the edge that ends that cycle,
  // so without the held codeword a write taken at that edge would move the
  // region under a word written at the old base.
  assign new_base    = wr_data[BASE_W-1:0];
  assign new_size    = wr_data[16+SIZE_W-1:16];
  assign new_end     = END_W'(new_base) + END_W'(new_size);

  always_comb begin
    region_busy    = 1'b0;
    region_overlap = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (wr_region == 2'(r)) begin
        region_busy = enable[5+r] | ~stream_empty[5+r] | region_word_held[r];
      end else begin
        if (END_W'(new_base) < END_W'(region_base[r]) + END_W'(region_size[r]) &&
            END_W'(region_base[r]) < new_end) begin
          region_overlap = 1'b1;
        end
      end
    end
  end

  assign region_err = hit_region &
                      (region_busy | new_size == SIZE_W'(0) | new_end > END_W'(TP_ENTRIES) | region_overlap);

  assign wr_err = wr_addr[1:0] != 2'b00 | wr_strb != 4'hF | ~writable |
                  rate_err | cap_err | quantum_err | limit_err | reload_err | region_err;

  assign write = wr_en & ~wr_err;

  // Scheduler settings
  // TOKEN_RATE, TOKEN_CAP, QUANTUM_N and CREDIT_LIMIT_N are stored only in
  // clk registers beside the scheduler (lmx_settings), and STREAM_ENABLE
  // has a clk copy there. An accepted write of any of them flips the
  // setting toggle; the selects below, decoded from the held write address,
  // name the register that the clk side loads from the held write data.
  // Address and data stay held until the write's response is taken, so
  // both are steady in the clk cycle after the write.
  assign select_control = hit_enable | hit_rate | hit_cap;
  assign select_rate    = hit_rate;
  assign select_cap     = hit_cap;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      select_quantum[n] = hit_quantum & wr_index == 3'(n);
      select_limit[n]   = hit_limit & wr_index == 3'(n);
    end
  end

  // Control group
  lmx_clkgate u_control_gate (
    .clk     (aclk),
    .en      (write & (hit_enable | hit_reload | hit_clear | hit_error | hit_rate | hit_cap |
                       hit_inject | hit_quantum | hit_limit)),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_toggle       <= 1'b0;
      enable               <= 8'h00;
      credit_reload_toggle <= 1'b0;
      credit_reload_mask   <= 8'h00;
      counter_clear_toggle <= 1'b0;
      error_clear_toggle   <= 1'b0;
      error_clear_mask     <= 8'h00;
      inject_toggle        <= 1'b0;
      inject_stream        <= 3'd0;
      inject_bit_a         <= 6'd0;
      inject_bit_b         <= 6'd0;
      inject_two           <= 1'b0;
    end else begin
      if (write && (hit_enable || hit_rate || hit_cap || hit_quantum || hit_limit)) begin
        setting_toggle <= ~setting_toggle;
      end
      if (write && hit_enable) begin
        enable <= wr_data[7:0];
      end
      if (write && hit_reload) begin
        credit_reload_toggle <= ~credit_reload_toggle;
        credit_reload_mask   <= wr_data[7:0];
      end
      if (write && hit_clear && wr_data[0]) begin
        counter_clear_toggle <= ~counter_clear_toggle;
      end
      if (write && hit_error) begin
        error_clear_toggle <= ~error_clear_toggle;
        error_clear_mask   <= wr_data[7:0];
      end
      if (write && hit_inject) begin
        inject_stream <= wr_data[2:0];
        inject_bit_a  <= wr_data[13:8];
        inject_bit_b  <= wr_data[21:16];
        inject_two    <= wr_data[30];
        if (wr_data[31]) begin
          inject_toggle <= ~inject_toggle;
        end
      end
    end
  end

  // Region group
  lmx_clkgate u_region_gate (
    .clk     (aclk),
    .en      (write & hit_region),
    .test_en (scan_en),
    .gclk    (region_clk)
  );

  always_ff @(posedge region_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 3; r++) begin
        region_base[r] <= BASE_RESET[r];
        region_size[r] <= SIZE_RESET[r];
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (write && hit_region && wr_region == 2'(r)) begin
          region_base[r] <= new_base;
          region_size[r] <= new_size;
        end
      end
    end
  end

  // Read multiplexer
  // The quanta, credit limits, token rate and token cap are read from their
  // clk registers across the synchronous crossing; they load in the clk
  // cycle after the write, before any later read can sample them.
  // The arm bit of ERROR_INJECT is a command, so it reads 0 like the
  // write-only registers.
  logic [9:0] rd_word;
  logic [2:0] rd_index;
  logic       rd_mapped;

  assign rd_word  = rd_addr[11:2];
  assign rd_index = rd_word[2:0];

  always_comb begin
    rd_data   = '0;
    rd_mapped = 1'b1;
    if (rd_word[9:3] == ADDR_QUANTUM) begin
      rd_data[11:0] = quantum[rd_index];
    end else if (rd_word[9:3] == ADDR_CREDIT_LIMIT) begin
      rd_data[9:0] = credit_limit[rd_index];
    end else if (rd_word[9:3] == ADDR_CREDIT_COUNT) begin
      rd_data[10:0] = credit_count[rd_index];
    end else if (rd_word[9:3] == ADDR_WORDS) begin
      rd_data = words[rd_index];
    end else if (rd_word[9:2] == ADDR_REGION && rd_word[1:0] != 2'd3) begin
      rd_data[BASE_W-1:0]    = region_base[rd_word[1:0]];
      rd_data[16+SIZE_W-1:16] = region_size[rd_word[1:0]];
    end else begin
      case (rd_word)
        ADDR_ID:            rd_data = ID_VALUE;
        ADDR_STREAM_ENABLE: rd_data[7:0] = enable;
        ADDR_CREDIT_RELOAD: rd_data = '0;
        ADDR_COUNTER_CLEAR: rd_data = '0;
        ADDR_CREDIT_ERROR:  rd_data[7:0] = credit_error;
        ADDR_TOKEN_RATE:    rd_data[15:0] = token_rate;
        ADDR_TOKEN_CAP:     rd_data[11:0] = token_cap;
        ADDR_ERROR_INJECT:  rd_data = {1'b0, inject_two, 8'd0, inject_bit_b, 2'd0, inject_bit_a,
                                       5'd0, inject_stream};
        ADDR_STATUS:        rd_data[8:0] = {inject_pending, stream_empty};
        ADDR_CORRECTED:     rd_data = corrected;
        ADDR_UNCORRECTABLE: rd_data = uncorrectable;
        ADDR_NULL_BEATS:    rd_data = null_beats;
        default:            rd_mapped = 1'b0;
      endcase
    end
  end

  assign rd_err = rd_addr[1:0] != 2'b00 | ~rd_mapped;

endmodule
