// ============================================================================
// aoa_cdc.sv   Handshakes and reset state between core and fabric
// ============================================================================

module aoa_cdc (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         scan_mode,

  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic [5:0]   cfg_gain,
  output logic [7:0]   cfg_thresh,

  output logic         line_cmd_valid,
  output logic         line_cmd_write,
  output logic [8:0]   line_cmd_line,
  output logic [255:0] line_cmd_data,
  input  logic         line_rsp_valid,
  input  logic         line_rsp_accept,
  input  logic [255:0] line_rsp_data,

  input  logic         status_enabled,
  input  logic         status_idle,
  input  logic         ev_record,
  input  logic         ev_abort,
  input  logic         ev_saturated,
  input  logic         ev_discard,

  output logic         fab_core_reset,

  input  logic         fab_cfg_send,
  input  logic         fab_cfg_enable,
  input  logic [5:0]   fab_cfg_gain,
  input  logic [7:0]   fab_cfg_thresh,
  output logic         fab_cfg_busy,

  input  logic         fab_line_start,
  input  logic         fab_line_write,
  input  logic [8:0]   fab_line_line,
  input  logic [255:0] fab_line_data,
  output logic         fab_line_done,
  output logic         fab_line_accept,
  output logic [255:0] fab_line_rdata,

  output logic         fab_status_valid,
  output logic         fab_status_enabled,
  output logic         fab_status_idle,
  output logic [7:0]   fab_status_records,
  output logic [7:0]   fab_status_discards,
  output logic [7:0]   fab_status_aborts,
  output logic [7:0]   fab_status_saturated
);

  localparam logic [5:0] GAIN_RESET   = 6'd24;
  localparam logic [7:0] THRESH_RESET = 8'd64;
  localparam logic [7:0] COUNT_FULL   = 8'hFF;

  // ==========================================================================
  // Reset state of the other domain
  // ==========================================================================

  logic rst_fabric;
  logic fabric_reset_sampled_n;
  logic core_view_reset_n;
  logic core_reset_n;
  logic fabric_reset_at_core;
  logic core_hold;
  logic fabric_hold;

  assign rst_fabric   = !rst_fabric_n;
  assign core_reset_n = !rst_core;

  // rst_fabric_n is synchronous to clk_fabric, and the fabric domain takes
  // it only at its clock edges. The core's view starts from this register,
  // which is low after each clk_fabric edge that samples the port low, so a
  // pulse between edges, which resets nothing in the fabric domain, reaches
  // nothing in the core either. The register is the sampled port and needs
  // no reset of its own.
  always_ff @(posedge clk_fabric) begin
    fabric_reset_sampled_n <= rst_fabric_n;
  end

  // Held high in scan mode, so that no shifting register drives an
  // asynchronous clear. A multiplexer to the port here was built with a
  // redundant term that joined rst_fabric_n to the capture stages even with
  // scan_mode low.
  assign core_view_reset_n = fabric_reset_sampled_n | scan_mode;

  // The early reset serves port handshakes, and none is in this unit
  /* verilator lint_off PINCONNECTEMPTY */
  aoa_reset_sync u_core_view_reset (
    .clk       (clk_core),
    .rst_in_n  (core_view_reset_n),
    .scan_mode (scan_mode),
    .rst_out   (fabric_reset_at_core),
    .rst_early ()
  );

  aoa_reset_sync u_fabric_view_reset (
    .clk       (clk_fabric),
    .rst_in_n  (core_reset_n),
    .scan_mode (scan_mode),
    .rst_out   (fab_core_reset),
    .rst_early ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign core_hold   = rst_core | fabric_reset_at_core;
  assign fabric_hold = rst_fabric | fab_core_reset;

  // ==========================================================================
  // Configuration, fabric to core
  // ==========================================================================

  logic       config_pending;
  logic       config_request;
  logic       config_raise;
  logic       config_held_enable;
  logic [5:0] config_held_gain;
  logic [7:0] config_held_thresh;
  logic       config_request_seen;
  logic       config_armed;
  logic       config_take;
  logic       config_acknowledge;
  logic       config_acknowledge_seen;

  // Sender
  assign config_raise = config_pending & !config_request & !config_acknowledge_seen & !fab_core_reset;

  // Reset releases leave a send pending, so the registers always follow
  always_ff @(posedge clk_fabric) begin
    if (fabric_hold) begin
      config_pending <= 1'b1;
    end else if (fab_cfg_send) begin
      config_pending <= 1'b1;
    end else if (config_raise) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_hold) begin
      config_request <= 1'b0;
    end else if (config_raise) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_seen) begin
      config_request <= 1'b0;
    end
  end

  // Held words have no reset, so a fabric reset never changes them while
  // the core may be taking them
  always_ff @(posedge clk_fabric) begin
    if (config_raise) begin
      config_held_enable <= fab_cfg_enable;
      config_held_gain   <= fab_cfg_gain;
      config_held_thresh <= fab_cfg_thresh;
    end
  end

  assign fab_cfg_busy = config_pending | config_request;

  // Receiver
  aoa_sync #(.RESET_VALUE(1'b1)) u_config_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (config_request),
    .q   (config_request_seen)
  );

  // A request is taken only after the receiver has seen it low, so one left
  // high across a reset is never taken twice
  assign config_take = config_armed & config_request_seen & !fabric_reset_at_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      config_armed <= 1'b0;
    end else if (config_take) begin
      config_armed <= 1'b0;
    end else if (!config_request_seen) begin
      config_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      config_acknowledge <= 1'b0;
    end else if (config_take) begin
      config_acknowledge <= 1'b1;
    end else if (!config_request_seen) begin
      config_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_enable <= 1'b0;
      cfg_gain   <= GAIN_RESET;
      cfg_thresh <= THRESH_RESET;
    end else if (config_take) begin
      cfg_enable <= config_held_enable;
      cfg_gain   <= config_held_gain;
      cfg_thresh <= config_held_thresh;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= config_take;
    end
  end

  aoa_sync #(.RESET_VALUE(1'b1)) u_config_acknowledge_sync (
    .clk (clk_fabric),
    .rst (rst_fabric),
    .d   (config_acknowledge),
    .q   (config_acknowledge_seen)
  );

  // ==========================================================================
  // Steering line, fabric to core, answer on the acknowledge
  // ==========================================================================

  logic line_pending;
  logic line_request;
  logic line_raise;
  logic line_abandon;
  logic line_request_seen;
  logic line_armed;
  logic line_take;
  logic line_waiting;
  logic line_dropped;
  logic line_finish;
  logic line_answer;
  logic line_acknowledge;
  logic line_answer_accept;
  logic line_acknowledge_seen;

  // Sender
  assign line_raise   = line_pending & !line_acknowledge_seen & !fab_core_reset;
  assign line_abandon = fab_core_reset & (fab_line_start | line_pending | line_request);

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      line_pending <= 1'b0;
    end else if (line_abandon) begin
      line_pending <= 1'b0;
    end else if (fab_line_start) begin
      line_pending <= 1'b1;
    end else if (line_raise) begin
      line_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      line_request <= 1'b0;
    end else if (line_abandon) begin
      line_request <= 1'b0;
    end else if (line_raise) begin
      line_request <= 1'b1;
    end else if (line_acknowledge_seen) begin
      line_request <= 1'b0;
    end
  end

  // A transfer cut by the core reset ends at once as refused
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      fab_line_done   <= 1'b0;
      fab_line_accept <= 1'b0;
    end else if (line_abandon) begin
      fab_line_done   <= 1'b1;
      fab_line_accept <= 1'b0;
    end else if (line_request & line_acknowledge_seen) begin
      fab_line_done   <= 1'b1;
      fab_line_accept <= line_answer_accept;
    end else begin
      fab_line_done   <= 1'b0;
    end
  end

  // The line words stay in the fabric's write buffer and the answer in the
  // steering store's output until the handshake ends, so both cross as
  // held data taken under an enable that follows a synchronized request
  assign line_cmd_data  = fab_line_data;
  assign fab_line_rdata = line_rsp_data;

  // Receiver
  aoa_sync #(.RESET_VALUE(1'b1)) u_line_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (line_request),
    .q   (line_request_seen)
  );

  assign line_take   = line_armed & line_request_seen & !line_waiting & !fabric_reset_at_core;
  assign line_finish = line_waiting & line_rsp_valid;
  assign line_answer = line_finish & !line_dropped & line_request_seen & !fabric_reset_at_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      line_armed <= 1'b0;
    end else if (line_take) begin
      line_armed <= 1'b0;
    end else if (!line_request_seen) begin
      line_armed <= 1'b1;
    end
  end

  // A command already given to the store is always waited for, because its
  // answer must not be taken for a later request
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      line_waiting <= 1'b0;
    end else if (line_take) begin
      line_waiting <= 1'b1;
    end else if (line_rsp_valid) begin
      line_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      line_dropped <= 1'b0;
    end else if (line_take) begin
      line_dropped <= 1'b0;
    end else if (line_waiting & (!line_request_seen | fabric_reset_at_core)) begin
      line_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      line_acknowledge <= 1'b0;
    end else if (line_answer) begin
      line_acknowledge <= 1'b1;
    end else if (!line_request_seen) begin
      line_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (line_finish) begin
      line_answer_accept <= line_rsp_accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      line_cmd_valid <= 1'b0;
    end else begin
      line_cmd_valid <= line_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      line_cmd_write <= 1'b0;
      line_cmd_line  <= '0;
    end else if (line_take) begin
      line_cmd_write <= fab_line_write;
      line_cmd_line  <= fab_line_line;
    end
  end

  aoa_sync #(.RESET_VALUE(1'b1)) u_line_acknowledge_sync (
    .clk (clk_fabric),
    .rst (rst_fabric),
    .d   (line_acknowledge),
    .q   (line_acknowledge_seen)
  );

  // ==========================================================================
  // Status, core to fabric
  // ==========================================================================

  logic       status_request;
  logic       status_resend;
  logic       status_change;
  logic [2:0] status_settle;
  logic       status_settled;
  logic       status_raise;
  logic       status_acknowledge_seen;
  logic [7:0] count_records;
  logic [7:0] count_discards;
  logic [7:0] count_aborts;
  logic [7:0] count_saturated;
  logic       sent_enabled;
  logic       sent_idle;
  logic [7:0] sent_records;
  logic [7:0] sent_discards;
  logic [7:0] sent_aborts;
  logic [7:0] sent_saturated;
  logic       status_request_seen;
  logic       status_armed;
  logic       status_take;
  logic       status_acknowledge;

  // Sender
  assign status_change = (|count_records) | (|count_discards) | (|count_aborts) | (|count_saturated)
                       | (status_enabled != sent_enabled) | (status_idle != sent_idle) | status_resend;
  assign status_raise  = status_change & !status_request & !status_acknowledge_seen & status_settled & !core_hold;

  // Events while the fabric is in reset are dropped with its counters
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      count_records   <= '0;
      count_discards  <= '0;
      count_aborts    <= '0;
      count_saturated <= '0;
    end else if (status_raise) begin
      count_records   <= {7'd0, ev_record};
      count_discards  <= {7'd0, ev_discard};
      count_aborts    <= {7'd0, ev_abort};
      count_saturated <= {7'd0, ev_saturated};
    end else begin
      count_records   <= count_records + {7'd0, ev_record & (count_records != COUNT_FULL)};
      count_discards  <= count_discards + {7'd0, ev_discard & (count_discards != COUNT_FULL)};
      count_aborts    <= count_aborts + {7'd0, ev_abort & (count_aborts != COUNT_FULL)};
      count_saturated <= count_saturated + {7'd0, ev_saturated & (count_saturated != COUNT_FULL)};
    end
  end

  // After a reset the first request waits until the fabric has surely seen
  // it, because the fabric may still be taking a request cut by the reset
  // and the held words must not change under it
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      status_settle <= '0;
    end else if (!status_settled) begin
      status_settle <= status_settle + 3'd1;
    end
  end

  assign status_settled = &status_settle;

  // A transfer follows every reset, so the fabric's enabled and idle bits
  // are fresh even when the levels have not changed
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      status_resend <= 1'b1;
    end else if (status_raise) begin
      status_resend <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      status_request <= 1'b0;
    end else if (status_raise) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_raise) begin
      sent_enabled   <= status_enabled;
      sent_idle      <= status_idle;
      sent_records   <= count_records;
      sent_discards  <= count_discards;
      sent_aborts    <= count_aborts;
      sent_saturated <= count_saturated;
    end
  end

  aoa_sync #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (status_acknowledge),
    .q   (status_acknowledge_seen)
  );

  // Receiver
  aoa_sync #(.RESET_VALUE(1'b1)) u_status_request_sync (
    .clk (clk_fabric),
    .rst (rst_fabric),
    .d   (status_request),
    .q   (status_request_seen)
  );

  assign status_take = status_armed & status_request_seen & !fab_core_reset;

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      status_armed <= 1'b0;
    end else if (status_take) begin
      status_armed <= 1'b0;
    end else if (!status_request_seen) begin
      status_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_hold) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      fab_status_valid <= 1'b0;
    end else begin
      fab_status_valid <= status_take;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      fab_status_enabled   <= 1'b0;
      fab_status_idle      <= 1'b0;
      fab_status_records   <= '0;
      fab_status_discards  <= '0;
      fab_status_aborts    <= '0;
      fab_status_saturated <= '0;
    end else if (status_take) begin
      fab_status_enabled   <= sent_enabled;
      fab_status_idle      <= sent_idle;
      fab_status_records   <= sent_records;
      fab_status_discards  <= sent_discards;
      fab_status_aborts    <= sent_aborts;
      fab_status_saturated <= sent_saturated;
    end
  end

endmodule
