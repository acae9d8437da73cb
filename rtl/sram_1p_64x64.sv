// Single-port 64x64 SRAM with its DOUT capture register and BIST compare.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [5:0]  a_addr,
  input  logic [63:0] a_din,
  input  logic [63:0] a_bm,
  output logic [63:0] a_q,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] a_dout;
  logic        bist_in_range;    // the BIST address falls inside the 64 words
  logic        bist_macro_men;
  logic        bist_read;
  logic        a_read;
  logic        a_capture;        // DOUT holds the word read in the last cycle
  logic [1:0]  check_stage;
  logic [1:0]  expected_stage;
  logic        mismatch;

  // MACRO
  assign bist_in_range = (bist_addr[7:6] == 2'b00);
  assign bist_macro_men = bist_men & bist_in_range;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_macro_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[5:0]),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // DOUT CAPTURE
  assign bist_read = bist_en & bist_macro_men & bist_ren;
  assign a_read = bist_en ? bist_read : (a_men & a_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture <= 1'b0;
    end else begin
      a_capture <= a_read;
    end
  end

  // CAPTURE AND COMPARE CLOCK
  // A compare register can change only while BIST drives the macro or clears
  // the fail flag, or while it is set itself. Taking the set registers into
  // the enable also clears them after a two-state start with the reset low.
  logic gclk;
  logic bist_busy;

  assign bist_busy = bist_en | bist_clear | (|check_stage) | (|expected_stage) | bist_fail;

  clock_gate u_cg (
    .clk(clk),
    .enable(a_capture | bist_busy),
    .test_en(test_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (a_capture) begin
      a_q <= a_dout;
    end
  end

  // BIST COMPARE
  always_ff @(posedge gclk) begin
    expected_stage <= {expected_stage[0], bist_data};
  end

  // BIST words are all ones or all zeros, so the word is reduced on its own
  // and the expected bit only picks the reduction, which keeps the 64 compare
  // gates off the expected bit's net.
  assign mismatch = check_stage[1] & (expected_stage[1] ? ~(&a_q) : (|a_q));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage <= 2'b00;
      bist_fail <= 1'b0;
    end else begin
      check_stage <= {check_stage[0], bist_read};
      bist_fail <= (bist_fail & ~bist_clear) | mismatch;
    end
  end

endmodule
