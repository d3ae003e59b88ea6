// Shared widths, field positions and codes of the read-return block.
package rrp_pkg;

  // SIZES
  localparam int CHANNELS = 2;
  localparam int SLOTS = 256;
  localparam int SLOT_W = 8;
  localparam int BANKS = 4;
  localparam int SECTOR_W = 256;
  localparam int CHECK_W = 32;
  localparam int EDC_W = 16;
  localparam int TAG_W = 16;
  localparam int CMD_W = 64;
  localparam int RPL_W = 48;
  localparam int ADDR_W = 34;
  localparam int STATUS_W = 3;

  // READ COMMAND FIELDS
  localparam int CMD_KIND_LSB = 62;
  localparam int CMD_SECTOR_LSB = 59;
  localparam int CMD_SLOT_LSB = 51;
  localparam int CMD_GEN_BIT = 50;
  localparam int CMD_TAG_LSB = 34;
  localparam int CMD_ADDR_LSB = 0;

  // REISSUE FIELDS
  localparam int RPL_CHANNEL_BIT = 47;
  localparam int RPL_SLOT_LSB = 39;
  localparam int RPL_GEN_BIT = 38;
  localparam int RPL_SECTOR_LSB = 35;
  localparam int RPL_CAUSE_BIT = 34;
  localparam int RPL_ADDR_LSB = 0;

  // READ KINDS
  localparam logic [1:0] KIND_NEW_CHECK = 2'd0;
  localparam logic [1:0] KIND_NEW_DATA = 2'd1;
  localparam logic [1:0] KIND_RPL_CHECK = 2'd2;
  localparam logic [1:0] KIND_RPL_DATA = 2'd3;

  // FIRST-FAILURE CAUSES
  localparam logic [1:0] FAIL_NONE = 2'd0;
  localparam logic [1:0] FAIL_CRC = 2'd1;      // data burst failed its CRC
  localparam logic [1:0] FAIL_CHECK = 2'd2;    // check burst failed or missing
  localparam logic [1:0] FAIL_RESET = 2'd3;    // read lost to a dfi reset

  // FIFO ENTRY
  localparam int FIFO_DEPTH = 64;
  localparam int FIFO_PTR_W = 6;
  localparam int FIFO_MACROS = 5;
  localparam int FIFO_ENTRY_W = 290;
  localparam int ENTRY_RXCRC_LSB = 256;
  localparam int ENTRY_CALCCRC_LSB = 272;
  localparam int ENTRY_FAIL_LSB = 288;

  // SECTOR METADATA ON THE LANE PATH: {channel, slot, gen, replay, fail}
  localparam int META_W = 13;
  localparam int META_FAIL_LSB = 0;
  localparam int META_REPLAY_BIT = 2;
  localparam int META_GEN_BIT = 3;
  localparam int META_SLOT_LSB = 4;
  localparam int META_CHANNEL_BIT = 12;

  // LANE RESULT FLAGS
  localparam int LANE_LATENCY = 5;

  // RETURN STATUS BITS
  localparam int STATUS_CORRECTED = 0;
  localparam int STATUS_REPLAYED = 1;
  localparam int STATUS_POISONED = 2;

  // EVENTS PER CHANNEL
  localparam int EV_W = 8;
  localparam int EV_CRC = 0;
  localparam int EV_UNPAIRED = 1;
  localparam int EV_DISCARD = 2;
  localparam int EV_CORRECTED = 3;
  localparam int EV_UNCORRECTABLE = 4;
  localparam int EV_POISONED = 5;
  localparam int EV_STALE = 6;
  localparam int EV_REISSUE = 7;

  // ERROR LOG
  localparam int LOG_ENTRIES = 128;
  localparam int LOG_PTR_W = 7;

endpackage
