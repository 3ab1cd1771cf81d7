// =============================================================================
// icg_cells.v : ASAP7 clock gate models for netlist simulation
// =============================================================================

// The enable latch is open while CLK is low, so GCLK = CLK & (ENA | SE)
// as latched at the last rising edge.
`define SKIFF_ICG_CELL(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) \
      if (!CLK) \
        enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`SKIFF_ICG_CELL(ICGx1_ASAP7_75t_L)
`SKIFF_ICG_CELL(ICGx1_ASAP7_75t_R)
`SKIFF_ICG_CELL(ICGx1_ASAP7_75t_SL)
`SKIFF_ICG_CELL(ICGx2_ASAP7_75t_L)
`SKIFF_ICG_CELL(ICGx2_ASAP7_75t_R)
`SKIFF_ICG_CELL(ICGx2_ASAP7_75t_SL)
`SKIFF_ICG_CELL(ICGx3_ASAP7_75t_L)
`SKIFF_ICG_CELL(ICGx3_ASAP7_75t_R)
`SKIFF_ICG_CELL(ICGx3_ASAP7_75t_SL)
`SKIFF_ICG_CELL(ICGx4_ASAP7_75t_L)
`SKIFF_ICG_CELL(ICGx4_ASAP7_75t_R)
`SKIFF_ICG_CELL(ICGx4_ASAP7_75t_SL)
`SKIFF_ICG_CELL(ICGx5_ASAP7_75t_L)
`SKIFF_ICG_CELL(ICGx5_ASAP7_75t_R)
`SKIFF_ICG_CELL(ICGx5_ASAP7_75t_SL)

`undef SKIFF_ICG_CELL
