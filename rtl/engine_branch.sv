module engine_branch (
  input  logic               clk,
  input  logic               mod,

  input  logic signed [10:0] target_re,
  input  logic signed [10:0] target_im,
  input  logic [9:0]         term_re,
  input  logic [9:0]         term_im,
  input  logic               negate_re,
  input  logic               negate_im,

  input  logic [15:0]        metric,
  input  logic               metric_only,

  input  logic               update,
  input  logic               first,
  input  logic [3:0]         predecessor,
  input  logic               advance,

  output logic [15:0]        best,
  output logic [3:0]         choice,
  output logic [4:0]         reliability
);

  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic [7:0]         magnitude_re;
  logic [7:0]         magnitude_im;
  logic [14:0]        distance;
  logic [16:0]        sum;
  logic [15:0]        candidate;

  logic [15:0]        head_best;
  logic [15:0]        head_second;
  logic [3:0]         head_choice;
  logic [15:0]        tail_best;
  logic [15:0]        tail_second;
  logic [3:0]         tail_choice;
  logic [15:0]        next_best;
  logic [15:0]        next_second;
  logic [3:0]         next_choice;
  logic [7:0]         difference;

  // error against the constellation point, clamped to nine bits
  assign error_re = target_re + $signed({{2{term_re[9] ^ negate_re}}, term_re ^ {10{negate_re}}}) + $signed({11'd0, negate_re});
  assign error_im = target_im + $signed({{2{term_im[9] ^ negate_im}}, term_im ^ {10{negate_im}}}) + $signed({11'd0, negate_im});

  // a pass that carries the metric alone enters with a zero distance
  always_ff @(posedge clk) begin
    magnitude_re <= metric_only ? 8'd0 : magnitude(error_re);
    magnitude_im <= metric_only ? 8'd0 : magnitude(error_im);
  end

  // squared distance, then the path metric added, saturating
  always_ff @(posedge clk) begin
    distance <= 15'((square(magnitude_re) + square(magnitude_im)) >> 2);
  end

  assign sum = {1'b0, metric} + {2'b00, distance};

  always_ff @(posedge clk) begin
    candidate <= sum[16] ? 16'hFFFF : sum[15:0];
  end

  // compare and select, the earlier predecessor wins a tie
  always_comb begin
    next_best   = head_best;
    next_second = head_second;
    next_choice = head_choice;
    if (first) begin
      next_best   = candidate;
      next_second = 16'hFFFF;
      next_choice = predecessor;
    end else if (candidate < head_best) begin
      next_best   = candidate;
      next_second = head_best;
      next_choice = predecessor;
    end else if (candidate < head_second) begin
      next_second = candidate;
    end
  end

  // two states per unit in 8PSK, swapped after every update
  always_ff @(posedge clk) begin
    if (advance) begin
      head_best   <= tail_best;
      head_second <= tail_second;
      head_choice <= tail_choice;
      tail_best   <= update ? next_best : head_best;
      tail_second <= update ? next_second : head_second;
      tail_choice <= update ? next_choice : head_choice;
    end else if (update) begin
      head_best   <= next_best;
      head_second <= next_second;
      head_choice <= next_choice;
    end
  end

  // result of the head state
  assign difference = 8'((head_second - head_best) >> 8);
  assign best       = head_best;
  assign choice     = head_choice;

  always_comb begin
    if (mod) begin
      reliability = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
    end else begin
      reliability = difference[7:5] != 3'd0 ? 5'd7 : {2'd0, difference[4:2]};
    end
  end

  // each cross product appears once, doubled by its position
  function automatic logic [18:0] square(input logic [7:0] value);
    logic [15:0] diagonal;
    diagonal = '0;
    for (int i = 0; i < 8; i++) begin
      diagonal[2*i] = value[i];
    end
    square = 19'(diagonal);
    for (int i = 0; i < 7; i++) begin
      square = square + (19'(8'(value >> (i + 1)) & {8{value[i]}}) << (2 * i + 2));
    end
  endfunction

  function automatic logic [7:0] magnitude(input logic signed [11:0] value);
    if (value > 12'sd255 || value < -12'sd255) begin
      magnitude = 8'd255;
    end else if (value < 12'sd0) begin
      magnitude = 8'(-value);
    end else begin
      magnitude = value[7:0];
    end
  endfunction

endmodule
