// Unit test of the ring node against a simple core-side responder
`timescale 1ns/1ps
module tb_ring_node;

  reg         ring_clk = 1'b0;
  reg         core_clk = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data = 16'd0;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire        reg_request;
  wire        reg_cancel;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  reg         reg_acknowledge = 1'b0;
  reg  [15:0] reg_read_data = 16'd0;

  amc_ring_node dut (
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

  // clocks: ring 100 MHz, core 937.5 MHz with a stop control
  reg core_run = 1'b1;
  always #5 ring_clk = ~ring_clk;
  always #0.5333 core_clk = core_run ? ~core_clk : core_clk;

  // core-side responder: two-flop synchroniser, register file, held read data
  reg  [15:0] memory [0:255];
  reg         core_reset = 1'b0;
  reg  [1:0]  request_sync = 2'b00;
  integer     core_writes = 0;

  always @(posedge core_clk) begin
    request_sync <= {request_sync[0], reg_request};
    if (core_reset) begin
      reg_acknowledge <= 1'b0;
    end else if (request_sync[1] && !reg_acknowledge && reg_cancel) begin
      reg_acknowledge <= 1'b1;
    end else if (request_sync[1] && !reg_acknowledge) begin
      reg_acknowledge <= 1'b1;
      if (reg_write) begin
        memory[reg_address] <= reg_write_data;
        core_writes = core_writes + 1;
      end
      reg_read_data <= memory[reg_address];
    end else if (!request_sync[1]) begin
      reg_acknowledge <= 1'b0;
      reg_read_data <= 16'hDEAD;
    end
  end

  integer errors = 0;
  integer cycle = 0;
  integer replies = 0;
  integer forwarded = 0;
  integer worst_reply = 0;

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, text);
    end
  endtask

  // expected output words by cycle
  reg         expect_valid [0:65535];
  reg  [15:0] expect_word [0:65535];
  reg         expect_any [0:65535];
  integer     i;

  // Protocol checks on the handshake. Reset raises a cancelled request whatever
  // the acknowledge, which the core answers without an access.
  reg request_before = 1'b0;
  reg acknowledge_seen_low = 1'b1;

  always @(posedge ring_clk) begin
    if (reg_request && !request_before && !acknowledge_seen_low && !reg_cancel)
      fail("request raised while acknowledge still high");
    request_before <= reg_request;
  end

  always @(posedge ring_clk) begin
    if (!reg_acknowledge)
      acknowledge_seen_low <= 1'b1;
    else if (reg_request && request_before)
      acknowledge_seen_low <= 1'b0;
  end

  // output monitor: every cycle is predicted unless marked free
  always @(negedge ring_clk) begin
    cycle = cycle + 1;
    if (!expect_any[cycle]) begin
      if (ring_out_valid != expect_valid[cycle])
        fail($sformatf("ring_out_valid %0d expected %0d", ring_out_valid, expect_valid[cycle]));
      else if (ring_out_valid && ring_out_data != expect_word[cycle])
        fail($sformatf("ring_out_data %h expected %h", ring_out_data, expect_word[cycle]));
      else if (ring_out_valid)
        forwarded = forwarded + 1;
    end
  end

  // drive one word in the cycle after the current negedge
  task automatic word(input valid, input [15:0] data);
    begin
      ring_in_valid = valid;
      ring_in_data = data;
      @(negedge ring_clk);
      #0.1;
    end
  endtask

  // a frame to another node, or a reply passing through
  task automatic pass_frame(input [15:0] header, input [15:0] data);
    reg [15:0] out_header;
    begin
      out_header = header[10] ? header : {header[15:12] - 4'd1, header[11:0]};
      expect_valid[cycle + 1] = 1'b1;
      expect_word[cycle + 1] = out_header;
      expect_valid[cycle + 2] = 1'b1;
      expect_word[cycle + 2] = data;
      word(1'b1, header);
      word(1'b1, data);
    end
  endtask

  // a request to this node; the reply is searched for in the 16-cycle window
  task automatic node_frame(input write, input [7:0] address, input [15:0] data, input error, input [15:0] reply_data);
    integer start;
    integer n;
    integer found;
    reg [15:0] header;
    begin
      start = cycle;
      header = {4'd0, write, 3'b000, address};
      for (n = 1; n <= 16; n = n + 1) expect_any[start + n] = 1'b1;
      word(1'b1, header);
      word(1'b1, data);
      found = 0;
      for (n = 2; n < 16; n = n + 1) begin
        word(1'b0, 16'h0000);
        if (ring_out_valid && found == 0) begin
          if (ring_out_data != {4'd0, write, 1'b1, error, 1'b0, address})
            fail($sformatf("reply header %h", ring_out_data));
          found = n;
        end else if (ring_out_valid && found == n - 1) begin
          if (ring_out_data != reply_data)
            fail($sformatf("reply data %h expected %h", ring_out_data, reply_data));
          replies = replies + 1;
          if (n > worst_reply)
            worst_reply = n;
        end else if (ring_out_valid) begin
          fail("third reply word");
        end
      end
      if (found == 0)
        fail("no reply within 16 cycles");
    end
  endtask

  reg [15:0] value;
  integer    writes_before;
  integer    k;

  initial begin
    for (i = 0; i < 65536; i = i + 1) begin
      expect_valid[i] = 1'b0;
      expect_word[i] = 16'd0;
      expect_any[i] = 1'b0;
    end
    for (i = 0; i < 256; i = i + 1) memory[i] = i[15:0] ^ 16'h5A00;

    // frames during reset are dropped and nothing goes out
    repeat (3) @(negedge ring_clk);
    #0.1;
    word(1'b1, 16'h1123);
    word(1'b1, 16'h4567);
    word(1'b1, 16'h0003);
    word(1'b1, 16'h0001);
    ring_rst_n = 1'b1;

    // an access in the first cycle after reset
    node_frame(1'b0, 8'h07, 16'h0000, 1'b0, 16'h5A07);

    // reads and writes
    node_frame(1'b1, 8'h20, 16'hBEEF, 1'b0, 16'hBEEF);
    node_frame(1'b0, 8'h20, 16'h1234, 1'b0, 16'hBEEF);
    if (memory[8'h20] != 16'hBEEF)
      fail("write not performed");
    repeat (30) begin
      value = $urandom;
      k = $urandom_range(0, 255);
      node_frame(1'b1, k[7:0], value, 1'b0, value);
      node_frame(1'b0, k[7:0], 16'h0000, 1'b0, value);
    end

    // forwarding: requests with hops less one, replies unchanged, back to back
    for (k = 1; k < 16; k = k + 1) pass_frame({k[3:0], 1'b0, 3'b000, 8'h33}, $urandom);
    for (k = 0; k < 16; k = k + 1) pass_frame({k[3:0], 1'b1, 3'b100, 8'h44}, $urandom);
    pass_frame(16'h0600, 16'h1111);
    pass_frame(16'h0E00, 16'h2222);
    word(1'b0, 16'h0);

    // a lone header to another node goes out alone, one to this node does nothing
    expect_valid[cycle + 1] = 1'b1;
    expect_word[cycle + 1] = 16'h2155;
    word(1'b1, 16'h3155);
    word(1'b0, 16'h0);
    word(1'b1, 16'h0855);
    word(1'b0, 16'h0);
    repeat (4) word(1'b0, 16'h0);
    if (reg_request)
      fail("request from a lone header");

    // forwarded frames right before a frame to this node and 16 cycles after it
    pass_frame(16'h2000, 16'hAAAA);
    node_frame(1'b0, 8'h21, 16'h0, 1'b0, memory[8'h21]);
    pass_frame(16'h2000, 16'hBBBB);
    pass_frame(16'h1400, 16'hCCCC);
    word(1'b0, 16'h0);

    // core clock stopped: error reply, data zero, write not performed
    core_run = 1'b0;
    writes_before = core_writes;
    node_frame(1'b1, 8'h30, 16'h7777, 1'b1, 16'h0000);
    node_frame(1'b0, 8'h30, 16'h0000, 1'b1, 16'h0000);
    core_run = 1'b1;
    repeat (4) word(1'b0, 16'h0);
    if (core_writes != writes_before || memory[8'h30] == 16'h7777)
      fail("write performed after a timeout");
    node_frame(1'b0, 8'h30, 16'h0000, 1'b0, memory[8'h30]);

    // core in reset
    core_reset = 1'b1;
    node_frame(1'b1, 8'h31, 16'h6666, 1'b1, 16'h0000);
    core_reset = 1'b0;
    node_frame(1'b0, 8'h31, 16'h0000, 1'b0, memory[8'h31]);

    // Core clock stops with acknowledge high. The next request must wait for
    // the acknowledge to fall and times out, then service resumes.
    fork
      node_frame(1'b0, 8'h32, 16'h0000, 1'b0, memory[8'h32]);
      begin
        @(posedge reg_acknowledge);
        #0.2 core_run = 1'b0;
      end
    join
    node_frame(1'b0, 8'h33, 16'h0000, 1'b1, 16'h0000);
    core_run = 1'b1;
    repeat (4) word(1'b0, 16'h0);
    node_frame(1'b0, 8'h33, 16'h0000, 1'b0, memory[8'h33]);

    // Acknowledge stuck high across a ring reset: a frame in the first cycle
    // after the reset must not take the synchroniser's reset value as low.
    fork
      node_frame(1'b0, 8'h34, 16'h0000, 1'b0, memory[8'h34]);
      begin
        @(posedge reg_acknowledge);
        #0.2 core_run = 1'b0;
      end
    join
    for (i = 1; i <= 12; i = i + 1) expect_any[cycle + i] = 1'b1;
    ring_rst_n = 1'b0;
    repeat (4) word(1'b0, 16'h0);
    ring_rst_n = 1'b1;
    node_frame(1'b0, 8'h34, 16'h0000, 1'b1, 16'h0000);
    core_run = 1'b1;
    repeat (4) word(1'b0, 16'h0);
    node_frame(1'b0, 8'h34, 16'h0000, 1'b0, memory[8'h34]);

    // slow core: an acknowledge up to seven cycles after the request counts
    for (k = 0; k < 3; k = k + 1) begin
      fork
        node_frame(1'b1, 8'h40 + k[7:0], 16'h4000 + k[15:0], 1'b0, 16'h4000 + k[15:0]);
        begin
          @(posedge reg_request);
          core_run = 1'b0;
          #(40 + 10 * k) core_run = 1'b1;
        end
      join
    end
    fork
      node_frame(1'b1, 8'h48, 16'h4800, 1'b1, 16'h0000);
      begin
        @(posedge reg_request);
        core_run = 1'b0;
        #85 core_run = 1'b1;
      end
    join
    repeat (4) word(1'b0, 16'h0);

    // ring reset in each cycle of a handshake, then an access right after it
    for (k = 0; k < 10; k = k + 1) begin
      for (i = 1; i <= 40; i = i + 1) expect_any[cycle + i] = 1'b1;
      word(1'b1, 16'h0850);
      word(1'b1, 16'h9000 + k[15:0]);
      repeat (k) word(1'b0, 16'h0);
      ring_rst_n = 1'b0;
      repeat (4) word(1'b0, 16'h0);
      ring_rst_n = 1'b1;
      repeat (3) word(1'b0, 16'h0);
      if (ring_out_valid)
        fail("ring_out_valid after the reset");
      node_frame(1'b0, 8'h50, 16'h0000, 1'b0, memory[8'h50]);
    end

    repeat (20) word(1'b0, 16'h0);
    $display("replies %0d, words checked %0d, latest reply data word at cycle %0d of the frame", replies, forwarded, worst_reply);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
