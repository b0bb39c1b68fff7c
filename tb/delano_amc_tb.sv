`timescale 1ns/1ps
// Top-level testbench of Delano-AMC
module delano_amc_tb;
  import amc_reference::*;
  import amc_bench_pkg::*;

  localparam int WORD_IDLE           = 0;
  localparam int WORD_OWN_HEADER     = 1;
  localparam int WORD_OWN_DATA       = 2;
  localparam int WORD_FORWARD_HEADER = 3;
  localparam int WORD_FORWARD_DATA   = 4;

  localparam int HOST_READY     = 0;
  localparam int HOST_RANDOM    = 1;
  localparam int HOST_ALTERNATE = 2;
  localparam int HOST_STALL     = 3;

  localparam int REPLY_WAIT_HEADER = 0;
  localparam int REPLY_WAIT_DATA   = 1;
  localparam int REPLY_DONE        = 2;

  typedef struct {
    logic [127:0] word;
    int           delay;
    bit           with_fence;
    logic [1:0]   fence_class;
  } request_entry_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [15:0] data;
    bit          lone;
  } ring_frame_t;

  // run settings
  string              test_name = "workload";
  int                 seed = 1;
  real                core_period = 1.067;
  bit                 clocks_configured = 0;
  amc_random          random;
  amc_traffic         traffic;
  amc_reference_model model;

  // clocks
  logic    core_clk = 0;
  logic    ring_clk = 0;
  logic    test_clk = 0;
  bit      core_clock_running = 1;
  longint  core_cycle = 0;
  longint  ring_cycle = 0;
  longint  test_cycle = 0;
  realtime test_edge_time = 0;
  event    core_sample;
  event    core_drive;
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
  logic         flush_ready = 0;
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

  // Clock generators. Monitors sample 50 ps before each rising edge and drivers act 100 ps after
  // it, so neither depends on the order of processes at the edge.
  initial begin : core_clock_generator
    real high;
    real low;
    wait (clocks_configured);
    high = $floor(core_period * 1000.0 / 2.0) / 1000.0;
    low = core_period - high;
    #0.213;
    forever begin
      core_clk = 1;
      core_cycle++;
      #0.1;
      -> core_drive;
      #(high - 0.1);
      core_clk = 0;
      while (!core_clock_running)
        #1.0;
      #(low - 0.05);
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
      #4.5;
      -> ring_sample;
      #0.5;
    end
  end

  initial begin : test_clock_generator
    #0.707;
    forever begin
      test_clk = 1;
      test_cycle++;
      test_edge_time = $realtime;
      #1.25;
      test_clk = 0;
      -> test_fall;
      #1.2;
      -> test_sample;
      #0.05;
    end
  end

  // Failure and checks
  task automatic fail(string reason);
    if (directed_name != "")
      $display("DIRECTED %s fail", directed_name);
    $display("BENCH FAIL %s (test %s, seed %0d, core cycle %0d, ring cycle %0d, time %0.3f ns)", reason, test_name,
             seed, core_cycle, ring_cycle, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  bit verbose = 0;

  task automatic trace(string message);
    if (verbose)
      $display("TRACE %0.3f ns core %0d ring %0d: %s", $realtime, core_cycle, ring_cycle, message);
  endtask

  task automatic check(string message);
    if (message != "")
      fail(message);
  endtask

  // Core-side state shared by drivers, monitor and tests
  request_entry_t request_queue [$];
  bit             traffic_on = 0;
  int             request_per_mille = 1000;
  bit             req_taken = 0;
  logic [1:0]     fence_queue [$];
  bit             fence_taken = 0;
  int             host_mode = HOST_READY;
  int             host_per_mille = 500;

  longint unsigned request_handshakes = 0;
  longint unsigned flush_handshakes = 0;
  longint unsigned fence_handshakes = 0;
  longint unsigned fence_completions = 0;
  longint          last_request_edge = 0;
  bit              fence_busy = 0;
  longint          fence_accept_edge = 0;
  logic [1:0]      fence_busy_class = 0;
  longint          fence_done_edge = 0;
  bit              fence_done_previous = 0;
  bit              fence_ready_previous = 0;
  bit              core_checks = 1;

  // core reset windows
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  bit     core_drop_pending = 1;
  bit     request_ready_seen = 0;
  bit     fence_ready_seen = 0;
  longint core_resets = 0;
  longint first_cycle_requests = 0;
  longint first_cycle_fences = 0;
  longint ring_resets = 0;
  longint test_resets = 0;

  // BIST windows
  bit     bist_done_expected = 0;
  bit     bist_failed_expected = 0;
  bit     ports_low_required = 0;
  bit     bist_watch = 0;
  longint bist_end_cycle = 0;

  // flush order log of selected addresses
  bit          flush_log_on = 0;
  logic [47:0] flush_log [$];

  // whole flush words with their handshake edges, for the directed tests
  bit           flush_word_log_on = 0;
  logic [127:0] flush_words [$];
  longint       flush_word_edges [$];
  int           fence_done_flush_count = 0;
  longint       request_edges [$];

  // first data SRAM write after march_base, taken as the start of the march
  bit              march_watch = 0;
  longint unsigned march_base = 0;
  longint          march_edge = -1;

  // directed test in progress, named in a failure
  string           directed_name = "";

  // counts a few cycles back, for counter reads that race traffic
  longint unsigned history_requests [256];
  longint unsigned history_flushes [256];
  longint unsigned history_merges [256];

  int              idle_samples = 0;

  // flush seen at the last sample, applied to the model after the next sample's fence_done
  bit              flush_deferred = 0;
  logic [127:0]    flush_deferred_data = 0;

  // Core drivers
  always @(core_drive) begin
    request_entry_t head;

    // requests
    if (req_valid && req_taken)
      req_valid = 0;
    req_taken = 0;
    if (!req_valid) begin
      if (request_queue.size() > 0) begin
        if (request_queue[0].delay > 0) begin
          request_queue[0].delay--;
        end else if (request_queue[0].with_fence) begin
          if (req_ready && fence_ready && !fence_valid) begin
            head = request_queue.pop_front();
            req_valid = 1;
            req_data = head.word;
            fence_valid = 1;
            fence_class = head.fence_class;
          end
        end else if (random.chance(request_per_mille)) begin
          head = request_queue.pop_front();
          req_valid = 1;
          req_data = head.word;
        end
      end else if (traffic_on && random.chance(request_per_mille)) begin
        req_valid = 1;
        req_data = traffic.next();
      end
    end

    // fences
    if (fence_valid && fence_taken)
      fence_valid = 0;
    fence_taken = 0;
    if (!fence_valid && fence_queue.size() > 0) begin
      fence_valid = 1;
      fence_class = fence_queue.pop_front();
    end

    // host
    case (host_mode)
      HOST_READY:     flush_ready = 1;
      HOST_RANDOM:    flush_ready = random.chance(host_per_mille);
      HOST_ALTERNATE: flush_ready = !flush_ready;
      default:        flush_ready = 0;
    endcase
  end

  // Core monitor
  always @(core_sample) begin
    bit request_handshake;
    bit flush_handshake;
    bit fence_handshake;
    request_handshake = req_valid && req_ready;
    flush_handshake = flush_valid && flush_ready;
    fence_handshake = fence_valid && fence_ready;

    if (core_checks) begin
      // reset
      if (!core_rst_n && core_cycle >= core_fall_cycle + 5)
        if (req_ready || fence_ready || flush_valid || fence_done)
          fail($sformatf("core reset low for %0d edges but req_ready %b fence_ready %b flush_valid %b fence_done %b",
                         core_cycle - core_fall_cycle, req_ready, fence_ready, flush_valid, fence_done));

      // fence_done belongs to the cycle before this edge. It must come at least one cycle after
      // the handshake of the last flush it covers, so the flush of the previous sample is not yet
      // in the model here.
      if (fence_done) begin
        if (fence_done_previous)
          fail("fence_done high for more than one cycle");
        if (!fence_busy)
          fail("fence_done without a fence in progress");
        trace("fence_done");
        check(model.fence_done());
        fence_done_flush_count = flush_words.size();
        fence_busy = 0;
        fence_done_edge = core_cycle;
        fence_completions++;
      end
      if (flush_deferred) begin
        check(model.flush(flush_deferred_data));
        flush_deferred = 0;
      end

      if (!core_rst_n && core_cycle >= core_fall_cycle + 5) begin
        if (core_drop_pending) begin
          model.core_reset();
          fence_busy = 0;
          fence_done_previous = 0;
          core_drop_pending = 0;
          parity_expected = 0;
          bist_done_expected = 0;
          bist_failed_expected = 0;
          bist_watch = 0;
          ports_low_required = 0;
        end
      end
      if (core_rst_n && core_rise_cycle >= 0) begin
        if (req_ready && !request_ready_seen && req_valid)
          first_cycle_requests++;
        if (fence_ready && !fence_ready_seen && fence_valid)
          first_cycle_fences++;
        if (req_ready)
          request_ready_seen = 1;
        if (fence_ready)
          fence_ready_seen = 1;
        if (core_cycle >= core_rise_cycle + 270 && !(request_ready_seen && fence_ready_seen))
          fail($sformatf("req_ready %0s fence_ready %0s not high 270 cycles after the core reset ends",
                         request_ready_seen ? "was" : "never", fence_ready_seen ? "was" : "never"));
        if (request_ready_seen && fence_ready_seen)
          core_rise_cycle = -1;
      end

      // BIST ends when the ports rise again
      if (bist_watch && (req_ready || fence_ready)) begin
        bist_watch = 0;
        ports_low_required = 0;
        bist_end_cycle = core_cycle;
        bist_done_expected = 1;
        if (fence_busy)
          fail("BIST ended with a fence still in progress");
        check(model.drained());
      end
      if (ports_low_required && (req_ready || fence_ready))
        fail($sformatf("req_ready %b fence_ready %b while the BIST runs", req_ready, fence_ready));

      if (fence_busy && !fence_done && fence_ready && core_cycle >= fence_accept_edge)
        fail("fence_ready high while a fence is in progress");
      fence_done_previous = fence_done;
      if (verbose && fence_ready != fence_ready_previous)
        trace($sformatf("fence_ready %b", fence_ready));
      fence_ready_previous = fence_ready;

      // handshakes, requests ahead of a fence in the same cycle
      if (flush_handshake) begin
        flush_deferred = 1;
        flush_deferred_data = flush_data;
        flush_handshakes++;
        if (flush_log_on)
          flush_log.push_back(flush_data[111:64]);
        if (flush_word_log_on) begin
          flush_words.push_back(flush_data);
          flush_word_edges.push_back(core_cycle + 1);
        end
      end
      if (request_handshake) begin
        if (flush_word_log_on)
          request_edges.push_back(core_cycle + 1);
        model.request(req_data);
        request_handshakes++;
        last_request_edge = core_cycle + 1;
        req_taken = 1;
      end
      if (fence_handshake) begin
        if (fence_busy)
          fail("a second fence accepted before fence_done of the first");
        model.fence_accepted(fence_class);
        trace($sformatf("fence of class %0d accepted", fence_class));
        fence_busy = 1;
        fence_busy_class = fence_class;
        fence_accept_edge = core_cycle + 1;
        fence_handshakes++;
        fence_taken = 1;
      end
    end else begin
      req_taken = request_handshake;
      fence_taken = fence_handshake;
    end

    if (march_watch && march_edge < 0 && amc_sram_pkg::data_writes != march_base)
      march_edge = core_cycle;

    // lookups are done once nothing has been accepted or offered for a while
    if (request_handshake || flush_valid || !core_rst_n) begin
      idle_samples = 0;
    end else if (idle_samples < 20) begin
      idle_samples++;
      if (idle_samples == 20)
        model.note_quiet();
    end

    history_requests[core_cycle % 256] = model.requests;
    history_flushes[core_cycle % 256] = model.flushes + flush_deferred;
    history_merges[core_cycle % 256] = model.merges;
  end

  // Ring-side state
  ring_frame_t ring_own_queue [$];
  longint      ring_next_header = 0;
  int          ring_forward_per_mille = 0;
  bit          ring_driver_on = 1;
  bit          ring_window_frames = 0;
  bit          ring_checks = 1;
  int          ring_in_kind = WORD_IDLE;
  logic [15:0] ring_second_word = 0;
  int          ring_second_kind = WORD_IDLE;
  bit          ring_second_pending = 0;
  ring_frame_t ring_sending;
  longint unsigned ring_accesses = 0;
  longint          last_own_header = -1;
  longint          least_own_spacing = 1000;
  longint unsigned ring_forwards = 0;

  // forwarded words expected on ring_out, by the edge that registers them
  logic [15:0] ring_expect [longint];

  // frame addressed to this node
  bit          own_active = 0;
  bit          own_expect_reply = 0;
  longint      own_header_edge = 0;
  ring_frame_t own_frame;
  int          own_state = REPLY_DONE;
  bit          own_error = 0;
  longint      own_core_cycle = 0;
  longint unsigned own_requests_before = 0;
  longint unsigned own_flushes_before = 0;
  longint unsigned own_merges_before = 0;

  // result handed to ring_access
  event        ring_result_event;
  int          ring_result_serial = 0;
  bit          ring_result_replied = 0;
  bit          ring_result_error = 0;
  logic [15:0] ring_result_data = 0;
  longint unsigned ring_result_requests_before = 0;
  longint unsigned ring_result_flushes_before = 0;
  longint unsigned ring_result_merges_before = 0;

  // ring reset window, in ring edges
  longint ring_fall_edge = -1000;
  longint ring_rise_edge = -1000;
  bit     ring_reset_low = 0;

  function automatic bit ring_in_reset_window(longint slot);
    if (ring_reset_low)
      return slot > ring_fall_edge;
    return slot > ring_fall_edge && slot <= ring_rise_edge + 3;
  endfunction

  // Ring driver
  always @(ring_drive) begin
    longint slot;
    slot = ring_cycle + 1;
    if (ring_driver_on) begin
      if (ring_second_pending) begin
        ring_in_valid = 1;
        ring_in_data = ring_second_word;
        ring_in_kind = ring_second_kind;
        ring_second_pending = 0;
      end else if (ring_own_queue.size() > 0 && (ring_window_frames || !ring_reset_low && slot >= ring_next_header)) begin
        ring_sending = ring_own_queue.pop_front();
        ring_in_valid = 1;
        ring_in_data = {4'd0, ring_sending.write, 1'b0, 1'b0, 1'b0, ring_sending.address};
        ring_in_kind = WORD_OWN_HEADER;
        ring_second_pending = !ring_sending.lone;
        ring_second_word = ring_sending.data;
        ring_second_kind = WORD_OWN_DATA;
        ring_next_header = slot + 16;
      end else if (ring_forward_per_mille > 0 && (ring_window_frames || !ring_reset_low && slot >= ring_next_header)
                   && random.chance(ring_forward_per_mille)) begin
        logic [15:0] header;
        header = random.next();
        header[8] = 1'b0;
        if (!header[10] && header[15:12] == 0)
          header[15:12] = random.range(1, 15);
        ring_in_valid = 1;
        ring_in_data = header;
        ring_in_kind = WORD_FORWARD_HEADER;
        ring_second_pending = 1;
        ring_second_word = random.next();
        ring_second_kind = WORD_FORWARD_DATA;
      end else begin
        ring_in_valid = 0;
        ring_in_data = random.next();
        ring_in_kind = WORD_IDLE;
      end
    end
  end

  task automatic ring_deliver(bit replied);
    ring_result_replied = replied;
    ring_result_error = own_error;
    ring_result_requests_before = own_requests_before;
    ring_result_flushes_before = own_flushes_before;
    ring_result_merges_before = own_merges_before;
    own_active = 0;
    own_state = REPLY_DONE;
    ring_result_serial++;
    -> ring_result_event;
  endtask

  // Ring monitor. The sample before edge A+1 shows what the node registered at edge A, and the
  // input that it registers at edge A+1.
  always @(ring_sample) begin
    longint registered;
    longint incoming;
    registered = ring_cycle;
    incoming = ring_cycle + 1;

    if (ring_checks) begin
      // a ring reset ends the frame in progress once its edges are past
      if (ring_cancel_pending && registered > ring_fall_edge) begin
        ring_cancel_pending = 0;
        if (own_active)
          ring_deliver(0);
      end

      // output side
      if (ring_reset_low && registered >= ring_fall_edge + 3 || !ring_reset_low && registered >= ring_fall_edge + 3
          && registered <= ring_rise_edge + 2) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high %0d edges into the ring reset window", registered - ring_fall_edge));
      end else if (registered > ring_fall_edge && registered < ring_fall_edge + 3
                   || ring_in_reset_window(registered)) begin
        // outcome free at the edges of the window
      end else if (ring_expect.exists(registered)) begin
        if (!ring_out_valid || ring_out_data != ring_expect[registered])
          fail($sformatf("forwarded word %04h expected on ring_out, seen valid %b data %04h", ring_expect[registered],
                         ring_out_valid, ring_out_data));
        ring_expect.delete(registered);
      end else if (ring_out_valid) begin
        if (own_active && own_expect_reply && own_state == REPLY_WAIT_HEADER && registered > own_header_edge) begin
          if (ring_out_data[15:12] != 0 || ring_out_data[11] != own_frame.write || !ring_out_data[10]
              || ring_out_data[8] || ring_out_data[7:0] != own_frame.address)
            fail($sformatf("reply header %04h to a %0s of register %02h", ring_out_data,
                           own_frame.write ? "write" : "read", own_frame.address));
          own_error = ring_out_data[9];
          own_state = REPLY_WAIT_DATA;
        end else if (own_active && own_state == REPLY_WAIT_DATA) begin
          ring_result_data = ring_out_data;
          if (own_error && ring_out_data != 0)
            fail($sformatf("error reply with data %04h", ring_out_data));
          ring_deliver(1);
        end else begin
          fail($sformatf("unexpected word %04h on ring_out at ring edge %0d (last ring reset from edge %0d to %0d, last own header at %0d)",
                         ring_out_data, registered, ring_fall_edge, ring_rise_edge, own_header_edge));
        end
      end else if (own_active && own_state == REPLY_WAIT_DATA) begin
        fail("reply header not followed by its data word");
      end
      if (own_active && registered >= own_header_edge + 15) begin
        if (own_expect_reply)
          fail($sformatf("no reply within 16 ring cycles to a %0s of register %02h", own_frame.write ? "write" : "read",
                         own_frame.address));
        ring_deliver(0);
      end

      // input side
      if (ring_in_valid && !ring_in_reset_window(incoming)) begin
        case (ring_in_kind)
          WORD_FORWARD_HEADER: begin
            ring_expect[incoming] = ring_in_data[10] ? ring_in_data : {ring_in_data[15:12] - 4'd1, ring_in_data[11:0]};
            ring_forwards++;
          end
          WORD_FORWARD_DATA: ring_expect[incoming] = ring_in_data;
          WORD_OWN_HEADER: begin
            if (last_own_header >= 0 && incoming - last_own_header < least_own_spacing)
              least_own_spacing = incoming - last_own_header;
            last_own_header = incoming;
            own_active = 1;
            own_expect_reply = !ring_sending.lone;
            own_header_edge = incoming;
            own_frame = ring_sending;
            own_state = REPLY_WAIT_HEADER;
            own_error = 0;
            own_core_cycle = core_cycle;
            own_requests_before = core_cycle < 16 ? 0 : history_requests[(core_cycle - 16) % 256];
            own_flushes_before = core_cycle < 16 ? 0 : history_flushes[(core_cycle - 16) % 256];
            own_merges_before = core_cycle < 64 ? 0 : history_merges[(core_cycle - 64) % 256];
            ring_accesses++;
          end
          default: ;
        endcase
      end else if (ring_in_valid && ring_in_kind == WORD_OWN_HEADER) begin
        // dropped by the ring reset: nothing may come back
        own_active = 1;
        own_expect_reply = 0;
        own_header_edge = incoming;
        own_frame = ring_sending;
        own_state = REPLY_WAIT_HEADER;
      end
    end
  end

  // One access to this node. Returns once the reply is in, or once 16 cycles have passed without one.
  // We wait on a named event and not on the serial, since Verilator gives each inlined copy of a
  // wait on an expression its own trigger, and every trigger costs time at each evaluation.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply_data, output bit reply_error, output bit replied,
                             input bit lone = 0);
    ring_frame_t frame;
    int          serial;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    frame.lone = lone;
    serial = ring_result_serial;
    ring_own_queue.push_back(frame);
    while (ring_result_serial == serial)
      @(ring_result_event);
    reply_data = ring_result_data;
    reply_error = ring_result_error;
    replied = ring_result_replied;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit error;
    bit replied;
    ring_access(0, address, 16'h0, value, error, replied);
    if (!replied || error)
      fail($sformatf("read of register %02h got %0s", address, replied ? "an error reply" : "no reply"));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] echo;
    bit          error;
    bit          replied;
    ring_access(1, address, value, echo, error, replied);
    if (!replied || error)
      fail($sformatf("write of register %02h got %0s", address, replied ? "an error reply" : "no reply"));
    if (echo != value)
      fail($sformatf("write of %04h to register %02h replied %04h", value, address, echo));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, value, expected, mask));
  endtask

  // Test clock monitor
  longint test_fall_cycle = 0;
  bit     test_reset_low = 1;
  longint test_frame_cycle = -1;
  longint test_frames = 0;
  bit     test_watch = 0;
  bit     test_record = 0;
  longint test_watch_resume = 0;
  longint ring_change_edges [$];
  longint group0_change_edges [$];
  longint group3_change_edges [$];
  int     worlds [$];
  realtime scan_en_change_time = -1000.0;
  bit      scan_en_before = 0;
  longint  frames_shift = 0;
  longint  frames_capture = 0;
  longint  frames_quiet = 0;
  longint  shift_edges_seen = 0;

  always @(test_sample) begin
    if (!test_rst_n && test_cycle >= test_fall_cycle + 4 && test_frame)
      fail($sformatf("test_frame high %0d test_clk edges into the test reset", test_cycle - test_fall_cycle));
    if (test_rst_n && test_frame) begin
      if (test_frame_cycle >= 0 && test_cycle - test_frame_cycle != 4)
        fail($sformatf("test_frame %0d test_clk cycles after the previous one", test_cycle - test_frame_cycle));
      if (test_watch && test_frame_cycle >= 0)
        classify_frame(test_frame_cycle, test_cycle);
      test_frame_cycle = test_cycle;
      test_frames++;
    end else if (test_rst_n && test_frame_cycle >= 0 && test_cycle - test_frame_cycle >= 4) begin
      fail("test_frame missing at the start of a frame");
    end
  end

  function automatic bit phases_within(ref longint edges [$], input longint start, input int allowed);
    foreach (edges[i])
      if (edges[i] >= start && edges[i] < start + 4 && !allowed[edges[i] - start])
        return 0;
    return 1;
  endfunction

  function automatic int count_within(ref longint edges [$], input longint start);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] >= start && edges[i] < start + 4)
        count++;
    return count;
  endfunction

  // Frame classes from the ports: group 2 clocks the ring node, group 0 the request stage and
  // fence control, group 3 the flush arbiter. A capture edge may leave every port as it was, because
  // on a scan-inserted netlist the shift before it loads arbitrary state (the ring reset synchroniser
  // among it), so a capture frame only needs its changes at phase 0. Enough capture frames with a
  // group 2 change are still required at the end of the test.
  task automatic classify_frame(longint start, longint next_start);
    int      next_worlds [$];
    bit      sampled [$];
    bit      quiet_ok;
    bit      shift_ok;
    bit      capture_ok;
    realtime edge0;
    int      ring_count;
    edge0 = test_edge_time - (next_start - start) * 2.5;
    if (start < test_watch_resume) begin
      drop_changes(next_start);
      return;
    end

    ring_count = count_within(ring_change_edges, start);
    quiet_ok = ring_count == 0 && count_within(group0_change_edges, start) == 0
               && count_within(group3_change_edges, start) == 0;
    shift_ok = phases_within(ring_change_edges, start, 4'b0100) && phases_within(group0_change_edges, start, 4'b0001)
               && phases_within(group3_change_edges, start, 4'b1000);
    capture_ok = phases_within(ring_change_edges, start, 4'b0001)
                 && phases_within(group0_change_edges, start, 4'b0001) && phases_within(group3_change_edges, start, 4'b0001);

    // scan_en as sampled at this frame's E0, both values while the change is too recent to be sure
    if (edge0 - scan_en_change_time >= 7.5 || scan_en_change_time > edge0)
      sampled.push_back(edge0 - scan_en_change_time >= 7.5 ? scan_en : scan_en_before);
    else begin
      sampled.push_back(scan_en_before);
      sampled.push_back(scan_en);
    end

    foreach (worlds[w])
      foreach (sampled[s]) begin
        bit fits;
        if (sampled[s] != worlds[w])
          fits = quiet_ok;
        else
          fits = worlds[w] ? shift_ok : capture_ok;
        foreach (next_worlds[n])
          if (next_worlds[n] == sampled[s])
            fits = 0;
        if (fits)
          next_worlds.push_back(sampled[s]);
      end
    if (next_worlds.size() == 0)
      fail($sformatf("test frame at edge %0d: group 2 edges at phases %s, group 0 %s, group 3 %s fit no mode for scan_en %b",
                     start, phase_list(ring_change_edges, start), phase_list(group0_change_edges, start),
                     phase_list(group3_change_edges, start), scan_en));
    worlds = next_worlds;
    if (ring_count == 0)
      frames_quiet++;
    else if (capture_ok && !shift_ok)
      frames_capture++;
    else
      frames_shift++;
    if (phases_within(ring_change_edges, start, 4'b0100) && ring_count == 1)
      shift_edges_seen++;
    drop_changes(next_start);
  endtask

  function automatic string phase_list(ref longint edges [$], input longint start);
    string text;
    text = "{";
    foreach (edges[i])
      if (edges[i] >= start && edges[i] < start + 4)
        text = {text, $sformatf(" %0d", edges[i] - start)};
    return {text, " }"};
  endfunction

  function automatic void drop_changes(longint limit);
    while (ring_change_edges.size() > 0 && ring_change_edges[0] < limit)
      void'(ring_change_edges.pop_front());
    while (group0_change_edges.size() > 0 && group0_change_edges[0] < limit)
      void'(group0_change_edges.pop_front());
    while (group3_change_edges.size() > 0 && group3_change_edges[0] < limit)
      void'(group3_change_edges.pop_front());
  endfunction

  // register outputs in test mode change only on their group's test clock edges
  task automatic note_change(ref longint edges [$], input string name);
    if (!test_record)
      return;
    if ($realtime != test_edge_time)
      fail($sformatf("%s changed %0.3f ns after a test_clk edge", name, $realtime - test_edge_time));
    if (edges.size() == 0 || edges[$] != test_cycle)
      edges.push_back(test_cycle);
  endtask

  always @(ring_out_valid or ring_out_data)
    note_change(ring_change_edges, "ring_out");

  always @(req_ready or fence_ready or fence_done)
    note_change(group0_change_edges, "a request or fence output");

  always @(flush_valid or flush_data)
    note_change(group3_change_edges, "a flush output");

  // Ring input in test mode: reply words, forwarded unchanged, with a new value every test_clk cycle
  bit         test_ring_pattern = 0;
  logic [7:0] test_ring_count = 0;

  always @(test_fall) begin
    if (test_ring_pattern) begin
      test_ring_count++;
      ring_in_valid = 1;
      ring_in_data = {4'hF, 1'b0, 1'b1, 1'b0, 1'b0, test_ring_count};
      scan_in = random.next();
    end
  end

  // Helpers for tests
  task automatic wait_cycles(int count);
    repeat (count) @(core_drive);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_drive);
  endtask

  task automatic push_request(logic [127:0] word, int delay = 0);
    request_entry_t entry;
    entry.word = word;
    entry.delay = delay;
    entry.with_fence = 0;
    entry.fence_class = 0;
    request_queue.push_back(entry);
  endtask

  task automatic push_request_with_fence(logic [127:0] word, logic [1:0] traffic_class);
    request_entry_t entry;
    entry.word = word;
    entry.delay = 0;
    entry.with_fence = 1;
    entry.fence_class = traffic_class;
    request_queue.push_back(entry);
  endtask

  task automatic wait_requests_sent(int limit = 200000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid) begin
      @(core_drive);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d requests not accepted in %0d cycles", request_queue.size() + req_valid, limit));
    end
  endtask

  // no requests pending and no flush offered for a while
  task automatic wait_quiet(int settle = 24, int limit = 100000);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < settle) begin
      @(core_drive);
      waited++;
      if (request_queue.size() == 0 && !req_valid && !traffic_on && !flush_valid && !fence_busy && !fence_valid)
        calm++;
      else
        calm = 0;
      if (waited > limit)
        fail($sformatf("block not quiet after %0d cycles", limit));
    end
  endtask

  task automatic fence(logic [1:0] traffic_class, bit wait_done = 1, int limit = 60000);
    int              waited;
    fence_queue.push_back(traffic_class);
    if (!wait_done)
      return;
    waited = 0;
    while (fence_queue.size() > 0 || fence_valid || fence_busy) begin
      @(core_drive);
      waited++;
      if (waited > limit)
        fail($sformatf("fence of class %0d not done within %0d cycles", traffic_class, limit));
    end
  endtask

  task automatic fence_all();
    for (int c = 0; c < 4; c++)
      fence(c);
  endtask

  // The host must be ready before the last request goes in, since a block full behind a stalled
  // host may refuse requests for good.
  task automatic drain_and_check();
    traffic_on = 0;
    host_mode = HOST_READY;
    wait_requests_sent();
    wait_quiet();
    fence_all();
    wait_quiet();
    check(model.drained());
    if (model.outstanding_addresses() != 0)
      fail($sformatf("%0d addresses outstanding after every class was fenced", model.outstanding_addresses()));
  endtask

  // model count behind a counter's low half
  function automatic longint unsigned model_count(logic [7:0] low_address);
    case (low_address)
      REG_REQUESTS_LOW: return model.requests;
      REG_FLUSHES_LOW:  return model.flushes + flush_deferred;
      default:          return model.merges;
    endcase
  endfunction

  // Low half of a counter, with the model's count before and after the read
  task automatic read_low(input logic [7:0] low_address, output logic [15:0] low, output longint unsigned floor,
                          output longint unsigned ceiling);
    ring_read(low_address, low);
    case (low_address)
      REG_REQUESTS_LOW: floor = ring_result_requests_before;
      REG_FLUSHES_LOW:  floor = ring_result_flushes_before;
      default:          floor = ring_result_merges_before;
    endcase
    ceiling = model_count(low_address);
  endtask

  // high half read later, which must belong to the value of the low read
  task automatic check_high(input logic [7:0] low_address, input logic [15:0] low, input longint unsigned floor,
                            input longint unsigned ceiling);
    logic [15:0] high;
    ring_read(low_address + 8'd1, high);
    if (!({high, low} >= floor && {high, low} <= ceiling))
      fail($sformatf("%s reads %04h %04h, the count was %0d to %0d at its low read", counter_name(low_address), high,
                     low, floor, ceiling));
  endtask

  // 32-bit counter, low half first
  task automatic read_counter(input logic [7:0] low_address, output logic [31:0] value, output longint unsigned floor,
                              output longint unsigned ceiling);
    logic [15:0] low;
    logic [15:0] high;
    read_low(low_address, low, floor, ceiling);
    ring_read(low_address + 8'd1, high);
    value = {high, low};
  endtask

  function automatic string counter_name(logic [7:0] low_address);
    case (low_address)
      REG_REQUESTS_LOW: return "REQUESTS";
      REG_FLUSHES_LOW:  return "FLUSHES";
      default:          return "MERGES";
    endcase
  endfunction

  // counters while traffic may run
  task automatic check_counters_live();
    logic [31:0]     value;
    longint unsigned floor;
    longint unsigned ceiling;
    logic [31:0]     merges;
    read_counter(REG_REQUESTS_LOW, value, floor, ceiling);
    if (value - floor[31:0] > ceiling[31:0] - floor[31:0])
      fail($sformatf("REQUESTS reads %0d, accepted requests were %0d to %0d", value, floor, ceiling));
    read_counter(REG_FLUSHES_LOW, value, floor, ceiling);
    if (value - floor[31:0] > ceiling[31:0] - floor[31:0])
      fail($sformatf("FLUSHES reads %0d, accepted flushes were %0d to %0d", value, floor, ceiling));
    read_counter(REG_MERGES_LOW, merges, floor, ceiling);
    if (merges > model.requests)
      fail($sformatf("MERGES reads %0d with %0d requests accepted", merges, model.requests));
    if (model.merges_exact && merges > ceiling)
      fail($sformatf("MERGES reads %0d, the tag arrays give %0d merges at most", merges, ceiling));
  endtask

  // counters and status with nothing outstanding
  task automatic check_registers_drained();
    logic [31:0]     value;
    longint unsigned floor;
    longint unsigned ceiling;
    logic [15:0]     fences;
    read_counter(REG_REQUESTS_LOW, value, floor, ceiling);
    if (value != model.requests[31:0])
      fail($sformatf("REQUESTS reads %0d, %0d requests accepted", value, model.requests));
    read_counter(REG_FLUSHES_LOW, value, floor, ceiling);
    if (value != model.flushes[31:0])
      fail($sformatf("FLUSHES reads %0d, %0d flushes accepted", value, model.flushes));
    read_counter(REG_MERGES_LOW, value, floor, ceiling);
    if (model.merges_exact && value != model.merges[31:0])
      fail($sformatf("MERGES reads %0d, the tag arrays give %0d merges", value, model.merges));
    if (!model.merges_exact && model.counts_exact && value != model.merges_when_drained())
      fail($sformatf("MERGES reads %0d, requests less flushes less dropped lines give %0d", value,
                     model.merges_when_drained()));
    ring_read(REG_FENCES, fences);
    if (fences != model.fences[15:0])
      fail($sformatf("FENCES reads %0d, %0d fences completed", fences, model.fences));
    expect_register(REG_PARITY_COUNT, parity_expected);
    expect_register(REG_STATUS, {10'd0, 1'b0, 1'b0, bist_failed_expected, bist_done_expected, 1'b0, 1'b0}, 16'hFFFE);
  endtask

  // until a frame pushed now leaves at the next ring cycle
  task automatic wait_ring_free();
    while (own_active || ring_own_queue.size() > 0 || ring_cycle + 1 < ring_next_header)
      @(core_drive);
  endtask

  // A counter read whose low half is taken shortly before the low half carries, so that the
  // high half is read after the carry and must still be the one held at the low read. We start
  // the frame once the model's count is lead short of the carry.
  task automatic carry_read(input logic [7:0] low_address, input longint unsigned carry, input longint unsigned lead);
    logic [31:0]     value;
    longint unsigned floor;
    longint unsigned ceiling;
    wait_ring_free();
    if (model_count(low_address) + lead / 2 >= carry)
      fail($sformatf("%s already at %0d when its carry read at %0d should start", counter_name(low_address),
                     model_count(low_address), carry));
    while (model_count(low_address) + lead < carry)
      @(core_drive);
    read_counter(low_address, value, floor, ceiling);
    if (value - floor[31:0] > ceiling[31:0] - floor[31:0])
      fail($sformatf("%s reads %04h %04h across its carry at %0d, the count was %0d to %0d at the low read",
                     counter_name(low_address), value[31:16], value[15:0], carry, floor, ceiling));
    if (value[15:0] < 16'hFF00 || value[31:16] != carry[31:16] - 16'd1)
      fail($sformatf("%s carry read took its low half at %04h %04h, not just before the carry at %0d",
                     counter_name(low_address), value[31:16], value[15:0], carry));
    $display("NOTE %s read %04h %04h across its carry, %0d counted %0d core cycles later", counter_name(low_address),
             value[31:16], value[15:0], model_count(low_address), core_cycle - own_core_cycle);
    carry_reads++;
  endtask

  longint unsigned carry_reads = 0;

  // Resets
  task automatic core_reset_pulse(int cycles = 8, real extra_ns = 0.0);
    #(random.below(1000) * core_period / 1000.0);
    core_rst_n = 0;
    trace("core reset falls");
    core_fall_cycle = core_cycle;
    core_drop_pending = 1;
    core_rise_cycle = -1;
    core_resets++;
    #(cycles * core_period + extra_ns);
    core_rst_n = 1;
    trace("core reset rises");
    core_rise_cycle = core_cycle;
    request_ready_seen = 0;
    fence_ready_seen = 0;
  endtask

  longint dropped_expectations [$];
  bit     ring_cancel_pending = 0;

  task automatic ring_reset_pulse(int cycles = 4, real extra_ns = 0.0);
    ring_reset_low = 1;
    ring_rst_n = 0;
    trace("ring reset falls");
    ring_fall_edge = ring_cycle;
    ring_resets++;
    ring_cancel_pending = 1;
    foreach (ring_expect[slot])
      if (slot > ring_fall_edge)
        dropped_expectations.push_back(slot);
    foreach (dropped_expectations[i])
      ring_expect.delete(dropped_expectations[i]);
    dropped_expectations.delete();
    #(cycles * 10.0 + extra_ns);
    ring_rst_n = 1;
    ring_rise_edge = ring_cycle;
    ring_reset_low = 0;
    if (ring_next_header < ring_rise_edge + 4)
      ring_next_header = ring_rise_edge + 4;
  endtask

  task automatic test_reset_pulse(int cycles = 8, real extra_ns = 0.0);
    test_rst_n = 0;
    trace("test reset falls");
    test_reset_low = 1;
    test_fall_cycle = test_cycle;
    test_frame_cycle = -1;
    test_resets++;
    #(cycles * 2.5 + extra_ns);
    test_rst_n = 1;
    test_reset_low = 0;
  endtask

  // all three resets from power-on, released in a random order
  task automatic power_on();
    int order [3];
    bit core_checks_wanted;
    core_fall_cycle = 0;
    ring_fall_edge = 0;
    ring_reset_low = 1;
    test_fall_cycle = 0;

    // At power-on the outputs mean nothing until the reset has passed its synchroniser (by the
    // fifth core edge), so the core monitor starts once the reset has acted.
    core_checks_wanted = core_checks;
    core_checks = 0;
    #60.0;
    core_checks = core_checks_wanted;
    for (int i = 0; i < 3; i++) begin
      #(random.below(8000) / 1000.0);
      case ((random.below(3) + i) % 3)
        0: if (!core_rst_n) begin core_rst_n = 1; core_rise_cycle = core_cycle; end
        1: if (!ring_rst_n) begin ring_rst_n = 1; ring_rise_edge = ring_cycle; ring_reset_low = 0; end
        default: if (!test_rst_n) begin test_rst_n = 1; test_reset_low = 0; end
      endcase
    end
    if (!core_rst_n) begin core_rst_n = 1; core_rise_cycle = core_cycle; end
    if (!ring_rst_n) begin ring_rst_n = 1; ring_rise_edge = ring_cycle; ring_reset_low = 0; end
    if (!test_rst_n) begin test_rst_n = 1; test_reset_low = 0; end
    ring_next_header = ring_rise_edge + 4;
    wait_ready();
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!(req_ready && fence_ready)) begin
      @(core_drive);
      waited++;
      if (waited > limit)
        fail($sformatf("req_ready %b and fence_ready %b not both high within %0d cycles (fence in progress %b, host mode %0d, flush_valid %b)",
                       req_ready, fence_ready, limit, fence_busy, host_mode, flush_valid));
    end
  endtask

  // Summary
  task automatic finish_pass();
    $display("SUMMARY test %s seed %0d: %0d requests, %0d flushes, %0d fences, %0d ring accesses, %0d forwarded frames",
             test_name, seed, model.total_requests, model.total_flushes, model.total_fences, ring_accesses, ring_forwards);
    $display("SUMMARY resets core %0d ring %0d test %0d, requests dropped by reset %0d, lines lost to parity %0d",
             core_resets, ring_resets, test_resets, model.dropped_by_reset, parity_lines_lost);
    $display("SUMMARY first-cycle accesses after a core reset: %0d requests, %0d fences; least spacing of frames to this node %0d",
             first_cycle_requests, first_cycle_fences, least_own_spacing);
    $display("SUMMARY hit latency checks %0d, STATUS seen with fence busy %0d and init busy %0d, raced ring reads with error replies %0d",
             hit_latency_checks, fence_status_seen, init_status_seen, raced_errors);
    $display("SUMMARY tag arrays: %0d evictions, %0d victims checked, %0d sets made unknown, %0d replacement rounds, %0d counter carry reads",
             model.evictions, model.victims_checked, model.unknown_sets, lru_checks, carry_reads);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  longint unsigned parity_lines_lost = 0;
  longint unsigned parity_expected = 0;

  initial begin : watchdog
    realtime limit;
    wait (clocks_configured);
    limit = 400000.0;
    if ($test$plusargs("watchdog_ns"))
      void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
  end

  // Stimulus pieces
  task automatic prefill();
    int slots [$];
    for (int i = 0; i < 2048; i++)
      slots.push_back(i);
    for (int i = slots.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random.below(i + 1);
      swap = slots[i];
      slots[i] = slots[j];
      slots[j] = swap;
    end
    foreach (slots[i])
      push_request(make_word(address_in(random, slots[i] % 4, (slots[i] / 4) % 256), traffic.pick_opcode(),
                             traffic.pick_class(), random.next()));
  endtask

  function automatic void boundary_values(logic [2:0] opcode, ref logic [63:0] values [$]);
    values.delete();
    case (opcode)
      OP_ADD:  values = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h1, 64'h0000_0000_FFFF_FFFF, 64'h1, 64'h8000_0000_0000_0000,
                          64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'h1, 64'hFFFF_FFFF_FFFF_FFFF,
                          64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3211};
      OP_AND:  values = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_0000_FFFF,
                          64'hFFFF_FFFF_FFFF_FFFE, 64'hF0F0_F0F0_F0F0_F0F0, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFF00_FFFF_FFFF_FFFF,
                          64'h0};
      OP_OR:   values = '{64'h0, 64'h1, 64'h8000_0000_0000_0000, 64'h0000_0001_0000_0000, 64'h0, 64'h0F0F_0000_0000_0000,
                          64'h0000_0000_0000_8000, 64'hFFFF_FFFF_FFFF_FFFF};
      OP_XOR:  values = '{64'hDEAD_BEEF_0123_4567, 64'hDEAD_BEEF_0123_4567, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1,
                          64'h8000_0000_0000_0000, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA, 64'h0};
      OP_SMIN: values = '{64'h0, 64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0001,
                          64'h8000_0000_0000_0001, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF,
                          64'hFFFF_FFFF_FFFF_FFFE, 64'h8000_0000_0000_0000};
      OP_SMAX: values = '{64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'h8000_0000_0000_0001,
                          64'h7FFF_FFFF_FFFF_FFFE, 64'h0000_0000_0000_0001, 64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF,
                          64'h7FFF_FFFF_FFFF_FFFF};
      OP_UMIN: values = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF,
                          64'h8000_0000_0000_0001, 64'h0000_0000_0000_0001, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1};
      default: values = '{64'h0, 64'h1, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF,
                          64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'h8000_0000_0000_0001};
    endcase
  endfunction

  // A hit on an idle bank must reach its data SRAM at the fifth core_clk edge after the handshake
  task automatic check_hit_latency(logic [127:0] word);
    realtime         written_before;
    longint unsigned requests_before;
    longint          handshake;
    longint          latency;
    logic [7:0]      set;
    set = word[71:64];
    wait_quiet();
    wait_cycles(30);
    written_before = amc_sram_pkg::data_write_time[set];
    requests_before = request_handshakes;
    handshake = -1;
    latency = -1;
    push_request(word);
    for (int i = 0; i < 60 && latency < 0; i++) begin
      @(core_drive);
      if (handshake < 0 && request_handshakes != requests_before)
        handshake = last_request_edge;
      if (handshake >= 0 && amc_sram_pkg::data_write_time[set] != written_before)
        latency = core_cycle - handshake;
    end
    if (latency != 5)
      fail($sformatf("hit on %s wrote its data SRAM %0d edges after the handshake, expected 5", describe(word), latency));
    hit_latency_checks++;
  endtask

  longint unsigned hit_latency_checks = 0;

  // flushes of a set conflict: the victim leaves before the line that evicted it
  task automatic set_conflict(logic [1:0] bank, logic [7:0] set, bit stall_host);
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    logic [1:0]  traffic_class;
    int          victim_position;
    int          third_position;
    first = address_in(random, bank, set);
    second = address_in(random, bank, set);
    third = address_in(random, bank, set);
    traffic_class = random.below(4);
    wait_quiet();
    flush_log.delete();
    flush_log_on = 1;
    push_request(make_word(first, OP_ADD, traffic_class, random.next()));
    push_request(make_word(second, OP_ADD, traffic_class, random.next()));
    wait_requests_sent();
    wait_quiet();
    if (flush_log.size() != 0)
      fail("two lines in an empty set gave a flush");
    if (stall_host)
      host_mode = HOST_STALL;
    push_request(make_word(third, OP_ADD, traffic_class, random.next()));
    wait_requests_sent();
    wait_cycles(20);
    if (stall_host) begin
      fence(traffic_class, 0);
      wait_cycles(40);
      host_mode = HOST_READY;
    end
    wait_quiet();
    fence(traffic_class);
    wait_quiet();
    flush_log_on = 0;
    victim_position = -1;
    third_position = -1;
    foreach (flush_log[i]) begin
      if (victim_position < 0 && (flush_log[i] == first || flush_log[i] == second))
        victim_position = i;
      if (flush_log[i] == third)
        third_position = i;
    end
    if (flush_log.size() != 3 || victim_position != 0 || third_position < 0)
      fail($sformatf("set conflict in bank %0d set %02h gave %0d flushes, victim at %0d, new line at %0d", bank, set,
                     flush_log.size(), victim_position, third_position));
  endtask

  // Least recently used replacement in one set, with hits between the misses and fence sweeps that
  // pass the set, flush one of its lines, or leave it alone. Each step must flush exactly the listed
  // lines of the set, in order.
  logic [47:0] lru_addresses [10];
  logic [2:0]  lru_opcodes [10];

  task automatic lru_send(int index, logic [1:0] traffic_class);
    push_request(make_word(lru_addresses[index], lru_opcodes[index], traffic_class,
                           operand_for(random, lru_opcodes[index])));
  endtask

  task automatic lru_expect(string step, int expected [$]);
    int seen [$];
    wait_requests_sent();
    wait_quiet();
    foreach (flush_log[i])
      foreach (lru_addresses[k])
        if (flush_log[i] == lru_addresses[k])
          seen.push_back(k);
    flush_log.delete();
    if (seen != expected)
      fail($sformatf("%s: the set flushed lines %p, expected %p (A is 0)", step, seen, expected));
  endtask

  task automatic replacement_round(logic [1:0] bank, logic [7:0] set);
    for (int i = 0; i < 10; i++) begin
      lru_addresses[i] = address_in(random, bank, set);
      lru_opcodes[i] = random.below(8);
    end
    host_mode = HOST_READY;
    wait_quiet();
    flush_log.delete();
    flush_log_on = 1;

    // A and B fill ways 0 and 1, a hit on A leaves B least recent
    lru_send(0, 0);
    lru_send(1, 1);
    lru_expect("A and B into an empty set", '{});
    lru_send(0, 0);
    lru_send(2, 2);
    lru_expect("C after a hit on A", '{1});
    lru_send(3, 3);
    lru_expect("D after C", '{0});
    lru_send(2, 2);
    lru_send(4, 0);
    lru_expect("E after a hit on C", '{3});

    // E and C held, a sweep of another class passes, the bit stays on E and then on C
    lru_send(2, 2);
    lru_expect("a hit on C", '{});
    fence(1);
    lru_send(5, 3);
    lru_expect("F after a sweep that left the set alone", '{4});
    fence(1);
    lru_send(6, 1);
    lru_expect("G after a second sweep", '{2});

    // F and G held with F least recent, a sweep flushes G, so H takes G's way and not F's
    lru_send(6, 1);
    lru_expect("a hit on G", '{});
    fence(1);
    lru_expect("the sweep of G's class", '{6});
    lru_send(7, 2);
    lru_expect("H into the way of G", '{});
    lru_send(8, 0);
    lru_expect("I after H", '{5});

    // a change of class on H flushes it and counts as its use, so J evicts I
    lru_send(7, 3);
    lru_expect("H with another class", '{7});
    lru_send(9, 1);
    lru_expect("J after the change on H", '{8});
    flush_log_on = 0;
    lru_checks++;
  endtask

  longint unsigned lru_checks = 0;

  // Directed tests from the counterexamples of the protocol models. Each ends drained, with the
  // reference model's checks on every flush and fence_done on top of its own expectation.

  // B0(set): bank 0, with bit 8 or 9 set so that both folds give 0
  function automatic logic [47:0] bank0_address(logic [7:0] set);
    logic [47:0] address;
    logic [1:0]  fold;
    address = {40'd0, set};
    fold = bank_of(address);
    address[8] = fold[0];
    address[9] = fold[1];
    return address;
  endfunction

  task automatic directed_start(string name);
    directed_name = name;
    flush_words.delete();
    flush_word_edges.delete();
    request_edges.delete();
    flush_word_log_on = 1;
  endtask

  task automatic directed_pass(string detail);
    flush_word_log_on = 0;
    $display("DIRECTED %s pass (%s)", directed_name, detail);
    directed_name = "";
  endtask

  function automatic bit is_unit_flush(logic [127:0] word, logic [47:0] address, logic [2:0] opcode,
                                       logic [1:0] traffic_class);
    return word[111:64] == address && word[114:112] == opcode && word[116:115] == traffic_class && word[63:0] == 64'd1;
  endfunction

  // flushes of one address that alternate add 1 class 0 and xor 1 class 1, from add
  task automatic check_alternating(logic [47:0] address, longint unsigned expected);
    longint unsigned seen;
    seen = 0;
    foreach (flush_words[i])
      if (flush_words[i][111:64] == address) begin
        if (!is_unit_flush(flush_words[i], address, seen % 2 ? OP_XOR : OP_ADD, seen % 2))
          fail($sformatf("flush %0d of %012h is %s, expected %s class %0d value 1", seen, address,
                         describe(flush_words[i]), seen % 2 ? "xor" : "add", seen % 2));
        seen++;
      end
    if (seen != expected)
      fail($sformatf("%0d flushes of %012h for %0d requests that each replace the last", seen, address, expected));
  endtask

  // Fence class 0 in cycle 0, then add 1 class 0 to B0(first_set) up to B0(255), one a cycle from
  // cycle 1, each a set ahead of the sweep. With preload the sets first hold add preload lines, so
  // every request merges just ahead of the sweep.
  task automatic forward_round(int first_set, logic [63:0] preload);
    logic [63:0] expected [256];
    longint      first_edge;
    bit          flushed [256];
    host_mode = HOST_READY;
    request_per_mille = 1000;
    wait_quiet();
    for (int set = first_set; set < 256; set++)
      expected[set] = model.settled_value(bank0_address(set)) + preload + 64'd1;
    if (preload != 0) begin
      for (int set = first_set; set < 256; set++)
        push_request(make_word(bank0_address(set), OP_ADD, 0, preload));
      wait_requests_sent();
      wait_quiet();
    end
    wait_ready();
    flush_words.delete();
    request_edges.delete();
    fence(0, 0);
    for (int set = first_set; set < 256; set++)
      push_request(make_word(bank0_address(set), OP_ADD, 0, 64'd1), set == first_set ? 1 : 0);
    wait_requests_sent();
    wait_fences_done();
    first_edge = request_edges.size() > 0 ? request_edges[0] : -1;
    if (first_edge != fence_accept_edge + 1)
      fail($sformatf("first request of the stream accepted at edge %0d, the fence at %0d", first_edge,
                     fence_accept_edge));

    // every line held before the fence left ahead of fence_done
    if (preload != 0) begin
      for (int set = 0; set < 256; set++)
        flushed[set] = 0;
      for (int i = 0; i < fence_done_flush_count; i++)
        if (flush_words[i][111:64] == bank0_address(flush_words[i][71:64]) && flush_words[i][116:115] == 0)
          flushed[flush_words[i][71:64]] = 1;
      for (int set = first_set; set < 256; set++)
        if (!flushed[set])
          fail($sformatf("fence_done before the class 0 line of %012h held at the fence was flushed", bank0_address(set)));
    end
    drain_and_check();
    for (int set = first_set; set < 256; set++)
      if (model.settled_value(bank0_address(set)) != expected[set])
        fail($sformatf("host memory at %012h is %016h, expected %016h", bank0_address(set),
                       model.settled_value(bank0_address(set)), expected[set]));
  endtask

  task automatic forward_sweep_push();
    directed_start("forward_sweep_push");
    forward_round(1, 64'd0);
    forward_round(2, 64'd0);
    forward_round(1, 64'd5);
    directed_pass("streams from B0(1) and B0(2) behind a class 0 fence, and +1 onto +5 lines");
  endtask

  // Requests to 0x000 alternating add 1 class 0 and xor 1 class 1 with the host stalled, until
  // req_ready has stayed low for 20 cycles. The bench can't set FLUSH_DEPTH, so this runs at the
  // design's own depth only.
  task automatic credit_in_flight();
    longint unsigned requests_before;
    longint unsigned filled;
    int              low;
    int              waited;
    directed_start("credit_in_flight");
    host_mode = HOST_READY;
    request_per_mille = 1000;
    wait_quiet();
    host_mode = HOST_STALL;
    wait_cycles(2);
    requests_before = request_handshakes;
    for (int i = 0; i < 400; i++)
      push_request(make_word(48'h0, i % 2 ? OP_XOR : OP_ADD, i % 2, 64'd1));
    low = 0;
    waited = 0;
    while (low < 20) begin
      @(core_drive);
      low = req_ready ? 0 : low + 1;
      waited++;
      if (waited > 2000)
        fail("req_ready never stayed low for 20 cycles with the host stalled");
    end
    filled = request_handshakes - requests_before;
    request_queue.delete();
    host_mode = HOST_READY;
    drain_and_check();
    check_alternating(48'h0, request_handshakes - requests_before);
    directed_pass($sformatf("%0d requests in before req_ready stayed low, at the design's own FLUSH_DEPTH", filled));
  endtask

  // Same stream with the host ready every second cycle and a class 1 fence after 20 cycles. The
  // sweep must get its turns, so fence_done comes while the stream still runs.
  task automatic sweep_turn();
    longint unsigned requests_before;
    longint          started;
    longint          took;
    directed_start("sweep_turn");
    host_mode = HOST_READY;
    request_per_mille = 1000;
    wait_quiet();
    host_mode = HOST_ALTERNATE;
    requests_before = request_handshakes;
    for (int i = 0; i < 2400; i++)
      push_request(make_word(48'h0, i % 2 ? OP_XOR : OP_ADD, i % 2, 64'd1));
    wait_cycles(20);
    fence(1, 0);
    wait_fence_started();
    started = fence_accept_edge;
    while (fence_busy) begin
      @(core_drive);
      if (fence_busy && core_cycle - started >= 2048)
        fail("no fence_done 2,048 cycles after a class 1 fence under the alternating stream, the sweep is starved");
    end
    if (request_queue.size() == 0 || fence_done_edge - last_request_edge > 16)
      fail($sformatf("stream stopped before fence_done (%0d requests left, last accepted at %0d, fence_done at %0d)",
                     request_queue.size(), last_request_edge, fence_done_edge));
    took = fence_done_edge - started;
    request_queue.delete();
    drain_and_check();
    check_alternating(48'h0, request_handshakes - requests_before);
    directed_pass($sformatf("fence_done %0d cycles after the fence, with the stream running", took));
  endtask

  // 0x000 and 0x500 fill set 0 of bank 0, then 0xA00, 0xF00 and 0x000 in three consecutive cycles.
  // Each evicts the least recent line, never the one written just before.
  task automatic victims_round(bit spaced);
    logic [47:0] addresses [5];
    logic [47:0] victims [3];
    int          found [3];
    addresses = '{48'h000, 48'h500, 48'hA00, 48'hF00, 48'h000};
    victims = '{48'h000, 48'h500, 48'hA00};
    host_mode = HOST_READY;
    request_per_mille = 1000;
    wait_quiet();
    flush_words.delete();
    request_edges.delete();
    for (int i = 0; i < 5; i++) begin
      push_request(make_word(addresses[i], OP_ADD, 0, 64'd1));
      if (spaced && i == 1) begin
        wait_requests_sent();
        wait_quiet();
      end
    end
    wait_requests_sent();
    wait_quiet();
    if (request_edges.size() != 5 || request_edges[4] != request_edges[2] + 2)
      fail($sformatf("the three misses were not accepted in consecutive cycles (%p)", request_edges));
    found = '{0, 0, 0};
    foreach (flush_words[i]) begin
      int match;
      match = -1;
      for (int v = 0; v < 3; v++)
        if (is_unit_flush(flush_words[i], victims[v], OP_ADD, 0))
          match = v;
      if (match < 0)
        fail($sformatf("set 0 of bank 0 flushed %s, the victims are 000, 500 and A00 with value 1", describe(flush_words[i])));
      found[match]++;
    end
    if (found[0] != 1 || found[1] != 1 || found[2] != 1)
      fail($sformatf("victims 000, 500 and A00 flushed %p times", found));
    flush_words.delete();
    drain_and_check();
    if (flush_words.size() != 2
        || !(is_unit_flush(flush_words[0], 48'h000, OP_ADD, 0) && is_unit_flush(flush_words[1], 48'hF00, OP_ADD, 0)
             || is_unit_flush(flush_words[0], 48'hF00, OP_ADD, 0) && is_unit_flush(flush_words[1], 48'h000, OP_ADD, 0)))
      fail($sformatf("the fences gave %0d flushes, expected 000 and F00 with value 1", flush_words.size()));
  endtask

  task automatic victims_full_set();
    directed_start("victims_full_set");
    victims_round(1);
    victims_round(0);
    directed_pass("spaced and back to back");
  endtask

  // A class 0 fence while the class 0 result of 0x000 waits in the output stage behind a stalled
  // host, then a second class 0 fence at once
  task automatic fence_output_stage();
    longint first_took;
    longint second_took;
    longint started;
    bit     found [2];
    host_mode = HOST_READY;
    wait_quiet();
    directed_start("fence_output_stage");
    host_mode = HOST_STALL;
    wait_cycles(2);
    push_request(make_word(48'h000, OP_ADD, 0, 64'd1));
    push_request(make_word(48'h500, OP_ADD, 0, 64'd1));
    push_request(make_word(48'h000, OP_XOR, 1, 64'd1));
    wait_requests_sent();
    wait_cycles(10);
    if (!flush_valid || !is_unit_flush(flush_data, 48'h000, OP_ADD, 0))
      fail($sformatf("class 0 result of 000 not offered after the xor replaced it (flush_valid %b, %s)", flush_valid,
                     describe(flush_data)));
    fence(0, 0);
    wait_fence_started();
    started = fence_accept_edge;
    wait_cycles(30);
    if (!fence_busy)
      fail("fence_done with the host stalled");
    host_mode = HOST_READY;
    wait_fences_done();
    first_took = fence_done_edge - started;
    found = '{0, 0};
    for (int i = 0; i < fence_done_flush_count; i++) begin
      if (is_unit_flush(flush_words[i], 48'h000, OP_ADD, 0))
        found[0] = 1;
      if (is_unit_flush(flush_words[i], 48'h500, OP_ADD, 0))
        found[1] = 1;
    end
    if (!found[0] || !found[1])
      fail($sformatf("fence_done with the class 0 flushes of 000 %0s and of 500 %0s", found[0] ? "accepted" : "missing",
                     found[1] ? "accepted" : "missing"));

    // A fence must sweep all 256 tag words of each bank through its single-port tag macro
    fence(0, 0);
    wait_fence_started();
    started = fence_accept_edge;
    wait_fences_done();
    second_took = fence_done_edge - started;
    if (second_took < 256)
      fail($sformatf("second class 0 fence done %0d cycles after its handshake, too soon for its own sweep", second_took));
    drain_and_check();
    directed_pass($sformatf("fence_done %0d cycles after the first fence, %0d after the second", first_took,
                            second_took));
  endtask

  // A line of class 0 cached as the BIST starts. A request held at the port through the BIST must
  // wait for its end and then allocate afresh.
  task automatic bist_entry();
    logic [127:0] word;
    longint       duration;
    longint       flush_edge;
    longint       held_edge;
    int           flushes_before_fence;
    host_mode = HOST_READY;
    wait_quiet();
    directed_start("bist_entry");
    fence_all();
    word = make_word(48'h000, OP_ADD, 0, 64'd1);
    push_request(word);
    wait_requests_sent();
    wait_cycles(8);
    march_base = amc_sram_pkg::data_writes;
    march_edge = -1;
    march_watch = 1;
    run_bist(0, 0, duration, 1, 1, word);
    wait_requests_sent();
    march_watch = 0;
    held_edge = last_request_edge;
    if (held_edge <= bist_end_cycle)
      fail($sformatf("request held through the BIST accepted at edge %0d, the BIST ended at %0d", held_edge,
                     bist_end_cycle));
    if (march_edge < 0)
      fail("no data SRAM write seen during the BIST");
    flush_edge = -1;
    foreach (flush_words[i])
      if (flush_words[i][111:64] == 48'h000) begin
        if (flush_edge >= 0 || !is_unit_flush(flush_words[i], 48'h000, OP_ADD, 0))
          fail($sformatf("BIST drain flushed %s", describe(flush_words[i])));
        flush_edge = flush_word_edges[i];
      end
    if (flush_edge < 0 || flush_edge > march_edge)
      fail($sformatf("flush of 000 accepted at edge %0d, the march wrote its first word at %0d", flush_edge, march_edge));
    flushes_before_fence = flush_words.size();
    fence(0);
    if (flush_words.size() != flushes_before_fence + 1 || !is_unit_flush(flush_words[flushes_before_fence], 48'h000, OP_ADD, 0))
      fail("add 1 to 000 after the BIST did not leave as one flush of 1 at the next fence");
    drain_and_check();
    directed_pass($sformatf("flush %0d cycles before the march, BIST %0d cycles", march_edge - flush_edge, duration));
  endtask

  // Workload: full rate over all banks, every request missing, host always ready
  task automatic test_workload();
    longint unsigned requests_start;
    longint unsigned flushes_start;
    int              window;
    real             request_rate;
    real             flush_rate;
    power_on();
    host_mode = HOST_READY;
    request_per_mille = 1000;
    traffic.fresh = 1;

    // warm-up: both ways of every set, then fresh misses
    prefill();
    wait_requests_sent();
    traffic_on = 1;
    wait_cycles(500);

    // measured window
    window = 4000;
    requests_start = request_handshakes;
    flushes_start = flush_handshakes;
    wait_cycles(window);
    request_rate = (request_handshakes - requests_start) * 1000.0 / window;
    flush_rate = (flush_handshakes - flushes_start) * 1000.0 / window;
    traffic_on = 0;
    $display("FIGURE requests_per_kcycle %0.1f", request_rate);
    $display("FIGURE flushes_per_kcycle %0.1f", flush_rate);
    if (request_rate < 990.0 || flush_rate < 990.0)
      fail($sformatf("sustained rate %0.1f requests and %0.1f flushes per 1,000 cycles, below 990", request_rate,
                     flush_rate));

    drain_and_check();
    check_registers_drained();

    // idle window for idle power
    wait_quiet();
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_cycles(400);
    if (flush_valid || flush_handshakes != model.total_flushes)
      fail("flush activity in the idle window");
    $display("FIGURE idle_end_ns %0.0f", $realtime);
  endtask

  // Merges of every opcode, live opcode and class changes, set conflicts, replacement, hit latency
  task automatic test_merge();
    logic [63:0] values [$];
    logic [47:0] address;
    logic [2:0]  opcode;
    logic [1:0]  traffic_class;
    power_on();
    host_mode = HOST_READY;
    victims_full_set();

    // every opcode with its boundary values, back to back and then spaced
    for (int op = 0; op < 8; op++) begin
      address = traffic.fresh_address();
      boundary_values(op, values);
      foreach (values[i])
        push_request(make_word(address, op, op % 4, values[i]), i < 5 ? 0 : i - 4);
    end
    wait_requests_sent();
    drain_and_check();

    // the same, interleaved over two addresses of one set
    for (int op = 0; op < 8; op++) begin
      logic [47:0] partner;
      logic [1:0]  bank;
      bank = random.below(4);
      address = address_in(random, bank, op * 17);
      partner = address_in(random, bank, op * 17);
      boundary_values(op, values);
      foreach (values[i]) begin
        push_request(make_word(address, op, 0, values[i]), random.below(3));
        push_request(make_word(partner, op, 0, ~values[i]), random.below(2));
      end
    end
    wait_requests_sent();
    drain_and_check();

    // opcode and class changes on a live line
    for (int round = 0; round < 4; round++) begin
      address = traffic.fresh_address();
      for (int i = 0; i < 3; i++) push_request(make_word(address, OP_ADD, 0, random.next()), round);
      for (int i = 0; i < 2; i++) push_request(make_word(address, OP_XOR, 0, random.next()), round);
      for (int i = 0; i < 2; i++) push_request(make_word(address, OP_ADD, 1, random.next()), round);
      for (int i = 0; i < 2; i++) push_request(make_word(address, OP_ADD, 0, random.next()), round);
      push_request(make_word(address, OP_SMIN, 2, random.next()), round);
      for (int i = 0; i < 2; i++) push_request(make_word(address, OP_UMAX, 2, random.next()), round);
      for (int i = 0; i < 30; i++) begin
        opcode = random.chance(500) ? OP_ADD : (random.chance(500) ? OP_XOR : OP_SMAX);
        traffic_class = random.below(2);
        push_request(make_word(address, opcode, traffic_class, operand_for(random, opcode)), random.below(4));
      end
      if (round == 3)
        host_mode = HOST_RANDOM;
      wait_requests_sent();
      drain_and_check();
    end

    // set conflicts, three addresses in one set of one bank
    for (int round = 0; round < 6; round++)
      set_conflict(random.below(4), random.below(256), round % 2);
    drain_and_check();
    for (int round = 0; round < 4; round++)
      replacement_round(round, random.below(256));
    drain_and_check();
    traffic.fresh = 0;
    traffic.pool.delete();
    traffic.pool_opcode.delete();
    traffic.pool_class.delete();
    begin
      logic [1:0] bank;
      logic [7:0] set;
      bank = random.below(4);
      set = random.below(256);
      for (int i = 0; i < 4; i++)
        traffic.add_to_pool(address_in(random, bank, set));
    end
    traffic.opcode_change = 100;
    traffic.class_change = 100;
    traffic.fresh_in_pool = 0;
    host_mode = HOST_RANDOM;
    host_per_mille = 600;
    request_per_mille = 1000;
    traffic_on = 1;
    wait_cycles(600);
    drain_and_check();

    // hit latency on idle banks, both ways of a set
    host_mode = HOST_READY;
    for (int round = 0; round < 8; round++) begin
      logic [47:0] other;
      logic [1:0]  bank;
      logic [7:0]  set;
      bank = round % 4;
      set = random.below(256);
      address = address_in(random, bank, set);
      other = address_in(random, bank, set);
      opcode = random.below(8);
      traffic_class = random.below(4);
      push_request(make_word(address, opcode, traffic_class, operand_for(random, opcode)));
      if (round >= 4)
        push_request(make_word(other, opcode, traffic_class, operand_for(random, opcode)));
      check_hit_latency(make_word(address, opcode, traffic_class, operand_for(random, opcode)));
      if (round >= 4)
        check_hit_latency(make_word(other, opcode, traffic_class, operand_for(random, opcode)));
    end
    drain_and_check();

    // merge-heavy random traffic with fences on the way
    traffic.fresh = 0;
    traffic.make_pool(32, 8);
    traffic.opcode_change = 30;
    traffic.class_change = 20;
    traffic.fresh_in_pool = 100;
    host_mode = HOST_RANDOM;
    host_per_mille = 700;
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      request_per_mille = (phase % 3 == 0) ? 1000 : (phase % 3 == 1 ? 700 : 300);
      wait_cycles(500);
      fence(random.below(4), 0);
    end
    drain_and_check();
    check_registers_drained();
  endtask

  // STATUS while a fence is known to run for the whole access
  task automatic check_fence_status();
    logic [15:0] value;
    longint      accepted;
    bit          busy_before;
    busy_before = fence_busy;
    accepted = fence_accept_edge;
    ring_read(REG_STATUS, value);
    if (busy_before && fence_busy && fence_accept_edge == accepted && own_core_cycle > accepted + 4 && !value[STATUS_FENCE_BUSY])
      fail($sformatf("STATUS %04h without fence in progress during a fence", value));
    if (value[STATUS_FENCE_BUSY])
      fence_status_seen++;
  endtask

  longint unsigned fence_status_seen = 0;

  // Fences on an idle cache, around traffic, in the same cycle as a request, under missing traffic
  task automatic test_fence();
    longint unsigned flushes_before;
    logic [47:0]     address;
    logic [47:0]     lines [$];
    logic [1:0]      traffic_class;
    power_on();

    // idle cache, every class
    flushes_before = flush_handshakes;
    for (int c = 0; c < 4; c++)
      fence(c, 1, 4000);
    wait_cycles(50);
    fence(random.below(4), 1, 4000);
    if (flush_handshakes != flushes_before)
      fail("a fence on an empty cache gave a flush");

    // directed tests from the protocol models
    forward_sweep_push();
    sweep_turn();
    fence_output_stage();

    // traffic before, after and in the same cycle as fences
    traffic.fresh = 0;
    traffic.make_pool(48, 24);
    traffic.fresh_in_pool = 300;
    host_mode = HOST_RANDOM;
    host_per_mille = 800;
    request_per_mille = 800;
    traffic_on = 1;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(random.range(20, 300));
      traffic_class = random.below(4);
      if (i % 3 == 0) begin
        logic [127:0] word;
        word = traffic.next();
        word[116:115] = traffic_class;
        push_request_with_fence(word, traffic_class);
      end else begin
        fence(traffic_class, 0);
      end
      wait_fence_started();
    end
    wait_fences_done();
    drain_and_check();

    // the request of the same cycle is flushed by the fence, on a live line and on a new one
    traffic_on = 0;
    host_mode = HOST_READY;
    for (int c = 0; c < 4; c++) begin
      address = traffic.fresh_address();
      push_request(make_word(address, OP_ADD, c, 64'd5));
      wait_requests_sent();
      wait_cycles(c * 3);
      push_request_with_fence(make_word(address, OP_ADD, c, 64'd3), c);
      push_request_with_fence(make_word(traffic.fresh_address(), OP_UMAX, c, random.next()), c);
      wait_requests_sent();
      wait_fences_done();
      wait_cycles(2);
      if (model.outstanding_addresses() != 0)
        fail("request accepted with its fence not flushed by it");
    end

    // a merge into a line just before the sweep reads its set, at every offset
    for (int offset = 0; offset < 24; offset++) begin
      traffic_class = offset % 4;
      address = address_in(random, random.below(4), offset % 4);
      push_request(make_word(address, OP_ADD, traffic_class, 64'd5));
      wait_requests_sent();
      wait_quiet();
      fence(traffic_class, 0);
      push_request(make_word(address, OP_ADD, traffic_class, 64'd3), offset / 2);
      push_request(make_word(address, OP_ADD, traffic_class, 64'd7), offset % 3);
      wait_requests_sent();
      wait_fences_done();
    end
    drain_and_check();

    // same-set traffic of the fenced class and others while the sweep runs
    for (int round = 0; round < 2; round++) begin
      traffic_class = random.below(4);
      lines.delete();
      traffic.pool.delete();
      traffic.pool_opcode.delete();
      traffic.pool_class.delete();
      for (int set = 0; set < 256; set++) begin
        address = address_in(random, random.below(4), set);
        lines.push_back(address);
        traffic.pool.push_back(address);
        traffic.pool_opcode.push_back(random.below(8));
        traffic.pool_class.push_back(random.chance(600) ? traffic_class : random.below(4));
        push_request(make_word(address, traffic.pool_opcode[$], traffic.pool_class[$], random.next()));
      end
      host_mode = HOST_READY;
      wait_requests_sent();
      traffic.fresh = 0;
      traffic.fresh_in_pool = 50;
      traffic.opcode_change = 20;
      traffic.class_change = 20;
      request_per_mille = 1000;
      host_mode = HOST_RANDOM;
      host_per_mille = 850;
      traffic_on = 1;
      fence(traffic_class, 0);
      wait_fence_started();
      while (fence_busy) begin
        wait_cycles(100);
        if (fence_busy)
          check_fence_status();
      end
      traffic_on = 0;
      drain_and_check();
    end

    // continuous missing traffic, host taking every second cycle: each fence must end
    traffic.fresh = 1;
    host_mode = HOST_ALTERNATE;
    request_per_mille = 1000;
    traffic_on = 1;
    wait_cycles(3000);
    for (int c = 0; c < 4; c++) begin
      longint started;
      started = core_cycle;
      fence(c, 0);
      wait_fence_started();
      check_fence_status();
      fence(c, 1, 40000);
      $display("NOTE fence of class %0d under missing traffic with the host at half rate took %0d cycles", c,
               core_cycle - started);
    end
    traffic_on = 0;

    // two fences back to back, the second waits for the first
    traffic.fresh = 0;
    traffic.make_pool(16, 16);
    traffic_on = 1;
    host_mode = HOST_RANDOM;
    wait_cycles(300);
    fence(1, 0);
    fence(2, 0);
    fence(1, 0);
    wait_fences_done();
    drain_and_check();
    check_registers_drained();
  endtask

  // Host back-pressure: stalls that fill any buffer of 4 to 8 entries, random and half-rate hosts
  task automatic test_backpressure();
    logic [47:0]     first;
    logic [47:0]     second;
    logic [47:0]     third;
    logic [1:0]      bank;
    logic [7:0]      set;
    longint unsigned flushes_before;
    power_on();
    credit_in_flight();
    host_mode = HOST_READY;
    request_per_mille = 1000;
    traffic.fresh = 1;
    prefill();
    wait_requests_sent();

    // long stalls under full-rate misses, then drain
    traffic_on = 1;
    for (int round = 0; round < 5; round++) begin
      int stall;
      stall = random.range(40, 400);
      host_mode = HOST_STALL;
      wait_cycles(stall);
      if (req_ready && stall > 60)
        fail($sformatf("req_ready still high after the host stalled %0d cycles with every request missing", stall));
      host_mode = HOST_READY;
      wait_cycles(random.range(20, 300));
    end

    // one bank at a time under stalls
    for (int round = 0; round < 4; round++) begin
      traffic.bank_mask = 1 << round;
      host_mode = HOST_STALL;
      wait_cycles(random.range(30, 120));
      host_mode = HOST_RANDOM;
      host_per_mille = 300;
      wait_cycles(200);
    end
    traffic.bank_mask = 4'hF;

    // random and every-second-cycle hosts, with short stalls between
    for (int round = 0; round < 6; round++) begin
      host_mode = (round % 3 == 2) ? HOST_ALTERNATE : HOST_RANDOM;
      host_per_mille = (round % 3 == 0) ? 250 : 650;
      request_per_mille = round < 3 ? 1000 : 600;
      wait_cycles(500);
      host_mode = HOST_STALL;
      wait_cycles(random.range(1, 12));
    end
    traffic_on = 0;
    request_per_mille = 1000;
    drain_and_check();

    // eviction into one bank, then nothing more for that bank while the host stalls
    for (int round = 0; round < 4; round++) begin
      bank = round;
      set = random.below(256);
      first = address_in(random, bank, set);
      second = address_in(random, bank, set);
      third = address_in(random, bank, set);
      host_mode = HOST_READY;
      push_request(make_word(first, OP_ADD, 0, random.next()));
      push_request(make_word(second, OP_ADD, 0, random.next()));
      wait_requests_sent();
      wait_quiet();
      host_mode = HOST_STALL;
      push_request(make_word(third, OP_ADD, 0, random.next()));
      wait_requests_sent();
      if (round % 2) begin
        traffic.fresh = 1;
        traffic.bank_mask = 4'hF & ~(1 << bank);
        traffic_on = 1;
        wait_cycles(150);
        traffic_on = 0;
        traffic.bank_mask = 4'hF;
      end
      wait_cycles(300);
      flushes_before = flush_handshakes;
      host_mode = (round < 2) ? HOST_READY : HOST_ALTERNATE;
      wait_quiet();
      if (round % 2 == 0 && flush_handshakes != flushes_before + 1)
        fail($sformatf("one eviction into idle bank %0d gave %0d flushes", bank, flush_handshakes - flushes_before));
    end
    drain_and_check();
    check_registers_drained();
  endtask

  task automatic wait_fences_done(int limit = 100000);
    int waited;
    waited = 0;
    while (fence_queue.size() > 0 || fence_valid || fence_busy) begin
      @(core_drive);
      waited++;
      if (waited > limit)
        fail($sformatf("fences not done within %0d cycles", limit));
    end
  endtask

  task automatic wait_fence_started();
    while (fence_queue.size() > 0 || fence_valid)
      @(core_drive);
  endtask

  // Full-rate traffic that takes REQUESTS and FLUSHES past 65,536 on misses, then after a counter
  // clear REQUESTS and MERGES on merges, with every counter read across its carry. Lines resident
  // in sets 0 to 63 give the merges, misses in the other sets the flushes. Every request either
  // merges or leaves in exactly one flush, so the two stages need about 140,000 cycles together.
  task automatic counter_wrap();
    logic [15:0]     low [3];
    longint unsigned floor [3];
    longint unsigned ceiling [3];
    longint unsigned launch;
    longint unsigned latency;
    traffic.fresh = 0;
    traffic.set_floor = 64;
    traffic.make_resident_pool();
    traffic.opcode_change = 0;
    traffic.class_change = 0;
    traffic.fresh_in_pool = 950;
    host_mode = HOST_READY;
    request_per_mille = 1000;
    ring_forward_per_mille = 0;
    traffic_on = 1;
    wait_cycles(2000);

    // cycles from starting a frame to the core sampling the counter, at a request a cycle
    wait_ring_free();
    launch = model.requests;
    ring_read(REG_REQUESTS_LOW, low[0]);
    latency = 16'(low[0] - launch[15:0]);
    $display("NOTE a counter read samples about %0d core cycles after its frame starts", latency);
    if (latency > 100)
      fail($sformatf("counter read sampled %0d requests after its frame started", latency));

    // misses: REQUESTS and then FLUSHES carry
    carry_read(REG_REQUESTS_LOW, 64'd65536, latency + 40);
    carry_read(REG_FLUSHES_LOW, 64'd65536, (latency + 40) * 95 / 100);

    // each counter keeps its own high half, here 1, 1 and 0
    read_low(REG_REQUESTS_LOW, low[0], floor[0], ceiling[0]);
    read_low(REG_FLUSHES_LOW, low[1], floor[1], ceiling[1]);
    read_low(REG_MERGES_LOW, low[2], floor[2], ceiling[2]);
    check_high(REG_MERGES_LOW, low[2], floor[2], ceiling[2]);
    check_high(REG_REQUESTS_LOW, low[0], floor[0], ceiling[0]);
    check_high(REG_FLUSHES_LOW, low[1], floor[1], ceiling[1]);
    traffic_on = 0;
    drain_and_check();
    check_registers_drained();

    // the clear empties the holding registers, which hold 1, 1 and 0 here
    ring_write(REG_CONTROL, 16'h0002);
    model.clear_counters();
    expect_register(REG_REQUESTS_HIGH, 16'h0);
    expect_register(REG_FLUSHES_HIGH, 16'h0);
    expect_register(REG_MERGES_HIGH, 16'h0);
    check_registers_drained();

    // merges: REQUESTS carries, its high half stays held without a low read, then MERGES carries
    traffic.fresh_in_pool = 50;
    traffic_on = 1;
    carry_read(REG_REQUESTS_LOW, 64'd65536, latency + 40);
    expect_register(REG_REQUESTS_HIGH, 16'h0);
    carry_read(REG_MERGES_LOW, 64'd65536, (latency + 40) * 95 / 100);
    traffic_on = 0;
    traffic.set_floor = 0;
    drain_and_check();
    check_registers_drained();
    $display("NOTE counters after the merge stage: %0d requests, %0d flushes, %0d merges", model.requests,
             model.flushes, model.merges);

    // a core reset empties the holding registers, which hold 1, 0 and 1 here
    core_reset_pulse(8);
    wait_ready();
    expect_register(REG_REQUESTS_HIGH, 16'h0);
    expect_register(REG_FLUSHES_HIGH, 16'h0);
    expect_register(REG_MERGES_HIGH, 16'h0);
    check_registers_drained();
  endtask

  // ring_out words by the edge that registered them, for tests that drive ring_in themselves
  bit          ring_log_on = 0;
  logic [15:0] ring_log [longint];

  always @(ring_sample)
    if (ring_log_on && ring_out_valid)
      ring_log[ring_cycle] = ring_out_data;

  function automatic string ring_log_text(longint start);
    string text;
    text = "";
    foreach (ring_log[slot])
      text = {text, $sformatf(" %0d:%04h", slot - start, ring_log[slot])};
    return text == "" ? " nothing" : text;
  endfunction

  function automatic logic [15:0] other_node_header();
    logic [15:0] header;
    header = random.next();
    header[8] = 1'b0;
    if (!header[10] && header[15:12] == 0)
      header[15:12] = random.range(1, 15);
    if (header[10] && header[7:0] == REG_ID)
      header[0] = 1'b1;
    return header;
  endfunction

  // A read of ID with a frame for another node offset edges behind its header, which breaks the
  // spacing rule. The reply must leave whole and once. The other frame must leave whole, each word
  // one cycle after it came in, unless one of its words would meet a reply word, and then not at all.
  // The reply's cycle is taken from ring_out, since it depends on the core clock's phase.
  task automatic window_frame(int offset, logic [15:0] header, logic [15:0] data, ref int dropped [$]);
    logic [15:0] reply_header;
    logic [15:0] forwarded_header;
    logic [15:0] words [int];
    logic [15:0] left [longint];
    longint      start;
    longint      reply;
    int          replies;
    reply_header = {4'd0, 1'b0, 1'b1, 2'b00, REG_ID};
    forwarded_header = header[10] ? header : {header[15:12] - 4'd1, header[11:0]};
    if (forwarded_header == reply_header || data == reply_header || data == ID_VALUE)
      fail($sformatf("window test frame %04h %04h looks like the reply", header, data));
    words[0] = {4'd0, 1'b0, 3'b000, REG_ID};
    words[1] = random.next();
    words[offset] = header;
    words[offset + 1] = data;

    // ring_in driven here, with the driver and monitor off
    wait_ring_free();
    wait_ring_cycles(2);
    ring_driver_on = 0;
    ring_checks = 0;
    ring_log.delete();
    ring_log_on = 1;
    start = ring_cycle + 1;
    for (int slot = 0; slot < 20; slot++) begin
      ring_in_valid = words.exists(slot);
      ring_in_data = ring_in_valid ? words[slot] : 16'(random.next());
      ring_in_kind = WORD_IDLE;
      @(ring_drive);
    end
    ring_in_valid = 0;
    @(ring_sample);
    ring_log_on = 0;
    ring_next_header = ring_cycle + 2;
    ring_checks = 1;
    ring_driver_on = 1;

    // the reply once and whole
    replies = 0;
    reply = -1;
    foreach (ring_log[slot])
      if (ring_log[slot] == reply_header) begin
        replies++;
        reply = slot;
      end
    if (replies != 1 || !ring_log.exists(reply + 1) || ring_log[reply + 1] != ID_VALUE || reply - start < 2
        || reply - start > 14)
      fail($sformatf("read of ID with a frame %04h %04h for another node at offset %0d: ring_out showed%s", header,
                     data, offset, ring_log_text(start)));

    // the other frame whole or not at all
    left = ring_log;
    left.delete(reply);
    left.delete(reply + 1);
    if (left.num() == 0) begin
      if (offset + 1 < reply - start || offset > reply - start + 1)
        fail($sformatf("frame %04h %04h for another node at offset %0d dropped, the reply left at %0d and %0d", header,
                       data, offset, reply - start, reply - start + 1));
      dropped.push_back(offset);
    end else if (left.num() != 2 || !left.exists(start + offset) || left[start + offset] != forwarded_header
                 || !left.exists(start + offset + 1) || left[start + offset + 1] != data) begin
      fail($sformatf("frame %04h %04h for another node at offset %0d beside a read of ID: ring_out showed%s", header,
                     data, offset, ring_log_text(start)));
    end
  endtask

  // A write whose request is in the core's synchroniser when core_clk stops, one or two core edges
  // after the request rises, so the node sends an error reply. Alone, core_clk resumes 20 to 200 ns
  // after the reply. Followed, the next frame writes 0 to CONTROL and core_clk resumes between its
  // header and data word. Neither frame may have any effect, and no access may take the address of
  // one frame and the data of the other.
  task automatic stopped_write(bit followed, int stop_edges, logic [15:0] data);
    logic [15:0]     value;
    bit              error;
    bit              replied;
    logic [31:0]     count;
    longint unsigned floor;
    longint unsigned ceiling;
    string           name;
    name = $sformatf("write of %04h to %0s, core_clk stopped %0s after the request", data, followed ? "STATUS" : "CONTROL",
                     stop_edges == 1 ? "one core edge" : "two core edges");
    if (followed)
      name = {name, ", then a write of 0 to CONTROL"};

    // counts that a stray clear would lose
    for (int i = 0; i < 8; i++)
      push_request(traffic.next());
    wait_requests_sent();
    wait_quiet();
    wait_ring_free();

    // stop after the request has passed stop_edges core edges
    fork
      ring_access(1, followed ? REG_STATUS : REG_CONTROL, data, value, error, replied);
      begin
        realtime raised;
        int      edges;
        wait (own_active);
        while (ring_cycle != own_header_edge + 1)
          @(ring_sample);
        raised = $realtime + 0.5;
        edges = 0;
        while (edges < stop_edges) begin
          @(posedge core_clk);
          if ($realtime > raised)
            edges++;
        end
        core_clock_running = 0;
        trace($sformatf("core_clk stops %0.3f ns after the request rose", $realtime - raised));
      end
    join
    if (!replied || !error || value != 0)
      fail($sformatf("%s: replied %b error %b data %04h, expected an error reply", name, replied, error, value));

    if (!followed) begin
      #(random.range(20, 200) * 1.0);
      core_clock_running = 1;
    end else begin
      fork
        ring_access(1, REG_CONTROL, 16'h0000, value, error, replied);
        begin
          wait (own_active);
          @(ring_drive);
          core_clock_running = 1;
          trace($sformatf("core_clk resumes after ring edge %0d, the header of the write to CONTROL", ring_cycle));
        end
      join
      if (!replied || value != 0)
        fail($sformatf("%s: second frame replied %b error %b data %04h", name, replied, error, value));
    end

    // no clear and no BIST, then normal accesses
    wait_cycles(20);
    read_counter(REG_REQUESTS_LOW, count, floor, ceiling);
    if (count != model.requests[31:0])
      fail($sformatf("%s: REQUESTS reads %0d, %0d requests accepted", name, count, model.requests));
    ring_read(REG_STATUS, value);
    if (value[STATUS_BIST_FAIL:STATUS_BIST_BUSY] != 0)
      fail($sformatf("%s: STATUS %04h, a BIST started", name, value));
    check_registers_drained();
    expect_register(REG_ID, ID_VALUE);
    ring_write(REG_PARITY_COUNT, random.next());
  endtask

  // Register ring: every register read and written at the least spacing, forwarding, counters and
  // their holding registers
  task automatic test_ring();
    logic [15:0]     value;
    logic [15:0]     echo;
    bit              error;
    bit              replied;
    logic [7:0]      unused [$];
    logic [31:0]     count;
    longint unsigned floor;
    longint unsigned ceiling;
    power_on();
    unused = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h0A, 8'h0F, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};

    // every register read back to back at the least spacing
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 16'h0);
    expect_register(REG_STATUS, 16'h0);
    expect_register(REG_PARITY_COUNT, 16'h0);
    expect_register(REG_BIST_FAIL, 16'h0);
    for (int a = 8'h10; a <= 8'h16; a++)
      expect_register(a, 16'h0);
    foreach (unused[i])
      expect_register(unused[i], 16'h0);

    // writes, each replied with its own data, then read back
    ring_write(REG_ID, 16'h1234);
    expect_register(REG_ID, ID_VALUE);
    ring_write(REG_CONTROL, 16'hFFFC);
    expect_register(REG_CONTROL, 16'h0);
    expect_register(REG_STATUS, 16'h0);
    ring_write(REG_STATUS, 16'hFFFE);
    expect_register(REG_STATUS, 16'h0);
    ring_write(REG_PARITY_COUNT, 16'hBEEF);
    expect_register(REG_PARITY_COUNT, 16'h0);
    ring_write(REG_BIST_FAIL, 16'h0FFF);
    expect_register(REG_BIST_FAIL, 16'h0);
    if (least_own_spacing != 16)
      fail($sformatf("accesses went out %0d ring cycles apart, not at the least spacing", least_own_spacing));
    for (int a = 8'h10; a <= 8'h16; a++)
      ring_write(a, random.next());
    foreach (unused[i]) begin
      ring_write(unused[i], random.next());
      expect_register(unused[i], 16'h0);
    end
    check_registers_drained();

    // traffic with frames to other nodes between ours
    traffic.fresh = 0;
    traffic.make_pool(64, 32);
    traffic.fresh_in_pool = 200;
    host_mode = HOST_RANDOM;
    host_per_mille = 700;
    request_per_mille = 900;
    traffic_on = 1;
    ring_forward_per_mille = 700;
    for (int round = 0; round < 6; round++) begin
      check_counters_live();
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_STATUS, 16'h0, 16'hFFDF);
      if (round == 2)
        fence(random.below(4), 0);
    end

    // a header alone is dropped
    ring_forward_per_mille = 0;
    ring_access(0, REG_ID, 16'h0, value, error, replied, 1);
    if (replied)
      fail("a header without its data word was answered");
    expect_register(REG_ID, ID_VALUE);

    // frames to other nodes back to back, replies of other nodes among them
    ring_forward_per_mille = 1000;
    wait_ring_cycles(60);
    ring_forward_per_mille = 500;
    expect_register(REG_ID, ID_VALUE);
    ring_forward_per_mille = 0;

    // a frame for another node at every offset inside the window of a read
    begin
      int    dropped [$];
      string offsets;
      for (int offset = 2; offset < 16; offset++) begin
        window_frame(offset, 16'h3023, 16'hBEEF, dropped);
        window_frame(offset, other_node_header(), 16'(random.next()) | 16'h0100, dropped);
      end
      offsets = "";
      foreach (dropped[i])
        offsets = {offsets, $sformatf(" %0d", dropped[i])};
      $display("NOTE %0d of 28 frames inside the window of a read dropped whole, at offsets%0s", dropped.size(), offsets);
    end

    // counters past their low halves, each cleared with its holding register
    drain_and_check();
    check_registers_drained();
    counter_wrap();

    // counter clear with nothing outstanding
    traffic.make_pool(64, 32);
    traffic.fresh_in_pool = 200;
    traffic.opcode_change = 100;
    traffic.class_change = 50;
    host_mode = HOST_RANDOM;
    request_per_mille = 900;
    ring_write(REG_CONTROL, 16'h0002);
    model.clear_counters();
    expect_register(REG_CONTROL, 16'h0);
    check_registers_drained();

    // counters after the clear count from zero
    traffic_on = 1;
    ring_forward_per_mille = 300;
    wait_cycles(800);
    check_counters_live();
    drain_and_check();
    check_registers_drained();

    // core clock stopped: error reply, write not performed
    wait_quiet();
    ring_forward_per_mille = 0;
    core_clock_running = 0;
    wait_ring_cycles(4);
    ring_access(0, REG_ID, 16'h0, value, error, replied);
    if (!replied || !error || value != 0)
      fail($sformatf("read with the core clock stopped: replied %b error %b data %04h", replied, error, value));
    ring_access(1, REG_CONTROL, 16'h0002, value, error, replied);
    if (!replied || !error || value != 0)
      fail($sformatf("write with the core clock stopped: replied %b error %b data %04h", replied, error, value));
    wait_ring_cycles(30);
    core_clock_running = 1;
    wait_cycles(50);
    expect_register(REG_ID, ID_VALUE);
    read_counter(REG_REQUESTS_LOW, count, floor, ceiling);
    if (count != model.requests[31:0] || count == 0)
      fail($sformatf("REQUESTS reads %0d after a write refused with the core clock stopped, %0d accepted", count,
                     model.requests));
    check_registers_drained();

    // core_clk stopped with a write in the core's request synchroniser
    for (int stop = 1; stop <= 2; stop++) begin
      stopped_write(0, stop, 16'h0002);
      stopped_write(0, stop, 16'h0001);
      stopped_write(1, stop, 16'h0002);
      stopped_write(1, stop, 16'h0001);
    end
    ring_write(REG_CONTROL, 16'h0002);
    model.clear_counters();
    check_registers_drained();
  endtask

  // Memory BIST: a pass, a start with traffic present, an injected cell fault, a pass after it
  task automatic run_bist(input bit traffic_during, input bit restart, output longint duration, input bit fault_free = 1,
                          input bit hold_request = 0, input logic [127:0] held_word = 128'd0);
    logic [15:0] value;
    longint      started;
    model.bist_started();
    bist_done_expected = 0;
    bist_failed_expected = 0;
    ring_write(REG_CONTROL, 16'h0001);
    started = core_cycle;
    wait_cycles(4);
    ports_low_required = 1;
    bist_watch = 1;
    if (hold_request)
      push_request(held_word);

    // the start has cleared done, failed and BIST_FAIL
    ring_read(REG_STATUS, value);
    if (bist_watch && (!value[STATUS_BIST_BUSY] || value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL]))
      fail($sformatf("STATUS %04h just after a BIST start", value));
    if (fault_free)
      expect_register(REG_BIST_FAIL, 16'h0);

    wait_cycles(1500);
    if (bist_watch) begin
      ring_read(REG_STATUS, value);
      if (bist_watch && (!value[STATUS_BIST_BUSY] || value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL]))
        fail($sformatf("STATUS %04h while the BIST runs", value));
    end
    if (restart && bist_watch)
      ring_write(REG_CONTROL, 16'h0001);
    while (bist_watch) begin
      @(core_drive);
      if (core_cycle - started > 30000)
        fail("BIST did not end within 30,000 cycles");
    end
    duration = bist_end_cycle - started;
    $display("NOTE BIST from the write reply to the ports rising took %0d cycles%0s", duration,
             traffic_during ? " with traffic present" : "");
  endtask

  task automatic test_bist();
    logic [15:0] value;
    longint      first;
    longint      second;
    longint      third;
    longint      fourth;
    int          bank;
    int          macro;
    power_on();

    // a pass on a drained cache, with a second start while it runs
    traffic.fresh = 0;
    traffic.make_pool(40, 20);
    host_mode = HOST_RANDOM;
    traffic_on = 1;
    wait_cycles(600);
    drain_and_check();
    run_bist(0, 1, first);
    expect_register(REG_STATUS, 16'h0004);
    expect_register(REG_BIST_FAIL, 16'h0);

    // a start with lines cached, requests waiting and a fence in progress
    traffic.fresh_in_pool = 300;
    host_mode = HOST_RANDOM;
    host_per_mille = 600;
    request_per_mille = 900;
    traffic_on = 1;
    wait_cycles(800);
    fence(random.below(4), 0);
    wait_fence_started();
    run_bist(1, 0, second);
    expect_register(REG_STATUS, 16'h0004, 16'hFFDF);
    wait_cycles(800);
    drain_and_check();
    check_registers_drained();

    // an injected stuck cell
    bank = random.below(4);
    macro = random.below(3);
    amc_sram_pkg::stuck_width = (macro == 0) ? 128 : 64;
    amc_sram_pkg::stuck_scope = $sformatf("u_bank%0d.%0s.", bank, macro == 0 ? "u_tag" : (macro == 1 ? "u_data0" : "u_data1"));
    amc_sram_pkg::stuck_address = random.below(256);
    amc_sram_pkg::stuck_bit = random.below(amc_sram_pkg::stuck_width);
    amc_sram_pkg::stuck_value = random.below(2);
    amc_sram_pkg::stuck_enable = 1;
    run_bist(0, 0, third, 0);
    amc_sram_pkg::stuck_enable = 0;
    bist_failed_expected = 1;
    $display("NOTE stuck-at-%0d cell at bit %0d of word %0d in %0s", amc_sram_pkg::stuck_value, amc_sram_pkg::stuck_bit,
             amc_sram_pkg::stuck_address, amc_sram_pkg::stuck_scope);
    expect_register(REG_STATUS, 16'h000C, 16'hFFFE);
    expect_register(REG_BIST_FAIL, 16'h1 << (3 * bank + macro));
    if (second > first + 3000 || third + 600 < first || third > first + 600)
      fail($sformatf("BIST took %0d cycles with a second start, %0d with traffic, %0d alone", first, second, third));
    if (macro == 0) begin
      ring_write(REG_PARITY_COUNT, 16'h0);
      ring_write(REG_STATUS, 16'h0001);
    end

    // a start with the failure still shown clears it, and this run passes
    run_bist(0, 0, fourth);
    expect_register(REG_STATUS, 16'h0004);
    expect_register(REG_BIST_FAIL, 16'h0);

    // traffic after the BIST
    traffic_on = 1;
    wait_cycles(1000);
    drain_and_check();
    bist_entry();
  endtask

  // Tag parity: one tag bit flipped through the SRAM model in a set with two valid lines
  task automatic parity_attempt(input int bit_index, input bit probe, output bit found);
    logic [1:0]      bank;
    logic [7:0]      set;
    logic [47:0]     first;
    logic [47:0]     second;
    logic [1:0]      traffic_class;
    logic [15:0]     count;
    logic [15:0]     status;
    longint unsigned lost_before;
    bank = random.below(4);
    set = random.below(256);
    first = address_in(random, bank, set);
    second = address_in(random, bank, set);
    traffic_class = random.below(4);
    push_request(make_word(first, OP_ADD, traffic_class, random.next()));
    push_request(make_word(first, OP_ADD, traffic_class, random.next()));
    push_request(make_word(second, OP_XOR, traffic_class, random.next()));
    wait_requests_sent();
    wait_quiet();
    model.allow_loss(first);
    model.allow_loss(second);
    model.forget_set(bank, set);

    // the model flips the bit at the macro's next clock, so wake the bank with a request to another set
    amc_sram_pkg::flip_width = 128;
    amc_sram_pkg::flip_scope = $sformatf("u_bank%0d.u_tag.", bank);
    amc_sram_pkg::flip_address = set;
    amc_sram_pkg::flip_bit = bit_index;
    amc_sram_pkg::flip_serial++;
    push_request(make_word(address_in(random, bank, set + 8'd128), OP_OR, traffic_class, random.next()));
    wait_requests_sent();
    wait_quiet();
    if (probe) begin
      push_request(make_word(address_in(random, bank, set), OP_ADD, traffic_class, random.next()));
      wait_requests_sent();
      wait_quiet();
    end

    lost_before = model.lost_lines;
    fence(traffic_class);
    wait_quiet();
    model.forbid_loss();
    parity_lines_lost += model.lost_lines - lost_before;
    parity_expected += model.lost_lines - lost_before;
    ring_read(REG_PARITY_COUNT, count);
    if (count != parity_expected)
      fail($sformatf("PARITY_COUNT reads %0d, %0d lines lost to the flipped tag bit %0d", count, parity_expected,
                     bit_index));
    ring_read(REG_STATUS, status);
    if (status[STATUS_PARITY] != (parity_expected != 0))
      fail($sformatf("STATUS %04h with %0d parity drops", status, parity_expected));
    found = model.lost_lines != lost_before;
    $display("NOTE tag bit %0d of bank %0d set %02h flipped, found by %0s: %0d line lost", bit_index, bank, set,
             probe ? "a request" : "the sweep", model.lost_lines - lost_before);
  endtask

  task automatic test_parity();
    int candidates [$];
    bit found;
    int hit_bit;
    power_on();
    host_mode = HOST_READY;
    candidates = '{1, 2, 5, 13, 29, 41, 57, 70, 85, 100};

    // found by a request, on the first bit that parity covers
    hit_bit = -1;
    foreach (candidates[i]) begin
      parity_attempt(candidates[i], 1, found);
      if (found) begin
        hit_bit = candidates[i];
        break;
      end
    end
    if (hit_bit < 0)
      fail("no flipped tag bit gave a parity drop");

    // found by the sweep of a fence
    parity_attempt(hit_bit, 0, found);
    if (!found)
      fail($sformatf("flipped tag bit %0d not found by the sweep", hit_bit));
    parity_attempt(hit_bit, 1, found);
    if (!found)
      fail($sformatf("flipped tag bit %0d not found by a request", hit_bit));

    // sticky status and count, cleared by their writes
    ring_write(REG_STATUS, 16'h0001);
    expect_register(REG_STATUS, 16'h0);
    expect_register(REG_PARITY_COUNT, parity_expected);
    ring_write(REG_PARITY_COUNT, 16'h5555);
    parity_expected = 0;
    expect_register(REG_PARITY_COUNT, 16'h0);

    // a counter clear empties PARITY_COUNT and leaves the sticky bit
    parity_attempt(hit_bit, 1, found);
    if (!found)
      fail($sformatf("flipped tag bit %0d not found by a request", hit_bit));
    ring_write(REG_CONTROL, 16'h0002);
    model.clear_counters();
    parity_expected = 0;
    expect_register(REG_PARITY_COUNT, 16'h0);
    expect_register(REG_STATUS, 16'h0001);
    check_registers_drained();

    // a core reset empties both
    parity_attempt(hit_bit, 1, found);
    if (!found)
      fail($sformatf("flipped tag bit %0d not found by a request", hit_bit));
    core_reset_pulse(8);
    wait_ready();
    expect_register(REG_PARITY_COUNT, 16'h0);
    expect_register(REG_STATUS, 16'h0);

    // traffic goes on
    traffic.fresh = 0;
    traffic.make_pool(32, 16);
    host_mode = HOST_RANDOM;
    traffic_on = 1;
    wait_cycles(800);
    drain_and_check();
    check_registers_drained();
  endtask

  // random traffic state for resets to hit
  task automatic random_state();
    traffic.fresh = random.chance(300);
    traffic.make_pool(random.range(4, 64), random.range(2, 32));
    traffic.fresh_in_pool = random.below(500);
    traffic.opcode_change = random.below(200);
    traffic.class_change = random.below(200);
    host_mode = random.below(4);
    host_per_mille = random.range(200, 900);
    request_per_mille = random.range(300, 1000);
    traffic_on = 1;
    if (random.chance(400))
      fence(random.below(4), 0);
    wait_cycles(random.range(100, 1200));
    request_per_mille = 1000;
    if (host_mode == HOST_STALL && random.chance(500))
      host_mode = HOST_RANDOM;
  endtask

  // STATUS during the tag initialisation after a core reset
  task automatic check_init_status();
    logic [15:0] value;
    ring_read(REG_STATUS, value);
    if (!request_ready_seen && core_rise_cycle >= 0 && own_core_cycle > core_rise_cycle + 8 && !value[STATUS_INIT_BUSY])
      fail($sformatf("STATUS %04h during the tag initialisation", value));
    if (value[STATUS_INIT_BUSY])
      init_status_seen++;
  endtask

  longint unsigned init_status_seen = 0;

  // a ring read of ID raced by a reset: a normal reply, an error reply or none
  task automatic raced_id_read(input bit ring_reset_expected);
    logic [15:0] value;
    bit          error;
    bit          replied;
    ring_access(0, REG_ID, 16'h0, value, error, replied);
    if (replied && !(error ? value == 16'h0 : value == ID_VALUE))
      fail($sformatf("read of ID raced by a reset replied error %b data %04h", error, value));
    if (!replied && !ring_reset_expected)
      fail("read of ID raced by a core reset got no reply");
    if (replied && error)
      raced_errors++;
  endtask

  longint unsigned raced_errors = 0;

  // Core reset alone: in mid-traffic, at its least length, long, and across a ring-to-core access
  task automatic test_reset_core();
    logic [15:0] value;
    bit          error;
    bit          replied;
    power_on();

    // from random traffic states, with a request and sometimes a fence waiting through the reset
    for (int round = 0; round < 6; round++) begin
      random_state();
      fork
        core_reset_pulse(8);
        if (round % 2) begin
          #(7 * core_period);
          fence(random.below(4), 0);
        end
      join
      check_init_status();
      wait_ready();
      wait_cycles(random.range(50, 400));
      check_counters_live();
    end
    if (first_cycle_requests < 6 || first_cycle_fences < 3)
      fail($sformatf("only %0d requests and %0d fences waited through a core reset", first_cycle_requests,
                     first_cycle_fences));
    drain_and_check();
    check_registers_drained();

    // a long reset: ring accesses get error replies and a write is not performed
    fork
      core_reset_pulse(8, 1000.0);
      begin
        wait_ring_cycles(2);
        ring_access(0, REG_ID, 16'h0, value, error, replied);
        if (!replied || !error || value != 0)
          fail($sformatf("read during a core reset: replied %b error %b data %04h", replied, error, value));
        ring_access(1, REG_CONTROL, 16'h0001, value, error, replied);
        if (!replied || !error || value != 0)
          fail($sformatf("write during a core reset: replied %b error %b data %04h", replied, error, value));
      end
    join
    wait_ready();
    wait_cycles(20);
    expect_register(REG_STATUS, 16'h0);

    // the reset swept over every cycle of an access from the ring: whole ring cycles, then core cycles
    traffic.fresh = 0;
    traffic.make_pool(16, 8);
    request_per_mille = 300;
    host_mode = HOST_RANDOM;
    traffic_on = 1;
    for (int step = 0; step < 14 + 48; step++) begin
      real offset;
      offset = (step < 14) ? step * 10.0 + random.below(9000) / 1000.0 : 8.0 + (step - 14) * core_period;
      fork
        raced_id_read(0);
        begin
          wait (own_active);
          #(offset);
          core_reset_pulse(8);
        end
      join
      expect_register(REG_ID, ID_VALUE);
      wait_ready();
    end
    $display("NOTE %0d of the raced reads got an error reply", raced_errors);

    // a reset during the BIST clears it
    drain_and_check();
    model.bist_started();
    ring_write(REG_CONTROL, 16'h0001);
    wait_cycles(800);
    core_reset_pulse(8);
    wait_ready();
    expect_register(REG_STATUS, 16'h0, 16'hFFEF);
    traffic_on = 1;
    wait_cycles(500);
    drain_and_check();
    check_registers_drained();
  endtask

  // Ring reset alone: core traffic goes on, frames in the window dropped, swept over an access
  task automatic test_reset_ring();
    logic [15:0]     value;
    bit              error;
    bit              replied;
    logic [31:0]     count;
    longint unsigned floor;
    longint unsigned ceiling;
    power_on();
    traffic.fresh = 0;
    traffic.make_pool(48, 24);
    traffic.fresh_in_pool = 200;
    host_mode = HOST_RANDOM;
    request_per_mille = 900;
    traffic_on = 1;
    ring_forward_per_mille = 400;

    // alone in mid-traffic at the least length, a frame right after
    for (int round = 0; round < 4; round++) begin
      wait_ring_cycles(random.range(5, 40));
      #(random.below(10000) / 1000.0);
      ring_reset_pulse(4);
      expect_register(REG_ID, ID_VALUE);
      check_counters_live();
      if (round == 1)
        fence(random.below(4), 0);
    end

    // frames inside the window are dropped
    ring_forward_per_mille = 0;
    wait_ring_cycles(20);
    fork
      ring_reset_pulse(10);
      begin
        wait_ring_cycles(4);
        ring_window_frames = 1;
        ring_access(0, REG_ID, 16'h0, value, error, replied);
        ring_window_frames = 0;
        if (replied)
          fail("a frame sent during the ring reset was answered");
      end
    join
    expect_register(REG_ID, ID_VALUE);
    fork
      ring_reset_pulse(10);
      begin
        wait_ring_cycles(4);
        ring_window_frames = 1;
        ring_forward_per_mille = 1000;
        wait_ring_cycles(4);
        ring_forward_per_mille = 0;
        ring_window_frames = 0;
      end
    join
    expect_register(REG_ID, ID_VALUE);

    // swept over every ring cycle of a read
    ring_forward_per_mille = 200;
    for (int step = 0; step < 16; step++) begin
      fork
        raced_id_read(1);
        begin
          wait (own_active);
          #(step * 10.0 + random.below(9000) / 1000.0);
          ring_reset_pulse(4);
        end
      join
      expect_register(REG_ID, ID_VALUE);
    end
    check_counters_live();

    // swept over a counter clear with the core quiet: either cleared or not, all counters alike
    ring_forward_per_mille = 0;
    drain_and_check();
    for (int step = 0; step < 16; step++) begin
      bit cleared;
      push_request(make_word(traffic.fresh_address(), OP_ADD, 0, 64'd1));
      wait_requests_sent();
      wait_quiet();
      fork
        ring_access(1, REG_CONTROL, 16'h0002, value, error, replied);
        begin
          wait (own_active);
          #(step * 10.0 + random.below(9000) / 1000.0);
          ring_reset_pulse(4);
        end
      join
      if (replied && (error || value != 16'h0002))
        fail($sformatf("counter clear raced by a ring reset replied error %b data %04h", error, value));
      read_counter(REG_REQUESTS_LOW, count, floor, ceiling);
      cleared = (count == 0);
      if (replied && !cleared)
        fail("counter clear replied but not performed");
      if (cleared)
        model.clear_counters();
      if (count != model.requests[31:0])
        fail($sformatf("REQUESTS reads %0d after a counter clear raced by a ring reset, expected %0d", count,
                       model.requests));
      read_counter(REG_FLUSHES_LOW, count, floor, ceiling);
      if (count != model.flushes[31:0])
        fail($sformatf("FLUSHES reads %0d after a counter clear raced by a ring reset, expected %0d", count,
                       model.flushes));
    end

    // core traffic untouched throughout
    traffic_on = 1;
    wait_cycles(500);
    drain_and_check();
    check_registers_drained();
  endtask

  // Both resets at their least lengths while the node holds a write of 1 to CONTROL and waits for
  // the acknowledge of the access before it to fall. Stopping core_clk at that access's reply keeps
  // the acknowledge high. core_clk then restarts with core_rst_n low for 8 cycles, whose reset
  // clears the acknowledge at the fourth core edge, and ring_rst_n goes low for 4 ring cycles just
  // after the first ring edge to sample it low, or one edge later. The node raises its request two
  // edges after that first edge, before its own reset acts and after the core has left reset. No
  // BIST may start.
  task automatic held_write_resets(int late);
    logic [15:0] value;
    logic [15:0] echo;
    bit          error;
    bit          replied;
    traffic_on = 0;
    ring_forward_per_mille = 0;
    host_mode = HOST_READY;
    wait_requests_sent();
    wait_quiet();
    wait_ring_free();

    // acknowledge held high
    fork
      ring_read(REG_ID, value);
      begin
        wait (own_active);
        do begin
          @(posedge ring_clk);
          #0.01;
        end while (!ring_out_valid);
        core_clock_running = 0;
        trace("core_clk stopped at the reply header of a read, the acknowledge stays high");
      end
    join
    if (value != ID_VALUE)
      fail($sformatf("read of ID before the held write replied %04h", value));

    // the write waits in the node, then both resets
    fork
      ring_access(1, REG_CONTROL, 16'h0001, echo, error, replied);
      begin
        wait (own_active);
        while (ring_cycle != own_header_edge + 2)
          @(ring_drive);
        trace($sformatf("write of 1 to CONTROL from ring edge %0d held in the node, core_clk restarts", own_header_edge));
        core_clock_running = 1;
        @(posedge core_clk);
        fork
          core_reset_pulse(8);
          begin
            wait (!core_rst_n);
            repeat (4)
              @(posedge core_clk);
            repeat (late + 1)
              @(posedge ring_clk);
            #0.1;
            trace($sformatf("ring reset falls after ring edge %0d, %0d after the first to sample the cleared acknowledge",
                            ring_cycle, late));
            ring_reset_pulse(4);
          end
        join
      end
    join
    trace($sformatf("held write to CONTROL got %0s", !replied ? "no reply" : (error ? "an error reply" : "a reply")));

    // STATUS during the tag initialisation, req_ready within 270 cycles, normal accesses
    ring_read(REG_STATUS, value);
    trace($sformatf("STATUS %04h after both resets", value));
    if (value[STATUS_BIST_FAIL:STATUS_BIST_BUSY] != 0)
      fail($sformatf("STATUS %04h after both resets on a node that held a write of 1 to CONTROL: a BIST started",
                     value));
    wait_ready();
    expect_register(REG_ID, ID_VALUE);
    ring_write(REG_PARITY_COUNT, random.next());
    expect_register(REG_STATUS, 16'h0);
  endtask

  // Resets together and the test reset alone
  task automatic test_reset_all();
    int          mask;
    longint      frames_before;
    power_on();

    for (int round = 0; round < 8; round++) begin
      random_state();
      ring_forward_per_mille = 300;
      mask = (round < 4) ? (round == 0 ? 7 : (round == 1 ? 3 : (round == 2 ? 5 : 6))) : random.range(1, 7);
      frames_before = test_frames;
      fork
        if (random.chance(500))
          raced_id_read(1);
        if (mask[0]) begin
          #(random.below(30000) / 1000.0);
          core_reset_pulse(8);
        end
        if (mask[1]) begin
          #(random.below(30000) / 1000.0);
          ring_reset_pulse(4);
        end
        if (mask[2]) begin
          #(random.below(30000) / 1000.0);
          test_reset_pulse(8);
        end
      join
      ring_forward_per_mille = 0;
      if (host_mode == HOST_STALL)
        host_mode = HOST_RANDOM;
      traffic_on = 0;
      wait_ready(40000);
      traffic_on = 1;
      expect_register(REG_ID, ID_VALUE);
      wait_cycles(random.range(100, 600));
      check_counters_live();
    end

    // both resets on a node about to raise a write
    for (int round = 0; round < 3; round++)
      held_write_resets(round % 2);

    // the test reset alone does not disturb traffic
    traffic_on = 1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(random.range(50, 300));
      test_reset_pulse(8, random.below(5000) / 1000.0);
    end
    drain_and_check();
    check_registers_drained();
  endtask

  // Test clocks through shift, capture and back, seen at the ports
  task automatic change_scan_en(bit value);
    scan_en_before = scan_en;
    scan_en = value;
    scan_en_change_time = $realtime;
    scan_en_changes++;
  endtask

  longint unsigned scan_en_changes = 0;

  task automatic wait_frames(int count);
    longint target;
    target = test_frames + count;
    while (test_frames < target)
      @(test_sample);
  endtask

  task automatic test_clocks();
    core_checks = 0;
    ring_checks = 0;
    ring_driver_on = 0;
    test_ring_pattern = 1;
    core_fall_cycle = 0;
    test_fall_cycle = 0;

    // out of reset in shift, the sequencer first
    #40.0;
    test_rst_n = 1;
    test_reset_low = 0;
    #80.0;
    ring_rst_n = 1;
    core_rst_n = 1;
    wait_frames(10);
    if (test_frames < 10)
      fail("test_frame not running in test mode");
    worlds = '{0, 1};
    test_watch_resume = test_cycle + 4;
    test_record = 1;
    test_watch = 1;
    wait_frames(6);

    // changes with the least set-up, in the test_frame cycle
    for (int round = 0; round < 4; round++) begin
      @(test_sample);
      while (!test_frame)
        @(test_sample);
      change_scan_en(!scan_en);
      wait_frames(6);
    end

    // changes at random times
    for (int round = 0; round < 8; round++) begin
      #(random.below(10000) / 1000.0);
      change_scan_en(!scan_en);
      wait_frames(5);
    end

    // test reset: the clocks and test_frame stay low until the first frame after it
    test_watch = 0;
    ring_change_edges.delete();
    group0_change_edges.delete();
    group3_change_edges.delete();
    test_reset_pulse(8, random.below(2000) / 1000.0);
    begin
      longint released;
      released = test_cycle;
      while (!test_frame)
        @(test_sample);
      foreach (ring_change_edges[i])
        if (ring_change_edges[i] > test_fall_cycle + 4 && ring_change_edges[i] < test_cycle)
          fail("group 2 clock edge during the test reset");
    end
    worlds = '{0, 1};
    test_watch_resume = test_cycle;
    test_watch = 1;
    wait_frames(6);
    change_scan_en(!scan_en);
    wait_frames(6);
    test_watch = 0;
    $display("NOTE test frames seen: %0d shift, %0d capture, %0d quiet, %0d scan_en changes, %0d shift frames with a group 2 edge",
             frames_shift, frames_capture, frames_quiet, scan_en_changes, shift_edges_seen);
    if (frames_capture < 10 || frames_quiet < 6)
      fail("too few capture or quiet frames seen");
  endtask

  // Everything at once, at random
  task automatic test_random();
    power_on();
    for (int phase = 0; phase < 16; phase++) begin
      traffic.fresh = random.chance(250);
      traffic.make_pool(random.range(8, 96), random.range(4, 48));
      traffic.fresh_in_pool = random.below(400);
      traffic.opcode_change = random.below(150);
      traffic.class_change = random.below(150);
      traffic.class_mask = random.range(1, 15);
      host_mode = random.below(3);
      host_per_mille = random.range(300, 950);
      request_per_mille = random.range(200, 1000);
      ring_forward_per_mille = random.below(500);
      traffic_on = 1;
      wait_cycles(random.range(200, 700));
      case (random.below(6))
        0: fence(random.below(4), 0);
        1: check_counters_live();
        2: expect_register(REG_ID, ID_VALUE);
        3: if (random.chance(300)) core_reset_pulse(8); else ring_reset_pulse(4);
        4: begin
          host_mode = HOST_STALL;
          wait_cycles(random.range(20, 200));
          host_mode = HOST_READY;
        end
        default: test_reset_pulse(8);
      endcase
      traffic_on = 0;
      if (host_mode == HOST_STALL)
        host_mode = HOST_READY;
      wait_ready(40000);
    end
    traffic.class_mask = 4'hF;
    drain_and_check();
    check_registers_drained();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "merge":        test_merge();
      "fence":        test_fence();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "bist":         test_bist();
      "parity":       test_parity();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_all":    test_reset_all();
      "test_clocks":  test_clocks();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask


  initial begin : main
    int unsigned name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.067;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + test_name[i];
    random = new({name_hash, seed[31:0]});
    traffic = new(random);
    model = new();
    test_mode = (test_name == "test_clocks");
    verbose = $test$plusargs("verbose");
    scan_en = test_mode;
    clocks_configured = 1;
    run_test();
    finish_pass();
  end

endmodule
