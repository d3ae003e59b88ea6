// Counts of lane use per channel, lanes out of room, and write-back bank conflicts, bound into the design.
module probe_dispatch (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] take_channel0,
  input logic [3:0] take_channel1,
  input logic [3:0] lane_room
);

  int lane_use [2][4];
  int room_low = 0;

  always @(posedge clk) if (rst_n) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (take_channel0[lane]) lane_use[0][lane]++;
      if (take_channel1[lane]) lane_use[1][lane]++;
    end
    if (lane_room != 4'hF) room_low++;
  end

  final $display("PROBE channel 0 lanes %0d %0d %0d %0d, channel 1 lanes %0d %0d %0d %0d, cycles with a lane out of room %0d",
                 lane_use[0][0], lane_use[0][1], lane_use[0][2], lane_use[0][3],
                 lane_use[1][0], lane_use[1][1], lane_use[1][2], lane_use[1][3], room_low);

endmodule

module probe_writeback (
  input logic            clk,
  input logic            rst_n,
  input logic [7:0][3:0] request,
  input logic [2:0]      queued [4]
);

  int conflicts = 0;
  int queued_max = 0;

  always @(posedge clk) if (rst_n) begin
    for (int group = 0; group < 8; group++) if ($countones(request[group]) > 1) conflicts++;
    for (int lane = 0; lane < 4; lane++) if (int'(queued[lane]) > queued_max) queued_max = queued[lane];
  end

  final $display("PROBE write-back conflicts %0d, most results queued in one lane %0d", conflicts, queued_max);

endmodule

bind rrp_dispatch probe_dispatch u_probe (.clk(clk), .rst_n(rst_n), .take_channel0(take_channel0),
                                          .take_channel1(take_channel1), .lane_room(lane_room));
bind rrp_writeback probe_writeback u_probe (.clk(clk), .rst_n(rst_n), .request(request), .queued(queued));
