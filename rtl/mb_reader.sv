// Macroblock buffer reader in frame or field line order, one sample a cycle.
module mb_reader
  import mauke_pkg::*;
#(
  parameter bit FIELD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_buf,
  input  mb_ctx_t     start_ctx,

  input  logic [31:0] mb_q0,
  input  logic [31:0] mb_q1,
  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,

  output logic        smp_valid,
  output logic        smp_first,
  output mb_ctx_t     smp_ctx,
  output logic [7:0]  smp_data,

  output logic        idle,
  output logic        release_buf,
  output logic        release_index
);

  // WORD SEQUENCE
  logic       active;
  logic [6:0] word;                 // block [6:4], row [3:1], half [0]
  logic [1:0] phase;
  logic       buffer;
  logic       active_next;
  logic [6:0] word_next;
  logic [1:0] phase_next;

  always_comb begin
    active_next = active;
    word_next = word;
    phase_next = phase;
    if (start) begin
      active_next = 1'b1;
      word_next = 7'd0;
      phase_next = 2'd0;
    end else if (active) begin
      phase_next = phase + 2'd1;
      if (phase == 2'd3) begin
        word_next = word + 7'd1;
        if (word == 7'd127) begin
          active_next = 1'b0;
        end
      end
    end
  end

  // idle is registered one cycle ahead, so a start in the cycle after the
  // last word's fourth phase continues the sample stream without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 7'd0;
      phase <= 2'd0;
      idle <= 1'b1;
    end else begin
      active <= active_next;
      word <= word_next;
      phase <= phase_next;
      idle <= ~active_next | ((word_next == 7'd127) & (phase_next == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer <= start_buf;
      smp_ctx <= start_ctx;
    end
  end

  // ADDRESS
  logic [2:0] block;
  logic [2:0] row;
  logic [3:0] line;

  assign block = word[6:4];
  assign row = word[3:1];
  assign line = FIELD ? {row, block[1]} : {block[1], row};
  assign rd_addr = block[2] ? {1'b1, block[0], line, word[0]} : {1'b0, line, block[0], word[0]};
  assign rd_en[0] = active & (phase == 2'd0) & ~buffer;
  assign rd_en[1] = active & (phase == 2'd0) & buffer;

  // SAMPLE OUTPUT
  // A word read in phase 0 sits in the capture register from three cycles
  // later for exactly four cycles, one per sample.
  logic [2:0] delay_valid;
  logic [1:0] delay_phase [3];
  logic [2:0] delay_buffer;
  logic [2:0] delay_first;
  logic [2:0] delay_last;
  logic [31:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 3'b000;
      delay_first <= 3'b000;
      delay_last <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], active};
      delay_first <= {delay_first[1:0], active & (word == 7'd0) & (phase == 2'd0)};
      delay_last <= {delay_last[1:0], active & (word == 7'd127) & (phase == 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    delay_phase[0] <= phase;
    delay_phase[1] <= delay_phase[0];
    delay_phase[2] <= delay_phase[1];
    delay_buffer <= {delay_buffer[1:0], buffer};
  end

  assign word_q = delay_buffer[2] ? mb_q1 : mb_q0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      release_buf <= 1'b0;
    end else begin
      smp_valid <= delay_valid[2];
      smp_first <= delay_first[2];
      release_buf <= delay_last[2];
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= word_q[8 * delay_phase[2] +: 8];
    release_index <= delay_buffer[2];
  end

endmodule
