// Delano-AMC remote-atomic combining cache
module delano_amc #(
  parameter FLUSH_DEPTH = 4
) (
  input          core_clk,
  input          ring_clk,
  input          test_clk,
  input          core_rst_n,
  input          ring_rst_n,
  input          test_rst_n,

  // requests
  input          req_valid,
  output         req_ready,
  input  [127:0] req_data,

  // fences
  input          fence_valid,
  output         fence_ready,
  input  [1:0]   fence_class,
  output         fence_done,

  // flushes
  output         flush_valid,
  input          flush_ready,
  output [127:0] flush_data,

  // register ring
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,

  // test
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  output         test_frame
);

  // The chains are stitched after synthesis, which drives scan_out and reads scan_in.
  assign scan_out = 16'd0;

  // test clocks
  wire [3:0] group_clock;
  wire       scan_shift;

  amc_test_clocks u_test_clocks (
    .test_clk    (test_clk),
    .test_rst_n  (test_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .group_clock (group_clock),
    .scan_shift  (scan_shift),
    .test_frame  (test_frame)
  );

  // group clock roots
  wire core_clock0;
  wire core_clock1;
  wire core_clock2;
  wire core_clock3;
  wire ring_clock;

  amc_clock_mux u_core_clock_mux0 (
    .clk0    (core_clk),
    .clk1    (group_clock[0]),
    .select  (test_mode),
    .clk_out (core_clock0)
  );

  amc_clock_mux u_core_clock_mux1 (
    .clk0    (core_clk),
    .clk1    (group_clock[1]),
    .select  (test_mode),
    .clk_out (core_clock1)
  );

  amc_clock_mux u_core_clock_mux2 (
    .clk0    (core_clk),
    .clk1    (group_clock[2]),
    .select  (test_mode),
    .clk_out (core_clock2)
  );

  amc_clock_mux u_core_clock_mux3 (
    .clk0    (core_clk),
    .clk1    (group_clock[3]),
    .select  (test_mode),
    .clk_out (core_clock3)
  );

  amc_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (group_clock[2]),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // reset synchronisers
  wire core_reset_n;
  wire ring_reset_n;

  amc_reset_sync u_core_reset_sync (
    .clk         (core_clock1),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  amc_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // One reset register a group keeps each group's reset net local, and every unit of the core
  // leaves reset at the same edge.
  reg group0_reset_n;
  reg group1_reset_n;
  reg group2_reset_n;
  reg group3_reset_n;

  always @(posedge core_clock0) begin
    group0_reset_n <= core_reset_n;
  end

  always @(posedge core_clock1) begin
    group1_reset_n <= core_reset_n;
  end

  always @(posedge core_clock2) begin
    group2_reset_n <= core_reset_n;
  end

  always @(posedge core_clock3) begin
    group3_reset_n <= core_reset_n;
  end

  // request stage to bank queues
  wire [3:0]  queue_ready;
  wire [3:0]  queue_write;
  wire        queue_fence;
  wire [1:0]  queue_class;
  wire [2:0]  queue_opcode;
  wire [47:0] queue_address;
  wire [63:0] queue_operand;
  wire [3:0]  wake;
  wire        fence_accept;
  wire        fence_written;
  wire        request_event;
  wire        req_stage_idle;
  wire        fence_busy;
  wire        ports_open;

  // bank status
  wire [3:0]  fence_clear;
  wire [3:0]  bank_idle;
  wire [3:0]  init_busy;
  wire [3:0]  merge_event;
  wire [7:0]  parity_events;
  wire [11:0] bank_bist_fail;
  wire        any_init_busy;

  // bank flush heads
  wire [3:0]   bank_flush_valid;
  wire [3:0]   bank_flush_pop;
  wire [116:0] bank0_flush_word;
  wire [116:0] bank1_flush_word;
  wire [116:0] bank2_flush_word;
  wire [116:0] bank3_flush_word;

  // output stage
  wire [1:0] output_count;
  wire       flush_taken;
  wire       output_stage_empty;

  // memory BIST to the banks
  wire        bist_start;
  wire        ports_closed;
  wire        bist_busy;

  // The BIST run holds every bank awake, since its clears and flushes are single-cycle pulses.
  wire [3:0]  bank_wake = wake | {4{bist_busy}};
  wire        bist_done;
  wire        bist_fail;
  wire [11:0] bist_fail_mask;
  wire        flush_all;
  wire        init_start;
  wire        bist_active;
  wire        bist_read;
  wire        bist_write;
  wire [7:0]  bist_address;
  wire        bist_data;
  wire        bist_expect;
  wire        bist_clear;

  assign any_init_busy = |init_busy;
  assign ports_open = ~any_init_busy & ~ports_closed;
  assign output_stage_empty = (output_count == 2'd0);

  // group 0
  amc_req_stage u_req_stage (
    .clk           (core_clock0),
    .rst_n         (group0_reset_n),
    .ports_open    (ports_open),
    .fence_busy    (fence_busy),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data[116:0]),
    .fence_valid   (fence_valid),
    .fence_ready   (fence_ready),
    .fence_class   (fence_class),
    .queue_ready   (queue_ready),
    .queue_write   (queue_write),
    .queue_fence   (queue_fence),
    .queue_class   (queue_class),
    .queue_opcode  (queue_opcode),
    .queue_address (queue_address),
    .queue_operand (queue_operand),
    .wake          (wake),
    .fence_accept  (fence_accept),
    .fence_written (fence_written),
    .request_event (request_event),
    .idle          (req_stage_idle)
  );

  amc_fence_ctrl u_fence_ctrl (
    .clk           (core_clock0),
    .rst_n         (group0_reset_n),
    .fence_accept  (fence_accept),
    .fence_written (fence_written),
    .fence_clear   (fence_clear),
    .output_count  (output_count),
    .flush_taken   (flush_taken),
    .busy          (fence_busy),
    .fence_done    (fence_done)
  );

  // banks
  amc_bank #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_bank0 (
    .clk           (core_clock0),
    .rst_n         (group0_reset_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_shift),
    .wake          (bank_wake[0]),
    .queue_write   (queue_write[0]),
    .queue_fence   (queue_fence),
    .queue_class   (queue_class),
    .queue_opcode  (queue_opcode),
    .queue_address (queue_address),
    .queue_operand (queue_operand),
    .queue_ready   (queue_ready[0]),
    .flush_valid   (bank_flush_valid[0]),
    .flush_word    (bank0_flush_word),
    .flush_pop     (bank_flush_pop[0]),
    .fence_clear   (fence_clear[0]),
    .idle          (bank_idle[0]),
    .flush_all     (flush_all),
    .init_start    (init_start),
    .init_busy     (init_busy[0]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bank_bist_fail[2:0]),
    .merge_event   (merge_event[0]),
    .parity_events (parity_events[1:0])
  );

  amc_bank #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_bank1 (
    .clk           (core_clock1),
    .rst_n         (group1_reset_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_shift),
    .wake          (bank_wake[1]),
    .queue_write   (queue_write[1]),
    .queue_fence   (queue_fence),
    .queue_class   (queue_class),
    .queue_opcode  (queue_opcode),
    .queue_address (queue_address),
    .queue_operand (queue_operand),
    .queue_ready   (queue_ready[1]),
    .flush_valid   (bank_flush_valid[1]),
    .flush_word    (bank1_flush_word),
    .flush_pop     (bank_flush_pop[1]),
    .fence_clear   (fence_clear[1]),
    .idle          (bank_idle[1]),
    .flush_all     (flush_all),
    .init_start    (init_start),
    .init_busy     (init_busy[1]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bank_bist_fail[5:3]),
    .merge_event   (merge_event[1]),
    .parity_events (parity_events[3:2])
  );

  amc_bank #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_bank2 (
    .clk           (core_clock2),
    .rst_n         (group2_reset_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_shift),
    .wake          (bank_wake[2]),
    .queue_write   (queue_write[2]),
    .queue_fence   (queue_fence),
    .queue_class   (queue_class),
    .queue_opcode  (queue_opcode),
    .queue_address (queue_address),
    .queue_operand (queue_operand),
    .queue_ready   (queue_ready[2]),
    .flush_valid   (bank_flush_valid[2]),
    .flush_word    (bank2_flush_word),
    .flush_pop     (bank_flush_pop[2]),
    .fence_clear   (fence_clear[2]),
    .idle          (bank_idle[2]),
    .flush_all     (flush_all),
    .init_start    (init_start),
    .init_busy     (init_busy[2]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bank_bist_fail[8:6]),
    .merge_event   (merge_event[2]),
    .parity_events (parity_events[5:4])
  );

  amc_bank #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_bank3 (
    .clk           (core_clock3),
    .rst_n         (group3_reset_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_shift),
    .wake          (bank_wake[3]),
    .queue_write   (queue_write[3]),
    .queue_fence   (queue_fence),
    .queue_class   (queue_class),
    .queue_opcode  (queue_opcode),
    .queue_address (queue_address),
    .queue_operand (queue_operand),
    .queue_ready   (queue_ready[3]),
    .flush_valid   (bank_flush_valid[3]),
    .flush_word    (bank3_flush_word),
    .flush_pop     (bank_flush_pop[3]),
    .fence_clear   (fence_clear[3]),
    .idle          (bank_idle[3]),
    .flush_all     (flush_all),
    .init_start    (init_start),
    .init_busy     (init_busy[3]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bank_bist_fail[11:9]),
    .merge_event   (merge_event[3]),
    .parity_events (parity_events[7:6])
  );

  // group 3
  amc_flush_arbiter u_flush_arbiter (
    .clk         (core_clock3),
    .rst_n       (group3_reset_n),
    .bank_valid  (bank_flush_valid),
    .bank0_word  (bank0_flush_word),
    .bank1_word  (bank1_flush_word),
    .bank2_word  (bank2_flush_word),
    .bank3_word  (bank3_flush_word),
    .bank_pop    (bank_flush_pop),
    .flush_valid (flush_valid),
    .flush_ready (flush_ready),
    .flush_data  (flush_data),
    .count       (output_count),
    .flush_taken (flush_taken)
  );

  // group 2
  amc_mbist u_mbist (
    .clk                (core_clock2),
    .rst_n              (group2_reset_n),
    .start              (bist_start),
    .req_stage_empty    (req_stage_idle),
    .fence_busy         (fence_busy),
    .bank_idle          (bank_idle),
    .output_stage_empty (output_stage_empty),
    .ports_closed       (ports_closed),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .fail_mask          (bist_fail_mask),
    .flush_all          (flush_all),
    .init_start         (init_start),
    .bist_active        (bist_active),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bank_bist_fail     (bank_bist_fail)
  );

  // ring node to registers
  wire        reg_request;
  wire        reg_cancel;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  wire        reg_acknowledge;
  wire [15:0] reg_read_data;

  amc_ring_node u_ring_node (
    .clk             (ring_clock),
    .rst_n           (ring_reset_n),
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

  // group 1
  amc_regs u_regs (
    .clk             (core_clock1),
    .rst_n           (group1_reset_n),
    .ring_rst_n      (ring_rst_n),
    .reg_request     (reg_request),
    .reg_cancel      (reg_cancel),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .request_event   (request_event),
    .flush_event     (flush_taken),
    .merge_events    (merge_event),
    .parity_events   (parity_events),
    .fence_event     (fence_done),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_mask  (bist_fail_mask),
    .init_busy       (any_init_busy),
    .fence_busy      (fence_busy),
    .bist_start      (bist_start)
  );

endmodule
