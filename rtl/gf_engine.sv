// GF(2^8) multiply-accumulate engine with four partial-parity banks.
module gf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         word_valid,
  input  logic         word_context,
  input  logic [3:0]   word_beat,
  input  logic [1:0]   word_lane,
  input  logic [63:0]  word_data,
  input  logic [31:0]  word_coef,
  output logic         word_hold,
  input  logic         drain_req_valid,
  input  logic         drain_req_context,
  input  logic [1:0]   drain_req_row,
  input  logic [3:0]   drain_req_beat,
  input  logic         drain_release_valid,
  input  logic         drain_release_context,
  output logic         drain_valid,
  output logic [255:0] drain_data
);

  // GF(2^8) ARITHMETIC, POLYNOMIAL 0x11D

  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // The powers coef * x^i are fixed linear maps of coef, so each product
  // byte is a single AND-XOR tree over the data bits.
  function automatic logic [63:0] scale_word(input logic [63:0] data, input logic [7:0] coef);
    logic [7:0]  power [8];
    logic [63:0] result;
    power[0] = coef;
    for (int i = 1; i < 8; i++) begin
      power[i] = times_x(power[i - 1]);
    end
    result = '0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 8; i++) begin
        result[8 * n +: 8] = result[8 * n +: 8] ^ (power[i] & {8{data[8 * n + i]}});
      end
    end
    return result;
  endfunction

  // RESET

  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // SCAN

  assign scan_out = 2'b00;

  // INPUT REGISTER

  logic        input_clk;
  logic        input_valid;
  logic        input_context;
  logic [3:0]  input_beat;
  logic [1:0]  input_lane;
  logic [63:0] input_data;
  logic [31:0] input_coef;

  clock_gate input_gate (
    .clk         (clk),
    .enable      (word_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= word_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_context <= 1'b0;
      input_beat <= 4'd0;
      input_lane <= 2'd0;
    end else begin
      input_context <= word_context;
      input_beat <= word_beat;
      input_lane <= word_lane;
    end
  end

  // Data only, qualified by input_valid
  always_ff @(posedge input_clk) begin
    input_data <= word_data;
    input_coef <= word_coef;
  end

  // TOUCHED BITS

  logic [31:0] touched;                 // one bit per context and beat
  logic        input_touched;
  logic        input_read;

  // HELD LANES
  // Lanes 0 and 2 keep the four words that their last word wrote, tagged
  // with its slot and beat. Only a lane's own words write those addresses,
  // so on a tag match the registers equal the banks and the word reads no
  // bank. With fragments sent offset by offset every other word then leaves
  // the read port free for the drain. The tag is set as the word leaves the
  // input register and the data as it leaves the accumulate register.
  logic [1:0]  held_valid;
  logic [4:0]  held_tag [2];
  logic        input_hit;

  assign input_touched = touched[{input_context, input_beat}];
  assign input_hit = !input_lane[0] & held_valid[input_lane[1]] & (held_tag[input_lane[1]] == {input_context, input_beat});
  assign input_read = input_valid & input_touched & !input_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 2'd0;
      held_tag[0] <= 5'd0;
      held_tag[1] <= 5'd0;
    end else if (input_valid && !input_lane[0]) begin
      held_valid[input_lane[1]] <= 1'b1;
      held_tag[input_lane[1]] <= {input_context, input_beat};
    end
  end

  // COEFFICIENT ORDER

  // Row p of lane j goes to bank (j + p) mod 4, so each bank takes the
  // coefficient of its own row.
  logic [1:0]  input_row [4];
  logic [7:0]  bank_coef [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      input_row[bank] = 2'(bank) - input_lane;
      bank_coef[bank] = input_coef[8 * input_row[bank] +: 8];
    end
  end

  // ACCUMULATE REGISTER

  logic        accumulate_clk;
  logic        accumulate_valid;
  logic        accumulate_read;
  logic        accumulate_hit;
  logic [1:0]  accumulate_lane;
  logic        accumulate_context;
  logic [3:0]  accumulate_beat;
  logic [63:0] accumulate_data;
  logic [7:0]  accumulate_coef [4];

  clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= input_valid;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      accumulate_read <= 1'b0;
      accumulate_hit <= 1'b0;
      accumulate_lane <= 2'd0;
      accumulate_context <= 1'b0;
      accumulate_beat <= 4'd0;
    end else begin
      accumulate_read <= input_touched & !input_hit;
      accumulate_hit <= input_touched & input_hit;
      accumulate_lane <= input_lane;
      accumulate_context <= input_context;
      accumulate_beat <= input_beat;
    end
  end

  // Data only, qualified by accumulate_valid
  always_ff @(posedge accumulate_clk) begin
    accumulate_data <= input_data;
    for (int bank = 0; bank < 4; bank++) begin
      accumulate_coef[bank] <= bank_coef[bank];
    end
  end

  // MULTIPLY

  // The multiply shares its cycle with the bank's read. Its 64-bit word and
  // four coefficients are registered in place of the four 64-bit products,
  // which keeps the engine's flops within its two scan chains.
  logic [63:0] product_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      product_data[bank] = scale_word(accumulate_data, accumulate_coef[bank]);
    end
  end

  // DRAIN REQUEST AND RELEASE PORTS

  logic       request_valid;
  logic       request_context;
  logic [1:0] request_row;
  logic [3:0] request_beat;
  logic       release_valid;
  logic       release_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_context <= 1'b0;
      request_row <= 2'd0;
      request_beat <= 4'd0;
      release_valid <= 1'b0;
      release_context <= 1'b0;
    end else begin
      request_valid <= drain_req_valid;
      request_context <= drain_req_context;
      request_row <= drain_req_row;
      request_beat <= drain_req_beat;
      release_valid <= drain_release_valid;
      release_context <= drain_release_context;
    end
  end

  // REQUEST QUEUE

  logic [6:0] queue_entry [8];          // bank address {context, row, beat}
  logic [4:0] queue_age [8];            // cycles waited, saturates at 16
  logic [4:0] queue_age_next [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;
  logic [6:0] head_address;
  logic       head_context;
  logic       head_blocked;
  logic       serve;

  // A drain read needs every bank, and must not read parity that a word in
  // the input or accumulate register is still to change. Only words of the same
  // context and beat touch that parity, so a drain can start while the last
  // beat of its own stripe is still in the pipeline.
  assign head_address = queue_entry[read_pointer];
  assign head_context = head_address[6];
  assign head_blocked = (input_read | (input_valid & ({input_context, input_beat} == {head_context, head_address[3:0]})))
                      | (accumulate_valid & ({accumulate_context, accumulate_beat} == {head_context, head_address[3:0]}));
  assign serve = (queue_count != 4'd0) & !head_blocked;

  assign read_pointer_next = read_pointer + 3'(serve);
  assign queue_count_next = queue_count + 4'(request_valid) - 4'(serve);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      if (request_valid && (write_pointer == 3'(entry))) begin
        queue_age_next[entry] = 5'd0;
      end else if (queue_age[entry][4]) begin
        queue_age_next[entry] = queue_age[entry];
      end else begin
        queue_age_next[entry] = queue_age[entry] + 5'd1;
      end
    end
  end

  // The hold flop takes the age of the head that the queue will have after
  // this edge, so a head served here never leaves it high for a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < 8; entry++) begin
        queue_entry[entry] <= 7'd0;
        queue_age[entry] <= 5'd0;
      end
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      word_hold <= 1'b0;
    end else begin
      if (request_valid) begin
        queue_entry[write_pointer] <= {request_context, request_row, request_beat};
        write_pointer <= write_pointer + 3'd1;
      end
      for (int entry = 0; entry < 8; entry++) begin
        queue_age[entry] <= queue_age_next[entry];
      end
      read_pointer <= read_pointer_next;
      queue_count <= queue_count_next;
      word_hold <= (queue_count_next != 4'd0) & queue_age_next[read_pointer_next][4];
    end
  end

  // QUEUE OVERFLOW CHECK

  always @(posedge clk) begin
    if (!reset && request_valid && !serve) begin
      assert (queue_count != 4'd8);
    end
  end

  // TOUCHED BIT UPDATE

  // Lane 3 sets the bit, so every lane of a beat sees the same value.
  always_ff @(posedge clk) begin
    if (reset) begin
      touched <= '0;
    end else begin
      if (release_valid) begin
        touched[{release_context, 4'd0} +: 16] <= 16'd0;
      end
      if (input_valid && (input_lane == 2'd3)) begin
        touched[{input_context, input_beat}] <= 1'b1;
      end
    end
  end

  // PARTIAL-PARITY BANKS

  logic        bank_read_enable;
  logic [6:0]  bank_read_address [4];
  logic [63:0] bank_read_data [4];
  logic [6:0]  bank_write_address [4];
  logic [63:0] bank_write_data [4];

  assign bank_read_enable = input_read | serve;

  // HELD WORDS
  logic [1:0][3:0][63:0] held_word;     // held lane, bank
  logic [63:0] held_operand [4];

  for (genvar held = 0; held < 2; held++) begin : held_lanes
    logic held_clk;

    clock_gate held_gate (
      .clk         (clk),
      .enable      (accumulate_valid & (accumulate_lane == 2'(2 * held))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_word[held][bank] <= bank_write_data[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    assign bank_read_address[bank] = input_read ? {input_context, input_row[bank], input_beat} : head_address;
    assign bank_write_address[bank] = {accumulate_context, 2'(bank) - accumulate_lane, accumulate_beat};
    assign held_operand[bank] = accumulate_hit ? held_word[accumulate_lane[1]][bank] : '0;

    // Keep the read data to one select and the XOR, because the macro's
    // clock-to-output already takes a large share of the cycle on this loop.
    assign bank_write_data[bank] = (accumulate_read ? bank_read_data[bank] : held_operand[bank]) ^ product_data[bank];

    bank_ram ram (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (accumulate_valid),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // DRAIN READ

  logic       drain_read;
  logic [1:0] drain_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_read <= 1'b0;
      drain_row <= 2'd0;
    end else begin
      drain_read <= serve;
      drain_row <= head_address[5:4];
    end
  end

  // DRAIN OUTPUT REGISTER

  logic         drain_clk;
  logic [255:0] drain_beat;

  // Lane l of row p sits in bank (l + p) mod 4.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      drain_beat[64 * lane +: 64] = bank_read_data[2'(lane) + drain_row];
    end
  end

  // The gate also opens in the cycle after a beat, so the data returns to 0.
  clock_gate drain_gate (
    .clk         (clk),
    .enable      (drain_read | drain_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_read;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain_data <= '0;
    end else if (drain_read) begin
      drain_data <= drain_beat;
    end else begin
      drain_data <= '0;
    end
  end

endmodule
