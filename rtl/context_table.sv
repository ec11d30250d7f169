// Stripe contexts, class owed-beat counts and the ingress credit.
module context_table #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          grant_valid,
  input  logic [3:0]                    grant_context,
  input  logic [63:0]                   grant_data,

  input  logic                          beat_valid,
  input  logic [2*NUM_ENGINES-1:0]      beat_context,       // one-hot
  input  logic [3:0]                    beat_fragment,
  input  logic [2*NUM_ENGINES-1:0]      beat_accepted,      // in sequence, per context

  input  logic                          release_valid,
  input  logic [3:0]                    release_context,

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

  logic [15:0] fragment_select;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      fragment_select[f] = (beat_fragment == 4'(f));
    end
  end

  // CONTEXTS

  logic [CONTEXTS-1:0] grant_hit;
  logic [CONTEXTS-1:0] beat_hit;
  logic [CONTEXTS-1:0] release_hit;

  for (genvar c = 0; c < CONTEXTS; c++) begin : contexts
    logic        state_clk;
    logic        valid;
    logic        owes;
    logic [8:0]  owed;
    logic [7:0]  tag;
    logic [15:0] job;
    logic [4:0]  matrix;
    logic [3:0]  last_fragment;
    logic [1:0]  last_row;
    logic        job_class;
    logic        error;

    assign grant_hit[c] = grant_valid & (grant_context == 4'(c));
    assign beat_hit[c] = beat_valid & beat_context[c];
    assign release_hit[c] = release_valid & (release_context == 4'(c));

    clock_gate state_gate (
      .clk         (clk),
      .enable      (grant_hit[c] | beat_hit[c] | release_hit[c] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // The three events never meet on one context: a grant takes a free
    // context, and a released context owes no beats.
    always_ff @(posedge state_clk) begin
      if (!rst_n || release_hit[c]) begin
        valid <= 1'b0;
        owes <= 1'b0;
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
        owed <= grant_beats;
        tag <= grant_tag;
        job <= grant_job;
        matrix <= grant_matrix;
        last_fragment <= grant_last_fragment;
        last_row <= grant_last_row;
        job_class <= grant_class;
        error <= 1'b0;
      end else if (beat_hit[c]) begin
        owes <= (owed != 9'd1);
        owed <= owed - 9'd1;
        error <= error | !beat_accepted[c];
      end
    end

    // Next-beat counts run to 16, so a seventeenth beat is out of sequence.
    for (genvar f = 0; f < 16; f++) begin : fragments
      logic [4:0] next_beat;

      always_ff @(posedge state_clk) begin
        if (!rst_n || release_hit[c] || grant_hit[c]) begin
          next_beat <= 5'd0;
        end else if (beat_hit[c] && beat_accepted[c] && fragment_select[f]) begin
          next_beat <= next_beat + 5'd1;
        end
      end

      assign context_next_beat[80*c + 5*f +: 5] = next_beat;
    end

    assign context_busy[c] = valid;
    assign context_owes[c] = owes;
    assign context_tags[8*c +: 8] = tag;
    assign context_job[16*c +: 16] = job;
    assign context_matrix[5*c +: 5] = matrix;
    assign context_last_fragment[4*c +: 4] = last_fragment;
    assign context_last_row[2*c +: 2] = last_row;
    assign context_class[c] = job_class;
    assign context_error[c] = error;
  end

  // CLASS OWED COUNTS

  // Beats are taken off the class counts a cycle after the lookup, to keep
  // the class select off the lookup path.
  logic beat_encode;
  logic beat_recon;
  logic beat_class;

  assign beat_class = |(beat_context & context_class);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_encode <= 1'b0;
      beat_recon <= 1'b0;
    end else begin
      beat_encode <= beat_valid & !beat_class;
      beat_recon <= beat_valid & beat_class;
    end
  end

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
      credit_context <= grant_context;
      credit_tag <= grant_tag;
    end
  end

endmodule
