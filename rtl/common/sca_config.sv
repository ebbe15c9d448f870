package sca_config;

  // lanes of a tile: 12, 16 or 20
  localparam int LANES = 16;

endpackage
