// Melodica-NR shared constants
package melodica_pkg;

  // network size
  parameter int HIDDEN_CHANNELS = 8;

  // pixel and stripe geometry
  localparam int PIXEL_BITS = 12;
  localparam int STRIPES = 4;
  localparam int STRIPE_CENTRE = 960;
  localparam int STRIPE_APRON = 16;
  localparam int STRIPE_SAMPLES = STRIPE_CENTRE + 2 * STRIPE_APRON;
  localparam int MAX_WIDTH = 3840;
  localparam int MIN_WIDTH = 512;
  localparam int MAX_HEIGHT = 4095;
  localparam int MIN_HEIGHT = 16;

  // row slot timing in partition clock cycles
  localparam int SLOT_CYCLES = 3984;
  localparam int SLOT_FIRST_PIXEL = 16;
  localparam int PIXEL_SPACING = 4;

  // frame tags
  localparam int TAG_BITS = 2;

  // weight memory
  localparam int WEIGHT_WORDS_PER_BANK = 32;
  localparam int WEIGHT_WORDS_USED = 24;

  // scan chains, fixed after the first synthesis
  localparam int PART_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = STRIPES * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
