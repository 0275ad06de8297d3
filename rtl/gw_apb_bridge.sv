// ===================================================================
// gw_apb_bridge.sv
// APB to core clock register bridge
// ===================================================================

module gw_apb_bridge (
  // APB clock domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core clock domain
  input  logic        clk,
  input  logic        bridge_rst_n,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        core_reset;

  gw_apb_bridge_apb u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error),
    .core_reset   (core_reset)
  );

  gw_apb_bridge_core u_core (
    .clk        (clk),
    .rst_n      (bridge_rst_n),
    .core_rst_n (core_rst_n),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error),
    .core_reset   (core_reset),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

endmodule
