// ============================================================================
// load_rate_binds_current.sv: load rate probes on the register groups of the
// checkout's RTL that no clock gate serves, hold 8 or more bits over their
// unit's instances, and have no twin in release 1.2's RTL
// ============================================================================
// Read by make load-rate (flow/load_rate.mk) with the checkout's RTL, beside
// flow/load_rate_binds.sv on release 1.2's. The groups are release 1.4's
// (LMX design specification, section 16): the output register, the macro
// enable registers and the two-port read address, and the credit return
// register at the ports. KIND and the conditions as in load_rate_binds.sv;
// keep one bind per statement, with .load last.

// ----------------------------------------------------------------------------
// lmx_link_fifo: output register
// ----------------------------------------------------------------------------

// link_data: if (load)
bind lmx_link_fifo load_rate_probe #(.REGISTER("link_data"), .CLOCK("clk"), .BITS(64), .KIND("enable"))
  u_load_rate_link_data (.clk(clk), .rst_n(rst_n), .load(load));

// ----------------------------------------------------------------------------
// lmx_queue_sp: macro enable registers, every cycle
// ----------------------------------------------------------------------------

// bank_ren <= ren_next
bind lmx_queue_sp load_rate_probe #(.REGISTER("bank_ren"), .CLOCK("clk"), .BITS(2), .KIND("every-cycle"))
  u_load_rate_bank_ren (.clk(clk), .rst_n(rst_n), .load(ren_next != bank_ren));

// bank_wen <= wen_next
bind lmx_queue_sp load_rate_probe #(.REGISTER("bank_wen"), .CLOCK("clk"), .BITS(2), .KIND("every-cycle"))
  u_load_rate_bank_wen (.clk(clk), .rst_n(rst_n), .load(wen_next != bank_wen));

// ----------------------------------------------------------------------------
// lmx_queue_tp: read port address, every cycle
// ----------------------------------------------------------------------------

// b_addr <= addr_b_next
bind lmx_queue_tp load_rate_probe #(.REGISTER("b_addr"), .CLOCK("clk"), .BITS(8), .KIND("every-cycle"))
  u_load_rate_b_addr (.clk(clk), .rst_n(rst_n), .load(addr_b_next != b_addr));

// ----------------------------------------------------------------------------
// lmx: credit returns, registered at the ports every cycle
// ----------------------------------------------------------------------------

// credit_return <= crd_inc
bind lmx load_rate_probe #(.REGISTER("credit_return"), .CLOCK("clk"), .BITS(8), .KIND("every-cycle"))
  u_load_rate_credit_return (.clk(clk), .rst_n(clk_rst_n), .load(crd_inc != credit_return));
