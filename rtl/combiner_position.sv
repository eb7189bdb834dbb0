module combiner_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  mcs,
  input  logic        restart,
  input  logic        unit_phase,
  input  logic        unit_step,
  input  logic        value_step,
  output logic [10:0] position
);

  logic [9:5]  mcs_select;
  logic [11:0] remainder;
  logic [3:0]  unit_quotient;
  logic [11:0] unit_remainder;
  logic [12:0] unit_wrapped;
  logic [3:0]  value_quotient;
  logic [11:0] value_remainder;
  logic [12:0] value_wrapped;
  logic [3:0]  step_quotient;
  logic [11:0] step_remainder;
  logic [12:0] step_wrapped;
  logic [11:0] sum;
  logic [12:0] wrapped;
  logic        wrap;
  logic [10:0] quotient_next;
  logic [10:0] quotient_carry;

  // mcs decoded a cycle ahead
  // the decode lags mcs by one cycle. The combiner sets mcs at least two cycles before the first step of
  // a pass, so every step sees the decode of the current mcs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcs_select <= 5'b10000;
    end else begin
      mcs_select <= {mcs < 4'd5 || mcs > 4'd8, mcs == 4'd8, mcs == 4'd7, mcs == 4'd6, mcs == 4'd5};
    end
  end

  // steps of floor(u * N / D): unit steps move u by 1, value steps by B * P
  // the wrapped steps are the remainder steps less D, as 13-bit two's complement.
  always_comb begin
    unit_quotient   = {3'd0, mcs_select[9]};
    unit_remainder  = ({12{mcs_select[5]}} & 12'd1404) | ({12{mcs_select[6]}} & 12'd1836)
                    | ({12{mcs_select[7]}} & 12'd1404) | ({12{mcs_select[8]}} & 12'd1692);
    unit_wrapped    = ({13{mcs_select[5]}} & 13'h1bbc) | ({13{mcs_select[6]}} & 13'h1d6c)
                    | ({13{mcs_select[7]}} & 13'h1e50) | ({13{mcs_select[8]}} & 13'h1f70)
                    | ({13{mcs_select[9]}} & 13'h18d4);
    value_quotient  = ({4{mcs_select[5]}} & 4'd4) | ({4{mcs_select[6]}} & 4'd5)
                    | ({4{mcs_select[7]}} & 4'd9) | ({4{mcs_select[8]}} & 4'd5)
                    | ({4{mcs_select[9]}} & 4'd6);
    value_remainder = ({12{mcs_select[5]}} & 12'd1248) | ({12{mcs_select[6]}} & 12'd2208)
                    | ({12{mcs_select[7]}} & 12'd324) | ({12{mcs_select[8]}} & 12'd972);
    value_wrapped   = ({13{mcs_select[5]}} & 13'h1b20) | ({13{mcs_select[6]}} & 13'h1ee0)
                    | ({13{mcs_select[7]}} & 13'h1a18) | ({13{mcs_select[8]}} & 13'h1ca0)
                    | ({13{mcs_select[9]}} & 13'h18d4);
  end

  // the phase picks the constants, which keeps the step enables off the adders
  assign step_quotient  = unit_phase ? unit_quotient : value_quotient;
  assign step_remainder = unit_phase ? unit_remainder : value_remainder;
  assign step_wrapped   = unit_phase ? unit_wrapped : value_wrapped;

  // both remainders are formed at once so that the wrap only selects
  assign sum            = remainder + step_remainder;
  assign wrapped        = {1'b0, remainder} + step_wrapped;
  assign wrap           = !wrapped[12];
  assign quotient_next  = position + {7'd0, step_quotient};
  assign quotient_carry = position + {7'd0, step_quotient} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      position  <= '0;
    end else if (restart) begin
      remainder <= '0;
      position  <= '0;
    end else if (unit_step || value_step) begin
      remainder <= wrap ? wrapped[11:0] : sum;
      position  <= wrap ? quotient_carry : quotient_next;
    end
  end

endmodule
