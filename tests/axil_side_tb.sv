// ============================================================================
// axil_side_tb.sv: lmx_axil and its clock gate enable mutants side by side
// ============================================================================
// Built and read by tests/axil_side.py (make axil-side), which plants each
// mutant in a copy of rtl/lmx_axil.sv with the module renamed and writes
// axil_side_duts.svh: AXIL_SIDE_COUNT copies beside the RTL, their mutant
// numbers (AXIL_SIDE_IDS, those of make enable-mutants; 0 is a copy without
// a mutant) and AXIL_SIDE_INSTANCES, one AXIL_SIDE_DUT call per copy.
//
// One random AXI4-Lite master drives the RTL (instance 0) and every copy
// with the same inputs. It follows the AMBA AXI4-Lite rules: each payload
// stays steady from valid to its handshake and valid stays high until then;
// in every cycle in which a valid is low its payload changes; valid rises
// whatever ready is, so sometimes with ready high; address and data of a
// write come in either order or together; bready and rready hold each value
// for random spans. Its odds change every 500 cycles. Each instance gets its
// own register file side: read data and read error are functions of its
// own read address and of a value that changes in every cycle, the write
// error a function of its own write address, data and strobe and of that
// value.
//
// Compared with the RTL at the falling aclk edge, as the rest of the design
// and the master read them:
//   - awready, wready, bvalid, arready, rvalid and wr_en in every cycle;
//   - bresp while bvalid is high, rdata and rresp while rvalid is high;
//   - wr_addr, wr_data and wr_strb in the cycle of wr_en, which the register
//     file reads, and in the cycle after it, in whose first clk cycle the
//     settings load from the held address and data (lmx_settings);
//   - rd_addr in the cycle after the read address handshake, the only cycle
//     whose read data lmx_axil loads (u_r_gate, enable ar_held).
// Prints, per copy, its first difference or none, then the master's counts;
// the last line is AXIL-SIDE PASS, or AXIL-SIDE FAIL when the master broke a
// rule, a count of its cases is 0, or the watchdog stopped the run.

`timescale 1ns/1ps

`include "axil_side_duts.svh"

module axil_side_tb;

  localparam int N = `AXIL_SIDE_COUNT + 1;  // instance 0 is the RTL
  localparam int IDS [`AXIL_SIDE_COUNT] = `AXIL_SIDE_IDS;

  logic aclk = 1'b0;
  logic rst_n = 1'b0;

  // master
  logic        awvalid = 1'b0;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr  = '0;
  logic        rready  = 1'b0;
  logic [31:0] noise   = '0;

  // outputs and register file side of each instance
  logic        awready [N];
  logic        wready  [N];
  logic        bvalid  [N];
  logic [1:0]  bresp   [N];
  logic        arready [N];
  logic        rvalid  [N];
  logic [31:0] rdata   [N];
  logic [1:0]  rresp   [N];
  logic        wr_en   [N];
  logic [11:0] wr_addr [N];
  logic [31:0] wr_data [N];
  logic [3:0]  wr_strb [N];
  logic        wr_err  [N];
  logic [11:0] rd_addr [N];
  logic [31:0] rd_data [N];
  logic        rd_err  [N];

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  for (genvar k = 0; k < N; k++) begin : g_side
    logic [31:0] rd_mix;
    logic [31:0] wr_mix;
    assign rd_mix     = mix({20'd0, rd_addr[k]} ^ noise);
    assign rd_data[k] = mix(rd_mix);
    assign rd_err[k]  = rd_mix[1:0] == 2'b00;
    assign wr_mix     = mix({wr_strb[k], 8'd0, wr_addr[k], 8'd0} ^ wr_data[k] ^ noise);
    assign wr_err[k]  = wr_mix[1:0] == 2'b00;
  end

`define AXIL_SIDE_DUT(K, MODULE) \
  MODULE u_copy_``K ( \
    .aclk (aclk), .rst_n (rst_n), .scan_en (1'b0), \
    .s_axil_awvalid (awvalid), .s_axil_awready (awready[K]), .s_axil_awaddr (awaddr), \
    .s_axil_wvalid (wvalid), .s_axil_wready (wready[K]), .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), \
    .s_axil_bvalid (bvalid[K]), .s_axil_bready (bready), .s_axil_bresp (bresp[K]), \
    .s_axil_arvalid (arvalid), .s_axil_arready (arready[K]), .s_axil_araddr (araddr), \
    .s_axil_rvalid (rvalid[K]), .s_axil_rready (rready), .s_axil_rdata (rdata[K]), .s_axil_rresp (rresp[K]), \
    .wr_en (wr_en[K]), .wr_addr (wr_addr[K]), .wr_data (wr_data[K]), .wr_strb (wr_strb[K]), .wr_err (wr_err[K]), \
    .rd_addr (rd_addr[K]), .rd_data (rd_data[K]), .rd_err (rd_err[K]) \
  );

  `AXIL_SIDE_DUT(0, lmx_axil)
  `AXIL_SIDE_INSTANCES

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  int    cycles = 200000;
  int    cycle = 0;
  int    first_cycle [N];
  string first_what [N];
  bit    failed = 1'b0;

  function automatic void differ(int k, string what);
    if (first_cycle[k] < 0) begin
      first_cycle[k] = cycle;
      first_what[k]  = what;
    end
  endfunction

  function automatic void compare(int k, bit write_read, bit read_address_read);
    if (awready[k] !== awready[0]) differ(k, $sformatf("awready %b, RTL %b", awready[k], awready[0]));
    if (wready[k] !== wready[0]) differ(k, $sformatf("wready %b, RTL %b", wready[k], wready[0]));
    if (bvalid[k] !== bvalid[0]) differ(k, $sformatf("bvalid %b, RTL %b", bvalid[k], bvalid[0]));
    if (arready[k] !== arready[0]) differ(k, $sformatf("arready %b, RTL %b", arready[k], arready[0]));
    if (rvalid[k] !== rvalid[0]) differ(k, $sformatf("rvalid %b, RTL %b", rvalid[k], rvalid[0]));
    if (wr_en[k] !== wr_en[0]) differ(k, $sformatf("wr_en %b, RTL %b", wr_en[k], wr_en[0]));
    if (bvalid[0] === 1'b1 && bresp[k] !== bresp[0]) begin
      differ(k, $sformatf("bresp %b with bvalid, RTL %b", bresp[k], bresp[0]));
    end
    if (rvalid[0] === 1'b1 && rdata[k] !== rdata[0]) begin
      differ(k, $sformatf("rdata %08h with rvalid, RTL %08h", rdata[k], rdata[0]));
    end
    if (rvalid[0] === 1'b1 && rresp[k] !== rresp[0]) begin
      differ(k, $sformatf("rresp %b with rvalid, RTL %b", rresp[k], rresp[0]));
    end
    if (write_read) begin
      if (wr_addr[k] !== wr_addr[0] || wr_data[k] !== wr_data[0] || wr_strb[k] !== wr_strb[0]) begin
        string when;
        when = "in the cycle after the write";
        if (wr_en[0] === 1'b1) when = "in the write's cycle";
        differ(k, $sformatf("write port %s: addr %03h data %08h strb %h, RTL %03h %08h %h", when,
                            wr_addr[k], wr_data[k], wr_strb[k], wr_addr[0], wr_data[0], wr_strb[0]));
      end
    end
    if (read_address_read && rd_addr[k] !== rd_addr[0]) begin
      differ(k, $sformatf("rd_addr %03h in the cycle after the read handshake, RTL %03h", rd_addr[k], rd_addr[0]));
    end
  endfunction

  function automatic void master_fail(string what);
    if (!failed) begin
      $display("AXIL-SIDE FAIL master, aclk cycle %0d: %s", cycle, what);
    end
    failed = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------
  // odds in 1/8: valid raised per channel, bready and rready spans
  int unsigned aw_odds;
  int unsigned w_odds;
  int unsigned ar_odds;
  int unsigned together_odds;
  int unsigned span_max;
  int          bready_span = 0;
  int          rready_span = 0;

  // counts of the master's cases
  int writes = 0;
  int reads = 0;
  int address_first = 0;
  int data_first = 0;
  int together = 0;
  int aw_raised_ready = 0;
  int w_raised_ready = 0;
  int ar_raised_ready = 0;
  int aw_offered_busy = 0;
  int w_offered_busy = 0;
  int ar_offered_busy = 0;
  int bready_waits = 0;
  int rready_waits = 0;
  int write_errors = 0;
  int read_errors = 0;

  function automatic logic [11:0] new_address(logic [11:0] old);
    logic [11:0] a;
    a = 12'($urandom);
    return a == old ? ~old : a;
  endfunction

  function automatic logic [31:0] new_data(logic [31:0] old);
    logic [31:0] d;
    d = $urandom;
    return d == old ? ~old : d;
  endfunction

  function automatic void new_odds();
    int unsigned choice [4] = '{1, 3, 6, 8};
    aw_odds       = choice[$urandom_range(3)];
    w_odds        = choice[$urandom_range(3)];
    ar_odds       = choice[$urandom_range(3)];
    together_odds = choice[$urandom_range(3)];
    span_max      = $urandom_range(1, 12);
  endfunction

  initial begin
    int          seed;
    int          aw_taken_cycle;
    int          w_taken_cycle;
    bit          aw_held;
    bit          w_held;
    bit          aw_take;
    bit          w_take;
    bit          ar_take;
    bit          write_read;
    bit          after_write;
    bit          read_address_read;
    logic        awvalid_q;
    logic        wvalid_q;
    logic        arvalid_q;
    logic [11:0] awaddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic [11:0] araddr_q;
    bit          aw_steady;
    bit          w_steady;
    bit          ar_steady;
    bit          raise_aw;
    bit          raise_w;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("cycles=%d", cycles));
    for (int k = 0; k < N; k++) begin
      first_cycle[k] = -1;
      first_what[k]  = "";
    end
    new_odds();
    aw_held           = 1'b0;
    w_held            = 1'b0;
    aw_taken_cycle    = 0;
    w_taken_cycle     = 0;
    after_write       = 1'b0;
    read_address_read = 1'b0;
    aw_steady         = 1'b0;
    w_steady          = 1'b0;
    ar_steady         = 1'b0;
    awvalid_q         = 1'b0;
    wvalid_q          = 1'b0;
    arvalid_q         = 1'b0;
    awaddr_q          = awaddr;
    wdata_q           = wdata;
    wstrb_q           = wstrb;
    araddr_q          = araddr;

    // reset for four cycles, then the master from the first rising edge
    repeat (4) @(posedge aclk);
    #1;
    rst_n = 1'b1;

    while (cycle < cycles && !failed) begin
      @(negedge aclk);
      // the master's own rules, against the cycle before
      if (aw_steady && (!awvalid || awaddr !== awaddr_q)) master_fail("write address changed before its handshake");
      if (w_steady && (!wvalid || wdata !== wdata_q || wstrb !== wstrb_q)) master_fail("write data changed before its handshake");
      if (ar_steady && (!arvalid || araddr !== araddr_q)) master_fail("read address changed before its handshake");
      if (cycle > 0 && !awvalid && awaddr === awaddr_q) master_fail("write address kept in a cycle without awvalid");
      if (cycle > 0 && !wvalid && wdata === wdata_q) master_fail("write data kept in a cycle without wvalid");
      if (cycle > 0 && !arvalid && araddr === araddr_q) master_fail("read address kept in a cycle without arvalid");

      // compare every copy with the RTL
      write_read = wr_en[0] === 1'b1 || after_write;
      for (int k = 1; k < N; k++) begin
        compare(k, write_read, read_address_read);
      end

      // handshakes at the coming rising edge, and counts
      aw_take = awvalid && awready[0] === 1'b1;
      w_take  = wvalid && wready[0] === 1'b1;
      ar_take = arvalid && arready[0] === 1'b1;
      if (awvalid && !awvalid_q && awready[0] === 1'b1) aw_raised_ready++;
      if (wvalid && !wvalid_q && wready[0] === 1'b1) w_raised_ready++;
      if (arvalid && !arvalid_q && arready[0] === 1'b1) ar_raised_ready++;
      if (awvalid && awready[0] !== 1'b1 && bvalid[0] === 1'b1) aw_offered_busy++;
      if (wvalid && wready[0] !== 1'b1 && (bvalid[0] === 1'b1 || w_held)) w_offered_busy++;
      if (arvalid && arready[0] !== 1'b1 && rvalid[0] === 1'b1) ar_offered_busy++;
      if (bvalid[0] === 1'b1 && !bready) bready_waits++;
      if (rvalid[0] === 1'b1 && !rready) rready_waits++;
      if (bvalid[0] === 1'b1 && bready && bresp[0] !== 2'b00) write_errors++;
      if (rvalid[0] === 1'b1 && rready && rresp[0] !== 2'b00) read_errors++;
      if (rvalid[0] === 1'b1 && rready) reads++;
      if (aw_take) begin
        aw_held = 1'b1;
        aw_taken_cycle = cycle;
      end
      if (w_take) begin
        w_held = 1'b1;
        w_taken_cycle = cycle;
      end
      if (wr_en[0] === 1'b1) begin
        writes++;
        if (aw_taken_cycle < w_taken_cycle) address_first++;
        else if (w_taken_cycle < aw_taken_cycle) data_first++;
        else together++;
        aw_held = 1'b0;
        w_held  = 1'b0;
      end
      after_write       = wr_en[0] === 1'b1;
      read_address_read = ar_take;
      awvalid_q = awvalid;
      wvalid_q  = wvalid;
      arvalid_q = arvalid;
      awaddr_q  = awaddr;
      wdata_q   = wdata;
      wstrb_q   = wstrb;
      araddr_q  = araddr;
      aw_steady = awvalid && !aw_take;
      w_steady  = wvalid && !w_take;
      ar_steady = arvalid && !ar_take;

      // the next cycle's inputs, driven 1 ns after the rising edge
      @(posedge aclk);
      #1;
      cycle++;
      if (cycle % 500 == 0) new_odds();
      noise = $urandom;
      raise_aw = $urandom_range(7) < aw_odds;
      raise_w  = $urandom_range(7) < w_odds;
      if (!awvalid_q && !wvalid_q && $urandom_range(7) < together_odds) begin
        raise_w = raise_aw;
      end
      if (!aw_steady) begin
        awvalid = raise_aw;
        awaddr  = new_address(awaddr);
      end
      if (!w_steady) begin
        wvalid = raise_w;
        wdata  = new_data(wdata);
        wstrb  = 4'($urandom);
      end
      if (!ar_steady) begin
        arvalid = $urandom_range(7) < ar_odds;
        araddr  = new_address(araddr);
      end
      if (bready_span <= 0) begin
        bready      = ~bready;
        bready_span = $urandom_range(1, span_max);
      end
      bready_span--;
      if (rready_span <= 0) begin
        rready      = ~rready;
        rready_span = $urandom_range(1, span_max);
      end
      rready_span--;
    end

    for (int k = 1; k < N; k++) begin
      if (first_cycle[k] < 0) begin
        $display("AXIL-SIDE mutant %0d: no difference in %0d aclk cycles", IDS[k - 1], cycle);
      end else begin
        $display("AXIL-SIDE mutant %0d: first difference at aclk cycle %0d: %s", IDS[k - 1], first_cycle[k],
                 first_what[k]);
      end
    end
    $display("AXIL-SIDE master: %0d aclk cycles, seed %0d: %0d writes (%0d address first, %0d data first, %0d together), %0d reads",
             cycle, seed, writes, address_first, data_first, together, reads);
    $display("AXIL-SIDE master: valid raised with ready high: aw %0d, w %0d, ar %0d; offered while the slave is busy: aw %0d, w %0d, ar %0d",
             aw_raised_ready, w_raised_ready, ar_raised_ready, aw_offered_busy, w_offered_busy, ar_offered_busy);
    $display("AXIL-SIDE master: cycles with bvalid and bready low %0d, with rvalid and rready low %0d; SLVERR responses: write %0d, read %0d",
             bready_waits, rready_waits, write_errors, read_errors);
    if (!failed && (writes == 0 || reads == 0 || address_first == 0 || data_first == 0 || together == 0 ||
                    aw_raised_ready == 0 || w_raised_ready == 0 || ar_raised_ready == 0 ||
                    aw_offered_busy == 0 || w_offered_busy == 0 || ar_offered_busy == 0 ||
                    bready_waits == 0 || rready_waits == 0 || write_errors == 0 || read_errors == 0)) begin
      $display("AXIL-SIDE FAIL master: a case of the master never came");
      failed = 1'b1;
    end
    if (cycle != cycles && !failed) begin
      $display("AXIL-SIDE FAIL %0d of %0d cycles run", cycle, cycles);
      failed = 1'b1;
    end
    if (failed) begin
      $display("AXIL-SIDE FAIL");
    end else begin
      $display("AXIL-SIDE PASS");
    end
    $finish;
  end

  // aclk 10 ns; watchdog at twice the cycles asked
  always #5 aclk = ~aclk;

  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    #(longint'(limit) * 20 + 1000);
    $display("AXIL-SIDE FAIL watchdog: %0d of %0d cycles after %0d ns", cycle, limit, limit * 20);
    $finish;
  end

endmodule
