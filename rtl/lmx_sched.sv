// ============================================================================
// lmx_sched.sv: grant loop, credits, token bucket and round-robin
// ============================================================================

module lmx_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             setting_toggle,
  input  logic             select_control,
  input  logic             select_rate,
  input  logic             select_cap,
  input  logic [7:0]       select_quantum,
  input  logic [7:0]       select_limit,
  input  logic [15:0]      wr_data,
  input  logic [7:0]       enable_reg,
  input  logic             credit_reload_toggle,
  input  logic [7:0]       credit_reload_mask,
  input  logic             error_clear_toggle,
  input  logic [7:0]       error_clear_mask,
  input  logic [7:0]       credit_return,
  input  logic [7:0]       head_valid,
  input  logic [7:0][2:0]  head_fill,
  input  logic [7:0]       stream_empty,
  input  logic             room,
  output logic [7:0]       grant,
  output logic [7:0][10:0] credit_count,
  output logic [7:0]       credit_error,
  output logic [15:0]      token_rate,
  output logic [11:0]      token_cap,
  output logic [7:0][11:0] quantum,
  output logic [7:0][9:0]  credit_limit
);

  localparam int CTL = 7;

  // Settings: the clk copy of the enables, and values derived from the
  // settings' clk registers
  logic [7:0]              enable;
  logic [21:0]             cap_less_rate;
  logic [10:0]             cap_less_rate_high_next;
  logic [7:0]              quantum_set;
  logic [7:0]              credit_reload;
  logic [7:0]              error_clear;

  // Grant loop state
  logic [7:0][9:0]         credit;
  logic [7:0]              credit_available;
  logic [7:0][12:0]        deficit;
  logic [7:0]              deficit_positive;
  logic [19:0]             tokens;
  logic [7:0]              pointer_mask;

  // Values precomputed from flops
  logic [7:0]              topup_positive;
  logic [7:0]              charged_positive;
  logic [7:0]              topup_charged_positive;
  logic [7:0][9:0]         deficit_high_less;
  logic [7:0][12:0]        deficit_topup;
  logic [7:0][12:0]        topup_less_eight;
  logic [7:0][9:0]         credit_if_grant;
  logic [7:0][9:0]         credit_if_idle;
  logic [7:0]              available_if_grant;
  logic [7:0]              available_if_idle;
  logic [7:0]              at_limit;
  logic [6:1]              tokens_cover;
  logic [8:0]              fraction_sum;
  logic [3:0]              bytes_low_sum;
  logic [8:0]              bytes_high_sum;
  logic [8:0]              bytes_high_more;
  logic [8:0]              bytes_high_less;
  logic                    fraction_above;
  logic                    high_above;
  logic                    high_next;
  logic                    high_level;
  logic [4:0]              low_difference;
  logic [4:0]              low_more;
  logic [6:0]              bytes_over;
  logic [6:0]              bytes_at;
  logic [6:0]              clamped;
  logic [7:0][11:0]        candidate_bytes;
  logic [6:0][19:0]        tokens_next;

  // Charged deficits, split at bit 3 so the fill only reaches a 4-bit subtract and a select
  logic [7:0][3:0]         deficit_low_charged;
  logic [7:0][3:0]         topup_low_charged;
  logic [7:0][12:0]        deficit_charged;
  logic [7:0][12:0]        topup_charged;

  // Arbitration
  logic [7:0]              eligible;
  logic [7:0]              competitor;
  logic [7:0]              positive;
  logic                    ctl_covered;
  logic                    priority_grant;
  logic                    any_positive;
  logic [7:0]              positive_pick;
  logic [7:0]              competitor_pick;
  logic [7:0]              round_robin_grant;
  logic [7:0]              topup;

  // Clock gate enables
  logic [7:0]              stream_load;
  logic                    tokens_full;
  logic                    tokens_load;
  logic                    tokens_clk;
  logic                    error_load;
  logic                    error_clk;

  // Lowest set bit, one-hot
  function automatic logic [7:0] first_set(input logic [7:0] request);
    logic [7:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i-1] | request[i-1];
    end
    first_set = request & ~lower;
  endfunction

  // Streams at or after a one-hot pick
  function automatic logic [7:0] at_or_after(input logic [7:0] pick);
    at_or_after[0] = pick[0];
    for (int i = 1; i < 8; i++) begin
      at_or_after[i] = at_or_after[i-1] | pick[i];
    end
  endfunction

  // Round-robin search from the pointer
  function automatic logic [7:0] round_robin_search(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] upper;
    upper = request & mask;
    if (|upper) begin
      round_robin_search = first_set(upper);
    end else begin
      round_robin_search = first_set(request);
    end
  endfunction

  lmx_settings u_settings (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .setting_toggle          (setting_toggle),
    .select_control          (select_control),
    .select_rate             (select_rate),
    .select_cap              (select_cap),
    .select_quantum          (select_quantum),
    .select_limit            (select_limit),
    .wr_data                 (wr_data),
    .enable_reg              (enable_reg),
    .credit_reload_toggle    (credit_reload_toggle),
    .credit_reload_mask      (credit_reload_mask),
    .error_clear_toggle      (error_clear_toggle),
    .error_clear_mask        (error_clear_mask),
    .enable                  (enable),
    .token_rate              (token_rate),
    .token_cap               (token_cap),
    .cap_less_rate           (cap_less_rate),
    .cap_less_rate_high_next (cap_less_rate_high_next),
    .quantum                 (quantum),
    .quantum_set             (quantum_set),
    .credit_limit            (credit_limit),
    .credit_reload           (credit_reload),
    .error_clear             (error_clear)
  );

  // Deficit candidates
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      deficit_high_less[i]   = deficit[i][12:3] - 10'd1;
      deficit_topup[i]       = deficit[i] + {1'b0, quantum[i]};
      topup_less_eight[i]    = deficit[i] + {1'b0, quantum[i]} - 13'd8;
      deficit_low_charged[i] = {1'b0, deficit[i][2:0]} - {1'b0, head_fill[i]};
      topup_low_charged[i]   = {1'b0, deficit_topup[i][2:0]} - {1'b0, head_fill[i]};
      if (deficit_low_charged[i][3]) begin
        deficit_charged[i] = {deficit_high_less[i], deficit_low_charged[i][2:0]};
      end else begin
        deficit_charged[i] = {deficit[i][12:3], deficit_low_charged[i][2:0]};
      end
      if (topup_low_charged[i][3]) begin
        topup_charged[i] = {topup_less_eight[i][12:3], topup_low_charged[i][2:0]};
      end else begin
        topup_charged[i] = {deficit_topup[i][12:3], topup_low_charged[i][2:0]};
      end
      topup_positive[i]         = ~deficit_topup[i][12] & (|deficit_topup[i][11:0]);
      charged_positive[i]       = ~deficit[i][12]
                                & ((|deficit[i][11:3]) | (deficit[i][2:0] > head_fill[i]));
      topup_charged_positive[i] = ~deficit_topup[i][12]
                                & ((|deficit_topup[i][11:3]) | (deficit_topup[i][2:0] > head_fill[i]));
    end
  end

  // Credit candidates
  // Whether a candidate is above 0 is found from the count before the add or subtract:
  // the count less one is above 0 unless the count is 1, the count plus one unless it
  // is 1,023, and the limit less one unless the limit is 0 or 1.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      at_limit[i] = credit[i] >= credit_limit[i];
      if (credit_reload[i]) begin
        credit_if_idle[i]     = credit_limit[i];
        credit_if_grant[i]    = (credit_limit[i] == 10'd0) ? 10'd0 : credit_limit[i] - 10'd1;
        available_if_idle[i]  = |credit_limit[i];
        available_if_grant[i] = |credit_limit[i][9:1];
      end else if (credit_return[i]) begin
        credit_if_idle[i]     = at_limit[i] ? credit_limit[i] : credit[i] + 10'd1;
        credit_if_grant[i]    = credit[i];
        available_if_idle[i]  = at_limit[i] ? |credit_limit[i] : credit[i] != 10'h3FF;
        available_if_grant[i] = |credit[i];
      end else begin
        credit_if_idle[i]     = credit[i];
        credit_if_grant[i]    = credit[i] - 10'd1;
        available_if_idle[i]  = |credit[i];
        available_if_grant[i] = credit[i] != 10'd1;
      end
    end
  end

  // Token candidates
  // The bucket counts 1/256 byte: bits [19:8] are bytes, bits [7:0] the fraction. The
  // byte part of each candidate is built from three sums of bits [19:11] (carry in of
  // -1, 0 and +1), chosen by a short sum of bits [10:8], and the fraction carry only
  // picks between neighbouring candidates. No carry runs through all 20 bits.
  // The cap test needs no sum: the count plus the rate less a charge of f bytes is
  // above the cap exactly when the count less cap_less_rate (256 * cap - rate, kept
  // with the settings) is above 256 * f: its bytes are above f, or at f with the
  // count's fraction above that of cap_less_rate. Bits [19:11] of the count are
  // compared with bits [21:11] of cap_less_rate and with those plus one (also kept
  // with the settings), so no carry runs through the test: above by two or more is
  // above any charge, and equal or above by one leaves a 3-bit difference to compare.
  always_comb begin
    fraction_sum    = {1'b0, tokens[7:0]} + {1'b0, token_rate[7:0]};
    bytes_low_sum   = {1'b0, tokens[10:8]} + {1'b0, token_rate[10:8]};
    bytes_high_sum  = tokens[19:11] + {4'd0, token_rate[15:11]};
    bytes_high_more = tokens[19:11] + {4'd0, token_rate[15:11]} + 9'd1;
    bytes_high_less = tokens[19:11] + {4'd0, token_rate[15:11]} - 9'd1;

    // Count less cap_less_rate, by parts
    fraction_above = tokens[7:0] > cap_less_rate[7:0];
    high_above     = $signed({3'd0, tokens[19:11]}) > $signed({cap_less_rate_high_next[10], cap_less_rate_high_next});
    high_next      = {2'd0, tokens[19:11]} == cap_less_rate_high_next;
    high_level     = {2'd0, tokens[19:11]} == cap_less_rate[21:11];
    low_difference = {2'd0, tokens[10:8]} - {2'd0, cap_less_rate[10:8]};
    low_more       = low_difference + 5'd8;

    // Bytes above or at f; at f, the fraction decides
    for (int f = 0; f <= 6; f++) begin
      bytes_over[f] = high_above
                    | (high_next & (low_more > 5'(f)))
                    | (high_level & ~low_difference[4] & (low_difference > 5'(f)));
      bytes_at[f]   = (high_next & (low_more == 5'(f)))
                    | (high_level & (low_difference == 5'(f)));
      clamped[f]    = bytes_over[f] | (bytes_at[f] & fraction_above);
    end

    // Candidate n charges n - 1 bytes before the fraction carry
    for (int n = 0; n < 8; n++) begin
      logic [4:0] low;
      logic [8:0] high;
      low = {1'b0, bytes_low_sum} + 5'd1 - 5'(n);
      if (low[4]) begin
        high = bytes_high_less;
      end else if (low[3]) begin
        high = bytes_high_more;
      end else begin
        high = bytes_high_sum;
      end
      candidate_bytes[n] = {high, low[2:0]};
    end

    // Charge of f bytes
    for (int f = 0; f <= 6; f++) begin
      if (clamped[f]) begin
        tokens_next[f] = {token_cap, 8'd0};
      end else if (fraction_sum[8]) begin
        tokens_next[f] = {candidate_bytes[f], fraction_sum[7:0]};
      end else begin
        tokens_next[f] = {candidate_bytes[f + 1], fraction_sum[7:0]};
      end
    end

    for (int f = 1; f <= 6; f++) begin
      tokens_cover[f] = (|tokens[19:11]) | (tokens[10:8] >= 3'(f));
    end
  end

  // Eligibility
  assign eligible   = enable & head_valid & credit_available & {8{room}};
  assign competitor = eligible & quantum_set;
  assign positive   = competitor & deficit_positive;

  // Control priority under the token bucket
  always_comb begin
    case (head_fill[CTL])
      3'd2:    ctl_covered = tokens_cover[2];
      3'd3:    ctl_covered = tokens_cover[3];
      3'd4:    ctl_covered = tokens_cover[4];
      3'd5:    ctl_covered = tokens_cover[5];
      3'd6:    ctl_covered = tokens_cover[6];
      default: ctl_covered = tokens_cover[1];
    endcase
  end

  assign priority_grant = eligible[CTL] & ctl_covered;

  // Both round-robin searches in parallel
  assign any_positive      = |positive;
  assign positive_pick     = round_robin_search(positive, pointer_mask);
  assign competitor_pick   = round_robin_search(competitor, pointer_mask);
  assign round_robin_grant = priority_grant ? 8'd0 : (any_positive ? positive_pick : competitor_pick);
  assign topup             = (priority_grant | any_positive) ? 8'd0 : competitor;

  // Grant
  assign grant = priority_grant ? 8'(1 << CTL) : round_robin_grant;

  // Credits
  // The error flags change only with a clear or a return at the limit. The return is
  // an error only without a grant, which comes late in the cycle, so the gate opens on
  // any return at the limit.
  assign error_load = (|error_clear) | (|(credit_return & at_limit));

  lmx_clkgate u_error_gate (
    .clk     (clk),
    .en      (error_load),
    .test_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_error <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        credit_error[i] <= (credit_error[i] & ~error_clear[i])
                         | (credit_return[i] & ~credit_reload[i] & ~grant[i] & at_limit[i]);
      end
    end
  end

  // One clock gate per stream for its credit and deficit. The credit changes only with
  // a reload, a return or a grant; the deficit only when an empty stream clears it, or
  // with a grant or top-up. An empty stream's deficit is mostly 0 already, and a clear
  // is needed only when it is not. The grant and the top-up come late in the cycle, at
  // the end of the grant loop; each needs an eligible stream, which is known from
  // flops, so the gate opens on that instead. A deficit is not 0 when it is above 0,
  // which its stored sign test gives, or below 0, which its sign bit gives; that
  // replaces a 13-input OR in front of the gate's early enable.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stream_load[i] = credit_reload[i] | credit_return[i] | eligible[i]
                     | (stream_empty[i] & (deficit_positive[i] | deficit[i][12]));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_stream
    logic        stream_clk;
    logic [9:0]  count;
    logic        available;
    logic [12:0] value;
    logic        value_positive;

    lmx_clkgate u_gate (
      .clk     (clk),
      .en      (stream_load[i]),
      .test_en (scan_en),
      .gclk    (stream_clk)
    );

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        count     <= '0;
        available <= 1'b0;
      end else begin
        count     <= grant[i] ? credit_if_grant[i] : credit_if_idle[i];
        available <= grant[i] ? available_if_grant[i] : available_if_idle[i];
      end
    end

    // The sign test of each candidate is registered with it, so the next cycle starts
    // the arbitration from a flop.
    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        value          <= '0;
        value_positive <= 1'b0;
      end else begin
        if (stream_empty[i]) begin
          value          <= '0;
          value_positive <= 1'b0;
        end else if (round_robin_grant[i]) begin
          value          <= topup[i] ? topup_charged[i] : deficit_charged[i];
          value_positive <= topup[i] ? topup_charged_positive[i] : charged_positive[i];
        end else if (topup[i]) begin
          value          <= deficit_topup[i];
          value_positive <= topup_positive[i];
        end
      end
    end

    assign credit[i]           = count;
    assign credit_available[i] = available;
    assign deficit[i]          = value;
    assign deficit_positive[i] = value_positive;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      credit_count[i] = {1'b0, credit[i]};
    end
  end

  // Round-robin pointer as a mask of streams at or after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_mask <= '1;
    end else if (|round_robin_grant) begin
      pointer_mask <= at_or_after(round_robin_grant);
    end
  end

  // Token bucket
  // The bucket changes only below its cap, where each cycle adds the rate, or with a
  // priority grant. A full bucket with no grant stays full. The grant comes late in the
  // cycle; it needs an eligible control stream, which is known from flops, so the gate
  // opens on that instead.
  assign tokens_full = tokens == {token_cap, 8'd0};
  assign tokens_load = eligible[CTL] | ~tokens_full;

  lmx_clkgate u_tokens_gate (
    .clk     (clk),
    .en      (tokens_load),
    .test_en (scan_en),
    .gclk    (tokens_clk)
  );

  always_ff @(posedge tokens_clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
    end else if (priority_grant) begin
      case (head_fill[CTL])
        3'd2:    tokens <= tokens_next[2];
        3'd3:    tokens <= tokens_next[3];
        3'd4:    tokens <= tokens_next[4];
        3'd5:    tokens <= tokens_next[5];
        3'd6:    tokens <= tokens_next[6];
        default: tokens <= tokens_next[1];
      endcase
    end else begin
      tokens <= tokens_next[0];
    end
  end

endmodule
