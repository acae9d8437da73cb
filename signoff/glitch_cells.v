// Register and clock gate cells for delay-annotated runs of the routed and synthesized netlists.
`timescale 1ns / 1ps

// The kit's flop turns unknown when its clock pin leaves X while its data is still X, which a
// delay-annotated run does at time zero for every flop. These hold their value instead, so that
// registers without reset keep their start value, as in sign-off's gate-level run.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;
  reg notifier;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;

  buf (Q, state);

  specify
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    if (SCE == 1'b1) (posedge CLK => (Q : D)) = (0.0, 0.0);
    if (SCE == 1'b0) (posedge CLK => (Q : D)) = (0.0, 0.0);
    (CLK => Q) = (0.0, 0.0);
    $setuphold (posedge CLK, posedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, posedge SCD, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge SCD, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, posedge SCE, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge SCE, 0.0, 0.0, notifier);
    $recrem (posedge RESET_B, posedge CLK, 0.0, 0.0, notifier);
    $width (negedge RESET_B, 0.0, 0, notifier);
    $width (posedge CLK, 0.0, 0, notifier);
    $width (negedge CLK, 0.0, 0, notifier);
  endspecify
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;
  reg notifier;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;

  buf (Q, state);

  specify
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    if (SCE == 1'b1) (posedge CLK => (Q : D)) = (0.0, 0.0);
    if (SCE == 1'b0) (posedge CLK => (Q : D)) = (0.0, 0.0);
    (CLK => Q) = (0.0, 0.0);
    $setuphold (posedge CLK, posedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, posedge SCD, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge SCD, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, posedge SCE, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge SCE, 0.0, 0.0, notifier);
    $recrem (posedge RESET_B, posedge CLK, 0.0, 0.0, notifier);
    $width (negedge RESET_B, 0.0, 0, notifier);
    $width (posedge CLK, 0.0, 0, notifier);
    $width (negedge CLK, 0.0, 0, notifier);
  endspecify
endmodule

// Synthesis places these, and the layout swaps them for the scan flops above.
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  reg notifier;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

  buf (Q, state);

  specify
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    (posedge CLK => (Q : D)) = (0.0, 0.0);
    $setuphold (posedge CLK, posedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge D, 0.0, 0.0, notifier);
    $recrem (posedge RESET_B, posedge CLK, 0.0, 0.0, notifier);
    $width (negedge RESET_B, 0.0, 0, notifier);
    $width (posedge CLK, 0.0, 0, notifier);
    $width (negedge CLK, 0.0, 0, notifier);
  endspecify
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  reg notifier;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

  buf (Q, state);

  specify
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    (posedge CLK => (Q : D)) = (0.0, 0.0);
    $setuphold (posedge CLK, posedge D, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge D, 0.0, 0.0, notifier);
    $recrem (posedge RESET_B, posedge CLK, 0.0, 0.0, notifier);
    $width (negedge RESET_B, 0.0, 0, notifier);
    $width (posedge CLK, 0.0, 0, notifier);
    $width (negedge CLK, 0.0, 0, notifier);
  endspecify
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  reg notifier;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  and (GCLK, CLK, enable);

  specify
    (posedge CLK => (GCLK : CLK)) = (0.0, 0.0);
    (negedge CLK => (GCLK : CLK)) = (0.0, 0.0);
    $setuphold (posedge CLK, posedge GATE, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge GATE, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, posedge SCE, 0.0, 0.0, notifier);
    $setuphold (posedge CLK, negedge SCE, 0.0, 0.0, notifier);
    $width (posedge CLK, 0.0, 0, notifier);
    $width (negedge CLK, 0.0, 0, notifier);
  endspecify
endmodule
