// Row DCT with one multiply-accumulate lane per horizontal frequency.
module dct_row
  import mauke_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       smp_valid,
  input  logic                       smp_first,
  input  mb_ctx_t                    smp_ctx,
  input  logic [7:0]                 smp_data,

  output logic                       rowc_valid,
  output logic                       rowc_first,
  output mb_ctx_t                    rowc_ctx,
  output logic signed [ROW_BITS-1:0] rowc_data
);

  localparam int PRODUCT_BITS = 20;                // 255 * 4017 < 2^20
  localparam int SUM_BITS = 24;                    // 255 * 8 * 2896 < 2^23
  localparam int SHIFT = COEF_FRAC - ROW_FRAC;
  localparam logic signed [SUM_BITS-1:0] ROUND = SUM_BITS'(1) <<< (SHIFT - 1);

  // Bank slot of each constant magnitude, in the order of the product registers
  localparam int MAGNITUDE [7] = '{2896, 4017, 3406, 2276, 799, 3784, 1567};

  function automatic int slot_of(int coef);
    int magnitude;
    magnitude = (coef < 0) ? -coef : coef;
    slot_of = 0;
    for (int k = 0; k < 7; k++) begin
      if (MAGNITUDE[k] == magnitude) begin
        slot_of = k;
      end
    end
  endfunction

  function automatic int negatives_of(int lane);
    negatives_of = 0;
    for (int k = 0; k < 8; k++) begin
      if (DCT_COEF[lane][k] < 0) begin
        negatives_of++;
      end
    end
  endfunction

  // INPUT REGISTER
  logic                       input_valid;
  logic                       input_first;
  logic [2:0]                 input_index;         // x of the registered element
  logic [7:0]                 input_data;
  mb_ctx_t                    ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_index <= 3'd0;
    end else begin
      input_valid <= smp_valid;
      input_first <= smp_valid & smp_first;
      if (smp_valid) begin
        input_index <= smp_first ? 3'd0 : input_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    input_data <= smp_data;
    if (smp_valid & smp_first) begin
      ctx_q <= smp_ctx;
    end
  end

  // PRODUCT BANK
  // Odd multiples of the sample are built from shared shift-add terms. The seven
  // constant magnitudes are these multiples shifted left.
  logic [PRODUCT_BITS-1:0] times1;
  logic [PRODUCT_BITS-1:0] times3;
  logic [PRODUCT_BITS-1:0] times7;
  logic [PRODUCT_BITS-1:0] times15;
  logic [PRODUCT_BITS-1:0] times17;
  logic [PRODUCT_BITS-1:0] times31;
  logic [PRODUCT_BITS-1:0] times45;
  logic [PRODUCT_BITS-1:0] times63;
  logic [PRODUCT_BITS-1:0] times181;
  logic [PRODUCT_BITS-1:0] times473;
  logic [PRODUCT_BITS-1:0] times569;
  logic [PRODUCT_BITS-1:0] times799;
  logic [PRODUCT_BITS-1:0] times1567;
  logic [PRODUCT_BITS-1:0] times1703;
  logic [PRODUCT_BITS-1:0] times4017;

  assign times1 = PRODUCT_BITS'(input_data);
  assign times3 = (times1 << 1) + times1;
  assign times7 = (times1 << 3) - times1;
  assign times15 = (times1 << 4) - times1;
  assign times17 = (times1 << 4) + times1;
  assign times31 = (times1 << 5) - times1;
  assign times63 = (times1 << 6) - times1;
  assign times45 = (times3 << 4) - times3;
  assign times181 = (times45 << 2) + times1;
  assign times473 = (times15 << 5) - times7;
  assign times569 = times473 + (times3 << 5);
  assign times799 = (times3 << 8) + times31;
  assign times1567 = (times3 << 9) + times31;
  assign times1703 = times1567 + (times17 << 3);
  assign times4017 = (times63 << 6) - times15;

  logic [PRODUCT_BITS-1:0] product [7];
  logic signed [ROW_BITS-1:0] scaled [8];

  assign product[0] = {times181[15:0], 4'b0000};         // 2896
  assign product[1] = times4017[19:0];
  assign product[2] = {times1703[18:0], 1'b0};           // 3406
  assign product[3] = {times569[17:0], 2'b00};           // 2276
  assign product[4] = PRODUCT_BITS'(times799[17:0]);
  assign product[5] = {times473[16:0], 3'b000};          // 3784
  assign product[6] = PRODUCT_BITS'(times1567[18:0]);

  logic                    product_valid;
  logic                    product_first;
  logic [2:0]              product_index;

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

  // OPERAND REGISTERS
  // Each accumulator takes its term straight from a register, so that both adder inputs change at the
  // clock edge. A negative coefficient stores the ones' complement of its product, one less than its
  // negation. Frequencies 0 and 4 share the register of 2896 times the input.
  localparam int OPERAND_BITS = PRODUCT_BITS + 1;
  logic signed [OPERAND_BITS-1:0] dc_operand;
  logic                           dc_negate;
  logic signed [SUM_BITS-1:0]     sum_q [8];

  always_ff @(posedge clk) begin
    dc_operand <= OPERAND_BITS'(product[0]);
    dc_negate <= (DCT_COEF[4][input_index] < 0);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [SUM_BITS-1:0] base;
    logic signed [SUM_BITS-1:0] addend;

    localparam logic signed [SUM_BITS-1:0] START = ROUND + SUM_BITS'(negatives_of(lane));

    if (lane == 0) begin : g_dc
      assign addend = SUM_BITS'(dc_operand);
    end else if (lane == 4) begin : g_shared
      assign addend = SUM_BITS'(dc_operand) ^ {SUM_BITS{dc_negate}};
    end else begin : g_other
      logic [PRODUCT_BITS-1:0]        term;
      logic                           negate;
      logic signed [OPERAND_BITS-1:0] operand;

      always_comb begin
        term = product[0];
        negate = 1'b0;
        for (int x = 0; x < 8; x++) begin
          if (input_index == 3'(x)) begin
            term = product[slot_of(int'(DCT_COEF[lane][x]))];
            negate = DCT_COEF[lane][x] < 0;
          end
        end
      end

      always_ff @(posedge clk) begin
        operand <= {1'b0, term} ^ {OPERAND_BITS{negate}};
      end

      assign addend = SUM_BITS'(operand);
    end

    assign base = (product_index == 3'd0) ? START : sum_q[lane];

    always_ff @(posedge clk) begin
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

  // OUTPUT SERIALIZER
  // hold[1..7] shift towards the output register. hold[7] loads every cycle,
  // because what it takes between loads never reaches the output.
  logic signed [ROW_BITS-1:0] hold [1:7];
  logic [2:0]                 out_count;

  always_ff @(posedge clk) begin
    for (int u = 1; u < 7; u++) begin
      hold[u] <= sums_ready ? scaled[u] : hold[u+1];
    end
    hold[7] <= scaled[7];
    rowc_data <= sums_ready ? scaled[0] : hold[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rowc_valid <= 1'b0;
      rowc_first <= 1'b0;
      out_count <= 3'd0;
    end else begin
      rowc_valid <= sums_ready | (rowc_valid & (out_count != 3'd7));
      rowc_first <= sums_ready & mb_start;
      out_count <= sums_ready ? 3'd0 : out_count + 3'd1;
    end
  end

  assign rowc_ctx = ctx_q;

endmodule
