module engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dispatch_valid,
  input  logic [5:0]  dispatch_slot,
  input  logic [2:0]  dispatch_tsc,
  output logic        engine_idle,

  output logic        req_valid,
  output logic [11:0] req_addr,
  input  logic        req_ready,
  input  logic        rsp_valid,
  // verilator lint_off UNUSEDSIGNAL
  // bits 63:60 of a sample beat are always zero
  input  logic [63:0] rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic        link_valid,
  input  logic        link_ready,
  output logic [15:0] link_data,
  output logic        link_last,
  output logic        link_mod,

  input  logic        bist_run,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [25:0] TRAINING [8] = '{
    26'h0970897, 26'h0B778B7, 26'h10EE90E, 26'h11ED11E,
    26'h06B906B, 26'h13AC13A, 26'h29F629F, 26'h3BC4BBC
  };

  typedef enum logic [4:0] {
    IDLE,
    ESTIMATE,
    ENERGY,
    COPY,
    RANGE,
    SCALE,
    SPREAD,
    AUTOCORRELATION,
    NUMERATOR,
    REFLECTION,
    ERROR,
    UPDATE,
    FILTER_RANGE,
    FILTER,
    CHANNEL_RANGE,
    CHANNEL_WAIT,
    CHANNEL,
    START,
    PRELOAD,
    STEP,
    FINISH
  } state_t;

  // unit clock gate, open for a burst and for memory test
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = !engine_idle || dispatch_valid || bist_run || bist_clear;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sequencer state
  state_t      state;
  logic        fresh;
  logic        settled;
  logic        hypothesis;
  logic        half;
  logic        trellis_half;
  logic [3:0]  outer;
  logic [3:0]  inner;
  logic [5:0]  step;
  logic [8:0]  sample;
  logic [5:0]  beat;
  logic [1:0]  position;
  logic [2:0]  tsc;
  logic [2:0]  window_debt;
  logic [3:0]  filter_debt;
  logic        trellis_done;
  logic        half_start;
  logic        burst_start;

  // datapath and fetch signals
  logic        busy;
  logic        operand_hold;
  logic        window_busy;
  logic        error_zero;
  logic        mod;
  logic        fetch;
  logic [5:0]  fetch_beat;
  logic        fetch_busy;
  logic [59:0] word;
  logic [5:0]  word_beat;
  logic        word_valid;
  logic        half_done;
  logic        z_valid;
  logic        z_ready;
  logic signed [10:0] z_re;
  logic signed [10:0] z_im;
  logic [4:0][8:0]    c_re;
  logic [4:0][8:0]    c_im;
  logic [3:0]  train_bits;

  // operation of the cycle
  logic        want;
  logic        block;
  logic        go;
  logic        needs_empty;
  logic        wait_empty;
  logic        demand;
  logic        group_end;
  logic        op_real;
  logic        op_conjugate;
  logic        op_swap;
  logic        op_first;
  logic        op_last;
  logic        op_negate;
  logic        op_estimate;
  logic        op_window;
  logic        a_sample;
  logic        a_taps;
  logic        a_window;
  logic        a_coefficient;
  logic        a_u;
  logic        a_unit;
  logic [2:0]  a_index;
  logic        b_phasor;
  logic        b_copy;
  logic        b_window;
  logic        b_filter;
  logic        b_reflection;
  logic        b_reciprocal;
  logic        b_unit;
  logic        a_sample_q;
  logic [4:0]  a_taps_q;
  logic        a_window_q;
  logic [3:0]  a_coefficient_q;
  logic        a_u_q;
  logic        a_unit_q;
  logic        b_phasor_q;
  logic        b_copy_q;
  logic        b_window_q;
  logic        b_filter_q;
  logic        b_reflection_q;
  logic        b_reciprocal_q;
  logic        b_unit_q;
  logic        to_taps;
  logic        to_window;
  logic        to_filter;
  logic        to_coefficient;
  logic        to_reflection;
  logic        to_u;
  logic        to_scale;
  logic        to_error_start;
  logic        to_error;
  logic        to_range;
  logic        to_channel;
  logic        to_sample;
  logic        to_energy;
  logic [2:0]  target_index;
  logic        by_nine;
  logic        by_reciprocal;
  logic        by_filter;
  logic        by_channel;
  logic        by_sample;
  logic        clear_range;
  logic        load_channel_shift;
  logic        window_rotate;
  logic        window_short;
  logic        filter_rotate;
  logic        filter_short;

  assign engine_idle = state == IDLE;
  assign link_mod = mod;

  // training sequence
  logic [25:0] code;
  logic [4:0]  code_index;

  assign code = TRAINING[tsc];
  assign code_index = 5'(9'd86 - sample + 9'(outer));
  assign train_bits = trellis_half ? code[3:0] : {code[22], code[23], code[24], code[25]};

  // derotation phase, (-r n) mod 16 with r = 4 for GMSK and 3 for 8PSK
  logic       rate_three;
  logic [3:0] rotation;
  logic [3:0] phase;

  assign rate_three = state == ESTIMATE ? hypothesis : mod;
  assign rotation = rate_three ? sample[3:0] + {sample[2:0], 1'b0} : {sample[1:0], 2'b00};
  assign phase = 4'd0 - rotation;

  // during the estimate the next beat is asked for at the first sample of a beat,
  // and as samples are taken every two cycles there, the reply lands only after
  // the last sample of the beat has been read
  logic        sample_zero;
  logic        have_word;
  logic        last_of_beat;
  logic [5:0]  next_beat;
  logic        next_beat_used;

  assign sample_zero = sample[8];
  assign have_word = word_valid && word_beat == beat;

  always_comb begin
    if (state == ESTIMATE) begin
      last_of_beat = position == 2'd0 || sample == 9'd70;
      next_beat = beat == 6'd28 ? 6'd23 : beat + 6'd1;
      next_beat_used = 1'b1;
    end else if (half) begin
      last_of_beat = position == 2'd2;
      next_beat = beat + 6'd1;
      next_beat_used = beat != 6'd51;
    end else begin
      last_of_beat = position == 2'd0;
      next_beat = beat - 6'd1;
      next_beat_used = beat != 6'd0;
    end
  end

  // tap order, reversed for half 0
  function automatic logic [2:0] tap(input logic reversed, input logic [3:0] index);
    tap = reversed ? 3'(4'd4 - index) : index[2:0];
  endfunction

  // coefficient update order keeps every old coefficient readable until used
  logic [3:0] update_index;

  always_comb begin
    update_index = 4'(inner[2:1]) + 4'd1;
    if (outer == 4'd4 && inner[2:1] == 2'd1) begin
      update_index = 4'd3;
    end
    if (outer == 4'd4 && inner[2:1] == 2'd2) begin
      update_index = 4'd2;
    end
  end

  // filter loop bounds and the window rotation back to the next first tap
  logic [3:0] low;
  logic [3:0] high;
  logic [2:0] filter_loop_debt;

  assign low = outer > 4'd4 ? outer - 4'd4 : 4'd0;
  assign high = outer < 4'd4 ? outer : 4'd4;

  always_comb begin
    if (outer < 4'd4) begin
      filter_loop_debt = 3'(4'd4 - outer);
    end else if (outer == 4'd8) begin
      filter_loop_debt = 3'd0;
    end else begin
      filter_loop_debt = 3'(outer - 4'd3);
    end
  end

  // operation decode
  always_comb begin
    want = 1'b0;
    needs_empty = 1'b0;
    demand = 1'b0;
    group_end = 1'b0;
    op_real = 1'b0;
    op_conjugate = 1'b0;
    op_swap = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_negate = 1'b0;
    op_estimate = 1'b0;
    op_window = 1'b0;
    a_sample = 1'b0;
    a_taps = 1'b0;
    a_window = 1'b0;
    a_coefficient = 1'b0;
    a_u = 1'b0;
    a_unit = 1'b0;
    a_index = 3'd0;
    b_phasor = 1'b0;
    b_copy = 1'b0;
    b_window = 1'b0;
    b_filter = 1'b0;
    b_reflection = 1'b0;
    b_reciprocal = 1'b0;
    b_unit = 1'b0;
    to_taps = 1'b0;
    to_window = 1'b0;
    to_filter = 1'b0;
    to_coefficient = 1'b0;
    to_reflection = 1'b0;
    to_u = 1'b0;
    to_scale = 1'b0;
    to_error_start = 1'b0;
    to_error = 1'b0;
    to_range = 1'b0;
    to_channel = 1'b0;
    to_sample = 1'b0;
    to_energy = 1'b0;
    target_index = 3'd0;
    by_nine = 1'b0;
    by_reciprocal = 1'b0;
    by_filter = 1'b0;
    by_channel = 1'b0;
    by_sample = 1'b0;
    case (state)
      ESTIMATE: begin
        want = 1'b1;
        demand = 1'b1;
        a_sample = 1'b1;
        b_phasor = 1'b1;
        op_estimate = 1'b1;
        op_negate = code[code_index];
        op_first = sample == 9'd70;
        op_last = sample == 9'd85;
        to_taps = !hypothesis;
        to_window = hypothesis;
      end
      ENERGY: begin
        want = 1'b1;
        needs_empty = 1'b1;
        op_real = 1'b1;
        op_conjugate = 1'b1;
        a_taps = !hypothesis;
        a_window = hypothesis;
        a_index = outer[2:0];
        b_copy = 1'b1;
        op_first = outer == 4'd0;
        op_last = outer == 4'd4;
        to_energy = 1'b1;
        target_index = 3'(hypothesis);
      end
      COPY: begin
        want = mod;
        needs_empty = 1'b1;
        a_window = 1'b1;
        b_unit = 1'b1;
        op_first = 1'b1;
        op_last = 1'b1;
        to_taps = 1'b1;
        by_nine = 1'b1;
      end
      RANGE: begin
        want = 1'b1;
        needs_empty = 1'b1;
        op_real = 1'b1;
        op_last = 1'b1;
        to_scale = 1'b1;
      end
      SCALE: begin
        want = 1'b1;
        needs_empty = 1'b1;
        op_real = 1'b1;
        op_last = 1'b1;
        to_error_start = 1'b1;
        by_filter = 1'b1;
      end
      SPREAD: begin
        want = 1'b1;
        a_taps = 1'b1;
        a_index = tap(!half, outer);
        b_unit = 1'b1;
        op_first = 1'b1;
        op_last = 1'b1;
        to_window = 1'b1;
        by_nine = 1'b1;
      end
      AUTOCORRELATION: begin
        want = 1'b1;
        needs_empty = 1'b1;
        op_conjugate = 1'b1;
        a_taps = 1'b1;
        a_index = tap(!half, inner);
        b_window = 1'b1;
        op_first = inner == outer;
        op_last = inner == 4'd4;
        group_end = inner == 4'd4;
        to_filter = 1'b1;
        by_filter = 1'b1;
      end
      NUMERATOR: begin
        want = !error_zero;
        needs_empty = 1'b1;
        a_unit = inner == outer - 4'd1;
        a_coefficient = inner != outer - 4'd1;
        a_index = 3'(outer - inner - 4'd2);
        b_filter = 1'b1;
        op_first = inner == 4'd0;
        op_last = inner == outer - 4'd1;
        group_end = inner == outer - 4'd1;
        to_u = 1'b1;
        by_nine = 1'b1;
      end
      REFLECTION: begin
        want = 1'b1;
        needs_empty = 1'b1;
        a_u = 1'b1;
        b_reciprocal = 1'b1;
        op_first = 1'b1;
        op_last = 1'b1;
        to_reflection = 1'b1;
        target_index = 3'(outer - 4'd1);
        by_reciprocal = 1'b1;
      end
      ERROR: begin
        want = 1'b1;
        needs_empty = 1'b1;
        op_real = 1'b1;
        op_conjugate = 1'b1;
        a_u = 1'b1;
        b_reflection = 1'b1;
        op_first = 1'b1;
        op_last = 1'b1;
        to_error = 1'b1;
        by_nine = 1'b1;
      end
      UPDATE: begin
        want = 1'b1;
        a_coefficient = 1'b1;
        if (!inner[0]) begin
          a_index = 3'(outer - update_index - 4'd1);
          b_reflection = 1'b1;
          op_swap = 1'b1;
          op_first = 1'b1;
        end else begin
          a_index = 3'(update_index - 4'd1);
          b_unit = 1'b1;
          op_last = 1'b1;
          to_coefficient = 1'b1;
          target_index = 3'(update_index - 4'd1);
          by_nine = 1'b1;
        end
      end
      FILTER_RANGE,
      FILTER: begin
        want = 1'b1;
        needs_empty = 1'b1;
        a_unit = inner == outer;
        a_coefficient = inner != outer;
        a_index = 3'(outer - inner - 4'd1);
        b_window = 1'b1;
        op_first = inner == low;
        op_last = inner == high;
        group_end = inner == high;
        to_range = state == FILTER_RANGE;
        to_filter = state == FILTER;
        by_filter = 1'b1;
      end
      CHANNEL_RANGE,
      CHANNEL: begin
        want = 1'b1;
        needs_empty = state == CHANNEL_RANGE;
        op_conjugate = 1'b1;
        a_taps = 1'b1;
        a_index = tap(!half, outer + inner);
        b_filter = 1'b1;
        op_first = inner == 4'd0;
        op_last = inner == 4'd4 - outer;
        group_end = inner == 4'd4 - outer;
        to_range = state == CHANNEL_RANGE;
        to_channel = state == CHANNEL;
        target_index = outer[2:0];
        by_channel = 1'b1;
      end
      CHANNEL_WAIT: begin
        needs_empty = 1'b1;
      end
      START: begin
        needs_empty = 1'b1;
      end
      PRELOAD: begin
        want = 1'b1;
        demand = !sample_zero;
        a_sample = 1'b1;
        b_phasor = 1'b1;
        op_window = 1'b1;
      end
      STEP: begin
        want = 1'b1;
        if (inner == 4'd0) begin
          demand = !sample_zero;
          a_sample = 1'b1;
          b_phasor = 1'b1;
          op_window = 1'b1;
        end else begin
          op_conjugate = 1'b1;
          a_window = 1'b1;
          b_filter = 1'b1;
          op_first = inner == 4'd1;
          op_last = inner == 4'd9;
          to_sample = 1'b1;
          by_sample = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // operand sources, decoded a cycle ahead
  // an operation is held for one cycle whenever the sequencer has moved, so that its operand selects
  // come straight from registers. A complex operation loses nothing, since the cycle after its issue
  // carries its imaginary part.
  always_ff @(posedge gated_clk) begin
    a_sample_q <= a_sample;
    for (int k = 0; k < 5; k++) begin
      a_taps_q[k] <= a_taps && a_index == k[2:0];
    end
    a_window_q <= a_window;
    for (int k = 0; k < 4; k++) begin
      a_coefficient_q[k] <= a_coefficient && a_index[1:0] == k[1:0];
    end
    a_u_q <= a_u;
    a_unit_q <= a_unit;
    b_phasor_q <= b_phasor;
    b_copy_q <= b_copy;
    b_window_q <= b_window;
    b_filter_q <= b_filter;
    b_reflection_q <= b_reflection;
    b_reciprocal_q <= b_reciprocal;
    b_unit_q <= b_unit;
  end

  assign wait_empty = needs_empty && fresh && busy;
  assign block = operand_hold || !settled || wait_empty || (demand && !have_word)
                 || ((a_window_q || b_window_q) && window_debt != 3'd0)
                 || (b_filter_q && filter_debt != 4'd0)
                 || (state == FILTER && filter_debt != 4'd0)
                 || (state == NUMERATOR && fresh)
                 || (state == STEP && inner == 4'd1 && window_busy)
                 || (state == STEP && inner == 4'd9 && z_valid);
  assign go = want && !block;

  // ring rotations, on a read or to return to the first entry of the next loop
  assign window_rotate = (go && (a_window_q || b_window_q)) || window_debt != 3'd0;
  assign window_short = state != STEP;
  assign filter_rotate = (go && b_filter_q) || filter_debt != 4'd0;
  assign filter_short = !(state == NUMERATOR || state == REFLECTION || state == ERROR || state == UPDATE || state == STEP);

  // sample reads, with the next beat asked for ahead of use
  logic fetch_now;
  logic fetch_ahead;
  logic fetch_first;

  assign fetch_first = (state == CHANNEL_WAIT || state == CHANNEL || state == START) && !have_word;
  assign fetch_now = (demand || fetch_first) && !have_word && !fetch_busy;
  assign fetch_ahead = go && demand && last_of_beat && next_beat_used && !fetch_busy;
  assign fetch = fetch_now || fetch_ahead;
  assign fetch_beat = fetch_now ? beat : next_beat;

  assign clear_range = fresh && !busy && (state == RANGE || state == FILTER_RANGE || state == CHANNEL_RANGE);
  assign load_channel_shift = state == CHANNEL_WAIT && !wait_empty;

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fresh <= 1'b0;
      settled <= 1'b0;
      hypothesis <= 1'b0;
      half <= 1'b0;
      trellis_half <= 1'b0;
      outer <= 4'd0;
      inner <= 4'd0;
      step <= 6'd0;
      sample <= 9'd0;
      beat <= 6'd0;
      position <= 2'd0;
      tsc <= 3'd0;
      window_debt <= 3'd0;
      filter_debt <= 4'd0;
      trellis_done <= 1'b0;
      half_start <= 1'b0;
      burst_start <= 1'b0;
    end else begin
      half_start <= 1'b0;
      burst_start <= 1'b0;
      settled <= !go;
      if (half_done) begin
        trellis_done <= 1'b1;
      end else if (half_start) begin
        trellis_done <= 1'b0;
      end
      if (!wait_empty) begin
        fresh <= 1'b0;
      end

      // rotation debts
      if (go && group_end && state == AUTOCORRELATION) begin
        window_debt <= 3'(outer);
      end else if (go && group_end && (state == FILTER_RANGE || state == FILTER)) begin
        window_debt <= filter_loop_debt;
      end else if (window_debt != 3'd0) begin
        window_debt <= window_debt - 3'd1;
      end
      if (state == NUMERATOR && outer == 4'd1 && fresh && !busy && !error_zero) begin
        filter_debt <= 4'd5;
      end else if (go && group_end && state == NUMERATOR) begin
        filter_debt <= 4'd9 - outer;
      end else if (go && group_end && (state == CHANNEL_RANGE || state == CHANNEL)) begin
        filter_debt <= outer;
      end else if (filter_debt != 4'd0) begin
        filter_debt <= filter_debt - 4'd1;
      end

      // sample counters
      if (go && (state == PRELOAD || (state == STEP && inner == 4'd0))) begin
        if (half) begin
          sample <= sample + 9'd1;
          position <= position == 2'd2 ? 2'd0 : position + 2'd1;
          beat <= position == 2'd2 ? beat + 6'd1 : beat;
        end else begin
          sample <= sample - 9'd1;
          position <= position == 2'd0 ? 2'd2 : position - 2'd1;
          beat <= position == 2'd0 ? beat - 6'd1 : beat;
        end
      end

      case (state)
        IDLE: begin
          if (dispatch_valid) begin
            state <= ESTIMATE;
            settled <= 1'b0;
            tsc <= dispatch_tsc;
            burst_start <= 1'b1;
            hypothesis <= 1'b0;
            half <= 1'b0;
            outer <= 4'd0;
            sample <= 9'd70;
            beat <= 6'd23;
            position <= 2'd1;
          end
        end
        ESTIMATE: begin
          if (go) begin
            if (sample == 9'd85) begin
              sample <= 9'd70;
              beat <= 6'd23;
              position <= 2'd1;
              outer <= outer + 4'd1;
              if (outer == 4'd4) begin
                outer <= 4'd0;
                state <= ENERGY;
                fresh <= 1'b1;
              end
            end else begin
              sample <= sample + 9'd1;
              position <= position == 2'd2 ? 2'd0 : position + 2'd1;
              beat <= position == 2'd2 ? beat + 6'd1 : beat;
            end
          end
        end
        ENERGY: begin
          if (go) begin
            outer <= outer + 4'd1;
            if (outer == 4'd4) begin
              outer <= 4'd0;
              hypothesis <= 1'b1;
              state <= hypothesis ? COPY : ESTIMATE;
              fresh <= 1'b1;
            end
          end
        end
        COPY: begin
          if (!wait_empty && !mod) begin
            state <= RANGE;
            fresh <= 1'b1;
            settled <= 1'b0;
          end
          if (go) begin
            outer <= outer + 4'd1;
            if (outer == 4'd4) begin
              outer <= 4'd0;
              state <= RANGE;
              fresh <= 1'b1;
            end
          end
        end
        RANGE: begin
          if (go) begin
            state <= SCALE;
            fresh <= 1'b1;
          end
        end
        SCALE: begin
          if (go) begin
            state <= SPREAD;
            outer <= 4'd0;
          end
        end
        SPREAD: begin
          if (go) begin
            outer <= outer + 4'd1;
            if (outer == 4'd4) begin
              state <= AUTOCORRELATION;
              fresh <= 1'b1;
              outer <= 4'd1;
              inner <= 4'd1;
            end
          end
        end
        AUTOCORRELATION: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == 4'd4) begin
              outer <= outer + 4'd1;
              inner <= outer + 4'd1;
              if (outer == 4'd4) begin
                state <= NUMERATOR;
                fresh <= 1'b1;
                outer <= 4'd1;
                inner <= 4'd0;
              end
            end
          end
        end
        NUMERATOR: begin
          if (!wait_empty && error_zero) begin
            state <= FILTER_RANGE;
            settled <= 1'b0;
            fresh <= 1'b1;
            outer <= 4'd0;
            inner <= 4'd0;
          end
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == outer - 4'd1) begin
              inner <= 4'd0;
              state <= REFLECTION;
              fresh <= 1'b1;
            end
          end
        end
        REFLECTION: begin
          if (go) begin
            state <= ERROR;
            fresh <= 1'b1;
          end
        end
        ERROR: begin
          if (go) begin
            state <= outer == 4'd1 ? NUMERATOR : UPDATE;
            fresh <= 1'b1;
            outer <= outer == 4'd1 ? 4'd2 : outer;
          end
        end
        UPDATE: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == {outer[2:0], 1'b0} - 4'd3) begin
              inner <= 4'd0;
              outer <= outer + 4'd1;
              state <= NUMERATOR;
              fresh <= 1'b1;
              if (outer == 4'd4) begin
                outer <= 4'd0;
                state <= FILTER_RANGE;
              end
            end
          end
        end
        FILTER_RANGE,
        FILTER: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == high) begin
              outer <= outer + 4'd1;
              inner <= outer + 4'd1 > 4'd4 ? outer - 4'd3 : 4'd0;
              if (outer == 4'd8) begin
                outer <= 4'd0;
                inner <= 4'd0;
                state <= state == FILTER_RANGE ? FILTER : CHANNEL_RANGE;
                fresh <= 1'b1;
              end
            end
          end
        end
        CHANNEL_RANGE,
        CHANNEL: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == 4'd4 - outer) begin
              outer <= outer + 4'd1;
              inner <= 4'd0;
              if (outer == 4'd4) begin
                outer <= 4'd0;
                state <= state == CHANNEL_RANGE ? CHANNEL_WAIT : START;
                fresh <= 1'b1;
              end
            end
          end
          if (state == CHANNEL_RANGE && go && outer == 4'd4) begin
            sample <= half ? 9'd87 : 9'd64;
            beat <= half ? 6'd29 : 6'd21;
            position <= half ? 2'd0 : 2'd1;
          end
        end
        CHANNEL_WAIT: begin
          if (!wait_empty && (!half || trellis_done)) begin
            state <= CHANNEL;
            settled <= 1'b0;
          end
        end
        START: begin
          if (!wait_empty) begin
            state <= PRELOAD;
            settled <= 1'b0;
            half_start <= 1'b1;
            trellis_half <= half;
            inner <= 4'd0;
            step <= 6'd0;
          end
        end
        PRELOAD: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == 4'd7) begin
              inner <= 4'd0;
              state <= STEP;
            end
          end
        end
        STEP: begin
          if (go) begin
            inner <= inner + 4'd1;
            if (inner == 4'd9) begin
              inner <= 4'd0;
              step <= step + 6'd1;
              if (step == 6'd60) begin
                half <= 1'b1;
                state <= half ? FINISH : RANGE;
                fresh <= 1'b1;
              end
            end
          end
        end
        FINISH: begin
          if (trellis_done) begin
            state <= IDLE;
            settled <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          settled <= 1'b0;
        end
      endcase
    end
  end

  engine_fetch u_fetch (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (engine_idle && dispatch_valid),
    .slot       (dispatch_slot),
    .fetch      (fetch),
    .fetch_beat (fetch_beat),
    .busy       (fetch_busy),
    .word       (word),
    .word_beat  (word_beat),
    .word_valid (word_valid),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data[59:0])
  );

  engine_datapath u_datapath (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .op_valid           (go),
    .op_real            (op_real),
    .op_conjugate       (op_conjugate),
    .op_swap            (op_swap),
    .op_first           (op_first),
    .op_last            (op_last),
    .op_negate          (op_negate),
    .op_estimate        (op_estimate),
    .op_window          (op_window),
    .a_sample           (a_sample_q),
    .a_taps             (a_taps_q),
    .a_window           (a_window_q),
    .a_coefficient      (a_coefficient_q),
    .a_u                (a_u_q),
    .a_unit             (a_unit_q),
    .b_phasor           (b_phasor_q),
    .b_copy             (b_copy_q),
    .b_window           (b_window_q),
    .b_filter           (b_filter_q),
    .b_reflection       (b_reflection_q),
    .b_reciprocal       (b_reciprocal_q),
    .b_unit             (b_unit_q),
    .word               (word),
    .sample_position    (position),
    .sample_zero        (sample_zero),
    .phase              (phase),
    .window_rotate      (window_rotate),
    .window_short       (window_short),
    .filter_rotate      (filter_rotate),
    .filter_short       (filter_short),
    .to_taps            (to_taps),
    .to_window          (to_window),
    .to_filter          (to_filter),
    .to_coefficient     (to_coefficient),
    .to_reflection      (to_reflection),
    .to_u               (to_u),
    .to_scale           (to_scale),
    .to_error_start     (to_error_start),
    .to_error           (to_error),
    .to_range           (to_range),
    .to_channel         (to_channel),
    .to_sample          (to_sample),
    .to_energy          (to_energy),
    .target_index       (target_index),
    .by_nine            (by_nine),
    .by_reciprocal      (by_reciprocal),
    .by_filter          (by_filter),
    .by_channel         (by_channel),
    .by_sample          (by_sample),
    .clear_range        (clear_range),
    .load_channel_shift (load_channel_shift),
    .busy               (busy),
    .operand_hold       (operand_hold),
    .window_busy        (window_busy),
    .error_zero         (error_zero),
    .mod                (mod),
    .c_re               (c_re),
    .c_im               (c_im),
    .z_valid            (z_valid),
    .z_re               (z_re),
    .z_im               (z_im),
    .z_ready            (z_ready)
  );

  engine_trellis u_trellis (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .half_start  (half_start),
    .half        (trellis_half),
    .mod         (mod),
    .burst_start (burst_start),
    .c_re        (c_re),
    .c_im        (c_im),
    .train_bits  (train_bits),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_ready     (z_ready),
    .half_done   (half_done),
    .link_valid  (link_valid),
    .link_last   (link_last),
    .link_data   (link_data),
    .link_ready  (link_ready),
    .bist_run    (bist_run),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
