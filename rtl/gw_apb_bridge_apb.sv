// ===================================================================
// gw_apb_bridge_apb.sv
// APB side of the register bridge
// ===================================================================

module gw_apb_bridge_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the core side
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // Response from the core side
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        core_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_reset_sync;

  // ---------------------------------------------------------------
  // Synchronizers from the core clock
  // ---------------------------------------------------------------
  gw_sync #(.WIDTH(2)) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({ack_toggle, core_reset}),
    .q     ({ack_sync, core_reset_sync})
  );

  // ---------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------
  // The request is launched on psel alone, so an access already in its
  // access phase when the reset is released is still taken.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      prdata     <= '0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (core_reset_sync) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              state   <= DONE;
            end else begin
              req_toggle <= ~req_toggle;
              req_write  <= pwrite;
              req_addr   <= paddr;
              req_wdata  <= pwdata;
              state      <= WAIT;
            end
          end
        end

        WAIT: begin
          if (ack_sync == req_toggle) begin
            prdata  <= rsp_rdata;
            pready  <= 1'b1;
            pslverr <= rsp_error;
            state   <= DONE;
          end
        end

        default: begin
          if (penable) begin
            prdata  <= '0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
