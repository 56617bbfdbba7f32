// Kopje-VXP shared widths

package vxp_pkg;

  // point and key
  localparam int COORD_W = 16;
  localparam int LOCAL_W = 7;
  localparam int INTENSITY_W = 8;
  localparam int REC_W = 3 * LOCAL_W + INTENSITY_W;
  localparam int KEY_W = 11;
  localparam int ADDR_W = KEY_W - 2;
  localparam int SHIFT_W = 4;
  localparam int SHIFT_MAX = 12;

  // configuration payload
  localparam int ORIGIN_W = 3 * COORD_W;
  localparam int SHIFTS_W = 3 * SHIFT_W;
  localparam int CFG_W = 1 + SHIFTS_W + ORIGIN_W;

  // partition links
  localparam int IN_W = 3 * COORD_W + INTENSITY_W;
  localparam int DIST_W = 1 + ADDR_W + REC_W;
  localparam int DIST_EOT = DIST_W - 1;

  // voxel word
  localparam int WORD_W = 128;
  localparam int SLOTS = 4;
  localparam int COUNT_LSB = SLOTS * REC_W;
  localparam int COUNT_W = 3;
  localparam int OVERFLOW_BIT = COUNT_LSB + COUNT_W;

  // output slot
  localparam int OFFSET_W = 8;
  localparam int SLOT_W = REC_W + 3 * OFFSET_W;
  localparam int SLOT_PAD_W = 64;
  localparam int DRN_W = SLOTS * SLOT_W;

  // tile
  localparam int VOXELS = 2048;
  localparam int BANK_WORDS = VOXELS / 4;

endpackage
