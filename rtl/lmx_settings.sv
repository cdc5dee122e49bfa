// ============================================================================
// lmx_settings.sv: clk-side copies of the scheduler's settings
// ============================================================================

module lmx_settings (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             control_toggle,
  input  logic [7:0]       enable_reg,
  input  logic [15:0]      token_rate_reg,
  input  logic [11:0]      token_cap_reg,
  input  logic             quantum_toggle,
  input  logic [7:0][11:0] quantum_reg,
  input  logic             limit_toggle,
  input  logic [7:0][9:0]  credit_limit_reg,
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

  // Reset values of the register file
  localparam logic [15:0] RATE_RESET    = 16'h0100;
  localparam logic [11:0] CAP_RESET     = 12'h030;
  localparam logic [11:0] QUANTUM_RESET = 12'h060;
  localparam logic [21:0] EXCESS_RESET  = {2'd0, CAP_RESET, 8'd0} - {6'd0, RATE_RESET};

  logic [21:0] cap_less_rate_reg;
  logic [10:0] cap_less_rate_high_next_reg;

  logic control_load;
  logic quantum_load;
  logic limit_load;
  logic reload_pulse;
  logic error_pulse;
  logic command_load;
  logic control_clk;
  logic quantum_clk;
  logic limit_clk;
  logic command_clk;

  // Write indications
  // Each register group flips its toggle on a write in aclk. The pulse fills
  // the clk cycle after that aclk edge, in which the register holds its new
  // value, so each copy loads at the end of that cycle.
  lmx_toggle_pulse u_control_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (control_toggle),
    .pulse  (control_load)
  );

  lmx_toggle_pulse u_quantum_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (quantum_toggle),
    .pulse  (quantum_load)
  );

  lmx_toggle_pulse u_limit_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (limit_toggle),
    .pulse  (limit_load)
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
  // Bits [21:11] plus one, as one sum: 2,048 more than the difference
  assign cap_less_rate_reg           = {2'd0, token_cap_reg, 8'd0} - {6'd0, token_rate_reg};
  assign cap_less_rate_high_next_reg = 11'(({2'd0, token_cap_reg, 8'd0} + 22'h800 - {6'd0, token_rate_reg}) >> 11);

  lmx_clkgate u_control_gate (
    .clk     (clk),
    .en      (control_load),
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
      token_rate              <= token_rate_reg;
      token_cap               <= token_cap_reg;
      cap_less_rate           <= cap_less_rate_reg;
      cap_less_rate_high_next <= cap_less_rate_high_next_reg;
    end
  end

  // Quanta, with the test for 0 stored beside each
  lmx_clkgate u_quantum_gate (
    .clk     (clk),
    .en      (quantum_load),
    .test_en (scan_en),
    .gclk    (quantum_clk)
  );

  always_ff @(posedge quantum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        quantum[n]     <= QUANTUM_RESET;
        quantum_set[n] <= 1'b1;
      end
    end else begin
      for (int n = 0; n < 8; n++) begin
        quantum[n]     <= quantum_reg[n];
        quantum_set[n] <= |quantum_reg[n];
      end
    end
  end

  // Credit limits
  lmx_clkgate u_limit_gate (
    .clk     (clk),
    .en      (limit_load),
    .test_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        credit_limit[n] <= 10'd0;
      end
    end else begin
      credit_limit <= credit_limit_reg;
    end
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
