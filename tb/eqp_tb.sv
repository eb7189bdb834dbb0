`timescale 1ns/1ps

module eqp_tb;

  localparam int BEAT_DEPTH = 1 << 16;
  localparam int STEP_DEPTH = 1 << 14;
  localparam int WORD_DEPTH = 1 << 17;
  localparam int RECORD_DEPTH = 1 << 12;
  localparam int LONGEST_RECORD = 240;
  localparam int ERROR_LIMIT = 20;

  // release latencies of the interface specification, in rising edges after the reset input rises
  localparam int CORE_RELEASE_READY = 3;
  localparam int TEST_RELEASE_READY = 1;
  localparam int REG_RELEASE_ACK = 13;
  localparam int TAP_RELEASE_HOLD = 2;

  localparam logic [7:0] OP_AT = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_SEND = 8'h03;
  localparam logic [7:0] OP_SENT = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_RECORDS = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_REG_RESET = 8'h09;
  localparam logic [7:0] OP_TEST_MODE = 8'h0A;
  localparam logic [7:0] OP_TAP_IR = 8'h0B;
  localparam logic [7:0] OP_TAP_DR = 8'h0C;
  localparam logic [7:0] OP_TAP_RESET = 8'h0D;
  localparam logic [7:0] OP_READY = 8'h0E;
  localparam logic [7:0] OP_STORE = 8'h0F;
  localparam logic [7:0] OP_WRITE_LATER = 8'h10;
  localparam logic [7:0] OP_READ_EITHER = 8'h11;
  localparam logic [7:0] OP_JOIN = 8'h12;
  localparam logic [7:0] OP_IRQ = 8'h13;
  localparam logic [7:0] OP_TAP_POLL = 8'h14;
  localparam logic [7:0] OP_FIGURES = 8'h16;
  localparam logic [7:0] OP_LIMIT = 8'h17;
  localparam logic [7:0] OP_RECORD = 8'h18;
  localparam logic [7:0] OP_HOLD = 8'h19;
  localparam logic [7:0] OP_POWER = 8'h1A;
  localparam logic [7:0] OP_READ_RESET = 8'h1B;
  localparam logic [7:0] OP_REG_CLOCK = 8'h1C;
  localparam logic [7:0] OP_TAP_PAUSED = 8'h1D;
  localparam logic [7:0] OP_STUCK_BIT = 8'h1E;
  localparam logic [7:0] OP_MARK = 8'h1F;
  localparam logic [7:0] OP_AFTER = 8'h20;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [15:0] ADDRESS_MAX_CYCLES_8PSK = 16'h0020;
  localparam logic [15:0] ADDRESS_MAX_CYCLES_GMSK = 16'h0024;

  // clocks and port signals
  string test;
  real core_period = 8.547;
  real reg_period = 25.641;
  real tck_period = 50.0;
  real drive_delay = 1.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  bit reg_clock_on = 1'b1;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  eqp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] steps [STEP_DEPTH];
  logic [79:0] beats [BEAT_DEPTH];
  logic [31:0] expected [WORD_DEPTH];
  longint accepted_at [BEAT_DEPTH];

  int record_total;
  int record_offset [RECORD_DEPTH];
  bit record_seen [RECORD_DEPTH];
  int records_received = 0;
  int records_required = 0;

  longint cycle = 0;
  longint core_reset_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  realtime core_reset_time = 0.0;
  longint limit = 3000000;
  longint mark = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit settled = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void verdict();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // clock generation
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(3.1);
        forever begin
          #(reg_period / 2.0);
          if (reg_clock_on || clk_reg)
            clk_reg = ~clk_reg;
        end
      end
      begin
        #(7.3);
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join_none
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core) begin
    if (cycle > limit) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", limit));
      verdict();
    end
  end

  // intake source, where indices from BEAT_DEPTH on name beats that the bench makes itself
  int intake_queue [$];
  int intake_pending = 0;
  logic [79:0] own_beats [$];

  // inputs change one drive delay after the edge, so no flop of the design sees them at that edge
  initial begin : intake
    int index;
    logic [79:0] beat;
    forever begin
      while (intake_queue.size() == 0)
        @(posedge clk_core);
      index = intake_queue.pop_front();
      beat = index < BEAT_DEPTH ? beats[index] : own_beats[index - BEAT_DEPTH];
      if (beat[79:72] != 0) begin
        #(drive_delay);
        s_axis_tvalid = 1'b0;
        repeat (int'(beat[79:72]))
          @(posedge clk_core);
      end
      #(drive_delay);
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[64];
      s_axis_tvalid = 1'b1;
      @(posedge clk_core);
      while (!s_axis_tready)
        @(posedge clk_core);
      if (index < BEAT_DEPTH)
        accepted_at[index] = cycle;
      intake_pending--;
      if (intake_queue.size() == 0) begin
        #(drive_delay);
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // outputs are judged once the first reset has acted, since flops start at random
  always @(posedge clk_core) begin
    if (settled && !rst_core_n && s_axis_tready)
      fail("s_axis_tready is high during core reset");
  end

  // output sink
  int ready_mode = 0;
  int ready_stall = 0;
  logic [31:0] ready_state = 32'h1;

  always @(posedge clk_core) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: begin
        ready_state = {ready_state[30:0], ready_state[31] ^ ready_state[21] ^ ready_state[1] ^ ready_state[0]};
        m_axis_tready <= int'(ready_state[7:0]) >= ready_stall;
      end
      default: m_axis_tready <= 1'b0;
    endcase
  end

  logic [31:0] received [LONGEST_RECORD + 1];
  int received_length = 0;
  logic [8:0] received_user;
  longint received_cycle;
  bit held_valid = 1'b0;
  logic [41:0] held_beat;
  int late_seen = 0;
  int last_burst_record = -1;
  int measured_on_time = 0;
  bit tolerate_drops = 1'b0;
  bit output_reset_reported = 1'b0;

  // longest time from a burst's last beat to its record, by modulation, which bounds MAX_CYCLES
  longint longest_wait [2] = '{0, 0};

  // expected state of the drop sequence
  bit drop_phase = 1'b0;
  logic [31:0] drop_descriptor [16];
  logic [15:0] drop_cleared = '0;
  int drop_count = 0;
  int drop_closed = 0;
  logic [11:0] drop_records [$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if ((m_axis_tvalid || m_axis_tlast || m_axis_tdata != 0 || m_axis_tuser != 0) && settled && !output_reset_reported) begin
        fail($sformatf("m_axis outputs are not 0 during core reset: tvalid %b tlast %b tuser %h tdata %h",
                       m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata));
        output_reset_reported = 1'b1;
      end
      received_length = 0;
      held_valid = 1'b0;
    end else begin
      output_reset_reported = 1'b0;
      if (held_valid && !(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == held_beat))
        fail("m_axis beat changed or withdrawn before it was taken");
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (received_length == 0) begin
          received_user = m_axis_tuser;
          received_cycle = cycle;
        end else if (m_axis_tuser != received_user) begin
          fail($sformatf("m_axis_tuser changed within a record from %h to %h", received_user, m_axis_tuser));
        end
        if (received_length <= LONGEST_RECORD) begin
          received[received_length] = m_axis_tdata;
          received_length++;
        end else begin
          fail("record longer than any record format");
        end
        if (m_axis_tlast) begin
          take_record();
          received_length = 0;
        end
      end
    end
  end

  function automatic bit record_matches(int index);
    int offset;
    int length;
    offset = record_offset[index];
    length = int'(expected[offset][19:9]);
    if (expected[offset][8:0] != received_user || length + 1 != received_length)
      return 1'b0;
    if (((received[0] ^ expected[offset + 2]) & expected[offset + 3]) != 0)
      return 1'b0;
    for (int k = 0; k < length; k++)
      if (received[k + 1] != expected[offset + 4 + k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_difference(int index);
    int offset;
    int length;
    offset = record_offset[index];
    length = int'(expected[offset][19:9]);
    $display("  nearest expected record %0d (burst or predecessor %0d): status %h mask %h, %0d data beats",
             index, expected[offset + 1], expected[offset + 2], expected[offset + 3], length);
    if (((received[0] ^ expected[offset + 2]) & expected[offset + 3]) != 0)
      $display("  status beat: expected %h, seen %h", expected[offset + 2], received[0]);
    for (int k = 0; k < length && k + 1 < received_length; k++) begin
      if (received[k + 1] != expected[offset + 4 + k]) begin
        $display("  first differing data beat %0d: expected %h, seen %h", k, expected[offset + 4 + k], received[k + 1]);
        break;
      end
    end
  endfunction

  function automatic void check_format();
    logic [31:0] status;
    logic [31:0] last;
    int values;
    status = received[0];
    last = received[received_length - 1];
    if (received_user[8] == 1'b0) begin
      if (status[31:17] != 0)
        fail($sformatf("burst record status %h has reserved bits set", status));
      if (received_user[7:0] != status[7:0])
        fail($sformatf("burst record tuser %h does not name its carrier and timeslot (status %h)", received_user, status));
      if (received_length != (status[13] ? 45 : 16))
        fail($sformatf("burst record of %0d beats for modulation %0d", received_length, status[13]));
      if (last[31:16] != 0)
        fail($sformatf("burst record last beat %h carries more than four values", last));
    end else begin
      if (received_user[7:4] != 0 || received_user[3:0] != status[3:0])
        fail($sformatf("block record tuser %h does not name its context (status %h)", received_user, status));
      if (status[31:12] != 0)
        fail($sformatf("block record status %h has reserved bits set", status));
      if (status[7:4] < 5 || status[7:4] > 9)
        fail($sformatf("block record status %h names MCS %0d", status, status[7:4]));
    end
    values = 0;
    for (int k = 1; k < received_length; k++)
      for (int n = 0; n < 8; n++)
        if (received[k][4 * n +: 4] == 4'b1000)
          values++;
    if (values != 0)
      fail($sformatf("record with tuser %h holds %0d soft values of -8", received_user, values));
  endfunction

  function automatic void take_record();
    int found;
    int nearest;
    int offset;
    logic [31:0] status;
    longint deadline;
    found = -1;
    nearest = -1;
    check_format();
    if (drop_phase) begin
      take_drop_record();
      return;
    end
    for (int r = 0; r < record_total; r++) begin
      if (record_seen[r] || expected[record_offset[r]][8:0] != received_user)
        continue;
      if (nearest < 0)
        nearest = r;
      if (record_matches(r)) begin
        found = r;
        break;
      end
    end
    records_received++;
    if (found < 0) begin
      fail($sformatf("record with tuser %h, status %h and %0d beats matches no expected record",
                     received_user, received[0], received_length));
      if (nearest >= 0)
        report_difference(nearest);
      return;
    end
    record_seen[found] = 1'b1;
    offset = record_offset[found];
    status = received[0];

    // order and timing rules
    if (expected[offset][20] && received_cycle > core_reset_cycle)
      fail($sformatf("record %0d of a burst lost in the core reset came out after it", found));
    if (received_user[8] == 1'b0)
      last_burst_record = found;
    if (expected[offset][22] && last_burst_record != int'(expected[offset + 1]))
      fail($sformatf("block record %0d does not follow the burst record %0d that closed it (last burst record %0d)",
                     found, expected[offset + 1], last_burst_record));
    if (expected[offset][23] && received_user[8] == 1'b0) begin
      int header;
      header = int'(expected[offset + 1]);
      deadline = accepted_at[header] + longint'(beats[header][51:32]);
      if (received_cycle - accepted_at[header + 53] > longest_wait[status[13]])
        longest_wait[status[13]] = received_cycle - accepted_at[header + 53];
      if (status[14] && received_cycle <= deadline)
        fail($sformatf("burst record %0d is marked late but arrived at cycle %0d, before its deadline %0d", found, received_cycle, deadline));
      if (status[14])
        late_seen++;
      if (expected[offset][21] && !status[14])
        measured_on_time++;
    end
  endfunction

  function automatic int records_missing(bit burst_only, int below);
    int missing;
    missing = 0;
    for (int r = 0; r < below && r < record_total; r++) begin
      if (record_seen[r] || expected[record_offset[r]][20])
        continue;
      if (burst_only && expected[record_offset[r]][8])
        continue;
      missing++;
    end
    return missing;
  endfunction

  function automatic void show_missing(int below);
    int shown;
    shown = 0;
    for (int r = 0; r < below && r < record_total && shown < 8; r++) begin
      if (!record_seen[r] && !expected[record_offset[r]][20]) begin
        $display("  missing record %0d: tuser %h status %h", r, expected[record_offset[r]][8:0], expected[record_offset[r] + 2]);
        shown++;
      end
    end
  endfunction

  // register port master
  bit register_busy = 1'b0;
  bit register_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;
  logic [31:0] stored [16];
  bit later_done = 1'b1;
  int request_hold = 0;
  realtime acknowledged_time;
  realtime later_acknowledged_time;

  // with test_mode at 1 the register port runs on clk_core
  logic port_clock;
  assign port_clock = test_mode ? clk_core : clk_reg;

  // release timing of the register port, in rising edges of clk_reg
  int reg_edges = 0;
  int release_edge = 0;
  bit release_timed = 1'b0;
  int request_edge = -1;
  logic ack_at_fall = 1'b0;

  always @(posedge clk_reg)
    reg_edges <= reg_edges + 1;

  task automatic time_reg_release();
    release_edge = reg_edges;
    release_timed = !test_mode;
  endtask

  // an access raised in the first cycle after a release is acknowledged at a fixed edge
  always @(negedge clk_reg) begin
    if (release_timed && request_edge == release_edge + 1 && reg_ack && !ack_at_fall) begin
      if (reg_edges - release_edge != REG_RELEASE_ACK)
        fail($sformatf("reg_ack rose at clk_reg edge %0d after the reset ended, expected edge %0d",
                       reg_edges - release_edge, REG_RELEASE_ACK));
      release_timed = 1'b0;
    end
    ack_at_fall = reg_ack;
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result, output bit completed);
    int waited;
    completed = 1'b0;
    result = '0;
    while (register_busy)
      @(posedge port_clock);
    register_busy = 1'b1;
    @(posedge port_clock);
    while (!rst_reg_n)
      @(posedge port_clock);
    #(drive_delay);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_edge = reg_edges;
    waited = 0;
    do begin
      @(posedge port_clock or negedge rst_reg_n);
      waited++;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        register_busy = 1'b0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("register access to %h never acknowledged", address));
        #(drive_delay);
        reg_req = 1'b0;
        register_busy = 1'b0;
        return;
      end
    end while (!reg_ack);
    acknowledged_time = $realtime;
    result = reg_rdata;

    // a slow controller keeps reg_req high, and reg_ack and reg_rdata must hold until it falls
    repeat (request_hold)
      @(posedge port_clock);
    #(drive_delay);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge port_clock or negedge rst_reg_n);
      waited++;
      if (!rst_reg_n)
        break;
      if (waited > 400) begin
        fail($sformatf("reg_ack for %h never fell", address));
        break;
      end
    end while (reg_ack);
    completed = 1'b1;
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_access(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("register write to %h cut off by a register-port reset", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("register read of %h cut off by a register-port reset", address));
  endtask

  // register handshake rules
  logic ack_before = 1'b0;
  logic [31:0] rdata_before;

  always @(negedge rst_reg_n)
    register_reset_seen = 1'b1;

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(posedge clk_reg) begin
    if (settled && !rst_reg_n && reg_ack)
      fail("reg_ack is high during register-port reset");
    if (settled && !rst_core_n && reg_ack)
      fail("reg_ack is high during core reset");
    if (settled && !rst_core_n && reg_rdata != 0)
      fail($sformatf("reg_rdata is %h during core reset", reg_rdata));
    if (settled && !register_reset_seen && !core_reset_seen) begin
      if (reg_ack && !ack_before && !reg_req)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_before && reg_req && reg_rdata != rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    register_reset_seen = !rst_reg_n;
    core_reset_seen = !rst_core_n;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  always @(posedge clk_reg) begin
    if (settled && !rst_reg_n && (reg_rdata != 0 || reg_irq))
      fail("reg_rdata or reg_irq is not 0 during register-port reset");
  end

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tap_hold = 0;

  // the TAP stays in Test-Logic-Reset for the edges that release its reset
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_hold <= test_mode ? 0 : TAP_RELEASE_HOLD;
    end else if (tap_hold != 0) begin
      if (tdo)
        fail("tdo is 1 while the TAP leaves reset");
      tap_hold <= tap_hold - 1;
    end else begin
      if (tdo && tap_state != SHIFT_DR && tap_state != SHIFT_IR)
        fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
      case (tap_state)
        TEST_LOGIC_RESET: tap_state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: tap_state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: tap_state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: tap_state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: tap_state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: tap_state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: tap_state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: tap_state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: tap_state <= tms ? UPDATE_IR : SHIFT_IR;
        default: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    end
  end

  // instruction and memory BIST start as the TAP takes them
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_MBIST_START = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;

  // the start is taken on the third clk_core edge after Update-DR, and done is read at a Capture-DR
  // from the fourth tck edge after the run ends
  localparam longint BIST_RUN_CYCLES = 8344;

  // a run restarted this far in would end this much late
  localparam longint SECOND_START_DELAY = 4000;

  logic [3:0] instruction_shift = '0;
  logic [3:0] held_instruction = TAP_IDCODE;
  logic start_bit = 1'b0;
  bit status_scan = 1'b0;
  longint status_scan_cycle = 0;
  bit bist_started = 1'b0;
  longint bist_start_cycle = 0;
  longint second_start_cycle = -1;
  bit bist_overdue = 1'b0;

  // result that the TAP holds from the last completed run
  bit result_known = 1'b0;
  logic [13:0] held_result;
  bit result_reset = 1'b0;
  int reads_after_reset = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      held_instruction <= TAP_IDCODE;
    end else if (tap_hold == 0) begin
      case (tap_state)
        TEST_LOGIC_RESET: held_instruction <= TAP_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: held_instruction <= instruction_shift;
        CAPTURE_DR: begin
          start_bit <= 1'b0;
          status_scan = held_instruction == TAP_MBIST_STATUS;
          status_scan_cycle = cycle;
        end
        SHIFT_DR: start_bit <= tdi;
        UPDATE_DR: begin
          if (held_instruction == TAP_MBIST_START && start_bit && test_mode) begin
            result_known = 1'b0;
            if (bist_started) begin
              second_start_cycle = cycle;
            end else begin
              bist_started = 1'b1;
              bist_start_cycle = cycle;
              bist_overdue = 1'b0;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // a core reset stops the run, and the TAP keeps its result
  always @(negedge rst_core_n) begin
    bist_started = 1'b0;
    result_reset = result_known;
  end

  always @(negedge trst_n)
    result_known = 1'b0;

  function automatic void check_bist_status(int length, logic [31:0] captured);
    longint elapsed;
    real earliest_done;
    real latest_done;
    if (!status_scan || length < 14)
      return;
    if (!captured[0] && captured[13:1] != 0)
      fail($sformatf("MBIST_STATUS %h shows a result without done", captured[13:0]));
    if (captured[0] && captured[1] != (captured[13:2] == 0))
      fail($sformatf("MBIST_STATUS %h has a pass bit that disagrees with its fail bits", captured[13:0]));
    elapsed = status_scan_cycle - bist_start_cycle;
    earliest_done = BIST_RUN_CYCLES + 2 + 3 * tck_period / core_period - 1;
    latest_done = BIST_RUN_CYCLES + 3 + 4 * tck_period / core_period + 1;
    if (bist_started && !captured[0] && elapsed > latest_done && !bist_overdue) begin
      fail($sformatf("memory BIST not done %0d cycles after its start, and a run of %0d cycles is read as done by %0.1f",
                     elapsed, BIST_RUN_CYCLES, latest_done));
      bist_overdue = 1'b1;
    end
    if (captured[0] && bist_started) begin
      if (elapsed < earliest_done)
        fail($sformatf("memory BIST done %0d cycles after its start, and a run of %0d cycles can be read as done at %0.1f at the earliest",
                       elapsed, BIST_RUN_CYCLES, earliest_done));
      if (second_start_cycle > bist_start_cycle && captured[13:0] != 14'b11)
        fail($sformatf("memory BIST with a second start ended with MBIST_STATUS %h, expected done and pass", captured[13:0]));
      $display("memory BIST done within %0d cycles of its start", elapsed);
      bist_started = 1'b0;
      result_known = 1'b1;
      held_result = captured[13:0];
      result_reset = 1'b0;
    end else if (result_known) begin
      if (captured[13:0] != held_result)
        fail($sformatf("MBIST_STATUS reads %h%s, and the TAP holds %h from the last run", captured[13:0],
                       result_reset ? " after a core reset" : "", held_result));
      if (result_reset)
        reads_after_reset++;
    end
  endfunction

  // test access port master
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #(drive_delay);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle();
    logic ignored;
    for (int k = 0; k < 6; k++)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data[k], bit_out);
      captured[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [31:0] captured);
    logic ignored;
    @(negedge tck);
    if (tap_state != RUN_TEST_IDLE)
      tap_idle();
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(4, {28'b0, code}, captured);
  endtask

  task automatic tap_data(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic ignored;
    @(negedge tck);
    if (tap_state != RUN_TEST_IDLE)
      tap_idle();
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(length, data, captured);
  endtask

  // a scan that pauses before and after its shift
  task automatic tap_paused(input bit instruction, input int length, input logic [31:0] data,
                            output logic [31:0] captured);
    logic bit_out;
    @(negedge tck);
    if (tap_state != RUN_TEST_IDLE)
      tap_idle();
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data[k], bit_out);
      captured[k] = bit_out;
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // a second start during a run is ignored, so done still comes when one run ends
  task automatic bist_second_start();
    logic [31:0] ignored;
    // the scan returns at the edge at which the TAP model takes Update-DR, so read the model half a tck later
    @(negedge tck);
    if (!bist_started)
      return;
    while (cycle < bist_start_cycle + SECOND_START_DELAY)
      @(posedge clk_core);
    tap_instruction(TAP_MBIST_START, ignored);
    tap_data(1, 32'h1, ignored);
    @(negedge tck);
    if (second_start_cycle < bist_start_cycle)
      fail("the TAP took no second MBIST_START during the run");
    else
      $display("second MBIST_START %0d cycles into the run", second_start_cycle - bist_start_cycle);
  endtask

  function automatic void check_bist_sequence();
    if (second_start_cycle < 0)
      fail("no second MBIST_START was given during the run");
    if (reads_after_reset == 0)
      fail("MBIST_STATUS was not read after the core reset that followed the run");
  endfunction

  // resets
  task automatic core_reset(input bit assert_reset);
    if (assert_reset) begin
      @(posedge clk_core);
      #(core_period * 0.37);
      rst_core_n = 1'b0;
    end else begin
      @(posedge clk_core);
      #(core_period * 0.41);
      rst_core_n = 1'b1;
      if (rst_reg_n)
        time_reg_release();
      fork
        check_ready_release(test_mode ? TEST_RELEASE_READY : CORE_RELEASE_READY);
      join_none
    end
  endtask

  // s_axis_tready rises at a fixed edge after the core reset ends, whatever the sender does
  task automatic check_ready_release(input int expected);
    for (int rising = 1; rising <= expected; rising++) begin
      @(posedge clk_core);
      #(drive_delay);
      if (!rst_core_n)
        return;
      if (s_axis_tready !== (rising == expected))
        fail($sformatf("s_axis_tready is %b after clk_core edge %0d of the core reset's release, expected to rise at edge %0d",
                       s_axis_tready, rising, expected));
    end
  endtask

  task automatic reg_reset(input int length);
    @(posedge clk_reg);
    #(reg_period * 0.29);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (length)
      @(posedge clk_reg);
    #(reg_period * 0.33);
    rst_reg_n = 1'b1;
    if (rst_core_n)
      time_reg_release();
  endtask

  task automatic change_test_mode(input logic value);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4)
      @(posedge clk_reg);
    test_mode = value;
    repeat (4)
      @(posedge clk_reg);
    core_reset(1'b0);
    rst_reg_n = 1'b1;
    time_reg_release();
  endtask

  // case loading
  task automatic load_case();
    int offset;
    string folder;
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "steps.hex"}, steps);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "records.hex"}, expected);
    record_total = int'(expected[0]);
    offset = 1;
    for (int r = 0; r < record_total; r++) begin
      if (expected[offset][31:24] != 8'hA5) begin
        fail($sformatf("records.hex is malformed at word %0d", offset));
        verdict();
      end
      record_offset[r] = offset;
      record_seen[r] = 1'b0;
      if (!expected[offset][20])
        records_required++;
      offset += 4 + int'(expected[offset][19:9]);
    end
    $display("case %s: %0d records to check", test, record_total);
  endtask

  // step interpreter
  task automatic run_steps();
    logic [127:0] step;
    logic [7:0] operation;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [31:0] captured;
    longint started;
    for (int index = 0; index < STEP_DEPTH; index++) begin
      step = steps[index];
      operation = step[127:120];
      a = step[119:96];
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      case (operation)
        OP_LIMIT:
          limit = longint'(b);
        OP_AT:
          while (cycle < longint'(b))
            @(posedge clk_core);
        OP_WAIT:
          repeat (b)
            @(posedge clk_core);
        OP_MARK:
          mark = cycle;
        OP_AFTER:
          while (cycle < mark + longint'(b))
            @(posedge clk_core);
        OP_SEND: begin
          for (int k = 0; k < int'(c); k++)
            intake_queue.push_back(int'(b) + k);
          intake_pending += int'(c);
        end
        OP_SENT: begin
          started = cycle;
          while (intake_pending != 0) begin
            @(posedge clk_core);
            if (cycle - started > longint'(b)) begin
              fail($sformatf("intake took no beat for %0d cycles (%0d beats left)", b, intake_pending));
              verdict();
            end
          end
        end
        OP_WRITE:
          register_write(b[15:0], c);
        OP_READ: begin
          register_read(b[15:0], value);
          if ((value ^ c) & d)
            fail($sformatf("register %h reads %h, expected %h under mask %h", b[15:0], value, c, d));
        end
        OP_READ_EITHER: begin
          register_read(b[15:0], value);
          if (value != c && value != d)
            fail($sformatf("register %h reads %h, expected %h (no effect) or %h (intact)", b[15:0], value, c, d));
        end
        OP_STORE: begin
          register_read(b[15:0], value);
          stored[a[3:0]] = value;
          $display("register %h reads %h (%0d)", b[15:0], value, value);
          if (b[15:0] == ADDRESS_MAX_CYCLES_8PSK || b[15:0] == ADDRESS_MAX_CYCLES_GMSK)
            check_max_cycles(b[15:0] == ADDRESS_MAX_CYCLES_8PSK, value);
        end
        OP_STUCK_BIT: begin
          memory_faults::planted[a[3:0]] = 1'b1;
          memory_faults::word[a[3:0]] = b;
          memory_faults::position[a[3:0]] = c;
          memory_faults::level[a[3:0]] = d[0];
        end
        OP_READ_RESET: begin
          logic [31:0] wanted;
          wanted = later_acknowledged_time != 0.0 && later_acknowledged_time < core_reset_time ? c : d;
          register_read(b[15:0], value);
          if (value != wanted)
            fail($sformatf("register %h reads %h after a write that met a core reset, expected %h", b[15:0], value, wanted));
        end
        OP_WRITE_LATER: begin
          later_done = 0;
          fork
            begin
              logic [31:0] ignored;
              bit done;
              later_acknowledged_time = 0.0;
              register_access(1'b1, b[15:0], c, ignored, done);
              if (done)
                later_acknowledged_time = acknowledged_time;
              later_done = 1;
            end
          join_none
          @(posedge clk_reg);
        end
        OP_JOIN: begin
          started = cycle;
          while (!later_done) begin
            @(posedge clk_core);
            if (cycle - started > longint'(b)) begin
              fail("register access started before a reset never finished");
              verdict();
            end
          end
        end
        OP_RECORDS: begin
          started = cycle;
          while (records_missing(1'b0, int'(b)) != 0) begin
            repeat (16)
              @(posedge clk_core);
            if (cycle - started > longint'(c)) begin
              if (a[0]) begin
                $display("%0d of the first %0d expected records missing after %0d cycles", records_missing(1'b0, int'(b)), b, c);
                break;
              end
              fail($sformatf("%0d of the first %0d expected records missing after %0d cycles",
                             records_missing(1'b0, int'(b)), b, c));
              show_missing(int'(b));
              verdict();
            end
          end
        end
        OP_RECORD: begin
          started = cycle;
          while (!record_seen[int'(b)]) begin
            @(posedge clk_core);
            if (cycle - started > longint'(c)) begin
              fail($sformatf("expected record %0d not seen after %0d cycles", b, c));
              verdict();
            end
          end
        end
        OP_CORE_RESET: begin
          core_reset(b[0]);
          if (b[0]) begin
            core_reset_cycle = cycle;
            core_reset_time = $realtime;
            $display("core reset asserted at cycle %0d", cycle);
          end
        end
        OP_REG_RESET:
          reg_reset(int'(b));
        OP_TEST_MODE:
          change_test_mode(b[0]);
        OP_TAP_RESET: begin
          logic ignored;
          if (!b[0]) begin
            trst_n = 1'b0;
            repeat (3)
              @(posedge tck);
            @(negedge tck);
            #(drive_delay);
            tms = !b[1];
            trst_n = 1'b1;
          end
          // with b[1], tms is already low at the edges that release the reset, and the TAP must stay put
          if (b[1]) begin
            tap_step(1'b0, 1'b0, ignored);
            tap_step(1'b1, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
          end else begin
            tap_idle();
          end
        end
        OP_TAP_PAUSED: begin
          tap_paused(a[8], int'(a[7:0]), b, captured);
          check_bist_status(int'(a[7:0]), captured);
          if ((captured ^ c) & d)
            fail($sformatf("paused scan of %0d bits shifted out %h, expected %h under mask %h", a[7:0], captured, c, d));
        end
        OP_HOLD:
          request_hold = int'(b);
        OP_REG_CLOCK: begin
          reg_clock_on = b[0];
          repeat (4)
            @(posedge clk_core);
        end
        OP_TAP_IR: begin
          tap_instruction(b[3:0], captured);
          if ((captured ^ c) & d)
            fail($sformatf("instruction capture %h, expected %h under mask %h", captured[3:0], c, d));
        end
        OP_TAP_DR: begin
          tap_data(int'(a), b, captured);
          check_bist_status(int'(a), captured);
          if ((captured ^ c) & d)
            fail($sformatf("data register of %0d bits shifted out %h, expected %h under mask %h", a, captured, c, d));
          if (test == "mbist" && second_start_cycle < 0)
            bist_second_start();
        end
        OP_TAP_POLL: begin
          int polls;
          polls = 0;
          do begin
            tap_data(int'(a[7:0]), b, captured);
            check_bist_status(int'(a[7:0]), captured);
            polls++;
            if (polls > int'(a[23:8])) begin
              fail($sformatf("data register still %h after %0d scans, waiting for %h under mask %h", captured, polls, c, d));
              break;
            end
          end while ((captured ^ c) & d);
          $display("data register %h after %0d scans", captured, polls);
        end
        OP_READY: begin
          ready_mode = int'(b);
          ready_stall = int'(c);
          ready_state = d | 32'h1;
        end
        OP_IRQ: begin
          repeat (4)
            @(posedge clk_reg);
          if (reg_irq !== b[0])
            fail($sformatf("reg_irq is %b, expected %b", reg_irq, b[0]));
        end
        OP_POWER:
          if (b[0])
            $display("FIGURE virus_to_ns %0.1f", $realtime);
          else
            $display("FIGURE virus_from_ns %0.1f", $realtime);
        OP_FIGURES:
          print_figures(int'(b));
        OP_END: begin
          if (test == "errors")
            drop_order();
          if (test == "mbist")
            check_bist_sequence();
          finish_case();
          return;
        end
        default: begin
          fail($sformatf("unknown step %h at %0d", step, index));
          verdict();
        end
      endcase
    end
  endtask

  task automatic print_figures(int sent);
    int missing;
    int dropped;
    int late;
    int missed;
    tolerate_drops = 1'b1;
    if (int'(stored[3]) + int'(stored[1][15:0]) != sent)
      fail($sformatf("BURSTS_DONE %0d and DROPPED_BURSTS %0d do not add up to the %0d bursts sent",
                     stored[3], stored[1][15:0], sent));
    missing = records_missing(1'b1, record_total);
    dropped = int'(stored[1][15:0]);
    late = int'(stored[2][15:0]);
    if (dropped != missing)
      fail($sformatf("DROPPED_BURSTS reads %0d, and %0d burst records are missing", dropped, missing));
    if (late != late_seen)
      fail($sformatf("LATE_BURSTS reads %0d, and %0d burst records were marked late", late, late_seen));
    missed = (dropped > missing ? dropped : missing) + (late > late_seen ? late : late_seen);
    $display("FIGURE burst_cycles_8psk %0d", stored[0][15:0]);
    $display("FIGURE missed_deadlines %0d", missed);
    $display("FIGURE frame_bursts %0d", measured_on_time);
  endtask

  // dispatch comes after a burst's last beat and write-back before its record, so no burst can take
  // longer than the longest wait seen at the ports
  function automatic void check_max_cycles(bit psk, logic [31:0] value);
    string name;
    name = psk ? "MAX_CYCLES_8PSK" : "MAX_CYCLES_GMSK";
    if (longest_wait[psk] == 0)
      return;
    if (value == 0 || longint'(value) > longest_wait[psk])
      fail($sformatf("%s reads %0d, and the longest time from a burst's last beat to its record was %0d cycles",
                     name, value, longest_wait[psk]));
  endfunction

  task automatic finish_case();
    int missing;
    missing = records_missing(1'b0, record_total);
    if (missing != 0 && !(tolerate_drops && missing == records_missing(1'b1, record_total) && missing == int'(stored[1][15:0]))) begin
      fail($sformatf("%0d expected records never arrived", missing));
      show_missing(record_total);
    end
    $display("%0d records received, %0d required, at cycle %0d", records_received, records_required, cycle);
    verdict();
  endtask

  // deadline drops in the combiner
  // Every burst of this sequence has a deadline shorter than its own 54 beats, so it must be dropped in
  // the queue. The sequence opens every block as new, so each block record holds zeros and a count of 0,
  // and the expectations need no model. Drops first come one at a time, each position alone, and then
  // several descriptors and positions wait together.
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0014;
  localparam logic [15:0] ADDRESS_BURSTS_DONE = 16'h001C;
  localparam logic [15:0] ADDRESS_DESC = 16'h0100;
  localparam logic [15:0] ADDRESS_CTX_USED = 16'h0204;

  function automatic int mother_length(logic [3:0] mcs);
    case (mcs)
      4'd5, 4'd7: return 1404;
      4'd8: return 1692;
      default: return 1836;
    endcase
  endfunction

  function automatic logic [31:0] stream(int carrier, int timeslot, int mcs, int scheme0, int scheme1,
                                         int context0, int context1);
    logic [31:0] value;
    value = 32'd1 | 32'(carrier) << 1 | 32'(timeslot) << 6 | 32'(mcs) << 9 | 32'(scheme0) << 13
            | 32'(context0) << 17 | 32'd1 << 25;
    if (mcs >= 7)
      value |= 32'(scheme1) << 15 | 32'(context1) << 21 | 32'd1 << 26;
    return value;
  endfunction

  function automatic void take_drop_record();
    logic [31:0] status;
    int found;
    int length;
    status = received[0];
    found = -1;
    for (int k = 0; k < drop_records.size(); k++)
      if (found < 0 && status == {20'd0, drop_records[k]})
        found = k;
    if (received_user[8] == 1'b0 || found < 0) begin
      fail($sformatf("record with tuser %h and status %h during the drop sequence matches no closed block",
                     received_user, status));
      return;
    end
    drop_records.delete(found);
    drop_closed++;
    length = (mother_length(status[7:4]) + 7) / 8;
    if (received_length != length + 1)
      fail($sformatf("block record of context %0d has %0d data beats, expected %0d", status[3:0],
                     received_length - 1, length));
    for (int k = 1; k < received_length; k++) begin
      if (received[k] != 0) begin
        fail($sformatf("block record of context %0d, closed by drops alone, holds %h in data beat %0d",
                       status[3:0], received[k], k - 1));
        break;
      end
    end
  endfunction

  // expected effect of one drop: the lowest armed descriptor of the channel marks the position seen
  function automatic int drop_expect(int carrier, int timeslot, int position);
    logic [31:0] value;
    logic [3:0] mcs;
    int index;
    drop_count++;
    index = -1;
    for (int d = 15; d >= 0; d--)
      if (drop_descriptor[d][0] && drop_descriptor[d][5:1] == 5'(carrier) && drop_descriptor[d][8:6] == 3'(timeslot))
        index = d;
    if (index < 0)
      return -1;
    value = drop_descriptor[index];
    if (value[27 + position])
      return index;
    mcs = value[12:9];
    if (value[30:27] == 0)
      drop_cleared |= 16'd1 << value[20:17] | (mcs >= 7 ? 16'd1 << value[24:21] : 16'd0);
    value[27 + position] = 1'b1;
    if (position == 3)
      value[0] = 1'b0;
    drop_descriptor[index] = value;
    if ((mcs <= 7 && position == 3) || (mcs >= 8 && position == 1))
      drop_records.push_back({4'd0, mcs, value[20:17]});
    if ((mcs == 7 && position == 3) || (mcs >= 8 && position == 3))
      drop_records.push_back({4'd0, mcs, value[24:21]});
    return index;
  endfunction

  task automatic drop_send(int carrier, int timeslot, int position, int deadline);
    int first;
    logic [63:0] header;
    first = BEAT_DEPTH + own_beats.size();
    header = {8'hE5, 4'h0, 20'(deadline), 19'd0, 2'(position), 3'(carrier % 8), 3'(timeslot), 5'(carrier)};
    own_beats.push_back({16'd0, header});
    for (int k = 1; k < 54; k++)
      own_beats.push_back({15'd0, k == 53, 4'd0, 60'(64'h0123_4567_89AB_CDEF * k)});
    for (int k = 0; k < 54; k++)
      intake_queue.push_back(first + k);
    intake_pending += 54;
  endtask

  task automatic drop_wait_intake();
    longint started;
    started = cycle;
    while (intake_pending != 0) begin
      @(posedge clk_core);
      if (cycle - started > 20000) begin
        fail($sformatf("intake took no beat of the drop sequence for 20000 cycles (%0d beats left)", intake_pending));
        verdict();
      end
    end
  endtask

  task automatic drop_poll(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    for (int k = 0; k < 60; k++) begin
      register_read(address, value);
      if (value == wanted)
        return;
      repeat (20)
        @(posedge clk_core);
    end
    fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
  endtask

  task automatic drop_wait_records();
    longint started;
    started = cycle;
    while (drop_records.size() != 0) begin
      @(posedge clk_core);
      if (cycle - started > 30000) begin
        fail($sformatf("%0d block records of the drop sequence missing, the first with status %h",
                       drop_records.size(), drop_records[0]));
        drop_records.delete();
        return;
      end
    end
    repeat (300)
      @(posedge clk_core);
  endtask

  // one drop, and the check of its own effect before the next is sent
  task automatic drop_alone(int carrier, int timeslot, int position);
    int index;
    index = drop_expect(carrier, timeslot, position);
    drop_send(carrier, timeslot, position, (carrier * 7 + position) % 50);
    drop_wait_intake();
    drop_poll(ADDRESS_DROPPED, 32'(drop_count), "DROPPED_BURSTS after a drop");
    if (index < 0) begin
      repeat (200)
        @(posedge clk_core);
    end else begin
      drop_poll(ADDRESS_DESC + 16'(4 * index), drop_descriptor[index],
                $sformatf("descriptor %0d after a drop at position %0d", index, position));
    end
    drop_wait_records();
  endtask

  task automatic drop_check_all(string when);
    logic [31:0] value;
    for (int d = 0; d < 16; d++) begin
      register_read(ADDRESS_DESC + 16'(4 * d), value);
      if (value != drop_descriptor[d])
        fail($sformatf("descriptor %0d reads %h %s, expected %h", d, value, when, drop_descriptor[d]));
    end
  endtask

  task automatic drop_order();
    logic [31:0] value;
    logic [31:0] done_before;
    logic [15:0] used_before;
    drop_phase = 1'b1;
    register_write(ADDRESS_DROPPED, 0);
    register_write(ADDRESS_IRQ_STATUS, 32'h2);
    register_read(ADDRESS_BURSTS_DONE, done_before);
    register_read(ADDRESS_CTX_USED, value);
    used_before = value[15:0];

    // one at a time, on descriptors that set each bit of the index both ways
    for (int d = 0; d < 16; d++)
      drop_descriptor[d] = 0;
    drop_descriptor[0] = stream(20, 1, 9, 0, 1, 0, 1);
    drop_descriptor[3] = stream(24, 5, 5, 1, 0, 7, 0);
    drop_descriptor[4] = stream(21, 2, 8, 2, 0, 2, 3);
    drop_descriptor[6] = stream(25, 6, 9, 2, 1, 8, 9);
    drop_descriptor[8] = stream(22, 3, 7, 1, 2, 4, 5);
    drop_descriptor[9] = stream(26, 7, 7, 0, 0, 10, 11);
    drop_descriptor[12] = stream(23, 4, 6, 1, 0, 6, 0);
    drop_descriptor[13] = stream(24, 5, 9, 0, 1, 14, 15);
    drop_descriptor[15] = stream(27, 0, 8, 1, 2, 12, 13);
    for (int d = 0; d < 16; d++)
      register_write(ADDRESS_DESC + 16'(4 * d), drop_descriptor[d]);
    drop_check_all("after the writes");

    // position 3 disarms, so later drops find no descriptor or the next one of the channel, and then
    // block 0 of descriptor 13 never closes
    for (int number = 0; number < 8; number++) begin
      for (int k = 0; k < 4; k++)
        drop_alone(20 + number, (number + 1) % 8, k == 3 ? 3 : 2 - k);
      if (number == 0)
        drop_alone(20, 1, 2);
    end
    drop_alone(31, 7, 2);
    drop_alone(24, 5, 3);
    drop_alone(24, 5, 1);
    drop_check_all("after drops one at a time");

    // drops waiting together on several descriptors and positions
    drop_descriptor[1] = stream(0, 0, 9, 1, 2, 0, 1);
    drop_descriptor[2] = stream(1, 1, 8, 0, 1, 2, 3);
    drop_descriptor[5] = stream(2, 2, 7, 2, 0, 4, 5);
    drop_descriptor[7] = stream(3, 3, 6, 0, 0, 6, 0);
    drop_descriptor[10] = stream(4, 4, 5, 0, 0, 7, 0);
    drop_descriptor[11] = stream(5, 5, 9, 2, 2, 8, 9);
    drop_descriptor[13] = stream(6, 6, 8, 2, 0, 10, 11);
    drop_descriptor[14] = stream(7, 7, 7, 1, 1, 12, 13);
    foreach (drop_descriptor[d])
      if (d inside {1, 2, 5, 7, 10, 11, 13, 14})
        register_write(ADDRESS_DESC + 16'(4 * d), drop_descriptor[d]);
    for (int stage = 0; stage < 3; stage++) begin
      for (int k = 0; k < 8; k++) begin
        int n;
        n = stage == 2 ? 7 - k : k;
        for (int position = 0; position < 4; position++) begin
          if (stage == 0 ? position != n % 3 && position != 3 : stage == 1 ? position == n % 3 : position == 3) begin
            void'(drop_expect(n, n, position));
            drop_send(n, n, position, (n + position) % 50);
          end
        end
        if (n == 3) begin
          void'(drop_expect(30, 2, stage));
          drop_send(30, 2, stage, 0);
        end
      end
      drop_wait_intake();
      drop_poll(ADDRESS_DROPPED, 32'(drop_count), $sformatf("DROPPED_BURSTS after drops that waited together, stage %0d", stage));
      for (int d = 0; d < 16; d++)
        drop_poll(ADDRESS_DESC + 16'(4 * d), drop_descriptor[d],
                  $sformatf("descriptor %0d after drops that waited together, stage %0d", d, stage));
      drop_wait_records();
    end

    // counters, interrupt and the slot table
    register_read(ADDRESS_BURSTS_DONE, value);
    if (value != done_before)
      fail($sformatf("BURSTS_DONE went from %0d to %0d, although every burst was dropped", done_before, value));
    register_read(ADDRESS_IRQ_STATUS, value);
    if (!value[1])
      fail($sformatf("IRQ_STATUS %h does not show the deadline drops", value));
    register_read(ADDRESS_CTX_USED, value);
    if (value != {16'd0, used_before | drop_cleared})
      fail($sformatf("CTX_USED reads %h, expected %h", value, used_before | drop_cleared));
    register_read(ADDRESS_STATUS, value);
    if (value != {used_before | drop_cleared, 6'd36, 6'd0, 4'd0})
      fail($sformatf("STATUS reads %h after the drops, expected %h", value, {used_before | drop_cleared, 6'd36, 6'd0, 4'd0}));
    $display("drop sequence: %0d bursts dropped, %0d block records, at cycle %0d", drop_count, drop_closed, cycle);
  endtask

  initial begin
    #1;
    load_case();
    repeat (8)
      @(posedge clk_reg);
    trst_n = 1'b1;
    rst_reg_n = 1'b1;
    core_reset(1'b0);
    settled = 1'b1;
    run_steps();
    if (!finished) begin
      fail("steps ended without an end step");
      verdict();
    end
  end

endmodule
