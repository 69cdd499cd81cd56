module xform (
  input  logic         clk,
  input  logic         rst,

  input  logic         pret_valid,
  output logic         pret_ready,
  // z is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pret_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  pret_tag,

  input  logic [17:0]  frame_scale_x,
  input  logic [17:0]  frame_scale_y,
  input  logic [17:0]  frame_bias_x,
  input  logic [17:0]  frame_bias_y,

  output logic         xf_valid,
  input  logic         xf_ready,
  output logic [10:0]  xf_tag,
  output logic [17:0]  xf_x,
  output logic [17:0]  xf_y,
  output logic         xf_unsnappable,
  output logic         xf_w_not_positive
);

  typedef struct packed {
    logic        sign;
    logic [5:0]  shift;
    logic [22:0] fraction;
  } axis_t;

  typedef struct packed {
    logic [10:0] tag;
    logic        unsnappable;
    logic        w_not_positive;
    logic        w_power_of_two;
    axis_t       x;
    axis_t       y;
  } position_t;

  typedef struct packed {
    logic [10:0] tag;
    logic        unsnappable;
    logic        w_not_positive;
    logic        axis_y;
    logic        negative;
  } item_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [17:0] x;
    logic [17:0] y;
    logic        unsnappable;
    logic        w_not_positive;
  } result_t;

  // radix-4 digit of the reciprocal
  function automatic logic [25:0] divide_digit(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] divisor3
  );
    logic [26:0] shifted;
    logic [26:0] minus1;
    logic [26:0] minus2;
    logic [26:0] minus3;
    shifted = {1'b0, remainder, 2'b00};
    minus1 = shifted - {3'b000, divisor};
    minus2 = shifted - {2'b00, divisor, 1'b0};
    minus3 = shifted - {1'b0, divisor3};
    if (minus3[26:24] == 3'd0) begin
      divide_digit = {2'd3, minus3[23:0]};
    end else if (minus2[26:24] == 3'd0) begin
      divide_digit = {2'd2, minus2[23:0]};
    end else if (minus1[26:24] == 3'd0) begin
      divide_digit = {2'd1, minus1[23:0]};
    end else begin
      divide_digit = {2'd0, shifted[23:0]};
    end
  endfunction

  // radix-2 digit of the reciprocal
  function automatic logic [24:0] divide_bit(
    input logic [23:0] remainder,
    input logic [23:0] divisor
  );
    logic [25:0] shifted;
    logic [25:0] minus1;
    shifted = {1'b0, remainder, 1'b0};
    minus1 = shifted - {2'b00, divisor};
    if (minus1[25:24] == 2'd0) begin
      divide_bit = {1'b1, minus1[23:0]};
    end else begin
      divide_bit = {1'b0, shifted[23:0]};
    end
  endfunction

  // A shift of 4 or less always overflows and one of 42 or more always gives zero,
  // so the shift is clamped to 4..42. A zero input takes 42.
  function automatic logic [5:0] shift_code(
    input logic [7:0] exponent_a,
    input logic [7:0] exponent_w
  );
    logic [8:0] limit;
    logic [8:0] distance;
    limit = {1'b0, exponent_w} + 9'd23;
    distance = limit - {1'b0, exponent_a};
    if (exponent_a == 8'd0) begin
      shift_code = 6'd42;
    end else if (limit <= {1'b0, exponent_a} + 9'd4) begin
      shift_code = 6'd4;
    end else if (distance >= 9'd42) begin
      shift_code = 6'd42;
    end else begin
      shift_code = distance[5:0];
    end
  endfunction

  logic advance;
  logic stall;
  logic phase;

  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (advance) begin
      phase <= !phase;
    end
  end

  // input buffer

  logic        capture;
  logic        input_full;
  logic        input_full_next;
  logic [31:0] input_x;
  logic [31:0] input_y;
  logic [31:0] input_w;
  logic [10:0] input_tag;

  assign capture = pret_valid && pret_ready;
  assign input_full_next = capture || (input_full && !(advance && phase));

  always_ff @(posedge clk) begin
    if (rst) begin
      input_full <= 1'b0;
      pret_ready <= 1'b0;
    end else begin
      input_full <= input_full_next;
      pret_ready <= !input_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      input_x <= pret_data[31:0];
      input_y <= pret_data[63:32];
      input_w <= pret_data[127:96];
      input_tag <= pret_tag;
    end
  end

  // classification

  logic        w_nan;
  logic        w_not_positive;
  logic        any_special;
  logic [23:0] divisor;
  logic [25:0] divisor3;
  position_t   decoded;

  assign w_nan = (input_w[30:23] == 8'hff) && (input_w[22:0] != 23'd0);
  assign w_not_positive = !w_nan && (input_w[31] || (input_w[30:23] == 8'd0));
  assign any_special = (input_x[30:23] == 8'hff) || (input_y[30:23] == 8'hff) || (input_w[30:23] == 8'hff);
  assign divisor = {1'b1, input_w[22:0]};
  assign divisor3 = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  always_comb begin
    decoded.tag = input_tag;
    decoded.unsnappable = w_not_positive || any_special;
    decoded.w_not_positive = w_not_positive;
    decoded.w_power_of_two = (input_w[22:0] == 23'd0);
    decoded.x.sign = input_x[31];
    decoded.x.shift = shift_code(input_x[30:23], input_w[30:23]);
    decoded.x.fraction = input_x[22:0];
    decoded.y.sign = input_y[31];
    decoded.y.shift = shift_code(input_y[30:23], input_w[30:23]);
    decoded.y.fraction = input_y[22:0];
  end

  // reciprocal, three bits per stage and cycle, each stage held for two cycles

  logic        stage_valid [4];
  position_t   stage_position [4];
  logic [23:0] stage_remainder [4];
  logic [23:0] stage_quotient [4];
  logic [22:0] stage_divisor [4];
  logic [25:0] stage_divisor3 [4];
  logic [25:0] step_first [4];
  logic [24:0] step_second [4];
  logic [23:0] step_remainder [4];
  logic [23:0] step_quotient [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      step_first[s] = divide_digit(stage_remainder[s], {1'b1, stage_divisor[s]}, stage_divisor3[s]);
      step_second[s] = divide_bit(step_first[s][23:0], {1'b1, stage_divisor[s]});
      step_remainder[s] = step_second[s][23:0];
      step_quotient[s] = {stage_quotient[s][20:0], step_first[s][25:24], step_second[s][24]};
    end
  end

  // Each stage loads and steps only while it holds a position, so that its registers hold
  // between positions. No stage reads what an empty stage holds.
  always_ff @(posedge clk) begin
    if (advance && phase && input_full) begin
      stage_position[0] <= decoded;
      stage_remainder[0] <= 24'h800000;
      stage_quotient[0] <= 24'd0;
      stage_divisor[0] <= input_w[22:0];
      stage_divisor3[0] <= divisor3;
    end else if (advance && !phase && stage_valid[0]) begin
      stage_remainder[0] <= step_remainder[0];
      stage_quotient[0] <= step_quotient[0];
    end
    for (int s = 1; s < 4; s++) begin
      if (advance && phase && stage_valid[s-1]) begin
        stage_position[s] <= stage_position[s-1];
        stage_remainder[s] <= step_remainder[s-1];
        stage_quotient[s] <= step_quotient[s-1];
        stage_divisor[s] <= stage_divisor[s-1];
        stage_divisor3[s] <= stage_divisor3[s-1];
      end else if (advance && !phase && stage_valid[s]) begin
        stage_remainder[s] <= step_remainder[s];
        stage_quotient[s] <= step_quotient[s];
      end
    end
  end

  logic        post_valid;
  logic [10:0] post_tag;
  logic        post_unsnappable;
  logic        post_w_not_positive;
  axis_t       post_axis;
  axis_t       post_y;
  logic [24:0] post_reciprocal;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        stage_valid[s] <= 1'b0;
      end
      post_valid <= 1'b0;
    end else if (advance && phase) begin
      stage_valid[0] <= input_full;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      post_valid <= stage_valid[3];
    end
  end

  // post_axis holds x in the first cycle of a slot and y in the second
  always_ff @(posedge clk) begin
    if (advance) begin
      if (phase && stage_valid[3]) begin
        post_tag <= stage_position[3].tag;
        post_unsnappable <= stage_position[3].unsnappable;
        post_w_not_positive <= stage_position[3].w_not_positive;
        post_axis <= stage_position[3].x;
        post_y <= stage_position[3].y;
        if (stage_position[3].w_power_of_two) begin
          post_reciprocal <= 25'h1000000;
        end else begin
          post_reciprocal <= {1'b0, step_quotient[3]};
        end
      end else if (!phase && post_valid) begin
        post_axis <= post_y;
      end
    end
  end

  // quotient

  logic [23:0] significand;
  logic        m1_valid;
  item_t       m1_item;
  logic [5:0]  m1_shift;
  logic [17:0] m1_scale;
  logic [35:0] m1_low;
  logic [36:0] m1_high;

  assign significand = {1'b1, post_axis.fraction};

  always_ff @(posedge clk) begin
    if (advance && post_valid) begin
      m1_item.tag <= post_tag;
      m1_item.unsnappable <= post_unsnappable;
      m1_item.w_not_positive <= post_w_not_positive;
      m1_item.axis_y <= phase;
      m1_item.negative <= post_axis.sign ^ (phase ? frame_scale_y[17] : frame_scale_x[17]);
      m1_shift <= post_axis.shift;
      m1_scale <= phase ? frame_scale_y : frame_scale_x;
      m1_low <= significand * post_reciprocal[11:0];
      m1_high <= significand * post_reciprocal[24:12];
    end
  end

  logic        m2_valid;
  item_t       m2_item;
  logic [5:0]  m2_shift;
  logic [23:0] m2_quotient;
  logic [17:0] m2_magnitude;

  always_ff @(posedge clk) begin
    if (advance && m1_valid) begin
      m2_item <= m1_item;
      m2_shift <= m1_shift;
      m2_magnitude <= m1_scale[17] ? -m1_scale : m1_scale;
      m2_quotient <= 24'(({m1_high, 12'd0} + {13'd0, m1_low}) >> 24);
    end
  end

  // scale

  logic        m3_valid;
  item_t       m3_item;
  logic [5:0]  m3_shift;
  logic [32:0] m3_low;
  logic [32:0] m3_high;

  always_ff @(posedge clk) begin
    if (advance && m2_valid) begin
      m3_item <= m2_item;
      m3_shift <= m2_shift;
      m3_low <= m2_quotient * m2_magnitude[8:0];
      m3_high <= m2_quotient * m2_magnitude[17:9];
    end
  end

  logic        m4_valid;
  item_t       m4_item;
  logic [5:0]  m4_shift;
  logic [41:0] m4_product;

  always_ff @(posedge clk) begin
    if (advance && m3_valid) begin
      m4_item <= m3_item;
      m4_shift <= m3_shift;
      m4_product <= {m3_high, 9'd0} + {9'd0, m3_low};
    end
  end

  // alignment with guard and sticky bits

  logic [42:0] aligned;
  logic [41:0] below_guard;
  logic        m5_valid;
  item_t       m5_item;
  logic [17:0] m5_bias;
  logic [17:0] m5_magnitude;
  logic        m5_high;
  logic        m5_guard;
  logic        m5_sticky;

  assign aligned = {m4_product, 1'b0} >> m4_shift;
  assign below_guard = ~(42'h3ffffffffff << (m4_shift - 6'd1));

  always_ff @(posedge clk) begin
    if (advance && m4_valid) begin
      m5_item <= m4_item;
      m5_bias <= m4_item.axis_y ? frame_bias_y : frame_bias_x;
      m5_magnitude <= aligned[18:1];
      m5_high <= |aligned[42:19];
      m5_guard <= aligned[0];
      m5_sticky <= |(m4_product & below_guard);
    end
  end

  // rounding, sign and bias in one adder, x held until y is done

  logic        round_up;
  logic        magnitude_overflow;
  logic [19:0] offset;
  logic [19:0] biased;
  logic        out_of_range;

  assign round_up = m5_guard && (m5_sticky || m5_magnitude[0]);
  assign magnitude_overflow = m5_high || ((&m5_magnitude) && round_up);
  assign offset = {2'b00, m5_magnitude} ^ {20{m5_item.negative}};
  assign biased = {{2{m5_bias[17]}}, m5_bias} + offset + {19'd0, m5_item.negative ^ round_up};
  assign out_of_range = magnitude_overflow || (biased[19:17] != 3'b000 && biased[19:17] != 3'b111);

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= post_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      m5_valid <= m4_valid;
    end
  end

  // pair x with y

  logic [17:0] held_x;
  logic        held_x_out_of_range;
  logic        push;
  logic        pushed_unsnappable;
  result_t     pushed;

  always_ff @(posedge clk) begin
    if (advance && !m5_item.axis_y) begin
      held_x <= biased[17:0];
      held_x_out_of_range <= out_of_range;
    end
  end

  assign push = advance && m5_valid && m5_item.axis_y;
  assign pushed_unsnappable = m5_item.unsnappable || held_x_out_of_range || out_of_range;

  always_comb begin
    pushed.tag = m5_item.tag;
    pushed.x = pushed_unsnappable ? 18'd0 : held_x;
    pushed.y = pushed_unsnappable ? 18'd0 : biased[17:0];
    pushed.unsnappable = pushed_unsnappable;
    pushed.w_not_positive = m5_item.w_not_positive;
  end

  // output buffer of two entries

  logic    head_free;
  logic    spare_valid;
  logic    head_valid_next;
  logic    spare_valid_next;
  result_t head;
  result_t spare;

  assign head_free = !xf_valid || xf_ready;
  assign head_valid_next = head_free ? (spare_valid || push) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid && push) : (spare_valid || push);

  // The stall is registered to keep xf_ready off the pipeline enables. It rises once
  // both entries are full, and a result can only arrive while one of them is free.
  always_ff @(posedge clk) begin
    if (rst) begin
      xf_valid <= 1'b0;
      spare_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      xf_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      stall <= head_valid_next && spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head <= spare;
      end else if (push) begin
        head <= pushed;
      end
    end
    if (push && (spare_valid || !head_free)) begin
      spare <= pushed;
    end
  end

  assign xf_tag = head.tag;
  assign xf_x = head.x;
  assign xf_y = head.y;
  assign xf_unsnappable = head.unsnappable;
  assign xf_w_not_positive = head.w_not_positive;

  overflow_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && spare_valid && !head_free));

endmodule
