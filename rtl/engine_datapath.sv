module engine_datapath (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    op_valid,
  input  logic                    op_real,
  input  logic                    op_conjugate,
  input  logic                    op_swap,
  input  logic                    op_first,
  input  logic                    op_last,
  input  logic                    op_negate,
  input  logic                    op_estimate,
  input  logic                    op_window,

  input  logic                    a_sample,
  input  logic [4:0]              a_taps,
  input  logic                    a_window,
  input  logic [3:0]              a_coefficient,
  input  logic                    a_u,
  input  logic                    a_unit,
  input  logic                    b_phasor,
  input  logic                    b_copy,
  input  logic                    b_window,
  input  logic                    b_filter,
  input  logic                    b_reflection,
  input  logic                    b_reciprocal,
  input  logic                    b_unit,

  input  logic [59:0]             word,
  input  logic [1:0]              sample_position,
  input  logic                    sample_zero,
  input  logic [3:0]              phase,

  input  logic                    window_rotate,
  input  logic                    window_short,
  input  logic                    filter_rotate,
  input  logic                    filter_short,

  input  logic                    to_taps,
  input  logic                    to_window,
  input  logic                    to_filter,
  input  logic                    to_coefficient,
  input  logic                    to_reflection,
  input  logic                    to_u,
  input  logic                    to_scale,
  input  logic                    to_error_start,
  input  logic                    to_error,
  input  logic                    to_range,
  input  logic                    to_channel,
  input  logic                    to_sample,
  input  logic                    to_energy,
  input  logic [2:0]              target_index,
  input  logic                    by_nine,
  input  logic                    by_reciprocal,
  input  logic                    by_filter,
  input  logic                    by_channel,
  input  logic                    by_sample,

  input  logic                    clear_range,
  input  logic                    load_channel_shift,

  output logic                    busy,
  output logic                    operand_hold,
  output logic                    window_busy,
  output logic                    error_zero,
  output logic                    mod,

  output logic [4:0][8:0]         c_re,
  output logic [4:0][8:0]         c_im,
  output logic                    z_valid,
  output logic signed [10:0]      z_re,
  output logic signed [10:0]      z_im,
  input  logic                    z_ready
);

  localparam logic signed [9:0] COSINE [16] = '{
    10'sd256, 10'sd237, 10'sd181, 10'sd98, 10'sd0, -10'sd98, -10'sd181, -10'sd237,
    -10'sd256, -10'sd237, -10'sd181, -10'sd98, 10'sd0, 10'sd98, 10'sd181, 10'sd237
  };

  localparam logic [10:0] RECIPROCAL [32] = '{
    11'd2016, 11'd1956, 11'd1899, 11'd1846, 11'd1795, 11'd1747, 11'd1702, 11'd1659,
    11'd1618, 11'd1579, 11'd1542, 11'd1506, 11'd1472, 11'd1440, 11'd1409, 11'd1379,
    11'd1351, 11'd1323, 11'd1297, 11'd1272, 11'd1248, 11'd1224, 11'd1202, 11'd1180,
    11'd1159, 11'd1139, 11'd1120, 11'd1101, 11'd1083, 11'd1065, 11'd1048, 11'd1032
  };

  // control word carried down the pipeline
  localparam int FIRST    = 0;
  localparam int LAST     = 1;
  localparam int NEGATE   = 2;
  localparam int ESTIMATE = 3;
  localparam int WINDOW   = 4;
  localparam int TARGET   = 5;
  localparam int SHIFT    = 9;
  localparam int INDEX    = 12;
  localparam int REAL     = 15;
  localparam int WIDTH    = 16;

  localparam logic [3:0] T_NONE        = 4'd0;
  localparam logic [3:0] T_TAPS        = 4'd1;
  localparam logic [3:0] T_WINDOW      = 4'd2;
  localparam logic [3:0] T_FILTER      = 4'd3;
  localparam logic [3:0] T_COEFFICIENT = 4'd4;
  localparam logic [3:0] T_REFLECTION  = 4'd5;
  localparam logic [3:0] T_U           = 4'd6;
  localparam logic [3:0] T_ERROR_START = 4'd7;
  localparam logic [3:0] T_ERROR       = 4'd8;
  localparam logic [3:0] T_RANGE       = 4'd9;
  localparam logic [3:0] T_CHANNEL     = 4'd10;
  localparam logic [3:0] T_SAMPLE      = 4'd11;
  localparam logic [3:0] T_ENERGY      = 4'd12;
  localparam logic [3:0] T_SCALE       = 4'd13;

  localparam logic [2:0] S_THREE      = 3'd0;
  localparam logic [2:0] S_NINE       = 3'd1;
  localparam logic [2:0] S_RECIPROCAL = 3'd2;
  localparam logic [2:0] S_FILTER     = 3'd3;
  localparam logic [2:0] S_CHANNEL    = 3'd4;
  localparam logic [2:0] S_SAMPLE     = 3'd5;

  function automatic logic [4:0] significant_bits(input logic signed [26:0] value);
    logic [26:0] magnitude;
    magnitude = value[26] ? ~value : value;
    significant_bits = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (magnitude[i]) begin
        significant_bits = 5'(i + 1);
      end
    end
  endfunction

  // taps, window (also scratch for taps), filter (also scratch for the autocorrelation)
  logic signed [11:0] taps_re [5];
  logic signed [11:0] taps_im [5];
  logic signed [11:0] window_re [9];
  logic signed [11:0] window_im [9];
  logic signed [11:0] filter_re [9];
  logic signed [11:0] filter_im [9];

  // prediction coefficients a[1..4], reused for the channel taps c[0..3]
  logic signed [11:0] coefficient_re [4];
  logic signed [11:0] coefficient_im [4];
  logic signed [11:0] u_re;
  logic signed [11:0] u_im;
  logic signed [11:0] reflection_re;
  logic signed [11:0] reflection_im;
  logic [11:0]        error;
  logic [25:0]        energy;
  logic [4:0]         range;
  logic [3:0]         filter_shift;
  logic [4:0]         channel_shift;
  logic [10:0]        inverse;
  logic [3:0]         inverse_bits;

  // pipeline
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               imaginary1;
  logic               imaginary2;
  logic               imaginary3;
  logic               imaginary4;
  logic               real1;
  logic               conjugate1;
  logic               swap1;
  logic               negate0;
  logic               negate1;
  logic [WIDTH-1:0]   control;
  logic [WIDTH-1:0]   control1;
  logic [WIDTH-1:0]   control2;
  logic [WIDTH-1:0]   control3;
  logic [WIDTH-1:0]   control4;
  logic signed [11:0] operand_a0;
  logic signed [11:0] operand_a1;
  logic signed [11:0] operand_b0;
  logic signed [11:0] operand_b1;
  logic [24:0]        pair_sum;
  logic [24:0]        pair_carry;
  logic signed [24:0] pair;
  logic [24:0]        addend;
  logic               addend_carry;
  logic               base_new;
  logic               base_old;
  logic               base_energy;
  logic signed [26:0] accumulator_new;
  logic signed [26:0] accumulator_old;

  // post stage and hand-over
  logic               post_write;
  logic [3:0]         post_target;
  logic [2:0]         post_index;
  logic [4:0]         post_amount;
  logic signed [26:0] post_shifted;
  logic signed [11:0] post_saturated;
  logic signed [10:0] post_sample;
  logic [13:0]        post_error_sum;
  logic [11:0]        post_error_update;
  logic [11:0]        post_error_start;
  logic [4:0]         post_range;
  logic               energy_greater;

  // operand selection
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [11:0] select_a_re;
  logic signed [11:0] select_a_im;
  logic signed [11:0] select_b_re;
  logic signed [11:0] select_b_im;
  logic signed [11:0] chosen_tap_re;
  logic signed [11:0] chosen_tap_im;
  logic signed [11:0] chosen_coefficient_re;
  logic signed [11:0] chosen_coefficient_im;
  logic [3:0]         target;
  logic [2:0]         shift_kind;

  assign sample_i = sample_zero ? 10'sd0 : $signed(word[20 * sample_position +: 10]);
  assign sample_q = sample_zero ? 10'sd0 : $signed(word[20 * sample_position + 10 +: 10]);

  // taps and coefficients by one-hot selects
  always_comb begin
    chosen_tap_re = '0;
    chosen_tap_im = '0;
    for (int k = 0; k < 5; k++) begin
      chosen_tap_re = chosen_tap_re | ({12{a_taps[k]}} & taps_re[k]);
      chosen_tap_im = chosen_tap_im | ({12{a_taps[k]}} & taps_im[k]);
    end
    chosen_coefficient_re = '0;
    chosen_coefficient_im = '0;
    for (int k = 0; k < 4; k++) begin
      chosen_coefficient_re = chosen_coefficient_re | ({12{a_coefficient[k]}} & coefficient_re[k]);
      chosen_coefficient_im = chosen_coefficient_im | ({12{a_coefficient[k]}} & coefficient_im[k]);
    end
  end

  assign select_a_re = ({12{a_sample}} & 12'(sample_i))
                     | chosen_tap_re
                     | ({12{a_window}} & window_re[0])
                     | chosen_coefficient_re
                     | ({12{a_u}}      & u_re)
                     | ({12{a_unit}}   & 12'sd512);
  assign select_a_im = ({12{a_sample}} & 12'(sample_q))
                     | chosen_tap_im
                     | ({12{a_window}} & window_im[0])
                     | chosen_coefficient_im
                     | ({12{a_u}}      & u_im);
  assign select_b_re = ({12{b_phasor}}      & 12'(COSINE[phase]))
                     | ({12{b_copy}}        & select_a_re)
                     | ({12{b_window}}      & window_re[0])
                     | ({12{b_filter}}      & filter_re[0])
                     | ({12{b_reflection}}  & reflection_re)
                     | ({12{b_reciprocal}}  & -$signed({1'b0, inverse}))
                     | ({12{b_unit}}        & 12'sd512);
  assign select_b_im = ({12{b_phasor}}      & 12'(COSINE[phase - 4'd4]))
                     | ({12{b_copy}}        & select_a_im)
                     | ({12{b_window}}      & window_im[0])
                     | ({12{b_filter}}      & filter_im[0])
                     | ({12{b_reflection}}  & reflection_im);

  always_comb begin
    target = T_NONE;
    if (to_taps) begin
      target = T_TAPS;
    end
    if (to_window) begin
      target = T_WINDOW;
    end
    if (to_filter) begin
      target = T_FILTER;
    end
    if (to_coefficient) begin
      target = T_COEFFICIENT;
    end
    if (to_reflection) begin
      target = T_REFLECTION;
    end
    if (to_u) begin
      target = T_U;
    end
    if (to_scale) begin
      target = T_SCALE;
    end
    if (to_error_start) begin
      target = T_ERROR_START;
    end
    if (to_error) begin
      target = T_ERROR;
    end
    if (to_range) begin
      target = T_RANGE;
    end
    if (to_channel) begin
      target = T_CHANNEL;
    end
    if (to_sample) begin
      target = T_SAMPLE;
    end
    if (to_energy) begin
      target = T_ENERGY;
    end
  end

  always_comb begin
    shift_kind = S_THREE;
    if (by_nine) begin
      shift_kind = S_NINE;
    end
    if (by_reciprocal) begin
      shift_kind = S_RECIPROCAL;
    end
    if (by_filter) begin
      shift_kind = S_FILTER;
    end
    if (by_channel) begin
      shift_kind = S_CHANNEL;
    end
    if (by_sample) begin
      shift_kind = S_SAMPLE;
    end
  end

  always_comb begin
    control = '0;
    control[FIRST] = op_first;
    control[LAST] = op_last;
    control[NEGATE] = op_negate;
    control[ESTIMATE] = op_estimate;
    control[WINDOW] = op_window;
    control[TARGET +: 4] = target;
    control[SHIFT +: 3] = shift_kind;
    control[INDEX +: 3] = target_index;
    control[REAL] = op_real;
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      imaginary1 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      if (op_valid) begin
        valid1 <= 1'b1;
        imaginary1 <= 1'b0;
      end else if (operand_hold) begin
        valid1 <= 1'b1;
        imaginary1 <= 1'b1;
      end else begin
        valid1 <= 1'b0;
        imaginary1 <= 1'b0;
      end
    end
  end

  assign operand_hold = valid1 && !imaginary1 && !real1;
  assign busy = valid1 || valid2 || valid3 || valid4;
  assign window_busy = (valid1 && control1[WINDOW]) || (valid2 && control2[WINDOW]);

  // operands, the imaginary cycle swaps the a operands
  // the operands load in every cycle that holds nothing and valid1 marks an issue, which keeps the
  // widely spread issue decision off the operand paths.
  always_ff @(posedge clk) begin
    if (operand_hold) begin
      operand_a0 <= operand_a1;
      operand_a1 <= operand_a0;
      negate0 <= swap1;
      negate1 <= conjugate1;
    end else begin
      operand_a0 <= select_a_re;
      operand_a1 <= select_a_im;
      operand_b0 <= select_b_re;
      operand_b1 <= select_b_im;
      real1 <= op_real;
      conjugate1 <= op_conjugate;
      swap1 <= op_swap;
      negate0 <= 1'b0;
      negate1 <= !(op_conjugate || op_swap);
      control1 <= control;
    end
  end

  // pair of products, a x b, a x conj(b), or with the swap b x conj(a)
  logic [24:0] partial_sum;
  logic [24:0] partial_carry;

  engine_multiply u_multiply (
    .a0            (operand_a0),
    .b0            (operand_b0),
    .negate0       (negate0),
    .a1            (operand_a1),
    .b1            (operand_b1),
    .negate1       (negate1),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry)
  );

  always_ff @(posedge clk) begin
    pair_sum <= partial_sum;
    pair_carry <= partial_carry;
    imaginary2 <= imaginary1;
    control2 <= control1;
  end

  assign pair = $signed(pair_sum + pair_carry);

  // addend, a derotated sample (negated for a training bit of 1) or the product pair
  logic signed [10:0] derotated;
  logic               subtract;

  assign derotated = pair[18:8];
  assign subtract = control2[ESTIMATE] && control2[NEGATE];

  // sum to add to, chosen a stage ahead
  // the post stage reads the newest sum alone. A complex group alternates real and imaginary parts and
  // so adds to the sum before the newest, and a real group adds to the newest. The scale and the start
  // of the prediction error take the estimate energy, which enters as the sum that a zero product is
  // added to.
  logic energy_source;

  assign energy_source = control2[TARGET +: 4] == T_ERROR_START || control2[TARGET +: 4] == T_SCALE;

  always_ff @(posedge clk) begin
    addend <= (control2[ESTIMATE] ? 25'(derotated) : pair) ^ {25{subtract}};
    addend_carry <= subtract;
    base_new <= !control2[FIRST] && control2[REAL] && !energy_source;
    base_old <= !control2[FIRST] && !control2[REAL];
    base_energy <= energy_source;
    imaginary3 <= imaginary2;
    control3 <= control2;
  end

  // accumulate
  logic signed [26:0] accumulator_base;

  assign accumulator_base = ({27{base_new}} & accumulator_new)
                          | ({27{base_old}} & accumulator_old)
                          | ({27{base_energy}} & 27'({1'b0, energy}));

  always_ff @(posedge clk) begin
    if (valid3 && !control3[WINDOW]) begin
      accumulator_new <= accumulator_base + 27'($signed(addend)) + 27'(addend_carry);
      accumulator_old <= accumulator_new;
    end
    imaginary4 <= imaginary3;
    control4 <= control3;
  end

  // shift of the post stage, chosen a cycle ahead
  always_ff @(posedge clk) begin
    case (control3[SHIFT +: 3])
      S_NINE:       post_amount <= 5'd9;
      S_RECIPROCAL: post_amount <= 5'(inverse_bits) + 5'd1;
      S_FILTER:     post_amount <= 5'(filter_shift);
      S_CHANNEL:    post_amount <= channel_shift + 5'd1;
      S_SAMPLE:     post_amount <= channel_shift;
      default:      post_amount <= 5'd3;
    endcase
  end

  // post stage
  assign post_write = valid4 && control4[LAST];
  assign post_target = control4[TARGET +: 4];
  assign post_index = control4[INDEX +: 3];
  assign post_shifted = accumulator_new >>> post_amount;

  // saturation from the bits above each width
  always_comb begin
    if (post_shifted[26] && !(&post_shifted[25:11])) begin
      post_saturated = -12'sd2048;
    end else if (!post_shifted[26] && (|post_shifted[25:11])) begin
      post_saturated = 12'sd2047;
    end else begin
      post_saturated = post_shifted[11:0];
    end
    if (post_shifted[26] && !(&post_shifted[25:10])) begin
      post_sample = -11'sd1024;
    end else if (!post_shifted[26] && (|post_shifted[25:10])) begin
      post_sample = 11'sd1023;
    end else begin
      post_sample = post_shifted[10:0];
    end
  end

  // the error update always shifts by nine and bypasses the shifter. Its step saturates to 13 bits,
  // and the saturated steps are settled beside the addition, since -4096 always leaves 1 and 4095
  // leaves the error less one in 12 bits.
  assign post_error_sum = 14'(error) + 14'($signed(accumulator_new[21:9]));

  always_comb begin
    if (accumulator_new[26] && !(&accumulator_new[25:21])) begin
      post_error_update = 12'd1;
    end else if (!accumulator_new[26] && (|accumulator_new[25:21])) begin
      post_error_update = error - 12'd1;
    end else if ($signed(post_error_sum) < 14'sd1) begin
      post_error_update = 12'd1;
    end else begin
      post_error_update = post_error_sum[11:0];
    end
  end

  assign post_error_start = 12'(post_shifted[10:0]) + 12'(post_shifted[10:4]);

  assign post_range = significant_bits(accumulator_new);
  assign energy_greater = accumulator_new > 27'($signed({1'b0, energy}));

  // tap store, written in order
  always_ff @(posedge clk) begin
    if (post_write && post_target == T_TAPS) begin
      if (imaginary4) begin
        for (int i = 0; i < 4; i++) begin
          taps_im[i] <= taps_im[i+1];
        end
        taps_im[4] <= post_saturated;
      end else begin
        for (int i = 0; i < 4; i++) begin
          taps_re[i] <= taps_re[i+1];
        end
        taps_re[4] <= post_saturated;
      end
    end
  end

  // window ring, derotated samples enter at the tail of all nine entries and other
  // values at the tail of the first five, which also rotate on their own
  logic window_shift_re;
  logic window_shift_im;
  logic window_post_re;
  logic window_post_im;

  assign window_shift_re = valid2 && control2[WINDOW] && !imaginary2;
  assign window_shift_im = valid2 && control2[WINDOW] && imaginary2;
  assign window_post_re = post_write && post_target == T_WINDOW && !imaginary4;
  assign window_post_im = post_write && post_target == T_WINDOW && imaginary4;

  always_ff @(posedge clk) begin
    if (window_shift_re || window_post_re || window_rotate) begin
      for (int i = 0; i < 4; i++) begin
        window_re[i] <= window_re[i+1];
      end
      if (window_post_re) begin
        window_re[4] <= post_saturated;
      end else if (window_short && !window_shift_re) begin
        window_re[4] <= window_re[0];
      end else begin
        window_re[4] <= window_re[5];
      end
      if (!window_post_re && !(window_short && !window_shift_re)) begin
        for (int i = 5; i < 8; i++) begin
          window_re[i] <= window_re[i+1];
        end
        window_re[8] <= window_shift_re ? 12'(derotated) : window_re[0];
      end
    end
    if (window_shift_im || window_post_im || window_rotate) begin
      for (int i = 0; i < 4; i++) begin
        window_im[i] <= window_im[i+1];
      end
      if (window_post_im) begin
        window_im[4] <= post_saturated;
      end else if (window_short && !window_shift_im) begin
        window_im[4] <= window_im[0];
      end else begin
        window_im[4] <= window_im[5];
      end
      if (!window_post_im && !(window_short && !window_shift_im)) begin
        for (int i = 5; i < 8; i++) begin
          window_im[i] <= window_im[i+1];
        end
        window_im[8] <= window_shift_im ? 12'(derotated) : window_im[0];
      end
    end
  end

  // filter ring, written at the tail, rotating over nine or the first five entries
  logic filter_post_re;
  logic filter_post_im;

  assign filter_post_re = post_write && post_target == T_FILTER && !imaginary4;
  assign filter_post_im = post_write && post_target == T_FILTER && imaginary4;

  always_ff @(posedge clk) begin
    if (filter_post_re || filter_rotate) begin
      for (int i = 0; i < 4; i++) begin
        filter_re[i] <= filter_re[i+1];
      end
      filter_re[4] <= filter_short && !filter_post_re ? filter_re[0] : filter_re[5];
      if (filter_post_re || !filter_short) begin
        for (int i = 5; i < 8; i++) begin
          filter_re[i] <= filter_re[i+1];
        end
        filter_re[8] <= filter_post_re ? post_saturated : filter_re[0];
      end
    end
    if (filter_post_im || filter_rotate) begin
      for (int i = 0; i < 4; i++) begin
        filter_im[i] <= filter_im[i+1];
      end
      filter_im[4] <= filter_short && !filter_post_im ? filter_im[0] : filter_im[5];
      if (filter_post_im || !filter_short) begin
        for (int i = 5; i < 8; i++) begin
          filter_im[i] <= filter_im[i+1];
        end
        filter_im[8] <= filter_post_im ? post_saturated : filter_im[0];
      end
    end
  end

  // coefficients, reflection, u and the channel taps
  logic coefficient_write;
  logic u_write;

  assign coefficient_write = post_write && (post_target == T_COEFFICIENT || post_target == T_REFLECTION
                             || (post_target == T_CHANNEL && post_index != 3'd4));
  assign u_write = post_write && (post_target == T_U || (post_target == T_CHANNEL && post_index == 3'd4));

  always_ff @(posedge clk) begin
    if (coefficient_write) begin
      if (imaginary4) begin
        coefficient_im[post_index[1:0]] <= post_saturated;
      end else begin
        coefficient_re[post_index[1:0]] <= post_saturated;
      end
    end
    if (post_write && post_target == T_REFLECTION) begin
      if (imaginary4) begin
        reflection_im <= post_saturated;
      end else begin
        reflection_re <= post_saturated;
      end
    end
    if (u_write) begin
      if (imaginary4) begin
        u_im <= post_saturated;
      end else begin
        u_re <= post_saturated;
      end
    end
    if (post_write && post_target == T_ERROR_START) begin
      error <= post_error_start;
    end else if (post_write && post_target == T_ERROR) begin
      error <= post_error_update;
    end
  end

  // c stays in these registers until the recursion of the next half, long after
  // the trellis has copied it at the start of its half
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c_re[k] = coefficient_re[k][8:0];
      c_im[k] = coefficient_im[k][8:0];
    end
    c_re[4] = u_re[8:0];
    c_im[4] = u_im[8:0];
  end

  // energy and detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod <= 1'b0;
    end else if (post_write && post_target == T_ENERGY && post_index[0]) begin
      mod <= energy_greater;
    end
  end

  always_ff @(posedge clk) begin
    if (post_write && post_target == T_ENERGY && (!post_index[0] || energy_greater)) begin
      energy <= accumulator_new[25:0];
    end
  end

  // normalization shifts
  always_ff @(posedge clk) begin
    if (clear_range) begin
      range <= 5'd0;
    end else if (post_write && (post_target == T_RANGE || post_target == T_SCALE) && post_range > range) begin
      range <= post_range;
    end
    if (range > 5'd11) begin
      filter_shift <= 4'(range - 5'd11);
    end else begin
      filter_shift <= 4'd0;
    end
    if (load_channel_shift) begin
      if (range > 5'd9) begin
        channel_shift <= range - 5'd9;
      end else begin
        channel_shift <= 5'd0;
      end
    end
  end

  // reciprocal of the prediction error
  logic [3:0] error_bits;
  logic [4:0] error_mantissa;

  assign error_bits = 4'(significant_bits(27'({15'd0, error})));

  always_comb begin
    if (error_bits >= 4'd6) begin
      error_mantissa = 5'(error >> (error_bits - 4'd6));
    end else begin
      error_mantissa = 5'(error << (4'd6 - error_bits));
    end
  end

  always_ff @(posedge clk) begin
    inverse <= RECIPROCAL[error_mantissa];
    inverse_bits <= error_bits;
  end

  assign error_zero = error == 12'd0;

  // prefiltered sample, held until the trellis takes it
  always_ff @(posedge clk) begin
    if (post_write && post_target == T_SAMPLE) begin
      if (imaginary4) begin
        z_im <= post_sample;
      end else begin
        z_re <= post_sample;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else if (post_write && post_target == T_SAMPLE && imaginary4) begin
      z_valid <= 1'b1;
    end else if (z_ready) begin
      z_valid <= 1'b0;
    end
  end

endmodule
