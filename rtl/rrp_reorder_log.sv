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
  output logic [LOG_PTR_W:0]           count,
  output logic                         urgent,      // the next write goes ahead of release reads
  output logic                         backed_up    // no new group until the buffer drains
);

  // Sized for the worst run of records: they arrive at most one per cycle on average, plus the few
  // held in the write-back queues, and drain one per cycle once urgent except in the cycles of the
  // tag pair writes still owed by groups already started when backed_up rises.
  localparam int DEPTH = 32;
  localparam int PTR_W = 5;
  localparam int URGENT_LEVEL = 4;
  localparam int BACKED_UP_LEVEL = 8;
  localparam int ENTRY_W = 3 + SLOT_W + 2;   // event, slot, generation, replay

  logic [ENTRY_W-1:0] buffer [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W:0]     used;
  logic [LOG_PTR_W:0] admitted;

  // ADMISSION
  // Records of one cycle are taken in bank order, up to the 128-record limit. None is dropped before
  // the limit, so a record's sequence number is its index in the log, added as it is written.
  logic [BANKS-1:0]   take;
  logic [PTR_W:0]     taken;
  logic [ENTRY_W-1:0] record_entry [BANKS];
  logic [PTR_W-1:0]   record_ptr [BANKS];

  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      take[b] = 1'b0;
      record_ptr[b] = write_ptr + PTR_W'(taken);
      record_entry[b] = {rec_event[b], rec_slot[b], rec_gen[b], rec_replay[b]};
      if (rec_valid[b]) begin
        take[b] = (admitted + (LOG_PTR_W + 1)'(taken)) < (LOG_PTR_W + 1)'(LOG_ENTRIES);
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
      admitted <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(taken);
      used <= used + taken - (PTR_W + 1)'(write_go);
      admitted <= admitted + (LOG_PTR_W + 1)'(taken);
      if (write_go) begin
        read_ptr <= read_ptr + PTR_W'(1);
        count <= count + (LOG_PTR_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (take[b] && enable) begin
        buffer[record_ptr[b]] <= record_entry[b];
      end
    end
  end

  // HEAD RECORD
  logic [2:0]        head_event;
  logic [SLOT_W-1:0] head_slot;
  logic              head_gen;
  logic              head_replay;

  assign {head_event, head_slot, head_gen, head_replay} = buffer[read_ptr];
  assign head_record = {head_event, head_slot, head_gen, head_slot[2:0], head_replay, 16'(count)};
  assign head_valid = used != '0;
  assign write_index = count[LOG_PTR_W-1:0];
  assign urgent = used >= (PTR_W + 1)'(URGENT_LEVEL);
  assign backed_up = used >= (PTR_W + 1)'(BACKED_UP_LEVEL);

  // CHECKS
  a_buffer_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !enable)
    used + taken - (PTR_W + 1)'(write_go) <= (PTR_W + 1)'(DEPTH));

endmodule
