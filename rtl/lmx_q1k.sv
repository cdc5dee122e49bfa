// ============================================================================
// lmx_q1k.sv: link multiplexer and scheduler with deeper queues, top level
// ============================================================================
// The derivative of lmx for sources with longer bursts (LMX architecture
// plan, section 14): video and Ethernet queues of 1,024 entries over two
// 512x64 single-port macros each, the shared audio and control queue of 512
// entries over two 512x32 two-port macros, and an ID register of its own.
// Ports, clocks and function are lmx's with the reload check; the sources
// are read with LMX_MACROS_512 (the 512-word macro wrappers) and
// LMX_RELOAD_CHECK defined (design_q1k.json).

module lmx_q1k #(
  parameter int PREFETCH_DEPTH          = 3,
  parameter int TWO_PORT_PREFETCH_DEPTH = 3
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chain inputs are connected when scan is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        vid0_tvalid,
  output logic        vid0_tready,
  input  logic [63:0] vid0_tdata,
  input  logic [7:0]  vid0_tkeep,
  input  logic        vid0_tlast,
  input  logic        vid0_tuser,
  input  logic        vid1_tvalid,
  output logic        vid1_tready,
  input  logic [63:0] vid1_tdata,
  input  logic [7:0]  vid1_tkeep,
  input  logic        vid1_tlast,
  input  logic        vid1_tuser,
  input  logic        vid2_tvalid,
  output logic        vid2_tready,
  input  logic [63:0] vid2_tdata,
  input  logic [7:0]  vid2_tkeep,
  input  logic        vid2_tlast,
  input  logic        vid2_tuser,
  input  logic        vid3_tvalid,
  output logic        vid3_tready,
  input  logic [63:0] vid3_tdata,
  input  logic [7:0]  vid3_tkeep,
  input  logic        vid3_tlast,
  input  logic        vid3_tuser,
  input  logic        eth_tvalid,
  output logic        eth_tready,
  input  logic [63:0] eth_tdata,
  input  logic [7:0]  eth_tkeep,
  input  logic        eth_tlast,
  input  logic        eth_tuser,
  input  logic        aud0_tvalid,
  output logic        aud0_tready,
  input  logic [31:0] aud0_tdata,
  input  logic [3:0]  aud0_tkeep,
  input  logic        aud0_tlast,
  input  logic        aud1_tvalid,
  output logic        aud1_tready,
  input  logic [31:0] aud1_tdata,
  input  logic [3:0]  aud1_tkeep,
  input  logic        aud1_tlast,
  input  logic        ctl_tvalid,
  output logic        ctl_tready,
  input  logic [31:0] ctl_tdata,
  input  logic [3:0]  ctl_tkeep,
  input  logic        ctl_tlast,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        link_valid,
  output logic [63:0] link_data,
  input  logic        phy_ready,
  input  logic [7:0]  crd_inc
);

  lmx #(
    .PREFETCH_DEPTH          (PREFETCH_DEPTH),
    .TWO_PORT_PREFETCH_DEPTH (TWO_PORT_PREFETCH_DEPTH),
    .SP_ENTRIES              (1024),
    .TP_ENTRIES              (512),
    .ID_VALUE                (32'h4C4D_5131)
  ) u_core (
    .*
  );

endmodule
