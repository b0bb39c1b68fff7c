`timescale 1ns/1ps
// Tester for the scan chains: shift, capture and shift again on the sequencer's own group clocks
module scan_shift_harness;

  // chains, roots and root references from the chain and group files
  `include "scan_setup.svh"

  localparam real TEST_PERIOD = 2.5;
  localparam real FRAME = 4 * TEST_PERIOD;
  localparam int  QUIET = 0;
  localparam int  SHIFT = 1;
  localparam int  CAPTURE = 2;
  localparam int  MAX_FRAMES = 4 * MAX_LENGTH + 64;
  localparam int  MAX_EDGES = 4 * MAX_FRAMES;

  logic        test_clk = 0;
  logic        test_rst_n = 0;
  logic        scan_en = 1;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;
  wire         test_frame;
  wire         req_ready;
  wire         fence_ready;
  wire         fence_done;
  wire         flush_valid;
  wire [127:0] flush_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;

  // Functional clocks are held low, and the tester holds the core and ring resets high.
  delano_amc dut (
    .core_clk       (1'b0),
    .ring_clk       (1'b0),
    .test_clk       (test_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_rst_n     (test_rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (128'd0),
    .fence_valid    (1'b0),
    .fence_ready    (fence_ready),
    .fence_class    (2'd0),
    .fence_done     (fence_done),
    .flush_valid    (flush_valid),
    .flush_ready    (1'b0),
    .flush_data     (flush_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_frame     (test_frame)
  );

  initial begin
    #0.5;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // Frame starts and root edges, binned after the run
  int     frames = 0;
  real    frame_start [MAX_FRAMES];
  int     frame_kind [MAX_FRAMES];
  int     edges [ROOTS];
  real    edge_time [ROOTS][MAX_EDGES];
  int     errors = 0;

  always @(posedge test_frame)
    if (frames < MAX_FRAMES) begin
      frame_start[frames] = $realtime;
      frames++;
    end

  initial
    for (int r = 0; r < ROOTS; r++)
      edges[r] = 0;

  genvar root;
  generate
    for (root = 0; root < ROOTS; root++) begin : root_monitor
      always @(posedge root_clock[root])
        if (edges[root] < MAX_EDGES) begin
          edge_time[root][edges[root]] = $realtime;
          edges[root]++;
        end
    end
  endgenerate

  // Chain data: one stream of bits a chain, one bit a shift frame
  localparam int SHIFTS_EACH = MAX_LENGTH + 4;
  localparam int SHIFTS = 2 * SHIFTS_EACH;
  bit stream [CHAINS][SHIFTS + 2];

  // flop outputs of every chain and the search for a break
  `include "scan_flops.svh"
  int shifts = 0;
  int captures = 0;
  int matched [CHAINS];
  int mismatched [CHAINS];
  int unknown_unload [CHAINS];

  task automatic drive(int group, int index);
    for (int c = 0; c < CHAINS; c++)
      if (in_group[c] == group)
        scan_in[in_port[c]] = stream[c][index];
  endtask

  // Chain ends after shift s. Past the chain length, each shows the bit it took at shift s - length + 1.
  task automatic observe(int group, int s);
    int j;
    logic value;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (out_group[c] != group)
        continue;
      value = scan_out[out_port[c]];
      if (s <= SHIFTS_EACH) begin
        j = s;
      end else begin
        j = s - SHIFTS_EACH;
      end
      if (j >= length[c]) begin
        expected = stream[c][s - length[c]] ^ out_inverted[c];
        if (value === expected) begin
          matched[c]++;
        end else begin
          if (mismatched[c] < 3)
            $display("SCAN mismatch chain %0d shift %0d scan_out %b expected %b", c, s, value, expected);
          mismatched[c]++;
        end
      end else if (s > SHIFTS_EACH && $isunknown(value)) begin
        unknown_unload[c]++;
      end
    end
  endtask

  // Each group samples its chain ends and drives its chain starts 1 ns after its own shift edge.
  event shift_event;
  int   shift_index = 0;

  genvar group;
  generate
    for (group = 0; group < 4; group++) begin : group_tester
      int s;
      always @(shift_event) begin
        s = shift_index;
        #(group * TEST_PERIOD + 1.0);
        observe(group, s);
        drive(group, s);
      end
    end
  endgenerate

  initial begin
    int mode;
    int sampled;
    int frame;
    for (int c = 0; c < CHAINS; c++) begin
      matched[c] = 0;
      mismatched[c] = 0;
      unknown_unload[c] = 0;
      for (int s = 0; s < SHIFTS + 2; s++)
        stream[c][s] = $urandom;
    end
    for (int g = 0; g < 4; g++)
      drive(g, 0);

    // Sequencer reset, then frames as the interface gives them
    #(12 * TEST_PERIOD);
    test_rst_n = 1;
    mode = CAPTURE;
    frame = 0;
    while (1) begin
      @(posedge test_frame);
      sampled = scan_en;

      // Kind of this frame: a change of the sampled scan_en makes it quiet
      if ((sampled ? SHIFT : CAPTURE) != mode) begin
        frame_kind[frame] = QUIET;
        mode = sampled ? SHIFT : CAPTURE;
      end else begin
        frame_kind[frame] = mode;
      end
      if (frame_kind[frame] == SHIFT) begin
        shifts++;
        shift_index = shifts;
        -> shift_event;
      end
      if (frame_kind[frame] == CAPTURE)
        captures++;
      if (frame_kind[frame] == QUIET && shifts == SHIFTS_EACH && captures == 0)
        locate_breaks(shifts);

      // scan_en for the next frame, set in this frame's test_frame cycle
      #(TEST_PERIOD / 2);
      if (frame_kind[frame] == SHIFT && shifts == SHIFTS_EACH)
        scan_en = 0;
      if (frame_kind[frame] == CAPTURE && captures == CAPTURE_FRAMES)
        scan_en = 1;
      frame++;
      if (shifts == SHIFTS || frame >= MAX_FRAMES - 4)
        break;
    end

    // Two frames more, so that the last samples and edges land
    repeat (2) @(posedge test_frame);
    #(FRAME / 2);
    report(frame);
    $finish;
  end

  // Rising edges at each root in each frame against the frame's kind
  task automatic report(int tester_frames);
    int count;
    int next;
    int early;
    int totals [3];
    for (int f = 1; f < frames; f++)
      // Times are reals, and the marker comes from a register with a clock-to-output delay,
      // so a frame is judged to a picosecond rather than by exact equality.
      if (frame_start[f] - frame_start[f - 1] > FRAME + 0.001 ||
          frame_start[f] - frame_start[f - 1] < FRAME - 0.001) begin
        $display("SCAN frame_length frame %0d %0.3f", f, frame_start[f] - frame_start[f - 1]);
        errors++;
      end
    for (int r = 0; r < ROOTS; r++) begin
      for (int k = 0; k < 3; k++)
        totals[k] = 0;
      next = 0;
      early = 0;
      while (next < edges[r] && edge_time[r][next] < frame_start[0]) begin
        early++;
        next++;
      end
      for (int f = 0; f < tester_frames; f++) begin
        count = 0;
        while (next < edges[r] && edge_time[r][next] < frame_start[f] + FRAME) begin
          count++;
          next++;
        end
        totals[frame_kind[f]] += count;
        if (count != (frame_kind[f] == QUIET ? 0 : 1)) begin
          if (errors < 20)
            $display("SCAN edge_error frame %0d kind %0d root %0d group %0d edges %0d", f, frame_kind[f], r,
                     root_group[r], count);
          errors++;
        end
      end
      if (early > 0)
        errors++;
      $display("SCAN root %0d group %0d shift %0d capture %0d quiet %0d early %0d", r, root_group[r],
               totals[SHIFT], totals[CAPTURE], totals[QUIET], early);
    end
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d matched %0d mismatched %0d unknown_unload %0d", c, length[c], matched[c],
               mismatched[c], unknown_unload[c]);
    $display("SCAN frames %0d shifts %0d captures %0d errors %0d", tester_frames, shifts, captures, errors);
    $display("SCAN done");
  endtask

endmodule
