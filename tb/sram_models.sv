`timescale 1ns / 1ps

// SINGLE-PORT CORE
module sram_model_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    clk,
  input  wire                    men,
  input  wire                    wen,
  input  wire                    ren,
  input  wire [ADDRESS_BITS-1:0] addr,
  input  wire [BITS-1:0]         din,
  input  wire [BITS-1:0]         bm,
  output wire [BITS-1:0]         dout,
  input  wire                    bist_clk,
  input  wire                    bist_en,
  input  wire                    bist_men,
  input  wire                    bist_wen,
  input  wire                    bist_ren,
  input  wire [ADDRESS_BITS-1:0] bist_addr,
  input  wire [BITS-1:0]         bist_din,
  input  wire [BITS-1:0]         bist_bm
);

  reg [BITS-1:0] memory [0:WORDS-1];
  reg [BITS-1:0] read_data;

  // BIST MUX
  // The comparison with 1'b1 keeps the kit's result for an unknown BIST_EN.
  wire                    bist_on = (bist_en == 1'b1);
  wire                    clock = bist_on ? bist_clk : clk;
  wire                    enable = bist_on ? bist_men : men;
  wire                    write = bist_on ? bist_wen : wen;
  wire                    read = bist_on ? bist_ren : ren;
  wire [ADDRESS_BITS-1:0] address = bist_on ? bist_addr : addr;
  wire [BITS-1:0]         data = bist_on ? bist_din : din;
  wire [BITS-1:0]         mask = bist_on ? bist_bm : bm;

  // FAULT SELECTION
  string own_name;
  bit    selected = 1'b0;

  initial own_name = $sformatf("%m");

  always @(sram_fault_pkg::serial)
    selected = sram_fault_pkg::kind != sram_fault_pkg::FAULT_NONE && sram_fault_pkg::names(own_name, sram_fault_pkg::target);

  function automatic bit faulty(input sram_fault_pkg::fault_kind_t kind);
    return selected && sram_fault_pkg::kind == kind;
  endfunction

  function automatic [ADDRESS_BITS-1:0] decoded(input [ADDRESS_BITS-1:0] place);
    if (faulty(sram_fault_pkg::FAULT_DECODER) && place === ADDRESS_BITS'(sram_fault_pkg::address))
      return ADDRESS_BITS'(sram_fault_pkg::other_address);
    return place;
  endfunction

  function automatic [BITS-1:0] with_stuck(input [ADDRESS_BITS-1:0] place, input [BITS-1:0] word);
    if (faulty(sram_fault_pkg::FAULT_STUCK) && place === ADDRESS_BITS'(sram_fault_pkg::address))
      word[sram_fault_pkg::bit_index] = sram_fault_pkg::value;
    return word;
  endfunction

  // ACCESS
  wire [ADDRESS_BITS-1:0] place = decoded(address);
  wire [BITS-1:0]         old_word = with_stuck(place, memory[place]);
  wire [BITS-1:0]         new_word = with_stuck(place, (old_word & ~mask) | (data & mask));

  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      memory[place] <= new_word;
      if (read == 1'b1) begin
        read_data <= new_word;
      end
      if (faulty(sram_fault_pkg::FAULT_COUPLING) && place === ADDRESS_BITS'(sram_fault_pkg::address)
          && new_word[sram_fault_pkg::bit_index] !== old_word[sram_fault_pkg::bit_index]) begin
        memory[sram_fault_pkg::other_address][sram_fault_pkg::bit_index] <= sram_fault_pkg::value;
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= old_word;
    end
  end

  assign dout = read_data;

endmodule

// TWO-PORT CORE
module sram_model_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    a_clk,
  input  wire                    a_men,
  input  wire                    a_wen,
  input  wire                    a_ren,
  input  wire [ADDRESS_BITS-1:0] a_addr,
  input  wire [BITS-1:0]         a_din,
  input  wire [BITS-1:0]         a_bm,
  output wire [BITS-1:0]         a_dout,
  input  wire                    a_bist_clk,
  input  wire                    a_bist_en,
  input  wire                    a_bist_men,
  input  wire                    a_bist_wen,
  input  wire                    a_bist_ren,
  input  wire [ADDRESS_BITS-1:0] a_bist_addr,
  input  wire [BITS-1:0]         a_bist_din,
  input  wire [BITS-1:0]         a_bist_bm,
  input  wire                    b_clk,
  input  wire                    b_men,
  input  wire                    b_wen,
  input  wire                    b_ren,
  input  wire [ADDRESS_BITS-1:0] b_addr,
  input  wire [BITS-1:0]         b_din,
  input  wire [BITS-1:0]         b_bm,
  output wire [BITS-1:0]         b_dout,
  input  wire                    b_bist_clk,
  input  wire                    b_bist_en,
  input  wire                    b_bist_men,
  input  wire                    b_bist_wen,
  input  wire                    b_bist_ren,
  input  wire [ADDRESS_BITS-1:0] b_bist_addr,
  input  wire [BITS-1:0]         b_bist_din,
  input  wire [BITS-1:0]         b_bist_bm
);

  reg [BITS-1:0] memory [0:WORDS-1];
  reg [BITS-1:0] a_read_data;
  reg [BITS-1:0] b_read_data;

  // BIST MUX
  // Each port has its own BIST_EN. The comparison with 1'b1 keeps the kit's result for an unknown one.
  wire                    a_bist_on = (a_bist_en == 1'b1);
  wire                    a_clock = a_bist_on ? a_bist_clk : a_clk;
  wire                    a_enable = a_bist_on ? a_bist_men : a_men;
  wire                    a_write = a_bist_on ? a_bist_wen : a_wen;
  wire                    a_read = a_bist_on ? a_bist_ren : a_ren;
  wire [ADDRESS_BITS-1:0] a_address = a_bist_on ? a_bist_addr : a_addr;
  wire [BITS-1:0]         a_data = a_bist_on ? a_bist_din : a_din;
  wire [BITS-1:0]         a_mask = a_bist_on ? a_bist_bm : a_bm;

  wire                    b_bist_on = (b_bist_en == 1'b1);
  wire                    b_clock = b_bist_on ? b_bist_clk : b_clk;
  wire                    b_enable = b_bist_on ? b_bist_men : b_men;
  wire                    b_write = b_bist_on ? b_bist_wen : b_wen;
  wire                    b_read = b_bist_on ? b_bist_ren : b_ren;
  wire [ADDRESS_BITS-1:0] b_address = b_bist_on ? b_bist_addr : b_addr;
  wire [BITS-1:0]         b_data = b_bist_on ? b_bist_din : b_din;
  wire [BITS-1:0]         b_mask = b_bist_on ? b_bist_bm : b_bm;

  // FAULT SELECTION
  string own_name;
  bit    selected = 1'b0;

  initial own_name = $sformatf("%m");

  always @(sram_fault_pkg::serial)
    selected = sram_fault_pkg::kind != sram_fault_pkg::FAULT_NONE && sram_fault_pkg::names(own_name, sram_fault_pkg::target);

  function automatic bit faulty(input sram_fault_pkg::fault_kind_t kind);
    return selected && sram_fault_pkg::kind == kind;
  endfunction

  function automatic [ADDRESS_BITS-1:0] decoded(input [ADDRESS_BITS-1:0] place);
    if (faulty(sram_fault_pkg::FAULT_DECODER) && place === ADDRESS_BITS'(sram_fault_pkg::address))
      return ADDRESS_BITS'(sram_fault_pkg::other_address);
    return place;
  endfunction

  function automatic [BITS-1:0] with_stuck(input [ADDRESS_BITS-1:0] place, input [BITS-1:0] word);
    if (faulty(sram_fault_pkg::FAULT_STUCK) && place === ADDRESS_BITS'(sram_fault_pkg::address))
      word[sram_fault_pkg::bit_index] = sram_fault_pkg::value;
    return word;
  endfunction

  function automatic bit couples(input [ADDRESS_BITS-1:0] place, input [BITS-1:0] old_word, input [BITS-1:0] new_word);
    return faulty(sram_fault_pkg::FAULT_COUPLING) && place === ADDRESS_BITS'(sram_fault_pkg::address)
           && new_word[sram_fault_pkg::bit_index] !== old_word[sram_fault_pkg::bit_index];
  endfunction

  // PORT A
  wire [ADDRESS_BITS-1:0] a_place = decoded(a_address);
  wire [BITS-1:0]         a_old_word = with_stuck(a_place, memory[a_place]);
  wire [BITS-1:0]         a_new_word = with_stuck(a_place, (a_old_word & ~a_mask) | (a_data & a_mask));

  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      memory[a_place] <= a_new_word;
      if (a_read == 1'b1) begin
        a_read_data <= a_new_word;
      end
      if (couples(a_place, a_old_word, a_new_word)) begin
        memory[sram_fault_pkg::other_address][sram_fault_pkg::bit_index] <= sram_fault_pkg::value;
      end
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_read_data <= a_old_word;
    end
  end

  // PORT B
  wire [ADDRESS_BITS-1:0] b_place = decoded(b_address);
  wire [BITS-1:0]         b_old_word = with_stuck(b_place, memory[b_place]);
  wire [BITS-1:0]         b_new_word = with_stuck(b_place, (b_old_word & ~b_mask) | (b_data & b_mask));

  always @(posedge b_clock) begin
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      memory[b_place] <= b_new_word;
      if (b_read == 1'b1) begin
        b_read_data <= b_new_word;
      end
      if (couples(b_place, b_old_word, b_new_word)) begin
        memory[sram_fault_pkg::other_address][sram_fault_pkg::bit_index] <= sram_fault_pkg::value;
      end
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_read_data <= b_old_word;
    end
  end

  assign a_dout = a_read_data;
  assign b_dout = b_read_data;

endmodule

// MACROS
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [31:0] A_DIN;
  input         A_DLY;
  output [31:0] A_DOUT;
  input  [31:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN;
  input  [31:0] A_BIST_BM;

  sram_model_1p #(.WORDS(256), .BITS(32), .ADDRESS_BITS(8)) u_core (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM), .dout(A_DOUT),
    .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
  );
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [5:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [5:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  sram_model_1p #(.WORDS(64), .BITS(64), .ADDRESS_BITS(6)) u_core (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM), .dout(A_DOUT),
    .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
  );
endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);
  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [15:0] A_DIN;
  input         A_DLY;
  output [15:0] A_DOUT;
  input  [15:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [15:0] A_BIST_DIN;
  input  [15:0] A_BIST_BM;
  input         B_CLK;
  input         B_MEN;
  input         B_WEN;
  input         B_REN;
  input  [7:0]  B_ADDR;
  input  [15:0] B_DIN;
  input         B_DLY;
  output [15:0] B_DOUT;
  input  [15:0] B_BM;
  input         B_BIST_CLK;
  input         B_BIST_EN;
  input         B_BIST_MEN;
  input         B_BIST_WEN;
  input         B_BIST_REN;
  input  [7:0]  B_BIST_ADDR;
  input  [15:0] B_BIST_DIN;
  input  [15:0] B_BIST_BM;

  sram_model_2p #(.WORDS(256), .BITS(16), .ADDRESS_BITS(8)) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR), .b_din(B_DIN), .b_bm(B_BM),
    .b_dout(B_DOUT), .b_bist_clk(B_BIST_CLK), .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN),
    .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN), .b_bist_addr(B_BIST_ADDR), .b_bist_din(B_BIST_DIN),
    .b_bist_bm(B_BIST_BM)
  );
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);
  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [31:0] A_DIN;
  input         A_DLY;
  output [31:0] A_DOUT;
  input  [31:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN;
  input  [31:0] A_BIST_BM;
  input         B_CLK;
  input         B_MEN;
  input         B_WEN;
  input         B_REN;
  input  [7:0]  B_ADDR;
  input  [31:0] B_DIN;
  input         B_DLY;
  output [31:0] B_DOUT;
  input  [31:0] B_BM;
  input         B_BIST_CLK;
  input         B_BIST_EN;
  input         B_BIST_MEN;
  input         B_BIST_WEN;
  input         B_BIST_REN;
  input  [7:0]  B_BIST_ADDR;
  input  [31:0] B_BIST_DIN;
  input  [31:0] B_BIST_BM;

  sram_model_2p #(.WORDS(256), .BITS(32), .ADDRESS_BITS(8)) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR), .b_din(B_DIN), .b_bm(B_BM),
    .b_dout(B_DOUT), .b_bist_clk(B_BIST_CLK), .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN),
    .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN), .b_bist_addr(B_BIST_ADDR), .b_bist_din(B_BIST_DIN),
    .b_bist_bm(B_BIST_BM)
  );
endmodule
