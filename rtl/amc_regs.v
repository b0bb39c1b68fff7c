// Register map and event counters in the core domain
//
// The ring node holds address and data steady and raises reg_request. We answer
// once the synchronised request is high by performing the access, loading the
// read data and raising reg_acknowledge, and lower it again when the request has
// fallen. A cancelled request is answered without an access. Events are
// registered and the multi-bit ones counted in a second stage, so each counter
// adds one small registered count in a cycle.
module amc_regs (
  input             clk,
  input             rst_n,

  // ring reset port, for the handshake only
  input             ring_rst_n,

  // handshake with the ring node
  input             reg_request,
  input             reg_cancel,
  input             reg_write,
  input      [7:0]  reg_address,
  // no register has writable bits above bit 1
  /* verilator lint_off UNUSEDSIGNAL */
  input      [15:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output            reg_acknowledge,
  output     [15:0] reg_read_data,

  // events
  input             request_event,
  input             flush_event,
  input      [3:0]  merge_events,
  input      [7:0]  parity_events,
  input             fence_event,

  // status
  input             bist_busy,
  input             bist_done,
  input             bist_fail,
  input      [11:0] bist_fail_mask,
  input             init_busy,
  input             fence_busy,

  // control
  output            bist_start
);

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_CONTROL = 8'h01;
  localparam [7:0] ADDRESS_STATUS = 8'h02;
  localparam [7:0] ADDRESS_PARITY_COUNT = 8'h03;
  localparam [7:0] ADDRESS_BIST_FAIL = 8'h04;
  localparam [7:0] ADDRESS_REQUESTS_LOW = 8'h10;
  localparam [7:0] ADDRESS_REQUESTS_HIGH = 8'h11;
  localparam [7:0] ADDRESS_FLUSHES_LOW = 8'h12;
  localparam [7:0] ADDRESS_FLUSHES_HIGH = 8'h13;
  localparam [7:0] ADDRESS_MERGES_LOW = 8'h14;
  localparam [7:0] ADDRESS_MERGES_HIGH = 8'h15;
  localparam [7:0] ADDRESS_FENCES = 8'h16;

  localparam [15:0] ID_VALUE = 16'hDA01;

  wire request_sync;
  wire ring_ready;

  amc_reset_sync u_ring_reset_sync (
    .clk         (clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_ready)
  );

  amc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_request),
    .data_out (request_sync)
  );

  reg [1:0]  settle;
  reg        armed;
  reg        write_access;
  reg        acknowledge;
  reg [15:0] read_data;
  reg        start_pulse;
  reg        clear_pulse;
  reg        parity_clear_pulse;

  reg        request_pulse;
  reg        flush_pulse;
  reg [3:0]  merge_pulses;
  reg [7:0]  parity_pulses;
  reg        fence_pulse;
  reg [2:0]  merge_count;
  reg [3:0]  parity_drops;

  reg [31:0] requests;
  reg [31:0] flushes;
  reg [31:0] merges;
  reg        requests_carry;
  reg        flushes_carry;
  reg        merges_carry;
  reg [15:0] fences;
  reg [15:0] requests_high_hold;
  reg [15:0] flushes_high_hold;
  reg [15:0] merges_high_hold;
  reg [15:0] parity_count;
  reg        parity_seen;

  // access decode
  wire take = request_sync & ~acknowledge;
  wire access = take & armed & ~reg_cancel;
  wire answer = take & (armed | reg_cancel);
  wire read_access = access & ~reg_write;
  wire write_control = write_access & (reg_address == ADDRESS_CONTROL);
  wire write_status = write_access & (reg_address == ADDRESS_STATUS);
  wire write_parity_count = write_access & (reg_address == ADDRESS_PARITY_COUNT);
  wire read_requests_low = read_access & (reg_address == ADDRESS_REQUESTS_LOW);
  wire read_flushes_low = read_access & (reg_address == ADDRESS_FLUSHES_LOW);
  wire read_merges_low = read_access & (reg_address == ADDRESS_MERGES_LOW);

  // event counts
  wire [2:0]  merge_total = {2'd0, merge_pulses[0]} + {2'd0, merge_pulses[1]} + {2'd0, merge_pulses[2]} + {2'd0, merge_pulses[3]};
  wire [2:0]  parity_low = {2'd0, parity_pulses[0]} + {2'd0, parity_pulses[1]} + {2'd0, parity_pulses[2]} + {2'd0, parity_pulses[3]};
  wire [2:0]  parity_high = {2'd0, parity_pulses[4]} + {2'd0, parity_pulses[5]} + {2'd0, parity_pulses[6]} + {2'd0, parity_pulses[7]};
  wire [3:0]  parity_total = {1'b0, parity_low} + {1'b0, parity_high};
  wire [16:0] parity_sum = {1'b0, parity_count} + {13'd0, parity_drops};
  wire        parity_any = |parity_pulses;

  // low halves with their carry out
  wire [16:0] requests_low_next = {1'b0, requests[15:0]} + {16'd0, request_pulse};
  wire [16:0] flushes_low_next = {1'b0, flushes[15:0]} + {16'd0, flush_pulse};
  wire [16:0] merges_low_next = {1'b0, merges[15:0]} + {14'd0, merge_count};

  // high halves including a carry still on its way
  wire [15:0] requests_high = requests[31:16] + {15'd0, requests_carry};
  wire [15:0] flushes_high = flushes[31:16] + {15'd0, flushes_carry};
  wire [15:0] merges_high = merges[31:16] + {15'd0, merges_carry};

  // read multiplexer
  reg [15:0] read_value;

  always @(*) begin
    case (reg_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {10'd0, fence_busy, init_busy, bist_fail, bist_done, bist_busy, parity_seen};
      ADDRESS_PARITY_COUNT: read_value = parity_count;
      ADDRESS_BIST_FAIL: read_value = {4'd0, bist_fail_mask};
      ADDRESS_REQUESTS_LOW: read_value = requests[15:0];
      ADDRESS_REQUESTS_HIGH: read_value = requests_high_hold;
      ADDRESS_FLUSHES_LOW: read_value = flushes[15:0];
      ADDRESS_FLUSHES_HIGH: read_value = flushes_high_hold;
      ADDRESS_MERGES_LOW: read_value = merges[15:0];
      ADDRESS_MERGES_HIGH: read_value = merges_high_hold;
      ADDRESS_FENCES: read_value = fences;
      default: read_value = 16'd0;
    endcase
  end

  // Handshake. The synchroniser reads 0 for two cycles after a reset whatever
  // the request is, so we only arm on a low that it sampled after the reset.
  // A request cut by our reset is then never answered a second time. While the
  // ring reset is low the node may still run from its power-up state, so we
  // stay unarmed until the port has risen, by which time the node has raised
  // its cancelled request. The cancel line is sampled with the held access at
  // the edge that answers, never through the synchroniser, so a request sample
  // kept over a stopped core_clk meets the cancel that came meanwhile.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (!ring_ready) begin
        armed <= 1'b0;
      end else if (settle[1] && !request_sync) begin
        armed <= 1'b1;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // A write acts a cycle after the answer, from one registered sample of the
  // cancel line, so a cancel that rises at the answer never splits a write. The
  // held access is still up then, since the node lowers nothing before it has
  // seen the acknowledge.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_access <= 1'b0;
    end else begin
      write_access <= access & reg_write;
    end
  end

  // Read data has no reset. The ring node may still take it after our reset has
  // dropped an acknowledge that it already saw, and it must be the value read.
  always @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // Control pulses. The clears are registered because each one fans out to
  // about a hundred counter flops.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      parity_clear_pulse <= 1'b0;
    end else begin
      start_pulse <= write_control & reg_write_data[0];
      clear_pulse <= write_control & reg_write_data[1];
      parity_clear_pulse <= write_parity_count;
    end
  end

  // registered events
  always @(posedge clk) begin
    if (!rst_n) begin
      request_pulse <= 1'b0;
      flush_pulse <= 1'b0;
      merge_pulses <= 4'd0;
      parity_pulses <= 8'd0;
      fence_pulse <= 1'b0;
      merge_count <= 3'd0;
      parity_drops <= 4'd0;
    end else begin
      request_pulse <= request_event;
      flush_pulse <= flush_event;
      merge_pulses <= merge_events;
      parity_pulses <= parity_events;
      fence_pulse <= fence_event;
      merge_count <= merge_total;
      parity_drops <= parity_total;
    end
  end

  // Event counters. The carry out of each low half is registered and added to
  // the high half one cycle later, to keep the adders short. A low read holds
  // the high half with that carry, so both halves belong to one value.
  always @(posedge clk) begin
    if (!rst_n || clear_pulse) begin
      requests <= 32'd0;
      flushes <= 32'd0;
      merges <= 32'd0;
      requests_carry <= 1'b0;
      flushes_carry <= 1'b0;
      merges_carry <= 1'b0;
      fences <= 16'd0;
    end else begin
      requests <= {requests_high, requests_low_next[15:0]};
      flushes <= {flushes_high, flushes_low_next[15:0]};
      merges <= {merges_high, merges_low_next[15:0]};
      requests_carry <= requests_low_next[16];
      flushes_carry <= flushes_low_next[16];
      merges_carry <= merges_low_next[16];
      if (fence_pulse) begin
        fences <= fences + 16'd1;
      end
    end
  end

  // high halves held by a low read
  always @(posedge clk) begin
    if (!rst_n || clear_pulse) begin
      requests_high_hold <= 16'd0;
      flushes_high_hold <= 16'd0;
      merges_high_hold <= 16'd0;
    end else begin
      if (read_requests_low) begin
        requests_high_hold <= requests_high;
      end
      if (read_flushes_low) begin
        flushes_high_hold <= flushes_high;
      end
      if (read_merges_low) begin
        merges_high_hold <= merges_high;
      end
    end
  end

  // parity drops
  always @(posedge clk) begin
    if (!rst_n || clear_pulse || parity_clear_pulse) begin
      parity_count <= 16'd0;
    end else if (parity_sum[16]) begin
      parity_count <= 16'hFFFF;
    end else begin
      parity_count <= parity_sum[15:0];
    end
  end

  // Sticky parity status. A drop in the same cycle as the clearing write wins,
  // so an error is never lost.
  always @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
    end else if (parity_any) begin
      parity_seen <= 1'b1;
    end else if (write_status && reg_write_data[0]) begin
      parity_seen <= 1'b0;
    end
  end

  assign reg_acknowledge = acknowledge;
  assign reg_read_data = read_data;
  assign bist_start = start_pulse;

endmodule
