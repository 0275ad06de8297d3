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

  logic       req_sync;
  logic       busy;
  logic       pending;
  logic       issue;
  logic [1:0] done_delay;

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
  //
  // A response that the core reset meets as it is loaded can be torn.
  // It is taken two cycles after acc_done, by which time core_reset
  // shows any reset that began before the load, and such a response is
  // refused instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      rsp_rdata  <= '0;
      rsp_error  <= 1'b0;
      busy       <= 1'b0;
      issue      <= 1'b0;
      done_delay <= 2'b00;
    end else begin
      issue      <= 1'b0;
      done_delay <= {done_delay[0], acc_done};

      if (core_reset) begin
        busy <= 1'b0;
        if (pending) begin
          ack_toggle <= req_sync;
          rsp_rdata  <= '0;
          rsp_error  <= 1'b1;
        end
      end else if (busy) begin
        if (done_delay[1]) begin
          ack_toggle <= ~ack_toggle;
          rsp_rdata  <= acc_rdata;
          rsp_error  <= acc_error;
          busy       <= 1'b0;
        end
      end else if (pending) begin
        issue <= 1'b1;
        busy  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Access to the register file
  // ---------------------------------------------------------------
  // The register file is reset by rst_n alone, so nothing that it
  // samples may be cleared by presetn in mid-cycle. The access words
  // have no reset, and load only on issue, which presetn can clear but
  // never set. The valid bit belongs to the core reset. It is passed on
  // only if presetn was still high a cycle after the words were loaded,
  // so an access that presetn may have torn is dropped whole.
  logic       bridge_live;
  logic [1:0] issue_seen;

  always_ff @(posedge clk) begin
    if (issue) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bridge_live <= 1'b0;
      issue_seen  <= 2'b00;
      acc_valid   <= 1'b0;
    end else begin
      bridge_live <= rst_n;
      issue_seen  <= {issue_seen[0], issue};
      acc_valid   <= issue_seen[1] && bridge_live;
    end
  end

endmodule
