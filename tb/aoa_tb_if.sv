// ============================================================================
// aoa_tb_if.sv   Port bundle between the testbench classes and aoa_top
// ============================================================================

interface aoa_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks
  logic         clk_core;
  logic         clk_fabric;

  // outputs of the design
  logic         tap_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  // core reset as the design sees it
  logic         core_in_reset;

endinterface
