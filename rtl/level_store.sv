// Writes the levels of one path into its level buffers, two levels a word.
module level_store
  import mauke_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lvl_valid,
  input  logic               lvl_first,
  input  mb_ctx_t            lvl_ctx,
  input  logic signed [11:0] lvl_data,

  output logic [1:0]         lv_men,
  output logic               lv_wen,
  output logic [7:0]         lv_addr,
  output logic [31:0]        lv_din,
  output logic [31:0]        lv_bm
);

  // POSITION
  logic [8:0] element_count;
  logic [8:0] element_index;
  logic       buffer_hold;
  logic       buffer;

  assign element_index = lvl_first ? 9'd0 : element_count;
  assign buffer = lvl_first ? lvl_ctx.lv_index : buffer_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= 9'd0;
    end else if (lvl_valid) begin
      element_count <= element_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid && lvl_first) begin
      buffer_hold <= lvl_ctx.lv_index;
    end
  end

  // WRITE PORT
  logic [11:0] level;
  logic        mask_high;
  logic        mask_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_men <= 2'b00;
      lv_wen <= 1'b0;
    end else begin
      lv_men <= {lvl_valid & buffer, lvl_valid & ~buffer};
      lv_wen <= lvl_valid;
    end
  end

  // Word 32 b + p / 2 with p = 8 v + u, and u[0] picks the half
  always_ff @(posedge clk) begin
    lv_addr <= {element_index[8:6], element_index[2:0], element_index[5:4]};
    level <= lvl_data;
    mask_high <= element_index[3];
    mask_low <= ~element_index[3];
  end

  assign lv_din = {{4{level[11]}}, level, {4{level[11]}}, level};
  assign lv_bm = {{16{mask_high}}, {16{mask_low}}};

endmodule
