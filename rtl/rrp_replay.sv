// Reissue port: per-channel request queues shared round-robin towards the scheduler.
module rrp_replay
  import rrp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CHANNELS-1:0]              rq_valid,
  output logic [CHANNELS-1:0]              rq_ready,
  input  logic [CHANNELS-1:0][RPL_W-1:0]   rq_cmd,
  output logic                             rpl_valid,
  input  logic                             rpl_ready,
  output logic [RPL_W-1:0]                 rpl_cmd,
  output logic [CHANNELS-1:0][EV_W-1:0]    events
);

  localparam int DEPTH = 2;

  // REQUEST QUEUES
  logic [RPL_W-1:0]    queue_mem [CHANNELS][DEPTH];
  logic [CHANNELS-1:0] queue_read;
  logic [CHANNELS-1:0] queue_write;
  logic [1:0]          queue_count [CHANNELS];
  logic [CHANNELS-1:0] queue_empty;
  logic [CHANNELS-1:0] push;
  logic [CHANNELS-1:0] pop;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      queue_empty[ch] = queue_count[ch] == 2'd0;
      push[ch] = rq_valid[ch] && rq_ready[ch];
    end
  end

  // ARBITRATION
  // The output register loads on rpl_ready or when empty, and the channel choice
  // uses only queue state, so rpl_ready reaches enables alone.
  logic                load;
  logic                last_channel;
  logic                choice;
  logic                choice_valid;

  assign load = rpl_ready || !rpl_valid;

  always_comb begin
    choice_valid = queue_empty != '1;
    if (!queue_empty[0] && !queue_empty[1]) begin
      choice = !last_channel;
    end else begin
      choice = queue_empty[0];
    end
    pop = '0;
    pop[choice] = load && choice_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        queue_count[ch] <= '0;
      end
      rq_ready <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (push[ch]) begin
          queue_write[ch] <= !queue_write[ch];
        end
        if (pop[ch]) begin
          queue_read[ch] <= !queue_read[ch];
        end
        queue_count[ch] <= queue_count[ch] + 2'(push[ch]) - 2'(pop[ch]);
        // Ready counts a push in this cycle but no pop, so it never overstates room.
        rq_ready[ch] <= queue_count[ch] + 2'(push[ch]) < 2'(DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (push[ch]) begin
        queue_mem[ch][queue_write[ch]] <= rq_cmd[ch];
      end
    end
  end

  // REISSUE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
      last_channel <= 1'b1;
    end else if (load) begin
      rpl_valid <= choice_valid;
      if (choice_valid) begin
        last_channel <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && choice_valid) begin
      rpl_cmd <= queue_mem[choice][queue_read[choice]];
    end
  end

  // EVENTS
  logic [CHANNELS-1:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        sent[ch] <= rpl_valid && rpl_ready && rpl_cmd[RPL_CHANNEL_BIT] == 1'(ch);
      end
    end
  end

  always_comb begin
    events = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      events[ch][EV_REISSUE] = sent[ch];
    end
  end

endmodule
