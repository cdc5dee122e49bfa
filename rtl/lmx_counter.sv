// ============================================================================
// lmx_counter.sv: 32-bit event counter with synchronous clear
// ============================================================================

module lmx_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        inc,
  output logic [31:0] count
);

  logic count_load;
  logic count_clk;

  // The count loads only on a clear or an event
  assign count_load = clear | inc;

  lmx_clkgate u_count_gate (
    .clk     (clk),
    .en      (count_load),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  // A clear and an event in the same cycle leave a count of 1
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'd0, inc};
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
