// ============================================================================
// lmx_settings.sv: clk registers of the scheduler's settings
// ============================================================================

module lmx_settings (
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
  output logic [7:0]       enable,
  output logic [15:0]      token_rate,
  output logic [11:0]      token_cap,
  output logic [21:0]      cap_less_rate,
  output logic [10:0]      cap_less_rate_high_next,
  output logic [7:0][11:0] quantum,
  output logic [7:0]       quantum_set,
  output logic [7:0][9:0]  credit_limit,
  output logic [7:0]       credit_reload,
  output logic [7:0]       error_clear
);

  // Reset values of the registers (LMX interface specification, section 6)
  localparam logic [15:0] RATE_RESET    = 16'h0100;
  localparam logic [11:0] CAP_RESET     = 12'h030;
  localparam logic [11:0] QUANTUM_RESET = 12'h060;
  localparam logic [21:0] EXCESS_RESET  = {2'd0, CAP_RESET, 8'd0} - {6'd0, RATE_RESET};

  logic [15:0] token_rate_next;
  logic [11:0] token_cap_next;
  logic [21:0] cap_less_rate_next;
  logic [10:0] cap_less_rate_high_next_next;
  logic        quantum_set_next;

  logic       setting_load;
  logic       reload_pulse;
  logic       error_pulse;
  logic       command_load;
  logic       control_clk;
  logic       command_clk;

  // Write indications
  // The register file flips the setting toggle at the aclk edge that takes
  // a write of a setting. The pulse fills the clk cycle after that edge, in
  // which the write's address and data are still held (until its response
  // is taken), so the register that the selects name loads from the write
  // data at the end of that cycle. Quanta, credit limits, token rate and
  // token cap are stored here only; STREAM_ENABLE is copied from the
  // register file.
  lmx_toggle_pulse u_setting_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (setting_toggle),
    .pulse  (setting_load)
  );

  lmx_toggle_pulse u_reload_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (credit_reload_toggle),
    .pulse  (reload_pulse)
  );

  lmx_toggle_pulse u_error_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (error_clear_toggle),
    .pulse  (error_pulse)
  );

  // Enable, token rate and cap, and the cap less the rate for the bucket's cap test
  // A write of the rate keeps the cap and a write of the cap keeps the rate.
  // Bits [21:11] plus one, as one sum: 2,048 more than the difference
  assign token_rate_next              = select_rate ? wr_data[15:0] : token_rate;
  assign token_cap_next               = select_cap ? wr_data[11:0] : token_cap;
  assign cap_less_rate_next           = {2'd0, token_cap_next, 8'd0} - {6'd0, token_rate_next};
  assign cap_less_rate_high_next_next = 11'(({2'd0, token_cap_next, 8'd0} + 22'h800 - {6'd0, token_rate_next}) >> 11);

  lmx_clkgate u_control_gate (
    .clk     (clk),
    .en      (setting_load & select_control),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable                  <= 8'h00;
      token_rate              <= RATE_RESET;
      token_cap               <= CAP_RESET;
      cap_less_rate           <= EXCESS_RESET;
      cap_less_rate_high_next <= EXCESS_RESET[21:11] + 11'd1;
    end else begin
      enable                  <= enable_reg;
      token_rate              <= token_rate_next;
      token_cap               <= token_cap_next;
      cap_less_rate           <= cap_less_rate_next;
      cap_less_rate_high_next <= cap_less_rate_high_next_next;
    end
  end

  // Quanta, one clock gate each, with the test for 0 stored beside each
  assign quantum_set_next = |wr_data[11:0];

  for (genvar n = 0; n < 8; n++) begin : g_quantum
    logic        quantum_clk;
    logic [11:0] value;
    logic        value_set;

    lmx_clkgate u_gate (
      .clk     (clk),
      .en      (setting_load & select_quantum[n]),
      .test_en (scan_en),
      .gclk    (quantum_clk)
    );

    always_ff @(posedge quantum_clk or negedge rst_n) begin
      if (!rst_n) begin
        value     <= QUANTUM_RESET;
        value_set <= 1'b1;
      end else begin
        value     <= wr_data[11:0];
        value_set <= quantum_set_next;
      end
    end

    assign quantum[n]     = value;
    assign quantum_set[n] = value_set;
  end

  // Credit limits, one clock gate each
  for (genvar n = 0; n < 8; n++) begin : g_limit
    logic       limit_clk;
    logic [9:0] value;

    lmx_clkgate u_gate (
      .clk     (clk),
      .en      (setting_load & select_limit[n]),
      .test_en (scan_en),
      .gclk    (limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 10'd0;
      end else begin
        value <= wr_data[9:0];
      end
    end

    assign credit_limit[n] = value;
  end

  // Reload and error clear commands
  // Each command acts one cycle after its pulse, the same delay as the
  // registered credit returns, so a return and a command keep their order.
  // The gate opens for the pulse and again to clear the command.
  assign command_load = reload_pulse | error_pulse | (|credit_reload) | (|error_clear);

  lmx_clkgate u_command_gate (
    .clk     (clk),
    .en      (command_load),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_reload <= 8'h00;
      error_clear   <= 8'h00;
    end else begin
      credit_reload <= {8{reload_pulse}} & credit_reload_mask;
      error_clear   <= {8{error_pulse}} & error_clear_mask;
    end
  end

endmodule
