// ============================================================================
// aoa_tb_probe_pkg.sv   Clock gate and power map records for the bench
// ============================================================================

// The monitors of aoa_tb_probe.sv fill these tables when that file is built
// into the bench. Without it the tables stay empty and the runs that need
// them fail.
package aoa_tb_probe_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;

  localparam int MAX_GATES = 512;
  localparam int MAX_RAMS  = 32;

  // ==========================================================================
  // Tables filled by the monitors
  // ==========================================================================

  string        gate_paths [$];
  longint       gate_pulses [MAX_GATES];
  string        ram_paths [$];
  int           ram_bits [MAX_RAMS];
  longint       ram_reads [MAX_RAMS];
  longint       ram_writes [MAX_RAMS];
  logic [255:0] ram_lines [MAX_RAMS][64];

  // A monitor's path, with the escapes of a flattened design taken out, so
  // that u_lane[3].u_lane.u_shift_gate reads the same either way
  function automatic string plain(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic int gate_register(string path);
    if (gate_paths.size() == MAX_GATES) begin
      $display("BENCH FAIL the probe holds at most %0d clock gates", MAX_GATES);
      $finish;
    end
    gate_paths.push_back(plain(path));
    gate_pulses[gate_paths.size() - 1] = 0;
    return gate_paths.size() - 1;
  endfunction

  function automatic int ram_register(string path, int bits);
    if (ram_paths.size() == MAX_RAMS) begin
      $display("BENCH FAIL the probe holds at most %0d SRAMs", MAX_RAMS);
      $finish;
    end
    ram_paths.push_back(plain(path));
    ram_bits[ram_paths.size() - 1]   = bits;
    ram_reads[ram_paths.size() - 1]  = 0;
    ram_writes[ram_paths.size() - 1] = 0;
    return ram_paths.size() - 1;
  endfunction

  function automatic bit attached();
    return gate_paths.size() > 0 && ram_paths.size() > 0;
  endfunction

  // ==========================================================================
  // Names
  // ==========================================================================

  // The path of the instance that holds a monitor, or of the monitored gate
  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  function automatic bit starts_with(string text, string head);
    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The instance below the design's top that holds the path, such as
  // u_power or u_lane[3]
  function automatic string unit_of(string path);
    int start;
    start = -1;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    end
    if (start < 0) begin
      return "";
    end
    for (int i = start; i < path.len(); i++) begin
      if (path[i] == ".") begin
        return path.substr(start, i - 1);
      end
    end
    return path.substr(start, path.len() - 1);
  endfunction

  // The number in the last brackets of the path, or -1
  function automatic int last_index(string path);
    int close;
    close = -1;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "]" && close < 0) begin
        close = i;
      end else if (path[i] == "[" && close >= 0) begin
        return path.substr(i + 1, close - 1).atoi();
      end
    end
    return -1;
  endfunction

  // The gate wrapper instance that holds the monitored cell
  function automatic string gate_name(int gate);
    return parent(parent(gate_paths[gate]));
  endfunction

  // The SRAM wrapper that holds a macro
  function automatic string ram_wrapper(int ram);
    return parent(parent(ram_paths[ram]));
  endfunction

  // A gate that sits in an SRAM wrapper beside the macro clocks it alone
  function automatic bit is_ram_gate(int gate);
    foreach (ram_paths[i]) begin
      if (parent(gate_name(gate)) == ram_wrapper(i)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Lane instances are u_lane[N]; the count is the design's LANES
  function automatic int lane_count();
    int lanes;
    string unit;
    lanes = 0;
    foreach (gate_paths[i]) begin
      unit = unit_of(gate_paths[i]);
      if (starts_with(unit, "u_lane[") && last_index(unit) + 1 > lanes) begin
        lanes = last_index(unit) + 1;
      end
    end
    return lanes;
  endfunction

  // ==========================================================================
  // Pulse counts over a window
  // ==========================================================================

  typedef longint counts_t [MAX_GATES];

  function automatic counts_t gate_counts();
    counts_t counts;
    for (int i = 0; i < MAX_GATES; i++) begin
      counts[i] = gate_pulses[i];
    end
    return counts;
  endfunction

  // ==========================================================================
  // Banked RAMs
  // ==========================================================================

  // The eight steering RAMs and the eight map RAMs are the 64x256 macros of
  // the steering store and of the power unit, bank k being the k-th element
  // of the unit's RAM array. Gives the table index of each bank, and returns
  // what is wrong when they cannot all be found.
  function automatic string bank_rams(string unit, output int rams [8]);
    int bank;
    int found;
    found = 0;
    for (int k = 0; k < 8; k++) begin
      rams[k] = -1;
    end
    foreach (ram_paths[i]) begin
      if (unit_of(ram_paths[i]) == unit && ram_bits[i] == 256) begin
        bank = last_index(parent(ram_paths[i]));
        if (bank < 0 || bank > 7 || rams[bank] >= 0) begin
          return $sformatf("RAM %s has no bank number of its own", parent(ram_paths[i]));
        end
        rams[bank] = i;
        found++;
      end
    end
    if (found != 8) begin
      return $sformatf("%0d banked RAMs found in %s, expected 8", found, unit);
    end
    return "";
  endfunction

  typedef longint ram_counts_t [MAX_RAMS];

  function automatic ram_counts_t ram_accesses();
    ram_counts_t counts;
    for (int i = 0; i < MAX_RAMS; i++) begin
      counts[i] = ram_reads[i] + ram_writes[i];
    end
    return counts;
  endfunction

  // Reads of the tap RAMs, which start with the first tap read of a symbol
  function automatic longint tap_reads();
    longint reads;
    reads = 0;
    foreach (ram_paths[i]) begin
      if (ram_bits[i] == 64) begin
        reads += ram_reads[i];
      end
    end
    return reads;
  endfunction

  // ==========================================================================
  // Power map
  // ==========================================================================

  // Every cell of the map RAMs against the model's map: bank k line d slice s
  // holds beam 16 k + s at delay d
  function automatic string map_compare(aoa_model model, output int mismatches);
    int     rams [8];
    string  error;
    string  first;
    int     beam;
    int     want;
    logic [15:0] value;
    mismatches = 0;
    error = bank_rams("u_power", rams);
    if (error != "") begin
      return error;
    end
    first = "";
    for (int i = 0; i < BEAMS * DELAYS; i++) begin
      beam  = i / DELAYS;
      want  = model.map[beam][i % DELAYS];
      value = ram_lines[rams[beam / 16]][i % DELAYS][16 * (beam % 16) +: 16];
      if (value !== 16'(want)) begin
        if (mismatches == 0) begin
          first = $sformatf("beam %0d delay %0d holds %04h, expected %04h", beam, i % DELAYS, value, want);
        end
        mismatches++;
      end
    end
    return first;
  endfunction

endpackage
