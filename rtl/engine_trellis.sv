module engine_trellis (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               half_start,
  input  logic               half,
  input  logic               mod,
  input  logic               burst_start,
  input  logic [4:0][8:0]    c_re,
  input  logic [4:0][8:0]    c_im,
  input  logic [3:0]         train_bits,

  input  logic               z_valid,
  input  logic signed [10:0] z_re,
  input  logic signed [10:0] z_im,
  output logic               z_ready,

  output logic               half_done,

  output logic               link_valid,
  output logic               link_last,
  output logic [15:0]        link_data,
  input  logic               link_ready,

  input  logic               bist_run,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_check,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic               bist_fail
);

  localparam int STAGES = 9;

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    TRELLIS,
    FINAL,
    TRACE
  } phase_t;

  phase_t             phase;
  logic               half_q;
  logic [3:0]         train_q;
  logic [2:0]         build;
  logic [5:0]         step;
  logic [4:0]         cycle;
  logic               tail;

  logic               z_full;
  logic signed [10:0] z_re_q;
  logic signed [10:0] z_im_q;

  logic [8:0]         table_c_re [5];
  logic [8:0]         table_c_im [5];
  logic [9:0]         table_d_re [5];
  logic [9:0]         table_d_im [5];
  logic signed [9:0]  diagonal_sum;
  logic signed [9:0]  diagonal_difference;
  logic [9:0]         diagonal_re;
  logic [9:0]         diagonal_im;

  logic               issue;
  logic [3:0]         issue_last;
  logic               stage_valid [1:STAGES-1];
  logic               stage_final [1:STAGES-1];
  logic [3:0]         stage_index [1:STAGES-1];

  logic [3:0]         issue_state;
  logic [2:0]         history_2;
  logic [2:0]         history_3;
  logic [2:0]         history_4;
  logic [2:0]         symbol [1:4];
  logic [21:0]        term [1:4];
  logic signed [12:0] partial_a_re;
  logic signed [12:0] partial_a_im;
  logic signed [12:0] partial_b_re;
  logic signed [12:0] partial_b_im;
  logic signed [12:0] target_sum_re;
  logic signed [12:0] target_sum_im;
  logic signed [10:0] target_re;
  logic signed [10:0] target_im;

  logic [15:0]        metric_file [16];
  logic [3:0]         early_state;
  logic [3:0]         read_address;
  logic               read_start;
  logic               read_training;
  logic [15:0]        stored_metric;
  logic [3:0]         select_state;
  logic [15:0]        metric;
  logic [15:0]        lowest;
  logic [3:0]         write_state;
  logic [3:0]         write_address;
  logic [15:0]        held_metric;

  logic [2:0]         lane_symbol [4];
  logic [21:0]        lane_term [4];
  logic               lane_update [4];
  logic               acs_first;
  logic               acs_advance;
  logic               force_first;
  logic               force_late;
  logic [15:0]        lane_best [4];
  logic [3:0]         lane_choice [4];
  logic [4:0]         lane_reliability [4];
  logic [15:0]        lane_metric [4];

  logic               finalize_gmsk;
  logic               finalize_low;
  logic               finalize_high;
  logic               finalize;
  logic [15:0]        pair_min [2];
  logic               pair_valid;
  logic [15:0]        group_min;
  logic               group_valid;
  logic [15:0]        running_min;

  logic [63:0]        step_word;
  logic [23:0]        decisions_2;
  logic [23:0]        decisions_3;

  logic               trace_start;
  logic               trace_read;
  logic               trace_write;
  logic [5:0]         trace_addr;
  logic [11:0]        trace_wdata;
  logic               trace_finished;
  logic               value_valid;
  logic [11:0]        values;
  logic               value_accept;
  logic               last_taken;

  logic               step_write;
  logic               memory_men;
  logic               memory_wen;
  logic               memory_ren;
  logic [5:0]         memory_addr;
  logic               memory_backfill;
  logic [11:0]        memory_values;
  logic [63:0]        memory_rdata;

  // sequencing
  assign issue_last = mod ? 4'd7 : 4'd15;
  assign tail       = step >= 6'd58;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      build <= '0;
      step  <= '0;
      cycle <= '0;
    end else if (half_start) begin
      phase <= TABLE;
      build <= '0;
      step  <= '0;
      cycle <= '0;
    end else begin
      case (phase)
        TABLE: begin
          build <= build + 3'd1;
          if (build == 3'd5) begin
            phase <= TRELLIS;
          end
        end
        TRELLIS: begin
          if (cycle != 5'd0 || z_full) begin
            cycle <= cycle == 5'd23 ? 5'd0 : cycle + 5'd1;
          end
          if (cycle == 5'd23) begin
            step <= step + 6'd1;
            if (step == 6'd60) begin
              phase <= FINAL;
            end
          end
        end
        FINAL: begin
          cycle <= cycle + 5'd1;
          if (trace_start) begin
            phase <= TRACE;
          end
        end
        TRACE: begin
          if (trace_finished) begin
            phase <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (half_start) begin
      half_q  <= half;
      train_q <= train_bits;
    end
  end

  // prefiltered sample, one per step, free once the last issue of the step has read it
  assign z_ready = !z_full && (phase == TABLE || (phase == TRELLIS && (step != 6'd60 || cycle == 5'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_full <= 1'b0;
    end else if (z_valid && z_ready) begin
      z_full <= 1'b1;
    end else if (phase == TRELLIS && cycle == 5'd16) begin
      z_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid && z_ready) begin
      z_re_q <= z_re;
      z_im_q <= z_im;
    end
  end

  // constellation table, the diagonal products made one tap a cycle
  // the taps rotate in build cycles 0 to 4, and each sum and difference is registered, so that its
  // product with 181 enters the diagonal taps one cycle later, in build cycles 1 to 5.
  always_ff @(posedge clk) begin
    if (phase == TABLE) begin
      diagonal_difference <= $signed({table_c_re[0][8], table_c_re[0]}) - $signed({table_c_im[0][8], table_c_im[0]});
      diagonal_sum        <= $signed({table_c_re[0][8], table_c_re[0]}) + $signed({table_c_im[0][8], table_c_im[0]});
    end
  end

  assign diagonal_re = 10'((18'(diagonal_difference) * 18'sd181) >>> 8);
  assign diagonal_im = 10'((18'(diagonal_sum) * 18'sd181) >>> 8);

  always_ff @(posedge clk) begin
    if (half_start) begin
      for (int j = 0; j < 5; j++) begin
        table_c_re[j] <= c_re[j];
        table_c_im[j] <= c_im[j];
      end
    end else if (phase == TABLE && build != 3'd5) begin
      for (int j = 0; j < 4; j++) begin
        table_c_re[j] <= table_c_re[j+1];
        table_c_im[j] <= table_c_im[j+1];
      end
      table_c_re[4] <= table_c_re[0];
      table_c_im[4] <= table_c_im[0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == TABLE && build != 3'd0) begin
      for (int j = 0; j < 4; j++) begin
        table_d_re[j] <= table_d_re[j+1];
        table_d_im[j] <= table_d_im[j+1];
      end
      table_d_re[4] <= diagonal_re;
      table_d_im[4] <= diagonal_im;
    end
  end

  // issue of one predecessor a cycle, sixteen cycles a step
  // after step 60 the final metrics go through unit 0 once more, without a branch metric, so that its
  // compare and select gives the best state and the margin for the traceback.
  always_comb begin
    issue = 1'b0;
    if (phase == TRELLIS) begin
      issue = cycle < 5'd16 && (cycle != 5'd0 || z_full);
    end else if (phase == FINAL) begin
      issue = cycle <= {1'b0, issue_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int k = 2; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_final[1] <= phase == FINAL;
    stage_index[1] <= cycle[3:0];
    for (int k = 2; k < STAGES; k++) begin
      stage_final[k] <= stage_final[k-1];
      stage_index[k] <= stage_index[k-1];
    end
  end

  // survivor symbols of the predecessor
  assign issue_state = predecessor(cycle[3:0], phase == FINAL, mod);
  assign history_2   = step_word[8*issue_state[2:0] +: 3];
  assign history_3   = decisions_2[3*history_2 +: 3];
  assign history_4   = decisions_3[3*history_3 +: 3];

  always_ff @(posedge clk) begin
    if (mod) begin
      symbol[1] <= issue_state[2:0];
      symbol[2] <= history_2;
      symbol[3] <= history_3;
      symbol[4] <= history_4;
    end else begin
      for (int j = 1; j <= 4; j++) begin
        symbol[j] <= {issue_state[j-1], 2'b00};
      end
    end
  end

  // target, the sample less the four older taps
  always_comb begin
    for (int j = 1; j <= 4; j++) begin
      term[j] = minus_product(symbol[j], table_c_re[j], table_c_im[j], table_d_re[j], table_d_im[j]);
    end
  end

  always_ff @(posedge clk) begin
    partial_a_re <= 13'(z_re_q) + signed_term(term[1][20:11], term[1][21]) + signed_term(term[2][20:11], term[2][21])
                    + 13'(term[1][21]) + 13'(term[2][21]);
    partial_a_im <= 13'(z_im_q) + signed_term(term[1][9:0], term[1][10]) + signed_term(term[2][9:0], term[2][10])
                    + 13'(term[1][10]) + 13'(term[2][10]);
    partial_b_re <= signed_term(term[3][20:11], term[3][21]) + signed_term(term[4][20:11], term[4][21])
                    + 13'(term[3][21]) + 13'(term[4][21]);
    partial_b_im <= signed_term(term[3][9:0], term[3][10]) + signed_term(term[4][9:0], term[4][10])
                    + 13'(term[3][10]) + 13'(term[4][10]);
  end

  assign target_sum_re = partial_a_re + partial_b_re;
  assign target_sum_im = partial_a_im + partial_b_im;

  always_ff @(posedge clk) begin
    target_re <= clamp_target(target_sum_re);
    target_im <= clamp_target(target_sum_im);
  end

  // branch units, one new symbol each, with the product chosen a stage ahead
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (mod && !stage_final[2]) begin
        lane_symbol[k] = {stage_index[2][0], 2'(k)};
      end else begin
        lane_symbol[k] = {1'(k), 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      lane_term[k] <= minus_product(lane_symbol[k], table_c_re[0], table_c_im[0], table_d_re[0], table_d_im[0]);
    end
  end

  // lane controls, decoded a stage ahead
  logic finalize_low_ahead;
  logic finalize_high_ahead;

  assign finalize_low_ahead  = stage_valid[6] && !stage_final[6] && mod && stage_index[6] == 4'd15;
  assign finalize_high_ahead = stage_valid[7] && !stage_final[7] && mod && stage_index[7] == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_first     <= 1'b0;
      acs_advance   <= 1'b0;
      finalize_gmsk <= 1'b0;
      finalize_low  <= 1'b0;
      finalize_high <= 1'b0;
      force_first   <= 1'b0;
      force_late    <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        lane_update[k] <= 1'b0;
      end
    end else begin
      acs_first      <= stage_final[5] ? stage_index[5] == 4'd0 : (mod ? stage_index[5][3:1] == 3'd0 : !stage_index[5][0]);
      acs_advance    <= (stage_valid[5] && mod && !stage_final[5]) || finalize_low_ahead || finalize_high_ahead;
      lane_update[0] <= stage_valid[5];
      lane_update[1] <= stage_valid[5] && !stage_final[5];
      lane_update[2] <= stage_valid[5] && !stage_final[5] && mod;
      lane_update[3] <= stage_valid[5] && !stage_final[5] && mod;
      finalize_gmsk  <= stage_valid[6] && !stage_final[6] && !mod && stage_index[6][0];
      finalize_low   <= finalize_low_ahead;
      finalize_high  <= finalize_high_ahead;
      force_first    <= tail && finalize_high_ahead;
      force_late     <= tail;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    engine_branch u_branch (
      .clk         (clk),
      .mod         (mod),
      .target_re   (target_re),
      .target_im   (target_im),
      .term_re     (lane_term[k][20:11]),
      .term_im     (lane_term[k][9:0]),
      .negate_re   (lane_term[k][21]),
      .negate_im   (lane_term[k][10]),
      .metric      (metric),
      .metric_only (stage_final[3]),
      .update      (lane_update[k]),
      .first       (acs_first),
      .predecessor (select_state),
      .advance     (acs_advance),
      .best        (lane_best[k]),
      .choice      (lane_choice[k]),
      .reliability (lane_reliability[k])
    );
  end

  // path metrics, normalized on the way out, and the training state alone at the first step
  // the address is decoded at stage 2 and the file read at stage 3, so that neither shares a cycle with
  // the subtraction, which is safe since the step holds from stage 2 to stage 4 and every write of the
  // step before lands by its cycle 23.
  assign early_state  = predecessor(stage_index[2], stage_final[2], mod);
  assign select_state = predecessor(stage_index[6], stage_final[6], mod);

  always_ff @(posedge clk) begin
    read_address  <= mod ? early_state : rotate(early_state, step[1:0]);
    read_start    <= step == 6'd0;
    read_training <= early_state == (mod ? {1'b0, train_q[0], 2'b00} : train_q);
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      stored_metric <= read_training ? 16'd0 : 16'hFFFF;
    end else begin
      stored_metric <= metric_file[read_address];
    end
  end

  always_ff @(posedge clk) begin
    metric <= stored_metric - lowest;
  end

  // new metrics, with the tail forced to the +1 symbol
  // in 8PSK the units hold states 0 to 3 first and states 4 to 7 one cycle later. Units 2 and 3 are
  // also forced in a GMSK tail, where nothing reads them.
  assign finalize = finalize_gmsk || finalize_low || finalize_high;

  always_comb begin
    lane_metric[0] = force_first ? 16'hFFFF : lane_best[0];
    for (int k = 1; k < 4; k++) begin
      lane_metric[k] = force_late ? 16'hFFFF : lane_best[k];
    end
  end

  // the gmsk write goes back to the word of the predecessor, one unit a cycle
  assign write_state   = predecessor(stage_index[8], 1'b0, 1'b0);
  assign write_address = rotate(write_state, step[1:0]);

  always_ff @(posedge clk) begin
    if (finalize_gmsk) begin
      held_metric <= lane_metric[1];
    end
  end

  always_ff @(posedge clk) begin
    if (finalize_low) begin
      for (int k = 0; k < 4; k++) begin
        metric_file[k] <= lane_metric[k];
      end
    end
    if (finalize_high) begin
      for (int k = 0; k < 4; k++) begin
        metric_file[k+4] <= lane_metric[k];
      end
    end
    if (stage_valid[8] && !stage_final[8] && !mod) begin
      metric_file[write_address] <= stage_index[8][0] ? held_metric : lane_metric[0];
    end
  end

  // smallest new metric, taken as the offset of the next step before its first metric is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      pair_valid  <= finalize;
      group_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_min[0] <= minimum(lane_metric[0], lane_metric[1]);
    pair_min[1] <= mod ? minimum(lane_metric[2], lane_metric[3]) : 16'hFFFF;
    group_min   <= minimum(pair_min[0], pair_min[1]);
  end

  always_ff @(posedge clk) begin
    if (issue && cycle == 5'd2) begin
      lowest      <= step == 6'd0 ? 16'd0 : running_min;
      running_min <= 16'hFFFF;
    end else if (group_valid) begin
      running_min <= minimum(running_min, group_min);
    end
  end

  // path memory word of the step, which also holds the newest 8PSK decisions
  always_ff @(posedge clk) begin
    if (half_start) begin
      for (int s = 0; s < 8; s++) begin
        step_word[8*s +: 3] <= {train_bits[1], 2'b00};
      end
    end
    if (finalize_gmsk) begin
      for (int s = 0; s < 16; s++) begin
        if (s[3:1] == stage_index[7][3:1]) begin
          step_word[4*s +: 4] <= {lane_reliability[s%2][2:0], lane_choice[s%2][3]};
        end
      end
    end
    if (finalize_low) begin
      for (int s = 0; s < 4; s++) begin
        step_word[8*s +: 8] <= {lane_reliability[s], lane_choice[s][2:0]};
      end
    end
    if (finalize_high) begin
      for (int s = 0; s < 4; s++) begin
        step_word[8*s+32 +: 8] <= {lane_reliability[s], lane_choice[s][2:0]};
      end
    end
  end

  // decisions of the two steps before, for the older survivor symbols
  always_ff @(posedge clk) begin
    if (half_start) begin
      decisions_2 <= {8{train_bits[2], 2'b00}};
      decisions_3 <= {8{train_bits[3], 2'b00}};
    end else if (finalize_low) begin
      for (int s = 0; s < 8; s++) begin
        decisions_2[3*s +: 3] <= step_word[8*s +: 3];
      end
      decisions_3 <= decisions_2;
    end
  end

  // traceback, soft values and link
  assign trace_start = stage_valid[7] && stage_final[7] && stage_index[7] == issue_last;

  engine_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .mod          (mod),
    .half         (half_q),
    .start        (trace_start),
    .start_state  (lane_choice[0]),
    .start_margin (lane_reliability[0]),
    .mem_read     (trace_read),
    .mem_write    (trace_write),
    .mem_addr     (trace_addr),
    .mem_wdata    (trace_wdata),
    .mem_rdata    (memory_rdata),
    .value_valid  (value_valid),
    .values       (values),
    .value_accept (value_accept),
    .finished     (trace_finished)
  );

  engine_link u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .mod          (mod),
    .burst_start  (burst_start),
    .value_valid  (value_valid),
    .values       (values),
    .value_accept (value_accept),
    .link_valid   (link_valid),
    .link_last    (link_last),
    .link_data    (link_data),
    .link_ready   (link_ready),
    .last_taken   (last_taken)
  );

  assign half_done = (trace_finished && !half_q) || last_taken;

  // path memory port, driven from registers
  // the word of a step is written in the first cycle of the next one, and again on each cycle that waits
  // there for a sample, which is harmless since the word does not change before cycle 8.
  assign step_write = (phase == TRELLIS && step != 6'd0 && cycle == 5'd0) || (phase == FINAL && cycle == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_men <= 1'b0;
      memory_wen <= 1'b0;
      memory_ren <= 1'b0;
    end else begin
      memory_men <= step_write || trace_read || trace_write;
      memory_wen <= step_write || trace_write;
      memory_ren <= trace_read;
    end
  end

  always_ff @(posedge clk) begin
    memory_addr     <= step_write ? step - 6'd1 : trace_addr;
    memory_backfill <= trace_write;
    if (trace_write) begin
      memory_values <= trace_wdata;
    end
  end

  engine_path_memory u_path_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .men         (memory_men),
    .wen         (memory_wen),
    .ren         (memory_ren),
    .addr        (memory_addr),
    .din         (memory_backfill ? {52'd0, memory_values} : step_word),
    .rdata       (memory_rdata),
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

  // gmsk takes states k and k + 8 in turn, 8PSK each state for two cycles
  function automatic logic [3:0] predecessor(input logic [3:0] index, input logic last_pass, input logic psk);
    if (last_pass) begin
      predecessor = index;
    end else if (psk) begin
      predecessor = {1'b0, index[3:1]};
    end else begin
      predecessor = {index[0], index[3:1]};
    end
  endfunction

  // gmsk metrics stay in place, so a state moves by one rotation each step
  function automatic logic [3:0] rotate(input logic [3:0] value, input logic [1:0] count);
    case (count)
      2'd0:    rotate = value;
      2'd1:    rotate = {value[0], value[3:1]};
      2'd2:    rotate = {value[1:0], value[3:2]};
      default: rotate = {value[2:0], value[3]};
    endcase
  endfunction

  // minus the product of a tap and a symbol, as a value and a sign per part
  function automatic logic [21:0] minus_product(input logic [2:0] sym, input logic [8:0] tap_re, input logic [8:0] tap_im,
                                                input logic [9:0] diagonal_tap_re, input logic [9:0] diagonal_tap_im);
    logic [9:0] base_re;
    logic [9:0] base_im;
    base_re = sym[0] ? diagonal_tap_re : {tap_re[8], tap_re};
    base_im = sym[0] ? diagonal_tap_im : {tap_im[8], tap_im};
    minus_product[21]    = !(sym[2] ^ sym[1]);
    minus_product[20:11] = sym[1] ? base_im : base_re;
    minus_product[10]    = !sym[2];
    minus_product[9:0]   = sym[1] ? base_re : base_im;
  endfunction

  function automatic logic signed [12:0] signed_term(input logic [9:0] value, input logic negate);
    signed_term = $signed({{3{value[9]}}, value} ^ {13{negate}});
  endfunction

  function automatic logic signed [10:0] clamp_target(input logic signed [12:0] value);
    if (value > 13'sd1023) begin
      clamp_target = 11'sd1023;
    end else if (value < -13'sd1024) begin
      clamp_target = -11'sd1024;
    end else begin
      clamp_target = value[10:0];
    end
  endfunction

  function automatic logic [15:0] minimum(input logic [15:0] a, input logic [15:0] b);
    minimum = b < a ? b : a;
  endfunction

endmodule
