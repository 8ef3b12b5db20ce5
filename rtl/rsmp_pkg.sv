package rsmp_pkg;

  // horizontal filter length, the sizing parameter (4 to 8, even)
  localparam int HTAPS = 4;

  localparam int TILES = 4;
  localparam int STRIP_PIXELS = 480;
  localparam int STRIP_COLUMNS = 512;
  localparam int GUARD = 16;
  localparam int VTAPS = 6;
  localparam int PHASES = 16;
  localparam int CENTRES_PER_TILE = 10;
  localparam int COLUMN_ENTRIES = 32;

  localparam int COEF_WIDTH = 10;
  localparam int OFFSET_WIDTH = 18;
  localparam int PRM_WIDTH = 36;

endpackage
