// ============================================================================
// aoa_seq.sv   Symbol and UE sequencing, read address generation
// ============================================================================

module aoa_seq #(
  parameter int LANES = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Configuration
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_gain,
  input  logic [7:0]  cfg_thresh,

  // Command queue
  input  logic        command_valid,
  input  logic        command_abort_open,
  input  logic [15:0] command_abort_ue_id,
  input  logic [2:0]  command_abort_symbols,
  input  logic [3:0]  command_abort_exponent,
  input  logic        command_compute,
  input  logic        command_abort_new,
  input  logic        command_half,
  input  logic [15:0] command_ue_id,
  input  logic [3:0]  command_exponent,
  input  logic        command_first,
  input  logic        command_last,
  input  logic [2:0]  command_tag,
  output logic        command_pop,

  // Requests to ingest
  output logic        release_valid,
  output logic        release_half,
  output logic        close_valid,
  output logic [2:0]  close_tag,
  output logic        drop_valid,

  // Tap and coefficient reads, edge 0
  output logic        tap_rd_enable,
  output logic        tap_rd_advance,
  output logic [2:0]  tap_rd_ram,
  output logic [7:0]  tap_rd_address,
  output logic [1:0]  tap_rd_sample,
  output logic        coef_rd_enable,
  output logic [3:0]  coef_rd_group,
  output logic [5:0]  coef_rd_address,
  output logic        mac_valid,
  output logic        mac_first,
  output logic        mac_last,
  output logic        mac_second,
  output logic        mac_emit,

  // Power unit
  output logic        batch_valid,
  output logic [3:0]  batch_group,
  output logic [5:0]  batch_delay,
  output logic        sym_start,
  output logic        sym_init,
  output logic [7:0]  sym_shift,
  input  logic        sym_done,
  input  logic        sym_saturated,
  input  logic        power_busy,

  // Peak unit
  output logic        job_valid,
  output logic        job_abort,
  output logic [15:0] job_ue_id,
  output logic [2:0]  job_symbols,
  output logic [3:0]  job_exponent,
  output logic        job_saturated,
  output logic [7:0]  job_thresh,
  input  logic        job_ready,
  input  logic        map_done,
  input  logic        peak_busy,

  // Steering store
  input  logic        line_busy,
  output logic        engine_quiet,

  // Status
  output logic        status_enabled,
  output logic        status_idle
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int GROUPS     = (128 + LANES - 1) / LANES;
  localparam int LAST_GROUP = GROUPS - 1;

  // Applied and requested configuration
  logic        enable_applied;
  logic        enable_requested;
  logic [5:0]  gain_requested;
  logic [7:0]  thresh_requested;

  // Pass state
  logic        active;
  logic [3:0]  group;
  logic [5:0]  delay;
  logic [5:0]  antenna;
  logic        second;
  logic        serial;
  logic        half;
  logic        pass_last;
  logic        at_last;

  // UE state
  logic        ue_open;
  logic [15:0] ue_id;
  logic [3:0]  ue_exponent;
  logic [2:0]  ue_symbols;
  logic        ue_saturated;
  logic [5:0]  ue_gain;
  logic [7:0]  ue_thresh;
  logic [2:0]  ue_tag;
  logic        discard_mode;
  logic        abort_done;

  // Drain and search state
  logic [1:0]  inflight;
  logic [1:0]  stale;
  logic        search_pending;
  logic        map_locked;
  logic        disable_pending;
  logic        idle;
  logic        peak_free;

  // Decisions
  logic        apply_enable;
  logic        apply_disable;
  logic        issue_disable_abort;
  logic        issue_search;
  logic        head_ok;
  logic        head_abort;
  logic        drop_abort;
  logic        issue_head_abort;
  logic        issue_new_abort;
  logic        drop_compute;
  logic        launch_next;
  logic        launch_new;
  logic        continue_now;
  logic        launch;
  logic        pop_none;
  logic        pass_end;
  logic        job_issue;

  logic [4:0]  exponent_step;
  logic [7:0]  shift_next;
  logic [5:0]  gain_next;
  logic        enable_applied_next;

  // Odd batch of the last pair, sent half a pair later
  logic        echo_pending;
  logic [5:0]  echo_count;
  logic [3:0]  echo_group;
  logic [5:0]  echo_delay;

  logic        pass_enable;
  logic        pass_clk;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_requested <= 1'b0;
      gain_requested   <= 6'd24;
      thresh_requested <= 8'd64;
    end else if (cfg_valid) begin
      enable_requested <= cfg_enable;
      gain_requested   <= cfg_gain;
      thresh_requested <= cfg_thresh;
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  // The last pair of a pass takes its two bins one after the other, so that
  // its batches leave as early as with one bin at a time
  assign serial = (group == 4'(LAST_GROUP)) && (delay == 6'd62);

  // Last address of a pass
  assign at_last = active &&
                   (group == 4'(LAST_GROUP)) &&
                   (delay == 6'd62) &&
                   (antenna == 6'd63) &&
                   second;

  // A job pulse in flight has not yet been seen by the peak unit
  assign peak_free = job_ready && !job_valid;

  assign idle = !active &&
                (inflight == 2'd0) &&
                !power_busy &&
                !search_pending &&
                !map_locked &&
                !disable_pending &&
                !peak_busy &&
                !job_valid;

  assign apply_enable  = !enable_applied && enable_requested && idle;
  assign apply_disable = enable_applied && !enable_requested && !active;

  assign issue_disable_abort = disable_pending && !search_pending && peak_free;
  assign issue_search        = search_pending && (inflight == 2'd0) && peak_free;

  // Queue head at a symbol boundary
  assign head_ok = enable_applied &&
                   enable_requested &&
                   !active &&
                   !search_pending &&
                   !disable_pending &&
                   !line_busy &&
                   command_valid;

  assign head_abort = command_abort_open && !abort_done;

  // An abort of the UE that the sequencer already closed sends no record
  assign drop_abort       = head_ok && head_abort && discard_mode;
  assign issue_head_abort = head_ok && head_abort && !discard_mode && peak_free;

  assign issue_new_abort = head_ok && !head_abort && command_abort_new && peak_free;
  assign drop_compute    = head_ok && !head_abort && command_compute && !command_first && discard_mode;
  assign launch_next     = head_ok && !head_abort && command_compute && !command_first && !discard_mode;
  assign launch_new      = head_ok && !head_abort && command_compute && command_first && !map_locked;
  assign pop_none        = head_ok && !head_abort && !command_compute && !command_abort_new;

  // Next symbol of the same UE, no bubble
  assign continue_now = at_last &&
                        !pass_last &&
                        enable_requested &&
                        !line_busy &&
                        command_valid &&
                        !command_abort_open &&
                        command_compute &&
                        !command_first &&
                        !discard_mode;

  assign launch   = launch_next || launch_new || continue_now;
  assign pass_end = at_last && !continue_now;

  assign command_pop = ((drop_abort || issue_head_abort) && !command_compute && !command_abort_new) ||
                       issue_new_abort ||
                       drop_compute ||
                       launch ||
                       pop_none;

  assign job_issue = issue_disable_abort || issue_search || issue_head_abort || issue_new_abort;

  // Shift s = 2 (e - e0) - G
  assign exponent_step = command_first ? 5'd0 : {1'b0, command_exponent} - {1'b0, ue_exponent};
  assign gain_next     = command_first ? gain_requested : ue_gain;
  assign shift_next    = {{2{exponent_step[4]}}, exponent_step, 1'b0} - {2'b00, gain_next};

  assign enable_applied_next = apply_enable ? 1'b1 : (apply_disable ? 1'b0 : enable_applied);

  // ==========================================================================
  // Enable and status
  // ==========================================================================

  // engine_quiet falls on the edge that applies the enable, so a line command
  // is never taken after that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_applied <= 1'b0;
      engine_quiet   <= 1'b0;
      status_idle    <= 1'b0;
    end else begin
      enable_applied <= enable_applied_next;
      engine_quiet   <= !enable_applied_next && idle;
      status_idle    <= idle;
    end
  end

  assign status_enabled = enable_applied;

  // ==========================================================================
  // Pass counters and edge-0 registers
  // ==========================================================================

  assign pass_enable = active || launch || echo_pending || mac_emit || rst;

  aoa_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      active    <= 1'b0;
      group     <= '0;
      delay     <= '0;
      antenna   <= '0;
      second    <= 1'b0;
      half      <= 1'b0;
      pass_last <= 1'b0;
      mac_first <= 1'b0;
      mac_last  <= 1'b0;
    end else if (launch) begin
      active    <= 1'b1;
      group     <= '0;
      delay     <= '0;
      antenna   <= '0;
      second    <= 1'b0;
      half      <= command_half;
      pass_last <= command_last;
      mac_first <= 1'b1;
      mac_last  <= 1'b0;
    end else if (pass_end) begin
      active    <= 1'b0;
      second    <= 1'b0;
      mac_first <= 1'b0;
      mac_last  <= 1'b0;
    end else if (serial) begin
      antenna   <= antenna + 6'd1;
      mac_first <= antenna == 6'd63;
      mac_last  <= antenna == 6'd62;
      if (antenna == 6'd63) begin
        second <= 1'b1;
      end
    end else begin
      second    <= !second;
      mac_first <= second ? (antenna == 6'd63) : (antenna == 6'd0);
      mac_last  <= !second && (antenna == 6'd63);
      if (second) begin
        antenna <= antenna + 6'd1;
        if (antenna == 6'd63) begin
          delay <= delay + 6'd2;
          if (delay == 6'd62) begin
            group <= group + 4'd1;
          end
        end
      end
    end
  end

  // The odd bin's batch tag and the lanes' emit pulse follow the last
  // antenna of a pair by 40 cycles, once the even batch has left the power
  // unit's line
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      echo_pending <= 1'b0;
      echo_count   <= '0;
      echo_group   <= '0;
      echo_delay   <= '0;
      mac_emit     <= 1'b0;
    end else begin
      mac_emit <= echo_pending && (echo_count == 6'd38);
      if (mac_last && !serial) begin
        echo_pending <= 1'b1;
        echo_count   <= '0;
        echo_group   <= group;
        echo_delay   <= {delay[5:1], 1'b1};
      end else if (echo_pending) begin
        echo_count <= echo_count + 6'd1;
        if (echo_count == 6'd38) begin
          echo_pending <= 1'b0;
        end
      end
    end
  end

  // Tap word of antenna a and delay d: bank a / 16, address 16 (a mod 16) + d / 4.
  // A pair of delay bins shares the word, which is read for the first.
  assign tap_rd_enable   = active && (!second || serial) && !rst;
  assign tap_rd_advance  = active && !rst;
  assign tap_rd_ram      = {half, antenna[5:4]};
  assign tap_rd_address  = {antenna[3:0], delay[5:2]};
  assign tap_rd_sample   = {delay[1], second};
  assign coef_rd_enable  = active && (!second || serial) && !rst;
  assign coef_rd_group   = group;
  assign coef_rd_address = antenna;
  assign mac_valid       = active;
  assign mac_second      = second && !serial;

  // Batch tags, the even bin's with the last antenna of a pair and the odd
  // bin's with the emit pulse; each bin of the serial pair with its own
  assign batch_valid = mac_last || mac_emit;
  assign batch_group = mac_emit ? echo_group : group;
  assign batch_delay = mac_emit ? echo_delay : {delay[5:1], serial && second};

  // ==========================================================================
  // Symbol start, release and queue requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_start     <= 1'b0;
      sym_init      <= 1'b0;
      sym_shift     <= '0;
      release_valid <= 1'b0;
      release_half  <= 1'b0;
      drop_valid    <= 1'b0;
    end else begin
      sym_start     <= launch;
      release_valid <= at_last || drop_compute;
      release_half  <= at_last ? half : command_half;
      drop_valid    <= drop_compute;
      if (launch) begin
        sym_init  <= command_first;
        sym_shift <= shift_next;
      end
    end
  end

  // ==========================================================================
  // UE state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ue_open         <= 1'b0;
      ue_id           <= '0;
      ue_exponent     <= '0;
      ue_symbols      <= '0;
      ue_saturated    <= 1'b0;
      ue_gain         <= '0;
      ue_thresh       <= '0;
      ue_tag          <= '0;
      discard_mode    <= 1'b0;
      abort_done      <= 1'b0;
      close_valid     <= 1'b0;
      close_tag       <= '0;
      disable_pending <= 1'b0;
    end else begin
      close_valid <= 1'b0;

      if (launch_new) begin
        ue_id        <= command_ue_id;
        ue_exponent  <= command_exponent;
        ue_gain      <= gain_requested;
        ue_thresh    <= thresh_requested;
        ue_tag       <= command_tag;
        ue_symbols   <= 3'd1;
        ue_open      <= !command_last;
        discard_mode <= 1'b0;
      end else if (launch) begin
        ue_symbols <= ue_symbols + 3'd1;
        ue_open    <= !command_last;
      end

      // Saturation pulses of an older UE's symbols still draining are not
      // counted, because that UE was aborted and its record carries no flag.
      if (launch_new) begin
        ue_saturated <= 1'b0;
      end else if (sym_saturated && (stale == 2'd0)) begin
        ue_saturated <= 1'b1;
      end

      if (issue_new_abort) begin
        discard_mode <= 1'b0;
      end

      if (issue_head_abort) begin
        ue_open <= 1'b0;
      end

      // Disable at a symbol boundary
      if (apply_disable && ue_open) begin
        ue_open         <= 1'b0;
        discard_mode    <= 1'b1;
        disable_pending <= 1'b1;
        close_valid     <= 1'b1;
        close_tag       <= ue_tag;
      end

      if (issue_disable_abort) begin
        disable_pending <= 1'b0;
      end

      if (command_pop) begin
        abort_done <= 1'b0;
      end else if (drop_abort || issue_head_abort) begin
        abort_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drain and search
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight       <= '0;
      stale          <= '0;
      search_pending <= 1'b0;
      map_locked     <= 1'b0;
    end else begin
      inflight <= inflight + 2'(launch) - 2'(sym_done);

      if (launch_new) begin
        stale <= inflight - 2'(sym_done);
      end else if (sym_done && (stale != 2'd0)) begin
        stale <= stale - 2'd1;
      end

      if (pass_end && pass_last) begin
        search_pending <= 1'b1;
      end else if (issue_search) begin
        search_pending <= 1'b0;
      end

      if (issue_search) begin
        map_locked <= 1'b1;
      end else if (map_done) begin
        map_locked <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Peak unit jobs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid     <= 1'b0;
      job_abort     <= 1'b0;
      job_ue_id     <= '0;
      job_symbols   <= '0;
      job_exponent  <= '0;
      job_saturated <= 1'b0;
      job_thresh    <= '0;
    end else begin
      job_valid <= job_issue;
      if (issue_search) begin
        job_abort     <= 1'b0;
        job_ue_id     <= ue_id;
        job_symbols   <= ue_symbols;
        job_exponent  <= ue_exponent;
        job_saturated <= ue_saturated;
        job_thresh    <= ue_thresh;
      end else if (issue_disable_abort) begin
        job_abort     <= 1'b1;
        job_ue_id     <= ue_id;
        job_symbols   <= ue_symbols;
        job_exponent  <= ue_exponent;
        job_saturated <= 1'b0;
        job_thresh    <= '0;
      end else if (issue_head_abort) begin
        job_abort     <= 1'b1;
        job_ue_id     <= command_abort_ue_id;
        job_symbols   <= command_abort_symbols;
        job_exponent  <= command_abort_exponent;
        job_saturated <= 1'b0;
        job_thresh    <= '0;
      end else if (issue_new_abort) begin
        job_abort     <= 1'b1;
        job_ue_id     <= command_ue_id;
        job_symbols   <= '0;
        job_exponent  <= '0;
        job_saturated <= 1'b0;
        job_thresh    <= '0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pass_gate_open_in_reset: assert property (@(posedge clk) rst |-> pass_enable);

  // The two batch tags of a pair never meet
  no_tag_clash: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(mac_last && mac_emit));

  // The second bin of a pair takes the tap word and the coefficients read
  // for the first. Its addresses are the same, and no line access can
  // change the steering store while a pass runs.
  second_bin_same_address: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (active && second && !serial) |-> $stable(antenna) && $stable(delay) && $stable(group) && $stable(half));

  no_line_access_in_pass: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    active |-> !engine_quiet);

  // Abort payload of the open UE
  abort_matches_ue: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_head_abort |-> (command_abort_ue_id == ue_id) &&
                         (command_abort_symbols == ue_symbols) &&
                         (command_abort_exponent == ue_exponent));

  // No new UE on a locked map
  no_launch_on_locked_map: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    launch_new |-> !map_locked && !search_pending);

  // Continuation of the open UE
  continuation_in_open_ue: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (launch_next || continue_now) |-> ue_open);

endmodule
