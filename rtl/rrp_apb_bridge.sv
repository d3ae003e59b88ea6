// APB3 slave that carries register accesses into the core clock domain.
module rrp_apb_bridge (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_rst_n,   // core reset seen in the APB domain
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_core
);

  // An access is pending while req_toggle and ack_toggle differ. The link
  // handshake lets the APB side start only after the core side has taken
  // over the current req_toggle level following a reset of either side, so
  // that a toggle flipped by a reset is never taken for a new access.
  logic        link;             // APB side ready for accesses
  logic        link_ack;         // core side idle and following the link
  logic        req_toggle;
  logic        ack_toggle;
  logic        hold_write;       // held for the core side while pending
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] resp_rdata;       // held for the APB side after the acknowledge
  logic        resp_error;

  // APB SIDE
  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_UP,
    IDLE,
    BUSY
  } apb_state_t;

  apb_state_t apb_state;
  logic       link_ack_apb;
  logic       ack_toggle_apb;
  logic       aborted;

  // The acknowledge word crosses as one value, so the APB side never acts on a mix of an
  // old link_ack and a new ack_toggle, which a core reset changes together.
  rrp_sync_word #(.WIDTH(2)) u_apb_sync (
    .clk (pclk),
    .d   ({link_ack, ack_toggle}),
    .q   ({link_ack_apb, ack_toggle_apb})
  );

  rrp_sync #(.WIDTH(1)) u_irq_sync (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq)
  );

  logic apb_start;

  assign apb_start = apb_state == IDLE && core_rst_n && link_ack_apb && psel && penable && !pready
                     && !aborted && ack_toggle_apb == req_toggle;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_state <= LINK_DOWN;
      link <= 1'b0;
      req_toggle <= 1'b0;
      aborted <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (!core_rst_n) begin
        apb_state <= LINK_DOWN;
        link <= 1'b0;
        if (apb_state == BUSY) begin
          aborted <= 1'b1;
        end
      end else begin
        case (apb_state)
          LINK_DOWN: begin
            if (!link_ack_apb) begin
              apb_state <= LINK_UP;
              link <= 1'b1;
            end
          end
          LINK_UP: begin
            if (link_ack_apb) begin
              apb_state <= IDLE;
            end
          end
          IDLE: begin
            // An access cut by a core reset ends with an error, because it
            // may or may not have taken effect before the reset.
            if (psel && penable && !pready && aborted) begin
              aborted <= 1'b0;
              pready <= 1'b1;
              pslverr <= 1'b1;
            end
            if (!link_ack_apb) begin
              apb_state <= LINK_DOWN;
            end else if (apb_start) begin
              apb_state <= BUSY;
              req_toggle <= ~req_toggle;
            end
          end
          BUSY: begin
            // The core side drops link_ack in its reset, which can be seen here before the
            // core reset itself, and clears ack_toggle at the same time.
            if (!link_ack_apb) begin
              apb_state <= LINK_DOWN;
              aborted <= 1'b1;
            end else if (ack_toggle_apb == req_toggle) begin
              apb_state <= IDLE;
              pready <= 1'b1;
              pslverr <= resp_error;
              prdata <= resp_rdata;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_start) begin
      hold_write <= pwrite;
      hold_addr <= paddr;
      hold_wdata <= pwdata;
    end
  end

  // CORE SIDE
  logic link_core;
  logic req_toggle_core;
  logic core_busy;

  // An APB reset clears link and req_toggle at one edge. Crossing them as one word keeps the
  // core side from seeing the new req_toggle with the old link and starting the held access.
  rrp_sync_word #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({link, req_toggle}),
    .q   ({link_core, req_toggle_core})
  );

  logic core_start;

  assign core_start = !core_busy && link_ack && link_core && req_toggle_core != ack_toggle;

  // The reset clears ack_toggle to a constant: the synchronized request toggle has no reset and is
  // unknown until the request word has crossed. The unlinked branch below takes the request level
  // before the link comes up again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      link_ack <= 1'b0;
      core_busy <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= core_start;
      if (core_busy) begin
        if (!link_core) begin
          link_ack <= 1'b0;
        end
        if (reg_ack) begin
          core_busy <= 1'b0;
          ack_toggle <= ~ack_toggle;
        end
      end else if (!link_ack || !link_core) begin
        ack_toggle <= req_toggle_core;
        link_ack <= link_core;
      end else if (core_start) begin
        core_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
    if (core_busy && reg_ack) begin
      resp_rdata <= reg_rdata;
      resp_error <= reg_error;
    end
  end

endmodule
