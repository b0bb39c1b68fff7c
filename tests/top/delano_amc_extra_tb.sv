`timescale 1ns/1ps
// Extra top-level bench of Delano-AMC, judged at the ports of delano_amc alone (and, for the
// injected upsets, through the macro models' hooks):
//   +test=bist        the memory BIST's length on an empty cache, and March C- reading the first
//                     word of each up element after the element before it has written it
//   +test=test_reset  the test clock sequencer's first frames after its reset, with scan_en high
//                     (quiet, then shift) and with scan_en low (capture at once)
// Each run ends with BENCH PASS, or stops at the first BENCH FAIL.
module delano_amc_extra_tb;

  // registers (interface, Registers)
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h04;

  // On an empty cache req_ready and fence_ready fall at the third core_clk edge after the edge at
  // which the registers answer the start write and rise at the 3,378th (interface, Memory BIST). A
  // sample sees the values after its edge, so the last sample with both high and the first with
  // them high again are 3,376 cycles apart.
  localparam int BIST_EMPTY_CLOSED_CYCLES = 3376;

  // run settings
  string   test_name = "bist";
  int      seed = 1;
  real     core_period = 1.067;
  bit      clocks_configured = 0;
  longint unsigned random_state = 1;

  // clocks
  logic    core_clk = 0;
  logic    ring_clk = 0;
  logic    test_clk = 0;
  longint  core_cycle = 0;
  longint  ring_cycle = 0;
  longint  test_cycle = 0;
  event    core_sample;
  event    ring_sample;
  event    ring_drive;
  event    test_sample;
  event    test_fall;

  // ports
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         test_rst_n = 0;
  logic         req_valid = 0;
  wire          req_ready;
  logic [127:0] req_data = 0;
  logic         fence_valid = 0;
  wire          fence_ready;
  logic [1:0]   fence_class = 0;
  wire          fence_done;
  wire          flush_valid;
  logic         flush_ready = 1;
  wire  [127:0] flush_data;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = 0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;
  wire          test_frame;

  delano_amc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .test_clk       (test_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_rst_n     (test_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fence_valid    (fence_valid),
    .fence_ready    (fence_ready),
    .fence_class    (fence_class),
    .fence_done     (fence_done),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .flush_data     (flush_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_frame     (test_frame)
  );

  // Clocks: core_clk at the run's period, ring_clk at 100 MHz and test_clk at 400 MHz (interface,
  // Ports), with unrelated offsets. Monitors sample 50 ps before each rising edge, drivers act
  // after it.
  initial begin : core_clock_generator
    real high;
    wait (clocks_configured);
    high = $floor(core_period * 1000.0 / 2.0) / 1000.0;
    #0.213;
    forever begin
      core_clk = 1;
      core_cycle++;
      #high;
      core_clk = 0;
      #(core_period - high - 0.05);
      -> core_sample;
      #0.05;
    end
  end

  initial begin : ring_clock_generator
    #0.371;
    forever begin
      ring_clk = 1;
      ring_cycle++;
      #1.0;
      -> ring_drive;
      #4.0;
      ring_clk = 0;
      #4.95;
      -> ring_sample;
      #0.05;
    end
  end

  initial begin : test_clock_generator
    #0.707;
    forever begin
      test_clk = 1;
      test_cycle++;
      #1.25;
      test_clk = 0;
      -> test_fall;
      #1.2;
      -> test_sample;
      #0.05;
    end
  end

  // Failure, watchdog, random numbers
  task automatic fail(string reason);
    $display("BENCH FAIL %s (test %s, seed %0d, core cycle %0d, ring cycle %0d, test cycle %0d, time %0.3f ns)", reason,
             test_name, seed, core_cycle, ring_cycle, test_cycle, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  initial begin : watchdog
    #2_000_000.0;
    fail("watchdog: the run did not end within 2 ms");
  end

  function automatic int unsigned below(int unsigned limit);
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'((random_state * 64'h2545_F491_4F6C_DD1D) % longint'(limit));
  endfunction

  // Core monitor: the ports' open and closed times
  longint ports_open_cycle = -1;
  longint ports_closed_cycle = -1;
  bit     closed_watch = 0;
  longint closed_cycles = -1;

  // first data SRAM write after march_base, taken as the start of the march
  bit              march_watch = 0;
  longint unsigned march_base = 0;
  longint          march_edge = -1;

  // upsets injected into the march: cycles after its first data write, macro (3 * bank + 0 for the
  // tag macro, 1 and 2 for the data macros, as BIST_FAIL numbers them), word and bit
  int flip_offsets [$];
  int flip_macros [$];
  int flip_words [$];
  int flip_bits [$];

  function automatic string macro_scope(int index);
    return $sformatf("u_bank%0d.%0s.", index / 3, index % 3 == 0 ? "u_tag" : (index % 3 == 1 ? "u_data0" : "u_data1"));
  endfunction

  always @(core_sample) begin
    if (core_rst_n) begin
      if (req_ready && fence_ready) begin
        if (closed_watch && ports_closed_cycle >= 0) begin
          closed_cycles = core_cycle - ports_open_cycle;
          closed_watch = 0;
        end
        ports_open_cycle = core_cycle;
      end else if (closed_watch && ports_closed_cycle < 0) begin
        ports_closed_cycle = core_cycle;
      end
    end
    if (march_watch && march_edge < 0 && amc_sram_pkg::data_writes != march_base)
      march_edge = core_cycle;
    if (march_watch && march_edge >= 0)
      foreach (flip_offsets[i])
        if (core_cycle == march_edge + flip_offsets[i]) begin
          amc_sram_pkg::flip_width = (flip_macros[i] % 3 == 0) ? 128 : 64;
          amc_sram_pkg::flip_scope = macro_scope(flip_macros[i]);
          amc_sram_pkg::flip_address = flip_words[i];
          amc_sram_pkg::flip_bit = flip_bits[i];
          amc_sram_pkg::flip_serial++;
        end
  end

  task automatic wait_core(int count);
    repeat (count) @(core_sample);
  endtask

  // Ring driver: one frame to this node (hops 0), then its reply (interface, Register ring)
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply);
    logic [15:0] header;
    bit          got_header;
    header = {4'h0, write, 1'b0, 1'b0, 1'b0, address};
    @(ring_drive);
    ring_in_valid = 1;
    ring_in_data = header;
    @(ring_drive);
    ring_in_data = data;
    @(ring_drive);
    ring_in_valid = 0;
    ring_in_data = 16'h0;
    got_header = 0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(ring_sample);
      if (ring_out_valid && got_header) begin
        reply = ring_out_data;
        // frame spacing: the next frame to this node no earlier than 16 cycles after this one
        repeat (16) @(ring_drive);
        return;
      end
      if (ring_out_valid && ring_out_data[10]) begin
        if (ring_out_data[15:12] != 4'h0 || ring_out_data[11] != write || ring_out_data[7:0] != address)
          fail($sformatf("reply header %04h to a %0s of register %02h", ring_out_data, write ? "write" : "read", address));
        if (ring_out_data[9])
          fail($sformatf("error reply to a %0s of register %02h", write ? "write" : "read", address));
        got_header = 1;
      end
    end
    fail($sformatf("no reply to a %0s of register %02h", write ? "write" : "read", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_access(0, address, 16'h0, value);
    if (value != expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  // all three resets low for 60 ns, then high; the ports rise after the tag initialisation
  task automatic power_on();
    #60.0;
    test_rst_n = 1;
    ring_rst_n = 1;
    core_rst_n = 1;
    for (int cycle = 0; !(req_ready && fence_ready); cycle++) begin
      if (cycle > 300)
        fail("req_ready and fence_ready not high 300 cycles after the core reset");
      @(core_sample);
    end
    wait_core(20);
  endtask

  // One BIST on an empty cache with the host ready: the ports' closed time, STATUS and BIST_FAIL
  task automatic bist_run(string name, logic [11:0] expected_fails);
    logic [15:0] echo;
    ports_closed_cycle = -1;
    closed_cycles = -1;
    closed_watch = 1;
    ring_access(1, REG_CONTROL, 16'h0001, echo);
    if (echo != 16'h0001)
      fail($sformatf("write of 0001 to CONTROL replied %04h", echo));
    for (int cycle = 0; closed_watch; cycle++) begin
      if (cycle > 5000)
        fail($sformatf("BIST (%0s) did not end within 5,000 cycles of the write reply", name));
      @(core_sample);
    end
    $display("NOTE BIST on an empty cache (%0s): ports closed for %0d cycles", name, closed_cycles);
    if (closed_cycles != BIST_EMPTY_CLOSED_CYCLES)
      fail($sformatf("BIST on an empty cache (%0s) closed the ports for %0d cycles, expected %0d", name,
                     closed_cycles, BIST_EMPTY_CLOSED_CYCLES));
    expect_register(REG_STATUS, expected_fails != 0 ? 16'h000C : 16'h0004);
    expect_register(REG_BIST_FAIL, {4'h0, expected_fails});
  endtask

  task automatic test_bist();
    int          first;
    int          second;
    logic [11:0] expected;
    power_on();
    bist_run("first", 12'h000);

    // Two upsets at word 0, which every up element of March C- visits first: one after element 0
    // has written it and before element 1 reads it, one after element 1 has written it and before
    // element 2 reads it. Element 0 takes the march's first 256 cycles, elements 1 and 2 take 512
    // each (one read and one write a word), so the upsets come 128 and 512 cycles in.
    first = below(12);
    second = (first + 1 + below(11)) % 12;
    flip_offsets = '{128, 512};
    flip_macros = '{first, second};
    flip_words = '{0, 0};
    flip_bits = '{below(first % 3 == 0 ? 128 : 64), below(second % 3 == 0 ? 128 : 64)};
    march_base = amc_sram_pkg::data_writes;
    march_edge = -1;
    march_watch = 1;
    expected = (12'h1 << first) | (12'h1 << second);
    $display("NOTE upsets at word 0 of %0s (bit %0d) before element 1 and of %0s (bit %0d) before element 2",
             macro_scope(first), flip_bits[0], macro_scope(second), flip_bits[1]);
    bist_run("second, with two upsets", expected);
    march_watch = 0;
    if (march_edge < 0)
      fail("no data SRAM write seen during the BIST");

    // a start with the failure shown clears it
    bist_run("third", 12'h000);
  endtask

  // Test clock sequencer. In test mode the ring node runs on group 2's clock, and ring_in offers
  // a new reply word every test_clk cycle, which the node forwards, so ring_out changes at every
  // rising edge of group 2's clock and at no other time.
  longint ring_change_edges [$];
  longint test_rise_cycle = -1;
  longint test_fall_cycle = -1;
  longint frame_starts [$];
  logic [7:0] ring_count = 0;

  always @(test_fall) begin
    if (test_mode) begin
      ring_count++;
      ring_in_valid = 1;
      ring_in_data = {4'hF, 1'b0, 1'b1, 1'b0, 1'b0, ring_count};
    end
  end

  always @(ring_out_valid or ring_out_data)
    if (test_mode && (ring_change_edges.size() == 0 || ring_change_edges[$] != test_cycle))
      ring_change_edges.push_back(test_cycle);

  // test_frame is high in the cycle after the edge E0 that starts a frame
  always @(test_sample) begin
    if (test_rst_n && test_frame)
      frame_starts.push_back(test_cycle);
    if (!test_rst_n && test_fall_cycle >= 0 && test_cycle >= test_fall_cycle + 4 && test_frame)
      fail($sformatf("test_frame high %0d test_clk edges into the test reset", test_cycle - test_fall_cycle));
  end

  function automatic string edges_in(longint start);
    string text;
    text = "{";
    foreach (ring_change_edges[i])
      if (ring_change_edges[i] >= start && ring_change_edges[i] < start + 4)
        text = {text, $sformatf(" E%0d", ring_change_edges[i] - start)};
    return {text, " }"};
  endfunction

  function automatic int count_in(longint start, int phase);
    int count;
    count = 0;
    foreach (ring_change_edges[i])
      if (ring_change_edges[i] >= start && ring_change_edges[i] < start + 4
          && (phase < 0 || ring_change_edges[i] - start == phase))
        count++;
    return count;
  endfunction

  task automatic wait_frames(int count);
    int target;
    target = frame_starts.size() + count;
    while (frame_starts.size() < target)
      @(test_sample);
    // the last frame counted is complete once the next one starts
  endtask

  // A test reset with scan_en held at shift_mode. The clocks stay low through the reset,
  // test_frame first rises at the fifth edge after the release (the sixth at the latest), and the
  // sequencer leaves reset in capture mode (interface, Resets): with scan_en high the first frame is
  // quiet and the following ones shift (group 2 rises at E2), with scan_en low the first frame is
  // already a capture frame (every group rises at E0).
  task automatic reset_and_check(bit shift_mode);
    int first_index;
    longint first;
    if (scan_en != shift_mode) begin
      @(test_sample);
      while (!test_frame)
        @(test_sample);
      scan_en = shift_mode;
      wait_frames(4);
    end
    @(test_fall);
    test_rst_n = 0;
    test_fall_cycle = test_cycle;
    #(8 * 2.5 + below(2000) / 1000.0);
    test_rst_n = 1;
    test_rise_cycle = test_cycle;
    first_index = frame_starts.size();
    wait_frames(7);
    first = frame_starts[first_index];
    foreach (ring_change_edges[i])
      if (ring_change_edges[i] >= test_fall_cycle + 4 && ring_change_edges[i] < first)
        fail($sformatf("ring_out changed at test_clk edge %0d, in the test reset or before the first frame after it",
                       ring_change_edges[i]));
    if (first - test_rise_cycle < 5 || first - test_rise_cycle > 6)
      fail($sformatf("test_frame first rose %0d edges after the test reset rose", first - test_rise_cycle));
    for (int frame = 0; frame < 6; frame++) begin
      longint start;
      start = frame_starts[first_index + frame];
      if (frame_starts[first_index + frame + 1] != start + 4)
        fail($sformatf("test frame %0d after the reset is %0d cycles long", frame,
                       frame_starts[first_index + frame + 1] - start));
      if (shift_mode && frame == 0 && count_in(start, -1) != 0)
        fail($sformatf("first frame after a test reset with scan_en high not quiet: ring_out changes at %s",
                       edges_in(start)));
      if (shift_mode && frame > 0 && (count_in(start, 2) != 1 || count_in(start, -1) != 1))
        fail($sformatf("frame %0d after a test reset with scan_en high not a shift frame: ring_out changes at %s",
                       frame, edges_in(start)));
      if (!shift_mode && (count_in(start, 0) != 1 || count_in(start, -1) != 1))
        fail($sformatf("frame %0d after a test reset with scan_en low not a capture frame: ring_out changes at %s",
                       frame, edges_in(start)));
    end
    $display("NOTE test reset with scan_en %0d: test_frame first rose %0d edges after the release, frames checked: 6",
             shift_mode, first - test_rise_cycle);
  endtask

  task automatic test_test_reset();
    test_mode = 1;
    scan_en = 1;
    #40.0;
    test_rst_n = 1;
    #80.0;
    ring_rst_n = 1;
    core_rst_n = 1;
    wait_frames(10);
    for (int round = 0; round < 2; round++) begin
      reset_and_check(1);
      reset_and_check(0);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bist";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.067;
    random_state = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + test_name[i];
    clocks_configured = 1;
    case (test_name)
      "bist":       test_bist();
      "test_reset": test_test_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
