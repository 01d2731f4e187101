`timescale 1ns / 1ps

module rbc_test_tb;

  import rbc_ref_pkg::*;

  localparam real RESET_MIN_NS = 100.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CAPTURE_WINDOW_NS = 22.0;

  localparam logic [8:0] REG_ID = 9'h000;
  localparam logic [8:0] REG_TIMEOUT = 9'h001;
  localparam logic [8:0] REG_KEY_LO = 9'h002;
  localparam logic [8:0] REG_KEY_HI = 9'h003;
  localparam logic [8:0] REG_CHECKED = 9'h004;
  localparam logic [8:0] REG_FAILED = 9'h005;
  localparam logic [8:0] REG_LINK_RESETS = 9'h008;
  localparam logic [8:0] REG_LOG_STATUS = 9'h00B;
  localparam logic [8:0] REG_LANE_ERR = 9'h020;
  localparam logic [8:0] REG_LOG_DATA = 9'h120;

  // kinds of output change
  localparam int KIND_RETURN = 0;
  localparam int KIND_READY = 1;
  localparam int KIND_CREDIT = 2;
  localparam int KIND_RING = 3;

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
  int checks_done;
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
  int errors = 0;
  real link_period = 1.0;
  real core_period = 0.941;
  real ring_period = 20.0;
  real link_delta = 0.1;
  real core_delta = 0.094;
  real ring_delta = 1.0;
  real core_phase = 0.0;
  real ring_phase = 0.0;
  real watchdog_ns = 100000.0;
  bit ring_running = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [47:0] ring_frame(bit write, logic [8:0] address, logic [31:0] data, int hop, bit response);
    return {2'($urandom()), 2'(hop), 1'b0, response, write, address, data};
  endfunction

  // a frame that this node passes on
  function automatic logic [47:0] passing_frame();
    int hop = $urandom_range(3);
    return ring_frame($urandom_range(1), 9'($urandom()), random_word(), hop, hop == 0 ? 1'b1 : 1'($urandom()));
  endfunction

  function automatic logic [47:0] passed_on(logic [47:0] frame);
    frame[45:44] = frame[45:44] - 2'd1;
    return frame;
  endfunction

  // output changes, seen at every edge of the free-running fast clocks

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

  // returns in mission mode
  int mission_tags [$];
  bit mission_errors [$];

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
      if (!test_mode && rst_core_n && ret_valid === 1'b1) begin
        mission_tags.push_back(int'(ret_tag));
        mission_errors.push_back(ret_error);
      end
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

  function automatic string number_list(int values [$]);
    string text = "";
    foreach (values[i]) text = {text, i > 0 ? " " : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_RETURN: return "ret_valid, ret_tag or ret_error";
      KIND_READY: return "req_ready";
      KIND_CREDIT: return "cpl_credit";
      default: return "ring_out_valid or ring_out_data";
    endcase
  endfunction

  function automatic void check_no_stray_change(string where);
    foreach (changes[i])
      if (changes[i].window < 0) begin
        fail($sformatf("%s: %s changed at %0.3f ns with no clock pulse due", where, kind_name(changes[i].kind), changes[i].at));
        return;
      end
  endfunction

  // mission mode agents

  task automatic send_request(request_t request);
    bit ready;
    @(posedge clk_core);
    #(core_delta);
    req_valid = 1;
    req_data = pack_request(request);
    do begin
      ready = req_ready;
      @(posedge clk_core);
      #(core_delta);
    end while (ready !== 1'b1);
    req_valid = 0;
    req_data = {random_word(), random_word()};
  endtask

  function automatic request_t random_request(int tag, int length);
    request_t request;
    request.tag = 6'(tag);
    request.address = {6'($urandom()), random_word()};
    request.length = 6'(length);
    request.seed = 15'($urandom());
    return request;
  endfunction

  function automatic logic [39:0] beat_header(request_t request, int start, int count);
    return {15'($urandom()), 3'd0, request.length, 3'(count - 1), 7'(4 * start), request.tag};
  endfunction

  function automatic logic [255:0] beat_data(logic [63:0] key, request_t request, int start, int count);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = i < count ? pattern(key, request.seed, request.address + 38'(start + i)) : random_word();
    return data;
  endfunction

  // beats go in consecutive link cycles, each covered by a credit the block returned earlier
  task automatic send_beats(logic [39:0] headers [$], logic [255:0] data [$]);
    @(posedge clk_link);
    #(link_delta);
    foreach (headers[i]) begin
      cpl_valid = 1;
      cpl_header = headers[i];
      cpl_data = data[i];
      @(posedge clk_link);
      #(link_delta);
    end
    cpl_valid = 0;
  endtask

  // a frame driven now is sampled at the coming ring edge and leaves at the third edge after it
  task automatic ring_access(logic [47:0] frame, output logic [47:0] answer, output bit answered);
    ring_in_valid = 1;
    ring_in_data = frame;
    @(posedge clk_ring);
    #(ring_delta);
    ring_in_valid = 0;
    ring_in_data = {16'($urandom()), random_word()};
    repeat (3) @(posedge clk_ring);
    #(ring_delta);
    answered = ring_out_valid;
    answer = ring_out_data;
  endtask

  task automatic ring_check(bit write, logic [8:0] address, logic [31:0] data, logic [31:0] want, string name);
    logic [47:0] frame = ring_frame(write, address, data, 0, 0);
    logic [47:0] answer;
    bit answered;
    ring_access(frame, answer, answered);
    if (answered !== 1'b1) fail($sformatf("%s: no ring answer four cycles after the request", name));
    else if (answer[42] !== 1'b1 || answer[43] !== 1'b0 || answer[47:44] !== frame[47:44] || answer[41:32] !== frame[41:32])
      fail($sformatf("%s: ring answer 0x%012h to request 0x%012h", name, answer, frame));
    else if (answer[31:0] !== want)
      fail($sformatf("%s: reads 0x%08h, expected 0x%08h", name, answer[31:0], want));
  endtask

  task automatic ring_clock_stop();
    ring_running = 0;
    #(ring_period);
    clk_ring = 0;
  endtask

  // checks after all three resets are released together

  task automatic check_ready_rise(string where);
    int first = 0;
    logic ready = req_ready;
    for (int edge_index = 1; edge_index <= 12 && first == 0; edge_index++) begin
      if (ready === 1'b1) first = edge_index;
      @(posedge clk_core);
      #(core_delta);
      ready = req_ready;
    end
    if (first != 4) fail($sformatf("%s: req_ready first high at core edge %0d after the resets, expected edge 4", where, first));
  endtask

  task automatic check_credit_run(string where);
    int first = 0;
    int run = 0;
    logic credit = cpl_credit;
    for (int edge_index = 1; edge_index <= 24; edge_index++) begin
      if (credit === 1'b1 && first == 0) first = edge_index;
      if (credit === 1'b1) run++;
      else if (first != 0) break;
      @(posedge clk_link);
      #(link_delta);
      credit = cpl_credit;
    end
    if (first == 0 || first > 4) fail($sformatf("%s: first credit at link edge %0d after the resets, expected by edge 4", where, first));
    if (run != 16) fail($sformatf("%s: %0d credits in a row after the resets, expected 16", where, run));
  endtask

  task automatic check_first_ring_access(string where);
    logic [47:0] answer;
    bit answered;
    repeat (3) @(posedge clk_ring);
    #(ring_delta);
    ring_access(ring_frame(0, REG_ID, random_word(), 0, 0), answer, answered);
    if (answered !== 1'b1 || answer[43] !== 1'b0 || answer[31:8] !== 24'h524201)
      fail($sformatf("%s: ID read at the fourth ring edge after the resets answered 0x%012h", where, answer));
  endtask

  // released clear of every core and ring edge, so that no synchronizer sees a pin change at its edge
  task automatic release_resets(string where);
    @(negedge clk_ring);
    #(ring_period / 4.0);
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_link_n = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    // join_none and a count of finished checks, since Verilator's coverage build rejects a fork-join in a task
    checks_done = 0;
    fork
      begin
        check_ready_rise(where);
        checks_done++;
      end
      begin
        check_credit_run(where);
        checks_done++;
      end
      begin
        check_first_ring_access(where);
        checks_done++;
      end
    join_none
    wait (checks_done == 3);
  endtask

  task automatic power_on();
    #(RESET_MIN_NS + $urandom_range(20000) / 1000.0);
    release_resets("power-up");
  endtask

  // a request without beats for each tag, each left issued
  task automatic issue_idle(int count, output int tags [$]);
    tags.delete();
    for (int i = 0; i < count; i++) begin
      int tag = 2 * i + $urandom_range(1);
      tags.push_back(tag);
      send_request(random_request(tag, $urandom_range(32, 1)));
    end
  endtask

  task automatic write_key(logic [63:0] key);
    ring_check(1, REG_KEY_LO, key[31:0], key[31:0], "KEY_LO write");
    ring_check(1, REG_KEY_HI, key[63:32], key[63:32], "KEY_HI write");
    ring_check(0, REG_KEY_LO, random_word(), key[31:0], "KEY_LO");
  endtask

  // one clean tag and one with a corrupted byte, then the counters that they leave
  task automatic mission_check(string where);
    request_t good = random_request(5, 8);
    request_t bad = random_request(6, 8);
    logic [39:0] headers [$];
    logic [255:0] data [$];
    logic [255:0] corrupted;
    int lane = $urandom_range(31);
    real start;

    mission_tags.delete();
    mission_errors.delete();
    send_request(good);
    send_request(bad);
    repeat (16) @(posedge clk_link);
    headers.push_back(beat_header(good, 0, 4));
    data.push_back(beat_data(KEY_RESET, good, 0, 4));
    headers.push_back(beat_header(good, 4, 4));
    data.push_back(beat_data(KEY_RESET, good, 4, 4));
    corrupted = beat_data(KEY_RESET, bad, 0, 8);
    corrupted[8*lane +: 8] = ~corrupted[8*lane +: 8];
    headers.push_back(beat_header(bad, 0, 8));
    data.push_back(corrupted);
    send_beats(headers, data);

    start = $realtime;
    while (mission_tags.size() < 2 && $realtime - start < 200.0) @(posedge clk_core);
    #(1.0);
    if (mission_tags.size() != 2) begin
      fail($sformatf("%s: %0d tags returned in mission mode, expected 2", where, mission_tags.size()));
    end else begin
      foreach (mission_tags[i]) begin
        bit want = mission_tags[i] == int'(bad.tag);
        if (mission_tags[i] != int'(good.tag) && mission_tags[i] != int'(bad.tag))
          fail($sformatf("%s: tag %0d returned, never requested", where, mission_tags[i]));
        else if (mission_errors[i] !== want)
          fail($sformatf("%s: tag %0d returned with ret_error %0b, expected %0b", where, mission_tags[i], mission_errors[i], want));
      end
      if (mission_tags[0] == mission_tags[1]) fail($sformatf("%s: tag %0d returned twice", where, mission_tags[0]));
    end

    @(posedge clk_ring);
    #(ring_delta);
    ring_check(0, REG_TIMEOUT, random_word(), TIMEOUT_RESET, {where, ": TIMEOUT"});
    ring_check(0, REG_KEY_HI, random_word(), KEY_RESET[63:32], {where, ": KEY_HI"});
    ring_check(0, REG_CHECKED, random_word(), 2, {where, ": CHECKED"});
    ring_check(0, REG_FAILED, random_word(), 1, {where, ": FAILED"});
    ring_check(0, REG_LINK_RESETS, random_word(), 0, {where, ": LINK_RESETS"});
    ring_check(0, REG_LANE_ERR + 9'(lane), random_word(), 1, $sformatf("%s: LANE_ERR[%0d]", where, lane));
  endtask

  // test protocol

  task automatic enter_test_mode();
    @(posedge clk_ring);
    #(ring_delta);
    rst_ring_n = 0;
    #(RESET_MIN_NS);
    ring_clock_stop();
    test_mode = 1;
    #(20.0);
  endtask

  task automatic leave_test_mode(string where);
    scan_en = 0;
    #(5.0);
    rst_link_n = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(5.0);
    test_mode = 0;
    #(20.0);
    ring_running = 1;
    #(RESET_MIN_NS);
    release_resets(where);
  endtask

  // window numbers: capture triggers from 1, ring pulses from 1001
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

  task automatic scan_pulse(int index);
    window = index;
    scan_clk = 1;
    #(2.0);
    window = -1;
    #(SCAN_PERIOD / 2.0 - 2.0);
    scan_clk = 0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // A ring request to this node in capture. The core needs about eight pulses between the
  // node's first and second ring pulse to carry out the access and turn its acknowledge, so
  // six windows go between them.
  task automatic capture_read(logic [8:0] address, string name, output logic [31:0] data);
    logic [47:0] frame = ring_frame(0, address, random_word(), 0, 0);
    ring_in_valid = 1;
    ring_in_data = frame;
    ring_pulse(1);
    ring_in_valid = 0;
    ring_in_data = {16'($urandom()), random_word()};
    for (int k = 1; k <= 6; k++) trigger(k);
    for (int pulse = 2; pulse <= 4; pulse++) ring_pulse(pulse);
    data = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1) fail($sformatf("%s: no ring answer in capture", name));
    else if (ring_out_data[42] !== 1'b1 || ring_out_data[43] !== 1'b0 || ring_out_data[47:44] !== frame[47:44]
             || ring_out_data[41:32] !== frame[41:32])
      fail($sformatf("%s: ring answer 0x%012h to request 0x%012h in capture", name, ring_out_data, frame));
  endtask

  // runs

  task automatic run_capture();
    logic [63:0] key = {random_word(), random_word()};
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

    write_key(key);
    issue_idle(12, tags);
    enter_test_mode();

    // During a link reset in capture, each trigger gives the core two returns of the drain.
    // Once the reset has ended, each trigger gives the link two credits. No output may move
    // between the windows.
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
    check_no_stray_change("capture");

    for (int k = 1; k <= triggers; k++) returns[k] = 0;
    foreach (changes[i]) begin
      change_t change = changes[i];
      if (change.window < 1) continue;
      case (change.kind)
        KIND_RETURN: if (change.value[7]) begin
          int tag = int'(change.value[5:0]);
          int found[$] = tags.find_first_index(t) with (t == tag);
          if (found.size() == 0) fail($sformatf("capture: tag %0d returned, not issued or returned before", tag));
          else tags.delete(found[0]);
          if (change.value[6] !== 1'b1) fail($sformatf("capture: tag %0d returned without ret_error after the link reset", tag));
          if (returns[change.window] == 1 && change.edge_index != return_edge[change.window] + 1)
            fail($sformatf("capture: returns in window %0d lie %0d core edges apart, expected 1", change.window,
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
        default: fail($sformatf("capture: ring output moved in window %0d with clk_ring held low", change.window));
      endcase
    end

    $display("capture: returns in windows %0d to %0d, credits from window %0d to %0d, req_ready fell in window %0d and rose in %0d",
             first_window, last_window, credit_rise, credit_fall, ready_fall, ready_rise);
    if (tags.size() != 0) fail($sformatf("capture: %0d issued tags not returned after the link reset", tags.size()));
    for (int k = 1; k <= triggers; k++) begin
      if (returns[k] > 2) fail($sformatf("capture: %0d returns in window %0d, at most two pulses expected", returns[k], k));
      if (k > first_window && k < last_window && returns[k] != 2)
        fail($sformatf("capture: %0d returns in window %0d in mid-drain, two expected", returns[k], k));
    end
    if (ready_fall == 0 || ready_fall > 2)
      fail($sformatf("capture: req_ready fell in window %0d after the link reset, expected by window 2", ready_fall));
    if (ready_rise <= release_after || ready_rise > release_after + 4)
      fail($sformatf("capture: req_ready rose in window %0d, the link reset ended after window %0d", ready_rise, release_after));
    if (credit_rise <= release_after || credit_rise > release_after + 2)
      fail($sformatf("capture: first credit in window %0d, expected within two windows of the reset's end after window %0d",
                     credit_rise, release_after));
    if (credit_fall - credit_rise != 8 || credit_changes != 2)
      fail($sformatf("capture: credits from window %0d to %0d with %0d changes, expected 16 pulses in 8 windows",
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
        fail($sformatf("capture: after ring pulse %0d ring_out is %0b 0x%012h, expected %0b 0x%012h", pulse, ring_out_valid,
                       ring_out_data, want[48], want[47:0]));
    end
    ring_in_valid = 0;
    #(100.0);
    watching = 0;
    check_no_stray_change("capture ring");
    foreach (changes[i])
      if (changes[i].kind != KIND_RING) begin
        fail($sformatf("capture ring: %s moved on a clk_ring pulse", kind_name(changes[i].kind)));
        break;
      end

    leave_test_mode("after capture");
    mission_check("after capture");
  endtask

  task automatic run_shift();
    logic [63:0] key = {random_word(), random_word()};
    int tags [$];
    int pulse = 0;
    int release_after = 14;
    int returned_at [$];
    int ready_fall = 0;
    int ready_rise = 0;
    int credit_first = 0;
    int credit_run = 0;
    bit credit_over = 0;
    logic [47:0] sent [int];
    request_t request [2];
    int beat_pulse [2];
    int credit_pulses [$];
    int return_pulses [$];

    write_key(key);
    issue_idle(6, tags);
    enter_test_mode();
    scan_en = 1;
    #(20.0);

    // a link reset, its drain, the credits after it and frames through the ring node, one step a pulse
    changes.delete();
    watching = 1;
    rst_ring_n = 1;
    rst_link_n = 0;
    #(5.0);
    for (int k = 1; k <= release_after + 24; k++) begin
      pulse++;
      if (k == release_after + 1) rst_link_n = 1;
      if (k >= 4 && k <= 12 && k != 7) sent[k] = passing_frame();
      ring_in_valid = sent.exists(k);
      ring_in_data = sent.exists(k) ? sent[k] : {16'($urandom()), random_word()};
      scan_pulse(pulse);

      if (ret_valid === 1'b1) begin
        int found[$] = tags.find_first_index(t) with (t == int'(ret_tag));
        if (found.size() == 0) fail($sformatf("shift: tag %0d returned, not issued or returned before", ret_tag));
        else tags.delete(found[0]);
        if (ret_error !== 1'b1) fail($sformatf("shift: tag %0d returned without ret_error after the link reset", ret_tag));
        returned_at.push_back(k);
      end
      if (req_ready !== 1'b1 && ready_fall == 0) ready_fall = k;
      if (req_ready === 1'b1 && ready_fall != 0 && ready_rise == 0) ready_rise = k;
      if (k > release_after) begin
        if (cpl_credit === 1'b1 && credit_first == 0) credit_first = k;
        if (cpl_credit === 1'b1 && !credit_over) credit_run++;
        if (cpl_credit !== 1'b1 && credit_first != 0) credit_over = 1;
        if (cpl_credit === 1'b1 && credit_over) fail($sformatf("shift: credit after pulse %0d, after the run of 16 had ended", k));
      end else if (cpl_credit !== 1'b0) begin
        fail($sformatf("shift: credit after pulse %0d in the link reset", k));
      end
      begin
        logic [48:0] want = sent.exists(k - 3) ? {1'b1, passed_on(sent[k - 3])} : '0;
        if (ring_out_valid !== want[48] || (want[48] && ring_out_data !== want[47:0]))
          fail($sformatf("shift: after scan pulse %0d ring_out is %0b 0x%012h, expected %0b 0x%012h", k, ring_out_valid,
                         ring_out_data, want[48], want[47:0]));
      end
    end
    ring_in_valid = 0;

    $display("shift: returns after pulses %s, req_ready low after pulses %0d to %0d, %0d credits from pulse %0d",
             number_list(returned_at), ready_fall, ready_rise - 1, credit_run, credit_first);
    if (tags.size() != 0) fail($sformatf("shift: %0d issued tags not returned after the link reset", tags.size()));
    foreach (returned_at[i])
      if (i > 0 && returned_at[i] != returned_at[i - 1] + 1)
        fail($sformatf("shift: returns after pulses %0d and %0d, one per pulse expected", returned_at[i - 1], returned_at[i]));
    if (returned_at.size() > 0 && returned_at[0] > 12) fail($sformatf("shift: first return only after pulse %0d", returned_at[0]));
    if (ready_fall == 0 || ready_fall > 3) fail($sformatf("shift: req_ready low only after pulse %0d of the link reset", ready_fall));
    if (ready_rise <= release_after || ready_rise > release_after + 8)
      fail($sformatf("shift: req_ready high again after pulse %0d, the link reset ended after pulse %0d", ready_rise, release_after));
    if (credit_first == 0 || credit_first > release_after + 3)
      fail($sformatf("shift: first credit after pulse %0d, expected by the fourth pulse after the link reset", credit_first));
    if (credit_run != 16) fail($sformatf("shift: %0d credits in a row after the link reset, expected 16", credit_run));

    // two tags checked end to end on scan_clk, one with a corrupted byte
    for (int i = 0; i < 2; i++) begin
      request[i] = random_request(20 + i, 8);
      req_valid = 1;
      req_data = pack_request(request[i]);
      while (req_ready !== 1'b1) begin
        pulse++;
        scan_pulse(pulse);
      end
      pulse++;
      scan_pulse(pulse);
      req_valid = 0;
    end
    for (int k = 0; k < 60; k++) begin
      int i = k == 16 ? 0 : k == 17 ? 1 : -1;
      if (i >= 0) begin
        logic [255:0] data = beat_data(key, request[i], 0, 8);
        if (i == 1) data[8*3 +: 8] = ~data[8*3 +: 8];
        cpl_valid = 1;
        cpl_header = beat_header(request[i], 0, 8);
        cpl_data = data;
        beat_pulse[i] = pulse + 1;
      end else begin
        cpl_valid = 0;
      end
      pulse++;
      scan_pulse(pulse);
      if (cpl_credit === 1'b1) credit_pulses.push_back(pulse);
      if (ret_valid === 1'b1) begin
        int which = ret_tag == request[0].tag ? 0 : 1;
        return_pulses.push_back(pulse);
        if (ret_tag != request[0].tag && ret_tag != request[1].tag)
          fail($sformatf("shift: tag %0d returned after pulse %0d, never requested", ret_tag, pulse));
        else if (ret_error !== 1'(which))
          fail($sformatf("shift: tag %0d returned with ret_error %0b", ret_tag, ret_error));
        else if (pulse - beat_pulse[which] > 20)
          fail($sformatf("shift: tag %0d returned %0d pulses after its beat, 20 at most", ret_tag, pulse - beat_pulse[which]));
      end
    end
    watching = 0;
    $display("shift: beats at pulses %0d and %0d, credits after pulses %s, returns after pulses %s", beat_pulse[0],
             beat_pulse[1], number_list(credit_pulses), number_list(return_pulses));
    if (credit_pulses.size() != 2 || credit_pulses[0] != beat_pulse[0] + 1 || credit_pulses[1] != beat_pulse[1] + 1)
      fail("shift: one credit expected in the pulse after each beat");
    if (return_pulses.size() != 2) fail($sformatf("shift: %0d returns of the two tags", return_pulses.size()));
    check_no_stray_change("shift");

    leave_test_mode("after shift");
    mission_check("after shift");
  endtask

  // In shift, scan_en holds every clock gate open, so each failure log entry loads the checker's
  // data at every rising edge of scan_clk. A tag's data reaches the log in C6, one pulse ahead of
  // its return in C7. Shifting stops two pulses and then one pulse before a clean tag's return,
  // and the entry that LOG_DATA shows in capture must hold the tag before it, then the tag.
  task automatic run_shift_log();
    int pulse = 0;
    int latency = 0;
    int log_dws [2] = '{0, 7};
    logic [31:0] data;

    mission_check("before test mode");
    enter_test_mode();
    scan_en = 1;
    #(20.0);
    rst_ring_n = 1;
    repeat (8) begin
      pulse++;
      scan_pulse(pulse);
    end

    for (int round = 0; round < 2; round++) begin
      request_t request [2];
      int beat_pulse = 0;
      int stop = 0;
      string where = $sformatf("shift_log round %0d", round);

      for (int i = 0; i < 2; i++) begin
        request[i] = random_request(20 + 2 * round + i, 8);
        req_valid = 1;
        req_data = pack_request(request[i]);
        while (req_ready !== 1'b1) begin
          pulse++;
          scan_pulse(pulse);
        end
        pulse++;
        scan_pulse(pulse);
        req_valid = 0;
      end

      // the first tag times the return, the second stops short of it
      for (int i = 0; i < 2; i++) begin
        repeat (16) begin
          pulse++;
          scan_pulse(pulse);
        end
        cpl_valid = 1;
        cpl_header = beat_header(request[i], 0, 8);
        cpl_data = beat_data(KEY_RESET, request[i], 0, 8);
        pulse++;
        beat_pulse = pulse;
        scan_pulse(pulse);
        cpl_valid = 0;
        if (i == 0) begin
          while (ret_valid !== 1'b1 && pulse - beat_pulse < 40) begin
            pulse++;
            scan_pulse(pulse);
          end
          latency = pulse - beat_pulse;
          if (ret_valid !== 1'b1 || ret_tag !== request[0].tag || ret_error !== 1'b0)
            fail($sformatf("%s: tag %0d not returned clean within 40 pulses of its beat", where, request[0].tag));
        end else begin
          stop = beat_pulse + latency - 2 + round;
          while (pulse < stop) begin
            pulse++;
            scan_pulse(pulse);
            if (ret_valid === 1'b1) fail($sformatf("%s: tag %0d returned after pulse %0d, before the stop", where, ret_tag, pulse));
          end
        end
      end
      $display("%s: return %0d pulses after the beat, shift stopped at pulse %0d, %0d before the return", where, latency,
               stop, 2 - round);

      scan_en = 0;
      #(20.0);
      capture_read(REG_LOG_STATUS, {where, ": LOG_STATUS"}, data);
      if (data !== 32'd1) fail($sformatf("%s: LOG_STATUS reads 0x%08h in capture, expected 1", where, data));
      foreach (log_dws[k]) begin
        request_t held = request[round];
        logic [31:0] want = pattern(KEY_RESET, held.seed, held.address + 38'(log_dws[k]));
        capture_read(REG_LOG_DATA + 9'(log_dws[k]), $sformatf("%s: LOG_DATA[%0d]", where, log_dws[k]), data);
        if (data !== want)
          fail($sformatf("%s: LOG_DATA[%0d] reads 0x%08h in capture, expected 0x%08h of tag %0d", where, log_dws[k], data,
                         want, held.tag));
      end
      scan_en = 1;
      #(20.0);
    end

    leave_test_mode("after shift_log");
    mission_check("after shift_log");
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
    $display("test %s seed %0d link period %0.3f ns core phase %0.3f ns ring phase %0.3f ns", test_name, seed, link_period,
             core_phase, ring_phase);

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
        end
      end
      begin
        #(ring_phase);
        forever begin
          wait (ring_running);
          clk_ring = 1;
          #(ring_period / 2.0);
          clk_ring = 0;
          #(ring_period / 2.0);
        end
      end
      core_monitor();
      link_monitor();
    join_none

    power_on();
    case (test_name)
      "capture": run_capture();
      "shift": run_shift();
      "shift_log": run_shift_log();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%s: %0.0f ns", test_name, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(watchdog_ns);
    $display("ERROR watchdog: the run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
