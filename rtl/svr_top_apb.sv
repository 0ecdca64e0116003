// APB4 slave on pclk and the pclk side of the request and acknowledge crossing.
module svr_top_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB pins
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [21:0] pwdata,                   // no register has more bits
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // crossing to clk
  output logic        req,
  output logic [11:0] hold_addr,
  output logic [21:0] hold_wdata,
  output logic        hold_write,
  output logic [3:0]  hold_strb,
  input  logic        ack,
  input  logic [31:0] hold_rdata,
  input  logic        hold_error,
  input  logic        clk_ready                  // clk domain out of reset
);

  // SOUTH EDGE
  logic [11:0] port_addr;
  logic        port_sel;
  logic        port_write;
  logic [21:0] port_wdata;
  logic [3:0]  port_strb;

  always_ff @(posedge pclk) begin
    port_addr <= paddr;
    port_sel <= psel;
    port_write <= pwrite;
    port_wdata <= pwdata;
    port_strb <= pstrb;
  end

  // SYNCHRONIZERS
  // The reset flag starts at "in reset" under prst_n. It falls one cycle after the
  // synchronized clk reset state does, but rises only after three samples out of
  // reset. The two extra cycles make an access in the first cycles after either
  // reset end with pslverr for certain, instead of racing the flag.
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] ready_seen;
  logic       clk_up;

  svr_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  svr_sync u_ready_sync (
    .clk(pclk),
    .d(clk_ready),
    .q(ready_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ready_seen <= '0;
      clk_up <= 1'b0;
    end else begin
      ready_seen <= {ready_seen[0], ready_sync};
      clk_up <= ready_sync & (&ready_seen);
    end
  end

  // TRANSFER SEQUENCE
  // The edge registers delay psel by one cycle. A transfer starts on psel in
  // either phase, so that one whose setup fell in the last cycles of prst_n is
  // still taken, and penable is not needed. TAIL skips the cycle in which the
  // edge registers still show the transfer that has just completed.
  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND,
    TAIL
  } state_t;

  state_t state;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (port_sel) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!clk_up) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else if (!ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= hold_error;
            prdata <= hold_rdata;
          end else if (!clk_up) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end
        end
        RESPOND: begin
          state <= TAIL;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge pclk) begin
    if (state == IDLE && port_sel) begin
      hold_addr <= port_addr;
      hold_wdata <= port_wdata;
      hold_write <= port_write;
      hold_strb <= port_strb;
    end
  end

endmodule
