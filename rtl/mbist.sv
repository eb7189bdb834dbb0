module mbist #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start_request,
  output logic                   start_ack,
  output logic                   done,
  output logic [NUM_ENGINES+8:0] fail,

  output logic                   bist_run,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [8:0]             bist_addr,
  output logic                   bist_data,
  output logic                   bist_check,
  output logic                   bist_expect,
  output logic                   bist_clear,
  input  logic [NUM_ENGINES+8:0] macro_fail
);

  localparam int PATH_FIRST = 8;
  localparam int BUFFER     = NUM_ENGINES + 8;

  // a fail flag settles four cycles after the last read of a pass, and the drain
  // waits eight so that a unit may add one register in front of its compare
  localparam int DRAIN_LAST = 7;

  // the smaller macros ignore the upper address bits, so the march is run over
  // 64, 256 and 512 words, and each macro is judged by the pass over its own size
  localparam logic [1:0] PASS_64  = 2'd0;
  localparam logic [1:0] PASS_256 = 2'd1;
  localparam logic [1:0] PASS_512 = 2'd2;

  logic       requested;
  logic       start;
  logic       gated_clk;
  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic [1:0] pass_index;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [8:0] top_address;
  logic       write_op;
  logic       last_op;
  logic       descending;
  logic       element_end;
  logic       next_descending;
  logic       pass_end;
  logic       read_delay;
  logic       expect_delay;

  // start handshake on the free clock
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (requested)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
    end else begin
      start_ack <= requested;
    end
  end

  // a request during a run is acknowledged and ignored
  assign start = requested && !start_ack && !running;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running || start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march c- element order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign top_address     = {pass_index == PASS_512, pass_index != PASS_64, pass_index != PASS_64, 6'h3F};
  assign write_op        = element == 3'd0 || second_op;
  assign last_op         = element == 3'd0 || element == 3'd5 || second_op;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign element_end     = descending ? address == 9'd0 : address == top_address;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign pass_end        = draining && drain_count == DRAIN_LAST[2:0];

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      pass_index  <= PASS_64;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
    end else if (start) begin
      running     <= 1'b1;
      draining    <= 1'b0;
      drain_count <= '0;
      pass_index  <= PASS_64;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (pass_end) begin
        draining <= 1'b0;
        element  <= '0;
        address  <= '0;
        if (pass_index == PASS_512) begin
          running <= 1'b0;
        end else begin
          pass_index <= pass_index + 2'd1;
        end
      end
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!element_end) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end else if (element == 3'd5) begin
        draining <= 1'b1;
      end else begin
        element <= element + 3'd1;
        address <= next_descending ? top_address : 9'd0;
      end
    end
  end

  // broadcast controls
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run   <= 1'b0;
      bist_clear <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
    end else begin
      bist_run   <= start || (running && !(pass_end && pass_index == PASS_512));
      bist_clear <= start;
      bist_men   <= running && !start && !draining;
      bist_wen   <= running && !start && !draining && write_op;
      bist_ren   <= running && !start && !draining && !write_op;
      bist_addr  <= address;
      // reads carry their expected value, which the check pipeline delays
      bist_data  <= element[0] ^ !write_op;
    end
  end

  // check pipeline, two cycles here and one at the macro, to meet the capture register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay   <= 1'b0;
      expect_delay <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      read_delay   <= bist_ren;
      expect_delay <= bist_data;
      bist_check   <= read_delay;
      bist_expect  <= expect_delay;
    end
  end

  // held status
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      done <= 1'b0;
    end else if (pass_end) begin
      case (pass_index)
        PASS_64:  fail[BUFFER-1:PATH_FIRST] <= macro_fail[BUFFER-1:PATH_FIRST];
        PASS_256: fail[BUFFER]              <= macro_fail[BUFFER];
        default: begin
          fail[PATH_FIRST-1:0] <= macro_fail[PATH_FIRST-1:0];
          done                 <= 1'b1;
        end
      endcase
    end
  end

endmodule
