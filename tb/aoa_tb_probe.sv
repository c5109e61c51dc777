// ============================================================================
// aoa_tb_probe.sv   Clock gate and power map monitors bound into aoa_top
// ============================================================================

// Built into the bench only for the clock gate and power map runs, because
// they look inside the design. The monitors are bound to the kit's clock
// gate cell and to the SRAM macros, which stay instances when the design is
// flattened, and see only their pins.

`timescale 1ns/1ps

module aoa_tb_gate_monitor (
  input logic gated_clk
);

  int index;

  initial begin
    index = aoa_tb_probe_pkg::gate_register($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    aoa_tb_probe_pkg::gate_pulses[index]++;
  end

endmodule

// Accesses of a macro and, for the 64x256 macros, a copy of their lines,
// written as the macro writes them
module aoa_tb_ram_monitor #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS    = 256
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0]    wd_in
);

  int index;

  initial begin
    index = aoa_tb_probe_pkg::ram_register($sformatf("%m"), DATA_BITS);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      aoa_tb_probe_pkg::ram_writes[index]++;
      if (DATA_BITS == 256) begin
        aoa_tb_probe_pkg::ram_lines[index][addr_in[5:0]] = 256'(wd_in);
      end
    end else if (ce_in) begin
      aoa_tb_probe_pkg::ram_reads[index]++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L aoa_tb_gate_monitor u_gate_monitor (.gated_clk(GCLK));
bind fakeram7_64x256   aoa_tb_ram_monitor #(.ADDRESS_BITS(6), .DATA_BITS(256))
  u_ram_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
bind fakeram_256x64    aoa_tb_ram_monitor #(.ADDRESS_BITS(8), .DATA_BITS(64))
  u_ram_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
