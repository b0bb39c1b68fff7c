// Register ring node in the ring_clk domain
//
// Every frame that is not a request for this node goes out one cycle later, with
// hops less one on requests and unchanged on replies. A request for this node
// loads the held access, runs one four-phase handshake with the core domain and
// sends the reply frame, or an error reply when the core does not acknowledge
// within the timeout. A timed-out request is not withdrawn but cancelled: it
// stays up, with the access held, until the core answers it, and the next
// request waits for that answer.
module amc_ring_node (
  input             clk,
  input             rst_n,

  // ring
  input             ring_in_valid,
  input      [15:0] ring_in_data,
  output            ring_out_valid,
  output     [15:0] ring_out_data,

  // handshake with the core domain
  output            reg_request,
  output            reg_cancel,
  output            reg_write,
  output     [7:0]  reg_address,
  output     [15:0] reg_write_data,
  input             reg_acknowledge,
  input      [15:0] reg_read_data
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_START = 2'd1;
  localparam [1:0] STATE_WAIT = 2'd2;
  localparam [1:0] STATE_REPLY = 2'd3;

  // Timer value at the last edge where an acknowledge still counts. The timer
  // starts with the data word, and the acknowledge takes three edges through the
  // synchroniser and its follower, so an acknowledge raised within eight cycles
  // of the data word counts and the reply still leaves before the 16-cycle
  // window ends.
  localparam [3:0] TIMEOUT = 4'd10;

  // The synchroniser has no reset, so the answer to the cancelled request that
  // our reset raises is seen at the first edge after the reset.
  wire acknowledge_sync;

  amc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (reg_acknowledge),
    .data_out (acknowledge_sync)
  );

  reg        out_valid;
  reg [15:0] out_data;
  reg        header_pending;
  reg        header_forwarded;
  reg        header_local;
  reg [1:0]  state;
  reg [3:0]  timer;
  reg        acknowledge_seen;
  reg        request;
  reg        cancel;
  reg        write;
  reg [7:0]  address;
  reg [15:0] write_data;
  reg        reply_write;
  reg [7:0]  reply_address;
  reg [15:0] reply_data;

  // header fields of the incoming word
  wire [3:0] in_hops = ring_in_data[15:12];
  wire       in_write = ring_in_data[11];
  wire       in_reply = ring_in_data[10];
  wire [7:0] in_address = ring_in_data[7:0];
  wire [3:0] hops_less_one = in_hops - 4'd1;

  // word classification
  wire in_header = ring_in_valid & ~header_pending;
  wire in_data = ring_in_valid & header_pending;
  wire header_for_node = in_header & ~in_reply & (in_hops == 4'd0);
  wire frame_for_node = in_data & header_local;

  // handshake progress
  wire idle = (state == STATE_IDLE);
  wire busy = (state == STATE_START) | (state == STATE_WAIT);
  wire cancel_answered = request & cancel & acknowledge_sync;
  wire answered = (state == STATE_WAIT) & acknowledge_seen;
  wire timed_out = busy & ~answered & (timer == TIMEOUT);
  wire raise = (state == STATE_START) & ~timed_out & ~request & ~acknowledge_sync;
  wire reply_header = answered | timed_out;
  wire reply_second = (state == STATE_REPLY);
  wire reply_slot = reply_header | reply_second;

  // The reply header of the next cycle is known now, from the timer and from the
  // acknowledge one edge before it counts. A header whose data word would meet
  // the reply is held back, so the frame is dropped whole.
  wire reply_next = busy & ~reply_header & ((timer == TIMEOUT - 4'd1) | ((state == STATE_WAIT) & acknowledge_sync));
  wire forward_header = in_header & ~header_for_node & ~reply_slot & ~reply_next;
  wire forward_data = in_data & header_forwarded & ~reply_slot;

  // frame parser
  always @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_forwarded <= 1'b0;
      header_local <= 1'b0;
    end else begin
      header_pending <= in_header;
      header_forwarded <= forward_header;
      header_local <= header_for_node & idle;
    end
  end

  // ring output
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else if (reply_header) begin
      out_valid <= 1'b1;
      out_data <= {4'd0, reply_write, 1'b1, timed_out, 1'b0, reply_address};
    end else if (reply_second) begin
      out_valid <= 1'b1;
      out_data <= reply_data;
    end else if (forward_header) begin
      out_valid <= 1'b1;
      out_data <= in_reply ? ring_in_data : {hops_less_one, ring_in_data[11:0]};
    end else if (forward_data) begin
      out_valid <= 1'b1;
      out_data <= ring_in_data;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // frame fields for the reply
  always @(posedge clk) begin
    if (!rst_n) begin
      reply_write <= 1'b0;
      reply_address <= 8'd0;
    end else if (header_for_node && idle) begin
      reply_write <= in_write;
      reply_address <= in_address;
    end
  end

  // Held access. It has no reset and is loaded only at the edge that raises the
  // request, so the core never takes a mix of two frames, even from a
  // synchroniser sample that a stopped core_clk has kept. The ring-to-core bound
  // brings it to the registers well before the synchronised request.
  always @(posedge clk) begin
    if (raise) begin
      write <= reply_write;
      address <= reply_address;
      write_data <= reply_data;
    end
  end

  // Handshake. A request rises only after the acknowledge of the one before has
  // fallen. Reset raises a cancelled request, which the core answers without an
  // access, so whatever the core domain holds from before the reset is answered
  // before the held access is loaded again.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      timer <= 4'd0;
      acknowledge_seen <= 1'b0;
      request <= 1'b1;
      cancel <= 1'b1;
      reply_data <= 16'd0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (cancel_answered) begin
        request <= 1'b0;
        cancel <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          timer <= 4'd0;
          if (frame_for_node) begin
            state <= STATE_START;
            reply_data <= ring_in_data;
          end
        end
        STATE_START: begin
          timer <= timer + 4'd1;
          if (timed_out) begin
            state <= STATE_REPLY;
            reply_data <= 16'd0;
          end else if (raise) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          timer <= timer + 4'd1;
          if (answered) begin
            state <= STATE_REPLY;
            request <= 1'b0;
            if (!write) begin
              reply_data <= reg_read_data;
            end
          end else if (timed_out) begin
            state <= STATE_REPLY;
            cancel <= 1'b1;
            reply_data <= 16'd0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;
  assign reg_request = request;
  assign reg_cancel = cancel;
  assign reg_write = write;
  assign reg_address = address;
  assign reg_write_data = write_data;

endmodule
