// Control, status, event counter and error-log registers of the read-return block.
module rrp_regs
  import rrp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // REGISTER ACCESS
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [11:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic                              reg_error,

  // EVENTS AND STATUS
  input  logic [CHANNELS-1:0][EV_W-1:0]     events,
  input  logic [CHANNELS-1:0]               fifo_overflow,
  output logic                              log_enable,
  output logic                              irq,

  // ERROR LOG READS
  output logic [CHANNELS-1:0]               log_rd_valid,
  output logic [CHANNELS-1:0][LOG_PTR_W-1:0] log_rd_index,
  input  logic [CHANNELS-1:0]               log_rd_done,
  input  logic [CHANNELS-1:0][31:0]         log_rd_data,
  input  logic [CHANNELS-1:0][LOG_PTR_W:0]  log_count
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESERVED = 12'h00c;
  localparam logic [11:0] ADDR_LOG_COUNT0 = 12'h050;
  localparam logic [11:0] ADDR_LOG_COUNT1 = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h5252_5001;

  localparam int IRQ_BITS = 5;
  localparam int COUNTERS = CHANNELS * EV_W;

  // ADDRESS DECODE
  logic                  hit_id;
  logic                  hit_ctrl;
  logic                  hit_status;
  logic                  hit_reserved;
  logic                  hit_log_count;
  logic                  hit_counter;
  logic                  hit_log;
  logic [3:0]            counter_index;   // {channel, event}
  logic                  log_channel;

  assign hit_id = reg_addr == ADDR_ID;
  assign hit_ctrl = reg_addr == ADDR_CTRL;
  assign hit_status = reg_addr == ADDR_IRQ_STATUS;
  assign hit_reserved = reg_addr == ADDR_RESERVED;
  assign hit_log_count = reg_addr == ADDR_LOG_COUNT0 || reg_addr == ADDR_LOG_COUNT1;
  assign hit_counter = reg_addr >= 12'h010 && reg_addr <= 12'h04c && reg_addr[1:0] == 2'b00;
  assign hit_log = reg_addr[11:10] == 2'b01 && reg_addr[1:0] == 2'b00;
  assign counter_index = 4'(reg_addr[5:2] - 4'd4);
  assign log_channel = reg_addr[9];

  logic write_ctrl;
  logic write_status;
  logic [COUNTERS-1:0] clear_counter;

  assign write_ctrl = reg_req && reg_write && hit_ctrl;
  assign write_status = reg_req && reg_write && hit_status;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear_counter[i] = reg_req && reg_write && hit_counter && counter_index == 4'(i);
    end
  end

  // CONTROL
  logic [4:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 5'h01;
    end else if (write_ctrl) begin
      ctrl <= reg_wdata[4:0];
    end
  end

  assign log_enable = ctrl[0];

  // EVENT INPUTS
  // Events and overflow flags are registered on entry, so a counter sees an
  // event one cycle after its pulse.
  logic [CHANNELS-1:0][EV_W-1:0] events_q;
  logic [CHANNELS-1:0]           overflow_q;
  logic [CHANNELS-1:0]           overflow_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      overflow_q <= '0;
      overflow_seen <= '0;
    end else begin
      events_q <= events;
      overflow_q <= fifo_overflow;
      overflow_seen <= overflow_q;
    end
  end

  // IRQ STATUS
  // A bit that is set in the cycle of its clearing write stays set.
  logic [IRQ_BITS-1:0] status;
  logic [IRQ_BITS-1:0] status_set;

  assign status_set[0] = events_q[0][EV_UNCORRECTABLE] | events_q[1][EV_UNCORRECTABLE];
  assign status_set[1] = events_q[0][EV_POISONED] | events_q[1][EV_POISONED];
  assign status_set[2] = events_q[0][EV_CRC] | events_q[1][EV_CRC];
  assign status_set[3] = overflow_q[0] & ~overflow_seen[0];
  assign status_set[4] = overflow_q[1] & ~overflow_seen[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write_status) begin
      status <= (status & ~reg_wdata[IRQ_BITS-1:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  logic [IRQ_BITS-1:0] irq_enable;

  assign irq_enable = {ctrl[4], ctrl[4], ctrl[3], ctrl[2], ctrl[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // EVENT COUNTERS
  // A clearing write wins over an event counted in the same cycle.
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_counter[i]) begin
          counter[i] <= '0;
        end else if (events_q[i / EV_W][i % EV_W] && counter[i] != '1) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // ACCESS SEQUENCE
  // Plain registers answer one cycle after reg_req. A log read waits for
  // log_rd_done of its channel, with log_rd_valid held until then.
  logic [31:0] read_value;
  logic        log_read;

  assign log_read = reg_req && !reg_write && hit_log;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = 32'(ctrl);
    end
    if (hit_status) begin
      read_value = 32'(status);
    end
    if (hit_log_count) begin
      read_value = 32'(log_count[reg_addr[2]]);
    end
    if (hit_counter) begin
      read_value = counter[counter_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      log_rd_valid <= '0;
      log_rd_index <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (log_read) begin
        log_rd_valid[log_channel] <= 1'b1;
        log_rd_index[log_channel] <= reg_addr[8:2];
      end else if (reg_req) begin
        reg_ack <= 1'b1;
        reg_error <= !(hit_id || hit_ctrl || hit_status || hit_reserved || hit_log_count
                       || hit_counter || hit_log);
        reg_rdata <= reg_write ? '0 : read_value;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (log_rd_valid[ch] && log_rd_done[ch]) begin
          log_rd_valid[ch] <= 1'b0;
          reg_ack <= 1'b1;
          reg_error <= 1'b0;
          // Records at or above the count are stale words of an earlier log, so they read 0.
          reg_rdata <= ({1'b0, log_rd_index[ch]} < log_count[ch]) ? log_rd_data[ch] : '0;
        end
      end
    end
  end

endmodule
