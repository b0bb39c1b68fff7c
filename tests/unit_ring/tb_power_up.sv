// Power-up with the ring node about to raise a write of 1 to CONTROL
`timescale 1ns/1ps
module tb_power_up;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          test_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          test_rst_n = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [15:0]  ring_in_data = 16'd0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire         req_ready;
  wire         fence_ready;
  wire         fence_done;
  wire         flush_valid;
  wire [127:0] flush_data;
  wire [15:0]  scan_out;
  wire         test_frame;

  delano_amc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .test_clk       (test_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_rst_n     (test_rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (128'd0),
    .fence_valid    (1'b0),
    .fence_ready    (fence_ready),
    .fence_class    (2'd0),
    .fence_done     (fence_done),
    .flush_valid    (flush_valid),
    .flush_ready    (1'b1),
    .flush_data     (flush_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .test_frame     (test_frame)
  );

  // clocks, ring edges at 9, 19 and 29 ns
  always #0.5335 core_clk = ~core_clk;
  always #1.25 test_clk = ~test_clk;

  initial begin
    #4.0;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // Node state at power-up: a write of 1 to CONTROL in START, request low, and an acknowledge
  // synchroniser that still shows high and holds low behind it. The ring reset synchroniser holds
  // ones, so the node's own reset acts only at the third ring edge.
  initial begin
    dut.u_ring_node.state = 2'd1;
    dut.u_ring_node.timer = 4'd0;
    dut.u_ring_node.request = 1'b0;
    dut.u_ring_node.write = 1'b1;
    dut.u_ring_node.address = 8'h01;
    dut.u_ring_node.write_data = 16'h0001;
    dut.u_ring_node.u_acknowledge_sync.stage1 = 1'b0;
    dut.u_ring_node.u_acknowledge_sync.stage2 = 1'b1;
`ifndef NODE_WITHOUT_CANCEL
    dut.u_ring_node.cancel = 1'b0;
`endif
    dut.u_ring_reset_sync.stage1 = 1'b1;
    dut.u_ring_reset_sync.stage2 = 1'b1;
  end

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("FAIL %0.3f ns: %0s", $realtime, text);
  endtask

  // one ring access, header sampled at the next ring edge
  reg [15:0] reply_header;
  reg [15:0] reply_data;

  task automatic access(input bit write, input [7:0] address, input [15:0] data);
    integer got;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, write, 3'b000, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    got = 0;
    for (int n = 2; n < 16; n++) begin
      if (ring_out_valid && got == 0) begin
        reply_header = ring_out_data;
        got = 1;
      end else if (ring_out_valid && got == 1) begin
        reply_data = ring_out_data;
        got = 2;
      end
      @(negedge ring_clk);
    end
    if (got != 2)
      fail($sformatf("no reply to an access of %02h", address));
    else if (reply_header != {4'd0, write, 3'b100, address})
      fail($sformatf("reply header %04h to an access of %02h", reply_header, address));
  endtask

  integer    core_edges = 0;
  integer    released;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  initial begin
    test_rst_n = 1'b0;
    #20.0 test_rst_n = 1'b1;
  end

  initial begin
    // both resets at their least lengths from time 0
    #8.536 core_rst_n = 1'b1;
    released = core_edges;
    #31.464 ring_rst_n = 1'b1;

    // no BIST: the ports rise after the tag initialisation alone
    while (!req_ready && core_edges - released <= 270)
      @(negedge core_clk);
    if (!req_ready)
      fail("req_ready not high 270 core cycles after core_rst_n rose");
    else
      $display("req_ready high at core edge %0d after core_rst_n rose", core_edges - released);

    access(1'b0, 8'h02, 16'h0000);
    if (reply_header[9] || reply_data[3:1] != 3'b000)
      fail($sformatf("STATUS reads %04h (error %b) after power-up", reply_data, reply_header[9]));
    access(1'b0, 8'h00, 16'h0000);
    if (reply_header[9] || reply_data != 16'hDA01)
      fail($sformatf("ID reads %04h (error %b) after power-up", reply_data, reply_header[9]));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
