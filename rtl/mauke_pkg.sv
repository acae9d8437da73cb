// Shared types, sizes and tables of the field/frame DCT decision unit.
package mauke_pkg;

  // SIZING
  localparam int ROW_BITS = 13;                 // row-to-column precision, 13 to 16
  localparam int ROW_FRAC = ROW_BITS - 11;      // fraction bits of a row result
  localparam int COEF_FRAC = 13;                // fraction bits of the DCT constants

  // PICTURE SETTINGS
  typedef struct packed {
    logic       frame_pred_frame_dct;
    logic       alternate_scan;
    logic       intra_vlc_format;
    logic       q_scale_type;
    logic [1:0] intra_dc_precision;
  } pic_set_t;

  // MACROBLOCK CONTEXT
  typedef struct packed {
    logic [4:0] qscale_code;
    logic       set_index;                      // settings bank in use
    logic       slice_first;
    logic       pic_first;
    logic       pic_last;
    logic       lv_index;                       // level buffer written
  } mb_ctx_t;

  // COUNTER RESULT OF ONE MACROBLOCK
  typedef struct packed {
    logic [15:0] cost_zigzag;                   // AC, EOB and in-macroblock DC bits
    logic [15:0] cost_alternate;
    logic [10:0] dc_first_y;
    logic [10:0] dc_first_cb;
    logic [10:0] dc_first_cr;
    logic [10:0] dc_last_y;
    logic [10:0] dc_last_cb;
    logic [10:0] dc_last_cr;
  } mb_cost_t;

  // DCT CONSTANTS
  // round(8192 * c(u) / 2 * cos((2x + 1) u pi / 16)), c(0) = 1/sqrt(2), c(u) = 1 otherwise
  localparam logic signed [13:0] DCT_COEF [8][8] = '{
    '{14'sd2896, 14'sd2896, 14'sd2896, 14'sd2896, 14'sd2896, 14'sd2896, 14'sd2896, 14'sd2896},
    '{14'sd4017, 14'sd3406, 14'sd2276, 14'sd799, -14'sd799, -14'sd2276, -14'sd3406, -14'sd4017},
    '{14'sd3784, 14'sd1567, -14'sd1567, -14'sd3784, -14'sd3784, -14'sd1567, 14'sd1567, 14'sd3784},
    '{14'sd3406, -14'sd799, -14'sd4017, -14'sd2276, 14'sd2276, 14'sd4017, 14'sd799, -14'sd3406},
    '{14'sd2896, -14'sd2896, -14'sd2896, 14'sd2896, 14'sd2896, -14'sd2896, -14'sd2896, 14'sd2896},
    '{14'sd2276, -14'sd4017, 14'sd799, 14'sd3406, -14'sd3406, -14'sd799, 14'sd4017, -14'sd2276},
    '{14'sd1567, -14'sd3784, 14'sd3784, -14'sd1567, -14'sd1567, 14'sd3784, -14'sd3784, 14'sd1567},
    '{14'sd799, -14'sd2276, 14'sd3406, -14'sd4017, 14'sd4017, -14'sd3406, 14'sd2276, -14'sd799}
  };

endpackage
