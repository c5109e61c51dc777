# ============================================================================
# settings.tcl   Layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set top_module            aoa_top

set platform_dir          $::env(FLOW_HOME)/platforms/asap7
set lef_dir               $platform_dir/lef
set liberty_dir           $platform_dir/lib/NLDM
set tech_lef              $lef_dir/asap7_tech_1x_201209.lef
set flavours              {L SL}
set liberty_groups        {SIMPLE AO OA INVBUF SEQ}
set macro_masters         {fakeram_256x64 fakeram7_64x256}
set timing_corner         SS
set power_corner          TT

set site                  asap7sc7p5t
set row_height            0.270
set site_width            0.054
set tap_master            TAPCELL_ASAP7_75t_L

set power_net             VDD
set ground_net            VSS

# Signals route on M2 to M7, since the SoC's mesh takes M8 and M9
set min_layer             M2
set max_layer             M7

# Cells that no layout step may add, each with its reason
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*   "no scan twin, so a swap could not reach it"
    SDFL*                 "falling-edge scan flops, the design has none"
    DFFL*                 "falling-edge flops, the design has none"
    DHL*                  "latches are not used"
    DLL*                  "latches are not used"
    ICG*                  "clock gates come only from the RTL wrapper"
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization           0.62
set aspect_ratio          1.2
set core_margin           2.16

# Core frozen at RTL freeze, width and height in um, from 62% at the
# synthesis of the frozen RTL
set frozen_core           {271.080 225.180}

# Allowed distance from the target, in points of utilization: snapping the
# outline at the floorplan, and scan, taps and repair by placement
set utilization_tolerance 1.0
set utilization_growth    8.0

# Macro origins sit on a common multiple of the row height and the M4 track
# pitch in y, so the macros' M4 pins land on tracks, and of the site width
# and the M5 pitch in x
set macro_grid_x          0.432
set macro_grid_y          2.16
set macro_halo            2.16
set macro_gap             4.32

# Rows stop this far above and below a RAM, which covers the largest gap
# between stacked RAMs (the gap plus one grid step), so no row is left there
set macro_halo_y          3.24

# Macro columns from west to east: master, instance query, RAM indices and
# orientation (MY puts the pin edge on the east side)
set macro_columns {
    tap_half0   {fakeram_256x64  u_tap_path*    {0 1 2 3} MY}
    tap_half1   {fakeram_256x64  u_tap_path*    {4 5 6 7} R0}
    steer_west  {fakeram7_64x256 u_steer_store* {0 1 2 3} MY}
    steer_east  {fakeram7_64x256 u_steer_store* {4 5 6 7} R0}
    map_west    {fakeram7_64x256 u_power*       {0 1 2 3} MY}
    map_east    {fakeram7_64x256 u_power*       {4 5 6 7} R0}
}

# Cells of the zones between the columns, and the density that they are
# sized for. The power and peak units read and write both map columns'
# pins, so they share the map channel. Channels and pin strips are sized
# in the floorplan from the pins on each macro edge.
set array_cells           {u_lane* u_coef_path* u_steer_store*}
set west_cells            {u_ingest* u_tap_path*}
set map_cells             {u_power* u_peak*}
set array_density         0.80

# The power and peak units' density in the map channel. Release 1.0 held
# them at the pin strip density, 50%, which left the channel's middle
# sparse while the 20 lanes with two accumulator banks fill the MAC array.
set map_density           0.60

# Soft limit on cell density beside each macro pin edge, for pin access
set pin_strip_density     50

# Ports by edge, in order along the edge; the span is the share of the edge
set pin_sides {
    west  {{clk_core rst_core_n tap_*}                   M4 {0.05 0.95}}
    east  {{rec_*}                                       M4 {0.05 0.95}}
    south {{clk_fabric rst_fabric_n ahb_* irq}           M5 {0.10 0.90}}
    north {{scan_*}                                      M5 {0.30 0.70}}
}

# The SoC routes its fronthaul buses over the middle third of the width
set keepout_layer         M7
set keepout_span          {0.3333333 0.6666667}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer         M9
set pdn_straps {
    M5 {width 0.120 spacing 0.072 pitch  5.40 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch  5.40 offset 0.513}
    M7 {width 0.544 spacing 0.544 pitch 10.80 offset 1.000}
    M8 {width 1.600 spacing 1.600 pitch 21.60 offset 2.000}
    M9 {width 1.600 spacing 1.600 pitch 21.60 offset 2.000}
}
set pdn_macro_strap       {width 0.120 spacing 0.072 pitch  2.70 offset 1.000}

# Via cut pitches that keep the V6 and V8 arrays at the kit's spacing
set pdn_cut_pitch {
    {M6 M7} 0.078
    {M8 M9} 0.114
}

# M6 under the keep-out carries the current into the middle third from both
# sides. A second pair of straps there, reaching one M7 pitch past each side,
# gives each net about three times the stock M6 width. The kit allows no M6
# wider than 0.544, so the pair stands apart from the stock straps.
set keepout_m6_strap      {width 0.544 spacing 0.096 pitch 5.40 offset 3.000}
set keepout_m6_reach      11.0

# M8 and M9 have no resistance in the platform, which drop analysis needs
set layer_resistance {
    M8 0.01
    M9 0.01
}

# IR estimate: typical supply, each SRAM at 3 mW, cells at the switching
# activity below, fed at the M9 pins every source_step along each strap
set supply_volts          0.70
set sram_power_mw         3.0
set cell_activity         0.2
set source_step           10.8
set ir_limit_pct          3.0

# Share of SLVT instances allowed in the design, taps and fillers aside
set slvt_share_limit      32.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance          25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flop             {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$}
set scan_twin             SDFHx%s_ASAP7_75t_%s
set scan_enable           scan_en

# Delay cells, kept for hold repair, and the buffer put behind one that
# drives its loads too slowly
set delay_cells           HB*_ASAP7_75t_*
set slew_buffer           BUFx4_ASAP7_75t_L
set scan_chains {
    clk_core   {0 1 2 3 4 5 6}
    clk_fabric {7}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.70
set timing_driven         1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups on a grid of 80-row tiles over the standard-cell area, four to a
# tile where the sequencer, register block, crossings, peak unit and record
# registers hold the most cells, and along the AHB and record ports.
# The mix and count are derived in the specification's section on ECO
# provision. Every master survives the kit update.
set spare_pitch           21.6
set spare_min_row_share   0.5
set spare_dense_units     {u_seq u_ahb_regs u_cdc u_peak u_record}
set spare_dense_share     0.30
set spare_dense_ports     {ahb_* rec_*}
set spare_ties_per_group  2
set spare_group {
    flop0  SDFHx1_ASAP7_75t_L
    flop1  SDFHx1_ASAP7_75t_L
    nand2  NAND2xp5_ASAP7_75t_L
    nor2   NOR2xp33_ASAP7_75t_L
    and2   AND2x2_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    aoi21  AOI21xp5_ASAP7_75t_L
    oai21  OAI21xp5_ASAP7_75t_L
    aoi22  AOI22xp5_ASAP7_75t_L
    oai22  OAI22xp5_ASAP7_75t_L
    ao22   AO22x1_ASAP7_75t_L
    xor2   XOR2xp5_ASAP7_75t_L
    inv1   INVx1_ASAP7_75t_L
    inv3   INVx3_ASAP7_75t_L
    buf2   BUFx2_ASAP7_75t_L
    buf4   BUFx4_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The constraints' slew limit on every pin, and the share of each slew and
# capacitance limit kept in hand by repair, from the placement to the last
# repair before detailed routing
set slew_limit            320
set slew_margin           20
set cap_margin            20
set setup_margin          0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# From the tree on, each corner is timed in a session of its own, in both
# modes. Setup and hold are repaired at SS, then hold at FF.
set setup_corner          SS
set fast_corner           FF

set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The platform prices clock wires at 51 ohm/um, and M5, where the trunks
# run, has 19
set clock_wire_layer      M5

# The RAM clock pins lead the registers' mean arrival at SS by this much,
# which gives the read paths time and covers most of the RAMs' 55 ps of hold
set ram_clock_lead        60

# A RAM's clock gate moves only onto a net whose pins lie within this
# distance of it, which keeps the added wire short
set ram_lead_reach        10.0

# Port register groups, by direction and ports. Sign-off wants every
# register on a port path within 5% of its clock's period, or 30 ps where
# that is more, of the clock's mean register arrival, at every corner.
set port_groups {
    tap_inputs   {in  {tap_valid tap_data[*] tap_last}}
    tap_ready    {out {tap_ready}}
    rec_outputs  {out {rec_valid rec_data[*]}}
    rec_ready    {in  {rec_ready}}
    ahb_inputs   {in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}}
    ahb_outputs  {out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}}
    irq          {out {irq}}
    scan_inputs  {in  {scan_in[*]}}
    scan_outputs {out {scan_out[*]}}
}
set port_skew_share       0.05
set port_skew_floor       30

# Hold is repaired to this margin from the tree on, because sign-off's
# extraction read the worst hold paths up to 5 ps below the flow's. Setup
# keeps the placement's margin.
set hold_margin           10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clock nets keep off M2 and M3, where the cell pins crowd
set clock_min_layer       M4

# Share of each layer's tracks held back from the global router
set route_adjustment      0.10

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers, of each flavour to match the implant
# of the cells beside them
set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules      $platform_dir/rcx_patterns.rules

# The final timing report covers every corner that sign-off times
set report_corners        {SS TT FF}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Slew and load are repaired once more on the routed design at the slow
# corner, with these shares of each limit kept in hand
set routed_slew_margin    10
set routed_cap_margin     10

# Hold is repaired once more on the routed design at the fast corner alone,
# to this margin
set eco_corner            FF
set eco_hold_margin       8
