// Sector dispatch from the two channels into free decode lanes.
module rrp_dispatch
  import rrp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [CHANNELS-1:0]                 sec_valid,
  output logic [CHANNELS-1:0]                 sec_ready,
  input  logic [CHANNELS-1:0][SECTOR_W-1:0]   sec_data,
  input  logic [CHANNELS-1:0][CHECK_W-1:0]    sec_check,
  input  logic [CHANNELS-1:0][META_W-1:0]     sec_meta,
  input  logic [LANES-1:0]                    lane_room,
  output logic [LANES-1:0]                    lane_in_valid,
  output logic [LANES-1:0][SECTOR_W-1:0]      lane_in_data,
  output logic [LANES-1:0][CHECK_W-1:0]       lane_in_check,
  output logic [LANES-1:0][META_W-1:0]        lane_in_meta
);

  // FREE LANES
  // A lane given a sector last cycle is busy this cycle, so it never sees in_valid twice running.
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] first_free;   // lowest free lane, taken by channel 0
  logic [LANES-1:0] last_free;    // highest free lane, taken by channel 1
  logic             any_free;
  logic             two_free;

  assign lane_free = lane_room & ~lane_in_valid;
  assign any_free = lane_free != '0;
  assign two_free = (lane_free & (lane_free - 1'b1)) != '0;

  always_comb begin
    first_free = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        first_free = '0;
        first_free[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    last_free = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_free[lane]) begin
        last_free = '0;
        last_free[lane] = 1'b1;
      end
    end
  end

  // READY AND CHANNEL PRIORITY
  // With one free lane only the priority channel is ready. The priority passes to the other
  // channel when that one is waiting or the priority channel was served.
  logic                priority_channel;
  logic [CHANNELS-1:0] accept;

  assign sec_ready[0] = two_free || (any_free && !priority_channel);
  assign sec_ready[1] = two_free || (any_free && priority_channel);
  assign accept = sec_valid & sec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_channel <= 1'b0;
    end else if (any_free && !two_free && (accept != '0 || sec_valid[!priority_channel])) begin
      priority_channel <= !priority_channel;
    end
  end

  // LANE INPUT REGISTERS
  logic [LANES-1:0] take_channel0;
  logic [LANES-1:0] take_channel1;

  assign take_channel0 = accept[0] ? first_free : '0;
  assign take_channel1 = accept[1] ? last_free : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= '0;
    end else begin
      lane_in_valid <= take_channel0 | take_channel1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_channel1[lane]) begin
        lane_in_data[lane] <= sec_data[1];
        lane_in_check[lane] <= sec_check[1];
        lane_in_meta[lane] <= sec_meta[1];
      end else begin
        lane_in_data[lane] <= sec_data[0];
        lane_in_check[lane] <= sec_check[0];
        lane_in_meta[lane] <= sec_meta[0];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((take_channel0 & take_channel1) == '0)
        else $error("two channels given one lane");
    end
  end

endmodule
