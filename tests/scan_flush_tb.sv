// ============================================================================
// scan_flush_tb.sv: scan chain flush test of the lmx netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 2048;
  localparam int  PATTERN    = 256;
  localparam real PERIOD     = 40.0;

  // Ports
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        vid0_tvalid, vid1_tvalid, vid2_tvalid, vid3_tvalid;
  wire         vid0_tready, vid1_tready, vid2_tready, vid3_tready;
  logic [63:0] vid0_tdata, vid1_tdata, vid2_tdata, vid3_tdata;
  logic [7:0]  vid0_tkeep, vid1_tkeep, vid2_tkeep, vid3_tkeep;
  logic        vid0_tlast, vid1_tlast, vid2_tlast, vid3_tlast;
  logic        vid0_tuser, vid1_tuser, vid2_tuser, vid3_tuser;
  logic        eth_tvalid;
  wire         eth_tready;
  logic [63:0] eth_tdata;
  logic [7:0]  eth_tkeep;
  logic        eth_tlast;
  logic        eth_tuser;
  logic        aud0_tvalid, aud1_tvalid;
  wire         aud0_tready, aud1_tready;
  logic [31:0] aud0_tdata, aud1_tdata;
  logic [3:0]  aud0_tkeep, aud1_tkeep;
  logic        aud0_tlast, aud1_tlast;
  logic        ctl_tvalid;
  wire         ctl_tready;
  logic [31:0] ctl_tdata;
  logic [3:0]  ctl_tkeep;
  logic        ctl_tlast;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  logic [11:0] s_axil_araddr;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         link_valid;
  wire  [63:0] link_data;
  logic        phy_ready;
  logic [7:0]  crd_inc;

  // lmx_q1k's netlist where the run defines LMX_MACROS_512, else lmx's;
  // both have lmx's ports
`ifdef LMX_MACROS_512
  lmx_q1k dut (.*);
`else
  lmx dut (.*);
`endif

  // Shift clocks: both ports in phase, each stopped on its own while low
  logic shift_clock;
  logic clk_on;
  logic aclk_on;

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD / 2) shift_clock = ~shift_clock;
  end

  assign clk  = shift_clock & clk_on;
  assign aclk = shift_clock & aclk_on;

  int expected [CHAINS];
  bit sent     [CHAINS][MAX_LENGTH + PATTERN];
  int longest;
  int errors;

  task automatic fault(input string text);
    errors++;
    if (errors <= 20) begin
      $display("scan-flush: %s", text);
    end
  endtask

  // Length of the chains in mask: a zero flush longer than any chain, then
  // one marker bit counted in shift cycles. Chains outside the mask must
  // hold their output.
  task automatic measure(input logic [CHAINS-1:0] mask, input string clocks);
    int         measured [CHAINS];
    logic [7:0] held;
    held = scan_out;
    scan_in = '0;
    repeat (longest + 16) @(negedge shift_clock);
    for (int k = 0; k < CHAINS; k++) begin
      if (mask[k] && scan_out[k] !== 1'b0) begin
        fault($sformatf("%s: chain %0d: scan_out is %b after the zero flush", clocks, k, scan_out[k]));
      end
    end
    scan_in = mask;
    @(negedge shift_clock);
    scan_in = '0;
    measured = '{default: 0};
    for (int cycle = 1; cycle <= longest + 16; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (!mask[k] && scan_out[k] !== held[k]) begin
          fault($sformatf("%s: chain %0d: scan_out moved in cycle %0d", clocks, k, cycle));
          held[k] = scan_out[k];
        end else if (mask[k] && measured[k] == 0 && scan_out[k] !== 1'b0) begin
          if (scan_out[k] === 1'b1) begin
            measured[k] = cycle;
          end else begin
            fault($sformatf("%s: chain %0d: scan_out is %b in cycle %0d", clocks, k, scan_out[k], cycle));
          end
        end
      end
      @(negedge shift_clock);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (mask == '1) begin
        $display("scan-flush: chain %0d: %0d flip-flops shifted, %0d traced", k, measured[k], expected[k]);
      end
      if (mask[k]) begin
        if (measured[k] != expected[k]) begin
          fault($sformatf("%s: chain %0d: length %0d, traced %0d", clocks, k, measured[k], expected[k]));
        end
      end
    end
  endtask

  initial begin
    int lfsr;

    // Functional inputs idle
    {vid0_tvalid, vid1_tvalid, vid2_tvalid, vid3_tvalid, eth_tvalid, aud0_tvalid, aud1_tvalid, ctl_tvalid} = '0;
    {vid0_tdata, vid1_tdata, vid2_tdata, vid3_tdata, eth_tdata} = '0;
    {vid0_tkeep, vid1_tkeep, vid2_tkeep, vid3_tkeep, eth_tkeep} = '0;
    {vid0_tlast, vid1_tlast, vid2_tlast, vid3_tlast, eth_tlast} = '0;
    {vid0_tuser, vid1_tuser, vid2_tuser, vid3_tuser, eth_tuser} = '0;
    {aud0_tdata, aud1_tdata, ctl_tdata} = '0;
    {aud0_tkeep, aud1_tkeep, ctl_tkeep} = '0;
    {aud0_tlast, aud1_tlast, ctl_tlast} = '0;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb} = '0;
    {s_axil_bready, s_axil_arvalid, s_axil_araddr, s_axil_rready} = '0;
    phy_ready = 1'b0;
    crd_inc   = '0;

    // Shift mode, reset released, both clocks running
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    scan_in   = '0;
    clk_on    = 1'b1;
    aclk_on   = 1'b1;

    // Traced chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $fatal(1, "scan-flush: FAIL: no +length%0d", k);
      end
      if (expected[k] < 1 || expected[k] > MAX_LENGTH - PATTERN) begin
        $fatal(1, "scan-flush: FAIL: chain %0d length %0d out of range", k, expected[k]);
      end
      longest = expected[k] > longest ? expected[k] : longest;
    end

    // Lengths with both clocks
    measure('1, "both clocks");

    // Pattern: a pseudo-random bit stream on each chain, checked at
    // scan_out after the traced length
    lfsr = 32'h1ace_b00c;
    for (int cycle = 1; cycle < longest + PATTERN; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[k][cycle] = lfsr[0];
        scan_in[k] = lfsr[0];
      end
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= expected[k] && cycle < expected[k] + PATTERN) begin
          if (scan_out[k] !== sent[k][cycle - expected[k] + 1]) begin
            fault($sformatf("pattern: chain %0d: scan_out %b in cycle %0d, shifted in %b", k, scan_out[k], cycle,
                            sent[k][cycle - expected[k] + 1]));
          end
        end
      end
    end

    // Clock domains: chains 0 to 6 shift on clk alone, chain 7 on aclk alone
    aclk_on = 1'b0;
    measure(8'h7f, "clk alone");
    aclk_on = 1'b1;
    clk_on  = 1'b0;
    measure(8'h80, "aclk alone");

    if (errors == 0) begin
      $display("scan-flush: PASS: %0d chains, %0d-bit pattern each", CHAINS, PATTERN);
      $finish;
    end
    $fatal(1, "scan-flush: FAIL: %0d errors", errors);
  end

endmodule
