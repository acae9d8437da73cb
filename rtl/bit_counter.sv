// Counts the bits of one path's levels under zigzag and alternate scan.
module bit_counter
  import mauke_pkg::*;
  import mauke_vlc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  pic_set_t           bank0,
  input  pic_set_t           bank1,

  input  logic               lvl_valid,
  input  logic               lvl_first,
  input  mb_ctx_t            lvl_ctx,
  input  logic signed [11:0] lvl_data,

  output logic               cost_valid,
  output mb_cost_t           cost,
  output mb_ctx_t            cost_ctx
);

  // SCAN ORDERS
  localparam int ZIGZAG [64] = '{
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  localparam int ALTERNATE [64] = '{
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63
  };

  // The levels are kept in a delay line rather than in a raster array. Scan
  // step s of a block is read in the cycle after element WALK_START + s - 1
  // of that block arrived, so the level at raster position p sits at the
  // fixed depth WALK_START + s - (8 (p mod 8) + p / 8). Element 29 is the
  // earliest start at which every zigzag position has arrived when it is
  // read, and then no depth exceeds 57.
  localparam int WALK_START = 29;
  localparam int LINE_LENGTH = 57;

  // Magnitudes that cost the same for every run in both tables share a code:
  // 1 to 7, 8-9, 10-11, 12-14, 15, 16-18, 19-31, 32-40, and 41 or more.
  function automatic logic [3:0] level_code(input logic [11:0] magnitude);
    if (magnitude >= 12'd41) begin
      return 4'd15;
    end
    if (magnitude >= 12'd32) begin
      return 4'd14;
    end
    if (magnitude >= 12'd19) begin
      return 4'd13;
    end
    if (magnitude >= 12'd16) begin
      return 4'd12;
    end
    if (magnitude >= 12'd15) begin
      return 4'd11;
    end
    if (magnitude >= 12'd12) begin
      return 4'd10;
    end
    if (magnitude >= 12'd10) begin
      return 4'd9;
    end
    if (magnitude >= 12'd8) begin
      return 4'd8;
    end
    return magnitude[3:0];
  endfunction

  function automatic logic [5:0] code_level(input logic [3:0] code);
    case (code)
      4'd8: return 6'd8;
      4'd9: return 6'd10;
      4'd10: return 6'd12;
      4'd11: return 6'd15;
      4'd12: return 6'd16;
      4'd13: return 6'd19;
      4'd14: return 6'd32;
      4'd15: return 6'd41;
      default: return {2'b00, code};
    endcase
  endfunction

  function automatic logic [4:0] pair_bits(input logic b15, input logic [5:0] run, input logic [3:0] code);
    logic [5:0] level;
    level = code_level(code);
    if (run[5]) begin
      return 5'd24;
    end
    return b15 ? ac_bits_b15(run[4:0], level) : ac_bits_b14(run[4:0], level);
  endfunction

  function automatic logic [3:0] bit_length(input logic [10:0] value);
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return 4'(bit_index + 1);
      end
    end
    return 4'd0;
  endfunction

  // POSITION
  logic [8:0]  element_count;
  logic [8:0]  element_index;
  logic [2:0]  block;
  mb_ctx_t     ctx_hold;
  pic_set_t    settings;

  assign element_index = lvl_first ? 9'd0 : element_count;
  assign block = element_index[8:6];
  assign settings = ctx_hold.set_index ? bank1 : bank0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= 9'd0;
    end else if (lvl_valid) begin
      element_count <= element_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid && lvl_first) begin
      ctx_hold <= lvl_ctx;
    end
  end

  // LEVEL DELAY LINE
  logic [11:0] magnitude;
  logic [3:0]  level_line [1:LINE_LENGTH];

  assign magnitude = lvl_data[11] ? 12'(-lvl_data) : 12'(lvl_data);

  always_ff @(posedge clk) begin
    level_line[1] <= lvl_valid ? level_code(magnitude) : 4'd0;
    for (int depth = 2; depth <= LINE_LENGTH; depth++) begin
      level_line[depth] <= level_line[depth - 1];
    end
  end

  // WALK CONTROL
  // Step 0 follows step 63 and carries the end of block.
  logic       walk_active;
  logic [5:0] walk_step;
  logic [2:0] walk_block;
  logic       walk_b15;
  logic       walk_start;

  assign walk_start = lvl_valid && (element_index[5:0] == 6'(WALK_START));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_step <= 6'd0;
      walk_block <= 3'd0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_step <= 6'd1;
      walk_block <= block;
    end else if (walk_active) begin
      walk_active <= (walk_step != 6'd0);
      walk_step <= walk_step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_b15 <= settings.intra_vlc_format;
    end
  end

  // LEVEL READ
  logic [3:0] zigzag_tap [64];
  logic [3:0] alternate_tap [64];

  assign zigzag_tap[0] = 4'd0;
  assign alternate_tap[0] = 4'd0;

  for (genvar step = 1; step < 64; step++) begin : g_tap
    localparam int ZIGZAG_DEPTH = WALK_START + step - 8 * (ZIGZAG[step] % 8) - ZIGZAG[step] / 8;
    localparam int ALTERNATE_DEPTH = WALK_START + step - 8 * (ALTERNATE[step] % 8) - ALTERNATE[step] / 8;
    assign zigzag_tap[step] = level_line[ZIGZAG_DEPTH];
    assign alternate_tap[step] = level_line[ALTERNATE_DEPTH];
  end

  logic [3:0] read_zigzag;
  logic [3:0] read_alternate;
  logic       read_position;
  logic       read_end;
  logic       read_clear;
  logic       read_last;
  logic       read_b15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 1'b0;
      read_end <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_position <= walk_active && (walk_step != 6'd0);
      read_end <= walk_active && (walk_step == 6'd0);
      read_clear <= walk_active && (walk_step == 6'd1) && (walk_block == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_zigzag <= zigzag_tap[walk_step];
    read_alternate <= alternate_tap[walk_step];
    read_last <= (walk_block == 3'd7);
    read_b15 <= walk_b15;
  end

  // RUNS
  logic       zigzag_nonzero;
  logic       alternate_nonzero;
  logic [5:0] zigzag_run;
  logic [5:0] alternate_run;

  assign zigzag_nonzero = (read_zigzag != 4'd0);
  assign alternate_nonzero = (read_alternate != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zigzag_run <= 6'd0;
      alternate_run <= 6'd0;
    end else if (read_end) begin
      zigzag_run <= 6'd0;
      alternate_run <= 6'd0;
    end else if (read_position) begin
      zigzag_run <= zigzag_nonzero ? 6'd0 : zigzag_run + 6'd1;
      alternate_run <= alternate_nonzero ? 6'd0 : alternate_run + 6'd1;
    end
  end

  // TABLE INPUTS
  logic       pair_zigzag;
  logic       pair_alternate;
  logic [5:0] pair_zigzag_run;
  logic [5:0] pair_alternate_run;
  logic [3:0] pair_zigzag_code;
  logic [3:0] pair_alternate_code;
  logic       pair_end;
  logic       pair_clear;
  logic       pair_last;
  logic       pair_b15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_zigzag <= 1'b0;
      pair_alternate <= 1'b0;
      pair_end <= 1'b0;
      pair_clear <= 1'b0;
    end else begin
      pair_zigzag <= read_position && zigzag_nonzero;
      pair_alternate <= read_position && alternate_nonzero;
      pair_end <= read_end;
      pair_clear <= read_clear;
    end
  end

  always_ff @(posedge clk) begin
    pair_zigzag_run <= zigzag_run;
    pair_alternate_run <= alternate_run;
    pair_zigzag_code <= read_zigzag;
    pair_alternate_code <= read_alternate;
    pair_last <= read_last;
    pair_b15 <= read_b15;
  end

  // DC DIFFERENCES
  // The cost of the DC of block b + 1 is added with the end of block b.
  logic [10:0] dc_value;
  logic [10:0] dc_reference;
  logic        dc_arrival;
  logic [10:0] dc_luma_previous;
  logic [10:0] dc_first_y;
  logic [10:0] dc_first_cb;
  logic [10:0] dc_first_cr;
  logic [10:0] dc_last_y;
  logic [10:0] dc_last_cb;
  logic [10:0] dc_last_cr;
  logic [11:0] dc_difference;
  logic [10:0] dc_magnitude;
  logic [3:0]  dc_size;
  logic        dc_chroma;
  logic        dc_counted;
  logic [4:0]  dc_cost;

  assign dc_value = lvl_data[10:0];
  assign dc_arrival = lvl_valid && (element_index[5:0] == 6'd0);

  always_comb begin
    case (block)
      3'd6: dc_reference = dc_first_cb;
      3'd7: dc_reference = dc_first_cr;
      default: dc_reference = dc_luma_previous;
    endcase
  end

  always_ff @(posedge clk) begin
    if (dc_arrival) begin
      dc_difference <= {1'b0, dc_value} - {1'b0, dc_reference};
      dc_chroma <= block[2];
      dc_counted <= (block != 3'd0) && (block != 3'd4) && (block != 3'd5);
    end
  end

  assign dc_magnitude = dc_difference[11] ? 11'(-dc_difference) : dc_difference[10:0];

  always_ff @(posedge clk) begin
    dc_size <= bit_length(dc_magnitude);
  end

  assign dc_cost = dc_counted ? dc_bits(dc_chroma, dc_size) : 5'd0;

  // Every first and last DC is loaded only after the previous macroblock's
  // result has been given, so it serves as the output. The first luma DC is
  // copied once block 1 arrives for the same reason.
  always_ff @(posedge clk) begin
    if (dc_arrival) begin
      case (block)
        3'd0: begin
          dc_luma_previous <= dc_value;
        end
        3'd1: begin
          dc_luma_previous <= dc_value;
          dc_first_y <= dc_luma_previous;
          cost_ctx <= ctx_hold;
        end
        3'd2: begin
          dc_luma_previous <= dc_value;
        end
        3'd3: begin
          dc_last_y <= dc_value;
        end
        3'd4: begin
          dc_first_cb <= dc_value;
        end
        3'd5: begin
          dc_first_cr <= dc_value;
        end
        3'd6: begin
          dc_last_cb <= dc_value;
        end
        default: begin
          dc_last_cr <= dc_value;
        end
      endcase
    end
  end

  // TABLE OUTPUTS
  logic [4:0] end_bits;
  logic [4:0] zigzag_bits;
  logic [4:0] alternate_bits;
  logic       sum_clear;
  logic       sum_last;

  assign end_bits = (pair_b15 ? 5'd4 : 5'd2) + (pair_last ? 5'd0 : dc_cost);

  always_ff @(posedge clk) begin
    if (pair_zigzag) begin
      zigzag_bits <= pair_bits(pair_b15, pair_zigzag_run, pair_zigzag_code);
    end else if (pair_end) begin
      zigzag_bits <= end_bits;
    end else begin
      zigzag_bits <= 5'd0;
    end
    if (pair_alternate) begin
      alternate_bits <= pair_bits(pair_b15, pair_alternate_run, pair_alternate_code);
    end else if (pair_end) begin
      alternate_bits <= end_bits;
    end else begin
      alternate_bits <= 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_clear <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_clear <= pair_clear;
      sum_last <= pair_end && pair_last;
    end
  end

  // MACROBLOCK SUMS
  // At most 8 x (63 x 24 + 4) plus 102 DC bits, so 14 bits hold a sum.
  logic [13:0] zigzag_sum;
  logic [13:0] alternate_sum;

  always_ff @(posedge clk) begin
    zigzag_sum <= (sum_clear ? 14'd0 : zigzag_sum) + 14'(zigzag_bits);
    alternate_sum <= (sum_clear ? 14'd0 : alternate_sum) + 14'(alternate_bits);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_last;
    end
  end

  assign cost = '{
    cost_zigzag: {2'b00, zigzag_sum},
    cost_alternate: {2'b00, alternate_sum},
    dc_first_y: dc_first_y,
    dc_first_cb: dc_first_cb,
    dc_first_cr: dc_first_cr,
    dc_last_y: dc_last_y,
    dc_last_cb: dc_last_cb,
    dc_last_cr: dc_last_cr
  };

endmodule
