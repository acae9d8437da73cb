// Transpose of row results through the two-port memory, written by rows and read by columns.
module transpose
  import mauke_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       rowc_valid,
  input  logic                       rowc_first,
  input  mb_ctx_t                    rowc_ctx,
  input  logic signed [ROW_BITS-1:0] rowc_data,

  output logic                       colin_valid,
  output logic                       colin_first,
  output mb_ctx_t                    colin_ctx,
  output logic signed [ROW_BITS-1:0] colin_data,

  output logic                       tr_a_men,
  output logic                       tr_a_wen,
  output logic [7:0]                 tr_a_addr,
  output logic [15:0]                tr_a_din,
  output logic                       tr_b_men,
  output logic                       tr_b_ren,
  output logic [7:0]                 tr_b_addr,
  input  logic [15:0]                tr_b_q
);

  // Reads trail writes by this many cycles. The eighth read of a block (column
  // 0, row 7) needs its 57th write, so the delay must be at least 50. From 79
  // on, block b + 2 would overwrite words of block b in the same slot before
  // they are read.
  localparam int READ_DELAY = 50;

  // WRITE PORT
  // Element index within the macroblock is {block, y, u}, and block[0] is the slot.
  logic [8:0]                 write_count;
  logic signed [ROW_BITS-1:0] write_data;
  mb_ctx_t                    ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_a_men <= 1'b0;
      write_count <= 9'd0;
    end else begin
      tr_a_men <= rowc_valid;
      if (rowc_valid) begin
        write_count <= rowc_first ? 9'd0 : write_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= rowc_data;
    if (rowc_valid & rowc_first) begin
      ctx_q <= rowc_ctx;
    end
  end

  assign tr_a_wen = tr_a_men;
  assign tr_a_addr = {1'b0, write_count[6:0]};
  assign tr_a_din = 16'(write_data);

  // READ PORT
  // Read index within the macroblock is {block, u, y}.
  logic       read_start;
  logic [8:0] read_count;

  assign read_start = tr_a_men & (write_count == 9'(READ_DELAY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_b_men <= 1'b0;
      read_count <= 9'd0;
    end else begin
      if (read_start) begin
        tr_b_men <= 1'b1;
        read_count <= 9'd0;
      end else if (tr_b_men) begin
        tr_b_men <= read_count != 9'd511;
        read_count <= read_count + 9'd1;
      end
    end
  end

  assign tr_b_ren = tr_b_men;
  assign tr_b_addr = {1'b0, read_count[6], read_count[2:0], read_count[5:3]};

  // COLUMN STREAM
  // The read word arrives in the capture register two cycles after the read.
  logic [1:0] read_valid;
  logic [1:0] read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      read_first <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], tr_b_men};
      read_first <= {read_first[0], tr_b_men & (read_count == 9'd0)};
    end
  end

  assign colin_valid = read_valid[1];
  assign colin_first = read_first[1];
  assign colin_ctx = ctx_q;
  assign colin_data = tr_b_q[ROW_BITS-1:0];

endmodule
