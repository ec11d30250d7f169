`timescale 1ns/1ps

// Register bench of pequin_ece at its ports.
//   fields      every listed register read over all 32 bits, idle and with
//               stripes of both classes owing beats, so that each bit the
//               register table does not list is seen to read 0; writes to
//               unlisted bits of RECON_OWED_LIMIT are seen to be ignored
//   drop_reset  a beat that matches no context and a core reset that falls
//               from RESET_LEAD cycles before the beat to
//               DROP_OFFSETS - RESET_LEAD - 1 cycles after it; after each
//               reset DROP_COUNT reads its reset value
module pequin_ece_regs_tb;

  import pequin_ece_tb_pkg::*;

  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.3;
  localparam int DROP_OFFSETS = 20;
  localparam int RESET_LEAD = 6;              // more than the reset's path from rst_n to the ingress unit
  localparam int SETTLE_CYCLES = 24;          // core cycles from the end of a core reset to the first access
  localparam int BEAT_WAIT_CYCLES = 20;       // a stray beat's transfer to its count in DROP_COUNT, with margin
  localparam int HANDSHAKE_LIMIT = 2000;
  localparam real WATCHDOG_NS = 200000.0;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period_ns;
  int    failures = 0;

  initial begin
    test_name = "fields";
    seed = 1;
    core_period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
  end

  function automatic void fail(input string text);
    failures++;
    $display("ERROR: %s", text);
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    #0;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(0.2);
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // DUT
  // The port list, the clocks and the APB driver follow the top's bench,
  // whose tasks live inside its own module.
  logic rst_n = 1'b1;
  logic ing_tvalid = 1'b0;
  logic ing_tready;
  logic [255:0] ing_tdata = '0;
  logic [15:0] ing_tuser = '0;
  logic ing_credit_valid;
  logic [7:0] ing_credit_tag;
  logic [2:0] ing_credit_engine;
  logic egr_tvalid;
  logic egr_tready = 1'b1;
  logic [255:0] egr_tdata;
  logic [13:0] egr_tuser;
  logic egr_tlast;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [31:0] cpl_data;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic apb_presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pequin_ece dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ing_tvalid        (ing_tvalid),
    .ing_tready        (ing_tready),
    .ing_tdata         (ing_tdata),
    .ing_tuser         (ing_tuser),
    .ing_credit_valid  (ing_credit_valid),
    .ing_credit_tag    (ing_credit_tag),
    .ing_credit_engine (ing_credit_engine),
    .egr_tvalid        (egr_tvalid),
    .egr_tready        (egr_tready),
    .egr_tdata         (egr_tdata),
    .egr_tuser         (egr_tuser),
    .egr_tlast         (egr_tlast),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // The design's own assertions judge state that a reset has defined
  initial begin : assertions_after_reset
    $assertoff(0, dut);
    @(negedge rst_n);
    @(posedge rst_n);
    $asserton(0, dut);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR: watchdog after %0.0f ns in run %s", WATCHDOG_NS, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // MONITORS
  // Inputs change at falling edges of clk; transfers, credits and completions are counted at rising edges
  int credits = 0;
  int completions = 0;
  int beats_taken = 0;
  int descriptors_taken = 0;
  logic [31:0] completion_words [$];

  always @(posedge clk) begin
    if (ing_tvalid && ing_tready === 1'b1) beats_taken++;
    if (desc_valid && desc_ready === 1'b1) descriptors_taken++;
    if (rst_n && ing_credit_valid === 1'b1) credits++;
    if (rst_n && cpl_valid === 1'b1 && cpl_ready) begin
      completions++;
      completion_words.push_back(cpl_data);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // CORE PORT DRIVERS
  task automatic send_beat(input logic [7:0] tag, input int fragment, input int beat);
    int target;
    int waited;
    @(negedge clk);
    ing_tvalid = 1'b1;
    ing_tuser = {tag, 4'(fragment), 4'(beat)};
    ing_tdata = make_beat(int'(tag), fragment, beat);
    target = beats_taken + 1;
    waited = 0;
    while (beats_taken < target && waited <= HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (beats_taken < target) fail($sformatf("ingress beat 0x%04h was never taken", ing_tuser));
    ing_tvalid = 1'b0;
  endtask

  task automatic send_descriptor(input logic [63:0] word);
    int target;
    int waited;
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = word;
    target = descriptors_taken + 1;
    waited = 0;
    while (descriptors_taken < target && waited <= HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (descriptors_taken < target) fail($sformatf("descriptor 0x%016h was never taken", word));
    desc_valid = 1'b0;
  endtask

  function automatic int counted(input string what);
    return what == "credits" ? credits : completions;
  endfunction

  task automatic wait_count(input string what, input int target, input int limit);
    int waited = 0;
    while (counted(what) < target && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (counted(what) < target) fail($sformatf("%0d of %0d %s after %0d cycles", counted(what), target, what, limit));
  endtask

  // APB
  // Drives and samples on falling edges, so that no input changes at a rising edge of apb_pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waited;
    slverr = 1'b0;
    rdata = '0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    waited = 0;
    forever begin
      @(negedge apb_pclk);
      waited++;
      apb_penable = 1'b1;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(negedge apb_pclk);
        break;
      end
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr) fail($sformatf("APB write to 0x%03h ended with PSLVERR", address));
  endtask

  // Compares all 32 bits: a bit that the register table does not list must read 0
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b0, address, 32'h0, rdata, slverr);
    if (slverr) fail($sformatf("read of %s ended with PSLVERR", name));
    else if (rdata !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, rdata, expected));
  endtask

  // STATUS: fields checked one by one, and the bits the table does not list (7, 15, 31:26) read 0
  task automatic expect_status(input int encode_level, input int recon_level, input int in_use, input string when);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b0, REG_STATUS, 32'h0, rdata, slverr);
    if (slverr) fail($sformatf("read of STATUS %s ended with PSLVERR", when));
    if ((rdata & ~32'h03FF_7F7F) !== 32'h0) fail($sformatf("STATUS %s reads 0x%08h: bits the table does not list are set", when, rdata));
    if (rdata[6:0] !== 7'(encode_level) || rdata[14:8] !== 7'(recon_level) || $countones(rdata[25:16]) != in_use)
      fail($sformatf("STATUS %s reads 0x%08h, expected levels %0d and %0d and %0d contexts in use",
                     when, rdata, encode_level, recon_level, in_use));
  endtask

  task automatic expect_owed(input int encode_owed, input int recon_owed, input string when);
    expect_register(REG_OWED, {4'd0, 12'(recon_owed), 4'd0, 12'(encode_owed)}, {"OWED ", when});
  endtask

  // RESETS
  // Both resets fall just after time 0 and rise between clock edges
  task automatic power_up();
    #(0.05);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        #(real'(CORE_RESET_CYCLES + 8) * core_period_ns + 0.31);
        rst_n = 1'b1;
      end
      begin
        #(real'(APB_RESET_CYCLES + 2) * APB_PERIOD_NS + 0.77);
        apb_presetn = 1'b1;
      end
    join
    wait_cycles(SETTLE_CYCLES);
  endtask

  // RUNS
  task automatic run_fields();
    logic [7:0] encode_tag = 8'h11;
    logic [7:0] recon_tag = 8'h22;
    int encode_k = 15;
    int recon_k = 16;

    // Idle, after power-up: every register at its reset value
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_register(REG_RECON_OWED_LIMIT, 32'(RECON_OWED_LIMIT_RESET), "RECON_OWED_LIMIT");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT");
    expect_register(REG_DESC_ERROR_COUNT, 32'h0, "DESC_ERROR_COUNT");
    expect_owed(0, 0, "after power-up");

    // Writes to bits the table does not list are ignored
    apb_write(REG_RECON_OWED_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_RECON_OWED_LIMIT, 32'h0000_0FFF, "RECON_OWED_LIMIT after writing all ones");
    apb_write(REG_RECON_OWED_LIMIT, 32'hFFFF_F000);
    expect_register(REG_RECON_OWED_LIMIT, 32'h0000_0000, "RECON_OWED_LIMIT after writing ones above bit 11");
    apb_write(REG_RECON_OWED_LIMIT, 32'(RECON_OWED_LIMIT_RESET));

    // Counters with counts in them
    for (int i = 0; i < 3; i++) send_beat(8'hF0, 0, i);
    send_descriptor(make_descriptor(8'hF8, 16'h0001, 5'd0, 2, 1, 1'b0) | (64'h1 << 63));
    wait_cycles(BEAT_WAIT_CYCLES);
    expect_register(REG_DROP_COUNT, 32'd3, "DROP_COUNT after three stray beats");
    expect_register(REG_DESC_ERROR_COUNT, 32'd1, "DESC_ERROR_COUNT after one descriptor with a reserved bit");
    apb_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
    apb_write(REG_DESC_ERROR_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_register(REG_DESC_ERROR_COUNT, 32'h0, "DESC_ERROR_COUNT after a write");

    // One stripe of each class holding a context and owing all its beats
    send_descriptor(make_descriptor(encode_tag, 16'h0011, 5'd0, encode_k, 4, 1'b0));
    send_descriptor(make_descriptor(recon_tag, 16'h0022, 5'd1, recon_k, 2, 1'b1));
    wait_count("credits", 2, HANDSHAKE_LIMIT);
    wait_cycles(4);
    expect_owed(16 * encode_k, 16 * recon_k, "with both stripes granted");
    expect_status(0, 0, 2, "with both stripes granted");

    // Half of the encode stripe's fragments, then all of the rest
    for (int f = 0; f < encode_k / 2; f++)
      for (int b = 0; b < 16; b++) send_beat(encode_tag, f, b);
    wait_cycles(8);
    expect_owed(16 * (encode_k - encode_k / 2), 16 * recon_k, "with half of the encode stripe sent");
    for (int f = encode_k / 2; f < encode_k; f++)
      for (int b = 0; b < 16; b++) send_beat(encode_tag, f, b);
    for (int f = 0; f < recon_k; f++)
      for (int b = 0; b < 16; b++) send_beat(recon_tag, f, b);
    wait_count("completions", 2, 20000);
    foreach (completion_words[i])
      if (completion_words[i][24] !== 1'b0) fail($sformatf("completion 0x%08h has its error flag set", completion_words[i]));
    wait_cycles(SETTLE_CYCLES);
    expect_owed(0, 0, "after both stripes completed");
    expect_status(0, 0, 0, "after both stripes completed");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after both stripes completed");
  endtask

  task automatic run_drop_reset();
    logic [31:0] rdata;
    bit slverr;

    // A stray beat with no reset after it is counted once
    send_beat(8'hF0, 0, 0);
    wait_cycles(BEAT_WAIT_CYCLES);
    expect_register(REG_DROP_COUNT, 32'd1, "DROP_COUNT after one stray beat");
    apb_write(REG_DROP_COUNT, 32'h0);
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");

    // The reset falls at a falling edge of clk, from RESET_LEAD cycles before the stray beat is
    // presented to DROP_OFFSETS - RESET_LEAD - 1 cycles after it. The beat is presented for one
    // cycle; once the ingress unit is in reset it is not taken.
    for (int offset = 0; offset < DROP_OFFSETS; offset++) begin
      @(negedge clk);
      fork
        begin
          wait_cycles(offset);
          rst_n = 1'b0;
        end
        begin
          wait_cycles(RESET_LEAD);
          ing_tvalid = 1'b1;
          ing_tuser = {8'hF0 + 8'(offset % 8), 4'(offset % 16), 4'd0};
          ing_tdata = make_beat(offset, 0, 0);
          wait_cycles(1);
          ing_tvalid = 1'b0;
        end
      join
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      wait_cycles(SETTLE_CYCLES);
      expect_register(REG_DROP_COUNT, 32'h0,
                      $sformatf("DROP_COUNT after a core reset that fell at cycle %0d from the stray beat", offset - RESET_LEAD));
    end

    // Counting goes on after the resets
    send_beat(8'hF3, 1, 1);
    wait_cycles(BEAT_WAIT_CYCLES);
    apb_access(1'b0, REG_DROP_COUNT, 32'h0, rdata, slverr);
    if (slverr || rdata !== 32'd1) fail($sformatf("DROP_COUNT reads 0x%08h (PSLVERR %0b) after one more stray beat, expected 1", rdata, slverr));
  endtask

  initial begin : main
    #0;
    power_up();
    case (test_name)
      "fields": run_fields();
      "drop_reset": run_drop_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    $display("run %s seed %0d: %0d failures", test_name, seed, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
