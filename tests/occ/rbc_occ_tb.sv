`timescale 1ns/100fs

module rbc_occ_tb;

  real period_ns;
  real scan_period_ns;
  real phase_step_ns;
  real tolerance_ns;

  logic func_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_trigger = 1'b0;
  logic clk_out;

  rbc_occ dut (
    .func_clk(func_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .clk_out(clk_out)
  );

  // delays of the final layout, when the netlist controller is simulated with an SDF
  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // functional clock, 50% duty
  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ps=%f", period_ns)) begin
      period_ns = period_ns / 1000.0;
    end
    scan_period_ns = 10.0;
    phase_step_ns = 0.010;
    tolerance_ns = 0.0001;
    if ($value$plusargs("tolerance_ps=%f", tolerance_ns)) begin
      tolerance_ns = tolerance_ns / 1000.0;
    end
    #0.3;
    forever begin
      func_clk = 1'b1;
      #(period_ns / 2.0);
      func_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // every phase of clk_out is measured against the clock it must come from
  // With delays, the high phase at clk_out differs from half a period by the fall delay less the rise delay
  // of its clock's path, so the expected widths are set from the delays measured before the sweep.
  real    func_high_ns;
  real    scan_high_ns;
  real    last_edge_ns = 0.0;
  real    width_ns;
  real    first_rise_ns = -1.0;
  real    second_rise_ns = -1.0;
  real    first_width_ns = -1.0;
  real    second_width_ns = -1.0;
  integer rises = 0;
  integer runts = 0;
  integer misses = 0;
  integer trials = 0;
  logic   measuring = 1'b0;

  always @(clk_out) begin
    if (measuring) begin
      measure();
    end
    last_edge_ns = $realtime;
  end

  task automatic measure();
    width_ns = $realtime - last_edge_ns;
    if (clk_out === 1'b0) begin
      // end of a high phase
      if (!(abs_diff(width_ns, func_high_ns) < tolerance_ns || abs_diff(width_ns, scan_high_ns) < tolerance_ns)) begin
        runts = runts + 1;
        $display("RUNT high phase of %0.4f ns ending at %0.4f ns (test_mode %b scan_en %b)", width_ns, $realtime, test_mode, scan_en);
      end
      if (rises == 1) begin
        first_width_ns = width_ns;
      end
      if (rises == 2) begin
        second_width_ns = width_ns;
      end
    end else if (clk_out === 1'b1) begin
      if (width_ns < period_ns - func_high_ns - tolerance_ns) begin
        runts = runts + 1;
        $display("RUNT low phase of %0.4f ns ending at %0.4f ns (test_mode %b scan_en %b)", width_ns, $realtime, test_mode, scan_en);
      end
      rises = rises + 1;
      if (rises == 1) begin
        first_rise_ns = $realtime;
      end
      if (rises == 2) begin
        second_rise_ns = $realtime;
      end
    end else begin
      runts = runts + 1;
      $display("UNKNOWN clk_out at %0.4f ns", $realtime);
    end
  endtask

  function automatic real abs_diff(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge func_clk);
  endtask

  // counting windows open and close a quarter period after an edge
  task automatic open_window();
    @(posedge func_clk);
    #(period_ns / 4.0);
    rises = 0;
  endtask

  task automatic at_phase(input real phase_ns);
    @(posedge func_clk);
    #(phase_ns);
  endtask

  task automatic expect_rises(input string what, input integer expected);
    if (rises != expected) begin
      misses = misses + 1;
      $display("MISS %s: %0d rising edges, expected %0d", what, rises, expected);
    end
  endtask

  task automatic scan_pulses(input integer count);
    repeat (count) begin
      #(scan_period_ns / 2.0);
      scan_clk = 1'b1;
      #(scan_period_ns / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // one trial runs every mode switch and the trigger at the same phase
  task automatic trial(input real phase_ns);
    real    trigger_ns;
    real    latency_cycles;
    integer pulses;
    integer misses_before;
    integer runts_before;

    misses_before = misses;
    runts_before = runts;

    // func to capture
    test_mode = 1'b0;
    scan_en = 1'b0;
    wait_cycles(6);
    open_window();
    #(4.0 * period_ns);
    expect_rises("func", 4);
    at_phase(phase_ns);
    test_mode = 1'b1;
    wait_cycles(6);
    open_window();
    #(6.0 * period_ns);
    expect_rises("capture idle after test_mode rise", 0);

    // capture to shift and back, scan_clk low at each switch
    at_phase(phase_ns);
    scan_en = 1'b1;
    #(1.0);
    rises = 0;
    scan_pulses(3);
    #(1.0);
    expect_rises("shift", 3);
    at_phase(phase_ns);
    scan_en = 1'b0;
    rises = 0;
    wait_cycles(6);
    #(period_ns / 4.0);
    expect_rises("capture idle after scan_en fall", 0);

    // trigger
    rises = 0;
    first_rise_ns = -1.0;
    second_rise_ns = -1.0;
    first_width_ns = -1.0;
    second_width_ns = -1.0;
    at_phase(phase_ns);
    test_trigger = 1'b1;
    trigger_ns = $realtime;
    wait_cycles(10);
    test_trigger = 1'b0;
    wait_cycles(6);
    #(period_ns / 4.0);
    expect_rises("capture pulses", 2);
    if (rises == 2) begin
      if (abs_diff(second_rise_ns - first_rise_ns, period_ns) >= tolerance_ns) begin
        misses = misses + 1;
        $display("MISS pulse spacing %0.4f ns", second_rise_ns - first_rise_ns);
      end
      if (abs_diff(first_width_ns, func_high_ns) >= tolerance_ns || abs_diff(second_width_ns, func_high_ns) >= tolerance_ns) begin
        misses = misses + 1;
        $display("MISS pulse widths %0.4f and %0.4f ns", first_width_ns, second_width_ns);
      end
    end
    pulses = rises;
    latency_cycles = (pulses > 0) ? (first_rise_ns - trigger_ns) / period_ns : -1.0;

    // capture to func
    at_phase(phase_ns);
    test_mode = 1'b0;
    wait_cycles(6);
    open_window();
    #(4.0 * period_ns);
    expect_rises("func after test_mode fall", 4);

    trials = trials + 1;
    if (pulses >= 2) begin
      $display("phase %6.1f ps  trigger to first pulse %5.2f cycles  pulses %0d  widths %6.1f %6.1f ps  spacing %6.1f ps  %s",
               phase_ns * 1000.0, latency_cycles, pulses, first_width_ns * 1000.0, second_width_ns * 1000.0,
               (second_rise_ns - first_rise_ns) * 1000.0, (misses == misses_before && runts == runts_before) ? "ok" : "FAIL");
    end else begin
      $display("phase %6.1f ps  pulses %0d  FAIL", phase_ns * 1000.0, pulses);
    end
  endtask

  // A trial takes under 100 periods of simulated time, so a sweep that runs past 300 a trial is stuck.
  initial begin
    #0.1;
    #(300.0 * period_ns * (period_ns / phase_step_ns + 1.0));
    $display("OCC FAIL period %0.1f ps, time-out after %0d phases", period_ns * 1000.0, trials);
    $finish;
  end

  // clock path delays, from func_clk in mission mode and from scan_clk in shift
  task automatic measure_paths();
    real start_ns;
    real func_rise_ns;
    real func_fall_ns;
    real scan_rise_ns;
    real scan_fall_ns;
    @(posedge func_clk);
    start_ns = $realtime;
    @(posedge clk_out);
    func_rise_ns = $realtime - start_ns;
    @(negedge func_clk);
    start_ns = $realtime;
    @(negedge clk_out);
    func_fall_ns = $realtime - start_ns;

    test_mode = 1'b1;
    wait_cycles(6);
    scan_en = 1'b1;
    #(scan_period_ns / 2.0);
    scan_clk = 1'b1;
    start_ns = $realtime;
    @(posedge clk_out);
    scan_rise_ns = $realtime - start_ns;
    #(scan_period_ns / 2.0 - scan_rise_ns);
    scan_clk = 1'b0;
    start_ns = $realtime;
    @(negedge clk_out);
    scan_fall_ns = $realtime - start_ns;
    #(scan_period_ns / 2.0);
    scan_en = 1'b0;
    wait_cycles(6);
    test_mode = 1'b0;
    wait_cycles(8);

    func_high_ns = period_ns / 2.0 + func_fall_ns - func_rise_ns;
    scan_high_ns = scan_period_ns / 2.0 + scan_fall_ns - scan_rise_ns;
    $display("func_clk to clk_out: %0.1f ps rising, %0.1f ps falling, high phase %0.1f ps",
             func_rise_ns * 1000.0, func_fall_ns * 1000.0, func_high_ns * 1000.0);
    $display("scan_clk to clk_out: %0.1f ps rising, %0.1f ps falling, high phase %0.1f ps",
             scan_rise_ns * 1000.0, scan_fall_ns * 1000.0, scan_high_ns * 1000.0);
  endtask

  initial begin
    real phase_ns;
    wait_cycles(8);
    $display("pulse report: functional period %0.1f ps, trigger and mode switch phase step %0.1f ps, width tolerance %0.1f ps",
             period_ns * 1000.0, phase_step_ns * 1000.0, tolerance_ns * 1000.0);
    measure_paths();
    measuring = 1'b1;
    phase_ns = 0.0;
    while (phase_ns < period_ns - 0.0001) begin
      trial(phase_ns);
      phase_ns = phase_ns + phase_step_ns;
    end
    if (misses == 0 && runts == 0 && trials > 0) begin
      $display("OCC PASS period %0.1f ps, %0d phases", period_ns * 1000.0, trials);
    end else begin
      $display("OCC FAIL period %0.1f ps, %0d misses, %0d runts", period_ns * 1000.0, misses, runts);
    end
    $finish;
  end

endmodule
