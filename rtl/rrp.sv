// Read-return ECC and replay block of one 32-bit GDDR device.
module rrp
  import rrp_pkg::*;
#(
  parameter int DECODE_LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dfi_clk,
  input  logic         dfi_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DFI READ DATA
  input  logic         dfi_rd0_valid,
  input  logic [255:0] dfi_rd0_data,
  input  logic [15:0]  dfi_rd0_edc,
  input  logic         dfi_rd1_valid,
  input  logic [255:0] dfi_rd1_data,
  input  logic [15:0]  dfi_rd1_edc,

  // READ ISSUE
  input  logic         sch_iss0_valid,
  output logic         sch_iss0_ready,
  output logic         sch_iss0_slot_ok,
  input  logic [63:0]  sch_iss0_cmd,
  input  logic         sch_iss1_valid,
  output logic         sch_iss1_ready,
  output logic         sch_iss1_slot_ok,
  input  logic [63:0]  sch_iss1_cmd,

  // REISSUE
  output logic         sch_rpl_valid,
  input  logic         sch_rpl_ready,
  output logic [47:0]  sch_rpl_cmd,

  // RETURN PORT
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [511:0] ret_data,
  output logic [1:0]   ret_sector_valid,
  output logic [31:0]  ret_tag,
  output logic [5:0]   ret_status,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // CLOCK CONTROLLERS
  logic core_clk_g;
  logic dfi_clk_g;
  logic apb_clk_g;

  rrp_occ u_core_occ (
    .func_clk   (core_clk),
    .func_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk_out    (core_clk_g)
  );

  rrp_occ u_dfi_occ (
    .func_clk   (dfi_clk),
    .func_rst_n (dfi_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk_out    (dfi_clk_g)
  );

  rrp_test_clock_mux u_apb_clock_mux (
    .func_clk   (apb_clk),
    .func_rst_n (apb_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clk_out    (apb_clk_g)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_n_s;       // core reset in the core domain
  logic dfi_rst_n_s;        // dfi reset in the dfi domain
  logic dfi_rst_core_n_s;   // dfi reset in the core domain
  logic apb_rst_n_s;        // apb reset in the apb domain
  logic core_rst_apb_n_s;   // core reset in the apb domain

  rrp_reset_sync u_core_rst_sync (
    .clk       (core_clk_g),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_s)
  );

  rrp_reset_sync u_dfi_rst_sync (
    .clk       (dfi_clk_g),
    .rst_in_n  (dfi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dfi_rst_n_s)
  );

  rrp_reset_sync u_dfi_rst_core_sync (
    .clk       (core_clk_g),
    .rst_in_n  (dfi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dfi_rst_core_n_s)
  );

  rrp_reset_sync u_apb_rst_sync (
    .clk       (apb_clk_g),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n_s)
  );

  rrp_reset_sync u_core_rst_apb_sync (
    .clk       (apb_clk_g),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_apb_n_s)
  );

  // CHANNEL PORTS AS ARRAYS
  logic [CHANNELS-1:0] dfi_valid;
  logic [CHANNELS-1:0][SECTOR_W-1:0] dfi_data;
  logic [CHANNELS-1:0][EDC_W-1:0] dfi_edc;
  logic [CHANNELS-1:0] iss_valid;
  logic [CHANNELS-1:0] iss_ready;
  logic [CHANNELS-1:0] iss_slot_ok;
  logic [CHANNELS-1:0][CMD_W-1:0] iss_cmd;

  assign dfi_valid[0] = dfi_rd0_valid;
  assign dfi_data[0] = dfi_rd0_data;
  assign dfi_edc[0] = dfi_rd0_edc;
  assign dfi_valid[1] = dfi_rd1_valid;
  assign dfi_data[1] = dfi_rd1_data;
  assign dfi_edc[1] = dfi_rd1_edc;

  assign iss_valid[0] = sch_iss0_valid;
  assign iss_cmd[0] = sch_iss0_cmd;
  // The port registers clear one edge after a synchronized reset falls, so these gates drop the
  // handshake outputs at the edge at which the reset takes effect.
  assign sch_iss0_ready = iss_ready[0] & core_rst_n_s & dfi_rst_core_n_s;
  assign sch_iss0_slot_ok = iss_slot_ok[0] & core_rst_n_s;
  assign iss_valid[1] = sch_iss1_valid;
  assign iss_cmd[1] = sch_iss1_cmd;
  assign sch_iss1_ready = iss_ready[1] & core_rst_n_s & dfi_rst_core_n_s;
  assign sch_iss1_slot_ok = iss_slot_ok[1] & core_rst_n_s;

  // CHANNEL SIGNALS
  logic [CHANNELS-1:0] fifo_wen;
  logic [CHANNELS-1:0][FIFO_ENTRY_W-1:0] fifo_wdata;
  logic [CHANNELS-1:0] fifo_overflow;
  logic [CHANNELS-1:0][FIFO_PTR_W:0] fifo_count;
  logic [CHANNELS-1:0] fifo_pop;
  logic [CHANNELS-1:0][FIFO_ENTRY_W-1:0] fifo_rdata;
  logic [CHANNELS-1:0] fifo_rvalid;

  logic [CHANNELS-1:0] acc_valid;
  logic [CHANNELS-1:0][1:0] acc_kind;
  logic [CHANNELS-1:0][SLOT_W-1:0] acc_slot;
  logic [CHANNELS-1:0] acc_gen;
  logic [CHANNELS-1:0][CMD_W-1:0] acc_cmd;
  logic [CHANNELS-1:0][SLOT_W-1:0] alloc_base;
  logic [CHANNELS-1:0] slot_ok;
  logic [CHANNELS-1:0][SLOTS-1:0] slot_gen;

  logic [CHANNELS-1:0] sec_valid;
  logic [CHANNELS-1:0] sec_ready;
  logic [CHANNELS-1:0][SECTOR_W-1:0] sec_data;
  logic [CHANNELS-1:0][CHECK_W-1:0] sec_check;
  logic [CHANNELS-1:0][META_W-1:0] sec_meta;

  logic [CHANNELS-1:0][BANKS-1:0] wb_valid;
  logic [CHANNELS-1:0][BANKS-1:0][SLOT_W-1:0] wb_slot;
  logic [CHANNELS-1:0][BANKS-1:0][META_W-1:0] wb_meta;
  logic [CHANNELS-1:0][BANKS-1:0] wb_corrected;
  logic [CHANNELS-1:0][BANKS-1:0] wb_uncorrectable;
  logic [CHANNELS-1:0][BANKS-1:0][SECTOR_W-1:0] wb_data;

  logic [CHANNELS-1:0] rq_valid;
  logic [CHANNELS-1:0] rq_ready;
  logic [CHANNELS-1:0][RPL_W-1:0] rq_cmd;
  logic [CHANNELS-1:0][RPL_W-2:0] reorder_rq_cmd;
  logic [CHANNELS-1:0][1:0] reorder_scan_out;

  logic [CHANNELS-1:0] half_valid;
  logic [CHANNELS-1:0][SECTOR_W-1:0] half_data;
  logic [CHANNELS-1:0][TAG_W-1:0] half_tag;
  logic [CHANNELS-1:0][STATUS_W-1:0] half_status;

  logic [CHANNELS-1:0][EV_W-1:0] events;
  logic [CHANNELS-1:0][EV_W-1:0] front_events;
  logic [CHANNELS-1:0][EV_W-1:0] reorder_events;
  logic [CHANNELS-1:0][EV_W-1:0] replay_events;
  logic                    log_enable;
  logic [CHANNELS-1:0] log_rd_valid;
  logic [CHANNELS-1:0][LOG_PTR_W-1:0] log_rd_index;
  logic [CHANNELS-1:0] log_rd_done;
  logic [CHANNELS-1:0][31:0] log_rd_data;
  logic [CHANNELS-1:0][LOG_PTR_W:0] log_count;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel

    // DFI FRONT END
    rrp_dfi_front u_dfi_front (
      .clk        (dfi_clk_g),
      .rst_n      (dfi_rst_n_s),
      .dfi_valid  (dfi_valid[ch]),
      .dfi_data   (dfi_data[ch]),
      .dfi_edc    (dfi_edc[ch]),
      .fifo_wen   (fifo_wen[ch]),
      .fifo_wdata (fifo_wdata[ch])
    );

    // CLOCK-CROSSING FIFO
    rrp_fifo u_fifo (
      .wclk       (dfi_clk_g),
      .wrst_n     (dfi_rst_n_s),
      .wen        (fifo_wen[ch]),
      .wdata      (fifo_wdata[ch]),
      .overflow   (fifo_overflow[ch]),
      .rclk       (core_clk_g),
      .rrst_n     (dfi_rst_core_n_s),
      .count      (fifo_count[ch]),
      .pop        (fifo_pop[ch]),
      .rdata      (fifo_rdata[ch]),
      .rvalid     (fifo_rvalid[ch])
    );

    // CORE FRONT END
    rrp_core_front #(.CHANNEL(ch)) u_core_front (
      .clk         (core_clk_g),
      .rst_n       (core_rst_n_s),
      .dfi_rst_n   (dfi_rst_core_n_s),
      .iss_valid   (iss_valid[ch]),
      .iss_ready   (iss_ready[ch]),
      .iss_slot_ok (iss_slot_ok[ch]),
      .iss_cmd     (iss_cmd[ch]),
      .fifo_count  (fifo_count[ch]),
      .fifo_pop    (fifo_pop[ch]),
      .fifo_rdata  (fifo_rdata[ch]),
      .fifo_rvalid (fifo_rvalid[ch]),
      .acc_valid   (acc_valid[ch]),
      .acc_kind    (acc_kind[ch]),
      .acc_slot    (acc_slot[ch]),
      .acc_gen     (acc_gen[ch]),
      .acc_cmd     (acc_cmd[ch]),
      .alloc_base  (alloc_base[ch]),
      .slot_ok     (slot_ok[ch]),
      .slot_gen    (slot_gen[ch]),
      .sec_valid   (sec_valid[ch]),
      .sec_ready   (sec_ready[ch]),
      .sec_data    (sec_data[ch]),
      .sec_check   (sec_check[ch]),
      .sec_meta    (sec_meta[ch]),
      .events      (front_events[ch])
    );

    // REORDER BUFFER
    // One hardened reorder serves both channels, so the channel bit of its reissue request is added here.
    rrp_reorder u_reorder (
      .clk              (core_clk_g),
      .rst_n            (core_rst_n_s),
      .scan_en          (scan_en),
      .scan_in          (scan_in[12 + 2 * ch +: 2]),
      .scan_out         (reorder_scan_out[ch]),
      .acc_valid        (acc_valid[ch]),
      .acc_kind         (acc_kind[ch]),
      .acc_slot         (acc_slot[ch]),
      .acc_gen          (acc_gen[ch]),
      .acc_cmd          (acc_cmd[ch]),
      .alloc_base       (alloc_base[ch]),
      .slot_ok          (slot_ok[ch]),
      .slot_gen         (slot_gen[ch]),
      .wb_valid         (wb_valid[ch]),
      .wb_slot          (wb_slot[ch]),
      .wb_meta          (wb_meta[ch]),
      .wb_corrected     (wb_corrected[ch]),
      .wb_uncorrectable (wb_uncorrectable[ch]),
      .wb_data          (wb_data[ch]),
      .rq_valid         (rq_valid[ch]),
      .rq_ready         (rq_ready[ch]),
      .rq_cmd           (reorder_rq_cmd[ch]),
      .ret_ready        (ret_ready),
      .half_valid       (half_valid[ch]),
      .half_data        (half_data[ch]),
      .half_tag         (half_tag[ch]),
      .half_status      (half_status[ch]),
      .log_enable       (log_enable),
      .log_rd_valid     (log_rd_valid[ch]),
      .log_rd_index     (log_rd_index[ch]),
      .log_rd_done      (log_rd_done[ch]),
      .log_rd_data      (log_rd_data[ch]),
      .log_count        (log_count[ch]),
      .events           (reorder_events[ch])
    );

    assign rq_cmd[ch] = {1'(ch), reorder_rq_cmd[ch]};

    assign events[ch] = front_events[ch] | reorder_events[ch] | replay_events[ch];

  end

  // SECTOR DISPATCH
  logic [DECODE_LANES-1:0] lane_in_valid;
  logic [DECODE_LANES-1:0][SECTOR_W-1:0] lane_in_data;
  logic [DECODE_LANES-1:0][CHECK_W-1:0] lane_in_check;
  logic [DECODE_LANES-1:0][META_W-1:0] lane_in_meta;
  logic [DECODE_LANES-1:0] lane_room;
  logic [DECODE_LANES-1:0] lane_out_valid;
  logic [DECODE_LANES-1:0][SECTOR_W-1:0] lane_out_data;
  logic [DECODE_LANES-1:0][META_W-1:0] lane_out_meta;
  logic [DECODE_LANES-1:0] lane_out_corrected;
  logic [DECODE_LANES-1:0] lane_out_uncorrectable;

  rrp_dispatch #(.LANES(DECODE_LANES)) u_dispatch (
    .clk           (core_clk_g),
    .rst_n         (core_rst_n_s),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data),
    .sec_check     (sec_check),
    .sec_meta      (sec_meta),
    .lane_room     (lane_room),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_in_check (lane_in_check),
    .lane_in_meta  (lane_in_meta)
  );

  // DECODE LANES
  for (genvar lane = 0; lane < DECODE_LANES; lane++) begin : g_lane
    rrp_decode_lane u_lane (
      .clk               (core_clk_g),
      .rst_n             (core_rst_n_s),
      .in_valid          (lane_in_valid[lane]),
      .in_data           (lane_in_data[lane]),
      .in_check          (lane_in_check[lane]),
      .in_meta           (lane_in_meta[lane]),
      .out_valid         (lane_out_valid[lane]),
      .out_data          (lane_out_data[lane]),
      .out_meta          (lane_out_meta[lane]),
      .out_corrected     (lane_out_corrected[lane]),
      .out_uncorrectable (lane_out_uncorrectable[lane])
    );
  end

  // LANE WRITE-BACK TO THE BANKS
  rrp_writeback #(.LANES(DECODE_LANES)) u_writeback (
    .clk                    (core_clk_g),
    .rst_n                  (core_rst_n_s),
    .lane_in_valid          (lane_in_valid),
    .lane_room              (lane_room),
    .lane_out_valid         (lane_out_valid),
    .lane_out_data          (lane_out_data),
    .lane_out_meta          (lane_out_meta),
    .lane_out_corrected     (lane_out_corrected),
    .lane_out_uncorrectable (lane_out_uncorrectable),
    .wb_valid               (wb_valid),
    .wb_slot                (wb_slot),
    .wb_meta                (wb_meta),
    .wb_corrected           (wb_corrected),
    .wb_uncorrectable       (wb_uncorrectable),
    .wb_data                (wb_data)
  );

  // REISSUE PORT
  logic rpl_valid;

  assign sch_rpl_valid = rpl_valid & core_rst_n_s;

  rrp_replay u_replay (
    .clk       (core_clk_g),
    .rst_n     (core_rst_n_s),
    .rq_valid  (rq_valid),
    .rq_ready  (rq_ready),
    .rq_cmd    (rq_cmd),
    .rpl_valid (rpl_valid),
    .rpl_ready (sch_rpl_ready),
    .rpl_cmd   (sch_rpl_cmd),
    .events    (replay_events)
  );

  // RETURN PORT
  assign ret_valid = (half_valid[0] | half_valid[1]) & core_rst_n_s;
  assign ret_sector_valid = half_valid & {2{core_rst_n_s}};
  assign ret_data = {half_data[1], half_data[0]};
  assign ret_tag = {half_tag[1], half_tag[0]};
  assign ret_status = {half_status[1], half_status[0]};

  // REGISTERS AND APB
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;

  rrp_apb_bridge u_apb_bridge (
    .pclk       (apb_clk_g),
    .prst_n     (apb_rst_n_s),
    .core_rst_n (core_rst_apb_n_s),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .irq        (apb_irq),
    .clk        (core_clk_g),
    .rst_n      (core_rst_n_s),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .irq_core   (irq_core)
  );

  rrp_regs u_regs (
    .clk           (core_clk_g),
    .rst_n         (core_rst_n_s),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .events        (events),
    .fifo_overflow (fifo_overflow),
    .log_enable    (log_enable),
    .log_rd_valid  (log_rd_valid),
    .log_rd_index  (log_rd_index),
    .log_rd_done   (log_rd_done),
    .log_rd_data   (log_rd_data),
    .log_count     (log_count),
    .irq           (irq_core)
  );

  // SCAN OUTPUTS
  // The top's twelve chains are stitched in the layout, which drives these ports. Chains 12 to 15 are
  // the two of each reorder partition.
  assign scan_out[11:0] = '0;
  assign scan_out[15:12] = {reorder_scan_out[1], reorder_scan_out[0]};

endmodule
