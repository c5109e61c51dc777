// ============================================================================
// aoa_model_pkg.sv   Bit-exact reference model of the AOA engine
// ============================================================================

package aoa_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================

  localparam int BEAMS         = 128;
  localparam int ANTENNAS      = 64;
  localparam int DELAYS        = 64;
  localparam int SAMPLE_BEATS  = 1024;
  localparam int STEER_LINES   = 512;
  localparam int CELL_MAX      = 'hFFFF;
  localparam int GAIN_RESET    = 24;
  localparam int THRESH_RESET  = 64;

  typedef struct packed {
    logic [15:0] first_power;
    logic [15:0] noise_floor;
    logic [15:0] peak_power;
    logic [7:0]  frac_el;
    logic [7:0]  frac_az;
    logic [7:0]  frac_delay;
    logic [1:0]  reserved_55;
    logic [5:0]  first_delay;
    logic [1:0]  reserved_47;
    logic [5:0]  peak_delay;
    logic        reserved_39;
    logic [6:0]  peak_beam;
    logic [3:0]  reserved_31;
    logic [3:0]  exponent;
    logic        reserved_23;
    logic [2:0]  symbols;
    logic        reserved_19;
    logic        first_at_peak;
    logic        saturated;
    logic        aborted;
    logic [15:0] ue_id;
  } record_t;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  function automatic logic [63:0] make_header(int ue_id, int exponent, int index, int count,
                                              int tag = 'hA5, int reserved = 0);
    logic [63:0] header;
    header[15:0]  = ue_id[15:0];
    header[19:16] = exponent[3:0];
    header[21:20] = index[1:0];
    header[24:22] = count[2:0];
    header[55:25] = reserved[30:0];
    header[63:56] = tag[7:0];
    return header;
  endfunction

  function automatic bit header_valid(logic [63:0] header);
    return header[63:56] == 8'hA5 && header[55:25] == '0 &&
           header[24:22] >= 1 && header[24:22] <= 4 &&
           header[21:20] < header[24:22];
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("ue %04h ab %0d sat %0d fap %0d sym %0d exp %0d beam %0d delay %0d first %0d frac %0d/%0d/%0d P %0d N %0d F %0d",
                     r.ue_id, r.aborted, r.saturated, r.first_at_peak, r.symbols, r.exponent,
                     r.peak_beam, r.peak_delay, r.first_delay,
                     $signed(r.frac_delay), $signed(r.frac_az), $signed(r.frac_el),
                     r.peak_power, r.noise_floor, r.first_power);
  endfunction

  // ==========================================================================
  // Tap symbol as it arrives on the stream
  // ==========================================================================

  // The symbol ends on its last sample beat, or on the header when it has none.
  class tap_symbol;
    logic [63:0] header;
    logic [63:0] samples [$];

    function new(logic [63:0] header_value = '0);
      header = header_value;
    endfunction

    function bit well_formed();
      return header_valid(header) && samples.size() == SAMPLE_BEATS;
    endfunction

    // Sample beat b holds antenna b / 16 and taps 4 (b mod 16) to 4 (b mod 16) + 3
    function void tap(int antenna, int delay, output int re, output int im);
      logic [63:0] beat;
      logic [15:0] value;
      beat  = samples[16 * antenna + delay / 4];
      value = beat[16 * (delay % 4) +: 16];
      re    = int'($signed(value[7:0]));
      im    = int'($signed(value[15:8]));
    endfunction

    function void set_taps(byte re [ANTENNAS][DELAYS], byte im [ANTENNAS][DELAYS]);
      logic [63:0] beat;
      samples.delete();
      for (int b = 0; b < SAMPLE_BEATS; b++) begin
        for (int t = 0; t < 4; t++) begin
          beat[16 * t +: 8]     = re[b / 16][4 * (b % 16) + t];
          beat[16 * t + 8 +: 8] = im[b / 16][4 * (b % 16) + t];
        end
        samples.push_back(beat);
      end
    endfunction
  endclass

  // ==========================================================================
  // Arithmetic steps
  // ==========================================================================

  // Scaled power with round half up, saturated to 16 bits
  function automatic int power_scale(longint unsigned power, int shift, output bit saturated);
    logic [127:0] wide;
    wide = 128'(power);
    if (shift >= 0) begin
      wide = wide << shift;
    end else begin
      wide = (wide + (128'd1 << (-shift - 1))) >> (-shift);
    end
    saturated = wide > 128'(CELL_MAX);
    return saturated ? CELL_MAX : int'(wide[15:0]);
  endfunction

  // Parabolic offset in 1/64 bin, truncated toward zero
  function automatic int interp_offset(int peak, int lower, int upper, bit at_edge);
    longint denominator;
    longint numerator;
    if (at_edge || peak == CELL_MAX) begin
      return 0;
    end
    denominator = 2 * longint'(peak) - lower - upper;
    if (denominator == 0) begin
      return 0;
    end
    numerator = 32 * (longint'(upper) - lower);
    return int'(numerator / denominator);
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class aoa_model;

    byte coef_re [BEAMS][ANTENNAS];
    byte coef_im [BEAMS][ANTENNAS];
    int  map     [BEAMS][DELAYS];
    int  x_re    [ANTENNAS][DELAYS];
    int  x_im    [ANTENNAS][DELAYS];

    // configuration applied at the next UE
    int gain   = GAIN_RESET;
    int thresh = THRESH_RESET;

    // open UE
    bit ue_open;
    int ue_id;
    int ue_count;
    int ue_taken;
    int ue_exponent;
    int ue_gain;
    int ue_thresh;
    bit ue_saturated;

    // results and event counts
    record_t records [$];
    int      discards;
    int      aborts;
    int      saturated_records;

    // Loops over whole arrays run on one flat index, so that the simulator
    // compiles them as loops rather than unrolling both levels.
    function new();
      for (int i = 0; i < BEAMS * DELAYS; i++) begin
        coef_re[i / ANTENNAS][i % ANTENNAS] = 0;
        coef_im[i / ANTENNAS][i % ANTENNAS] = 0;
        map[i / DELAYS][i % DELAYS] = 0;
      end
      ue_open = 0;
    endfunction

    function void copy_steering(aoa_model source);
      for (int line = 0; line < STEER_LINES; line++) begin
        line_set(line, source.line_get(line));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Steering lines: bank L[8:6], antenna L[5:0], beam slice s at [16 s +: 16]
    // ------------------------------------------------------------------------

    function logic [255:0] line_get(int line);
      logic [255:0] data;
      int bank;
      int antenna;
      bank    = line / 64;
      antenna = line % 64;
      for (int s = 0; s < 16; s++) begin
        data[16 * s +: 8]     = coef_re[16 * bank + s][antenna];
        data[16 * s + 8 +: 8] = coef_im[16 * bank + s][antenna];
      end
      return data;
    endfunction

    function void line_set(int line, logic [255:0] data);
      int bank;
      int antenna;
      bank    = line / 64;
      antenna = line % 64;
      for (int s = 0; s < 16; s++) begin
        coef_re[16 * bank + s][antenna] = data[16 * s +: 8];
        coef_im[16 * bank + s][antenna] = data[16 * s + 8 +: 8];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration and state events
    // ------------------------------------------------------------------------

    function void set_config(int gain_value, int thresh_value);
      gain   = gain_value & 'h3F;
      thresh = thresh_value & 'hFF;
    endfunction

    function void core_reset();
      ue_open = 0;
    endfunction

    // Engine disable at a symbol boundary, also the disable sent after a fabric reset
    function void disable_engine();
      if (ue_open) begin
        abort_open();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Symbol judgement in arrival order
    // ------------------------------------------------------------------------

    function void judge(tap_symbol symbol);
      logic [63:0] header;
      bit          well;
      header = symbol.header;
      well   = symbol.well_formed();

      // continue or abort the open UE
      if (ue_open) begin
        if (well && int'(header[15:0]) == ue_id && int'(header[24:22]) == ue_count &&
            int'(header[21:20]) == ue_taken) begin
          take(symbol);
          return;
        end
        abort_open();
      end

      // open a new UE
      if (header_valid(header) && header[21:20] == 0) begin
        if (well) begin
          ue_open      = 1;
          ue_id        = header[15:0];
          ue_count     = header[24:22];
          ue_taken     = 0;
          ue_exponent  = header[19:16];
          ue_gain      = gain;
          ue_thresh    = thresh;
          ue_saturated = 0;
          take(symbol);
          return;
        end
        discards++;
        push_aborted(header[15:0], 0, 0);
        return;
      end

      discards++;
    endfunction

    function void abort_open();
      push_aborted(ue_id, ue_taken, ue_exponent);
      ue_open = 0;
    endfunction

    function void push_aborted(int id, int symbols, int exponent);
      record_t r;
      r          = '0;
      r.ue_id    = id[15:0];
      r.aborted  = 1;
      r.symbols  = symbols[2:0];
      r.exponent = exponent[3:0];
      records.push_back(r);
      aborts++;
    endfunction

    function void take(tap_symbol symbol);
      record_t r;
      accumulate(symbol, ue_taken == 0);
      ue_taken++;
      if (ue_taken == ue_count) begin
        r            = search(ue_thresh);
        r.ue_id      = ue_id[15:0];
        r.saturated  = ue_saturated;
        r.symbols    = ue_taken[2:0];
        r.exponent   = ue_exponent[3:0];
        records.push_back(r);
        if (ue_saturated) begin
          saturated_records++;
        end
        ue_open = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Beamforming, power scaling and map accumulation
    // ------------------------------------------------------------------------

    function void accumulate(tap_symbol symbol, bit first);
      int      shift;
      int      b;
      int      d;
      longint  sum_i;
      longint  sum_q;
      longint unsigned power;
      int      value;
      int      total;
      bit      clipped;

      for (int i = 0; i < ANTENNAS * DELAYS; i++) begin
        symbol.tap(i / DELAYS, i % DELAYS, x_re[i / DELAYS][i % DELAYS], x_im[i / DELAYS][i % DELAYS]);
      end

      shift = 2 * (int'(symbol.header[19:16]) - ue_exponent) - ue_gain;

      for (int i = 0; i < BEAMS * DELAYS; i++) begin
        b     = i / DELAYS;
        d     = i % DELAYS;
        sum_i = 0;
        sum_q = 0;
        for (int a = 0; a < ANTENNAS; a++) begin
          sum_i += coef_re[b][a] * x_re[a][d] - coef_im[b][a] * x_im[a][d];
          sum_q += coef_re[b][a] * x_im[a][d] + coef_im[b][a] * x_re[a][d];
        end
        power = longint'(sum_i * sum_i + sum_q * sum_q);
        value = power_scale(power, shift, clipped);
        if (clipped) begin
          ue_saturated = 1;
        end
        if (first) begin
          map[b][d] = value;
        end else begin
          total = map[b][d] + value;
          if (total > CELL_MAX) begin
            ue_saturated = 1;
            total = CELL_MAX;
          end
          map[b][d] = total;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Peak, noise floor, first path and interpolation over the map
    // ------------------------------------------------------------------------

    function record_t search(int thresh_value);
      record_t r;
      int      peak;
      int      peak_beam;
      int      peak_delay;
      longint  sum;
      int      noise;
      int      threshold;
      int      first;
      int      az;
      int      el;
      int      lower;
      int      upper;

      r = '0;

      // peak, ties to the lower beam and then the lower delay
      peak       = -1;
      peak_beam  = 0;
      peak_delay = 0;
      sum        = 0;
      for (int b = 0; b < BEAMS; b++) begin
        for (int d = 0; d < DELAYS; d++) begin
          sum += map[b][d];
          if (map[b][d] > peak) begin
            peak       = map[b][d];
            peak_beam  = b;
            peak_delay = d;
          end
        end
      end

      // noise floor and threshold
      noise     = int'(sum >> 13);
      threshold = (noise * thresh_value) >> 4;
      if (threshold > CELL_MAX) begin
        threshold = CELL_MAX;
      end

      // first path, the lowest bin before the peak above the threshold
      first = peak_delay;
      r.first_at_peak = 1;
      for (int d = 0; d < peak_delay; d++) begin
        if (map[peak_beam][d] > threshold) begin
          first = d;
          r.first_at_peak = 0;
          break;
        end
      end

      // interpolation, never across a row or delay edge
      az = peak_beam % 32;
      el = peak_beam / 32;

      lower = peak_delay > 0  ? map[peak_beam][peak_delay - 1] : 0;
      upper = peak_delay < 63 ? map[peak_beam][peak_delay + 1] : 0;
      r.frac_delay = 8'(interp_offset(peak, lower, upper, peak_delay == 0 || peak_delay == 63));

      lower = az > 0  ? map[peak_beam - 1][peak_delay] : 0;
      upper = az < 31 ? map[peak_beam + 1][peak_delay] : 0;
      r.frac_az = 8'(interp_offset(peak, lower, upper, az == 0 || az == 31));

      lower = el > 0 ? map[peak_beam - 32][peak_delay] : 0;
      upper = el < 3 ? map[peak_beam + 32][peak_delay] : 0;
      r.frac_el = 8'(interp_offset(peak, lower, upper, el == 0 || el == 3));

      r.peak_beam   = peak_beam[6:0];
      r.peak_delay  = peak_delay[5:0];
      r.first_delay = first[5:0];
      r.peak_power  = peak[15:0];
      r.noise_floor = noise[15:0];
      r.first_power = map[peak_beam][first][15:0];
      return r;
    endfunction

  endclass

endpackage
