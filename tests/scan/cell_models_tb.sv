`timescale 1ns/1ps

module cell_models_tb;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  logic ena;
  logic setn = 1'b1;
  logic resetn = 1'b1;
  wire  kit_qn;
  wire  model_qn;
  wire  kit_gclk;
  wire  model_gclk;
  wire  kit_spare_qn;
  wire  model_spare_qn;
  int   misses = 0;

  SDFHx1_ASAP7_75t_R u_kit_flop (.QN(kit_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  scan_model_sdfh u_model_flop (.QN(model_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_R u_kit_gate (.GCLK(kit_gclk), .ENA(ena), .SE(se), .CLK(clk));
  scan_model_icg u_model_gate (.GCLK(model_gclk), .ENA(ena), .SE(se), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R u_kit_spare (.QN(kit_spare_qn), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  scan_model_dffasrh u_model_spare (.QN(model_spare_qn), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));

  function automatic logic differ();
    return kit_qn !== model_qn || kit_gclk !== model_gclk || kit_spare_qn !== model_spare_qn;
  endfunction

  // inputs move while the clock is low, outputs are compared in both phases
  initial begin
    {d, se, si, ena} = $urandom;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      #1 {d, se, si, ena} = $urandom;
      // the spare flop's set or reset, one at a time, in one cycle of eight each
      case ($urandom % 8)
        0: setn = 1'b0;
        1: resetn = 1'b0;
        default: {setn, resetn} = 2'b11;
      endcase
      #1 if (differ()) misses++;
      clk = 1'b1;
      #1 if (differ()) misses++;
      clk = 1'b0;
    end
    $display("cell models: %0d differences from the kit", misses);
    if (misses == 0) $display("CELLS PASS");
    $finish;
  end

endmodule
