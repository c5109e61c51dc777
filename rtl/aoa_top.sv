// ============================================================================
// aoa_top.sv   Pamiers-AOA block top level
// ============================================================================

module aoa_top #(
  parameter int LANES = 20
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // Tap stream
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [63:0]  tap_data,
  input  logic         tap_last,

  // Record stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                 rst_core;
  logic                 rst_core_early;

  // Ingest to tap buffer and sequencer
  logic                 wr_enable;
  logic [2:0]           wr_ram;
  logic [7:0]           wr_address;
  logic [63:0]          wr_data;
  logic                 command_valid;
  logic                 command_abort_open;
  logic [15:0]          command_abort_ue_id;
  logic [2:0]           command_abort_symbols;
  logic [3:0]           command_abort_exponent;
  logic                 command_compute;
  logic                 command_abort_new;
  logic                 command_half;
  logic [15:0]          command_ue_id;
  logic [3:0]           command_exponent;
  logic                 command_first;
  logic                 command_last;
  logic [2:0]           command_tag;
  logic                 command_pop;
  logic                 release_valid;
  logic                 release_half;
  logic                 close_valid;
  logic [2:0]           close_tag;
  logic                 drop_valid;

  // Sequencer reads, edge 0
  logic                 tap_rd_enable;
  logic                 tap_rd_advance;
  logic [2:0]           tap_rd_ram;
  logic [7:0]           tap_rd_address;
  logic [1:0]           tap_rd_sample;
  logic                 coef_rd_enable;
  logic [3:0]           coef_rd_group;
  logic [5:0]           coef_rd_address;
  logic                 mac_valid;
  logic                 mac_first;
  logic                 mac_last;
  logic                 mac_second;
  logic                 mac_emit;
  logic                 batch_valid;
  logic [3:0]           batch_group;
  logic [5:0]           batch_delay;

  // MAC array
  logic [15:0]          tap_sample;
  logic [2047:0]        bank_data;
  logic [LANES*16-1:0]  lane_coef;
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_second;
  logic [LANES-1:0]     lane_first;
  logic [LANES-1:0]     lane_last;
  logic [LANES-1:0]     lane_odd;
  logic [LANES-1:0]     lane_emit;
  logic [46:0]          chain [LANES+1];

  // Power unit and peak unit
  logic                 sym_start;
  logic                 sym_init;
  logic [7:0]           sym_shift;
  logic                 sym_done;
  logic                 sym_saturated;
  logic                 peak_rd_enable;
  logic [2:0]           peak_rd_bank;
  logic [5:0]           peak_rd_address;
  logic [255:0]         peak_rd_data;
  logic                 power_busy;
  logic                 job_valid;
  logic                 job_abort;
  logic [15:0]          job_ue_id;
  logic [2:0]           job_symbols;
  logic [3:0]           job_exponent;
  logic                 job_saturated;
  logic [7:0]           job_thresh;
  logic                 job_ready;
  logic                 map_done;
  logic                 peak_busy;
  logic                 record_valid;
  logic [127:0]         record_data;
  logic                 record_ready;

  // Steering lines and configuration
  logic                 cfg_valid;
  logic                 cfg_enable;
  logic [5:0]           cfg_gain;
  logic [7:0]           cfg_thresh;
  logic                 line_cmd_valid;
  logic                 line_cmd_write;
  logic [8:0]           line_cmd_line;
  logic [255:0]         line_cmd_data;
  logic                 line_rsp_valid;
  logic                 line_rsp_accept;
  logic [255:0]         line_rsp_data;
  logic                 line_busy;
  logic                 engine_quiet;

  // Status and events
  logic                 status_enabled;
  logic                 status_idle;
  logic                 ev_record;
  logic                 ev_abort;
  logic                 ev_saturated;
  logic                 ev_discard;

  // Fabric side
  logic                 fab_core_reset;
  logic                 fab_cfg_send;
  logic                 fab_cfg_enable;
  logic [5:0]           fab_cfg_gain;
  logic [7:0]           fab_cfg_thresh;
  logic                 fab_cfg_busy;
  logic                 fab_line_start;
  logic                 fab_line_write;
  logic [8:0]           fab_line_line;
  logic [255:0]         fab_line_data;
  logic                 fab_line_done;
  logic                 fab_line_accept;
  logic [255:0]         fab_line_rdata;
  logic                 fab_status_valid;
  logic                 fab_status_enabled;
  logic                 fab_status_idle;
  logic [7:0]           fab_status_records;
  logic [7:0]           fab_status_discards;
  logic [7:0]           fab_status_aborts;
  logic [7:0]           fab_status_saturated;

  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  aoa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (rst_core),
    .rst_early (rst_core_early)
  );

  // ==========================================================================
  // Ingest and tap buffer
  // ==========================================================================

  aoa_ingest u_ingest (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .rst_early              (rst_core_early),
    .scan_en                (scan_en),
    .tap_valid              (tap_valid),
    .tap_ready              (tap_ready),
    .tap_data               (tap_data),
    .tap_last               (tap_last),
    .wr_enable              (wr_enable),
    .wr_ram                 (wr_ram),
    .wr_address             (wr_address),
    .wr_data                (wr_data),
    .command_valid          (command_valid),
    .command_abort_open     (command_abort_open),
    .command_abort_ue_id    (command_abort_ue_id),
    .command_abort_symbols  (command_abort_symbols),
    .command_abort_exponent (command_abort_exponent),
    .command_compute        (command_compute),
    .command_abort_new      (command_abort_new),
    .command_half           (command_half),
    .command_ue_id          (command_ue_id),
    .command_exponent       (command_exponent),
    .command_first          (command_first),
    .command_last           (command_last),
    .command_tag            (command_tag),
    .command_pop            (command_pop),
    .release_valid          (release_valid),
    .release_half           (release_half),
    .close_valid            (close_valid),
    .close_tag              (close_tag),
    .drop_valid             (drop_valid),
    .ev_discard             (ev_discard)
  );

  aoa_tap_path #(
    .LANES (LANES)
  ) u_tap_path (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .wr_enable  (wr_enable),
    .wr_ram     (wr_ram),
    .wr_address (wr_address),
    .wr_data    (wr_data),
    .rd_enable  (tap_rd_enable),
    .rd_advance (tap_rd_advance),
    .rd_ram     (tap_rd_ram),
    .rd_address (tap_rd_address),
    .rd_sample  (tap_rd_sample),
    .tap_sample (tap_sample)
  );

  // ==========================================================================
  // Steering store and coefficient path
  // ==========================================================================

  aoa_steer_store #(
    .LANES (LANES)
  ) u_steer_store (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .rd_enable       (coef_rd_enable),
    .rd_group        (coef_rd_group),
    .rd_address      (coef_rd_address),
    .bank_data       (bank_data),
    .line_cmd_valid  (line_cmd_valid),
    .line_cmd_write  (line_cmd_write),
    .line_cmd_line   (line_cmd_line),
    .line_cmd_data   (line_cmd_data),
    .line_rsp_valid  (line_rsp_valid),
    .line_rsp_accept (line_rsp_accept),
    .line_rsp_data   (line_rsp_data),
    .engine_quiet    (engine_quiet),
    .line_busy       (line_busy)
  );

  aoa_coef_path #(
    .LANES (LANES)
  ) u_coef_path (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .bank_data   (bank_data),
    .rd_group    (coef_rd_group),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_last    (mac_last),
    .mac_second  (mac_second),
    .mac_emit    (mac_emit),
    .lane_coef   (lane_coef),
    .lane_valid  (lane_valid),
    .lane_second (lane_second),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_odd    (lane_odd),
    .lane_emit   (lane_emit)
  );

  // ==========================================================================
  // MAC lanes
  // ==========================================================================

  // Result chain towards lane 0
  assign chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    aoa_mac_lane u_lane (
      .clk       (clk_core),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[lane]),
      .in_second (lane_second[lane]),
      .in_first  (lane_first[lane]),
      .in_last   (lane_last[lane]),
      .in_odd    (lane_odd[lane]),
      .in_emit   (lane_emit[lane]),
      .in_coef   (lane_coef[16 * lane +: 16]),
      .in_tap    (tap_sample),
      .chain_in  (chain[lane + 1]),
      .chain_out (chain[lane])
    );
  end

  // ==========================================================================
  // Power unit, peak unit and record slice
  // ==========================================================================

  aoa_power #(
    .LANES (LANES)
  ) u_power (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .chain_in        (chain[0]),
    .batch_valid     (batch_valid),
    .batch_group     (batch_group),
    .batch_delay     (batch_delay),
    .sym_start       (sym_start),
    .sym_init        (sym_init),
    .sym_shift       (sym_shift),
    .sym_done        (sym_done),
    .sym_saturated   (sym_saturated),
    .peak_rd_enable  (peak_rd_enable),
    .peak_rd_bank    (peak_rd_bank),
    .peak_rd_address (peak_rd_address),
    .peak_rd_data    (peak_rd_data),
    .busy            (power_busy)
  );

  aoa_peak u_peak (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .job_valid       (job_valid),
    .job_abort       (job_abort),
    .job_ue_id       (job_ue_id),
    .job_symbols     (job_symbols),
    .job_exponent    (job_exponent),
    .job_saturated   (job_saturated),
    .job_thresh      (job_thresh),
    .job_ready       (job_ready),
    .map_done        (map_done),
    .busy            (peak_busy),
    .peak_rd_enable  (peak_rd_enable),
    .peak_rd_bank    (peak_rd_bank),
    .peak_rd_address (peak_rd_address),
    .peak_rd_data    (peak_rd_data),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_ready    (record_ready)
  );

  aoa_record u_record (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_early    (rst_core_early),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .ev_record    (ev_record),
    .ev_abort     (ev_abort),
    .ev_saturated (ev_saturated)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  aoa_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_enable             (cfg_enable),
    .cfg_gain               (cfg_gain),
    .cfg_thresh             (cfg_thresh),
    .command_valid          (command_valid),
    .command_abort_open     (command_abort_open),
    .command_abort_ue_id    (command_abort_ue_id),
    .command_abort_symbols  (command_abort_symbols),
    .command_abort_exponent (command_abort_exponent),
    .command_compute        (command_compute),
    .command_abort_new      (command_abort_new),
    .command_half           (command_half),
    .command_ue_id          (command_ue_id),
    .command_exponent       (command_exponent),
    .command_first          (command_first),
    .command_last           (command_last),
    .command_tag            (command_tag),
    .command_pop            (command_pop),
    .release_valid          (release_valid),
    .release_half           (release_half),
    .close_valid            (close_valid),
    .close_tag              (close_tag),
    .drop_valid             (drop_valid),
    .tap_rd_enable          (tap_rd_enable),
    .tap_rd_advance         (tap_rd_advance),
    .tap_rd_ram             (tap_rd_ram),
    .tap_rd_address         (tap_rd_address),
    .tap_rd_sample          (tap_rd_sample),
    .coef_rd_enable         (coef_rd_enable),
    .coef_rd_group          (coef_rd_group),
    .coef_rd_address        (coef_rd_address),
    .mac_valid              (mac_valid),
    .mac_first              (mac_first),
    .mac_last               (mac_last),
    .mac_second             (mac_second),
    .mac_emit               (mac_emit),
    .batch_valid            (batch_valid),
    .batch_group            (batch_group),
    .batch_delay            (batch_delay),
    .sym_start              (sym_start),
    .sym_init               (sym_init),
    .sym_shift              (sym_shift),
    .sym_done               (sym_done),
    .sym_saturated          (sym_saturated),
    .power_busy             (power_busy),
    .job_valid              (job_valid),
    .job_abort              (job_abort),
    .job_ue_id              (job_ue_id),
    .job_symbols            (job_symbols),
    .job_exponent           (job_exponent),
    .job_saturated          (job_saturated),
    .job_thresh             (job_thresh),
    .job_ready              (job_ready),
    .map_done               (map_done),
    .peak_busy              (peak_busy),
    .line_busy              (line_busy),
    .engine_quiet           (engine_quiet),
    .status_enabled         (status_enabled),
    .status_idle            (status_idle)
  );

  // ==========================================================================
  // Fabric registers and crossings
  // ==========================================================================

  aoa_ahb_regs u_ahb_regs (
    .clk                  (clk_fabric),
    .rst_n                (rst_fabric_n),
    .scan_en              (scan_en),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (ahb_hreadyout),
    .hresp                (ahb_hresp),
    .hrdata               (ahb_hrdata),
    .irq                  (irq),
    .fab_core_reset       (fab_core_reset),
    .fab_cfg_send         (fab_cfg_send),
    .fab_cfg_enable       (fab_cfg_enable),
    .fab_cfg_gain         (fab_cfg_gain),
    .fab_cfg_thresh       (fab_cfg_thresh),
    .fab_cfg_busy         (fab_cfg_busy),
    .fab_line_start       (fab_line_start),
    .fab_line_write       (fab_line_write),
    .fab_line_line        (fab_line_line),
    .fab_line_data        (fab_line_data),
    .fab_line_done        (fab_line_done),
    .fab_line_accept      (fab_line_accept),
    .fab_line_rdata       (fab_line_rdata),
    .fab_status_valid     (fab_status_valid),
    .fab_status_enabled   (fab_status_enabled),
    .fab_status_idle      (fab_status_idle),
    .fab_status_records   (fab_status_records),
    .fab_status_discards  (fab_status_discards),
    .fab_status_aborts    (fab_status_aborts),
    .fab_status_saturated (fab_status_saturated)
  );

  aoa_cdc u_cdc (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .clk_fabric           (clk_fabric),
    .rst_fabric_n         (rst_fabric_n),
    .scan_mode            (scan_mode),
    .cfg_valid            (cfg_valid),
    .cfg_enable           (cfg_enable),
    .cfg_gain             (cfg_gain),
    .cfg_thresh           (cfg_thresh),
    .line_cmd_valid       (line_cmd_valid),
    .line_cmd_write       (line_cmd_write),
    .line_cmd_line        (line_cmd_line),
    .line_cmd_data        (line_cmd_data),
    .line_rsp_valid       (line_rsp_valid),
    .line_rsp_accept      (line_rsp_accept),
    .line_rsp_data        (line_rsp_data),
    .status_enabled       (status_enabled),
    .status_idle          (status_idle),
    .ev_record            (ev_record),
    .ev_abort             (ev_abort),
    .ev_saturated         (ev_saturated),
    .ev_discard           (ev_discard),
    .fab_core_reset       (fab_core_reset),
    .fab_cfg_send         (fab_cfg_send),
    .fab_cfg_enable       (fab_cfg_enable),
    .fab_cfg_gain         (fab_cfg_gain),
    .fab_cfg_thresh       (fab_cfg_thresh),
    .fab_cfg_busy         (fab_cfg_busy),
    .fab_line_start       (fab_line_start),
    .fab_line_write       (fab_line_write),
    .fab_line_line        (fab_line_line),
    .fab_line_data        (fab_line_data),
    .fab_line_done        (fab_line_done),
    .fab_line_accept      (fab_line_accept),
    .fab_line_rdata       (fab_line_rdata),
    .fab_status_valid     (fab_status_valid),
    .fab_status_enabled   (fab_status_enabled),
    .fab_status_idle      (fab_status_idle),
    .fab_status_records   (fab_status_records),
    .fab_status_discards  (fab_status_discards),
    .fab_status_aborts    (fab_status_aborts),
    .fab_status_saturated (fab_status_saturated)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // MAC pipeline depth (Pamiers-AOA Specification, section 1.6). mac_valid is
  // loaded at edge 0 and lane 0 accumulates in the cycle that closes at edge 6,
  // so the two are five samples apart. A core reset clears the lane pipeline
  // and may last only two cycles, so an edge whose five samples of history
  // include the reset is not judged.
  coefficient_path_depth: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    ($past(rst_core, 1) === 1'b0 && $past(rst_core, 2) === 1'b0 && $past(rst_core, 3) === 1'b0 &&
     $past(rst_core, 4) === 1'b0 && $past(rst_core, 5) === 1'b0)
      |-> u_lane[0].u_lane.accumulate == $past(mac_valid, 5));

endmodule
