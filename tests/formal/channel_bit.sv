// Core front of one channel, with its channel number asserted on every sector it offers.
module channel_bit
  import rrp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    dfi_rst_n,
  input logic                    iss_valid,
  input logic [CMD_W-1:0]        iss_cmd,
  input logic [FIFO_PTR_W:0]     fifo_count,
  input logic [FIFO_ENTRY_W-1:0] fifo_rdata,
  input logic                    fifo_rvalid,
  input logic [SLOT_W-1:0]       alloc_base,
  input logic                    slot_ok,
  input logic [SLOTS-1:0]        slot_gen,
  input logic                    sec_ready
);

  // DESIGN UNDER PROOF
  // The front is read on its own with its assertions left out, because the reader does not take
  // their form. This instance then picks up that copy, built for the same CHANNEL.
  logic                iss_ready;
  logic                iss_slot_ok;
  logic                fifo_pop;
  logic                acc_valid;
  logic [1:0]          acc_kind;
  logic [SLOT_W-1:0]   acc_slot;
  logic                acc_gen;
  logic [CMD_W-1:0]    acc_cmd;
  logic                sec_valid;
  logic [SECTOR_W-1:0] sec_data;
  logic [CHECK_W-1:0]  sec_check;
  logic [META_W-1:0]   sec_meta;
  logic [EV_W-1:0]     events;

  rrp_core_front u_front (.*);

  // ENVIRONMENT
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // CHANNEL BIT
  always_comb begin
    if (started && sec_valid) begin
      assert (sec_meta[META_CHANNEL_BIT] == 1'(CHANNEL));
    end
  end

endmodule
