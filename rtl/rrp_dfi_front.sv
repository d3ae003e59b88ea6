// DFI read-data capture and per-lane CRC check in front of the clock-crossing FIFO.
module rrp_dfi_front
  import rrp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dfi_valid,
  input  logic [SECTOR_W-1:0]     dfi_data,
  input  logic [EDC_W-1:0]        dfi_edc,
  output logic                    fifo_wen,
  output logic [FIFO_ENTRY_W-1:0] fifo_wdata
);

  localparam int LANES = 2;
  localparam int BEATS = 16;
  localparam int LANE_BITS = 128;

  // Column k of mask j is bit j of the CRC of a message holding a single one at bit k.
  function automatic logic [7:0][LANE_BITS-1:0] crc_masks();
    logic [7:0][LANE_BITS-1:0] masks;
    logic [7:0] crc;
    for (int k = 0; k < LANE_BITS; k++) begin
      crc = 8'h00;
      for (int n = 0; n < LANE_BITS; n++) begin
        crc = {crc[6:0], 1'b0} ^ (((n == k) ^ crc[7]) ? 8'h07 : 8'h00);
      end
      for (int j = 0; j < 8; j++) begin
        masks[j][k] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][LANE_BITS-1:0] CRC_MASK = crc_masks();

  // CAPTURE
  logic                capture_valid;
  logic [SECTOR_W-1:0] capture_data;
  logic [EDC_W-1:0]    capture_edc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dfi_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= dfi_data;
    capture_edc <= dfi_edc;
  end

  // CRC PER LANE
  logic [LANES-1:0][LANE_BITS-1:0] lane_message;
  logic [LANES-1:0][7:0]           lane_crc;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int i = 0; i < 8; i++) begin
          lane_message[lane][8*beat + i] = capture_data[16*beat + 8*lane + i];
        end
      end
      for (int j = 0; j < 8; j++) begin
        lane_crc[lane][j] = ^(lane_message[lane] & CRC_MASK[j]);
      end
    end
  end

  logic                  crc_valid;
  logic [SECTOR_W-1:0]   crc_data;
  logic [EDC_W-1:0]      crc_received;
  logic [LANES-1:0][7:0] crc_computed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_data <= capture_data;
    crc_received <= capture_edc;
    crc_computed <= lane_crc;
  end

  // FIFO WRITE
  logic [LANES-1:0] lane_fail;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fail[lane] = crc_computed[lane] != crc_received[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wen <= 1'b0;
    end else begin
      fifo_wen <= crc_valid;
    end
  end

  always_ff @(posedge clk) begin
    fifo_wdata <= {lane_fail, crc_computed[1], crc_computed[0], crc_received, crc_data};
  end

endmodule
