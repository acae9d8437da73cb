// Column DCT on sums and differences of mirrored inputs, one accumulator per vertical frequency.
module dct_col
  import mauke_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  input  logic                       colin_valid,
  input  logic                       colin_first,
  input  mb_ctx_t                    colin_ctx,
  input  logic signed [ROW_BITS-1:0] colin_data,

  output logic                       coef_valid,
  output logic                       coef_first,
  output mb_ctx_t                    coef_ctx,
  output logic signed [11:0]         coef_data
);

  localparam int PAIR_BITS = ROW_BITS + 1;
  localparam int EVEN_BITS = ROW_BITS + 13;        // 3784 * 2^ROW_BITS < 2^(ROW_BITS+12)
  localparam int ODD_BITS = ROW_BITS + 13;         // 4017 * 2^ROW_BITS < 2^(ROW_BITS+12)
  localparam int SUM_BITS = ROW_BITS + 15;         // 8 * 2896 < 2^15
  localparam int SHIFT = COEF_FRAC + ROW_FRAC;
  localparam int SCALED_BITS = SUM_BITS - SHIFT;
  localparam logic signed [SUM_BITS-1:0] ROUND = SUM_BITS'(1) <<< (SHIFT - 1);

  // Product slot of each constant magnitude
  function automatic int even_slot(int coef);
    int magnitude;
    magnitude = (coef < 0) ? -coef : coef;
    even_slot = (magnitude == 1567) ? 1 : 0;
  endfunction

  function automatic int odd_slot(int coef);
    int magnitude;
    magnitude = (coef < 0) ? -coef : coef;
    odd_slot = (magnitude == 3406) ? 1 : (magnitude == 2276) ? 2 : (magnitude == 799) ? 3 : 0;
  endfunction

  function automatic int negatives_of(int lane);
    negatives_of = 0;
    for (int k = 0; k < 4; k++) begin
      if (DCT_COEF[lane][k] < 0) begin
        negatives_of++;
      end
    end
  endfunction

  function automatic logic signed [11:0] clip(logic signed [SCALED_BITS-1:0] value);
    if (value > 2047) begin
      clip = 12'sd2047;
    end else if (value < -2048) begin
      clip = -12'sd2048;
    end else begin
      clip = value[11:0];
    end
  endfunction

  // INPUT CONTROL
  logic       input_valid;
  logic       input_first;
  logic [2:0] input_index;                         // y of the element in the pair stage
  logic [2:0] next_index;
  mb_ctx_t    ctx_q;

  assign next_index = colin_first ? 3'd0 : input_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_index <= 3'd0;
    end else begin
      input_valid <= colin_valid;
      input_first <= colin_valid & colin_first;
      if (colin_valid) begin
        input_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (colin_valid & colin_first) begin
      ctx_q <= colin_ctx;
    end
  end

  // SAMPLE PAIRS
  // y0 to y3 wait in the buffer. y7-k then forms the sum and difference with yk, because the even
  // frequencies weigh both inputs alike and the odd ones with opposite signs. Each accumulator thus
  // adds four terms a column, and the stages below hold their values in the other four cycles.
  logic             buffer_clk;
  logic             pair_clk;
  logic signed [ROW_BITS-1:0] buffer [4];
  logic [1:0]       mirror;
  logic signed [PAIR_BITS-1:0] pair_sum;
  logic signed [PAIR_BITS-1:0] pair_difference;
  logic [1:0]       pair_k;                        // k of the pair yk, y7-k

  assign mirror = ~next_index[1:0];

  clock_gate u_cg_buffer (
    .clk(clk),
    .enable(colin_valid & ~next_index[2]),
    .test_en(test_en),
    .gclk(buffer_clk)
  );

  clock_gate u_cg_pair (
    .clk(clk),
    .enable(colin_valid & next_index[2]),
    .test_en(test_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (colin_valid & ~next_index[2] & (next_index[1:0] == 2'(k))) begin
        buffer[k] <= colin_data;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_sum <= PAIR_BITS'(buffer[mirror]) + PAIR_BITS'(colin_data);
    pair_difference <= PAIR_BITS'(buffer[mirror]) - PAIR_BITS'(colin_data);
    pair_k <= mirror;
  end

  // PRODUCT BANKS
  // Odd multiples are built from shared shift-add terms, in two's complement of the operand width.
  logic signed [EVEN_BITS-1:0] sum1;
  logic signed [EVEN_BITS-1:0] sum3;
  logic signed [EVEN_BITS-1:0] sum7;
  logic signed [EVEN_BITS-1:0] sum15;
  logic signed [EVEN_BITS-1:0] sum31;
  logic signed [EVEN_BITS-1:0] sum45;
  logic signed [EVEN_BITS-1:0] sum181;
  logic signed [EVEN_BITS-1:0] sum473;
  logic signed [EVEN_BITS-1:0] sum1567;
  logic signed [EVEN_BITS-1:0] even_product [2];   // 3784, 1567

  assign sum1 = EVEN_BITS'(pair_sum);
  assign sum3 = (sum1 <<< 1) + sum1;
  assign sum7 = (sum1 <<< 3) - sum1;
  assign sum15 = (sum1 <<< 4) - sum1;
  assign sum31 = (sum1 <<< 5) - sum1;
  assign sum45 = (sum3 <<< 4) - sum3;
  assign sum181 = (sum45 <<< 2) + sum1;
  assign sum473 = (sum15 <<< 5) - sum7;
  assign sum1567 = (sum3 <<< 9) + sum31;
  assign even_product[0] = sum473 <<< 3;
  assign even_product[1] = sum1567;

  logic signed [ODD_BITS-1:0] difference1;
  logic signed [ODD_BITS-1:0] difference3;
  logic signed [ODD_BITS-1:0] difference7;
  logic signed [ODD_BITS-1:0] difference15;
  logic signed [ODD_BITS-1:0] difference17;
  logic signed [ODD_BITS-1:0] difference31;
  logic signed [ODD_BITS-1:0] difference63;
  logic signed [ODD_BITS-1:0] difference473;
  logic signed [ODD_BITS-1:0] difference569;
  logic signed [ODD_BITS-1:0] difference799;
  logic signed [ODD_BITS-1:0] difference1567;
  logic signed [ODD_BITS-1:0] difference1703;
  logic signed [ODD_BITS-1:0] difference4017;
  logic signed [ODD_BITS-1:0] odd_product [4];     // 4017, 3406, 2276, 799

  assign difference1 = ODD_BITS'(pair_difference);
  assign difference3 = (difference1 <<< 1) + difference1;
  assign difference7 = (difference1 <<< 3) - difference1;
  assign difference15 = (difference1 <<< 4) - difference1;
  assign difference17 = (difference1 <<< 4) + difference1;
  assign difference31 = (difference1 <<< 5) - difference1;
  assign difference63 = (difference1 <<< 6) - difference1;
  assign difference473 = (difference15 <<< 5) - difference7;
  assign difference569 = difference473 + (difference3 <<< 5);
  assign difference799 = (difference3 <<< 8) + difference31;
  assign difference1567 = (difference3 <<< 9) + difference31;
  assign difference1703 = difference1567 + (difference17 <<< 3);
  assign difference4017 = (difference63 <<< 6) - difference15;
  assign odd_product[0] = difference4017;
  assign odd_product[1] = difference1703 <<< 1;
  assign odd_product[2] = difference569 <<< 2;
  assign odd_product[3] = difference799;

  // OPERAND REGISTERS
  // Each accumulator takes its term straight from a register, so that both adder inputs change at the
  // clock edge, but for frequency 4's sign and the start select behind their buffers. A negative
  // coefficient stores the ones' complement of its product, one less than its negation. Frequencies 0
  // and 4 share the register of 181 times the sum, since 2896 is 181 times 16. Outside the four pair
  // cycles the registers load zero, which only happens with the gate open in test, so that the
  // accumulators then keep their sums.
  logic                        pair_valid;
  logic                        operand_clk;
  logic                        operand_start;      // first pair of a column
  logic                        shared_negate;
  logic signed [EVEN_BITS-5:0] dc_operand;         // 181 times the sum, 2896 = 181 * 16

  assign pair_valid = input_valid & input_index[2];

  clock_gate u_cg_operand (
    .clk(clk),
    .enable(pair_valid),
    .test_en(test_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_start <= pair_valid & (pair_k == 2'd3);
    shared_negate <= pair_valid & (DCT_COEF[4][pair_k] < 0);
    dc_operand <= pair_valid ? sum181[EVEN_BITS-5:0] : '0;
  end

  // PAIR STAGE CONTROL
  logic       product_valid;
  logic       product_first;
  logic [2:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_index <= 3'd0;
    end else begin
      product_valid <= input_valid;
      product_first <= input_first;
      product_index <= input_index;
    end
  end

  // ACCUMULATORS
  // Each starts a column from the rounding constant plus its count of negative coefficients, which
  // restores the exact sum, and the result only needs an arithmetic shift.
  logic                       sum_clk;
  logic signed [SUM_BITS-1:0] sum_q [8];
  logic signed [SCALED_BITS-1:0] scaled [8];

  clock_gate u_cg_sum (
    .clk(clk),
    .enable(product_valid & product_index[2]),
    .test_en(test_en),
    .gclk(sum_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [SUM_BITS-1:0] base;
    logic signed [SUM_BITS-1:0] addend;

    localparam logic signed [SUM_BITS-1:0] START = ROUND + SUM_BITS'(negatives_of(lane));

    if (lane == 0) begin : g_dc
      assign addend = SUM_BITS'($signed({dc_operand, 4'b0000}));
    end else if (lane == 4) begin : g_shared
      assign addend = SUM_BITS'($signed({dc_operand, 4'b0000})) ^ {SUM_BITS{shared_negate}};
    end else if (lane % 2 == 0) begin : g_even
      logic signed [EVEN_BITS-1:0] term;
      logic                        negate;
      logic signed [EVEN_BITS-1:0] operand;

      always_comb begin
        term = '0;
        negate = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (pair_valid & (pair_k == 2'(k))) begin
            term = even_product[even_slot(int'(DCT_COEF[lane][k]))];
            negate = DCT_COEF[lane][k] < 0;
          end
        end
      end

      always_ff @(posedge operand_clk) begin
        operand <= term ^ {EVEN_BITS{negate}};
      end

      assign addend = SUM_BITS'(operand);
    end else begin : g_odd
      logic signed [ODD_BITS-1:0] term;
      logic                       negate;
      logic signed [ODD_BITS-1:0] operand;

      always_comb begin
        term = '0;
        negate = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (pair_valid & (pair_k == 2'(k))) begin
            term = odd_product[odd_slot(int'(DCT_COEF[lane][k]))];
            negate = DCT_COEF[lane][k] < 0;
          end
        end
      end

      always_ff @(posedge operand_clk) begin
        operand <= term ^ {ODD_BITS{negate}};
      end

      assign addend = SUM_BITS'(operand);
    end

    assign base = operand_start ? START : sum_q[lane];

    always_ff @(posedge sum_clk) begin
      sum_q[lane] <= base + addend;
    end

    assign scaled[lane] = sum_q[lane][SUM_BITS-1:SHIFT];
  end

  logic mb_start;
  logic sums_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_start <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      if (product_valid & (product_index == 3'd0)) begin
        mb_start <= product_first;
      end
      sums_ready <= product_valid & (product_index == 3'd7);
    end
  end

  // OUTPUT SELECT
  // Frequencies 0 to 4 are sent from the accumulators. With columns back to back, frequency 4 is taken
  // on the edge of the next column's first add, so no stage may be put between the accumulators and the
  // output register. Frequencies 5 to 7 wait in the hold registers.
  logic                       hold_clk;
  logic signed [SCALED_BITS-1:0] hold [5:7];
  logic [2:0]                 out_count;
  logic [2:0]                 out_select;

  clock_gate u_cg_hold (
    .clk(clk),
    .enable(sums_ready),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (sums_ready) begin
      for (int u = 5; u < 8; u++) begin
        hold[u] <= scaled[u];
      end
    end
  end

  assign out_select = sums_ready ? 3'd0 : out_count + 3'd1;

  always_ff @(posedge clk) begin
    coef_data <= clip(out_select > 3'd4 ? hold[out_select] : scaled[out_select]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_first <= 1'b0;
      out_count <= 3'd0;
    end else begin
      coef_valid <= sums_ready | (coef_valid & (out_count != 3'd7));
      coef_first <= sums_ready & mb_start;
      out_count <= sums_ready ? 3'd0 : out_count + 3'd1;
    end
  end

  assign coef_ctx = ctx_q;

endmodule
