module rbc_credit #(
  parameter int CREDITS = 16,
  parameter int RESERVE = 20,
  parameter int FREE_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  beat_accepted,
  input  logic [FREE_WIDTH-1:0] queue_free,
  input  logic                  credit_hold,
  output logic                  timeout_room,
  output logic                  cpl_credit
);

  localparam int OWED_WIDTH = $clog2(CREDITS + 1);

  logic [OWED_WIDTH-1:0] owed;
  logic                  room;
  logic                  return_credit;

  // room for every beat the link may still send plus those in L0 to L3
  assign room = (queue_free >= FREE_WIDTH'(RESERVE));

  // a timeout event takes an empty slot without a credit, so it needs one entry more
  assign timeout_room = (queue_free > FREE_WIDTH'(RESERVE));
  assign return_credit = ((owed != '0) | beat_accepted) & room & ~credit_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= OWED_WIDTH'(CREDITS);
      cpl_credit <= 1'b0;
    end else begin
      owed <= owed + OWED_WIDTH'(beat_accepted) - OWED_WIDTH'(return_credit);
      cpl_credit <= return_credit;
    end
  end

endmodule
