`timescale 1ns/1ps

module gf_engine_tb;

  localparam int REQUEST_CYCLES = 2;          // drain port register and queue write
  localparam int HOLD_WAIT_CYCLES = 16;
  localparam int RESET_CYCLES = 32;
  localparam int ANSWER_TIMEOUT_CYCLES = 200;
  localparam real WATCHDOG_NS = 20000.0;

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  int failures;

  initial begin
    test_name = "interlock";
    seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  // CLOCK
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    #0;
    #(period_ns / 4.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic         word_context = 1'b0;
  logic [3:0]   word_beat = '0;
  logic [1:0]   word_lane = '0;
  logic [63:0]  word_data = '0;
  logic [31:0]  word_coef = '0;
  logic         word_hold;
  logic         drain_req_valid = 1'b0;
  logic         drain_req_context = 1'b0;
  logic [1:0]   drain_req_row = '0;
  logic [3:0]   drain_req_beat = '0;
  logic         drain_release_valid = 1'b0;
  logic         drain_release_context = 1'b0;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic [1:0]   scan_out;

  gf_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .scan_in               (2'b00),
    .scan_out              (scan_out),
    .word_valid            (word_valid),
    .word_context          (word_context),
    .word_beat             (word_beat),
    .word_lane             (word_lane),
    .word_data             (word_data),
    .word_coef             (word_coef),
    .word_hold             (word_hold),
    .drain_req_valid       (drain_req_valid),
    .drain_req_context     (drain_req_context),
    .drain_req_row         (drain_req_row),
    .drain_req_beat        (drain_req_beat),
    .drain_release_valid   (drain_release_valid),
    .drain_release_context (drain_release_context),
    .drain_valid           (drain_valid),
    .drain_data            (drain_data)
  );

  // REFERENCE
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [63:0] scale(input logic [63:0] data, input logic [7:0] coef);
    logic [63:0] result;
    for (int n = 0; n < 8; n++) begin
      result[8 * n +: 8] = gf_multiply(data[8 * n +: 8], coef);
    end
    return result;
  endfunction

  logic [63:0] parity [2][4][16][4];    // context, row, beat, lane
  bit          touched [2][16];

  typedef struct {
    bit       context_slot;
    bit [1:0] row;
    bit [3:0] beat;
    int       sent;
  } request_t;

  request_t pending [$];
  request_t answered;
  int       answers;
  bit       checking;

  task automatic fail(input string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // HUB SIDE
  // Inputs change on the falling edge, half a cycle from the engine's edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A beat starts only while word_hold is 0, and then runs to its end.
  task automatic send_beat(input bit context_slot, input logic [3:0] beat, input logic [31:0] coef);
    logic [63:0] data;
    bit          first;
    while (word_hold) @(negedge clk);
    first = !touched[context_slot][beat];
    for (int lane = 0; lane < 4; lane++) begin
      data = {$urandom, $urandom};
      word_valid = 1'b1;
      word_context = context_slot;
      word_beat = beat;
      word_lane = 2'(lane);
      word_data = data;
      word_coef = coef;
      for (int row = 0; row < 4; row++) begin
        if (first) parity[context_slot][row][beat][lane] = scale(data, coef[8 * row +: 8]);
        else parity[context_slot][row][beat][lane] ^= scale(data, coef[8 * row +: 8]);
      end
      @(negedge clk);
    end
    touched[context_slot][beat] = 1'b1;
    word_valid = 1'b0;
  endtask

  task automatic request(input bit context_slot, input logic [1:0] row, input logic [3:0] beat);
    request_t entry;
    entry.context_slot = context_slot;
    entry.row = row;
    entry.beat = beat;
    entry.sent = cycle;
    pending.push_back(entry);
    if (pending.size() > 8) fail("bench keeps more than eight requests");
    drain_req_valid = 1'b1;
    drain_req_context = context_slot;
    drain_req_row = row;
    drain_req_beat = beat;
    @(negedge clk);
    drain_req_valid = 1'b0;
  endtask

  task automatic release_context(input bit context_slot);
    drain_release_valid = 1'b1;
    drain_release_context = context_slot;
    @(negedge clk);
    drain_release_valid = 1'b0;
    for (int beat = 0; beat < 16; beat++) touched[context_slot][beat] = 1'b0;
  endtask

  task automatic wait_answers;
    int waited = 0;
    while (pending.size() != 0 && waited < ANSWER_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0) fail($sformatf("%0d drain requests unanswered", pending.size()));
  endtask

  task automatic reset_engine(input int cycles);
    rst_n = 1'b0;
    pending.delete();
    for (int context_slot = 0; context_slot < 2; context_slot++) begin
      for (int beat = 0; beat < 16; beat++) touched[context_slot][beat] = 1'b0;
    end
    idle(cycles);
    rst_n = 1'b1;
    idle(2);
  endtask

  // CHECKS
  // The monitor reads the registered outputs of the cycle that this edge ends.
  always @(posedge clk) begin
    if (checking && drain_valid) begin
      if (pending.size() == 0) begin
        fail("drain beat with no request outstanding");
      end else begin
        answered = pending.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          if (drain_data[64 * lane +: 64] !== parity[answered.context_slot][answered.row][answered.beat][lane]) begin
            fail($sformatf("drain of context %0d row %0d beat %0d lane %0d: %h, expected %h",
                           answered.context_slot, answered.row, answered.beat, lane, drain_data[64 * lane +: 64],
                           parity[answered.context_slot][answered.row][answered.beat][lane]));
          end
        end
        answers++;
      end
    end
    if (checking && !drain_valid && drain_data !== '0) fail("drain_data not 0 without drain_valid");

    // word_hold only for a request that has waited its 16 cycles
    if (checking && word_hold) begin
      if (pending.size() == 0) fail("word_hold with no request outstanding");
      else if (cycle - pending[0].sent < REQUEST_CYCLES + HOLD_WAIT_CYCLES)
        fail($sformatf("word_hold after %0d cycles of the oldest request", cycle - pending[0].sent));
    end
    cycle++;
  end

  // TESTS
  // A first fragment is written without a bank read, so only the slot compare
  // keeps a drain of the same context and beat behind it. The sweep starts the
  // beat from six cycles before the request to one cycle after it, which
  // places its words in the input and product registers as the request
  // reaches the head of the queue.
  task automatic interlock_sweep(input bit context_slot, input int first_beat, inout int trial);
    for (int offset = -6; offset <= 1; offset++) begin
      logic [3:0] beat = 4'(first_beat + offset + 6);
      logic [1:0] row = 2'(trial);
      logic [31:0] coef = $urandom;
      fork
        begin
          idle(offset + 6);
          send_beat(context_slot, beat, coef);
        end
        begin
          idle(6);
          request(context_slot, row, beat);
        end
      join
      wait_answers();
      trial++;
    end
  endtask

  // The second sweep over the same beats reads the bank for every word.
  task automatic test_interlock;
    int trial = 0;
    for (int round = 0; round < 4; round++) begin
      interlock_sweep(round[0], 8 * round[1], trial);
      interlock_sweep(round[0], 8 * round[1], trial);
      release_context(round[0]);
      idle(4);
    end
    $display("interlock: %0d trials, %0d drain beats checked", trial, answers);
  endtask

  // An idle engine serves a request at once, with word_hold kept at 0. Behind
  // a stream of accumulating beats the request waits until word_hold has
  // stopped new beats. The stream takes two offsets in turn, because a
  // held lane reads no bank for a repeated offset.
  task automatic test_hold;
    int rise = -1;
    int sent;
    logic [31:0] coef = $urandom;

    for (int beat = 0; beat < 4; beat++) send_beat(1'b0, 4'(beat), coef);
    idle(20);
    for (int beat = 0; beat < 4; beat++) begin
      request(1'b0, 2'(beat), 4'(beat));
      idle(1);
    end
    wait_answers();
    idle(20);

    send_beat(1'b1, 4'd9, coef);
    send_beat(1'b1, 4'd10, coef);
    fork
      begin
        for (int count = 0; count < 12; count++) send_beat(1'b1, 4'(9 + count % 2), $urandom);
      end
      begin
        idle(3);
        sent = cycle;
        request(1'b0, 2'd3, 4'd2);
        while (!word_hold && cycle - sent < 40) @(negedge clk);
        rise = cycle - sent;
      end
    join
    wait_answers();
    if (rise != REQUEST_CYCLES + HOLD_WAIT_CYCLES)
      fail($sformatf("word_hold rose %0d cycles after the request, expected %0d", rise, REQUEST_CYCLES + HOLD_WAIT_CYCLES));
    idle(2);
    if (word_hold !== 1'b0) fail("word_hold still high after the drain");
    $display("hold: word_hold rose %0d cycles after a blocked request", rise);
  endtask

  // A reset in mid-traffic empties the queue and clears the touched bits, so
  // the first fragment after it is written without a read of the old parity.
  // The stream takes two offsets in turn, so that every word reads a bank
  // and the requests wait until the reset.
  task automatic test_reset;
    logic [31:0] coef = $urandom;

    for (int beat = 0; beat < 4; beat++) send_beat(1'b0, 4'(beat), coef);
    send_beat(1'b1, 4'd7, coef);
    send_beat(1'b1, 4'd8, coef);
    fork
      for (int count = 0; count < 8; count++) send_beat(1'b1, 4'(7 + count % 2), $urandom);
    join_none
    idle(2);
    for (int beat = 0; beat < 3; beat++) request(1'b0, 2'd1, 4'(beat));
    idle(2);
    disable fork;
    word_valid = 1'b0;
    reset_engine(RESET_CYCLES);
    idle(20);
    if (answers != 0) fail("a request made before the reset was answered");

    for (int beat = 0; beat < 4; beat++) send_beat(1'b0, 4'(beat), $urandom);
    for (int beat = 0; beat < 4; beat++) request(1'b0, 2'(beat), 4'(beat));
    wait_answers();
    send_beat(1'b0, 4'd0, $urandom);
    request(1'b0, 2'd2, 4'd0);
    wait_answers();
    $display("reset: %0d drain beats checked after the reset", answers);
  endtask

  // MAIN
  initial begin
    #0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(4);
    checking = 1'b1;
    case (test_name)
      "interlock": test_interlock();
      "hold":      test_hold();
      "reset":     test_reset();
      default:     fail($sformatf("no test %s", test_name));
    endcase
    idle(10);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
