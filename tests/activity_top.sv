`timescale 1ns/1ps

module activity_top;

  real from_ns;
  real to_ns;
  string counts;
  string levels;

  // nets whose level the power models depend on, listed from the netlist
  `include `ACTIVITY_LEVELS

  bit counting = 1'b0;
  longint cycles;
  longint high_cycles [LEVEL_NETS];

  // each net is sampled at the falling clock edge, where it holds the value
  // that the next rising edge takes
  always @(negedge eqp_tb.clk_core) begin
    if (counting) begin
      cycles++;
      foreach (high_cycles[i])
        high_cycles[i] += longint'(level[i] === 1'b1);
    end
  end

  // toggles and levels are counted from the window's start and written at its end
  task automatic start_count();
    $c("Verilated::threadContextp()->coveragep()->zero();");
    cycles = 0;
    foreach (high_cycles[i])
      high_cycles[i] = 0;
    counting = 1'b1;
    $display("ACTIVITY from %0.3f ns", $realtime);
  endtask

  task automatic write_count();
    int file;
    counting = 1'b0;
    $c("Verilated::threadContextp()->coveragep()->write(", counts, ");");
    file = $fopen(levels, "w");
    $fdisplay(file, "cycles\t%0d", cycles);
    foreach (high_cycles[i])
      $fdisplay(file, "%s\t%0d", level_names[i], high_cycles[i]);
    $fclose(file);
    $display("ACTIVITY to %0.3f ns", $realtime);
  endtask

  // a fixed window, or memory BIST from shortly after the core leaves reset in
  // test mode until the reset that ends the test; the bench then runs to its verdict
  initial begin
    string window;
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("counts=%s", counts)
        || !$value$plusargs("levels=%s", levels)) begin
      $display("ACTIVITY ERROR +window, +counts and +levels are required");
      $finish;
    end
    if (window == "mbist") begin
      wait (eqp_tb.test_mode === 1'b1 && eqp_tb.rst_core_n === 1'b1);
      #2000.0;
      start_count();
      @(negedge eqp_tb.rst_core_n);
    end else begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("ACTIVITY ERROR +from_ns and +to_ns are required");
        $finish;
      end
      #(from_ns);
      start_count();
      #(to_ns - from_ns);
    end
    write_count();
  end

endmodule
