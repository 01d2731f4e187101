package rbc_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rbc_ref_pkg::*;

  // register map
  localparam logic [8:0] REG_ID = 9'h000;
  localparam logic [8:0] REG_TIMEOUT = 9'h001;
  localparam logic [8:0] REG_KEY_LO = 9'h002;
  localparam logic [8:0] REG_KEY_HI = 9'h003;
  localparam logic [8:0] REG_CHECKED = 9'h004;
  localparam logic [8:0] REG_FAILED = 9'h005;
  localparam logic [8:0] REG_TIMEOUTS = 9'h006;
  localparam logic [8:0] REG_UNEXPECTED = 9'h007;
  localparam logic [8:0] REG_LINK_RESETS = 9'h008;
  localparam logic [8:0] REG_REISSUE = 9'h009;
  localparam logic [8:0] REG_LOG_DROPPED = 9'h00A;
  localparam logic [8:0] REG_LOG_STATUS = 9'h00B;
  localparam logic [8:0] REG_LOG_POP = 9'h00C;
  localparam logic [8:0] REG_LANE_ERR = 9'h020;
  localparam logic [8:0] REG_LOG_CAUSE = 9'h100;
  localparam logic [8:0] REG_LOG_ADDR_LO = 9'h101;
  localparam logic [8:0] REG_LOG_ADDR_HI = 9'h102;
  localparam logic [8:0] REG_LOG_MASK = 9'h104;
  localparam logic [8:0] REG_LOG_DATA = 9'h120;

  // beat plans of a request
  localparam int PLAN_NONE = 0;
  localparam int PLAN_WHOLE = 1;
  localparam int PLAN_RANDOM = 2;

  // checks of a ring answer
  localparam int CHECK_NONE = 0;
  localparam int CHECK_DATA = 1;
  localparam int CHECK_OK = 2;
  localparam int CHECK_ERROR = 3;

  localparam int RING_SPACING = 5;

  // outcomes of a beat sent just ahead of its tag's issue notice
  localparam int RACE_OPEN = 0;
  localparam int RACE_STRAY_MERGED = 1;
  localparam int RACE_STRAY_UNEXPECTED = 2;
  localparam int RACE_BOTH_UNEXPECTED = 3;
  localparam int RACE_EARLY = 4;

  // A domain's outputs must show its reset from this many clock periods after the pin falls.
  // At power-up the clock controllers may hold the clocks off for a few edges, so more is allowed.
  localparam real RESET_ACT_PERIODS = 4.0;
  localparam real POWER_ON_ACT_PERIODS = 10.0;

  typedef struct {
    int tag;
    int start;
    int count;
    int header_length;
    int status;
    logic [255:0] data;
    longint ready;
    int gap;
  } beat_t;

  typedef struct {
    request_t request;
    int plan;
    int delay;
    int spread;
    int stride;
    logic [127:0] corrupt;
    bit forced;
    int id;
  } job_t;

  typedef struct {
    logic [47:0] frame;
    int spacing;
    int gap;
    int id;
    int check;
    logic [31:0] want;
    string name;
  } ring_send_t;

  typedef struct {
    ring_send_t send;
    longint entry;
    real entry_time;
    bit optional;
  } ring_wait_t;

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [47:0] frame_of(bit write, logic [8:0] address, logic [31:0] data, int hop, bit response);
    logic [1:0] reserved = 2'($urandom());
    return {reserved, 2'(hop), 1'b0, response, write, address, data};
  endfunction

  function automatic bit node_request(logic [47:0] frame);
    return frame[45:44] == 2'd0 && !frame[42];
  endfunction

  class rbc_scoreboard;

    rbc_ref model;
    int errors;

    real link_period;
    real core_period;
    real ring_period;

    // reset pins and the times they change
    real link_fall_time;
    real link_rise_time;
    real core_fall_time;
    real core_rise_time;
    real ring_fall_time;
    real ring_rise_time;

    logic [31:0] timeout_value;

    // link layer
    beat_t pool [$];
    beat_t script [$];
    int script_last_index;
    int credits;
    longint link_cycle;
    bit link_hold;
    bit pool_in_order;
    int link_idle_pct;
    bit garbage_in_reset;
    longint script_last;
    int script_left;
    longint beats_sent;
    real final_beat_time [64];
    longint retire_count;
    int credit_state;
    int credit_run;
    bit window_open;
    longint window_cycles;
    longint window_beats;
    longint window_no_credit;
    longint window_no_beat;
    longint zero_credit_cycles;

    // beats of a tag racing its issue notice, held back from the model until the return
    bit race_open [64];
    int race_outcome [64];
    beat_t race_beats [64][$];
    real race_times [64][$];

    // request generator
    job_t jobs [$];
    bit job_done [int];
    int next_job_id;
    bit pending;
    job_t pending_job;
    longint core_cycle;
    int auto_left;
    int auto_plan;
    int auto_min_length;
    int auto_max_length;
    int auto_delay;
    int auto_spread;
    int auto_corrupt_pct;
    bit auto_corrupt_all;
    int auto_idle_pct;
    bit held [64];
    real accept_time [64];
    real return_time [64];
    int return_count [64];
    longint accept_link_cycle [64];
    longint accepted_total;
    longint returned_total;
    longint link_reset_returns;
    longint timeout_returns;
    bit link_reset_window;
    bit quarantine_armed;
    bit quarantine_skipped;
    int quarantine_epoch;
    int quarantine_edge;
    bit rise_near_edge;
    bit link_inside_core;
    bit first_access_armed;
    real timeout_extra;
    real timeout_worst;
    bit auto_may_timeout;
    // requests for tags below auto_silent_tags, and requests accepted before link cycle
    // auto_silent_until, get no beat and may time out
    int auto_silent_tags;
    longint auto_silent_until;
    real latency_worst;
    int latency_samples;
    bit measure_latency;
    longint reissue_left;
    request_t reissue_request;

    // register ring
    ring_send_t ring_tx [$];
    ring_wait_t ring_rx [$];
    logic [47:0] ring_response [int];
    int ring_state [int];
    int ring_next_id;
    longint ring_cycle;
    longint ring_last_request;
    longint ring_last_sent;
    bit ring_previous_valid;
    longint ring_previous_entry;
    int ring_burst_left;
    int ring_burst_ids [$];
    longint ring_accesses;

    function new(real link_period_ns);
      model = new();
      errors = 0;
      link_period = link_period_ns;
      core_period = 0.941;
      ring_period = 20.0;
      link_fall_time = 0.0;
      link_rise_time = -1.0e9;
      core_fall_time = 0.0;
      core_rise_time = -1.0e9;
      ring_fall_time = 0.0;
      ring_rise_time = -1.0e9;
      timeout_value = TIMEOUT_RESET;
      script_last_index = -1;
      credits = 0;
      link_cycle = 0;
      link_hold = 0;
      pool_in_order = 0;
      link_idle_pct = 0;
      garbage_in_reset = 0;
      script_last = 0;
      script_left = 0;
      beats_sent = 0;
      retire_count = 0;
      credit_state = 1;
      credit_run = 0;
      window_open = 0;
      window_cycles = 0;
      window_beats = 0;
      window_no_credit = 0;
      window_no_beat = 0;
      zero_credit_cycles = 0;
      next_job_id = 0;
      pending = 0;
      core_cycle = 0;
      auto_left = 0;
      auto_plan = PLAN_RANDOM;
      auto_min_length = 1;
      auto_max_length = 32;
      auto_delay = 16;
      auto_spread = 0;
      auto_corrupt_pct = 0;
      auto_corrupt_all = 0;
      auto_idle_pct = 0;
      accepted_total = 0;
      returned_total = 0;
      link_reset_returns = 0;
      timeout_returns = 0;
      link_reset_window = 0;
      quarantine_armed = 0;
      quarantine_skipped = 0;
      quarantine_epoch = 1024;
      quarantine_edge = 0;
      rise_near_edge = 0;
      link_inside_core = 0;
      first_access_armed = 0;
      timeout_extra = 0.0;
      timeout_worst = 0.0;
      auto_may_timeout = 0;
      auto_silent_tags = 0;
      auto_silent_until = 0;
      latency_worst = 0.0;
      latency_samples = 0;
      measure_latency = 0;
      reissue_left = 0;
      reissue_request = '0;
      ring_next_id = 0;
      ring_cycle = 0;
      ring_last_request = -100;
      ring_last_sent = -100;
      ring_previous_valid = 0;
      ring_previous_entry = 0;
      ring_burst_left = 0;
      ring_accesses = 0;
      for (int tag = 0; tag < 64; tag++) begin
        final_beat_time[tag] = 0.0;
        race_open[tag] = 0;
        race_outcome[tag] = RACE_OPEN;
        held[tag] = 0;
        accept_time[tag] = 0.0;
        return_time[tag] = 0.0;
        return_count[tag] = 0;
        accept_link_cycle[tag] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors >= 20) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    function bit settled(real edge_time, real fall_time, real period);
      return edge_time - fall_time > (fall_time == 0.0 ? POWER_ON_ACT_PERIODS : RESET_ACT_PERIODS) * period;
    endfunction

    function int epoch_cycles();
      int length = int'(timeout_value[19:0]);
      return length < 16 ? 16 : length;
    endfunction

    // link layer

    function logic [39:0] header_of(beat_t beat);
      logic [14:0] reserved = 15'($urandom());
      return {reserved, 3'(beat.status), 6'(beat.header_length), 3'(beat.count - 1), 7'(4 * beat.start), 6'(beat.tag)};
    endfunction

    function void idle_beat(output logic [39:0] header, output logic [255:0] data);
      header = {random_word(), 8'($urandom())};
      for (int k = 0; k < 8; k++) data[32*k +: 32] = random_word();
    endfunction

    function void send_beat(beat_t beat, real edge_time, output logic [39:0] header, output logic [255:0] data);
      int result;
      header = header_of(beat);
      data = beat.data;
      for (int k = beat.count; k < 8; k++) data[32*k +: 32] = random_word();
      credits--;
      beats_sent++;
      if (race_open[beat.tag]) begin
        race_beats[beat.tag].push_back(beat);
        race_times[beat.tag].push_back(edge_time);
        return;
      end
      result = model.beat(beat.tag, beat.start, beat.count, beat.header_length, beat.status, beat.data);
      if (result == BEAT_RETIRED) begin
        final_beat_time[beat.tag] = edge_time;
        retire_count++;
      end
    endfunction

    function void model_beat(beat_t beat);
      void'(model.beat(beat.tag, beat.start, beat.count, beat.header_length, beat.status, beat.data));
    endfunction

    // A race sends a stray copy of the first beat, the first beat one or two cycles behind it, the
    // second half 40 cycles later and a repair copy of the first beat 40 cycles after that. Which
    // of them the return follows tells which beats came before the notice.
    function void start_race(int tag);
      race_open[tag] = 1;
      race_outcome[tag] = RACE_OPEN;
      race_beats[tag].delete();
      race_times[tag].delete();
    endfunction

    function void resolve_race(int tag, bit error, real edge_time);
      int arrived = 0;
      race_open[tag] = 0;
      foreach (race_times[tag][i])
        if (race_times[tag][i] < edge_time) arrived++;
      if (arrived < 3) begin
        race_outcome[tag] = RACE_EARLY;
        fail($sformatf("tag %0d returned after %0d of its race beats, before its second half was sent", tag, arrived));
        for (int i = 0; i < arrived; i++) model_beat(race_beats[tag][i]);
      end else if (arrived == 3 && error) begin
        race_outcome[tag] = RACE_STRAY_MERGED;
        for (int i = 0; i < 3; i++) model_beat(race_beats[tag][i]);
      end else if (arrived == 3) begin
        race_outcome[tag] = RACE_STRAY_UNEXPECTED;
        model.unexpected++;
        model_beat(race_beats[tag][1]);
        model_beat(race_beats[tag][2]);
      end else begin
        race_outcome[tag] = RACE_BOTH_UNEXPECTED;
        model.unexpected += 2;
        model_beat(race_beats[tag][2]);
        model_beat(race_beats[tag][3]);
      end
    endfunction

    function int ready_pool_index(longint edge_index);
      int best = -1;
      int candidates [$];
      if (pool_in_order) begin
        for (int i = 0; i < pool.size(); i++)
          if (pool[i].ready <= edge_index && (best < 0 || pool[i].ready < pool[best].ready)) best = i;
        return best;
      end
      for (int i = 0; i < pool.size(); i++) begin
        if (pool[i].ready > edge_index) continue;
        candidates.push_back(i);
        if (best < 0 || pool[i].ready < pool[best].ready) best = i;
      end
      // send a beat that has waited long first, so that every beat arrives within two epochs
      if (best >= 0 && edge_index - pool[best].ready > 48) return best;
      if (candidates.size() > 0) best = candidates[$urandom_range(candidates.size() - 1)];
      return best;
    endfunction

    function int script_chain_length();
      int length = 1;
      while (length < script.size() && script[length].gap > 0) length++;
      return length;
    endfunction

    // the credit seen now and the beat driven now both belong to the coming edge
    function void link_step(logic credit_seen, logic reset_n, real edge_time, output logic valid,
                            output logic [39:0] header, output logic [255:0] data);
      longint edge_index;
      bit sent = 0;
      link_cycle++;
      edge_index = link_cycle + 1;
      valid = 0;
      idle_beat(header, data);

      if (!reset_n) begin
        if (settled(edge_time, link_fall_time, link_period) && credit_seen !== 1'b0)
          fail("cpl_credit high while the link logic is in reset");
        credits = 0;
        pool.delete();
        script.delete();
        script_left = 0;
        credit_state = 1;
        // beats sent while the link logic is in reset must be ignored
        if (garbage_in_reset && settled(edge_time, link_fall_time, link_period)
            && edge_time + link_period < link_rise_time && $urandom_range(1)) begin
          valid = 1;
        end
        return;
      end

      // the 16 credits after a link reset
      if (credit_state == 1) begin
        if (credit_seen === 1'b1) begin
          credit_state = 2;
          credit_run = 1;
        end else if (edge_time - link_rise_time > 4.0 * link_period + 0.001) begin
          fail("no credit by the fourth link edge after the link reset ended");
          credit_state = 0;
        end
      end else if (credit_state == 2) begin
        if (credit_seen === 1'b1) begin
          credit_run++;
          if (credit_run >= 16) credit_state = 0;
        end else begin
          fail($sformatf("after the link reset only %0d credits came one per cycle, 16 expected", credit_run));
          credit_state = 0;
        end
      end

      if (script_left > 0) begin
        longint due = script_last + script[0].gap;
        if (edge_index == due) begin
          if (credits <= 0) fail("bench: scripted beats ran out of credits");
          send_beat(script.pop_front(), edge_time, header, data);
          script_last = edge_index;
          script_left--;
          sent = 1;
        end else if (edge_index > due) begin
          fail("bench: scripted beat missed its cycle");
          script_left = 0;
        end
      end else if (script.size() > 0 && script[0].ready <= edge_index) begin
        int chain = script_chain_length();
        if (credits >= chain) begin
          send_beat(script.pop_front(), edge_time, header, data);
          script_last = edge_index;
          script_left = chain - 1;
          sent = 1;
        end
      end else if (!link_hold && credits > 0 && $urandom_range(99) >= link_idle_pct) begin
        int index = ready_pool_index(edge_index);
        if (index >= 0) begin
          beat_t beat = pool[index];
          pool.delete(index);
          send_beat(beat, edge_time, header, data);
          sent = 1;
        end
      end
      valid = sent;

      if (window_open) begin
        window_cycles++;
        if (sent) window_beats++;
        else if (credits <= 0) window_no_credit++;
        else window_no_beat++;
      end
      if (credits <= 0 && !sent) zero_credit_cycles++;

      if (credit_seen === 1'b1) credits++;
      if (credits > 16) begin
        fail("more than 16 credits returned to the link layer");
        credits = 16;
      end
    endfunction

    // beats of a chain (gap above zero) follow the beat pushed before them
    function void script_push(beat_t beat, longint ready, int gap);
      int index = script.size();
      beat.ready = ready;
      beat.gap = gap;
      if (gap > 0) begin
        script.insert(script_last_index + 1, beat);
        script_last_index++;
        return;
      end
      for (int i = 0; i < script.size(); i++)
        if (script[i].gap == 0 && script[i].ready > ready) begin
          index = i;
          break;
        end
      script.insert(index, beat);
      script_last_index = index;
    endfunction

    function bit link_busy();
      return pool.size() > 0 || script.size() > 0 || script_left > 0;
    endfunction

    // request generator

    function request_t random_request(int tag, int min_length, int max_length);
      request_t request;
      request.tag = 6'(tag);
      request.address = {6'($urandom()), random_word()};
      request.length = 6'($urandom_range(max_length, min_length));
      request.seed = 15'($urandom());
      return request;
    endfunction

    function logic [127:0] random_corruption(int length, int bytes);
      logic [127:0] corrupt = '0;
      for (int i = 0; i < bytes; i++) corrupt[$urandom_range(4 * length - 1)] = 1;
      return corrupt;
    endfunction

    function beat_t make_beat(request_t request, int start, int count, logic [127:0] corrupt);
      beat_t beat;
      beat.tag = int'(request.tag);
      beat.start = start;
      beat.count = count;
      beat.header_length = int'(request.length);
      beat.status = 0;
      beat.ready = 0;
      beat.gap = 0;
      for (int i = 0; i < 8; i++) begin
        int dw = start + i;
        logic [31:0] word = random_word();
        if (i < count) begin
          word = model.expected_dw(request, dw);
          for (int k = 0; k < 4; k++)
            if (dw < 32 && corrupt[4*dw + k]) word[8*k +: 8] = word[8*k +: 8] ^ 8'($urandom_range(255, 1));
        end
        beat.data[32*i +: 32] = word;
      end
      return beat;
    endfunction

    function beat_t garbage_beat(beat_t beat, int from);
      for (int i = from; i < 8; i++) beat.data[32*i +: 32] = random_word();
      return beat;
    endfunction

    function void plan_beats(job_t job);
      int length = int'(job.request.length);
      longint base = link_cycle + job.delay;
      if (job.plan == PLAN_WHOLE) begin
        for (int start = 0, k = 0; start < length; start += 8, k++) begin
          beat_t beat = make_beat(job.request, start, (length - start) < 8 ? length - start : 8, job.corrupt);
          beat.ready = base + k * job.stride;
          pool.push_back(beat);
        end
      end else if (job.plan == PLAN_RANDOM) begin
        int start = 0;
        while (start < length) begin
          int count = $urandom_range(8, 1);
          beat_t beat;
          if (count > length - start) count = length - start;
          beat = make_beat(job.request, start, count, job.corrupt);
          beat.ready = base + $urandom_range(job.spread);
          pool.push_back(beat);
          start += count;
        end
      end
    endfunction

    function job_t job_of(request_t request, int plan, int delay);
      job_t job;
      job.request = request;
      job.plan = plan;
      job.delay = delay;
      job.spread = 0;
      job.stride = 0;
      job.corrupt = '0;
      job.forced = 0;
      job.id = -1;
      return job;
    endfunction

    function int submit(job_t job);
      job.id = next_job_id;
      next_job_id++;
      job_done[job.id] = 0;
      jobs.push_back(job);
      return job.id;
    endfunction

    function void auto_traffic(int plan, int min_length, int max_length, int delay, int spread, int count);
      auto_plan = plan;
      auto_min_length = min_length;
      auto_max_length = max_length;
      auto_delay = delay;
      auto_spread = spread;
      auto_left = count;
    endfunction

    function void background(int delay, int spread, int max_length, int idle);
      auto_corrupt_pct = 0;
      auto_idle_pct = idle;
      pool_in_order = 0;
      auto_traffic(PLAN_RANDOM, 1, max_length, delay, spread, 1000000);
    endfunction

    function void choose_request();
      // a stream of requests for one issued tag, one per cycle
      if (reissue_left > 0) begin
        pending_job = job_of(reissue_request, PLAN_NONE, 0);
        pending_job.forced = 1;
        pending = 1;
        reissue_left--;
        return;
      end
      if (jobs.size() > 0) begin
        int tag = int'(jobs[0].request.tag);
        if (jobs[0].forced || !model.issued[tag]) begin
          pending_job = jobs.pop_front();
          pending = 1;
        end
        return;
      end
      // a request always waits for the first cycle of req_ready after a reset
      if (auto_left > 0 && (first_access_armed || $urandom_range(99) >= auto_idle_pct)) begin
        int free [$];
        job_t job;
        for (int tag = 0; tag < 64; tag++)
          if (!model.issued[tag] && !held[tag]) free.push_back(tag);
        if (free.size() == 0) return;
        job = job_of(random_request(free[$urandom_range(free.size() - 1)], auto_min_length, auto_max_length),
                   auto_plan, auto_delay);
        job.spread = auto_spread;
        // a whole request's beats come at a random delay within the spread
        if (auto_plan == PLAN_WHOLE && auto_spread > 0) job.delay += $urandom_range(auto_spread);
        if ($urandom_range(99) < auto_corrupt_pct)
          job.corrupt = random_corruption(int'(job.request.length), $urandom_range(3, 1));
        if (auto_corrupt_all) job.corrupt = '1;
        pending_job = job;
        pending = 1;
        auto_left--;
      end
    endfunction

    function void accept_request(real edge_time, logic link_reset_n);
      job_t job = pending_job;
      int tag = int'(job.request.tag);
      bit silent;
      pending = 0;
      accepted_total++;
      if (link_reset_window && link_reset_n) begin
        if (model.count_link_reset_pending() > 0)
          fail($sformatf("request for tag %0d accepted before every tag was returned after the link reset", tag));
        link_reset_window = 0;
      end
      if (!model.issue(job.request)) begin
        if (!job.forced) fail($sformatf("bench: tag %0d requested while issued", tag));
      end else begin
        accept_time[tag] = edge_time;
        accept_link_cycle[tag] = link_cycle;
        silent = tag < auto_silent_tags || link_cycle < auto_silent_until;
        if (!link_reset_n || link_reset_window) model.may_link_reset[tag] = 1;
        else if (!silent) plan_beats(job);
        if (auto_may_timeout || silent) model.allow_timeout(tag);
      end
      if (job.id >= 0) job_done[job.id] = 1;
    endfunction

    function void take_return(int tag, bit error, real edge_time);
      int how;
      string message;
      returned_total++;
      return_time[tag] = edge_time;
      return_count[tag]++;
      if (race_open[tag]) resolve_race(tag, error, edge_time);
      message = model.ret(tag, error, how);
      if (message != "") begin
        fail(message);
        if (model.issued[tag]) model.clear_tag(tag);
        return;
      end
      if (how == RETURN_LINK_RESET) link_reset_returns++;
      if (how == RETURN_TIMEOUT) begin
        real cycles = (edge_time - accept_time[tag]) / link_period;
        int epoch = epoch_cycles();
        timeout_returns++;
        if (cycles > timeout_worst) timeout_worst = cycles;
        if (cycles < 5.0 * epoch || cycles > 6.0 * epoch + 40.0 + timeout_extra)
          fail($sformatf("tag %0d timed out and returned %0.1f link cycles after its request, expected %0d to %0d",
                         tag, cycles, 5 * epoch, 6 * epoch + 40 + int'(timeout_extra)));
      end
      if (how == RETURN_CHECKED && measure_latency) begin
        real latency = (edge_time - final_beat_time[tag]) / core_period;
        latency_samples++;
        if (latency > latency_worst) latency_worst = latency;
      end
    endfunction

    // returns, then the request for the coming edge
    function void core_drive(logic return_valid, logic [5:0] return_tag, logic return_error, logic reset_n,
                             real edge_time, output logic valid, output logic [63:0] request_word);
      core_cycle++;
      valid = 0;
      request_word = {random_word(), random_word()};
      if (!reset_n) begin
        if (settled(edge_time, core_fall_time, core_period) && return_valid !== 1'b0)
          fail("ret_valid high while the core logic is in reset");
        pending = 0;
        jobs.delete();
        return;
      end
      if (return_valid === 1'b1) take_return(int'(return_tag), return_error, edge_time);
      if (!pending) choose_request();
      if (pending) begin
        valid = 1;
        request_word = pack_request(pending_job.request);
      end
    endfunction

    // req_ready as the coming edge samples it
    function void core_ready(logic valid, logic ready, logic core_reset_n, logic link_reset_n, real edge_time);
      // Edge 1 is the first edge after rst_core_n rises. An edge within 2 ps of the rise may
      // or may not see the pin high, so one edge more is allowed then.
      if (edge_time > core_rise_time - 0.002) quarantine_edge++;
      if (edge_time > core_rise_time - 0.002 && edge_time <= core_rise_time + 0.002) rise_near_edge = 1;
      if (!core_reset_n) begin
        if (settled(edge_time, core_fall_time, core_period) && ready !== 1'b0)
          fail("req_ready high while the core logic is in reset");
        return;
      end
      if (!link_reset_n && ready === 1'b1 && settled(edge_time, link_fall_time, link_period + core_period))
        fail("req_ready high while the link logic is in reset");
      if (quarantine_armed) begin
        int epoch = quarantine_epoch < 16 ? 16 : quarantine_epoch;
        int want = quarantine_skipped ? 4 : 4 * epoch + 4;
        if (ready === 1'b1 || quarantine_edge > want + rise_near_edge) begin
          if (ready !== 1'b1)
            fail($sformatf("req_ready still low at core edge %0d after the core reset, expected high from edge %0d",
                           quarantine_edge, want));
          else if (quarantine_edge != want && !(rise_near_edge && quarantine_edge == want + 1))
            fail($sformatf("req_ready first high at core edge %0d after the core reset, expected edge %0d",
                           quarantine_edge, want));
          quarantine_armed = 0;
        end
      end
      if (first_access_armed && ready === 1'b1) begin
        if (!valid) fail("bench: no request waiting in the first cycle of req_ready after the reset");
        first_access_armed = 0;
      end
      if (valid && ready === 1'b1) accept_request(edge_time, link_reset_n);
    endfunction

    function bit traffic_idle();
      return !pending && jobs.size() == 0 && auto_left == 0 && !model.any_issued() && !link_busy();
    endfunction

    function void report_stuck(string where, real limit_ns);
      string tags = "";
      int count = 0;
      for (int tag = 0; tag < 64; tag++)
        if (model.issued[tag]) begin
          count++;
          if (count <= 8) tags = {tags, $sformatf(" %0d", tag)};
        end
      fail($sformatf("%s: traffic did not drain in %0.0f ns, %0d tags still issued:%s, %0d beats queued, %0d requests waiting",
                     where, limit_ns, count, tags, pool.size() + script.size(), jobs.size() + pending));
      auto_left = 0;
      jobs.delete();
      pool.delete();
      script.delete();
      script_left = 0;
      for (int tag = 0; tag < 64; tag++)
        if (model.issued[tag]) model.clear_tag(tag);
    endfunction

    // register ring

    function void check_ring_out(ring_wait_t waiting, logic [47:0] out, real exit_time);
      logic [47:0] in = waiting.send.frame;
      string name = waiting.send.name;
      if (node_request(in)) begin
        longint distance = waiting.entry - ring_previous_entry;
        bit spacing = ring_previous_valid && distance <= 3;
        bit core_reset = core_fall_time > 0.0 && waiting.entry_time > core_fall_time + 5.0 && exit_time < core_rise_time;
        ring_previous_valid = 1;
        ring_previous_entry = waiting.entry;
        if (!out[42] || out[47:44] != in[47:44] || out[41:32] != in[41:32])
          fail($sformatf("ring answer 0x%012h to request 0x%012h has the wrong response, hop, write or address", out, in));
        if (spacing && !out[43])
          fail($sformatf("ring request 0x%012h %0d cycles after the previous one answered without error", in, distance));
        if (core_reset && !out[43])
          fail($sformatf("ring request 0x%012h during the core reset answered without error", in));
        if (out[43] && out[31:0] !== '0)
          fail($sformatf("ring answer 0x%012h with error carries data", out));
        if (!out[43] && in[41] && out[31:0] !== in[31:0])
          fail($sformatf("ring answer 0x%012h to a write does not carry the write data", out));
        if (!spacing && !out[43]) ring_accesses++;
        case (waiting.send.check)
          CHECK_DATA: begin
            if (out[43]) fail($sformatf("%s (0x%03h) read answered with error", name, in[40:32]));
            else if (out[31:0] !== waiting.send.want)
              fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, in[40:32], out[31:0], waiting.send.want));
          end
          CHECK_OK: if (out[43]) fail($sformatf("%s (0x%03h) answered with error", name, in[40:32]));
          CHECK_ERROR: if (!out[43]) fail($sformatf("%s (0x%03h) answered without error", name, in[40:32]));
          default: ;
        endcase
      end else begin
        logic [47:0] want = in;
        want[45:44] = in[45:44] - 2'd1;
        if (out !== want)
          fail($sformatf("ring frame 0x%012h passed on as 0x%012h, expected 0x%012h", in, out, want));
      end
      ring_response[waiting.send.id] = out;
      ring_state[waiting.send.id] = 1;
    endfunction

    function bit ring_ready(ring_send_t send, longint edge_index);
      if (send.gap > 0) return edge_index >= ring_last_sent + send.gap;
      if (node_request(send.frame)) return edge_index >= ring_last_request + send.spacing;
      return 1;
    endfunction

    function void ring_step(logic out_valid, logic [47:0] out, logic reset_n, real edge_time,
                            output logic valid, output logic [47:0] frame);
      longint edge_index;
      bit quiet;
      ring_wait_t waiting;
      ring_cycle++;
      edge_index = ring_cycle + 1;
      quiet = !reset_n && settled(edge_time, ring_fall_time, ring_period);
      if (!reset_n) begin
        ring_previous_valid = 0;
        ring_accesses = 0;
        foreach (ring_rx[i]) ring_rx[i].optional = 1;
      end

      if (quiet && out_valid !== 1'b0) fail("ring_out_valid high while the ring node is in reset");
      if (ring_rx.size() > 0 && ring_rx[0].entry + 4 == edge_index) begin
        waiting = ring_rx.pop_front();
        if (out_valid === 1'b1) begin
          check_ring_out(waiting, out, edge_time);
        end else begin
          ring_state[waiting.send.id] = 2;
          if (!waiting.optional) fail($sformatf("ring frame 0x%012h did not leave four ring cycles after it entered", waiting.send.frame));
        end
      end else if (out_valid === 1'b1 && !quiet && settled(edge_time, ring_fall_time, ring_period)) begin
        fail($sformatf("ring frame 0x%012h left with no frame entered four cycles before", out));
      end

      valid = 0;
      frame = {16'($urandom()), random_word()};
      if (reset_n && ring_burst_left > 0 && edge_time > ring_rise_time) begin
        waiting.send.frame = frame_of(0, REG_KEY_LO, random_word(), 0, 0);
        waiting.send.spacing = 0;
        waiting.send.gap = 0;
        waiting.send.check = CHECK_NONE;
        waiting.send.want = '0;
        waiting.send.name = "";
        waiting.send.id = ring_next_id;
        ring_next_id++;
        ring_state[waiting.send.id] = 0;
        ring_burst_ids.push_back(waiting.send.id);
        ring_burst_left--;
      end else if (ring_tx.size() > 0 && ring_ready(ring_tx[0], edge_index)) begin
        waiting.send = ring_tx.pop_front();
        if (waiting.send.gap > 0 && edge_index != ring_last_sent + waiting.send.gap) fail("bench: ring frame missed its cycle");
      end else begin
        return;
      end
      waiting.entry = edge_index;
      waiting.entry_time = edge_time;
      waiting.optional = !reset_n || edge_time - ring_rise_time <= 3.0 * ring_period;
      ring_rx.push_back(waiting);
      valid = 1;
      frame = waiting.send.frame;
      ring_last_sent = edge_index;
      if (node_request(waiting.send.frame)) ring_last_request = edge_index;
    endfunction

    // Each frame is queued with the check that the ring monitor makes on its answer. A frame
    // with a gap goes exactly that many cycles after the frame before it, and any other
    // request to this node waits until `spacing` cycles have passed since the previous one.
    function int ring_post(logic [47:0] frame, int spacing, int gap, int check, logic [31:0] want, string name);
      ring_send_t send;
      send.frame = frame;
      send.spacing = spacing;
      send.gap = gap;
      send.id = ring_next_id;
      send.check = check;
      send.want = want;
      send.name = name;
      ring_next_id++;
      ring_state[send.id] = 0;
      ring_tx.push_back(send);
      return send.id;
    endfunction

    function void ring_expect(logic [8:0] address, logic [31:0] want, string name);
      void'(ring_post(frame_of(0, address, '0, 0, 0), RING_SPACING, 0, CHECK_DATA, want, name));
    endfunction

    function void ring_put(logic [8:0] address, logic [31:0] data, string name);
      void'(ring_post(frame_of(1, address, data, 0, 0), RING_SPACING, 0, CHECK_OK, '0, name));
    endfunction

    function void ring_refused(bit write, logic [8:0] address, logic [31:0] data, string name);
      void'(ring_post(frame_of(write, address, data, 0, 0), RING_SPACING, 0, CHECK_ERROR, '0, name));
    endfunction

    function void ring_forget(int id);
      ring_state.delete(id);
      ring_response.delete(id);
    endfunction

    function bit ring_idle();
      return ring_tx.size() == 0 && ring_rx.size() == 0;
    endfunction

    function void post_key(logic [63:0] key);
      ring_put(REG_KEY_LO, key[31:0], "KEY_LO");
      ring_put(REG_KEY_HI, key[63:32], "KEY_HI");
      ring_expect(REG_KEY_LO, key[31:0], "KEY_LO");
      ring_expect(REG_KEY_HI, key[63:32], "KEY_HI");
      model.key = key;
    endfunction

    function void post_timeout(logic [31:0] timeout);
      ring_put(REG_TIMEOUT, timeout, "TIMEOUT");
      ring_expect(REG_TIMEOUT, timeout & 32'h800F_FFFF, "TIMEOUT");
      timeout_value = timeout;
    endfunction

    // counters, lanes and log against the model

    function void post_counters(string where);
      ring_expect(REG_CHECKED, model.checked, {where, ": CHECKED"});
      ring_expect(REG_FAILED, model.failed, {where, ": FAILED"});
      ring_expect(REG_TIMEOUTS, model.timeouts, {where, ": TIMEOUTS"});
      ring_expect(REG_UNEXPECTED, model.unexpected, {where, ": UNEXPECTED"});
      ring_expect(REG_LINK_RESETS, model.link_resets, {where, ": LINK_RESETS"});
      ring_expect(REG_REISSUE, model.reissue, {where, ": REISSUE"});
      ring_expect(REG_LOG_DROPPED, model.log_dropped, {where, ": LOG_DROPPED"});
      ring_expect(REG_LOG_STATUS, model.log.size(), {where, ": LOG_STATUS"});
      for (int lane = 0; lane < 32; lane++) begin
        string name = $sformatf("%s: LANE_ERR[%0d]", where, lane);
        if (model.lane_uncertain[lane])
          void'(ring_post(frame_of(0, REG_LANE_ERR + 9'(lane), '0, 0, 0), RING_SPACING, 0, CHECK_OK, '0, name));
        else
          ring_expect(REG_LANE_ERR + 9'(lane), model.lane[lane], name);
      end
    endfunction

    // data DWs of the oldest entry are read where it differs, and the first and last
    function void post_log_entry(log_entry_t entry, string where, bit all_data);
      int length = int'(entry.length);
      ring_expect(REG_LOG_CAUSE, {10'b0, entry.length, 2'b0, entry.tag, 2'b0, entry.cause}, {where, ": LOG_CAUSE"});
      ring_expect(REG_LOG_ADDR_LO, entry.address[31:0], {where, ": LOG_ADDR_LO"});
      ring_expect(REG_LOG_ADDR_HI, {1'b0, entry.seed, 10'b0, entry.address[37:32]}, {where, ": LOG_ADDR_HI"});
      for (int k = 0; k < 4; k++)
        ring_expect(REG_LOG_MASK + 9'(k), entry.mask[32*k +: 32], $sformatf("%s: LOG_MASK[%0d]", where, k));
      for (int dw = 0; dw < 32; dw++) begin
        string name = $sformatf("%s: LOG_DATA[%0d] of tag %0d", where, dw, entry.tag);
        bit wanted = all_data || dw == 0 || dw == length - 1 || entry.mask[4*dw +: 4] != 0;
        if (!wanted) continue;
        if (dw < length && entry.known[dw])
          ring_expect(REG_LOG_DATA + 9'(dw), entry.data[32*dw +: 32], name);
        else
          void'(ring_post(frame_of(0, REG_LOG_DATA + 9'(dw), '0, 0, 0), RING_SPACING, 0, CHECK_OK, '0, name));
      end
    endfunction

    function void post_log(string where, int full_entries);
      int index = 0;
      while (model.log.size() > 0) begin
        post_log_entry(model.log[0], $sformatf("%s: log entry %0d", where, index), index < full_entries);
        ring_put(REG_LOG_POP, random_word(), "LOG_POP");
        model.pop_log();
        ring_expect(REG_LOG_STATUS, model.log.size(), $sformatf("%s: LOG_STATUS after LOG_POP %0d", where, index));
        index++;
      end
    endfunction

    // reset bookkeeping, when the pins fall and just before they rise

    function void reset_begin(bit link, bit core, bit ring, real now, real length_ns);
      if (link) begin
        link_fall_time = now;
        link_rise_time = now + length_ns;
        model.link_reset_begin();
        link_reset_window = 1;
        if (!core && now >= core_fall_time && now < core_rise_time) link_inside_core = 1;
      end
      if (core) begin
        core_fall_time = now;
        core_rise_time = now + length_ns;
        quarantine_edge = 0;
        rise_near_edge = 0;
        link_inside_core = 0;
        model.core_reset_begin();
      end
      if (ring) begin
        ring_fall_time = now;
        ring_rise_time = now + length_ns;
      end
    endfunction

    // the link layer stops sending the old requests' beats well before the core leaves reset
    function void core_reset_quiet();
      pool.delete();
      script.delete();
      script_left = 0;
    endfunction

    function void reset_end(bit link, bit core, bit ring);
      first_access_armed = link || core;
      if (!core) return;
      model.core_reset_end();
      link_reset_window = 0;
      if (ring) begin
        model.key = KEY_RESET;
        timeout_value = TIMEOUT_RESET;
      end
      quarantine_armed = 1;
      quarantine_skipped = link || link_inside_core;
      quarantine_epoch = epoch_cycles();
    endfunction

    function void check_pattern();
      logic [31:0] got [5];
      logic [31:0] want [5] = '{32'h669E_8ECF, 32'h7A9F_DB88, 32'h48C8_176F, 32'h9062_2109, 32'h1C01_5547};
      got[0] = pattern(KEY_RESET, 15'h0000, 38'h00_0000_0000);
      got[1] = pattern(KEY_RESET, 15'h0000, 38'h00_0000_0001);
      got[2] = pattern(KEY_RESET, 15'h1234, 38'h00_8000_0000);
      got[3] = pattern(KEY_RESET, 15'h7FFF, 38'h3F_FFFF_FFFF);
      got[4] = pattern(64'h0, 15'h0000, 38'h00_0000_0001);
      foreach (want[i])
        if (got[i] !== want[i]) fail($sformatf("bench: pattern vector %0d gives 0x%08h, expected 0x%08h", i, got[i], want[i]));
    endfunction

  endclass

endpackage
