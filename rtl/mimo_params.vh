// Block-wide parameters

// candidate lane count, overridable from the build
`ifndef MIMO_LANES
`define MIMO_LANES 3
`endif
