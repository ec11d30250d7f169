`timescale 1ps/100fs

module reset_sim_tb;

  parameter int CORE_RESET_CYCLES = 32;
  parameter int CORE_RESET_APB_CYCLES = 4;  // also counted in apb_pclk
  parameter int APB_RESET_CYCLES = 8;
  parameter int WATCH_CYCLES = 256;

  localparam real CORE_HALF_PS = 471.5;
  localparam real APB_HALF_PS = 2500.0;
  localparam int SCAN_CHAINS = 24;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_HALF_PS) clk = ~clk;
  always #(APB_HALF_PS) apb_pclk = ~apb_pclk;

  // INPUTS, ALL KNOWN
  logic                   rst_n = 1'b0;
  logic                   apb_presetn = 1'b0;
  logic                   ing_tvalid = 1'b0;
  logic [255:0]           ing_tdata = '0;
  logic [15:0]            ing_tuser = '0;
  logic                   egr_tready = 1'b0;
  logic                   cpl_ready = 1'b0;
  logic                   desc_valid = 1'b0;
  logic [63:0]            desc_data = '0;
  logic [11:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic                   ing_tready;
  logic                   ing_credit_valid;
  logic [7:0]             ing_credit_tag;
  logic [2:0]             ing_credit_engine;
  logic                   egr_tvalid;
  logic [255:0]           egr_tdata;
  logic [13:0]            egr_tuser;
  logic                   egr_tlast;
  logic                   cpl_valid;
  logic [31:0]            cpl_data;
  logic                   desc_ready;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  pequin_ece dut (.*);

  // RESETS
  // Each reset is held for its minimum length in rising edges of its own
  // clock and released on a falling edge, away from the sampling edge.
  logic core_released = 1'b0;
  logic apb_released = 1'b0;

  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CORE_RESET_APB_CYCLES) @(posedge apb_pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("RELEASE rst_n %0.3f", $realtime / 1000.0);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_released = 1'b1;
    $display("RELEASE apb_presetn %0.3f", $realtime / 1000.0);
  end

  // WATCH
  // Outputs are sampled on falling edges of the core clock, after the
  // registers behind them have settled, each from the end of its own
  // domain's reset.
  localparam int PORT_COUNT = 15;
  localparam int CONTROL_COUNT = 8;     // the first entries below

  string names [PORT_COUNT] = '{
    "ing_tready", "ing_credit_valid", "egr_tvalid", "egr_tlast", "cpl_valid",
    "desc_ready", "apb_pready", "apb_pslverr",
    "ing_credit_tag", "ing_credit_engine", "egr_tdata", "egr_tuser",
    "cpl_data", "apb_prdata", "scan_out"
  };
  bit apb_domain [PORT_COUNT] = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0};

  function automatic bit unknown_at(int index);
    case (index)
      0:  return $isunknown(ing_tready);
      1:  return $isunknown(ing_credit_valid);
      2:  return $isunknown(egr_tvalid);
      3:  return $isunknown(egr_tlast);
      4:  return $isunknown(cpl_valid);
      5:  return $isunknown(desc_ready);
      6:  return $isunknown(apb_pready);
      7:  return $isunknown(apb_pslverr);
      8:  return $isunknown(ing_credit_tag);
      9:  return $isunknown(ing_credit_engine);
      10: return $isunknown(egr_tdata);
      11: return $isunknown(egr_tuser);
      12: return $isunknown(cpl_data);
      13: return $isunknown(apb_prdata);
      14: return $isunknown(scan_out);
      default: return 1'b1;
    endcase
  endfunction

  int unknown_samples [PORT_COUNT];
  real first_unknown [PORT_COUNT];
  int watched_samples [PORT_COUNT];

  initial begin
    for (int i = 0; i < PORT_COUNT; i++) begin
      unknown_samples[i] = 0;
      watched_samples[i] = 0;
      first_unknown[i] = -1.0;
    end
    @(negedge clk);
    for (int i = 0; i < PORT_COUNT; i++) begin
      $display("START %0s %0d", names[i], unknown_at(i));
    end

    wait (core_released);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < PORT_COUNT; i++) begin
        if (apb_domain[i] && !apb_released) begin
          continue;
        end
        watched_samples[i]++;
        if (unknown_at(i)) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end
    end

    // RESULTS
    for (int i = 0; i < PORT_COUNT; i++) begin
      if (i < CONTROL_COUNT) begin
        $display("PORT %0s control %0d %0d %0.3f", names[i], watched_samples[i], unknown_samples[i], first_unknown[i] / 1000.0);
      end else begin
        $display("PORT %0s data %0d %0d %0.3f", names[i], watched_samples[i], unknown_samples[i], first_unknown[i] / 1000.0);
      end
    end
    $display("DONE %0.3f", $realtime / 1000.0);
    $finish;
  end

endmodule
