`timescale 1ns/1ps

module rbc_capture_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real LINK_PERIOD_NS = 1.0;
  localparam real CORE_PERIOD_NS = 0.941;

  logic         clk_link = 1'b0;
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_trigger = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         cpl_valid = 1'b0;
  logic [39:0]  cpl_header = '0;
  logic [255:0] cpl_data = '0;
  logic         req_valid = 1'b0;
  logic [63:0]  req_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;

  logic         cpl_credit;
  logic         req_ready;
  logic         ret_valid;
  logic [5:0]   ret_tag;
  logic         ret_error;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  rbc dut (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .cpl_valid(cpl_valid),
    .cpl_header(cpl_header),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_error(ret_error),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock roots at the multiplexer outputs, observed only
  wire link_root;
  wire core_root;
  wire ring_root;
  `include "capture_roots.svh"

  integer pulses;
  logic   counting = 1'b0;

  always @(posedge link_root) if (counting) $fwrite(pulses, "pulse link %0.3f\n", $realtime);
  always @(posedge core_root) if (counting) $fwrite(pulses, "pulse core %0.3f\n", $realtime);
  always @(posedge ring_root) if (counting) $fwrite(pulses, "pulse ring %0.3f\n", $realtime);

  // functional clocks, restarted from a low phase by retime
  real  link_half = LINK_PERIOD_NS / 2.0;
  real  core_half = CORE_PERIOD_NS / 2.0;
  logic link_run = 1'b1;
  logic core_run = 1'b1;

  initial forever begin
    wait (link_run);
    #(link_half) clk_link = 1'b1;
    #(link_half) clk_link = 1'b0;
  end

  initial forever begin
    wait (core_run);
    #(core_half) clk_core = 1'b1;
    #(core_half) clk_core = 1'b0;
  end

  // The wait is longer than any period in use, so both clocks have finished their cycle.
  task automatic retime(input real link_period, input real link_delay, input real core_period,
                        input real core_delay);
    link_run = 1'b0;
    core_run = 1'b0;
    #12.0;
    link_half = link_period / 2.0;
    core_half = core_period / 2.0;
    fork
      #(link_delay) link_run = 1'b1;
      #(core_delay) core_run = 1'b1;
    join_none
  endtask

  task automatic shift(input integer cycles, input integer source, input integer sink);
    logic [15:0] word;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(sink, "%b\n", scan_out);
      word = '0;
      if (source != 0) void'($fscanf(source, "%b\n", word));
      scan_in = word;
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 4.0);
    end
  endtask

  string  order;
  string  file_name;
  integer load;
  integer ports;
  integer unload;
  integer discard;
  integer cycles;
  real    window_link_period;
  real    window_link_delay;
  real    window_core_period;
  real    window_core_delay;

  // The tester sets the order through the clock periods in the capture window. Both
  // controllers take the trigger on their first edge after it and pulse on the fourth
  // and fifth, so a slow clock in one domain puts its pair after the other's. The
  // interleaved pulses are a whole nanosecond apart because the macro models compare
  // access times in nanoseconds.
  initial begin
    if (!$value$plusargs("order=%s", order) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("capture: missing +order or +cycles");
      $finish;
    end
    case (order)
      "link_first": begin
        window_link_period = 1.0;
        window_link_delay = 0.0;
        window_core_period = 4.0;
        window_core_delay = 0.0;
      end
      "core_first": begin
        window_link_period = 4.0;
        window_link_delay = 0.0;
        window_core_period = 1.0;
        window_core_delay = 0.0;
      end
      "interleaved": begin
        window_link_period = 2.0;
        window_link_delay = 0.0;
        window_core_period = 2.0;
        window_core_delay = 1.0;
      end
      default: begin
        $display("capture: unknown order %s", order);
        $finish;
      end
    endcase

    void'($value$plusargs("load=%s", file_name));
    load = $fopen(file_name, "r");
    void'($value$plusargs("ports=%s", file_name));
    ports = $fopen(file_name, "r");
    void'($value$plusargs("unload=%s", file_name));
    unload = $fopen(file_name, "w");
    void'($value$plusargs("pulses=%s", file_name));
    pulses = $fopen(file_name, "w");
    discard = $fopen("/dev/null", "w");
    if (load == 0 || ports == 0 || unload == 0 || pulses == 0 || discard == 0) begin
      $display("capture: cannot open +load, +ports, +unload or +pulses");
      $finish;
    end

    // mission with resets, then test mode
    #40.0;
    test_mode = 1'b1;
    #20.0;
    void'($fscanf(ports, "%h\n", cpl_valid));
    void'($fscanf(ports, "%h\n", cpl_header));
    void'($fscanf(ports, "%h\n", cpl_data));
    void'($fscanf(ports, "%h\n", req_valid));
    void'($fscanf(ports, "%h\n", req_data));
    void'($fscanf(ports, "%h\n", ring_in_valid));
    void'($fscanf(ports, "%h\n", ring_in_data));
    {rst_link_n, rst_core_n, rst_ring_n} = 3'b111;

    // The functional clocks run at the scan period while shifting. The controllers'
    // gates are closed then, and the simulation runs eight times faster.
    retime(SCAN_PERIOD_NS, 0.0, SCAN_PERIOD_NS, 5.0);
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    shift(cycles, load, discard);

    // ring capture well ahead of the trigger
    scan_en = 1'b0;
    counting = 1'b1;
    retime(LINK_PERIOD_NS, 0.0, CORE_PERIOD_NS, 0.3);
    #20.0;
    repeat (2) begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
    end
    #10.0;

    // fast capture in the order under test
    retime(window_link_period, window_link_delay, window_core_period, window_core_delay);
    $fwrite(pulses, "window %0.3f\n", $realtime);
    #0.1;
    test_trigger = 1'b1;
    #25.0;
    test_trigger = 1'b0;
    retime(LINK_PERIOD_NS, 0.0, CORE_PERIOD_NS, 0.3);
    #20.0;
    counting = 1'b0;

    // unload
    retime(SCAN_PERIOD_NS, 0.0, SCAN_PERIOD_NS, 5.0);
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    shift(cycles, 0, unload);

    $fclose(unload);
    $fclose(pulses);
    $display("capture: %s done at %0.3f ns", order, $realtime);
    $finish;
  end

endmodule
