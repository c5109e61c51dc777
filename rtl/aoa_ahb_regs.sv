// ============================================================================
// aoa_ahb_regs.sv   AHB-Lite registers, steering line buffers and IRQ
// ============================================================================

module aoa_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which act alike here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         fab_core_reset,

  output logic         fab_cfg_send,
  output logic         fab_cfg_enable,
  output logic [5:0]   fab_cfg_gain,
  output logic [7:0]   fab_cfg_thresh,
  input  logic         fab_cfg_busy,

  output logic         fab_line_start,
  output logic         fab_line_write,
  output logic [8:0]   fab_line_line,
  output logic [255:0] fab_line_data,
  input  logic         fab_line_done,
  input  logic         fab_line_accept,
  input  logic [255:0] fab_line_rdata,

  input  logic         fab_status_valid,
  input  logic         fab_status_enabled,
  input  logic         fab_status_idle,
  input  logic [7:0]   fab_status_records,
  input  logic [7:0]   fab_status_discards,
  input  logic [7:0]   fab_status_aborts,
  input  logic [7:0]   fab_status_saturated
);

  localparam logic [31:0] ID_VALUE        = 32'h414F_4101;
  localparam logic [5:0]  GAIN_RESET      = 6'd24;
  localparam logic [7:0]  THRESH_RESET    = 8'd64;

  localparam logic [3:0]  REG_ID          = 4'd0;
  localparam logic [3:0]  REG_CTRL        = 4'd1;
  localparam logic [3:0]  REG_GAIN        = 4'd2;
  localparam logic [3:0]  REG_THRESH      = 4'd3;
  localparam logic [3:0]  REG_STATUS      = 4'd4;
  localparam logic [3:0]  REG_IRQ_STATUS  = 4'd5;
  localparam logic [3:0]  REG_IRQ_ENABLE  = 4'd6;
  localparam logic [3:0]  REG_RECORDS     = 4'd7;
  localparam logic [3:0]  REG_DISCARDS    = 4'd8;
  localparam logic [3:0]  REG_ABORTS      = 4'd9;

  localparam logic [2:0]  COMMIT_WORD     = 3'd7;

  logic rst;

  assign rst = !rst_n;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       take;
  logic [3:0] register_index;
  logic [2:0] window_word;
  logic [8:0] window_line;
  logic       register_space;
  logic       window_space;
  logic       read_only;
  logic       legal;
  logic       register_access;
  logic       buffer_access;
  logic       commit_attempt;
  logic       read_attempt;
  logic       line_complete;
  logic       read_hit;
  logic       commit;
  logic       fetch;
  logic       launch_next;
  logic       error_next;

  logic       data_register_write;
  logic       data_register_read;
  logic       data_buffer_write;
  logic       data_window_read;
  logic       data_write;
  logic [3:0] data_index;
  logic [2:0] data_word;
  logic [8:0] data_line;

  logic [8:0] write_line;
  logic [6:0] write_valid;
  logic [6:0] word_select;
  logic [6:0] merged_valid;
  logic [8:0] line_after;
  logic [6:0] valid_after;

  logic [8:0] read_line;
  logic       read_valid;

  assign take           = hsel & hready & htrans[1];
  assign register_index = haddr[5:2];
  assign window_word    = haddr[4:2];
  assign window_line    = haddr[13:5];
  assign register_space = (haddr[15:6] == '0) & (register_index <= REG_ABORTS);
  assign window_space   = haddr[15:14] == 2'b01;
  assign read_only      = (register_index == REG_ID) | (register_index == REG_STATUS) | (register_index >= REG_RECORDS);
  assign legal          = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (window_space | (register_space & !(hwrite & read_only)));

  assign register_access = legal & register_space;
  assign buffer_access   = legal & window_space & hwrite & (window_word != COMMIT_WORD);
  assign commit_attempt  = legal & window_space & hwrite & (window_word == COMMIT_WORD);
  assign read_attempt    = legal & window_space & !hwrite;

  // Write buffer as it will stand after the data phase ending at this edge,
  // so a word 6 write directly followed by word 7 still commits
  assign word_select   = 7'd1 << data_word;
  assign merged_valid  = (write_line == data_line) ? (write_valid | word_select) : word_select;
  assign line_after    = data_buffer_write ? data_line : write_line;
  assign valid_after   = data_buffer_write ? merged_valid : write_valid;
  assign line_complete = (line_after == window_line) & (&valid_after);

  assign read_hit    = (window_word != 3'd0) & read_valid & (read_line == window_line);
  assign commit      = commit_attempt & line_complete & !fab_core_reset;
  assign fetch       = read_attempt & !read_hit & !fab_core_reset;
  assign launch_next = take & (commit | fetch);
  assign error_next  = take & !(register_access | buffer_access | commit | (read_attempt & read_hit) | fetch);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_register_write <= 1'b0;
      data_register_read  <= 1'b0;
      data_buffer_write   <= 1'b0;
      data_window_read    <= 1'b0;
    end else if (hready) begin
      data_register_write <= take & register_access & hwrite;
      data_register_read  <= take & register_access & !hwrite;
      data_buffer_write   <= take & buffer_access;
      data_window_read    <= take & read_attempt & (read_hit | fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_index <= '0;
      data_word  <= '0;
    end else if (take) begin
      data_index <= register_index;
      data_word  <= window_word;
    end
  end

  // The line address and operation are held for the core with the line
  // words, so like them they have no reset
  always_ff @(posedge clk) begin
    if (take & !rst) begin
      data_write <= hwrite;
      data_line  <= window_line;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic       launch;
  logic       line_wait;
  logic       read_load;
  logic [1:0] fetch_check;
  logic       fetch_pass;

  assign line_wait  = !hreadyout & !hresp;
  assign read_load  = fab_line_done & fab_line_accept & !data_write;
  assign fetch_pass = (fetch_check == 2'd1) & !fab_core_reset;

  // A core reset can clear the answer while it is being taken, and the
  // fabric sees that reset at most three cycles later, so a fetched line is
  // given OKAY only after three cycles without it
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_check <= '0;
    end else if (read_load) begin
      fetch_check <= 2'd3;
    end else if (fab_core_reset) begin
      fetch_check <= '0;
    end else if (fetch_check != 2'd0) begin
      fetch_check <= fetch_check - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (!hreadyout & hresp) begin
      hreadyout <= 1'b1;
    end else if (fetch_check != 2'd0) begin
      if (fab_core_reset) begin
        hresp <= 1'b1;
      end else if (fetch_check == 2'd1) begin
        hreadyout <= 1'b1;
      end
    end else if (line_wait) begin
      if (fab_line_done & !read_load) begin
        hreadyout <= fab_line_accept;
        hresp     <= !fab_line_accept;
      end
    end else if (error_next) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (launch_next) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= 1'b0;
    end else begin
      launch <= launch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_line_start <= 1'b0;
    end else begin
      fab_line_start <= launch;
    end
  end

  assign fab_line_write = data_write;
  assign fab_line_line  = data_line;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // Any word 7 write empties the buffer, committed or not
  always_ff @(posedge clk) begin
    if (rst) begin
      write_line  <= '0;
      write_valid <= '0;
    end else if (hready) begin
      write_line  <= line_after;
      write_valid <= (take & commit_attempt) ? 7'd0 : valid_after;
    end
  end

  // The line words have no reset and their gates stay closed in reset, like
  // a RAM's, so that a fabric reset never changes a line that the core may
  // be taking at that moment
  logic [7:0] write_word_enable;

  for (genvar word = 0; word < 8; word++) begin : u_write_word
    logic        gated_clk;
    logic [31:0] value;

    if (word == 7) begin : u_commit
      assign write_word_enable[word] = !rst & launch & data_write;
    end else begin : u_gather
      assign write_word_enable[word] = !rst & data_buffer_write & hready & (data_word == word);
    end

    aoa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= hwdata;
    end

    assign fab_line_data[32*word +: 32] = value;
  end

  // ==========================================================================
  // Read buffer
  // ==========================================================================

  logic         read_enable;
  logic         read_clk;
  logic [255:0] read_buffer;

  assign read_enable = rst | read_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_line  <= '0;
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b0;
    end else if (fetch_pass) begin
      read_line  <= data_line;
      read_valid <= 1'b1;
    end
  end

  aoa_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_buffer <= '0;
    end else begin
      read_buffer <= fab_line_rdata;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        register_write;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        status_enabled;
  logic        status_idle;
  logic [15:0] records;
  logic [15:0] discards;
  logic [15:0] aborts;
  logic        counter_enable;
  logic        counter_clk;

  assign register_write = data_register_write & hready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_cfg_enable <= 1'b0;
      fab_cfg_gain   <= GAIN_RESET;
      fab_cfg_thresh <= THRESH_RESET;
      irq_enable     <= '0;
    end else if (register_write) begin
      if (data_index == REG_CTRL) begin
        fab_cfg_enable <= hwdata[0];
      end
      if (data_index == REG_GAIN) begin
        fab_cfg_gain <= hwdata[5:0];
      end
      if (data_index == REG_THRESH) begin
        fab_cfg_thresh <= hwdata[7:0];
      end
      if (data_index == REG_IRQ_ENABLE) begin
        irq_enable <= hwdata[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_cfg_send <= 1'b0;
    end else begin
      fab_cfg_send <= register_write & (data_index >= REG_CTRL) & (data_index <= REG_THRESH);
    end
  end

  // Interrupt status, a new event wins over a clear in the same cycle
  assign irq_set[0] = fab_status_valid & (|fab_status_records);
  assign irq_set[1] = fab_status_valid & (|fab_status_discards);
  assign irq_set[2] = fab_status_valid & (|fab_status_aborts);
  assign irq_set[3] = fab_status_valid & (|fab_status_saturated);
  assign irq_set[4] = fab_core_reset;

  assign irq_clear = (register_write & (data_index == REG_IRQ_STATUS)) ? hwdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Event counters and the core state of the last status transfer
  assign counter_enable = rst | fab_status_valid;

  aoa_clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      records        <= '0;
      discards       <= '0;
      aborts         <= '0;
      status_enabled <= 1'b0;
      status_idle    <= 1'b0;
    end else begin
      records        <= records + {8'd0, fab_status_records};
      discards       <= discards + {8'd0, fab_status_discards};
      aborts         <= aborts + {8'd0, fab_status_aborts};
      status_enabled <= fab_status_enabled;
      status_idle    <= fab_status_idle;
    end
  end

  // Register clock gates open in reset, line word gates closed
  assert property (@(posedge clk) rst |-> (read_enable & counter_enable & !(|write_word_enable)));

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    hrdata = '0;
    if (data_window_read) begin
      hrdata = read_buffer[32*data_word +: 32];
    end else if (data_register_read) begin
      case (data_index)
        REG_ID:         hrdata = ID_VALUE;
        REG_CTRL:       hrdata = {31'd0, fab_cfg_enable};
        REG_GAIN:       hrdata = {26'd0, fab_cfg_gain};
        REG_THRESH:     hrdata = {24'd0, fab_cfg_thresh};
        REG_STATUS:     hrdata = {28'd0, fab_cfg_busy, status_idle, status_enabled, fab_core_reset};
        REG_IRQ_STATUS: hrdata = {27'd0, irq_status};
        REG_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
        REG_RECORDS:    hrdata = {16'd0, records};
        REG_DISCARDS:   hrdata = {16'd0, discards};
        REG_ABORTS:     hrdata = {16'd0, aborts};
        default:        hrdata = '0;
      endcase
    end
  end

endmodule
