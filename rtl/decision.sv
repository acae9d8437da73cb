// Field or frame choice per macroblock, DC predictors and picture totals.
module decision
  import mauke_pkg::*;
  import mauke_vlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        frame_cost_valid,
  input  mb_cost_t    frame_cost,
  input  mb_ctx_t     frame_cost_ctx,
  input  logic        field_cost_valid,
  input  mb_cost_t    field_cost,
  input  mb_ctx_t     field_cost_ctx,

  input  pic_set_t    bank0,
  input  pic_set_t    bank1,
  input  logic        pic_close,

  output logic        dec_valid,
  output logic        dec_field,
  output mb_ctx_t     dec_ctx,

  output logic [31:0] total_zigzag,
  output logic [31:0] total_alternate,
  output logic [15:0] total_mbs,
  output logic        totals_loaded,
  output logic        idle
);

  // Macroblocks come at least 512 cycles apart, so the input registers and
  // every stage register hold still until the next macroblock replaces them.
  // Index 0 is the frame path, 1 the field path. Each path has three DC terms:
  // luma, Cb and Cr.

  // STAGE CONTROL
  logic [6:1] stage_valid;
  logic [5:1] total_valid;
  logic       in_valid;
  logic       gclk;

  assign in_valid = frame_cost_valid & field_cost_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      dec_valid <= 1'b0;
      total_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], in_valid};
      dec_valid <= stage_valid[6];
      total_valid <= {total_valid[4:1], dec_valid};
    end
  end

  assign idle = ~(|stage_valid) & ~dec_valid & ~(|total_valid);

  // CLOCK GATE
  // The clock also runs while the core is in reset, so that a two-state start
  // with the reset already low clears the flops.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  clock_gate u_cg (
    .clk(clk),
    .enable(in_valid | pic_close | ~idle | in_reset),
    .test_en(test_en),
    .gclk(gclk)
  );

  // INPUT REGISTERS
  mb_cost_t cost_q [2];
  pic_set_t settings;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      cost_q[0] <= frame_cost;
      cost_q[1] <= field_cost;
      dec_ctx <= frame_cost_ctx;
    end
  end

  assign settings = dec_ctx.set_index ? bank1 : bank0;

  // STAGE 2, DIFFERENCES TO THE PREDICTORS
  logic [10:0]        predictor [3];
  logic [10:0]        reference [3];
  logic [10:0]        slice_value;
  logic signed [11:0] difference [2][3];

  assign slice_value = 11'd128 << settings.intra_dc_precision;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      reference[c] = dec_ctx.slice_first ? slice_value : predictor[c];
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      for (int p = 0; p < 2; p++) begin
        difference[p][0] <= $signed({1'b0, cost_q[p].dc_first_y}) - $signed({1'b0, reference[0]});
        difference[p][1] <= $signed({1'b0, cost_q[p].dc_first_cb}) - $signed({1'b0, reference[1]});
        difference[p][2] <= $signed({1'b0, cost_q[p].dc_first_cr}) - $signed({1'b0, reference[2]});
      end
    end
  end

  // STAGE 3, MAGNITUDES
  logic [10:0] magnitude [2][3];

  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 3; c++) begin
          magnitude[p][c] <= difference[p][c][11] ? 11'(-difference[p][c]) : 11'(difference[p][c]);
        end
      end
    end
  end

  // STAGE 4, DC CODE LENGTHS
  function automatic logic [3:0] bit_length(input logic [10:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  logic [4:0] dc_cost [2][3];

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      for (int p = 0; p < 2; p++) begin
        dc_cost[p][0] <= dc_bits(1'b0, bit_length(magnitude[p][0]));
        dc_cost[p][1] <= dc_bits(1'b1, bit_length(magnitude[p][1]));
        dc_cost[p][2] <= dc_bits(1'b1, bit_length(magnitude[p][2]));
      end
    end
  end

  // STAGE 5, DC SUM PER PATH
  logic [6:0] dc_sum [2];

  always_ff @(posedge gclk) begin
    if (stage_valid[4]) begin
      for (int p = 0; p < 2; p++) begin
        dc_sum[p] <= 7'(dc_cost[p][0]) + 7'(dc_cost[p][1]) + 7'(dc_cost[p][2]);
      end
    end
  end

  // STAGE 6, FULL COSTS
  logic [16:0] full_zigzag [2];
  logic [16:0] full_alternate [2];

  always_ff @(posedge gclk) begin
    if (stage_valid[5]) begin
      for (int p = 0; p < 2; p++) begin
        full_zigzag[p] <= 17'(cost_q[p].cost_zigzag) + 17'(dc_sum[p]);
        full_alternate[p] <= 17'(cost_q[p].cost_alternate) + 17'(dc_sum[p]);
      end
    end
  end

  // CHOICE
  // Ties go to frame. A picture with frame_pred_frame_dct set takes frame
  // for every macroblock, and its totals count the frame path alone.
  logic [16:0] chosen_cost [2];
  logic        field_allowed;
  logic        field_better;
  logic [16:0] lower_zigzag;
  logic [16:0] lower_alternate;

  assign chosen_cost[0] = settings.alternate_scan ? full_alternate[0] : full_zigzag[0];
  assign chosen_cost[1] = settings.alternate_scan ? full_alternate[1] : full_zigzag[1];
  assign field_allowed = ~settings.frame_pred_frame_dct;
  assign field_better = field_allowed & (chosen_cost[1] < chosen_cost[0]);

  always_ff @(posedge gclk) begin
    if (stage_valid[6]) begin
      dec_field <= field_better;
      lower_zigzag <= (field_allowed && (full_zigzag[1] < full_zigzag[0])) ? full_zigzag[1] : full_zigzag[0];
      lower_alternate <= (field_allowed && (full_alternate[1] < full_alternate[0])) ? full_alternate[1]
                                                                                   : full_alternate[0];
    end
  end

  // PREDICTORS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      predictor[0] <= 11'd128;
      predictor[1] <= 11'd128;
      predictor[2] <= 11'd128;
    end else if (stage_valid[6]) begin
      predictor[0] <= field_better ? cost_q[1].dc_last_y : cost_q[0].dc_last_y;
      predictor[1] <= field_better ? cost_q[1].dc_last_cb : cost_q[0].dc_last_cb;
      predictor[2] <= field_better ? cost_q[1].dc_last_cr : cost_q[0].dc_last_cr;
    end
  end

  // TOTALS
  // A picture start first closes the previous picture and clears the running
  // sums. The two 17-bit lower costs are then added in four 8-bit steps on
  // consecutive cycles, because a 32-bit ripple add does not fit the cycle.
  logic [31:0] running_zigzag;
  logic [31:0] running_alternate;
  logic [15:0] running_mbs;
  logic [31:0] addend_zigzag;
  logic [31:0] addend_alternate;
  logic [1:0]  step;
  logic [7:0]  byte_zigzag;
  logic [7:0]  byte_alternate;
  logic [7:0]  running_byte_zigzag;
  logic [7:0]  running_byte_alternate;
  logic [8:0]  byte_sum_zigzag;
  logic [8:0]  byte_sum_alternate;
  logic        carry_zigzag;
  logic        carry_alternate;
  logic        adding;
  logic        last_step;
  logic        close_running;

  assign addend_zigzag = {15'd0, lower_zigzag};
  assign addend_alternate = {15'd0, lower_alternate};
  assign adding = |total_valid[5:2];
  assign last_step = total_valid[5];

  always_comb begin
    case (step)
      2'd0: begin
        byte_zigzag = addend_zigzag[7:0];
        byte_alternate = addend_alternate[7:0];
      end
      2'd1: begin
        byte_zigzag = addend_zigzag[15:8];
        byte_alternate = addend_alternate[15:8];
      end
      2'd2: begin
        byte_zigzag = addend_zigzag[23:16];
        byte_alternate = addend_alternate[23:16];
      end
      default: begin
        byte_zigzag = addend_zigzag[31:24];
        byte_alternate = addend_alternate[31:24];
      end
    endcase
  end

  always_comb begin
    case (step)
      2'd0: begin
        running_byte_zigzag = running_zigzag[7:0];
        running_byte_alternate = running_alternate[7:0];
      end
      2'd1: begin
        running_byte_zigzag = running_zigzag[15:8];
        running_byte_alternate = running_alternate[15:8];
      end
      2'd2: begin
        running_byte_zigzag = running_zigzag[23:16];
        running_byte_alternate = running_alternate[23:16];
      end
      default: begin
        running_byte_zigzag = running_zigzag[31:24];
        running_byte_alternate = running_alternate[31:24];
      end
    endcase
  end

  assign byte_sum_zigzag = 9'(running_byte_zigzag) + 9'(byte_zigzag) + 9'(carry_zigzag);
  assign byte_sum_alternate = 9'(running_byte_alternate) + 9'(byte_alternate) + 9'(carry_alternate);
  assign close_running = (total_valid[1] & dec_ctx.pic_first) | pic_close;

  // Picture end with at least one macroblock
  assign totals_loaded = (close_running & (running_mbs != 16'd0)) | (last_step & dec_ctx.pic_last);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
      carry_zigzag <= 1'b0;
      carry_alternate <= 1'b0;
      running_zigzag <= 32'd0;
      running_alternate <= 32'd0;
      running_mbs <= 16'd0;
      total_zigzag <= 32'd0;
      total_alternate <= 32'd0;
      total_mbs <= 16'd0;
    end else begin
      if (close_running) begin
        if (running_mbs != 16'd0) begin
          total_zigzag <= running_zigzag;
          total_alternate <= running_alternate;
          total_mbs <= running_mbs;
        end
        running_zigzag <= 32'd0;
        running_alternate <= 32'd0;
        running_mbs <= 16'd0;
      end

      if (total_valid[1]) begin
        step <= 2'd0;
        carry_zigzag <= 1'b0;
        carry_alternate <= 1'b0;
      end else if (adding) begin
        step <= step + 2'd1;
        carry_zigzag <= byte_sum_zigzag[8];
        carry_alternate <= byte_sum_alternate[8];
        case (step)
          2'd0: begin
            running_zigzag[7:0] <= byte_sum_zigzag[7:0];
            running_alternate[7:0] <= byte_sum_alternate[7:0];
          end
          2'd1: begin
            running_zigzag[15:8] <= byte_sum_zigzag[7:0];
            running_alternate[15:8] <= byte_sum_alternate[7:0];
          end
          2'd2: begin
            running_zigzag[23:16] <= byte_sum_zigzag[7:0];
            running_alternate[23:16] <= byte_sum_alternate[7:0];
          end
          default: begin
            running_zigzag[31:24] <= byte_sum_zigzag[7:0];
            running_alternate[31:24] <= byte_sum_alternate[7:0];
          end
        endcase
      end

      if (total_valid[2]) begin
        running_mbs <= running_mbs + 16'd1;
      end

      // A picture end closes the picture with this macroblock in it.
      if (last_step && dec_ctx.pic_last) begin
        total_zigzag <= {byte_sum_zigzag[7:0], running_zigzag[23:0]};
        total_alternate <= {byte_sum_alternate[7:0], running_alternate[23:0]};
        total_mbs <= running_mbs;
        running_zigzag <= 32'd0;
        running_alternate <= 32'd0;
        running_mbs <= 16'd0;
      end
    end
  end

endmodule
