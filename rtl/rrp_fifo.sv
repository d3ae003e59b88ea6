// Clock-crossing FIFO of 64 DFI bursts in five register files, with Gray pointers between the domains.
module rrp_fifo
  import rrp_pkg::*;
(
  input  logic                    wclk,
  input  logic                    wrst_n,
  input  logic                    wen,
  input  logic [FIFO_ENTRY_W-1:0] wdata,
  output logic                    overflow,
  input  logic                    rclk,
  input  logic                    rrst_n,
  output logic [FIFO_PTR_W:0]     count,
  input  logic                    pop,
  output logic [FIFO_ENTRY_W-1:0] rdata,
  output logic                    rvalid
);

  localparam int PTR_W = FIFO_PTR_W + 1;
  localparam int WORD_W = 64;
  localparam int STORE_W = FIFO_MACROS * WORD_W;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // WRITE SIDE
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_wclk;
  logic             full;
  logic             write_ok;
  logic             write_overflow;

  rrp_sync #(.WIDTH(PTR_W), .STAGES(2)) u_read_ptr_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_wclk)
  );

  assign full = write_gray == {~read_gray_wclk[PTR_W-1:PTR_W-2], read_gray_wclk[PTR_W-3:0]};
  assign write_ok = wen && !full;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      write_overflow <= 1'b0;
    end else begin
      if (write_ok) begin
        write_bin <= write_bin + 1'b1;
        write_gray <= to_gray(write_bin + 1'b1);
      end
      if (wen && full) begin
        write_overflow <= 1'b1;
      end
    end
  end

  // STORAGE
  logic [STORE_W-1:0] write_word;
  logic [STORE_W-1:0] read_word;
  logic [PTR_W-1:0]   read_bin;
  logic               read_ok;

  assign write_word = {{(STORE_W - FIFO_ENTRY_W){1'b0}}, wdata};

  for (genvar m = 0; m < FIFO_MACROS; m++) begin : g_bank
    rrp_regfile_64x64 u_bank (
      .wclk  (wclk),
      .wen   (write_ok),
      .waddr (write_bin[FIFO_PTR_W-1:0]),
      .wdata (write_word[WORD_W*m +: WORD_W]),
      .rclk  (rclk),
      .ren   (read_ok),
      .raddr (read_bin[FIFO_PTR_W-1:0]),
      .rdata (read_word[WORD_W*m +: WORD_W])
    );
  end

  // READ SIDE
  logic [PTR_W-1:0] write_gray_rclk;
  logic             read_pending;

  rrp_sync #(.WIDTH(PTR_W), .STAGES(2)) u_write_ptr_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_rclk)
  );

  assign read_ok = pop && count != '0;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      count <= '0;
      read_pending <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (read_ok) begin
        read_bin <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
      count <= from_gray(write_gray_rclk) - (read_bin + read_ok);
      read_pending <= read_ok;
      rvalid <= read_pending;
    end
  end

  always_ff @(posedge rclk) begin
    if (read_pending) begin
      rdata <= read_word[FIFO_ENTRY_W-1:0];
    end
  end

  // OVERFLOW
  logic overflow_rclk;

  rrp_sync #(.WIDTH(1), .STAGES(2)) u_overflow_sync (
    .clk (rclk),
    .d   (write_overflow),
    .q   (overflow_rclk)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      overflow <= 1'b0;
    end else if (overflow_rclk) begin
      overflow <= 1'b1;
    end
  end

endmodule
