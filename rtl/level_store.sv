// Writes the levels of one path into its level buffers, two levels a word.
module level_store
  import mauke_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               lvl_valid,
  input  logic               lvl_first,
  input  mb_ctx_t            lvl_ctx,
  input  logic signed [11:0] lvl_data,

  output logic [1:0]         lv_men,
  output logic [7:0]         lv_addr,
  output logic [31:0]        lv_din,
  output logic [31:0]        lv_bm
);

  // POSITION
  logic [8:0] element_count;
  logic [8:0] element_index;
  logic       buffer;

  assign element_index = lvl_first ? 9'd0 : element_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= 9'd0;
    end else if (lvl_valid) begin
      element_count <= element_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid && lvl_first) begin
      buffer <= lvl_ctx.lv_index;
    end
  end

  // PAIRING
  // Elements idx and idx + 8 share a word and arrive eight cycles apart, so
  // the level with idx[3] at 0 is held and the word is written whole with its
  // partner. The first element of a macroblock is never written, so the
  // buffer index is taken from its register. The held levels are a packed
  // vector, so that they stay registers and no memory is inferred.
  logic [7:0][11:0] held;
  logic        hold;
  logic        pair_write;
  logic        held_gclk;

  assign hold = lvl_valid & ~element_index[3];
  assign pair_write = lvl_valid & element_index[3];

  clock_gate u_cg_held (
    .clk(clk),
    .enable(hold),
    .test_en(test_en),
    .gclk(held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    if (hold) begin
      held[element_index[2:0]] <= lvl_data;
    end
  end

  // WRITE PORT
  logic [11:0] level_high;
  logic [11:0] level_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_men <= 2'b00;
    end else begin
      lv_men <= {pair_write & buffer, pair_write & ~buffer};
    end
  end

  // Word 32 b + p / 2 with p = 8 v + u
  always_ff @(posedge clk) begin
    if (pair_write) begin
      lv_addr <= {element_index[8:6], element_index[2:0], element_index[5:4]};
      level_high <= lvl_data;
    end
  end

  // The lower level is read from its hold register in the write cycle instead
  // of being copied, which saves twelve flops. Its entry is not reloaded until
  // the next level with the same idx[2:0] and idx[3] at 0, eight levels later.
  assign level_low = held[lv_addr[4:2]];

  assign lv_din = {{4{level_high[11]}}, level_high, {4{level_low[11]}}, level_low};
  assign lv_bm = {32{1'b1}};

endmodule
