// Build options of the decoder

// Prefix lane count, 4 or 8
`ifndef VSD_LANES
`define VSD_LANES 8
`endif
