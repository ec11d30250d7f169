// Stripe contexts, class owed-beat counts and the ingress credit.
module context_table #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [2*NUM_ENGINES-1:0]      grant_select,       // one-hot, 0 when no grant
  input  logic [63:0]                   grant_data,

  input  logic [2*NUM_ENGINES-1:0]      beat_context,       // one-hot, 0 when no beat
  input  logic [3:0]                    beat_fragment,
  input  logic [2*NUM_ENGINES-1:0]      beat_accepted,      // in sequence, per context

  input  logic [2*NUM_ENGINES-1:0]      release_select,     // one-hot, 0 when no release

  output logic [2*NUM_ENGINES-1:0]      context_busy,
  output logic [2*NUM_ENGINES-1:0]      context_owes,
  output logic [8*2*NUM_ENGINES-1:0]    context_tags,
  output logic [16*2*NUM_ENGINES-1:0]   context_job,
  output logic [5*2*NUM_ENGINES-1:0]    context_matrix,
  output logic [4*2*NUM_ENGINES-1:0]    context_last_fragment,  // k - 1
  output logic [2*2*NUM_ENGINES-1:0]    context_last_row,       // m - 1
  output logic [2*NUM_ENGINES-1:0]      context_class,
  output logic [2*NUM_ENGINES-1:0]      context_error,
  output logic [80*2*NUM_ENGINES-1:0]   context_next_beat,      // 16 counts of 5 bits

  output logic [11:0]                   encode_owed,
  output logic [11:0]                   recon_owed,

  output logic                          credit_valid,
  output logic [3:0]                    credit_context,
  output logic [7:0]                    credit_tag
);

  localparam int CONTEXTS = 2 * NUM_ENGINES;

  // DESCRIPTOR FIELDS

  logic [7:0]  grant_tag;
  logic [15:0] grant_job;
  logic [4:0]  grant_matrix;
  logic [3:0]  grant_last_fragment;
  logic [1:0]  grant_last_row;
  logic        grant_class;
  logic [8:0]  grant_beats;
  logic        unused_reserved;

  assign grant_tag = grant_data[7:0];
  assign grant_job = grant_data[23:8];
  assign grant_matrix = grant_data[28:24];
  assign grant_last_fragment = grant_data[32:29];
  assign grant_last_row = grant_data[34:33];
  assign grant_class = grant_data[35];
  assign grant_beats = {5'(grant_last_fragment) + 5'd1, 4'd0};
  assign unused_reserved = ^grant_data[63:36];

  // GRANT

  logic       grant_valid;
  logic [3:0] grant_context;

  always_comb begin
    grant_context = 4'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_context = grant_context | (grant_select[c] ? 4'(c) : 4'd0);
    end
  end

  assign grant_valid = (grant_select != '0);

  // GATE ENABLES

  // The gates take the reset through a register of their own, because the
  // reset tree is too slow for a gate that is clocked ahead of its
  // registers. Gated state is therefore cleared from the second reset cycle.
  logic [CONTEXTS-1:0] gate_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_reset <= '1;
    end else begin
      gate_reset <= '0;
    end
  end

  // BEAT REGISTER

  // A looked-up beat is registered here and written into its context a cycle
  // later, so that each state gate opens on a flop rather than on the tag
  // compare. context_owes looks through this register for the next lookup.
  logic [CONTEXTS-1:0] beat_pending;
  logic [CONTEXTS-1:0] beat_pending_accepted;
  logic [3:0]          beat_pending_fragment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending <= '0;
      beat_pending_accepted <= '0;
      beat_pending_fragment <= 4'd0;
    end else begin
      beat_pending <= beat_context;
      beat_pending_accepted <= beat_accepted;
      beat_pending_fragment <= beat_fragment;
    end
  end

  logic [15:0] fragment_select;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      fragment_select[f] = (beat_pending_fragment == 4'(f));
    end
  end

  // CONTEXTS

  logic [CONTEXTS-1:0] grant_hit;
  logic [CONTEXTS-1:0] release_hit;

  assign grant_hit = grant_select;
  assign release_hit = release_select;

  for (genvar c = 0; c < CONTEXTS; c++) begin : contexts
    logic        state_clk;
    logic        valid;
    logic        owes;
    logic        owes_more;           // owes beyond the pending beat
    logic [8:0]  owed;
    logic [7:0]  tag;
    logic [15:0] job;
    logic [4:0]  matrix;
    logic [3:0]  last_fragment;
    logic [1:0]  last_row;
    logic        job_class;
    logic        error;

    clock_gate state_gate (
      .clk         (clk),
      .enable      (grant_hit[c] | beat_pending[c] | release_hit[c] | gate_reset[c]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // The three events never meet on one context: a grant takes a free
    // context, and a released context owes no beats, so no beat is pending.
    always_ff @(posedge state_clk) begin
      if (!rst_n || release_hit[c]) begin
        valid <= 1'b0;
        owes <= 1'b0;
        owes_more <= 1'b0;
        owed <= 9'd0;
        tag <= 8'd0;
        job <= 16'd0;
        matrix <= 5'd0;
        last_fragment <= 4'd0;
        last_row <= 2'd0;
        job_class <= 1'b0;
        error <= 1'b0;
      end else if (grant_hit[c]) begin
        valid <= 1'b1;
        owes <= 1'b1;
        owes_more <= 1'b1;
        owed <= grant_beats;
        tag <= grant_tag;
        job <= grant_job;
        matrix <= grant_matrix;
        last_fragment <= grant_last_fragment;
        last_row <= grant_last_row;
        job_class <= grant_class;
        error <= 1'b0;
      end else if (beat_pending[c]) begin
        owes <= owes_more;
        owes_more <= (owed > 9'd2);
        owed <= owed - 9'd1;
        error <= error | !beat_pending_accepted[c];
      end
    end

    // Next-beat counts run to 16, so a seventeenth beat is out of sequence.
    for (genvar f = 0; f < 16; f++) begin : fragments
      logic [4:0] next_beat;

      always_ff @(posedge state_clk) begin
        if (!rst_n || release_hit[c] || grant_hit[c]) begin
          next_beat <= 5'd0;
        end else if (beat_pending[c] && beat_pending_accepted[c] && fragment_select[f]) begin
          next_beat <= next_beat + 5'd1;
        end
      end

      assign context_next_beat[80*c + 5*f +: 5] = next_beat;
    end

    assign context_busy[c] = valid;
    assign context_owes[c] = beat_pending[c] ? owes_more : owes;
    assign context_tags[8*c +: 8] = tag;
    assign context_job[16*c +: 16] = job;
    assign context_matrix[5*c +: 5] = matrix;
    assign context_last_fragment[4*c +: 4] = last_fragment;
    assign context_last_row[2*c +: 2] = last_row;
    assign context_class[c] = job_class;
    assign context_error[c] = error;
  end

  // CLASS OWED COUNTS

  logic beat_any;
  logic beat_class;
  logic beat_encode;
  logic beat_recon;

  assign beat_any = (beat_pending != '0);
  assign beat_class = |(beat_pending & context_class);
  assign beat_encode = beat_any & !beat_class;
  assign beat_recon = beat_any & beat_class;

  logic [11:0] encode_added;
  logic [11:0] recon_added;

  assign encode_added = (grant_valid && !grant_class) ? 12'(grant_beats) : 12'd0;
  assign recon_added = (grant_valid && grant_class) ? 12'(grant_beats) : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_owed <= 12'd0;
      recon_owed <= 12'd0;
    end else begin
      encode_owed <= encode_owed + encode_added - 12'(beat_encode);
      recon_owed <= recon_owed + recon_added - 12'(beat_recon);
    end
  end

  // CREDIT

  // The credit and the job-order entry follow the context write by a cycle,
  // so a beat sent on the credit always finds its context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_context <= 4'd0;
      credit_tag <= 8'd0;
    end else begin
      credit_valid <= grant_valid;
      credit_tag <= grant_tag;
      if (grant_valid) begin
        credit_context <= grant_context;
      end
    end
  end

endmodule
