// The kit's sequential primitives have no edge in Verilator, so every stage of a chain would move
// on one clock. Flops and clock gates use these models, which cell_models_tb.sv holds to the kit's
// function.

module scan_model_sdfh (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module scan_model_icg (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // transparent while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// Spare flop. Set wins over reset, as in the kit. Unlike the kit, the model does not set the flop when
// set is released while reset is still asserted, so the testbench never asserts both at once.
module scan_model_dffasrh (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
