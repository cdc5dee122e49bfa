// ============================================================================
// load_rate_gate_binds.sv: one load rate probe on every clock gate wrapper
// ============================================================================
// Read by make gate-rate (flow/load_rate.mk) with the checkout's RTL. Every
// instance of lmx_clkgate gets a probe whose load is the gate's enable, so
// the probe counts the cycles in which the gate passes a clock edge. The
// wrapper has no reset input: every edge of its clock counts, the reset
// cycles at the start of the run included. The clock is named after the
// wrapper's port; flow/load_rate.py tells clk from aclk by the period that
// the probe measures.

bind lmx_clkgate load_rate_probe #(.REGISTER("gclk"), .CLOCK("clk"), .BITS(1), .KIND("enable"))
  u_load_rate_gate (.clk(clk), .rst_n(1'b1), .load(en));
