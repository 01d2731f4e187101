module checker_copy #(
  parameter bit MUTANT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  key,
  input  logic         done_valid,
  input  logic [1:0]   done_kind,
  input  logic [3:0]   done_flags,
  input  logic [5:0]   done_tag,
  input  logic [63:0]  long_tags,
  input  logic [63:0]  ctx_rdata,
  input  logic [255:0] even_rdata,
  input  logic [255:0] odd_rdata,
  input  logic         flush_valid,
  input  logic [5:0]   flush_tag,
  output logic [749:0] outputs
);

  logic         done_pop;
  logic         ctx_ren;
  logic [5:0]   ctx_raddr;
  logic         bank_ren;
  logic [6:0]   bank_raddr;
  logic         log_write_low;
  logic         log_commit;
  logic         log_second_half;
  logic [5:0]   log_cause;
  logic [5:0]   log_tag;
  logic [5:0]   log_length;
  logic [37:0]  log_address;
  logic [14:0]  log_seed;
  logic [63:0]  log_byte_error;
  logic [511:0] log_data;
  logic [63:0]  lane_byte_error;
  logic         checked;
  logic         failed;
  logic         timed_out;
  logic         unexpected;
  logic         busy;
  logic         return_valid;
  logic [5:0]   return_tag;
  logic         ret_valid;
  logic [5:0]   ret_tag;
  logic         ret_error;

`define CHECKER_PORTS \
    .clk(clk), .rst_n(rst_n), .key(key), .done_valid(done_valid), .done_kind(done_kind), .done_flags(done_flags), \
    .done_tag(done_tag), .done_pop(done_pop), .long_tags(long_tags), .ctx_ren(ctx_ren), .ctx_raddr(ctx_raddr), \
    .ctx_rdata(ctx_rdata), .bank_ren(bank_ren), .bank_raddr(bank_raddr), .even_rdata(even_rdata), .odd_rdata(odd_rdata), \
    .log_write_low(log_write_low), .log_commit(log_commit), .log_second_half(log_second_half), .log_cause(log_cause), \
    .log_tag(log_tag), .log_length(log_length), .log_address(log_address), .log_seed(log_seed), \
    .log_byte_error(log_byte_error), .log_data(log_data), .lane_byte_error(lane_byte_error), .checked(checked), \
    .failed(failed), .timed_out(timed_out), .unexpected(unexpected), .busy(busy), .return_valid(return_valid), \
    .return_tag(return_tag), .flush_valid(flush_valid), .flush_tag(flush_tag), .ret_valid(ret_valid), \
    .ret_tag(ret_tag), .ret_error(ret_error)

  if (MUTANT) begin : g_mutant
    rbc_checker_mutant u_checker (`CHECKER_PORTS);
  end else begin : g_design
    rbc_checker u_checker (`CHECKER_PORTS);
  end

`undef CHECKER_PORTS

  assign outputs = {done_pop, ctx_ren, ctx_raddr, bank_ren, bank_raddr, log_write_low, log_commit, log_second_half,
                    log_cause, log_tag, log_length, log_address, log_seed, log_byte_error, log_data, lane_byte_error,
                    checked, failed, timed_out, unexpected, busy, return_valid, return_tag, ret_valid, ret_tag, ret_error};

endmodule

// The design's checker and the mutant take the same inputs, and every output must agree in
// every cycle. The proof is inductive in one step, so it holds from any state in which the
// two copies agree, and not only from the zero start of its base case.
module checker_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  key,
  input  logic         done_valid,
  input  logic [1:0]   done_kind,
  input  logic [3:0]   done_flags,
  input  logic [5:0]   done_tag,
  input  logic [63:0]  long_tags,
  input  logic [63:0]  ctx_rdata,
  input  logic [255:0] even_rdata,
  input  logic [255:0] odd_rdata,
  input  logic         flush_valid,
  input  logic [5:0]   flush_tag
);

  logic [749:0] design_outputs;
  logic [749:0] mutant_outputs;

  checker_copy #(.MUTANT(0)) u_design (
    .clk(clk), .rst_n(rst_n), .key(key), .done_valid(done_valid), .done_kind(done_kind), .done_flags(done_flags),
    .done_tag(done_tag), .long_tags(long_tags), .ctx_rdata(ctx_rdata), .even_rdata(even_rdata), .odd_rdata(odd_rdata),
    .flush_valid(flush_valid), .flush_tag(flush_tag), .outputs(design_outputs)
  );

  checker_copy #(.MUTANT(1)) u_mutant (
    .clk(clk), .rst_n(rst_n), .key(key), .done_valid(done_valid), .done_kind(done_kind), .done_flags(done_flags),
    .done_tag(done_tag), .long_tags(long_tags), .ctx_rdata(ctx_rdata), .even_rdata(even_rdata), .odd_rdata(odd_rdata),
    .flush_valid(flush_valid), .flush_tag(flush_tag), .outputs(mutant_outputs)
  );

  // ports
  always_comb begin
    assert (design_outputs == mutant_outputs);
  end

  // Every register agrees as well, which makes the proof inductive in one step. The long-tag
  // flag of a stage may differ only where the stage is empty or holds a second half.
`define DESIGN u_design.g_design.u_checker
`define MUTANT u_mutant.g_mutant.u_checker
`define SAME(name) assert (`DESIGN.name == `MUTANT.name);
`define LONG(stage) assert (`DESIGN.stage``_long == `MUTANT.stage``_long || `DESIGN.stage``_second || !`DESIGN.stage``_valid);

  always_comb begin
    `SAME(c1_valid) `SAME(c1_kind) `SAME(c1_flags) `SAME(c1_tag)
    `SAME(c2_valid) `SAME(c2_second) `SAME(c2_timeout) `SAME(c2_compare) `SAME(c2_flags) `SAME(c2_tag)
    `SAME(c2_address) `SAME(c2_length_field) `SAME(c2_seed) `SAME(c2_carry_span)
    `SAME(c3_valid) `SAME(c3_second) `SAME(c3_timeout) `SAME(c3_compare) `SAME(c3_flags) `SAME(c3_tag)
    `SAME(c3_length) `SAME(c3_seed) `SAME(c3_address_low) `SAME(c3_high) `SAME(c3_high_next) `SAME(c3_dw_carry)
    `SAME(c3_key)
    `SAME(c4_valid) `SAME(c4_second) `SAME(c4_timeout) `SAME(c4_compare) `SAME(c4_flags) `SAME(c4_tag)
    `SAME(c4_length) `SAME(c4_seed) `SAME(c4_address) `SAME(c4_data)
    `SAME(c5_valid) `SAME(c5_second) `SAME(c5_timeout) `SAME(c5_compare) `SAME(c5_flags) `SAME(c5_tag)
    `SAME(c5_length) `SAME(c5_seed) `SAME(c5_address) `SAME(c5_byte_mismatch) `SAME(c5_dw_mismatch)
    `SAME(c5_dw_in_length) `SAME(c5_event_error) `SAME(c5_data)
    `SAME(c6_valid) `SAME(c6_timeout) `SAME(c6_tag) `SAME(c6_error) `SAME(c6_half_mismatch)
    `SAME(lane_byte_error) `SAME(ret_valid) `SAME(ret_tag) `SAME(ret_error)
    `LONG(c2) `LONG(c3) `LONG(c4) `LONG(c5)
  end

  for (genvar i = 0; i < 16; i++) begin : g_dw
    always_comb begin
      `SAME(c3_dw_low[i])
      `SAME(g_pattern[i].u_pattern.first_round)
    end
  end

`undef DESIGN
`undef MUTANT
`undef SAME
`undef LONG

endmodule
