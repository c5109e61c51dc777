// ============================================================================
// aoa_tb_pkg.sv   Stimulus generators for the AOA testbench
// ============================================================================

package aoa_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps the stimulus fixed when the simulator reseeds
  // $urandom or fills uninitialised variables.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word64();
      return next();
    endfunction
  endclass

  function automatic longint unsigned name_seed(string name);
    longint unsigned seed;
    seed = 64'd1469598103934665603;
    for (int i = 0; i < name.len(); i++) begin
      seed = (seed ^ longint'(name[i])) * 64'd1099511628211;
    end
    return seed;
  endfunction

  // ==========================================================================
  // Array geometry
  // ==========================================================================

  // 8 x 8 half-wavelength array, 32 azimuth and 4 elevation directions. The
  // elevations are 0.15 apart in direction cosine, closer than the array's
  // null spacing of 0.25, so that neighbouring beams see a path.
  function automatic real beam_phase(int beam, int antenna);
    real u;
    real v;
    u = -1.0 + (2.0 * (beam % 32) + 1.0) / 32.0;
    v = 0.15 * (beam / 32) - 0.225;
    return 3.14159265358979 * ((antenna % 8) * u + (antenna / 8) * v);
  endfunction

  function automatic int clamp8(int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  // ==========================================================================
  // Tap field of one symbol
  // ==========================================================================

  class tap_field;
    int re [ANTENNAS][DELAYS];
    int im [ANTENNAS][DELAYS];

    function new();
      clear();
    endfunction

    // Whole-array loops run on one flat index, as in the model
    function void clear();
      for (int i = 0; i < ANTENNAS * DELAYS; i++) begin
        re[i / DELAYS][i % DELAYS] = 0;
        im[i / DELAYS][i % DELAYS] = 0;
      end
    endfunction

    function void noise(prng rng, int amplitude);
      for (int i = 0; i < ANTENNAS * DELAYS; i++) begin
        re[i / DELAYS][i % DELAYS] += rng.range(-amplitude, amplitude);
        im[i / DELAYS][i % DELAYS] += rng.range(-amplitude, amplitude);
      end
    endfunction

    // Taps of the antennas outside the mask are zero, so the steering lines
    // of those antennas do not change any result.
    function void keep(bit active [ANTENNAS]);
      for (int i = 0; i < ANTENNAS * DELAYS; i++) begin
        if (!active[i / DELAYS]) begin
          re[i / DELAYS][i % DELAYS] = 0;
          im[i / DELAYS][i % DELAYS] = 0;
        end
      end
    endfunction

    // Plane wave from a beam direction moved by (du, dv), spread over three delay bins
    function void add_path(int beam, int delay, real amplitude, real phase, real late_share,
                           real du = 0.0, real dv = 0.0);
      real weight;
      real angle;
      int  a;
      int  k;
      for (int i = 0; i < 3 * ANTENNAS; i++) begin
        a = i / 3;
        k = i % 3 - 1;
        if (delay + k < 0 || delay + k >= DELAYS) begin
          continue;
        end
        angle  = beam_phase(beam, a) + phase + 3.14159265358979 * ((a % 8) * du + (a / 8) * dv);
        weight = k == 0 ? 1.0 : (k < 0 ? 0.6 - late_share : late_share);
        re[a][delay + k] += round_real(amplitude * weight * $cos(angle));
        im[a][delay + k] += round_real(amplitude * weight * $sin(angle));
      end
    endfunction

    function void set(int antenna, int delay, int re_value, int im_value);
      re[antenna][delay] = re_value;
      im[antenna][delay] = im_value;
    endfunction

    function tap_symbol symbol(logic [63:0] header);
      tap_symbol result;
      logic [63:0] beat;
      result = new(header);
      for (int b = 0; b < SAMPLE_BEATS; b++) begin
        for (int t = 0; t < 4; t++) begin
          beat[16 * t +: 8]     = 8'(clamp8(re[b / 16][4 * (b % 16) + t]));
          beat[16 * t + 8 +: 8] = 8'(clamp8(im[b / 16][4 * (b % 16) + t]));
        end
        result.samples.push_back(beat);
      end
      return result;
    endfunction
  endclass

  // Phase, delay spread and direction offset of a path. The order of the
  // draws is fixed here because simulators evaluate arguments in different
  // orders, and the scenes must not depend on the simulator.
  function automatic void path_shape(prng rng, output real phase, output real late_share,
                                     output real du, output real dv);
    dv         = rng.range(-60, 60) / 1000.0;
    du         = rng.range(-25, 25) / 1000.0;
    late_share = rng.range(5, 45) / 100.0;
    phase      = rng.range(0, 628) / 100.0;
  endfunction

  // A short scene: a strong path, an earlier weaker one and noise, from
  // directions between the beams
  function automatic tap_field scene_field(prng rng, int strength);
    tap_field field;
    int       peak_delay;
    int       delay;
    real      phase;
    real      late_share;
    real      du;
    real      dv;
    field = new();
    peak_delay = rng.range(8, 62);
    path_shape(rng, phase, late_share, du, dv);
    field.add_path(rng.range(0, 127), peak_delay, real'(strength), phase, late_share, du, dv);

    path_shape(rng, phase, late_share, du, dv);
    delay = rng.range(0, peak_delay - 4);
    field.add_path(rng.range(0, 127), delay, real'(strength) * 0.35, phase, late_share, du, dv);

    if (rng.chance(50)) begin
      path_shape(rng, phase, late_share, du, dv);
      delay = rng.range(0, 63);
      field.add_path(rng.range(0, 127), delay, real'(strength) * 0.5, phase, late_share, du, dv);
    end
    field.noise(rng, strength / 10 + 1);
    return field;
  endfunction

  function automatic tap_field random_field(prng rng, int amplitude);
    tap_field field;
    field = new();
    field.noise(rng, amplitude);
    return field;
  endfunction

  // ==========================================================================
  // Steering patterns
  // ==========================================================================

  // Conjugate array response with a small random calibration error
  function automatic void steer_array(aoa_model model, prng rng, int jitter);
    int b;
    int a;
    for (int i = 0; i < BEAMS * ANTENNAS; i++) begin
      b = i / ANTENNAS;
      a = i % ANTENNAS;
      model.coef_re[b][a] = 8'(clamp8(round_real(100.0 * $cos(beam_phase(b, a))) + rng.range(-jitter, jitter)));
      model.coef_im[b][a] = 8'(clamp8(round_real(-100.0 * $sin(beam_phase(b, a))) + rng.range(-jitter, jitter)));
    end
  endfunction

  function automatic void steer_random(aoa_model model, prng rng);
    for (int i = 0; i < BEAMS * ANTENNAS; i++) begin
      model.coef_re[i / ANTENNAS][i % ANTENNAS] = 8'(rng.range(-128, 127));
      model.coef_im[i / ANTENNAS][i % ANTENNAS] = 8'(rng.range(-128, 127));
    end
  endfunction

  // Beam k < 64 sees antenna k alone; beam 64 + k sees antennas k and k + 1 (mod 64)
  function automatic void steer_pairs(aoa_model model);
    for (int i = 0; i < BEAMS * ANTENNAS; i++) begin
      model.coef_re[i / ANTENNAS][i % ANTENNAS] = 0;
      model.coef_im[i / ANTENNAS][i % ANTENNAS] = 0;
    end
    for (int k = 0; k < 64; k++) begin
      model.coef_re[k][k]                 = 1;
      model.coef_re[64 + k][k]            = 1;
      model.coef_re[64 + k][(k + 1) % 64] = 1;
    end
  endfunction

endpackage
