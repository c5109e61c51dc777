// ============================================================================
// aoa_model_check.sv   Directed checks of the reference model
// ============================================================================

module aoa_model_check;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;

  int errors = 0;

  task automatic expect_int(string what, int got, int want);
    if (got != want) begin
      $display("MODEL CHECK FAIL %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  function automatic void clear_map(aoa_model model, int value);
    for (int b = 0; b < BEAMS; b++) begin
      for (int d = 0; d < DELAYS; d++) begin
        model.map[b][d] = value;
      end
    end
  endfunction

  function automatic tap_symbol zero_symbol(logic [63:0] header);
    tap_symbol symbol;
    symbol = new(header);
    for (int b = 0; b < SAMPLE_BEATS; b++) begin
      symbol.samples.push_back('0);
    end
    return symbol;
  endfunction

  function automatic tap_symbol empty_symbol(logic [63:0] header);
    tap_symbol symbol;
    symbol = new(header);
    return symbol;
  endfunction

  // Tap value into a symbol that holds only zeros elsewhere
  function automatic void put_tap(tap_symbol symbol, int antenna, int delay, int re, int im);
    int beat;
    beat = 16 * antenna + delay / 4;
    symbol.samples[beat][16 * (delay % 4) +: 8]     = re[7:0];
    symbol.samples[beat][16 * (delay % 4) + 8 +: 8] = im[7:0];
  endfunction

  // ==========================================================================
  // Power scaling and rounding
  // ==========================================================================

  task automatic check_power();
    bit clipped;
    expect_int("scale 250000 >> 2",     power_scale(250000, -2, clipped), 62500);
    expect_int("scale 6 >> 2 half up",  power_scale(6, -2, clipped), 2);
    expect_int("scale 5 >> 1 half up",  power_scale(5, -1, clipped), 3);
    expect_int("scale 4 >> 3 half up",  power_scale(4, -3, clipped), 1);
    expect_int("scale 3 >> 3",          power_scale(3, -3, clipped), 0);
    expect_int("scale 1000 << 4",       power_scale(1000, 4, clipped), 16000);
    expect_int("scale 4095 << 4",       power_scale(4095, 4, clipped), 65520);
    expect_int("no clip at 4095 << 4",  int'(clipped), 0);
    expect_int("scale 4096 << 4",       power_scale(4096, 4, clipped), 'hFFFF);
    expect_int("clip at 4096 << 4",     int'(clipped), 1);
    expect_int("scale 65535",           power_scale(65535, 0, clipped), 'hFFFF);
    expect_int("no clip at 65535",      int'(clipped), 0);
    expect_int("scale 2^45 >> 93",      power_scale(64'd1 << 45, -93, clipped), 0);
    expect_int("scale 1 << 30",         power_scale(1, 30, clipped), 'hFFFF);
  endtask

  // ==========================================================================
  // One coefficient and one tap through the whole chain
  // ==========================================================================

  // c = 1 + 2j, x = 3 - 4j gives 11 + 2j and a power of 125. With G = 1,
  // symbol 0 (e = 3) scales by 2^-1 to 63 and symbol 1 (e = 4) by 2^1 to 250.
  task automatic check_hand_chain();
    aoa_model  model;
    tap_symbol symbol;
    record_t   r;
    model = new();
    model.coef_re[5][7] = 1;
    model.coef_im[5][7] = 2;
    model.set_config(1, 64);

    symbol = zero_symbol(make_header('h1234, 3, 0, 2));
    put_tap(symbol, 7, 9, 3, -4);
    model.judge(symbol);
    expect_int("hand chain symbol 0 cell", model.map[5][9], 63);

    symbol = zero_symbol(make_header('h1234, 4, 1, 2));
    put_tap(symbol, 7, 9, 3, -4);
    model.judge(symbol);
    expect_int("hand chain records", model.records.size(), 1);
    r = model.records.pop_front();
    expect_int("hand chain peak power", r.peak_power, 313);
    expect_int("hand chain beam", r.peak_beam, 5);
    expect_int("hand chain delay", r.peak_delay, 9);
    expect_int("hand chain first at peak", r.first_at_peak, 1);
    expect_int("hand chain first delay", r.first_delay, 9);
    expect_int("hand chain noise", r.noise_floor, 0);
    expect_int("hand chain symbols", r.symbols, 2);
    expect_int("hand chain exponent", r.exponent, 3);
    expect_int("hand chain ue", r.ue_id, 'h1234);
  endtask

  // ==========================================================================
  // Plane wave on one beam and one delay
  // ==========================================================================

  function automatic real beam_phase(int beam, int antenna);
    real u;
    real v;
    u = -1.0 + (2.0 * (beam % 32) + 1.0) / 32.0;
    v = -0.75 + 0.5 * (beam / 32);
    return 3.14159265358979 * ((antenna % 8) * u + (antenna / 8) * v);
  endfunction

  task automatic check_plane_wave(int beam, int delay);
    aoa_model  model;
    tap_symbol symbol;
    record_t   r;
    model = new();
    for (int b = 0; b < BEAMS; b++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        model.coef_re[b][a] = byte'($rtoi($floor(100.0 * $cos(beam_phase(b, a)) + 0.5)));
        model.coef_im[b][a] = byte'($rtoi($floor(-100.0 * $sin(beam_phase(b, a)) + 0.5)));
      end
    end
    symbol = zero_symbol(make_header('h00A0 + beam, 5, 0, 1));
    for (int a = 0; a < ANTENNAS; a++) begin
      put_tap(symbol, a, delay, $rtoi($floor(100.0 * $cos(beam_phase(beam, a)) + 0.5)),
                                $rtoi($floor(100.0 * $sin(beam_phase(beam, a)) + 0.5)));
    end
    model.judge(symbol);
    r = model.records.pop_front();
    expect_int($sformatf("plane wave %0d/%0d beam", beam, delay), r.peak_beam, beam);
    expect_int($sformatf("plane wave %0d/%0d delay", beam, delay), r.peak_delay, delay);
    expect_int($sformatf("plane wave %0d/%0d aborted", beam, delay), r.aborted, 0);
  endtask

  // ==========================================================================
  // Interpolation on crafted maps
  // ==========================================================================

  task automatic check_interpolation();
    aoa_model model;
    record_t  r;
    model = new();

    // corner bins give zero offsets whatever the neighbours hold
    clear_map(model, 10);
    model.map[0][0]  = 5000;
    model.map[0][1]  = 4000;
    model.map[0][63] = 4900;
    model.map[1][0]  = 3000;
    model.map[31][0] = 4900;
    model.map[32][0] = 2000;
    model.map[96][0] = 4900;
    r = model.search(64);
    expect_int("corner 0/0 beam", r.peak_beam, 0);
    expect_int("corner 0/0 frac delay", $signed(r.frac_delay), 0);
    expect_int("corner 0/0 frac az", $signed(r.frac_az), 0);
    expect_int("corner 0/0 frac el", $signed(r.frac_el), 0);

    clear_map(model, 10);
    model.map[127][63] = 5000;
    model.map[127][62] = 1000;
    model.map[127][0]  = 4900;
    model.map[126][63] = 1000;
    model.map[96][63]  = 4900;
    model.map[95][63]  = 1000;
    model.map[31][63]  = 4900;
    r = model.search(64);
    expect_int("corner 127/63 beam", r.peak_beam, 127);
    expect_int("corner 127/63 frac delay", $signed(r.frac_delay), 0);
    expect_int("corner 127/63 frac az", $signed(r.frac_az), 0);
    expect_int("corner 127/63 frac el", $signed(r.frac_el), 0);

    // az 31 at el 1 must not take beam 64 as its upper neighbour
    clear_map(model, 10);
    model.map[63][30] = 5000;
    model.map[64][30] = 4900;
    model.map[62][30] = 100;
    model.map[31][30] = 1000;
    model.map[95][30] = 3000;
    model.map[63][29] = 1000;
    model.map[63][31] = 1000;
    r = model.search(64);
    expect_int("row edge beam", r.peak_beam, 63);
    expect_int("row edge frac az", $signed(r.frac_az), 0);
    expect_int("row edge frac delay", $signed(r.frac_delay), 0);
    expect_int("row edge frac el", $signed(r.frac_el), 32 * 2000 / 6000);

    // symmetric neighbourhood
    clear_map(model, 10);
    model.map[40][20] = 8000;
    model.map[40][19] = 3000;
    model.map[40][21] = 3000;
    model.map[39][20] = 500;
    model.map[41][20] = 500;
    model.map[8][20]  = 7000;
    model.map[72][20] = 7000;
    r = model.search(64);
    expect_int("symmetric frac delay", $signed(r.frac_delay), 0);
    expect_int("symmetric frac az", $signed(r.frac_az), 0);
    expect_int("symmetric frac el", $signed(r.frac_el), 0);

    // hand-computed offsets: 32 * 40 / 80, -32 * 40 / 80, trunc(-320 / 170)
    clear_map(model, 0);
    model.map[45][20] = 100;
    model.map[45][19] = 40;
    model.map[45][21] = 80;
    model.map[44][20] = 80;
    model.map[46][20] = 40;
    model.map[13][20] = 20;
    model.map[77][20] = 10;
    r = model.search(64);
    expect_int("hand frac delay", $signed(r.frac_delay), 16);
    expect_int("hand frac az", $signed(r.frac_az), -16);
    expect_int("hand frac el", $signed(r.frac_el), -1);

    // saturated peak
    clear_map(model, 0);
    model.map[45][20] = 'hFFFF;
    model.map[45][19] = 100;
    model.map[45][21] = 60000;
    r = model.search(64);
    expect_int("saturated frac delay", $signed(r.frac_delay), 0);
  endtask

  // ==========================================================================
  // Peak ties, noise floor, threshold and first path
  // ==========================================================================

  task automatic check_peak_rules();
    aoa_model model;
    record_t  r;
    model = new();

    clear_map(model, 0);
    model.map[10][30] = 900;
    model.map[12][5]  = 900;
    model.map[11][2]  = 900;
    r = model.search(64);
    expect_int("tie lower beam", r.peak_beam, 10);
    expect_int("tie lower beam delay", r.peak_delay, 30);
    model.map[10][7] = 900;
    r = model.search(64);
    expect_int("tie lower delay", r.peak_delay, 7);

    // 8,192 cells of 8 with four changed: sum 66,545, N = 8, T = 8 * 32 / 16 = 16
    clear_map(model, 8);
    model.map[20][40] = 1000;
    model.map[20][10] = 16;
    model.map[20][25] = 17;
    model.map[20][30] = 500;
    r = model.search(32);
    expect_int("noise floor", r.noise_floor, 8);
    expect_int("first path", r.first_delay, 25);
    expect_int("first power", r.first_power, 17);
    expect_int("first not at peak", r.first_at_peak, 0);

    // no bin strictly above the threshold
    model.map[20][25] = 16;
    model.map[20][30] = 16;
    r = model.search(32);
    expect_int("first at peak flag", r.first_at_peak, 1);
    expect_int("first at peak delay", r.first_delay, 40);
    expect_int("first at peak power", r.first_power, 1000);

    // threshold saturates: N = 5000, 5000 * 255 / 16 is above 0xFFFF
    clear_map(model, 5000);
    model.map[3][50] = 'hFFFF;
    model.map[3][4]  = 'hFFFE;
    r = model.search(255);
    expect_int("saturated threshold", r.first_at_peak, 1);
  endtask

  // ==========================================================================
  // UE sequencing rules
  // ==========================================================================

  task automatic check_ue_rules();
    aoa_model  model;
    tap_symbol symbol;
    record_t   r;
    model = new();

    // complete two-symbol UE
    model.judge(zero_symbol(make_header(1, 2, 0, 2)));
    model.judge(zero_symbol(make_header(1, 2, 1, 2)));
    expect_int("two symbols records", model.records.size(), 1);
    r = model.records.pop_front();
    expect_int("two symbols not aborted", r.aborted, 0);
    expect_int("two symbols count", r.symbols, 2);

    // malformed symbol 0: aborted at once, then symbol 1 discarded
    symbol = zero_symbol(make_header(2, 6, 0, 2));
    void'(symbol.samples.pop_back());
    model.judge(symbol);
    model.judge(zero_symbol(make_header(2, 6, 1, 2)));
    expect_int("bad first records", model.records.size(), 1);
    r = model.records.pop_front();
    expect_int("bad first aborted", r.aborted, 1);
    expect_int("bad first symbols", r.symbols, 0);
    expect_int("bad first exponent", r.exponent, 0);
    expect_int("bad first ue", r.ue_id, 2);
    expect_int("bad first discards", model.discards, 2);

    // malformed last symbol
    model.judge(zero_symbol(make_header(3, 9, 0, 2)));
    symbol = zero_symbol(make_header(3, 9, 1, 2));
    symbol.samples.push_back('0);
    model.judge(symbol);
    r = model.records.pop_front();
    expect_int("bad last aborted", r.aborted, 1);
    expect_int("bad last symbols", r.symbols, 1);
    expect_int("bad last exponent", r.exponent, 9);
    expect_int("bad last records", model.records.size(), 0);

    // lost last symbol, then a new UE's symbol 0
    model.judge(zero_symbol(make_header(4, 1, 0, 2)));
    model.judge(zero_symbol(make_header(5, 1, 0, 1)));
    expect_int("lost last records", model.records.size(), 2);
    r = model.records.pop_front();
    expect_int("lost last aborted", r.aborted, 1);
    expect_int("lost last ue", r.ue_id, 4);
    r = model.records.pop_front();
    expect_int("new UE not aborted", r.aborted, 0);
    expect_int("new UE id", r.ue_id, 5);

    // invalid headers discarded without records
    model.judge(zero_symbol(make_header(6, 1, 0, 1, 'hA4)));
    model.judge(zero_symbol(make_header(6, 1, 0, 1, 'hA5, 1)));
    model.judge(zero_symbol(make_header(6, 1, 0, 0)));
    model.judge(zero_symbol(make_header(6, 1, 0, 5)));
    model.judge(zero_symbol(make_header(6, 1, 2, 2)));
    model.judge(empty_symbol(make_header(6, 1, 0, 1, 'hA4)));
    expect_int("invalid headers records", model.records.size(), 0);

    // header with tap_last, and a symbol of a different UE in the middle
    model.judge(empty_symbol(make_header(7, 1, 0, 1)));
    model.judge(zero_symbol(make_header(8, 1, 0, 3)));
    model.judge(zero_symbol(make_header(9, 1, 1, 3)));
    expect_int("empty and foreign records", model.records.size(), 2);
    r = model.records.pop_front();
    expect_int("empty symbol aborted", r.aborted, 1);
    r = model.records.pop_front();
    expect_int("foreign aborts open UE", r.ue_id, 8);
    expect_int("foreign aborted symbols", r.symbols, 1);

    // engine disable with an open UE
    model.judge(zero_symbol(make_header(10, 3, 0, 2)));
    model.disable_engine();
    model.judge(zero_symbol(make_header(10, 3, 1, 2)));
    expect_int("disable records", model.records.size(), 1);
    r = model.records.pop_front();
    expect_int("disable aborted", r.aborted, 1);
    expect_int("disable symbols", r.symbols, 1);
    expect_int("disable exponent", r.exponent, 3);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    check_power();
    check_hand_chain();
    check_plane_wave(0, 0);
    check_plane_wave(37, 12);
    check_plane_wave(127, 63);
    check_plane_wave(95, 40);
    check_interpolation();
    check_peak_rules();
    check_ue_rules();
    if (errors == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
