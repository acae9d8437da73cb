// Intra quantizer of one path, from DCT coefficients to levels.
module quantizer
  import mauke_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  pic_set_t           bank0,
  input  pic_set_t           bank1,

  input  logic               coef_valid,
  input  logic               coef_first,
  input  mb_ctx_t            coef_ctx,
  input  logic signed [11:0] coef_data,

  output logic               rc_ren,
  output logic [5:0]         rc_addr,
  input  logic [63:0]        rc_q,

  output logic               lvl_valid,
  output logic               lvl_first,
  output mb_ctx_t            lvl_ctx,
  output logic signed [11:0] lvl_data
);

  // round(65536 / qs), qs from q_scale_type and quantiser_scale_code, code 0 taken as 1
  function automatic logic [16:0] scale_reciprocal(input logic nonlinear, input logic [4:0] code);
    case ({nonlinear, code})
      6'd0: return 17'd32768;
      6'd1: return 17'd32768;
      6'd2: return 17'd16384;
      6'd3: return 17'd10923;
      6'd4: return 17'd8192;
      6'd5: return 17'd6554;
      6'd6: return 17'd5461;
      6'd7: return 17'd4681;
      6'd8: return 17'd4096;
      6'd9: return 17'd3641;
      6'd10: return 17'd3277;
      6'd11: return 17'd2979;
      6'd12: return 17'd2731;
      6'd13: return 17'd2521;
      6'd14: return 17'd2341;
      6'd15: return 17'd2185;
      6'd16: return 17'd2048;
      6'd17: return 17'd1928;
      6'd18: return 17'd1820;
      6'd19: return 17'd1725;
      6'd20: return 17'd1638;
      6'd21: return 17'd1560;
      6'd22: return 17'd1489;
      6'd23: return 17'd1425;
      6'd24: return 17'd1365;
      6'd25: return 17'd1311;
      6'd26: return 17'd1260;
      6'd27: return 17'd1214;
      6'd28: return 17'd1170;
      6'd29: return 17'd1130;
      6'd30: return 17'd1092;
      6'd31: return 17'd1057;
      6'd32: return 17'd65536;
      6'd33: return 17'd65536;
      6'd34: return 17'd32768;
      6'd35: return 17'd21845;
      6'd36: return 17'd16384;
      6'd37: return 17'd13107;
      6'd38: return 17'd10923;
      6'd39: return 17'd9362;
      6'd40: return 17'd8192;
      6'd41: return 17'd6554;
      6'd42: return 17'd5461;
      6'd43: return 17'd4681;
      6'd44: return 17'd4096;
      6'd45: return 17'd3641;
      6'd46: return 17'd3277;
      6'd47: return 17'd2979;
      6'd48: return 17'd2731;
      6'd49: return 17'd2341;
      6'd50: return 17'd2048;
      6'd51: return 17'd1820;
      6'd52: return 17'd1638;
      6'd53: return 17'd1489;
      6'd54: return 17'd1365;
      6'd55: return 17'd1260;
      6'd56: return 17'd1170;
      6'd57: return 17'd1024;
      6'd58: return 17'd910;
      6'd59: return 17'd819;
      6'd60: return 17'd745;
      6'd61: return 17'd683;
      6'd62: return 17'd630;
      default: return 17'd585;
    endcase
  endfunction

  // DC level from the coefficient magnitude, negative coefficients clip to 0
  function automatic logic [10:0] dc_level(input logic negative, input logic [11:0] magnitude, input logic [1:0] precision);
    logic [12:0] rounded;
    if (negative) begin
      return 11'd0;
    end
    case (precision)
      2'd0: rounded = (13'(magnitude) + 13'd4) >> 3;
      2'd1: rounded = (13'(magnitude) + 13'd2) >> 2;
      2'd2: rounded = (13'(magnitude) + 13'd1) >> 1;
      default: rounded = 13'(magnitude);
    endcase
    case (precision)
      2'd0: return (rounded > 13'd255) ? 11'd255 : 11'(rounded);
      2'd1: return (rounded > 13'd511) ? 11'd511 : 11'(rounded);
      2'd2: return (rounded > 13'd1023) ? 11'd1023 : 11'(rounded);
      default: return (rounded > 13'd2047) ? 11'd2047 : 11'(rounded);
    endcase
  endfunction

  // POSITION
  logic [8:0]  element_count;
  logic [8:0]  element_index;
  mb_ctx_t     ctx_hold;
  pic_set_t    settings;

  assign element_index = coef_first ? 9'd0 : element_count;
  assign settings = ctx_hold.set_index ? bank1 : bank0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= 9'd0;
    end else if (coef_valid) begin
      element_count <= element_index + 9'd1;
    end
  end

  // The context is read at the first element only. It holds for the whole
  // macroblock, so every stage below can use it until the next first element
  // has reached stage 1.
  always_ff @(posedge clk) begin
    if (coef_valid && coef_first) begin
      ctx_hold <= coef_ctx;
    end
  end

  // RECIPROCAL READ
  // Elements 4k to 4k + 3 of a block use the four lanes of one word, so the
  // word is read with element 4k and the capture register holds it for the
  // other three. The next word reaches the capture register when element
  // 4k + 4 is in stage 3, one cycle after element 4k + 3 has used the old one.
  logic group_start;

  assign group_start = (element_index[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_ren <= 1'b0;
    end else begin
      rc_ren <= coef_valid & group_start;
    end
  end

  // Word {chroma, p[5], p[2:0]} of raster position p
  always_ff @(posedge clk) begin
    rc_addr <= {1'b0, element_index[8], element_index[2], element_index[5:3]};
  end

  // PIPELINE CONTROL
  logic [6:1] stage_valid;
  logic [6:1] stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], coef_valid};
      stage_first <= {stage_first[5:1], coef_valid & coef_first};
    end
  end

  // STAGE 1
  logic signed [11:0] coef_1;
  logic [1:0]         lane_1;
  logic               dc_1;

  always_ff @(posedge clk) begin
    coef_1 <= coef_data;
    lane_1 <= element_index[1:0];
    dc_1 <= (element_index[5:0] == 6'd0);
  end

  // STAGE 2, magnitude and sign
  logic [11:0] magnitude_2;
  logic        negative_2;
  logic [1:0]  lane_2;
  logic        dc_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= coef_1[11] ? 12'(-coef_1) : 12'(coef_1);
    negative_2 <= coef_1[11];
    lane_2 <= lane_1;
    dc_2 <= dc_1;
  end

  // STAGE 3, waits for the reciprocal
  logic [11:0] magnitude_3;
  logic        negative_3;
  logic [1:0]  lane_3;
  logic        dc_3;
  logic [1:0]  dc_precision_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude_2;
    negative_3 <= negative_2;
    lane_3 <= lane_2;
    dc_3 <= dc_2;
  end

  always_ff @(posedge clk) begin
    if (stage_first[2]) begin
      dc_precision_3 <= settings.intra_dc_precision;
    end
  end

  // STAGE 4, weight product or DC level
  logic [15:0] weight_reciprocal;
  logic [27:0] weighted;
  logic [20:0] product_4;
  logic        negative_4;
  logic        dc_4;
  logic [16:0] scale_reciprocal_4;

  assign weight_reciprocal = rc_q[16 * lane_3 +: 16];
  assign weighted = magnitude_3 * weight_reciprocal;

  always_ff @(posedge clk) begin
    if (dc_3) begin
      product_4 <= 21'(dc_level(negative_3, magnitude_3, dc_precision_3));
    end else begin
      product_4 <= weighted[26:6];
    end
    negative_4 <= negative_3 & ~dc_3;
    dc_4 <= dc_3;
  end

  always_ff @(posedge clk) begin
    if (stage_first[3]) begin
      scale_reciprocal_4 <= scale_reciprocal(settings.q_scale_type, ctx_hold.qscale_code);
    end
  end

  // STAGE 5, scale product
  logic [35:0] scaled_small;
  logic [37:0] scaled;
  logic [16:0] scaled_5;
  logic        negative_5;

  // Only qs of 1 and 2 give reciprocals of 2^16 and 2^15, which are taken as
  // shifts, so the multiplier needs 15 bits.
  assign scaled_small = product_4 * scale_reciprocal_4[14:0];

  always_comb begin
    if (scale_reciprocal_4[16]) begin
      scaled = {1'b0, product_4, 16'd0};
    end else if (scale_reciprocal_4[15]) begin
      scaled = {2'b0, product_4, 15'd0};
    end else begin
      scaled = {2'b0, scaled_small};
    end
  end

  // A DC level is passed as twice its value, which the rounding of stage 6
  // halves again.
  always_ff @(posedge clk) begin
    if (dc_4) begin
      scaled_5 <= {5'd0, product_4[10:0], 1'b0};
    end else begin
      scaled_5 <= scaled[37:21];
    end
    negative_5 <= negative_4;
  end

  // STAGE 6, rounding, clipping and sign
  logic [16:0] rounded;
  logic [10:0] level_magnitude;

  assign rounded = (scaled_5 + 17'd1) >> 1;
  assign level_magnitude = (rounded > 17'd2047) ? 11'd2047 : rounded[10:0];

  always_ff @(posedge clk) begin
    lvl_data <= negative_5 ? -$signed({1'b0, level_magnitude}) : $signed({1'b0, level_magnitude});
  end

  assign lvl_valid = stage_valid[6];
  assign lvl_first = stage_first[6];
  assign lvl_ctx = ctx_hold;

endmodule
