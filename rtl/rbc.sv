module rbc #(
  parameter int LOG_DEPTH = 5
) (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         cpl_valid,
  input  logic [39:0]  cpl_header,
  input  logic [255:0] cpl_data,
  output logic         cpl_credit,

  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         ret_valid,
  output logic [5:0]   ret_tag,
  output logic         ret_error,

  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_trigger,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots
  logic link_clk;
  logic core_clk;
  logic ring_clk;
  logic ring_scan_select;

  rbc_occ u_occ_link (
    .func_clk(clk_link),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .clk_out(link_clk)
  );

  rbc_occ u_occ_core (
    .func_clk(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .clk_out(core_clk)
  );

  // scan_clk reaches the ring domain in shift only, capture uses pulses on clk_ring
  assign ring_scan_select = test_mode & scan_en;

  rbc_clock_mux u_ring_clock_mux (
    .clk0(clk_ring),
    .clk1(scan_clk),
    .select(ring_scan_select),
    .clk_out(ring_clk)
  );

  // reset synchronizers, each reset seen in every domain that reacts to it
  logic link_rst_n;
  logic link_core_rst_n;
  logic link_ring_rst_n;
  logic core_rst_n;
  logic core_link_rst_n;
  logic core_ring_rst_n;
  logic ring_rst_n;
  logic link_tags_rst_n;
  logic core_queue_rst_n;

  rbc_reset_sync u_link_reset_sync (
    .clk(link_clk),
    .reset_in_n(rst_link_n),
    .reset_out_n(link_rst_n)
  );

  rbc_reset_sync u_link_core_reset_sync (
    .clk(link_clk),
    .reset_in_n(rst_core_n),
    .reset_out_n(link_core_rst_n)
  );

  rbc_reset_sync u_link_ring_reset_sync (
    .clk(link_clk),
    .reset_in_n(rst_ring_n),
    .reset_out_n(link_ring_rst_n)
  );

  rbc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(rst_core_n),
    .reset_out_n(core_rst_n)
  );

  rbc_reset_sync u_core_link_reset_sync (
    .clk(core_clk),
    .reset_in_n(rst_link_n),
    .reset_out_n(core_link_rst_n)
  );

  rbc_reset_sync u_core_ring_reset_sync (
    .clk(core_clk),
    .reset_in_n(rst_ring_n),
    .reset_out_n(core_ring_rst_n)
  );

  rbc_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(rst_ring_n),
    .reset_out_n(ring_rst_n)
  );

  assign link_tags_rst_n = link_rst_n & link_core_rst_n;
  assign core_queue_rst_n = core_rst_n & core_link_rst_n;

  // completion input, with timeout events in empty slots
  logic         timeout_valid;
  logic [5:0]   timeout_tag;
  logic         beat_valid;
  logic         beat_timeout;
  logic [5:0]   beat_tag;
  logic [4:0]   beat_offset;
  logic [2:0]   beat_length;
  logic [5:0]   beat_request_length;
  logic         beat_status_error;
  logic [255:0] beat_data;

  rbc_cpl_in u_cpl_in (
    .clk(link_clk),
    .reset_n(link_rst_n),
    .cpl_valid(cpl_valid),
    .cpl_header(cpl_header),
    .cpl_data(cpl_data),
    .timeout_valid(timeout_valid),
    .timeout_tag(timeout_tag),
    .beat_valid(beat_valid),
    .beat_timeout(beat_timeout),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_length(beat_length),
    .beat_request_length(beat_request_length),
    .beat_status_error(beat_status_error),
    .beat_data(beat_data)
  );

  // merge and coverage
  logic        issue_valid;
  logic [11:0] issue_word;
  logic        issue_pop;
  logic        timeout_enable;
  logic [19:0] timeout_epoch;
  logic        cov_ren;
  logic [5:0]  cov_raddr;
  logic [63:0] cov_rdata;
  logic        cov_wen;
  logic [5:0]  cov_waddr;
  logic [63:0] cov_wdata;
  logic [63:0] cov_wmask;
  logic [31:0] write_mask;
  logic [5:0]  write_tag;
  logic        done_push;
  logic [15:0] done_word_in;
  logic        credit_hold;
  logic        timeout_room;

  rbc_merge u_merge (
    .clk(link_clk),
    .reset_n(link_tags_rst_n),
    .beat_valid(beat_valid),
    .beat_timeout(beat_timeout),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_length(beat_length),
    .beat_request_length(beat_request_length),
    .beat_status_error(beat_status_error),
    .issue_valid(issue_valid),
    .issue_data(issue_word),
    .issue_pop(issue_pop),
    .timeout_enable(timeout_enable),
    .timeout_epoch(timeout_epoch),
    .timeout_room(timeout_room),
    .cov_ren(cov_ren),
    .cov_raddr(cov_raddr),
    .cov_rdata(cov_rdata),
    .cov_wen(cov_wen),
    .cov_waddr(cov_waddr),
    .cov_wdata(cov_wdata),
    .cov_wmask(cov_wmask),
    .write_mask(write_mask),
    .write_tag(write_tag),
    .done_push(done_push),
    .done_data(done_word_in),
    .timeout_valid(timeout_valid),
    .timeout_tag(timeout_tag),
    .credit_hold(credit_hold)
  );

  rbc_sram_64x64 u_cov (
    .wclk(link_clk),
    .wen(cov_wen),
    .waddr(cov_waddr),
    .wdata(cov_wdata),
    .wmask(cov_wmask),
    .rclk(link_clk),
    .ren(cov_ren),
    .raddr(cov_raddr),
    .rdata(cov_rdata)
  );

  // aligner and banks
  logic [255:0] bank_wdata;
  logic [3:0]   even_wen;
  logic [6:0]   even_waddr;
  logic [255:0] even_wmask;
  logic [3:0]   odd_wen;
  logic [6:0]   odd_waddr;
  logic [255:0] odd_wmask;
  logic         bank_ren;
  logic [6:0]   bank_raddr;
  logic [255:0] even_rdata;
  logic [255:0] odd_rdata;

  rbc_aligner u_aligner (
    .clk(link_clk),
    .beat_data(beat_data),
    .beat_position(beat_offset[2:0]),
    .write_mask(write_mask),
    .write_tag(write_tag),
    .bank_wdata(bank_wdata),
    .even_wen(even_wen),
    .even_waddr(even_waddr),
    .even_wmask(even_wmask),
    .odd_wen(odd_wen),
    .odd_waddr(odd_waddr),
    .odd_wmask(odd_wmask)
  );

  rbc_sram_128x64 u_bank_even0 (
    .wclk(link_clk),
    .wen(even_wen[0]),
    .waddr(even_waddr),
    .wdata(bank_wdata[63:0]),
    .wmask(even_wmask[63:0]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(even_rdata[63:0])
  );

  rbc_sram_128x64 u_bank_even1 (
    .wclk(link_clk),
    .wen(even_wen[1]),
    .waddr(even_waddr),
    .wdata(bank_wdata[127:64]),
    .wmask(even_wmask[127:64]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(even_rdata[127:64])
  );

  rbc_sram_128x64 u_bank_even2 (
    .wclk(link_clk),
    .wen(even_wen[2]),
    .waddr(even_waddr),
    .wdata(bank_wdata[191:128]),
    .wmask(even_wmask[191:128]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(even_rdata[191:128])
  );

  rbc_sram_128x64 u_bank_even3 (
    .wclk(link_clk),
    .wen(even_wen[3]),
    .waddr(even_waddr),
    .wdata(bank_wdata[255:192]),
    .wmask(even_wmask[255:192]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(even_rdata[255:192])
  );

  rbc_sram_128x64 u_bank_odd0 (
    .wclk(link_clk),
    .wen(odd_wen[0]),
    .waddr(odd_waddr),
    .wdata(bank_wdata[63:0]),
    .wmask(odd_wmask[63:0]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(odd_rdata[63:0])
  );

  rbc_sram_128x64 u_bank_odd1 (
    .wclk(link_clk),
    .wen(odd_wen[1]),
    .waddr(odd_waddr),
    .wdata(bank_wdata[127:64]),
    .wmask(odd_wmask[127:64]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(odd_rdata[127:64])
  );

  rbc_sram_128x64 u_bank_odd2 (
    .wclk(link_clk),
    .wen(odd_wen[2]),
    .waddr(odd_waddr),
    .wdata(bank_wdata[191:128]),
    .wmask(odd_wmask[191:128]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(odd_rdata[191:128])
  );

  rbc_sram_128x64 u_bank_odd3 (
    .wclk(link_clk),
    .wen(odd_wen[3]),
    .waddr(odd_waddr),
    .wdata(bank_wdata[255:192]),
    .wmask(odd_wmask[255:192]),
    .rclk(core_clk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(odd_rdata[255:192])
  );

  // credits
  logic [6:0] done_free;

  rbc_credit u_credit (
    .clk(link_clk),
    .reset_n(link_rst_n),
    .beat_accepted(beat_valid),
    .queue_free(done_free),
    .credit_hold(credit_hold),
    .timeout_room(timeout_room),
    .cpl_credit(cpl_credit)
  );

  // queues between the fast domains
  logic        issue_push;
  logic [11:0] issue_data;
  logic [4:0]  issue_free;
  logic        issue_full;
  logic        done_full;
  logic        done_valid;
  logic [15:0] done_word;
  logic        done_pop;

  rbc_async_fifo #(
    .DEPTH(16),
    .WIDTH(12)
  ) u_issue_queue (
    .wr_clk(core_clk),
    .wr_reset_n(core_queue_rst_n),
    .wr_valid(issue_push),
    .wr_data(issue_data),
    .wr_full(issue_full),
    .wr_free(issue_free),
    .rd_clk(link_clk),
    .rd_reset_n(link_tags_rst_n),
    .rd_valid(issue_valid),
    .rd_data(issue_word),
    .rd_pop(issue_pop)
  );

  rbc_async_fifo #(
    .DEPTH(64),
    .WIDTH(16)
  ) u_done_queue (
    .wr_clk(link_clk),
    .wr_reset_n(link_tags_rst_n),
    .wr_valid(done_push),
    .wr_data(done_word_in),
    .wr_full(done_full),
    .wr_free(done_free),
    .rd_clk(core_clk),
    .rd_reset_n(core_queue_rst_n),
    .rd_valid(done_valid),
    .rd_data(done_word),
    .rd_pop(done_pop)
  );

  // request port and context
  logic        ctx_wen;
  logic [5:0]  ctx_waddr;
  logic [63:0] ctx_wdata;
  logic        ctx_ren;
  logic [5:0]  ctx_raddr;
  logic [63:0] ctx_rdata;
  logic [63:0] long_tags;
  logic        return_valid;
  logic [5:0]  return_tag;
  logic        checker_busy;
  logic        flush_valid;
  logic [5:0]  flush_tag;
  logic        reissue;
  logic [19:0] core_timeout_epoch;

  rbc_req_in u_req_in (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_rst_n(core_link_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .ctx_wen(ctx_wen),
    .ctx_waddr(ctx_waddr),
    .ctx_wdata(ctx_wdata),
    .issue_push(issue_push),
    .issue_data(issue_data),
    .issue_free(issue_free),
    .long_tags(long_tags),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .checker_busy(checker_busy),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .reissue(reissue),
    .timeout_epoch(core_timeout_epoch)
  );

  rbc_sram_64x64 u_ctx (
    .wclk(core_clk),
    .wen(ctx_wen),
    .waddr(ctx_waddr),
    .wdata(ctx_wdata),
    .wmask(64'hffff_ffff_ffff_ffff),
    .rclk(core_clk),
    .ren(ctx_ren),
    .raddr(ctx_raddr),
    .rdata(ctx_rdata)
  );

  // checker
  logic [63:0]  key;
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
  logic         log_dropped;

  rbc_checker u_checker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .key(key),
    .done_valid(done_valid),
    .done_kind(done_word[15:14]),
    .done_flags(done_word[13:10]),
    .done_tag(done_word[5:0]),
    .done_pop(done_pop),
    .long_tags(long_tags),
    .ctx_ren(ctx_ren),
    .ctx_raddr(ctx_raddr),
    .ctx_rdata(ctx_rdata),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .even_rdata(even_rdata),
    .odd_rdata(odd_rdata),
    .log_write_low(log_write_low),
    .log_commit(log_commit),
    .log_second_half(log_second_half),
    .log_cause(log_cause),
    .log_tag(log_tag),
    .log_length(log_length),
    .log_address(log_address),
    .log_seed(log_seed),
    .log_byte_error(log_byte_error),
    .log_data(log_data),
    .lane_byte_error(lane_byte_error),
    .checked(checked),
    .failed(failed),
    .timed_out(timed_out),
    .unexpected(unexpected),
    .busy(checker_busy),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_error(ret_error)
  );

  // register bus and its units
  logic        reg_strobe;
  logic        reg_write;
  logic [8:0]  reg_address;
  logic [31:0] lane_rdata;
  logic [31:0] stats_rdata;
  logic [31:0] log_rdata;

  rbc_lane_count u_lane_count (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .byte_error(lane_byte_error),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_rdata(lane_rdata)
  );

  rbc_stats u_stats (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .checked(checked),
    .failed(failed),
    .timed_out(timed_out),
    .unexpected(unexpected),
    .link_reset_return(flush_valid),
    .reissue(reissue),
    .log_dropped(log_dropped),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_rdata(stats_rdata)
  );

  rbc_fail_log #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_fail_log (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_low(log_write_low),
    .commit(log_commit),
    .second_half(log_second_half),
    .cause(log_cause),
    .tag(log_tag),
    .length(log_length),
    .address(log_address),
    .seed(log_seed),
    .byte_error(log_byte_error),
    .data(log_data),
    .dropped(log_dropped),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_rdata(log_rdata)
  );

  rbc_ring #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_ring (
    .clk_ring(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_core(core_clk),
    .core_rst_n(core_rst_n),
    .core_ring_rst_n(core_ring_rst_n),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .lane_rdata(lane_rdata),
    .stats_rdata(stats_rdata),
    .log_rdata(log_rdata),
    .key(key),
    .core_timeout_epoch(core_timeout_epoch),
    .clk_link(link_clk),
    .link_rst_n(link_rst_n),
    .link_ring_rst_n(link_ring_rst_n),
    .timeout_enable(timeout_enable),
    .timeout_epoch(timeout_epoch)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
