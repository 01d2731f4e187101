`timescale 1ns / 1ps

module rbc_tb;

  import rbc_ref_pkg::*;
  import rbc_scoreboard_pkg::*;

  localparam real RESET_MIN_NS = 100.0;

  // dut ports
  logic clk_link = 0;
  logic rst_link_n = 0;
  logic cpl_valid = 0;
  logic [39:0] cpl_header = '0;
  logic [255:0] cpl_data = '0;
  logic cpl_credit;
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic req_valid = 0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic ret_valid;
  logic [5:0] ret_tag;
  logic ret_error;
  logic clk_ring = 0;
  logic rst_ring_n = 0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic test_trigger = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rbc dut (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .cpl_valid      (cpl_valid),
    .cpl_header     (cpl_header),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_error      (ret_error),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_trigger   (test_trigger),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name = "";
  int seed = 0;
  real link_period = 1.0;
  real core_period = 0.941;
  real ring_period = 20.0;
  real link_delta = 0.1;
  real core_delta = 0.094;
  real ring_delta = 1.0;
  real core_phase = 0.0;
  real ring_phase = 0.0;
  real watchdog_ns = 400000.0;
  bit core_hold = 0;
  // capture mode: the agents leave the ports to the capture case, and clk_ring is held low between its pulses
  bit agents_off = 0;
  bit ring_hold = 0;

  rbc_scoreboard bench;
  rbc_ref model;

  // port activity, half a step after each edge

  task automatic link_step();
    logic valid;
    logic [39:0] header;
    logic [255:0] data;
    bench.link_step(cpl_credit, rst_link_n, $realtime - link_delta + link_period, valid, header, data);
    cpl_valid = valid;
    cpl_header = header;
    cpl_data = data;
  endtask

  task automatic core_step();
    logic valid;
    logic [63:0] word;
    real edge_time = $realtime - core_delta + core_period;
    bench.core_drive(ret_valid, ret_tag, ret_error, rst_core_n, edge_time, valid, word);
    req_valid = valid;
    req_data = word;
    #(core_delta / 2.0);
    bench.core_ready(valid, req_ready, rst_core_n, rst_link_n, edge_time);
  endtask

  task automatic ring_step();
    logic valid;
    logic [47:0] frame;
    bench.ring_step(ring_out_valid, ring_out_data, rst_ring_n, $realtime - ring_delta + ring_period, valid, frame);
    ring_in_valid = valid;
    ring_in_data = frame;
  endtask

  // waits and checks over time

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic ring_sync();
    while (!bench.ring_idle()) @(posedge clk_ring);
    bench.ring_state.delete();
    bench.ring_response.delete();
  endtask

  task automatic ring_wait(int id);
    while (bench.ring_state[id] == 0) @(posedge clk_ring);
  endtask

  task automatic ring_read(logic [8:0] address, output logic [31:0] data);
    int id = bench.ring_post(frame_of(0, address, '0, 0, 0), RING_SPACING, 0, CHECK_OK, '0, "ring read");
    ring_wait(id);
    data = bench.ring_response.exists(id) ? bench.ring_response[id][31:0] : '0;
    bench.ring_forget(id);
  endtask

  // wait out the epoch in progress, which keeps its old length
  task automatic set_configuration(logic [63:0] key, logic [31:0] timeout);
    int previous = bench.epoch_cycles();
    bench.post_key(key);
    bench.post_timeout(timeout);
    ring_sync();
    link_cycles(previous + 64);
  endtask

  task automatic drain(real limit_ns, string where);
    real start = $realtime;
    while (!bench.traffic_idle() && $realtime - start <= limit_ns) link_cycles(8);
    if (!bench.traffic_idle()) bench.report_stuck(where, limit_ns);
    core_cycles(4);
  endtask

  task automatic wait_job(int id);
    real start = $realtime;
    while (!bench.job_done[id] && $realtime - start <= 20000.0) @(posedge clk_core);
    if (!bench.job_done[id]) bench.fail($sformatf("request %0d not accepted within 20 us", id));
  endtask

  // a request without beats, giving the link cycle of its acceptance
  task automatic issue(request_t request, output longint accepted);
    int id = bench.submit(bench.job_of(request, PLAN_NONE, 0));
    wait_job(id);
    accepted = bench.accept_link_cycle[request.tag];
  endtask

  task automatic wait_returned(int tag);
    real start = $realtime;
    while (model.issued[tag] && $realtime - start <= 4000.0) @(posedge clk_core);
    if (model.issued[tag]) begin
      bench.fail($sformatf("tag %0d not returned within 4 us", tag));
      model.clear_tag(tag);
    end
  endtask

  task automatic wait_link_cycle(longint cycle);
    while (bench.link_cycle < cycle) @(posedge clk_link);
  endtask

  task automatic check_all(string where, int full_entries);
    bench.post_counters(where);
    bench.post_log(where, full_entries);
    ring_sync();
  endtask

  task automatic apply_reset(bit link, bit core, bit ring, real length_ns);
    string pins = "";
    if (link) pins = {pins, " rst_link_n"};
    if (core) pins = {pins, " rst_core_n"};
    if (ring) pins = {pins, " rst_ring_n"};
    $display("%0.3f ns: reset%s for %0.1f ns", $realtime, pins, length_ns);
    bench.reset_begin(link, core, ring, $realtime, length_ns);
    if (link) rst_link_n = 0;
    if (core) rst_core_n = 0;
    if (ring) rst_ring_n = 0;
    if (core) begin
      #(length_ns - 20.0);
      bench.core_reset_quiet();
      #(20.0);
    end else begin
      #(length_ns);
    end
    bench.reset_end(link, core, ring);
    if (link) rst_link_n = 1;
    if (core) rst_core_n = 1;
    if (ring) rst_ring_n = 1;
  endtask

  // a link reset that starts and ends inside a core reset, which leaves out the quarantine
  task automatic apply_nested_reset(real link_delay_ns, real link_length_ns, real core_tail_ns);
    real core_length = link_delay_ns + link_length_ns + core_tail_ns;
    $display("%0.3f ns: reset rst_core_n for %0.1f ns, rst_link_n inside it for %0.1f ns", $realtime, core_length, link_length_ns);
    bench.reset_begin(0, 1, 0, $realtime, core_length);
    rst_core_n = 0;
    #(link_delay_ns);
    bench.reset_begin(1, 0, 0, $realtime, link_length_ns);
    rst_link_n = 0;
    #(link_length_ns);
    bench.reset_end(1, 0, 0);
    rst_link_n = 1;
    #(core_tail_ns);
    bench.reset_end(0, 1, 0);
    rst_core_n = 1;
  endtask

  task automatic power_on();
    real hold = RESET_MIN_NS + $urandom_range(20000) / 1000.0;
    bench.reset_begin(1, 1, 1, 0.0, hold);
    bench.reset_end(1, 1, 1);
    bench.first_access_armed = 0;
    #(hold);
    rst_link_n = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    ring_cycles(4);
  endtask

  task automatic read_id();
    logic [31:0] id;
    ring_read(REG_ID, id);
    if (id[31:8] !== 24'h524201) bench.fail($sformatf("ID reads 0x%08h, expected 0x524201 in bits 31:8", id));
    if (id[7:0] < 2 || id[7:0] > 5) bench.fail($sformatf("ID gives LOG_DEPTH %0d, outside 2 to 5", id[7:0]));
    else model.log_depth = int'(id[7:0]);
    $display("LOG_DEPTH %0d", model.log_depth);
  endtask

  function automatic logic [63:0] random_key();
    return {random_word(), random_word()};
  endfunction

  task automatic recover_check(string where);
    longint returned = bench.returned_total;
    real start = $realtime;
    while (bench.returned_total < returned + 8 && $realtime - start <= 8000.0) core_cycles(8);
    if (bench.returned_total < returned + 8) bench.fail($sformatf("%s: traffic did not resume", where));
  endtask

  task automatic wait_link_reset_over();
    real start = $realtime;
    while (bench.link_reset_window && $realtime - start <= 4000.0) @(posedge clk_core);
    if (bench.link_reset_window) bench.fail("no request accepted within 4 us of the link reset");
  endtask

  task automatic ring_reset_burst(logic [31:0] want, string where);
    int answered = 0;
    ring_sync();
    bench.ring_burst_ids.delete();
    bench.ring_burst_left = 5;
    while (bench.ring_burst_left > 0) @(posedge clk_ring);
    ring_cycles(8);
    foreach (bench.ring_burst_ids[i]) begin
      int id = bench.ring_burst_ids[i];
      if (bench.ring_state[id] == 1) begin
        logic [47:0] response = bench.ring_response[id];
        answered++;
        if (answered == 1 && (response[43] || response[31:0] !== want))
          bench.fail($sformatf("%s: first ring request after the reset answered 0x%012h", where, response));
        if (answered > 1 && !response[43])
          bench.fail($sformatf("%s: ring request %0d after the reset answered without error", where, i));
      end
      bench.ring_forget(id);
    end
    if (answered == 0) bench.fail($sformatf("%s: no ring request answered after the reset", where));
  endtask

  // beats for tags that are not issued, each sent as soon as a credit allows
  task automatic send_unexpected(int count);
    for (int i = 0; i < count; i++) begin
      request_t request = bench.random_request(56 + i % 8, 8, 8);
      bench.script_push(bench.make_beat(request, 0, 8, '0), bench.link_cycle + 2, 0);
    end
    while (bench.link_busy()) @(posedge clk_link);
  endtask

  task automatic wait_retire(longint seen);
    while (bench.retire_count == seen) @(posedge clk_link);
  endtask

  task automatic wait_accept(longint seen);
    while (bench.accepted_total == seen) @(posedge clk_core);
  endtask

  // runs

  task automatic run_workload();
    real rate;
    longint window = 3000;
    set_configuration(random_key(), TIMEOUT_RESET);
    bench.pool_in_order = 1;
    bench.auto_traffic(PLAN_WHOLE, 8, 8, 24, 0, 1000000);
    while (bench.accepted_total < 64) @(posedge clk_core);
    link_cycles(300);
    bench.window_open = 1;
    while (bench.window_cycles < window) @(posedge clk_link);
    bench.window_open = 0;
    bench.auto_left = 0;
    drain(20000.0, "workload");
    rate = 100.0 * bench.window_beats / bench.window_cycles;
    $display("workload window: %0d link cycles, %0d beats, %0d cycles without credit, %0d without a beat ready",
             bench.window_cycles, bench.window_beats, bench.window_no_credit, bench.window_no_beat);
    $display("FIGURE beat_rate_pct %0.2f", rate);
    if (bench.window_beats != bench.window_cycles) bench.fail($sformatf("beat rate %0.2f%% under the workload, 100%% required", rate));
    check_all("workload", 1);
  endtask

  task automatic run_latency();
    longint accepted;
    set_configuration(random_key(), TIMEOUT_RESET);
    bench.measure_latency = 1;
    for (int i = 0; i < 48; i++) begin
      int lengths [6] = '{8, 1, 16, 17, 32, 0};
      int length = lengths[i % 6] == 0 ? $urandom_range(32, 1) : lengths[i % 6];
      request_t request = bench.random_request($urandom_range(63), length, length);
      int starts [$];
      int counts [$];
      int order [$];
      int start = 0;
      while (start < length) begin
        int count = $urandom_range(8, 1);
        if (count > length - start) count = length - start;
        order.push_back(starts.size());
        starts.push_back(start);
        counts.push_back(count);
        start += count;
      end
      issue(request, accepted);
      // every partial but one early, then the final beat alone
      order.shuffle();
      foreach (order[k])
        bench.script_push(bench.make_beat(request, starts[order[k]], counts[order[k]], '0), accepted + (k == order.size() - 1 ? 48 : 16), 0);
      wait_returned(int'(request.tag));
      core_cycles($urandom_range(7));
    end
    bench.measure_latency = 0;
    $display("latency: %0d samples, worst %0.2f core cycles", bench.latency_samples, bench.latency_worst);
    $display("FIGURE verdict_latency_cycles %0.2f", bench.latency_worst);
    if (bench.latency_samples < 48) bench.fail($sformatf("only %0d latency samples", bench.latency_samples));
    if (bench.latency_worst > 20.0) bench.fail($sformatf("verdict latency %0.2f core cycles, limit 20", bench.latency_worst));
    check_all("latency", 1);
  endtask

  task automatic run_random();
    set_configuration(random_key(), TIMEOUT_RESET);
    bench.auto_corrupt_pct = 6;
    bench.auto_idle_pct = 5;
    bench.link_idle_pct = 8;
    bench.pool_in_order = 0;
    bench.auto_traffic(PLAN_RANDOM, 1, 32, 16, 64, 600);
    drain(40000.0, "random");
    $display("random: %0d requests, %0d beats", bench.accepted_total, bench.beats_sent);
    check_all("random", 1);
  endtask

  request_t prefill [64];

  task automatic run_errors();
    longint accepted;
    logic [63:0] key = random_key();
    int races = 0;
    int race_completed = 0;
    int unsigned checked_before;
    longint sweep_start;
    set_configuration(key, TIMEOUT_RESET);

    // every tag's buffer holds known data
    for (int tag = 0; tag < 64; tag++) begin
      prefill[tag] = bench.random_request(tag, 32, 32);
      void'(bench.submit(bench.job_of(prefill[tag], PLAN_WHOLE, 16)));
    end
    drain(20000.0, "prefill");

    // a mismatch in every lane
    for (int lane = 0; lane < 32; lane++) begin
      job_t job = bench.job_of(bench.random_request(lane, 32, 32), PLAN_RANDOM, 16);
      job.spread = 40;
      job.corrupt[32 * $urandom_range(3) + lane] = 1;
      if (lane % 4 == 0) job.corrupt[32 * $urandom_range(3) + (lane + 13) % 32] = 1;
      void'(bench.submit(job));
    end
    drain(20000.0, "lane mismatches");
    check_all("lane mismatches", 1);

    // overlap, where the later write is the one compared
    begin
      request_t request = bench.random_request(32, 16, 16);
      logic [127:0] corrupt = '0;
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 4, 8, '0), accepted + 20, 0);
      bench.script_push(bench.make_beat(request, 12, 4, '0), accepted + 24, 0);
      request = bench.random_request(33, 8, 8);
      issue(request, accepted);
      corrupt[4*2 + 1] = 1;
      corrupt[4*3 + 2] = 1;
      bench.script_push(bench.make_beat(request, 0, 4, corrupt), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 2, 4, '0), accepted + 20, 0);
      bench.script_push(bench.make_beat(request, 6, 2, '0), accepted + 24, 0);
    end

    // overrun at the end of the buffer and beyond the request length
    begin
      request_t request = bench.random_request(34, 32, 32);
      issue(request, accepted);
      for (int start = 0; start < 24; start += 8) bench.script_push(bench.make_beat(request, start, 8, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 24, 6, '0), accepted + 16, 0);
      bench.script_push(bench.garbage_beat(bench.make_beat(request, 30, 8, '0), 2), accepted + 24, 0);
      request = bench.random_request(35, 10, 10);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      bench.script_push(bench.garbage_beat(bench.make_beat(request, 8, 8, '0), 2), accepted + 20, 0);
    end
    drain(20000.0, "overlap and overrun");
    check_all("overlap and overrun", 0);

    // bad status retires the tag at once, a later beat is unexpected
    begin
      request_t request = prefill[36];
      beat_t beat;
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      beat = bench.garbage_beat(bench.make_beat(request, 8, 8, '0), 0);
      beat.status = 1;
      bench.script_push(beat, accepted + 20, 0);
      bench.script_push(bench.make_beat(request, 16, 8, '0), accepted + 40, 0);
      request = prefill[37];
      issue(request, accepted);
      beat = bench.make_beat(request, 0, 4, '0);
      beat.status = 4;
      bench.script_push(beat, accepted + 16, 0);
      // bad status and a final beat in consecutive cycles, in both orders
      request = bench.random_request(45, 8, 8);
      issue(request, accepted);
      beat = bench.make_beat(request, 0, 4, '0);
      beat.status = 2;
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 16, 0);
      bench.script_push(beat, accepted + 24, 0);
      bench.script_push(bench.make_beat(request, 0, 4, '0), 0, 1);
      request = bench.random_request(46, 8, 8);
      issue(request, accepted);
      beat = bench.make_beat(request, 0, 4, '0);
      beat.status = 3;
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 24, 0);
      bench.script_push(beat, 0, 1);
    end

    // header length differs from the issued length
    begin
      request_t request = bench.random_request(38, 12, 12);
      beat_t beat;
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      beat = bench.make_beat(request, 8, 4, '0);
      beat.header_length = 15;
      bench.script_push(beat, accepted + 20, 0);
    end
    drain(20000.0, "bad status and length");
    check_all("bad status and length", 0);

    // a beat for a tag that is not issued is counted and returns nothing
    begin
      request_t request = bench.random_request(39, 32, 32);
      beat_t beat = bench.garbage_beat(bench.make_beat(request, 0, 8, '0), 0);
      bench.script_push(beat, bench.link_cycle + 2, 0);
      link_cycles(40);
    end

    // duplicate final beat one and two cycles after the first
    for (int gap = 1; gap <= 2; gap++) begin
      request_t request = bench.random_request(38 + 2 * gap, 8, 8);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 24, 0);
      bench.script_push(bench.garbage_beat(bench.make_beat(request, 4, 4, '0), 0), 0, gap);
      request = bench.random_request(39 + 2 * gap, 8, 8);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      bench.script_push(bench.garbage_beat(bench.make_beat(request, 0, 8, '0), 0), 0, gap);
    end

    // two error-status beats in consecutive cycles
    begin
      request_t request = bench.random_request(35, 4, 4);
      beat_t beat = bench.garbage_beat(bench.make_beat(request, 0, 4, '0), 0);
      beat.status = 5;
      issue(request, accepted);
      bench.script_push(beat, accepted + 16, 0);
      bench.script_push(beat, 0, 1);
    end

    // a duplicate final beat two cycles behind, with another tag's beat between them
    begin
      request_t request = bench.random_request(36, 8, 8);
      request_t other = bench.random_request(37, 8, 8);
      issue(other, accepted);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 24, 0);
      bench.script_push(bench.make_beat(other, 0, 4, '0), 0, 1);
      bench.script_push(bench.garbage_beat(bench.make_beat(request, 4, 4, '0), 0), 0, 1);
      bench.script_push(bench.make_beat(other, 4, 4, '0), accepted + 40, 0);
    end

    // two beats of one tag in consecutive cycles and two cycles apart
    for (int gap = 1; gap <= 2; gap++) begin
      request_t request = bench.random_request(46 + gap, 24, 24);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 4, 8, '0), 0, gap);
      bench.script_push(bench.make_beat(request, 12, 8, '0), 0, gap);
      bench.script_push(bench.make_beat(request, 20, 4, '0), 0, gap);
    end
    drain(20000.0, "duplicates");

    // a request for a tag still issued is counted and ignored
    begin
      request_t request = bench.random_request(44, 8, 8);
      job_t job = bench.job_of(bench.random_request(44, 4, 4), PLAN_NONE, 0);
      int id;
      issue(request, accepted);
      job.forced = 1;
      id = bench.submit(job);
      wait_job(id);
      bench.script_push(bench.make_beat(request, 0, 8, '0), bench.link_cycle + 16, 0);
    end
    drain(20000.0, "reissue");
    check_all("error classes", 1);

    // a partial behind an error-status beat is unexpected while the tag waits to be issued again
    begin
      request_t request = bench.random_request(3, 8, 8);
      beat_t beat = bench.garbage_beat(bench.make_beat(request, 4, 4, '0), 0);
      beat.status = 1;
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 16, 0);
      bench.script_push(beat, accepted + 20, 0);
      wait_returned(3);
      bench.script_push(bench.make_beat(request, 4, 4, '0), bench.link_cycle + 4, 0);
      link_cycles(24);
      void'(bench.submit(bench.job_of(bench.random_request(3, 8, 8), PLAN_WHOLE, 16)));
    end

    // a copy of an old beat after its tag is issued again merges into the new request and fails it
    begin
      request_t old_request = bench.random_request(5, 8, 8);
      request_t request = old_request;
      request.seed = old_request.seed + 15'd1;
      issue(old_request, accepted);
      bench.script_push(bench.make_beat(old_request, 0, 4, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(old_request, 4, 4, '0), accepted + 20, 0);
      wait_returned(5);
      issue(request, accepted);
      bench.script_push(bench.make_beat(old_request, 4, 4, '0), accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 24, 0);
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 48, 0);
    end
    drain(20000.0, "late partials");

    // A stray copy of a tag's first beat goes one or two cycles ahead of the first beat, and the
    // pair is swept across the issue notice, so the first beat may come before the notice too.
    // The stray beat's row must never reach the first beat, because the stale row of the tag's
    // last request covers all eight DWs and would complete the tag at once.
    begin
      int straddled [3] = '{0, 0, 0};
      int outcomes [5] = '{0, 0, 0, 0, 0};
      for (int attempt = 0; attempt < 8 || (attempt < 48 && (straddled[1] == 0 || straddled[2] == 0)); attempt++) begin
        int tag = 49 + attempt % 15;
        int gap = 1 + attempt % 2;
        int lead = 5 + (attempt / 2) % 4;
        request_t request = bench.random_request(tag, 8, 8);
        beat_t first = bench.make_beat(request, 0, 4, '0);
        link_cycles($urandom_range(3));
        #($urandom_range(999) / 1000.0 * bench.link_period);
        issue(request, accepted);
        bench.start_race(tag);
        bench.script_push(first, accepted + lead, 0);
        bench.script_push(first, 0, gap);
        bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + lead + gap + 40, 0);
        bench.script_push(first, accepted + lead + gap + 80, 0);
        wait_returned(tag);
        while (bench.link_busy()) @(posedge clk_link);
        outcomes[bench.race_outcome[tag]]++;
        if (bench.race_outcome[tag] == RACE_STRAY_UNEXPECTED) straddled[gap]++;
      end
      $display("notice race: stray merged %0d, stray unexpected %0d (%0d one cycle ahead, %0d two), both unexpected %0d",
               outcomes[RACE_STRAY_MERGED], outcomes[RACE_STRAY_UNEXPECTED], straddled[1], straddled[2],
               outcomes[RACE_BOTH_UNEXPECTED]);
      if (straddled[1] == 0 || straddled[2] == 0) bench.fail("the stray beats did not straddle the issue notice");
    end
    drain(20000.0, "notice race");
    check_all("notice race", 1);

    // Each tag of the timeout race is accepted one link cycle later in the epoch than the one
    // before, so the final beats sweep across the timeout. The timeout comes about ten cycles
    // after acceptance (the issue notice) plus two to three epochs.
    set_configuration(key, 32'h8000_0010);
    checked_before = model.checked;
    sweep_start = bench.link_cycle + 4;
    for (int i = 0; i < 24; i++) begin
      request_t request = bench.random_request(i, 8, 8);
      wait_link_cycle(sweep_start + 17 * i - 1);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 13, 0);
      fork
        begin
          automatic request_t race = request;
          automatic longint final_cycle = accepted + 2 * 16 + 18;
          wait_link_cycle(final_cycle - 2);
          model.allow_timeout(int'(race.tag));
          bench.script_push(bench.make_beat(race, 4, 4, '0), final_cycle, 0);
        end
      join_none
      races++;
    end
    drain(20000.0, "timeout race");
    race_completed = int'(model.checked - checked_before);
    $display("timeout race: %0d of %0d tags completed, %0d timed out", race_completed, races, races - race_completed);
    if (race_completed == 0 || race_completed == races) bench.fail("the final beats did not straddle the timeout");
    set_configuration(key, TIMEOUT_RESET);
    check_all("timeout race", 1);
  endtask

  task automatic run_timeout();
    longint accepted;
    int epoch = 64;
    int short_epochs [2] = '{18, 5};
    set_configuration(random_key(), 32'h8000_0000 | epoch);

    // no beats at all, then a stale partial in quarantine
    for (int tag = 0; tag < 4; tag++) begin
      request_t request = bench.random_request(tag, 8, 8);
      issue(request, accepted);
      fork
        begin
          automatic int quarantined_tag = tag;
          automatic beat_t stale = bench.make_beat(request, 0, 4, '0);
          automatic longint start = accepted;
          wait_link_cycle(start + 3 * epoch + 16);
          model.timed_out(quarantined_tag);
          bench.script_push(stale, start + 4 * epoch, 0);
        end
      join_none
    end

    // half the data, a timeout, the rest in quarantine, then the tag is reused
    begin
      request_t request = bench.random_request(8, 8, 8);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 16, 0);
      wait_link_cycle(accepted + 3 * epoch + 16);
      model.timed_out(8);
      bench.script_push(bench.make_beat(request, 4, 4, '0), accepted + 4 * epoch, 0);
      wait_returned(8);
      void'(bench.submit(bench.job_of(bench.random_request(8, 8, 8), PLAN_WHOLE, 16)));
    end
    drain(20000.0, "timeouts");
    check_all("timeouts", 2);

    // a partial late in the request's life leaves its age running
    for (int tag = 9; tag < 16; tag++) begin
      request_t request = bench.random_request(tag, 8, 8);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 4, '0), accepted + 2 * epoch - 8, 0);
      fork
        begin
          automatic int quarantined_tag = tag;
          automatic longint start = accepted;
          wait_link_cycle(start + 3 * epoch + 16);
          model.timed_out(quarantined_tag);
        end
      join_none
      link_cycles(11);
    end
    drain(20000.0, "late partials");
    check_all("late partials", 0);

    // timeouts under the workload, with credits withheld
    bench.timeout_extra = 32.0;
    bench.pool_in_order = 1;
    bench.auto_traffic(PLAN_WHOLE, 8, 8, 24, 0, 2500);
    link_cycles(200);
    for (int i = 0; i < 6; i++) begin
      int tag = -1;
      while (tag < 0) begin
        for (int t = 0; t < 64; t++)
          if (!model.issued[t] && !(bench.pending && int'(bench.pending_job.request.tag) == t)) tag = t;
        if (tag < 0) @(posedge clk_core);
      end
      issue(bench.random_request(tag, 8, 8), accepted);
      fork
        begin
          automatic int quarantined_tag = tag;
          automatic longint start = accepted;
          wait_link_cycle(start + 4 * epoch);
          model.timed_out(quarantined_tag);
        end
      join_none
      link_cycles(37);
    end
    drain(40000.0, "timeouts under load");
    bench.timeout_extra = 0.0;
    $display("timeout: %0d timeouts returned, %0d link cycles without credit", bench.timeout_returns, bench.zero_credit_cycles);
    check_all("timeouts under load", 1);

    // Timed-out tags of an idle port are returned at epoch ticks, so their returns lie whole
    // epochs apart. An epoch of 18 cycles is told apart from 16 within a few epochs, and an epoch
    // length of 5 acts as 16.
    foreach (short_epochs[n]) begin
      int written = short_epochs[n];
      int short_epoch = written < 16 ? 16 : written;
      int first_tag = 40;
      longint start;
      real worst = 0.0;
      set_configuration(model.key, 32'h8000_0000 | written);
      start = bench.link_cycle + 4;
      for (int i = 0; i < 6; i++) begin
        wait_link_cycle(start + 4 * short_epoch * i);
        issue(bench.random_request(first_tag + i, 8, 8), accepted);
        fork
          begin
            automatic int quarantined_tag = first_tag + i;
            automatic longint accepted_at = accepted;
            automatic int epoch_at = short_epoch;
            wait_link_cycle(accepted_at + 3 * epoch_at + 16);
            model.timed_out(quarantined_tag);
          end
        join_none
      end
      drain(20000.0, "short epoch");
      for (int i = 1; i < 6; i++) begin
        real spacing = bench.return_time[first_tag + i] - bench.return_time[first_tag + i - 1];
        real epochs = $floor(spacing / (short_epoch * bench.link_period) + 0.5);
        real offset = spacing - epochs * short_epoch * bench.link_period;
        if (offset < 0.0) offset = -offset;
        if (offset > worst) worst = offset;
        if (epochs < 3.0 || epochs > 5.0 || offset > bench.core_period + 0.5)
          bench.fail($sformatf("timed-out tag %0d returned %0.3f ns after the one before, not three to five epochs of %0d cycles",
                               first_tag + i, spacing, short_epoch));
      end
      $display("timeout: returns with TIMEOUT's epoch length at %0d lie within %0.3f ns of whole epochs of %0d cycles apart",
               written, worst, short_epoch);
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("short epoch", 0);
    end

    // A tag that is neither outstanding nor quarantined has no timeout event, however long its age has
    // stood at its limit. In each of 64 rounds, at an epoch of 64 link cycles, tag k + 2 (mod 64) is
    // requested and times out alone; four epochs later tag k is requested and completed at once, and tag
    // k + 1 is requested on the next core edge and times out. Each round starts just after the return of
    // the round before, so the notices of tags k and k + 1 lie in one epoch, and the release of tag k + 2
    // is the last event before the expiry of tag k + 1. An event for the idle tag k would then fall due at
    // the ticks of both events of tag k + 1 and go first at each, moving its return by three link cycles.
    // Every timeout return must lie a whole number of epochs from the first one, within a core cycle for
    // the crossing.
    begin
      int idle_epoch = 64;
      real grid;
      real reference = 0.0;
      real worst = 0.0;
      bit have_reference = 0;
      grid = idle_epoch * bench.link_period;
      set_configuration(model.key, 32'h8000_0000 | idle_epoch);
      for (int k = 0; k < 64; k++) begin
        int lone = (k + 2) % 64;
        int x = (k + 1) % 64;
        int order [2] = '{lone, x};
        request_t done_request = bench.random_request(k, 8, 8);
        longint accepted_lone;
        longint accepted_k;
        longint accepted_x;
        issue(bench.random_request(lone, 8, 8), accepted_lone);
        fork
          begin
            automatic int quarantined_tag = lone;
            automatic longint accepted_at = accepted_lone;
            wait_link_cycle(accepted_at + 3 * idle_epoch + 16);
            model.timed_out(quarantined_tag);
          end
        join_none
        wait_link_cycle(accepted_lone + 4 * idle_epoch);
        issue(done_request, accepted_k);
        bench.script_push(bench.make_beat(done_request, 0, 8, '0), accepted_k + 13, 0);
        issue(bench.random_request(x, 8, 8), accepted_x);
        fork
          begin
            automatic int quarantined_tag = x;
            automatic longint accepted_at = accepted_x;
            wait_link_cycle(accepted_at + 3 * idle_epoch + 16);
            model.timed_out(quarantined_tag);
          end
        join_none
        wait_returned(lone);
        wait_returned(k);
        wait_returned(x);
        foreach (order[i]) begin
          real offset;
          if (!have_reference) begin
            reference = bench.return_time[order[i]];
            have_reference = 1;
          end
          offset = bench.return_time[order[i]] - reference;
          offset = offset - grid * $floor(offset / grid + 0.5);
          if (offset < 0.0) offset = -offset;
          if (offset > worst) worst = offset;
          if (offset > bench.core_period + 0.5)
            bench.fail($sformatf("idle tags: tag %0d returned %0.3f ns off the epoch grid of the first return, beside idle tag %0d",
                                 order[i], offset, k));
        end
      end
      $display("timeout: with each tag idle beside the timeouts of others, returns lie within %0.3f ns of the epoch grid", worst);
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("idle tags", 0);
    end

    // The core clock stops with the done queue empty. Unexpected beats fill the queue to 17 free
    // entries, three below the credit reserve, and every credit comes back because no beat had
    // reached the queue when its credit was due. The releases of the quarantined tags then wait
    // for room while the link layer spends its 16 credits, and no event may be lost.
    begin
      int long_epoch = 256;
      int first_tag = 24;
      int id;
      longint first_accept;
      set_configuration(model.key, 32'h8000_0000 | long_epoch);
      for (int i = 0; i < 8; i++)
        id = bench.submit(bench.job_of(bench.random_request(first_tag + i, 8, 8), PLAN_NONE, 0));
      wait_job(id);
      first_accept = bench.accept_link_cycle[first_tag];
      wait_link_cycle(first_accept + 3 * long_epoch + 40);
      for (int i = 0; i < 8; i++) model.timed_out(first_tag + i);
      ring_sync();
      core_hold = 1;
      link_cycles(8);
      send_unexpected(47);
      wait_link_cycle(first_accept + 6 * long_epoch + 60);
      send_unexpected(16);
      link_cycles(40);
      bench.timeout_extra = 400.0;
      core_hold = 0;
      drain(20000.0, "core paused");
      bench.timeout_extra = 0.0;
      $display("timeout: core clock held for the releases of tags %0d to %0d", first_tag, first_tag + 7);
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("core paused", 0);
    end

    // With the done queue at the credit reserve (20 free entries, clk_core held), a due timeout event
    // cannot be offered, and the beats of the link layer take no offered slot, so credits must keep
    // coming: tag 33 is quarantined and its release falls due while unexpected beats hold the queue at
    // the reserve, and 24 partial beats of the outstanding tag 34 (1 DW each, no done event) must all be
    // sent within 200 link cycles, with all 16 credits back after them.
    begin
      int long_epoch = 256;
      int hold_tag = 33;
      int beat_tag = 34;
      longint accepted_at;
      request_t partial;
      int left;
      set_configuration(model.key, 32'h8000_0000 | long_epoch);
      issue(bench.random_request(hold_tag, 8, 8), accepted_at);
      wait_link_cycle(accepted_at + 3 * long_epoch + 40);
      model.timed_out(hold_tag);
      partial = bench.random_request(beat_tag, 32, 32);
      wait_job(bench.submit(bench.job_of(partial, PLAN_NONE, 0)));
      // the notice reaches the link side before clk_core is held
      link_cycles(30);
      ring_sync();
      core_hold = 1;
      link_cycles(8);
      send_unexpected(44);
      wait_link_cycle(accepted_at + 6 * long_epoch + 60);
      for (int dw = 0; dw < 24; dw++)
        bench.script_push(bench.make_beat(partial, dw, 1, '0), bench.link_cycle + 2, 0);
      link_cycles(200);
      left = bench.script.size();
      if (left != 0)
        bench.fail($sformatf("credits at the reserve: %0d of 24 partial beats still wait for a credit after 200 link cycles", left));
      link_cycles(20);
      if (bench.credits != 16)
        bench.fail($sformatf("credits at the reserve: the link layer holds %0d credits after the partial beats, 16 expected",
                             bench.credits));
      $display("timeout: %0d of 24 partial beats sent with the done queue at the credit reserve and an event due, %0d credits held",
               24 - left, bench.credits);
      model.allow_timeout(beat_tag);
      bench.timeout_extra = 1000.0;
      core_hold = 0;
      drain(20000.0, "credits at the reserve");
      bench.timeout_extra = 0.0;
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("credits at the reserve", 0);
    end

    // with the enable bit clear nothing ages
    set_configuration(model.key, epoch);
    begin
      request_t request = bench.random_request(20, 8, 8);
      issue(request, accepted);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 8 * epoch, 0);
      drain(20000.0, "timeout disabled");
    end
    set_configuration(model.key, 32'h8000_0000 | epoch);
    check_all("timeout end", 0);

    // Every tag times out again and again (specification, section Timeouts and quarantine): an epoch
    // of 48 link cycles, requests of 8 DWs for tags 0 to 63 on consecutive core edges, no beat at all,
    // and each returned tag requested again at the next free core edge, for 10 us. The timeout events
    // are due faster than they can enter L1, so every tag's two events wait behind those of the others.
    // With no beat, no offered slot is taken, so an event waits at most 192 link cycles. Each return
    // must lie within the bound of that section (the scoreboard's window, widened by two such event
    // waits), and every tag must come back at least as often as that bound allows.
    begin
      int storm_epoch = 48;
      int event_wait = 192;
      real run_ns = 10000.0;
      real bound_ns;
      int fewest = 1000000;
      int most = 0;
      int wanted;
      longint returns_before;
      set_configuration(model.key, 32'h8000_0000 | storm_epoch);
      for (int tag = 0; tag < 64; tag++) bench.return_count[tag] = 0;
      bench.timeout_worst = 0.0;
      returns_before = bench.timeout_returns;
      bench.auto_may_timeout = 1;
      bench.timeout_extra = 2.0 * event_wait;
      bound_ns = (6.0 * storm_epoch + 40.0 + 2.0 * event_wait) * bench.link_period;
      for (int tag = 0; tag < 64; tag++)
        void'(bench.submit(bench.job_of(bench.random_request(tag, 8, 8), PLAN_NONE, 0)));
      bench.auto_traffic(PLAN_NONE, 8, 8, 0, 0, 1000000);
      #(run_ns);
      bench.auto_left = 0;
      drain(2.0 * bound_ns, "timeout storm");
      // a tag is requested again within a few core cycles of its return
      wanted = int'($floor(run_ns / (bound_ns + 8.0 * bench.core_period)));
      for (int tag = 0; tag < 64; tag++) begin
        if (bench.return_count[tag] < fewest) fewest = bench.return_count[tag];
        if (bench.return_count[tag] > most) most = bench.return_count[tag];
        if (bench.return_count[tag] < wanted)
          bench.fail($sformatf("timeout storm: tag %0d returned %0d times, at least %0d expected", tag,
                               bench.return_count[tag], wanted));
      end
      $display("timeout storm: %0d returns, %0d to %0d per tag, latest %0.1f link cycles after its request (bound %0d)",
               bench.timeout_returns - returns_before, fewest, most, bench.timeout_worst, 6 * storm_epoch + 40 + 2 * event_wait);
      bench.auto_may_timeout = 0;
      bench.timeout_extra = 0.0;
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("timeout storm", 0);
    end

    // Credits are held after a beat takes the slot offered to a timeout event only while an event is
    // due (specification, section Credits). One tag at a time, at an epoch of 16 link cycles, has its
    // final beat 50 link cycles after its acceptance, and each tag is accepted one link cycle later in
    // the epoch than the one before, so the final beat sweeps across the tag's own timeout offer; in
    // one of the 17 phases it takes the offered slot and completes the tag, with beats of a tag that is
    // not issued in the slots of the renewed offers, and no event is due after that. After each tag is
    // returned the link layer must hold all 16 credits again.
    begin
      int race_epoch = 16;
      int completed = 0;
      longint checked_at = model.checked;
      longint sweep_start;
      set_configuration(model.key, 32'h8000_0000 | race_epoch);
      sweep_start = bench.link_cycle + 4;
      for (int i = 0; i < race_epoch + 1; i++) begin
        request_t request = bench.random_request(i, 8, 8);
        longint accepted_at;
        wait_link_cycle(sweep_start + (12 * race_epoch + 1) * i - 1);
        issue(request, accepted_at);
        bench.script_push(bench.make_beat(request, 0, 4, '0), accepted_at + 13, 0);
        fork
          begin
            automatic request_t race = request;
            automatic longint final_cycle = accepted_at + 2 * race_epoch + 18;
            wait_link_cycle(final_cycle - 2);
            model.allow_timeout(int'(race.tag));
            bench.script_push(bench.make_beat(race, 4, 4, '0), final_cycle, 0);
            // five beats for a tag that is not issued follow in the next cycles, so the offers that
            // follow the final beat find their slots taken until the tag has retired
            for (int k = 0; k < 5; k++)
              bench.script_push(bench.make_beat(bench.random_request(63, 8, 8), 0, 8, '0), 0, 1);
          end
        join_none
        wait_returned(i);
        link_cycles(40);
        if (bench.credits != 16)
          bench.fail($sformatf("credit race: the link layer holds %0d credits 40 link cycles after tag %0d was returned, 16 expected",
                               bench.credits, i));
      end
      completed = int'(model.checked - checked_at);
      $display("credit race: %0d of %0d tags completed, %0d timed out, every credit returned after each",
               completed, race_epoch + 1, race_epoch + 1 - completed);
      if (completed == 0 || completed == race_epoch + 1) bench.fail("credit race: the final beats did not straddle the timeout");
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("credit race", 0);
    end

    // Credits while timeout events fall due faster than they can enter L1 (specification, section
    // Credits): an epoch of 32 link cycles, requests of 8 DWs for tags 0 to 63 on consecutive core
    // edges, and each returned tag requested again at the next free core edge, for 10 us. Tags 0 to 39
    // get no beat and time out again and again. Every request of tags 40 to 63 gets one good beat of
    // 8 DWs 13 link cycles after its acceptance, or at the first link edge after that at which the link
    // layer holds a credit, and must be checked (the reference model fails a timeout of such a tag).
    // Timed-out tags must be returned within the bound of section Timeouts and quarantine, and every
    // tag as often as the bounds allow.
    begin
      int storm_epoch = 32;
      int event_wait = 610;
      int silent = 40;
      real run_ns = 10000.0;
      real bound_ns;
      real trip_ns;
      int no_credit = 0;
      int fewest [2] = '{1000000, 1000000};
      int wanted [2];
      longint returns_before;
      longint checked_before;
      bit counting = 1;
      set_configuration(model.key, 32'h8000_0000 | storm_epoch);
      for (int tag = 0; tag < 64; tag++) bench.return_count[tag] = 0;
      bench.timeout_worst = 0.0;
      returns_before = bench.timeout_returns;
      checked_before = model.checked;
      bench.auto_silent_tags = silent;
      bench.timeout_extra = 2.0 * event_wait;
      bound_ns = (6.0 * storm_epoch + 40.0 + 2.0 * event_wait) * bench.link_period;
      // a good request's trip: 13 link cycles to its beat, a credit hold of at most 34 link cycles
      // and 4 more once the link layer's credits are spent, then the verdict (at most 17 core cycles,
      // section Verdict latency) and 8 core cycles for the return and the next request
      trip_ns = (13.0 + 34.0 + 4.0) * bench.link_period + (17.0 + 8.0) * bench.core_period;
      for (int tag = 0; tag < 64; tag++)
        void'(bench.submit(bench.job_of(bench.random_request(tag, 8, 8), PLAN_WHOLE, 13)));
      bench.auto_traffic(PLAN_WHOLE, 8, 8, 13, 0, 1000000);
      fork
        while (counting) begin
          @(posedge clk_link);
          if (cpl_credit !== 1'b1) no_credit++;
        end
      join_none
      #(run_ns);
      counting = 0;
      bench.auto_left = 0;
      drain(2.0 * bound_ns, "credit storm");
      bench.auto_silent_tags = 0;
      wanted[0] = int'($floor(run_ns / (bound_ns + 8.0 * bench.core_period)));
      wanted[1] = int'($floor(run_ns / trip_ns));
      for (int tag = 0; tag < 64; tag++) begin
        int good = tag >= silent;
        if (bench.return_count[tag] < fewest[good]) fewest[good] = bench.return_count[tag];
        if (bench.return_count[tag] < wanted[good])
          bench.fail($sformatf("credit storm: tag %0d returned %0d times, at least %0d expected", tag,
                               bench.return_count[tag], wanted[good]));
      end
      $display("credit storm: %0d timeouts (at least %0d per tag), %0d checked (at least %0d per tag), cpl_credit low in %0d link cycles, latest timeout %0.1f link cycles after its request (bound %0d)",
               bench.timeout_returns - returns_before, fewest[0], model.checked - checked_before, fewest[1], no_credit,
               bench.timeout_worst, 6 * storm_epoch + 40 + 2 * event_wait);
      bench.timeout_extra = 0.0;
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("credit storm", 0);
    end

    // An outage of the link at the shortest epoch, 16 link cycles: the same start, and no beat for any
    // request accepted in the first 2 us. After that every request of tags 40 to 63 gets one good beat
    // of 8 DWs 13 to 30 link cycles after its acceptance and must be checked, so the port returns to
    // normal by itself. The requests of the outage are returned within the timeout bound, and each good
    // tag then completes at least once per trip as above, with 30 link cycles to its beat.
    begin
      int storm_epoch = 16;
      int event_wait = 610;
      int silent = 40;
      real run_ns = 10000.0;
      real outage_ns = 2000.0;
      real bound_ns;
      real trip_ns;
      longint outage_end;
      longint checked_before;
      int no_credit = 0;
      int wanted;
      bit counting = 1;
      set_configuration(model.key, 32'h8000_0000 | storm_epoch);
      bench.timeout_worst = 0.0;
      bench.timeout_extra = 2.0 * event_wait;
      bound_ns = (6.0 * storm_epoch + 40.0 + 2.0 * event_wait) * bench.link_period;
      trip_ns = (30.0 + 34.0 + 4.0) * bench.link_period + (17.0 + 8.0) * bench.core_period;
      wanted = (64 - silent) * int'($floor((run_ns - bound_ns) / trip_ns));
      outage_end = bench.link_cycle + longint'($ceil(outage_ns / bench.link_period));
      bench.auto_silent_until = outage_end;
      bench.auto_silent_tags = silent;
      for (int tag = 0; tag < 64; tag++)
        void'(bench.submit(bench.job_of(bench.random_request(tag, 8, 8), PLAN_WHOLE, 13)));
      bench.auto_traffic(PLAN_WHOLE, 8, 8, 13, 17, 1000000);
      wait_link_cycle(outage_end);
      checked_before = model.checked;
      fork
        while (counting) begin
          @(posedge clk_link);
          if (cpl_credit !== 1'b1) no_credit++;
        end
      join_none
      #(run_ns);
      counting = 0;
      $display("link outage: %0d checked in the %0.0f ns after it (at least %0d expected), cpl_credit low in %0d link cycles, latest timeout %0.1f link cycles after its request (bound %0d)",
               model.checked - checked_before, run_ns, wanted, no_credit, bench.timeout_worst,
               6 * storm_epoch + 40 + 2 * event_wait);
      if (model.checked - checked_before < wanted)
        bench.fail($sformatf("link outage: %0d requests checked after it, at least %0d expected",
                             model.checked - checked_before, wanted));
      bench.auto_left = 0;
      drain(2.0 * bound_ns, "link outage");
      bench.auto_silent_until = 0;
      bench.auto_silent_tags = 0;
      bench.timeout_extra = 0.0;
      set_configuration(model.key, 32'h8000_0000 | epoch);
      check_all("link outage", 0);
    end
  endtask

  task automatic run_log();
    logic [31:0] id;
    logic [31:0] staged = random_word();
    logic [31:0] high = random_word();
    logic [8:0] unmapped [9] = '{9'h00D, 9'h01F, 9'h040, 9'h0FF, 9'h103, 9'h108, 9'h11F, 9'h140, 9'h1FF};

    // reset values and the empty log
    bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    bench.ring_expect(REG_KEY_LO, KEY_RESET[31:0], "KEY_LO");
    bench.ring_expect(REG_KEY_HI, KEY_RESET[63:32], "KEY_HI");
    bench.post_counters("reset values");
    bench.ring_expect(REG_LOG_CAUSE, '0, "LOG_CAUSE of the empty log");
    bench.ring_expect(REG_LOG_ADDR_LO, '0, "LOG_ADDR_LO of the empty log");
    bench.ring_expect(REG_LOG_ADDR_HI, '0, "LOG_ADDR_HI of the empty log");
    for (int k = 0; k < 4; k++) bench.ring_expect(REG_LOG_MASK + 9'(k), '0, "LOG_MASK of the empty log");
    bench.ring_expect(REG_LOG_DATA, '0, "LOG_DATA[0] of the empty log");
    bench.ring_expect(REG_LOG_DATA + 9'd31, '0, "LOG_DATA[31] of the empty log");
    bench.ring_put(REG_LOG_POP, '0, "LOG_POP of the empty log");
    bench.ring_expect(REG_LOG_STATUS, '0, "LOG_STATUS after LOG_POP of the empty log");
    bench.ring_expect(REG_LOG_POP, '0, "LOG_POP read");

    // read-only registers ignore writes
    ring_read(REG_ID, id);
    bench.ring_put(REG_ID, ~id, "ID write");
    bench.ring_expect(REG_ID, id, "ID after a write");
    bench.ring_put(REG_LOG_STATUS, 32'hF, "LOG_STATUS write");
    bench.ring_expect(REG_LOG_STATUS, '0, "LOG_STATUS after a write");
    bench.ring_put(REG_LOG_CAUSE, random_word(), "LOG_CAUSE write");

    // timeout and key
    bench.ring_put(REG_TIMEOUT, 32'hFFFF_FFFF, "TIMEOUT");
    bench.ring_expect(REG_TIMEOUT, 32'h800F_FFFF, "TIMEOUT after writing all ones");
    bench.ring_put(REG_TIMEOUT, 32'h0001_2345, "TIMEOUT");
    bench.ring_expect(REG_TIMEOUT, 32'h0001_2345, "TIMEOUT");
    bench.ring_put(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    bench.ring_put(REG_KEY_LO, staged, "KEY_LO");
    bench.ring_expect(REG_KEY_LO, KEY_RESET[31:0], "KEY_LO before KEY_HI is written");
    bench.ring_put(REG_KEY_HI, high, "KEY_HI");
    bench.ring_expect(REG_KEY_LO, staged, "KEY_LO");
    bench.ring_expect(REG_KEY_HI, high, "KEY_HI");
    model.key = {high, staged};

    // unmapped addresses
    foreach (unmapped[i]) bench.ring_refused(0, unmapped[i], '0, $sformatf("read of unmapped 0x%03h", unmapped[i]));
    bench.ring_refused(1, 9'h050, random_word(), "write of unmapped 0x050");
    ring_sync();

    // requests closer than four cycles are refused and not performed
    for (int gap = 1; gap <= 5; gap++) begin
      void'(bench.ring_post(frame_of(0, REG_ID, '0, 0, 0), 10, 0, CHECK_OK, '0, "ID"));
      void'(bench.ring_post(frame_of(1, REG_TIMEOUT, 32'h0000_0777, 0, 0), 0, gap, gap <= 3 ? CHECK_ERROR : CHECK_OK, '0,
                      $sformatf("TIMEOUT write %0d cycles after a request", gap)));
      void'(bench.ring_post(frame_of(0, REG_TIMEOUT, '0, 0, 0), 10, 0, CHECK_DATA, gap <= 3 ? TIMEOUT_RESET : 32'h0000_0777,
                      $sformatf("TIMEOUT after a write %0d cycles behind a request", gap)));
      if (gap > 3) bench.ring_put(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    end

    // frames for other nodes and responses pass through and are not requests to this node
    for (int hop = 0; hop < 4; hop++) begin
      void'(bench.ring_post(frame_of(1, REG_KEY_LO, random_word(), hop, 1), 0, 0, CHECK_NONE, '0, ""));
      if (hop > 0) void'(bench.ring_post(frame_of(1, REG_KEY_LO, random_word(), hop, 0), 0, 0, CHECK_NONE, '0, ""));
      if (hop > 0) void'(bench.ring_post(frame_of(0, REG_TIMEOUT, random_word(), hop, 0), 0, 0, CHECK_NONE, '0, ""));
    end
    ring_sync();
    void'(bench.ring_post(frame_of(0, REG_ID, '0, 0, 0), 10, 0, CHECK_OK, '0, "ID"));
    void'(bench.ring_post(frame_of(1, REG_TIMEOUT, random_word(), 2, 0), 0, 1, CHECK_NONE, '0, ""));
    void'(bench.ring_post(frame_of(0, REG_KEY_HI, '0, 1, 0), 0, 1, CHECK_NONE, '0, ""));
    void'(bench.ring_post(frame_of(1, REG_KEY_LO, random_word(), 0, 1), 0, 1, CHECK_NONE, '0, ""));
    void'(bench.ring_post(frame_of(0, REG_KEY_HI, '0, 0, 0), 0, 1, CHECK_DATA, high,
                          "KEY_HI four cycles after a request, passing frames between"));
    void'(bench.ring_post(frame_of(0, REG_KEY_LO, '0, 0, 0), 10, 0, CHECK_DATA, staged, "KEY_LO after passing frames"));
    bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after passing frames");
    ring_sync();

    // fill the log beyond its depth, one long entry among short ones
    for (int i = 0; i < model.log_depth + 3; i++) begin
      int length = i == 1 ? 32 : $urandom_range(8, 1);
      job_t job = bench.job_of(bench.random_request(i, length, length), PLAN_RANDOM, 16);
      job.corrupt = bench.random_corruption(length, $urandom_range(4, 1));
      void'(bench.submit(job));
      void'(bench.submit(bench.job_of(bench.random_request(32 + i, 8, 8), PLAN_WHOLE, 16)));
    end
    drain(20000.0, "log fill");
    bench.post_counters("log full");
    bench.post_log("log drain", 2);
    bench.ring_expect(REG_LOG_CAUSE, '0, "LOG_CAUSE after the drain");
    bench.ring_expect(REG_LOG_DATA + 9'd5, '0, "LOG_DATA[5] after the drain");
    ring_sync();

    // logging starts again after the drain
    for (int i = 0; i < 2; i++) begin
      job_t job = bench.job_of(bench.random_request(i, 4, 4), PLAN_WHOLE, 16);
      job.corrupt = bench.random_corruption(4, 2);
      void'(bench.submit(job));
    end
    drain(20000.0, "log refill");
    check_all("log refill", 0);

    // clearing writes
    bench.ring_put(REG_CHECKED, random_word(), "CHECKED");
    bench.ring_put(REG_FAILED, random_word(), "FAILED");
    bench.ring_put(REG_LOG_DROPPED, random_word(), "LOG_DROPPED");
    model.checked = 0;
    model.failed = 0;
    model.log_dropped = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (model.lane[lane] != 0) begin
        bench.ring_put(REG_LANE_ERR + 9'(lane), random_word(), "LANE_ERR");
        model.lane[lane] = 0;
      end
    end
    check_all("after clearing writes", 0);
  endtask

  task automatic run_long_tags();
    set_configuration(random_key(), TIMEOUT_RESET);
    bench.pool_in_order = 1;
    for (int round = 0; round < 3; round++) begin
      for (int tag = 0; tag < 64; tag++) begin
        job_t job = bench.job_of(bench.random_request(tag, 32, 32), PLAN_WHOLE, 24);
        job.stride = 96;
        if ($urandom_range(99) < 8) job.corrupt = bench.random_corruption(32, $urandom_range(3, 1));
        void'(bench.submit(job));
      end
      drain(40000.0, "long tags");
    end
    $display("long_tags: %0d requests, %0d beats, %0d link cycles without credit", bench.accepted_total, bench.beats_sent,
             bench.zero_credit_cycles);
    check_all("long tags", 1);

    // Every byte of these tags mismatches, so each adds four to every lane. 16,384 of them
    // reach 0xFFFF, and the rest must leave the counters there.
    bench.auto_corrupt_all = 1;
    bench.auto_traffic(PLAN_WHOLE, 32, 32, 24, 0, 16400);
    drain(100000.0, "lane saturation");
    bench.auto_corrupt_all = 0;
    foreach (model.lane[lane])
      if (model.lane[lane] != LANE_MAX) bench.fail($sformatf("bench: lane %0d counted only %0d", lane, model.lane[lane]));
    $display("long_tags: %0d requests, %0d beats after the lane saturation", bench.accepted_total, bench.beats_sent);
    check_all("lane saturation", 1);
  endtask

  // REISSUE counts one request per core cycle at most, so carrying it past bit 22 takes 2^22
  // requests (about 3.9 ms). The enable bit is cleared so that the tag never times out.
  task automatic run_reissue_count();
    logic [63:0] key = random_key();
    request_t request = bench.random_request(17, 8, 8);
    longint accepted;
    longint steps [2] = '{(64'd1 << 22) - 16, 32};
    set_configuration(key, 32'h0000_0400);
    issue(request, accepted);
    bench.reissue_request = request;
    foreach (steps[i]) begin
      bench.reissue_left = steps[i];
      while (bench.reissue_left > 0 || bench.pending) @(posedge clk_core);
      core_cycles(8);
      $display("reissue_count: %0d reissues at %0.0f ns", model.reissue, $realtime);
      bench.ring_expect(REG_REISSUE, model.reissue, $sformatf("REISSUE after %0d reissues", model.reissue));
      ring_sync();
    end
    if (model.reissue != (32'd1 << 22) + 16) bench.fail($sformatf("bench: %0d reissues counted", model.reissue));

    // the tag completes and is returned
    bench.script_push(bench.make_beat(request, 0, 8, '0), bench.link_cycle + 4, 0);
    drain(20000.0, "reissue_count");
    set_configuration(key, TIMEOUT_RESET);
    check_all("reissue_count", 0);
  endtask

  task automatic run_reset_link();
    logic [63:0] key = random_key();
    set_configuration(key, TIMEOUT_RESET);
    bench.background(16, 300, 32, 0);
    bench.garbage_in_reset = 1;
    for (int round = 0; round < 2; round++) begin
      longint returns_before = bench.link_reset_returns;
      int issued = 0;
      beat_t stale;
      while (issued < (round == 0 ? 64 : 40)) begin
        issued = 0;
        for (int tag = 0; tag < 64; tag++) issued += model.issued[tag];
        @(posedge clk_core);
      end
      link_cycles($urandom_range(120, 20));
      #($urandom_range(999) / 1000.0 * bench.link_period);

      // a partial of a request in flight, kept back until after the reset
      if (bench.pool.size() == 0) begin
        bench.fail("bench: no partial in flight at the link reset");
      end else begin
        int index = $urandom_range(bench.pool.size() - 1);
        stale = bench.pool[index];
        bench.pool.delete(index);
      end
      bench.held[stale.tag] = 1;
      $display("link reset with %0d tags issued", issued);
      apply_reset(1, 0, 0, RESET_MIN_NS);

      // The old partial goes in the cycle after the first credit, before its tag can be issued
      // again. No tag is outstanding, so it is unexpected and nothing is returned for it.
      bench.script_push(stale, 0, 0);
      while (bench.script.size() > 0) @(posedge clk_link);
      bench.held[stale.tag] = 0;
      void'(bench.submit(bench.job_of(bench.random_request(stale.tag, 1, 32), PLAN_RANDOM, 16)));
      wait_link_reset_over();
      $display("link reset returned %0d tags", bench.link_reset_returns - returns_before);
      recover_check("link reset");
      bench.ring_expect(REG_KEY_LO, key[31:0], "KEY_LO after the link reset");
      bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the link reset");
    end
    bench.auto_left = 0;
    drain(40000.0, "reset_link");
    check_all("reset_link", 0);
  endtask

  task automatic run_reset_core();
    logic [63:0] key = random_key();
    int epoch = 256;
    beat_t stale [$];
    int probe;
    longint accepted;
    set_configuration(key, 32'h8000_0000 | epoch);
    bench.background(16, 120, 32, 0);
    while (bench.accepted_total < 150) @(posedge clk_core);
    link_cycles($urandom_range(40));

    // keep a few partials of tags in flight as stale completions
    foreach (bench.pool[i]) if (stale.size() < 4 && bench.pool[i].start == 0 && bench.pool[i].count >= 2) stale.push_back(bench.pool[i]);
    if (stale.size() < 4) bench.fail("bench: too few partials in flight at the core reset");
    bench.auto_left = 0;

    // a ring read whose four cycles in the node lie inside the core reset
    @(posedge clk_ring);
    #(ring_delta + 0.5);
    probe = bench.ring_post(frame_of(0, REG_CHECKED, '0, 0, 0), 0, 0, CHECK_ERROR, '0, "CHECKED read during the core reset");
    @(posedge clk_ring);
    #(ring_delta + 0.5);
    apply_reset(0, 1, 0, RESET_MIN_NS);

    // stale partials in quarantine are unexpected
    for (int i = 1; i < stale.size(); i++) bench.script_push(stale[i], bench.link_cycle + 30 + 16 * i, 0);

    void'(bench.ring_post(frame_of(0, REG_KEY_LO, '0, 0, 0), 0, 0, CHECK_DATA, key[31:0],
                    "KEY_LO in the first ring cycle after the core reset"));
    bench.ring_expect(REG_KEY_HI, key[63:32], "KEY_HI after the core reset");
    bench.ring_expect(REG_TIMEOUT, 32'h8000_0000 | epoch, "TIMEOUT after the core reset");

    // a stale partial after its tag is reissued merges into the new request
    begin
      request_t request = bench.random_request(stale[0].tag, 8, 8);
      issue(request, accepted);
      bench.script_push(stale[0], accepted + 16, 0);
      bench.script_push(bench.make_beat(request, 0, 8, '0), accepted + 24, 0);
    end
    bench.background(16, 60, 32, 0);
    bench.auto_left = 150;
    drain(40000.0, "reset_core");
    check_all("reset_core", 1);
  endtask

  task automatic run_reset_ring();
    logic [63:0] key = random_key();
    logic [31:0] timeout = 32'h8000_2000;
    set_configuration(key, timeout);
    for (int round = 0; round < 2; round++) begin
      bench.background(16, 40, 16, 20);
      link_cycles(300);
      bench.auto_left = 0;
      if (round == 0) begin
        // an odd count, the last access clearing CHECKED
        drain(20000.0, "reset_ring quiet");
        if (bench.ring_accesses % 2 == 1) bench.ring_expect(REG_ID, {24'h524201, 8'(model.log_depth)}, "ID");
        bench.ring_put(REG_CHECKED, '0, "CHECKED");
        model.checked = 0;
      end else begin
        // an even count, the last access a LOG_POP with entries held
        for (int i = 0; i < 3; i++) begin
          job_t job = bench.job_of(bench.random_request(60 + i, 4, 4), PLAN_WHOLE, 16);
          job.corrupt = bench.random_corruption(4, 1);
          void'(bench.submit(job));
        end
        drain(20000.0, "reset_ring quiet");
        if (bench.ring_accesses % 2 == 0) bench.ring_expect(REG_ID, {24'h524201, 8'(model.log_depth)}, "ID");
        bench.ring_put(REG_LOG_POP, '0, "LOG_POP");
        model.pop_log();
      end
      ring_sync();
      $display("ring reset after %0d accesses", bench.ring_accesses);
      bench.background(16, 40, 16, 20);
      link_cycles($urandom_range(200, 50));
      #($urandom_range(999) / 1000.0 * bench.ring_period);
      apply_reset(0, 0, 1, RESET_MIN_NS);
      ring_reset_burst(key[31:0], "reset_ring");
      bench.ring_expect(REG_KEY_HI, key[63:32], "KEY_HI after the ring reset");
      bench.ring_expect(REG_TIMEOUT, timeout, "TIMEOUT after the ring reset");
      link_cycles(300);
      bench.auto_left = 0;
      drain(20000.0, "reset_ring");
      bench.ring_expect(REG_CHECKED, model.checked, "CHECKED after the ring reset");
      bench.ring_expect(REG_LOG_STATUS, model.log.size(), "LOG_STATUS after the ring reset");
      ring_sync();
    end
    bench.ring_put(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT written after the ring reset");
    bench.timeout_value = TIMEOUT_RESET;
    check_all("reset_ring", 0);
  endtask

  task automatic run_reset_all();
    logic [63:0] key = random_key();
    logic [31:0] timeout = 32'h8000_0100;
    set_configuration(key, timeout);
    bench.background(16, 16, 16, 30);
    bench.link_idle_pct = 10;
    link_cycles($urandom_range(400, 100));

    // link alone, stepped across the done queue crossing after a final beat
    // and across the issue queue crossing after a request
    for (int step = 0; step < 18; step++) begin
      if (step < 10) begin
        wait_retire(bench.retire_count);
        link_cycles(step);
        #($urandom_range(999) / 1000.0 * bench.link_period);
      end else begin
        wait_accept(bench.accepted_total);
        core_cycles(step - 10);
        #($urandom_range(999) / 1000.0 * bench.core_period);
      end
      apply_reset(1, 0, 0, RESET_MIN_NS);
      wait_link_reset_over();
      recover_check($sformatf("link reset, step %0d", step));
    end

    // core alone, stepped after a request and after a final beat, with a ring read in flight
    for (int step = 0; step < 18; step++) begin
      int id;
      if (step < 8) begin
        wait_accept(bench.accepted_total);
        core_cycles(step);
      end else begin
        wait_retire(bench.retire_count);
        core_cycles(step - 8);
      end
      #($urandom_range(999) / 1000.0 * bench.core_period);
      id = bench.ring_post(frame_of(0, REG_KEY_LO, '0, 0, 0), 0, 0, CHECK_NONE, '0, "");
      apply_reset(0, 1, 0, RESET_MIN_NS);
      bench.background(16, 16, 16, 30);
      ring_wait(id);
      if (bench.ring_state[id] == 1 && !bench.ring_response[id][43] && bench.ring_response[id][31:0] !== key[31:0])
        bench.fail($sformatf("ring read across a core reset returned 0x%08h", bench.ring_response[id][31:0]));
      bench.ring_forget(id);
      recover_check($sformatf("core reset, step %0d", step));
    end
    bench.ring_expect(REG_KEY_LO, key[31:0], "KEY_LO after the core resets");
    ring_sync();

    // a link reset inside a core reset, released a few cycles to a few tens of cycles earlier
    for (int step = 0; step < 3; step++) begin
      real tails [3] = '{3.0, 8.0, 40.0};
      wait_accept(bench.accepted_total);
      core_cycles($urandom_range(6));
      #($urandom_range(999) / 1000.0 * bench.core_period);
      apply_nested_reset($urandom_range(20000) / 1000.0, RESET_MIN_NS + $urandom_range(10), tails[step]);
      bench.background(16, 16, 16, 30);
      recover_check($sformatf("link reset inside a core reset, step %0d", step));
    end
    bench.ring_expect(REG_TIMEOUT, timeout, "TIMEOUT after the nested resets");

    // ring alone, stepped across a ring access
    for (int step = 0; step < 6; step++) begin
      int id;
      ring_sync();
      id = bench.ring_post(frame_of(0, REG_KEY_HI, '0, 0, 0), RING_SPACING, 0, CHECK_NONE, '0, "");
      while (!ring_in_valid) @(posedge clk_ring);
      ring_cycles(step);
      #($urandom_range(999) / 1000.0 * bench.ring_period);
      apply_reset(0, 0, 1, RESET_MIN_NS);
      ring_wait(id);
      if (bench.ring_state[id] == 1 && !bench.ring_response[id][43] && bench.ring_response[id][31:0] !== key[63:32])
        bench.fail($sformatf("ring read across a ring reset returned 0x%08h", bench.ring_response[id][31:0]));
      bench.ring_forget(id);
      ring_reset_burst(key[31:0], $sformatf("ring reset, step %0d", step));
      bench.ring_expect(REG_TIMEOUT, timeout, "TIMEOUT after the ring reset");
    end

    // all together
    for (int step = 0; step < 3; step++) begin
      wait_retire(bench.retire_count);
      link_cycles($urandom_range(8));
      #($urandom_range(999) / 1000.0 * bench.link_period);
      apply_reset(1, 1, 1, RESET_MIN_NS);
      bench.background(16, 16, 16, 30);
      ring_reset_burst(KEY_RESET[31:0], $sformatf("all resets, round %0d", step));
      bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after all resets");
      recover_check($sformatf("all resets, round %0d", step));
      bench.auto_left = 0;
      drain(20000.0, "all resets");
      set_configuration(key, timeout);
      bench.background(16, 16, 16, 30);
    end

    bench.auto_left = 0;
    drain(20000.0, "reset_all");
    check_all("reset_all", 0);

    run_capture_case("capture");
    check_all("after capture", 0);
  endtask

  // capture mode (specification, section Scan and test; integration notes, section Test protocol)

  localparam real CAPTURE_WINDOW_NS = 22.0;
  localparam int KIND_RETURN = 0;
  localparam int KIND_READY = 1;
  localparam int KIND_CREDIT = 2;
  localparam int KIND_RING = 3;

  // output changes, seen at every edge of the free-running fast clocks, with the trigger window they fall in
  typedef struct {
    real at;
    int window;
    int kind;
    longint edge_index;
    logic [48:0] value;
  } change_t;

  change_t changes [$];
  bit watching = 0;
  int window = -1;
  longint core_edges = 0;
  longint link_edges = 0;
  logic [7:0] return_last;
  logic ready_last;
  logic credit_last;
  logic [48:0] ring_last;

  function automatic void note(int kind, logic [48:0] value, longint edge_index);
    change_t change;
    change.at = $realtime;
    change.window = window;
    change.kind = kind;
    change.edge_index = edge_index;
    change.value = value;
    changes.push_back(change);
  endfunction

  task automatic core_monitor();
    forever begin
      logic [7:0] return_now;
      @(posedge clk_core);
      core_edges++;
      #(core_delta);
      return_now = {ret_valid, ret_error, ret_tag};
      if (watching && return_now !== return_last) note(KIND_RETURN, 49'(return_now), core_edges);
      if (watching && req_ready !== ready_last) note(KIND_READY, 49'(req_ready), core_edges);
      return_last = return_now;
      ready_last = req_ready;
    end
  endtask

  task automatic link_monitor();
    forever begin
      logic [48:0] ring_now;
      @(posedge clk_link);
      link_edges++;
      #(link_delta);
      ring_now = {ring_out_valid, ring_out_data};
      if (watching && cpl_credit !== credit_last) note(KIND_CREDIT, 49'(cpl_credit), link_edges);
      if (watching && ring_now !== ring_last) note(KIND_RING, ring_now, link_edges);
      credit_last = cpl_credit;
      ring_last = ring_now;
    end
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      KIND_RETURN: return "ret_valid, ret_tag or ret_error";
      KIND_READY: return "req_ready";
      KIND_CREDIT: return "cpl_credit";
      default: return "ring_out_valid or ring_out_data";
    endcase
  endfunction

  // no output may move outside a trigger window or a ring pulse
  function automatic void check_no_stray_change(string where);
    foreach (changes[i])
      if (changes[i].window < 0) begin
        bench.fail($sformatf("%s: %s changed at %0.3f ns with no clock pulse due", where, kind_name(changes[i].kind),
                             changes[i].at));
        return;
      end
  endfunction

  // window numbers: triggers from 1, ring pulses from 1001. Each trigger rises at a random phase of both
  // fast clocks, and the next one follows 20 to 25 ns after its fall.
  task automatic trigger(int index);
    #($urandom_range(999) / 1000.0 * link_period);
    window = index;
    test_trigger = 1;
    #(CAPTURE_WINDOW_NS);
    window = -1;
    test_trigger = 0;
    #(20.0 + $urandom_range(5000) / 1000.0);
  endtask

  task automatic ring_pulse(int index);
    window = 1000 + index;
    clk_ring = 1;
    #(2.0);
    window = -1;
    #(ring_period / 2.0 - 2.0);
    clk_ring = 0;
    #(ring_period / 2.0);
  endtask

  // a frame that this node passes on, and the frame that it sends on
  function automatic logic [47:0] passing_frame();
    int hop = $urandom_range(3);
    return frame_of($urandom_range(1), 9'($urandom()), random_word(), hop, hop == 0 ? 1'b1 : 1'($urandom()));
  endfunction

  function automatic logic [47:0] passed_on(logic [47:0] frame);
    frame[45:44] = frame[45:44] - 2'd1;
    return frame;
  endfunction

  // A ring request to this node in capture: the core needs about eight pulses between the node's first
  // and second ring pulse to carry out the access and turn its acknowledge, so six triggers go between them.
  task automatic capture_read(logic [8:0] address, string name, output logic [31:0] data);
    logic [47:0] frame = frame_of(0, address, random_word(), 0, 0);
    ring_in_valid = 1;
    ring_in_data = frame;
    ring_pulse(1);
    ring_in_valid = 0;
    ring_in_data = {16'($urandom()), random_word()};
    for (int k = 1; k <= 6; k++) trigger(k);
    for (int pulse = 2; pulse <= 4; pulse++) ring_pulse(pulse);
    data = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1) bench.fail($sformatf("%s: no ring answer in capture", name));
    else if (ring_out_data[42] !== 1'b1 || ring_out_data[43] !== 1'b0 || ring_out_data[47:44] !== frame[47:44]
             || ring_out_data[41:32] !== frame[41:32])
      bench.fail($sformatf("%s: ring answer 0x%012h to request 0x%012h in capture", name, ring_out_data, frame));
  endtask

  // Mission to capture and back, with idle tags left issued: a link reset in capture strands them, and each
  // trigger must give the core two returns of the drain and, once the reset has ended, the link two
  // credits; no output may move between triggers. The ring node then passes frames on clk_ring pulses
  // alone, and LINK_RESETS, read over the ring in capture, counts the stranded tags. Leaving test mode
  // with all three resets returns the block to mission mode, where traffic must resume.
  task automatic run_capture_case(string where);
    logic [31:0] link_resets;
    logic [31:0] data;
    int tags [$];
    int release_after = 10;
    int triggers = 22;
    int returns [int];
    longint return_edge [int];
    int first_window = 0;
    int last_window = 0;
    int credit_rise = 0;
    int credit_fall = 0;
    int credit_changes = 0;
    int ready_fall = 0;
    int ready_rise = 0;
    logic [47:0] sent [int];

    // mission mode: an epoch longer than the case, a count to start from, twelve idle tags
    bench.auto_left = 0;
    drain(20000.0, where);
    set_configuration(random_key(), TIMEOUT_RESET);
    ring_read(REG_LINK_RESETS, link_resets);
    for (int i = 0; i < 12; i++) begin
      longint accepted;
      int tag = 2 * i + $urandom_range(1);
      tags.push_back(tag);
      issue(bench.random_request(tag, 1, 32), accepted);
    end
    core_cycles(4);

    // step 1: the agents leave the ports; the ring reset for its minimum length with clk_ring running, then
    // clk_ring stopped low, then test_mode, and 20 ns for the controllers to stop the fast clocks
    @(posedge clk_ring);
    #(ring_delta);
    agents_off = 1;
    cpl_valid = 0;
    req_valid = 0;
    ring_in_valid = 0;
    rst_ring_n = 0;
    #(RESET_MIN_NS);
    ring_hold = 1;
    #(ring_period + 1.0);
    if (clk_ring !== 1'b0) bench.fail($sformatf("%s: clk_ring not stopped low", where));
    test_mode = 1;
    #(20.0);

    changes.delete();
    watching = 1;
    #(40.0);
    rst_link_n = 0;
    #(10.0);
    for (int k = 1; k <= triggers; k++) begin
      if (k == release_after + 1) rst_link_n = 1;
      trigger(k);
    end
    #(100.0);
    watching = 0;
    check_no_stray_change(where);

    for (int k = 1; k <= triggers; k++) returns[k] = 0;
    foreach (changes[i]) begin
      change_t change = changes[i];
      if (change.window < 1) continue;
      case (change.kind)
        KIND_RETURN: if (change.value[7]) begin
          int tag = int'(change.value[5:0]);
          int found[$] = tags.find_first_index(t) with (t == tag);
          if (found.size() == 0) bench.fail($sformatf("%s: tag %0d returned, not issued or returned before", where, tag));
          else tags.delete(found[0]);
          if (change.value[6] !== 1'b1)
            bench.fail($sformatf("%s: tag %0d returned without ret_error after the link reset", where, tag));
          if (returns[change.window] == 1 && change.edge_index != return_edge[change.window] + 1)
            bench.fail($sformatf("%s: returns in window %0d lie %0d core edges apart, expected 1", where, change.window,
                                 change.edge_index - return_edge[change.window]));
          returns[change.window]++;
          return_edge[change.window] = change.edge_index;
          if (first_window == 0) first_window = change.window;
          last_window = change.window;
        end
        KIND_CREDIT: begin
          credit_changes++;
          if (change.value[0] && credit_rise == 0) credit_rise = change.window;
          if (!change.value[0] && credit_rise != 0 && credit_fall == 0) credit_fall = change.window;
        end
        KIND_READY: begin
          if (!change.value[0] && ready_fall == 0) ready_fall = change.window;
          if (change.value[0] && ready_fall != 0 && ready_rise == 0) ready_rise = change.window;
        end
        default: bench.fail($sformatf("%s: ring output moved in window %0d with clk_ring held low", where, change.window));
      endcase
    end
    $display("%s: returns in windows %0d to %0d, credits from window %0d to %0d, req_ready fell in window %0d and rose in %0d",
             where, first_window, last_window, credit_rise, credit_fall, ready_fall, ready_rise);
    if (tags.size() != 0) bench.fail($sformatf("%s: %0d issued tags not returned after the link reset", where, tags.size()));
    for (int k = 1; k <= triggers; k++) begin
      if (returns[k] > 2) bench.fail($sformatf("%s: %0d returns in window %0d, at most two pulses expected", where, returns[k], k));
      if (k > first_window && k < last_window && returns[k] != 2)
        bench.fail($sformatf("%s: %0d returns in window %0d in mid-drain, two expected", where, returns[k], k));
    end
    if (ready_fall == 0 || ready_fall > 2)
      bench.fail($sformatf("%s: req_ready fell in window %0d after the link reset, expected by window 2", where, ready_fall));
    if (ready_rise <= release_after || ready_rise > release_after + 4)
      bench.fail($sformatf("%s: req_ready rose in window %0d, the link reset ended after window %0d", where, ready_rise,
                           release_after));
    if (credit_rise <= release_after || credit_rise > release_after + 2)
      bench.fail($sformatf("%s: first credit in window %0d, expected within two windows of the reset's end after window %0d",
                           where, credit_rise, release_after));
    if (credit_fall - credit_rise != 8 || credit_changes != 2)
      bench.fail($sformatf("%s: credits from window %0d to %0d with %0d changes, expected 16 pulses in 8 windows", where,
                           credit_rise, credit_fall, credit_changes));

    // the ring domain captures on clk_ring pulses, four pulses from ring_in to the next node
    changes.delete();
    watching = 1;
    rst_ring_n = 1;
    #(30.0);
    for (int pulse = 1; pulse <= 14; pulse++) begin
      logic [48:0] want = '0;
      if (pulse >= 4 && pulse != 8) sent[pulse] = passing_frame();
      ring_in_valid = sent.exists(pulse);
      ring_in_data = sent.exists(pulse) ? sent[pulse] : {16'($urandom()), random_word()};
      ring_pulse(pulse);
      if (sent.exists(pulse - 3)) want = {1'b1, passed_on(sent[pulse - 3])};
      if (ring_out_valid !== want[48] || (want[48] && ring_out_data !== want[47:0]))
        bench.fail($sformatf("%s: after ring pulse %0d ring_out is %0b 0x%012h, expected %0b 0x%012h", where, pulse,
                             ring_out_valid, ring_out_data, want[48], want[47:0]));
    end
    ring_in_valid = 0;
    #(100.0);
    watching = 0;
    check_no_stray_change({where, " ring"});
    foreach (changes[i])
      if (changes[i].kind != KIND_RING) begin
        bench.fail($sformatf("%s ring: %s moved on a clk_ring pulse", where, kind_name(changes[i].kind)));
        break;
      end

    // the stranded tags in the core's count, read over the ring in capture
    capture_read(REG_LINK_RESETS, {where, ": LINK_RESETS"}, data);
    if (data !== link_resets + 32'd12)
      bench.fail($sformatf("%s: LINK_RESETS reads %0d in capture, expected %0d", where, data, link_resets + 32'd12));

    // step 6: scan_en low, all three resets, test_mode low; then the resets for their minimum length with
    // every clock running, and mission traffic
    scan_en = 0;
    #(5.0);
    rst_link_n = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(5.0);
    test_mode = 0;
    #(20.0);
    @(posedge clk_link);
    #(link_delta);
    ring_hold = 0;
    agents_off = 0;
    apply_reset(1, 1, 1, RESET_MIN_NS);
    bench.background(16, 16, 16, 30);
    ring_reset_burst(KEY_RESET[31:0], {where, ": after test mode"});
    bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, {where, ": TIMEOUT after test mode"});
    recover_check({where, ": after test mode"});
    bench.auto_left = 0;
    drain(20000.0, where);
  endtask

  // clocks and agents

  task automatic start_clocks();
    fork
      forever begin
        real high = $floor(link_period * 500.0) / 1000.0;
        clk_link = 1;
        #(high);
        clk_link = 0;
        #(link_period - high);
      end
      begin
        #(core_phase);
        forever begin
          real high = $floor(core_period * 500.0) / 1000.0;
          clk_core = 1;
          #(high);
          clk_core = 0;
          #(core_period - high);
          while (core_hold) #(core_period);
        end
      end
      begin
        #(ring_phase);
        forever begin
          clk_ring = 1;
          #(ring_period / 2.0);
          clk_ring = 0;
          #(ring_period / 2.0);
          while (ring_hold) #(1.0);
        end
      end
      forever begin
        @(posedge clk_link);
        #(link_delta);
        if (!agents_off) link_step();
      end
      forever begin
        @(posedge clk_core);
        #(core_delta);
        if (!agents_off) core_step();
      end
      forever begin
        @(posedge clk_ring);
        #(ring_delta);
        if (!agents_off) ring_step();
      end
      core_monitor();
      link_monitor();
    join_none
  endtask

  function automatic int name_hash(string name);
    int hash = 17;
    for (int i = 0; i < name.len(); i++) hash = hash * 31 + int'(name[i]);
    return hash & 32'h7FFF_FFFF;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = name_hash(test_name);
    if (!$value$plusargs("period_ns=%f", link_period)) link_period = 1.0;
    void'($urandom(seed));
    link_delta = link_period / 10.0;
    core_delta = core_period / 10.0;
    core_phase = $urandom_range(940) / 1000.0;
    ring_phase = $urandom_range(19999) / 1000.0;
    bench = new(link_period);
    model = bench.model;
    bench.check_pattern();
    $display("test %s seed %0d link period %0.3f ns core phase %0.3f ns ring phase %0.3f ns",
             test_name, seed, link_period, core_phase, ring_phase);

    start_clocks();
    power_on();
    read_id();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "errors": run_errors();
      "timeout": run_timeout();
      "log": run_log();
      "long_tags": run_long_tags();
      "reset_link": run_reset_link();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      "reissue_count": run_reissue_count();
      default: bench.fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (bench.returned_total == 0 && test_name != "log") bench.fail("no tag was returned");
    $display("%s: %0d requests, %0d returns, %0d beats, %0.0f ns", test_name, bench.accepted_total,
             bench.returned_total, bench.beats_sent, $realtime);
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bench.errors);
    $finish;
  end

  // the counter run lasts about 4 ms
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "reissue_count") watchdog_ns = 5.0e6;
    #(watchdog_ns);
    $display("ERROR watchdog: the run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
