// ============================================================================
// aoa_ingest.sv   Tap header check and tap buffer writes
// ============================================================================

module aoa_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  // Tap stream
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [63:0] tap_data,
  input  logic        tap_last,

  // Tap buffer writes
  output logic        wr_enable,
  output logic [2:0]  wr_ram,
  output logic [7:0]  wr_address,
  output logic [63:0] wr_data,

  // Command queue head
  output logic        command_valid,
  output logic        command_abort_open,
  output logic [15:0] command_abort_ue_id,
  output logic [2:0]  command_abort_symbols,
  output logic [3:0]  command_abort_exponent,
  output logic        command_compute,
  output logic        command_abort_new,
  output logic        command_half,
  output logic [15:0] command_ue_id,
  output logic [3:0]  command_exponent,
  output logic        command_first,
  output logic        command_last,
  output logic [2:0]  command_tag,
  input  logic        command_pop,

  // Sequencer requests
  input  logic        release_valid,
  input  logic        release_half,
  input  logic        close_valid,
  input  logic [2:0]  close_tag,
  input  logic        drop_valid,

  // Event
  output logic        ev_discard
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int DEPTH       = 4;
  localparam int ENTRY_WIDTH = 52;

  logic                        ready_q;
  logic                        take;
  logic                        in_symbol;
  logic                        in_symbol_next;
  logic                        ready_next;

  logic                        beat_valid;
  logic                        beat_header;
  logic                        beat_last;
  logic [63:0]                 beat_data;

  logic [15:0]                 header_ue_id;
  logic [3:0]                  header_exponent;
  logic [1:0]                  header_index;
  logic [2:0]                  header_count;
  logic                        header_valid;
  logic                        header_match;
  logic                        header_seen;
  logic                        header_enable;
  logic                        header_clk;

  logic                        symbol_valid;
  logic                        symbol_match;
  logic [15:0]                 symbol_ue_id;
  logic [3:0]                  symbol_exponent;
  logic [2:0]                  symbol_count;
  logic                        symbol_first;
  logic                        symbol_last;
  logic                        fill_half;

  logic                        sample_seen;
  logic                        sample_write;
  logic [10:0]                 sample_count;
  logic                        symbol_end;
  logic                        length_ok;

  logic                        write_enable_q;
  logic                        write_clk;
  logic                        sample_enable;

  logic                        judge_pending;
  logic                        judge_formed;
  logic                        take_continue;
  logic                        abort_open;
  logic                        open_new;
  logic                        take_new;
  logic                        abort_new;
  logic                        push;
  logic                        compute;
  logic                        discard;

  logic                        ue_open;
  logic [15:0]                 open_ue_id;
  logic [2:0]                  open_count;
  logic [1:0]                  open_index;
  logic [2:0]                  open_symbols;
  logic [3:0]                  open_exponent;
  logic [2:0]                  open_tag;
  logic [2:0]                  entry_tag;
  logic                        close_hit;

  logic [1:0]                  half_full;
  logic                        half_free;

  logic [ENTRY_WIDTH-1:0]      entry      [DEPTH];
  logic [ENTRY_WIDTH-1:0]      entry_new;
  logic [ENTRY_WIDTH-1:0]      entry_head;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  queue_count;
  logic                        queue_room;
  logic                        pop;
  logic                        queue_enable;
  logic                        queue_clk;

  logic [2:0]                  discard_owed;

  // ==========================================================================
  // Input slice
  // ==========================================================================

  // Ready is a register reset one edge ahead of the logic, so it is low
  // exactly while ingest is in reset and never reaches the port through the
  // reset tree.
  assign tap_ready = ready_q;
  assign take      = tap_valid && tap_ready;

  assign half_free  = !half_full[0] || !half_full[1];
  assign queue_room = queue_count != 3'(DEPTH);

  assign in_symbol_next = take ? !tap_last : in_symbol;

  // A header is taken only with a free half and room in the queue. After the
  // end of a symbol the port pauses until the judgement is registered, so
  // those two flags are never read while they are about to change.
  assign ready_next = !(take && tap_last) &&
                      !(beat_valid && beat_last) &&
                      !judge_pending &&
                      (in_symbol_next || (half_free && queue_room));

  always_ff @(posedge clk) begin
    if (rst_early) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_symbol  <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_symbol  <= in_symbol_next;
      beat_valid <= take;
    end
  end

  // The input slice stays on the free-running clock with a load enable, so
  // the port is sampled on the same clock edge in every simulator.
  always_ff @(posedge clk) begin
    if (take) begin
      beat_data   <= tap_data;
      beat_last   <= tap_last;
      beat_header <= !in_symbol;
    end
  end

  // ==========================================================================
  // Header check
  // ==========================================================================

  assign header_ue_id    = beat_data[15:0];
  assign header_exponent = beat_data[19:16];
  assign header_index    = beat_data[21:20];
  assign header_count    = beat_data[24:22];

  assign header_valid = (beat_data[63:56] == 8'hA5) &&
                        (beat_data[55:25] == '0) &&
                        (header_count != 3'd0) &&
                        (header_count <= 3'd4) &&
                        ({1'b0, header_index} < header_count);

  assign header_match = ue_open &&
                        (header_ue_id == open_ue_id) &&
                        (header_count == open_count) &&
                        (header_index == open_index);

  assign header_seen   = beat_valid && beat_header;
  assign header_enable = header_seen || rst;

  aoa_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // The free half is taken at the header, because the ready rule kept the
  // header out until one was free.
  always_ff @(posedge header_clk) begin
    if (rst) begin
      symbol_valid    <= 1'b0;
      symbol_match    <= 1'b0;
      symbol_ue_id    <= '0;
      symbol_exponent <= '0;
      symbol_count    <= '0;
      symbol_first    <= 1'b0;
      symbol_last     <= 1'b0;
      fill_half       <= 1'b0;
    end else begin
      symbol_valid    <= header_valid;
      symbol_match    <= header_valid && header_match;
      symbol_ue_id    <= header_ue_id;
      symbol_exponent <= header_exponent;
      symbol_count    <= header_count;
      symbol_first    <= header_index == 2'd0;
      symbol_last     <= {1'b0, header_index} == header_count - 3'd1;
      fill_half       <= half_full[0];
    end
  end

  // ==========================================================================
  // Sample beats
  // ==========================================================================

  // The count stops at 1,024 and later beats are not written, so a symbol of
  // any length past that is never taken as well-formed.
  assign sample_seen  = beat_valid && !beat_header;
  assign sample_write = sample_seen && !sample_count[10];
  assign symbol_end   = beat_valid && beat_last;
  assign length_ok    = !beat_header && (sample_count == 11'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
    end else if (header_seen) begin
      sample_count <= '0;
    end else if (sample_write) begin
      sample_count <= sample_count + 11'd1;
    end
  end

  assign sample_enable = sample_write || rst;

  aoa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_ram     <= {fill_half, sample_count[9:8]};
    wr_address <= sample_count[7:0];
    wr_data    <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= sample_write;
    end
  end

  assign wr_enable = write_enable_q && !rst;

  // ==========================================================================
  // Symbol judgement
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_pending <= 1'b0;
      judge_formed  <= 1'b0;
    end else begin
      judge_pending <= symbol_end;
      judge_formed  <= symbol_valid && length_ok;
    end
  end

  // Rules for an open UE first, then for a new one
  assign take_continue = judge_pending && ue_open && symbol_match && judge_formed;
  assign abort_open    = judge_pending && ue_open && !take_continue;
  assign open_new      = judge_pending && !take_continue && symbol_valid && symbol_first;
  assign take_new      = open_new && judge_formed;
  assign abort_new     = open_new && !judge_formed;
  assign compute       = take_continue || take_new;
  assign push          = take_continue || abort_open || open_new;
  assign discard       = judge_pending && !compute;

  assign entry_tag = take_continue ? open_tag : open_tag + 3'd1;

  // A close from the sequencer hits only the UE it names, never one that is
  // opened on the same edge.
  assign close_hit = close_valid && (close_tag == open_tag) && !open_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      ue_open       <= 1'b0;
      open_ue_id    <= '0;
      open_count    <= '0;
      open_index    <= '0;
      open_symbols  <= '0;
      open_exponent <= '0;
      open_tag      <= '0;
    end else begin
      if (take_continue) begin
        open_index   <= open_index + 2'd1;
        open_symbols <= open_symbols + 3'd1;
      end

      if (open_new) begin
        open_tag      <= open_tag + 3'd1;
        open_ue_id    <= symbol_ue_id;
        open_count    <= symbol_count;
        open_index    <= 2'd1;
        open_symbols  <= 3'd1;
        open_exponent <= symbol_exponent;
      end

      if (close_hit) begin
        ue_open <= 1'b0;
      end else if (take_new) begin
        ue_open <= !symbol_last;
      end else if (take_continue) begin
        ue_open <= !symbol_last;
      end else if (abort_open || abort_new) begin
        ue_open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tap buffer halves
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (compute && (fill_half == 1'(h))) begin
          half_full[h] <= 1'b1;
        end else if (release_valid && (release_half == 1'(h))) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Command queue
  // ==========================================================================

  assign entry_new = {abort_open,
                      open_ue_id,
                      open_symbols,
                      open_exponent,
                      compute,
                      abort_new,
                      fill_half,
                      symbol_ue_id,
                      symbol_exponent,
                      symbol_first,
                      symbol_last,
                      entry_tag};

  assign queue_enable = push || rst;

  aoa_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        entry[e] <= '0;
      end else if (push && (write_pointer == 2'(e))) begin
        entry[e] <= entry_new;
      end
    end
  end

  assign command_valid = queue_count != 3'd0;
  assign pop           = command_pop && command_valid;
  assign entry_head    = entry[read_pointer];

  assign {command_abort_open,
          command_abort_ue_id,
          command_abort_symbols,
          command_abort_exponent,
          command_compute,
          command_abort_new,
          command_half,
          command_ue_id,
          command_exponent,
          command_first,
          command_last,
          command_tag} = entry_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Discard events
  // ==========================================================================

  // Symbols dropped here and by the sequencer can meet on one edge, so they
  // are owed and sent as one pulse each.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_owed <= '0;
    end else begin
      discard_owed <= discard_owed + 3'(discard) + 3'(drop_valid) - 3'(ev_discard);
    end
  end

  assign ev_discard = discard_owed != 3'd0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  header_gate_open_in_reset: assert property (@(posedge clk) rst |-> header_enable);
  sample_gate_open_in_reset: assert property (@(posedge clk) rst |-> sample_enable);
  queue_gate_open_in_reset:  assert property (@(posedge clk) rst |-> queue_enable);
  no_push_when_full:         assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> queue_room);
  header_has_free_half:      assert property (@(posedge clk) disable iff (rst !== 1'b0) header_seen |-> half_free);

endmodule
