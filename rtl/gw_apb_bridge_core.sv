// ===================================================================
// gw_apb_bridge_core.sv
// Core side of the register bridge
// ===================================================================

module gw_apb_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Request from the APB side
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,

  // Response to the APB side
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        core_reset,

  // Register file access
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic req_sync;
  logic busy;
  logic pending;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  gw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // The core reset is asserted asynchronously, so its state passes two
  // stages before any decision here depends on it. The flag is 1 in
  // reset, which lets a synchronizer leaving its own reset report a
  // running core, so an access that waited through presetn is taken.
  logic core_held;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) core_held <= 1'b1;
    else             core_held <= 1'b0;
  end

  gw_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_held),
    .q     (core_reset)
  );

  assign pending = req_sync != ack_toggle;

  // ---------------------------------------------------------------
  // Handshake and access sequencing
  // ---------------------------------------------------------------
  // While the core is in reset every pending request is acknowledged
  // as refused, so the toggles are equal again when the core returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      rsp_rdata  <= '0;
      rsp_error  <= 1'b0;
      busy       <= 1'b0;
      acc_valid  <= 1'b0;
      acc_write  <= 1'b0;
      acc_addr   <= '0;
      acc_wdata  <= '0;
    end else begin
      acc_valid <= 1'b0;

      if (core_reset) begin
        busy <= 1'b0;
        if (pending) begin
          ack_toggle <= req_sync;
          rsp_rdata  <= '0;
          rsp_error  <= 1'b1;
        end
      end else if (busy) begin
        if (acc_done) begin
          ack_toggle <= ~ack_toggle;
          rsp_rdata  <= acc_rdata;
          rsp_error  <= acc_error;
          busy       <= 1'b0;
        end
      end else if (pending) begin
        acc_valid <= 1'b1;
        acc_write <= req_write;
        acc_addr  <= req_addr;
        acc_wdata <= req_wdata;
        busy      <= 1'b1;
      end
    end
  end

endmodule
