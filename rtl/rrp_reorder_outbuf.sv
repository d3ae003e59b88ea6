// Four-entry return buffer of one channel with two registered head entries.
module rrp_reorder_outbuf
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SECTOR_W-1:0] in_data,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [STATUS_W-1:0] in_status,
  input  logic                ready,
  output logic                out_valid,
  output logic [SECTOR_W-1:0] out_data,
  output logic [TAG_W-1:0]    out_tag,
  output logic [STATUS_W-1:0] out_status,
  output logic [2:0]          count
);

  localparam int BACK = 2;
  localparam int ENTRY_W = SECTOR_W + TAG_W + STATUS_W;

  logic [ENTRY_W-1:0] head_mem [2];
  logic [1:0]         head_full;
  logic               head_read;
  logic               head_write;
  logic [ENTRY_W-1:0] back_mem [BACK];
  logic               back_read;
  logic               back_write;
  logic [1:0]         back_count;
  logic               back_empty;
  logic               head_pop;
  logic               head_load;
  logic               back_pop;
  logic               back_push;
  logic               back_load;
  logic [ENTRY_W-1:0] in_entry;
  logic [ENTRY_W-1:0] head_next;

  assign in_entry = {in_data, in_tag, in_status};
  assign back_empty = back_count == 2'd0;

  // The head entries form a two-entry queue in front of the backing entries. An empty head entry
  // loads whatever is next, whether or not the port takes a word in the same cycle, so ret_ready
  // reaches only the head flags and the read pointer, never an enable of the wide entries.
  assign head_pop = ready && head_full[head_read];
  assign head_load = !head_full[head_write] && (in_valid || !back_empty);
  assign back_pop = head_load && !back_empty;
  assign back_push = in_valid && !(head_load && back_empty);
  assign head_next = back_empty ? in_entry : back_mem[back_read];

  // The free backing entry takes every arriving word, whether or not it goes on to a head entry.
  // With both backing entries full, the arriving word takes the one that moves to a head entry.
  assign back_load = in_valid && (back_count != 2'(BACK) || back_pop);

  assign out_valid = head_full[head_read];
  assign {out_data, out_tag, out_status} = head_mem[head_read];
  assign count = {1'b0, back_count} + {2'b00, head_full[0]} + {2'b00, head_full[1]};

  // HEAD ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= '0;
      head_read <= 1'b0;
      head_write <= 1'b0;
    end else begin
      if (head_load) begin
        head_full[head_write] <= 1'b1;
        head_write <= !head_write;
      end
      if (head_pop) begin
        head_full[head_read] <= 1'b0;
        head_read <= !head_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_mem[head_write] <= head_next;
    end
  end

  // BACKING ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_read <= 1'b0;
      back_write <= 1'b0;
      back_count <= '0;
    end else begin
      if (back_push) begin
        back_write <= !back_write;
      end
      if (back_pop) begin
        back_read <= !back_read;
      end
      back_count <= back_count + 2'(back_push) - 2'(back_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (back_load) begin
      back_mem[back_write] <= in_entry;
    end
  end

  // A word arrives only while the count leaves room for it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> count < 3'(BACK + 2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) back_push && back_count == 2'(BACK) |-> back_pop);

endmodule
