`timescale 1ns/1ps

module gf_engine_held_tb;

  localparam int HOLD_CYCLES = 18;            // request on the port to the first cycle of word_hold
  localparam int SERVE_TO_ANSWER = 2;         // drain read, then the output register
  localparam int RESET_CYCLES = 16;
  localparam int ANSWER_TIMEOUT_CYCLES = 300;
  localparam int FRAGMENTS = 8;
  localparam int DRAIN_CYCLES = 140;          // 64 reads, one in every two cycles, and the queue's fill
  localparam real WATCHDOG_NS = 40000.0;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   period_ns;
  int    failures;

  initial begin
    test_name = "distance";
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

  // REFERENCE MODEL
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

  logic [63:0] parity [2][4][16][4];    // slot, row, beat, lane
  bit          touched [2][16];

  function automatic logic [255:0] parity_beat(input bit slot, input logic [1:0] row, input logic [3:0] beat);
    logic [255:0] value;
    for (int lane = 0; lane < 4; lane++) value[64 * lane +: 64] = parity[slot][row][beat][lane];
    return value;
  endfunction

  // REQUEST BOOKKEEPING
  typedef struct {
    bit           slot;
    bit [1:0]     row;
    bit [3:0]     beat;
    int           sent;
    bit           taken;                // expected value captured
    bit           late;                 // a beat of its offset started after the capture
    logic [255:0] expected;
    logic [255:0] recent [4];           // model at the end of each of the last four cycles
  } request_t;

  request_t     pending [$];
  request_t     answer;
  logic [255:0] served;
  int       answers;
  int       last_answer = -1000;
  int       last_latency;
  bit       checking;
  logic     hold_seen [int];            // word_hold by cycle
  bit       hold_due [int];

  task automatic fail(input string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // HUB SIDE
  // Inputs change on the falling edge, half a cycle from the engine's edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The model takes the whole beat as its first word goes out, so a request
  // captured at the end of the next cycle counts every beat that had started.
  task automatic send_beat(input bit slot, input logic [3:0] beat, input logic [31:0] coef);
    logic [63:0] data [4];
    bit          first;

    while (word_hold) @(negedge clk);
    first = !touched[slot][beat];
    for (int lane = 0; lane < 4; lane++) begin
      data[lane] = {$urandom, $urandom};
      for (int row = 0; row < 4; row++) begin
        if (first) parity[slot][row][beat][lane] = scale(data[lane], coef[8 * row +: 8]);
        else parity[slot][row][beat][lane] ^= scale(data[lane], coef[8 * row +: 8]);
      end
    end
    touched[slot][beat] = 1'b1;
    foreach (pending[i]) begin
      if (pending[i].taken && pending[i].slot == slot && pending[i].beat == beat) pending[i].late = 1'b1;
    end

    for (int lane = 0; lane < 4; lane++) begin
      word_valid = 1'b1;
      word_context = slot;
      word_beat = beat;
      word_lane = 2'(lane);
      word_data = data[lane];
      word_coef = coef;
      @(negedge clk);
    end
    word_valid = 1'b0;
  endtask

  task automatic send_beats(input bit slot, input logic [3:0] beat, input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      send_beat(slot, beat, $urandom);
      idle(gap);
    end
  endtask

  task automatic request(input bit slot, input logic [1:0] row, input logic [3:0] beat);
    request_t entry;
    entry.slot = slot;
    entry.row = row;
    entry.beat = beat;
    entry.sent = cycle;
    entry.taken = 1'b0;
    entry.late = 1'b0;
    entry.expected = '0;
    pending.push_back(entry);
    if (pending.size() > 8) fail("more than eight drain requests outstanding");
    drain_req_valid = 1'b1;
    drain_req_context = slot;
    drain_req_row = row;
    drain_req_beat = beat;
    @(negedge clk);
    drain_req_valid = 1'b0;
  endtask

  // One request a cycle while fewer than the limit are outstanding. An
  // offset that no beat has touched holds stale parity and is skipped.
  task automatic drain_slot(input bit slot, input int limit);
    for (int beat = 0; beat < 16; beat++) begin
      if (!touched[slot][beat]) continue;
      for (int row = 0; row < 4; row++) begin
        while (pending.size() >= limit) @(negedge clk);
        request(slot, 2'(row), 4'(beat));
      end
    end
  endtask

  task automatic drain_rows(input bit slot, input logic [3:0] beat);
    for (int row = 0; row < 4; row++) request(slot, 2'(row), beat);
  endtask

  task automatic release_slot(input bit slot);
    drain_release_valid = 1'b1;
    drain_release_context = slot;
    @(negedge clk);
    drain_release_valid = 1'b0;
    for (int beat = 0; beat < 16; beat++) touched[slot][beat] = 1'b0;
  endtask

  task automatic wait_answers;
    int waited = 0;
    while (pending.size() != 0 && waited < ANSWER_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0) fail($sformatf("%0d drain requests unanswered", pending.size()));
  endtask

  // Requests still queued are lost with the reset. Answers of the two cycles
  // before the engine's own reset register takes effect are still checked.
  task automatic reset_engine;
    int start;

    word_valid = 1'b0;
    rst_n = 1'b0;
    start = cycle;
    idle(2);
    foreach (pending[i]) begin
      if (pending[i].sent + HOLD_CYCLES <= start + 1)
        fail("a request queued at the reset was old enough for word_hold");
    end
    pending.delete();
    for (int slot = 0; slot < 2; slot++) begin
      for (int beat = 0; beat < 16; beat++) touched[slot][beat] = 1'b0;
    end
    idle(RESET_CYCLES - 2);
    rst_n = 1'b1;

    // The engine registers rst_n once more, as every unit of the core does,
    // so the hub's first word can come one cycle after the port sees it high.
    idle(1);
  endtask

  // CHECKS
  // The monitor reads the registered outputs of the cycle that this edge ends.
  // A request must hold every beat that started by the cycle after it. One
  // that also met a later beat of its offset may hold that beat too, and is
  // then held to the model as it stood in the cycle before its drain read.
  always @(posedge clk) begin
    if (checking && drain_valid) begin
      if (pending.size() == 0) begin
        fail("drain beat with no request outstanding");
      end else begin
        answer = pending.pop_front();
        served = answer.recent[(cycle - SERVE_TO_ANSWER - 1) % 4];
        if (!answer.taken) begin
          fail("drain beat before its request could be served");
        end else if (drain_data !== answer.expected && !(answer.late && drain_data === served)) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (drain_data[64 * lane +: 64] !== answer.expected[64 * lane +: 64])
              fail($sformatf("drain of slot %0d row %0d beat %0d lane %0d: %h, expected %h",
                             answer.slot, answer.row, answer.beat, lane, drain_data[64 * lane +: 64],
                             answer.expected[64 * lane +: 64]));
          end
        end
        for (int held = (answer.sent + HOLD_CYCLES > last_answer - 1) ? answer.sent + HOLD_CYCLES : last_answer - 1;
             held <= cycle - SERVE_TO_ANSWER; held++) begin
          hold_due[held] = 1'b1;
        end
        last_latency = cycle - answer.sent;
        last_answer = cycle;
        answers++;
      end
    end
    if (checking && !drain_valid && drain_data !== '0) fail("drain_data not 0 without drain_valid");
    if (checking && !rst_n && word_valid) fail("bench sent a word during reset");

    foreach (pending[i]) begin
      if (cycle == pending[i].sent + 1) begin
        pending[i].expected = parity_beat(pending[i].slot, pending[i].row, pending[i].beat);
        pending[i].taken = 1'b1;
      end
      pending[i].recent[cycle % 4] = parity_beat(pending[i].slot, pending[i].row, pending[i].beat);
    end

    if (checking) hold_seen[cycle] = word_hold;
    cycle++;
  end

  // word_hold is 1 exactly while the oldest unserved request has waited its
  // 16 cycles, and a request is served two cycles before its answer.
  task automatic check_hold;
    int high = 0;
    int wrong = 0;
    foreach (hold_seen[held]) begin
      if (hold_seen[held] !== hold_due.exists(held)) begin
        if (wrong < 5) fail($sformatf("word_hold %0d in cycle %0d, expected %0d", hold_seen[held], held, hold_due.exists(held)));
        wrong++;
      end
      high += int'(hold_seen[held]);
    end
    if (wrong > 5) fail($sformatf("word_hold wrong in %0d cycles", wrong));
    $display("word_hold high in %0d of %0d cycles", high, hold_seen.num());
  endtask

  // TESTS
  // Beats come as four words, so a lane's next word of the same slot and beat
  // is 4 + gap cycles after its last one. The beat of offset 15 between two
  // runs changes the tags, so the next word reads the bank again.
  task automatic test_distance;
    int gaps [9] = '{0, 1, 2, 3, 4, 5, 7, 12, 20};
    for (int slot = 0; slot < 2; slot++) begin
      foreach (gaps[g]) begin
        logic [3:0] beat = 4'(g);
        send_beats(slot, beat, 3, gaps[g]);
        send_beat(slot, 4'd15, $urandom);
        idle(gaps[g]);
        send_beats(slot, beat, 2, gaps[g]);
        drain_rows(slot, beat);
        wait_answers();
      end
    end
    for (int slot = 0; slot < 2; slot++) drain_slot(slot, 8);
    wait_answers();
    $display("distance: %0d gaps, %0d drain beats checked", $size(gaps), answers);
  endtask

  // Offset by offset, one slot at a time and then both slots in turn. The
  // second slot's stripe streams while the first one drains, as the merge
  // unit drains in job order.
  task automatic test_interleaved;
    logic [31:0] coef [2][FRAGMENTS];
    int start;
    int drain_cycles;

    foreach (coef[slot, fragment]) coef[slot][fragment] = $urandom;

    for (int beat = 0; beat < 16; beat++) begin
      for (int fragment = 0; fragment < FRAGMENTS; fragment++) send_beat(1'b0, 4'(beat), coef[0][fragment]);
    end

    fork
      begin
        for (int beat = 0; beat < 16; beat++) begin
          for (int fragment = 0; fragment < FRAGMENTS; fragment++) send_beat(1'b1, 4'(beat), coef[1][fragment]);
        end
      end
      begin
        idle(3);
        start = cycle;
        drain_slot(1'b0, 8);
        wait_answers();
        drain_cycles = last_answer - start;
      end
    join
    if (drain_cycles > DRAIN_CYCLES)
      fail($sformatf("drain beside an offset-by-offset stripe took %0d cycles, more than %0d", drain_cycles, DRAIN_CYCLES));
    drain_slot(1'b1, 8);
    wait_answers();
    release_slot(1'b0);
    release_slot(1'b1);
    idle(4);

    // Slots in turn: a lane's tag always holds the other slot
    for (int beat = 0; beat < 16; beat++) begin
      for (int fragment = 0; fragment < FRAGMENTS; fragment++) begin
        send_beat(1'b0, 4'(beat), coef[0][fragment]);
        send_beat(1'b1, 4'(beat), coef[1][fragment]);
      end
    end
    drain_slot(1'b0, 8);
    drain_slot(1'b1, 8);
    wait_answers();
    $display("interleaved: drain of 64 beats beside the other slot's stripe took %0d cycles, %0d drain beats checked",
             drain_cycles, answers);
  endtask

  // The tags differ only in the slot bit, and a released slot's first touch
  // finds its old tag still in place.
  task automatic test_slots;
    for (int beat = 0; beat < 16; beat += 5) begin
      send_beat(1'b0, 4'(beat), $urandom);
      send_beat(1'b1, 4'(beat), $urandom);
      send_beat(1'b0, 4'(beat), $urandom);
      send_beat(1'b0, 4'(beat), $urandom);
      idle(2);
      send_beat(1'b1, 4'(beat), $urandom);
      send_beat(1'b1, 4'(beat), $urandom);
      drain_rows(1'b0, 4'(beat));
      drain_rows(1'b1, 4'(beat));
      wait_answers();
    end

    // Release and reuse
    for (int slot = 0; slot < 2; slot++) begin
      send_beats(slot, 4'd7, 3, 0);
      drain_rows(slot, 4'd7);
      wait_answers();
      release_slot(slot);
      send_beats(slot, 4'd7, 1, 0);
      drain_rows(slot, 4'd7);
      wait_answers();
      send_beats(slot, 4'd7, 2, 1);
      drain_rows(slot, 4'd7);
      wait_answers();
      release_slot(slot);
    end

    // Release of one slot while the other hits
    send_beats(1'b0, 4'd3, 1, 0);
    fork
      send_beats(1'b1, 4'd3, 4, 0);
      begin
        idle(5);
        release_slot(1'b0);
      end
    join
    send_beats(1'b0, 4'd3, 2, 0);
    drain_rows(1'b0, 4'd3);
    drain_rows(1'b1, 4'd3);
    wait_answers();
    $display("slots: %0d drain beats checked", answers);
  endtask

  // The reset cuts a beat after two words, while one slot hits and requests
  // of the other wait. The first beat after it starts in the first cycle out
  // of reset and is a first touch.
  task automatic test_reset;
    for (int slot = 0; slot < 2; slot++) begin
      for (int beat = 0; beat < 4; beat++) send_beat(slot, 4'(beat), $urandom);
    end
    send_beats(1'b0, 4'd2, 2, 0);

    fork
      begin
        send_beats(1'b0, 4'd2, 3, 0);
        word_valid = 1'b1;
        word_context = 1'b0;
        word_beat = 4'd2;
        word_lane = 2'd0;
        word_data = {$urandom, $urandom};
        idle(1);
        word_lane = 2'd1;
        word_data = {$urandom, $urandom};
        idle(1);
      end
      begin
        idle(4);
        for (int beat = 0; beat < 4; beat++) request(1'b1, 2'(beat), 4'(beat));
      end
    join
    reset_engine();

    send_beat(1'b0, 4'd2, $urandom);
    request(1'b0, 2'd0, 4'd2);
    send_beats(1'b0, 4'd2, 2, 0);
    send_beats(1'b1, 4'd2, 1, 0);
    send_beats(1'b0, 4'd2, 1, 0);
    drain_rows(1'b0, 4'd2);
    drain_rows(1'b1, 4'd2);
    wait_answers();

    // Offsets with no beat since the reset are first touches
    send_beats(1'b0, 4'd1, 2, 0);
    drain_rows(1'b0, 4'd1);
    wait_answers();
    $display("reset: %0d drain beats checked", answers);
  endtask

  // A request for a hit word's own slot and offset, from six cycles after
  // the beat starts to one cycle before, meets its words in the input and
  // product registers. Requests for the same slot at another offset and for
  // the other slot take the read-free cycles of the hits.
  task automatic test_interlock;
    int trial = 0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int offset = -6; offset <= 1; offset++) begin
        logic [3:0] beat = 4'(trial % 16);
        send_beat(slot, beat, $urandom);
        fork
          begin
            idle(offset + 6);
            send_beat(slot, beat, $urandom);
          end
          begin
            idle(6);
            request(slot, 2'(trial), beat);
          end
        join
        wait_answers();
        trial++;
      end
    end

    send_beat(1'b0, 4'd13, $urandom);
    send_beat(1'b1, 4'd13, $urandom);
    for (int slot = 0; slot < 2; slot++) begin
      send_beat(slot, 4'd12, $urandom);
      fork
        send_beats(slot, 4'd12, 10, 0);
        begin
          idle(1);
          for (int row = 0; row < 4; row++) begin
            request(slot, 2'(row), 4'd13);
            request(!slot, 2'(row), 4'd13);
          end
        end
      join
      wait_answers();
      if (last_latency >= HOLD_CYCLES) fail($sformatf("drain beside hit words answered after %0d cycles", last_latency));
    end
    drain_slot(1'b0, 8);
    drain_slot(1'b1, 8);
    wait_answers();
    $display("interlock: %0d trials, %0d drain beats checked", trial, answers);
  endtask

  // Every word of alternating offsets reads a bank, so a request waits for
  // word_hold. Repeating one offset gives a free cycle in every two, so the
  // same request is answered at once. A request for the repeated offset
  // itself waits for the hold, since its words never leave the pipeline.
  task automatic test_hold;
    for (int beat = 0; beat < 2; beat++) send_beat(1'b1, 4'(beat), $urandom);
    send_beat(1'b0, 4'd5, $urandom);

    fork
      for (int count = 0; count < 10; count++) send_beat(1'b1, 4'(count % 2), $urandom);
      begin
        idle(3);
        request(1'b0, 2'd1, 4'd5);
      end
    join
    wait_answers();
    if (last_latency < HOLD_CYCLES + SERVE_TO_ANSWER)
      fail($sformatf("request behind reading words answered after %0d cycles", last_latency));

    fork
      send_beats(1'b1, 4'd0, 10, 0);
      begin
        idle(3);
        request(1'b0, 2'd2, 4'd5);
      end
    join
    wait_answers();
    if (last_latency > 8) fail($sformatf("request beside hit words answered after %0d cycles", last_latency));

    fork
      send_beats(1'b1, 4'd0, 10, 0);
      begin
        idle(3);
        request(1'b1, 2'd3, 4'd0);
      end
    join
    wait_answers();
    if (last_latency < HOLD_CYCLES + SERVE_TO_ANSWER)
      fail($sformatf("request for the repeated offset answered after %0d cycles", last_latency));
    $display("hold: %0d drain beats checked", answers);
  endtask

  // MAIN
  initial begin
    #0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(4);
    checking = 1'b1;
    case (test_name)
      "distance":    test_distance();
      "interleaved": test_interleaved();
      "slots":       test_slots();
      "reset":       test_reset();
      "interlock":   test_interlock();
      "hold":        test_hold();
      default:       fail($sformatf("no test %s", test_name));
    endcase
    wait_answers();
    idle(10);
    check_hold();
    if (answers == 0) fail("no drain beat checked");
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
