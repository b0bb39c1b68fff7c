// Unit test of the register map, reached through the ring node
`timescale 1ns/1ps
module tb_regs;

  reg         ring_clk = 1'b0;
  reg         core_clk = 1'b0;
  reg         ring_rst_port = 1'b0;
  reg         core_rst_port = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data = 16'd0;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;

  reg         request_event = 1'b0;
  reg         flush_event = 1'b0;
  reg  [3:0]  merge_events = 4'd0;
  reg  [7:0]  parity_events = 8'd0;
  reg         fence_event = 1'b0;
  reg         bist_busy = 1'b0;
  reg         bist_done = 1'b0;
  reg         bist_fail = 1'b0;
  reg  [11:0] bist_fail_mask = 12'd0;
  reg         init_busy = 1'b0;
  reg         fence_busy = 1'b0;
  wire        bist_start;

  wire        ring_rst_n;
  wire        reg_cancel;
  wire        core_rst_n;
  wire        reg_request;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  wire        reg_acknowledge;
  wire [15:0] reg_read_data;

  always #5 ring_clk = ~ring_clk;
  always #0.5333 core_clk = ~core_clk;

  amc_reset_sync u_ring_reset_sync (.clk (ring_clk), .reset_in_n (ring_rst_port), .reset_out_n (ring_rst_n));
  amc_reset_sync u_core_reset_sync (.clk (core_clk), .reset_in_n (core_rst_port), .reset_out_n (core_rst_n));

  amc_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .reg_request     (reg_request),
    .reg_cancel      (reg_cancel),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

  amc_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ring_rst_n      (ring_rst_port),
    .reg_request     (reg_request),
    .reg_cancel      (reg_cancel),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .request_event   (request_event),
    .flush_event     (flush_event),
    .merge_events    (merge_events),
    .parity_events   (parity_events),
    .fence_event     (fence_event),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_mask  (bist_fail_mask),
    .init_busy       (init_busy),
    .fence_busy      (fence_busy),
    .bist_start      (bist_start)
  );

  integer errors = 0;

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      $display("FAIL %0t: %0s", $realtime, text);
    end
  endtask

  // event source and reference counts in the core domain
  reg         events_on = 1'b0;
  reg         request_force = 1'b0;
  reg         parity_on = 1'b0;
  reg         fence_all = 1'b0;
  reg  [7:0]  parity_all = 8'd0;
  longint     requests_model = 0;
  longint     flushes_model = 0;
  longint     merges_model = 0;
  longint     fences_model = 0;
  longint     parity_model = 0;
  integer     starts = 0;

  always @(posedge core_clk) begin
    if (bist_start)
      starts = starts + 1;
    request_event <= request_force | (events_on & $urandom_range(0, 1));
    flush_event <= events_on & $urandom_range(0, 1);
    merge_events <= events_on ? $urandom_range(0, 15) : 4'd0;
    fence_event <= fence_all | (events_on & ($urandom_range(0, 7) == 0));
    parity_events <= parity_all | (parity_on ? $urandom_range(0, 255) : 8'd0);
  end

  always @(posedge core_clk) begin
    if (request_event)
      requests_model = requests_model + 1;
    if (flush_event)
      flushes_model = flushes_model + 1;
    merges_model = merges_model + $countones(merge_events);
    if (fence_event)
      fences_model = fences_model + 1;
    parity_model = parity_model + $countones(parity_events);
  end

  // Every cycle, each 32-bit counter with its carry in flight equals the model
  // one cycle back (two for merges, which have a counting stage).
  reg     track = 1'b0;
  longint requests_history [0:2];
  longint merges_history [0:2];
  integer tracked = 0;

  always @(negedge core_clk) begin
    if (track) begin
      if ({u_regs.requests_high, u_regs.requests[15:0]} != requests_history[0][31:0])
        fail("REQUESTS with its carry differs from the model");
      if ({u_regs.merges_high, u_regs.merges[15:0]} != merges_history[1][31:0])
        fail("MERGES with its carry differs from the model");
      tracked = tracked + 1;
    end
    requests_history[2] = requests_history[1];
    requests_history[1] = requests_history[0];
    requests_history[0] = requests_model;
    merges_history[2] = merges_history[1];
    merges_history[1] = merges_history[0];
    merges_history[0] = merges_model;
  end

  // ring access, keeping the 16-cycle spacing
  reg [15:0] reply_header;
  reg [15:0] reply_data;

  task automatic access(input write, input [7:0] address, input [15:0] data);
    integer n;
    integer got;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {4'd0, write, 3'b000, address};
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      got = 0;
      for (n = 2; n < 16; n = n + 1) begin
        if (ring_out_valid && got == 0) begin
          reply_header = ring_out_data;
          got = 1;
        end else if (ring_out_valid && got == 1) begin
          reply_data = ring_out_data;
          got = 2;
        end
        if (n < 15)
          @(negedge ring_clk);
      end
      if (got != 2)
        fail($sformatf("no reply to address %h", address));
      else if (reply_header != {4'd0, write, 1'b1, reply_header[9], 1'b0, address})
        fail($sformatf("reply header %h", reply_header));
    end
  endtask

  task automatic read_expect(input [7:0] address, input [15:0] value);
    begin
      access(1'b0, address, 16'h0000);
      if (reply_header[9])
        fail($sformatf("error reply reading %h", address));
      else if (reply_data != value)
        fail($sformatf("address %h read %h expected %h", address, reply_data, value));
    end
  endtask

  task automatic write_ok(input [7:0] address, input [15:0] value);
    begin
      access(1'b1, address, value);
      if (reply_header[9])
        fail($sformatf("error reply writing %h", address));
      else if (reply_data != value)
        fail($sformatf("write reply data %h", reply_data));
    end
  endtask

  // 32-bit counter read as low then high half
  task automatic read_counter(input [7:0] low_address, output [31:0] value);
    reg [15:0] low;
    begin
      access(1'b0, low_address, 16'h0000);
      low = reply_data;
      access(1'b0, low_address + 8'd1, 16'h0000);
      value = {reply_data, low};
    end
  endtask

  task automatic settle;
    begin
      repeat (6) @(posedge core_clk);
    end
  endtask

  reg [31:0] value32;
  reg [31:0] other32;
  longint    count_before;
  longint    count_after;
  integer    k;
  integer    a;
  integer    starts_before;
  integer    error_replies = 0;
  integer    good_replies = 0;

  initial begin
    repeat (10) @(posedge ring_clk);
    core_rst_port = 1'b1;
    ring_rst_port = 1'b1;
    repeat (4) @(posedge ring_clk);

    // identity, control, unused addresses
    read_expect(8'h00, 16'hDA01);
    read_expect(8'h01, 16'h0000);
    write_ok(8'h00, 16'h1234);
    read_expect(8'h00, 16'hDA01);
    for (k = 0; k < 40; k = k + 1) begin
      a = $urandom_range(5, 255);
      if (a >= 8'h10 && a <= 8'h16)
        a = 8'h20 + a;
      write_ok(a[7:0], 16'hFFFF);
      read_expect(a[7:0], 16'h0000);
    end

    // status inputs and BIST failure mask
    bist_busy = 1'b1;
    bist_fail = 1'b1;
    fence_busy = 1'b1;
    read_expect(8'h02, 16'h002A);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 1'b0;
    init_busy = 1'b1;
    fence_busy = 1'b0;
    read_expect(8'h02, 16'h0014);
    init_busy = 1'b0;
    bist_done = 1'b0;
    bist_fail_mask = 12'hA5C;
    read_expect(8'h04, 16'h0A5C);
    write_ok(8'h04, 16'h0000);
    read_expect(8'h04, 16'h0A5C);

    // BIST start pulse, one core cycle a write of bit 0
    starts_before = starts;
    write_ok(8'h01, 16'h0001);
    write_ok(8'h01, 16'h0002);
    write_ok(8'h01, 16'h0003);
    write_ok(8'h01, 16'hFFFC);
    if (starts != starts_before + 2)
      fail($sformatf("bist_start pulses %0d expected 2", starts - starts_before));
    read_expect(8'h01, 16'h0000);

    // parity: count of ways, sticky status, write 1 to clear, any write clears the count
    @(negedge core_clk);
    parity_all = 8'b0100_0001;
    @(negedge core_clk);
    parity_all = 8'b1111_0000;
    @(negedge core_clk);
    parity_all = 8'd0;
    settle();
    read_expect(8'h03, 16'd6);
    read_expect(8'h02, 16'h0001);
    write_ok(8'h02, 16'hFFFE);
    read_expect(8'h02, 16'h0001);
    write_ok(8'h02, 16'h0001);
    read_expect(8'h02, 16'h0000);
    read_expect(8'h03, 16'd6);
    write_ok(8'h03, 16'h1234);
    read_expect(8'h03, 16'd0);

    // parity count saturates at 0xFFFF
    @(negedge core_clk);
    parity_all = 8'hFF;
    repeat (8200) @(negedge core_clk);
    parity_all = 8'd0;
    settle();
    read_expect(8'h03, 16'hFFFF);
    @(negedge core_clk);
    parity_all = 8'h01;
    @(negedge core_clk);
    parity_all = 8'd0;
    settle();
    read_expect(8'h03, 16'hFFFF);
    write_ok(8'h03, 16'h0000);
    write_ok(8'h02, 16'h0001);

    // counters at rest match the model exactly, past the 16-bit boundary
    write_ok(8'h01, 16'h0002);
    settle();
    requests_model = 0;
    flushes_model = 0;
    merges_model = 0;
    fences_model = 0;
    events_on = 1'b1;
    repeat (4) @(posedge core_clk);
    track = 1'b1;
    repeat (140000) @(posedge core_clk);
    track = 1'b0;
    events_on = 1'b0;
    $display("cycles with counters tracked %0d", tracked);
    settle();
    read_counter(8'h10, value32);
    if (value32 != requests_model[31:0])
      fail($sformatf("REQUESTS %0d expected %0d", value32, requests_model));
    read_counter(8'h12, value32);
    if (value32 != flushes_model[31:0])
      fail($sformatf("FLUSHES %0d expected %0d", value32, flushes_model));
    read_counter(8'h14, value32);
    if (value32 != merges_model[31:0] || requests_model < 65536)
      fail($sformatf("MERGES %0d expected %0d", value32, merges_model));
    read_expect(8'h16, fences_model[15:0]);
    $display("counters at rest: requests %0d flushes %0d merges %0d fences %0d", requests_model, flushes_model, merges_model, fences_model);

    // A low read in the cycle when the low half wraps: the carry is still on
    // its way, and the held high half must include it.
    @(negedge core_clk);
    request_force = 1'b1;
    repeat (16'hFFFF - requests_model[15:0]) @(negedge core_clk);
    request_force = 1'b0;
    settle();
    fork
      access(1'b0, 8'h10, 16'h0000);
      begin
        @(posedge reg_request);
        request_event = 1'b1;
      end
    join
    value32[15:0] = reply_data;
    access(1'b0, 8'h11, 16'h0000);
    value32[31:16] = reply_data;
    if (value32[15:0] != 16'h0000 || value32 != requests_model[31:0])
      fail($sformatf("REQUESTS read across the carry %h, model %h", value32, requests_model[31:0]));

    // the high half belongs to the low read, not to the high read
    events_on = 1'b1;
    for (k = 0; k < 20; k = k + 1) begin
      count_before = merges_model;
      access(1'b0, 8'h14, 16'h0);
      count_after = merges_model;
      value32[15:0] = reply_data;
      repeat ($urandom_range(0, 3)) access(1'b0, 8'h10, 16'h0);
      access(1'b0, 8'h15, 16'h0);
      value32[31:16] = reply_data;
      if (value32 < count_before[31:0] || value32 > count_after[31:0])
        fail($sformatf("MERGES read %0d outside %0d to %0d", value32, count_before, count_after));
    end
    events_on = 1'b0;
    settle();

    // counter clear zeroes the counters and the held high halves
    write_ok(8'h01, 16'h0002);
    read_expect(8'h11, 16'h0000);
    read_expect(8'h13, 16'h0000);
    read_expect(8'h15, 16'h0000);
    read_counter(8'h10, value32);
    if (value32 != 0)
      fail("REQUESTS after the clear");
    read_expect(8'h16, 16'h0000);

    // fence count wraps at 16 bits
    @(negedge core_clk);
    fence_all = 1'b1;
    repeat (65539) @(negedge core_clk);
    fence_all = 1'b0;
    settle();
    read_expect(8'h16, 16'd3);

    // core reset: counters cleared, an access in progress gets an error reply,
    // the first access afterwards is served
    events_on = 1'b1;
    repeat (200) @(posedge core_clk);
    events_on = 1'b0;
    fork
      access(1'b1, 8'h01, 16'h0001);
      begin
        @(posedge reg_request);
        core_rst_port = 1'b0;
        repeat (8) @(posedge core_clk);
        #0.2 core_rst_port = 1'b1;
      end
    join
    if (!reply_header[9])
      fail("no error reply for an access cut by a core reset");
    read_expect(8'h00, 16'hDA01);
    read_counter(8'h10, value32);
    if (value32 != 0)
      fail("REQUESTS not cleared by the core reset");

    // core reset in each phase of a handshake: a write completes at most once
    for (k = 0; k < 24; k = k + 1) begin
      starts_before = starts;
      fork
        access(1'b1, 8'h01, 16'h0001);
        begin
          @(posedge reg_request);
          repeat (k) @(posedge core_clk);
          core_rst_port = 1'b0;
          repeat (8) @(posedge core_clk);
          #0.2 core_rst_port = 1'b1;
        end
      join
      if (starts - starts_before > 1)
        fail("a write performed twice across a core reset");
      if (reply_header[9] == 1'b0 && starts == starts_before)
        fail("good reply without the write");
      if (reply_header[9])
        error_replies = error_replies + 1;
      else
        good_replies = good_replies + 1;
      read_expect(8'h00, 16'hDA01);
    end

    $display("core reset during a write: %0d error replies, %0d good replies", error_replies, good_replies);

    // core reset during a read: an error reply or the value, never a cleared one
    error_replies = 0;
    good_replies = 0;
    for (k = 0; k < 48; k = k + 1) begin
      fork
        access(1'b0, 8'h00, 16'h0000);
        begin
          @(posedge reg_request);
          #(k * 0.25);
          core_rst_port = 1'b0;
          repeat (8) @(posedge core_clk);
          #0.2 core_rst_port = 1'b1;
        end
      join
      if (reply_header[9] && reply_data != 16'h0000)
        fail("error reply with data");
      if (!reply_header[9] && reply_data != 16'hDA01)
        fail($sformatf("read cut by a core reset returned %h", reply_data));
      if (reply_header[9])
        error_replies = error_replies + 1;
      else
        good_replies = good_replies + 1;
    end
    $display("core reset during a read: %0d error replies, %0d good replies", error_replies, good_replies);

    // ring reset in each cycle of a handshake
    for (k = 0; k < 12; k = k + 1) begin
      starts_before = starts;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 16'h0801;
      @(negedge ring_clk);
      ring_in_data = 16'h0001;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (k) @(negedge ring_clk);
      ring_rst_port = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_port = 1'b1;
      repeat (3) @(negedge ring_clk);
      if (starts - starts_before > 1)
        fail("a write performed twice across a ring reset");
      read_expect(8'h00, 16'hDA01);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
