// Error log record capture and write buffer of one channel.
module rrp_reorder_log
  import rrp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic [BANKS-1:0]             rec_valid,
  input  logic [BANKS-1:0][2:0]        rec_event,
  input  logic [BANKS-1:0][SLOT_W-1:0] rec_slot,
  input  logic [BANKS-1:0]             rec_gen,
  input  logic [BANKS-1:0]             rec_replay,
  input  logic                         write_go,
  output logic                         head_valid,
  output logic [31:0]                  head_record,
  output logic [LOG_PTR_W-1:0]         write_index,
  output logic [LOG_PTR_W:0]           count
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;

  logic [31:0]      buffer [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   used;
  logic [15:0]      sequence_number;
  logic [LOG_PTR_W:0] admitted;

  // ADMISSION
  // Records of one cycle are taken in bank order. When the buffer or the 128-record
  // limit runs out, the rest are dropped but still use up a sequence number, so a
  // gap in the numbers shows the loss.
  logic [BANKS-1:0] take;
  logic [PTR_W:0]   taken;
  logic [2:0]       seen;
  logic [PTR_W:0]   room;
  logic [31:0]      record_word [BANKS];
  logic [PTR_W-1:0] record_ptr [BANKS];

  // Room leaves out this cycle's write, so admission does not wait on the tag memory port.
  assign room = (PTR_W + 1)'(DEPTH) - used;

  always_comb begin
    taken = '0;
    seen = '0;
    for (int b = 0; b < BANKS; b++) begin
      take[b] = 1'b0;
      record_ptr[b] = write_ptr + PTR_W'(taken);
      record_word[b] = {rec_event[b], rec_slot[b], rec_gen[b], rec_slot[b][2:0], rec_replay[b],
                        sequence_number + 16'(seen)};
      if (rec_valid[b]) begin
        take[b] = taken < room && (admitted + (LOG_PTR_W + 1)'(taken)) < (LOG_PTR_W + 1)'(LOG_ENTRIES);
        seen = seen + 3'd1;
        if (take[b]) begin
          taken = taken + (PTR_W + 1)'(1);
        end
      end
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      read_ptr <= '0;
      write_ptr <= '0;
      used <= '0;
      sequence_number <= '0;
      admitted <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(taken);
      used <= used + taken - (PTR_W + 1)'(write_go);
      admitted <= admitted + (LOG_PTR_W + 1)'(taken);
      if (sequence_number <= 16'hFFFF - 16'(seen)) begin
        sequence_number <= sequence_number + 16'(seen);
      end else begin
        sequence_number <= 16'hFFFF;
      end
      if (write_go) begin
        read_ptr <= read_ptr + PTR_W'(1);
        count <= count + (LOG_PTR_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (take[b] && enable) begin
        buffer[record_ptr[b]] <= record_word[b];
      end
    end
  end

  assign head_valid = used != '0;
  assign head_record = buffer[read_ptr];
  assign write_index = count[LOG_PTR_W-1:0];

endmodule
