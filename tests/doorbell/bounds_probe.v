// ============================================================================
// bounds_probe.v : probe of the doorbell's wait figures
// ============================================================================
//
// Prints the waits that the doorbell gives in the cases behind the figures of
// section 5 of the interface specification. It judges nothing and is no
// check of the project: its figures are read against the specification's.
//
//   iverilog -g2012 -s bounds_probe -o probe.vvp tests/doorbell/bounds_probe.v \
//     tests/occ/occ_cells.v rtl/msf_doorbell.v rtl/msf_clock_gate.v
//   vvp -n probe.vvp +case=ready +mailbox=5
//   vvp -n probe.vvp +case=holds +mailbox=63 +lines=1 +hold=40
//   vvp -n probe.vvp +case=settings
//   vvp -n probe.vvp +case=random +seed=1
//
// ready    Every mailbox but one is pending and a doorbell is held with
//          db_ready low. The last mailbox is counted at edge E, with db_ready
//          high from E on; E moves over 64 successive cycles. Prints the
//          cycles from E to the edge that loads it.
// holds    Every mailbox is pending and marked. The L3 holds the register in
//          the hold+1 cycles up to the examination at which the mailbox's lane
//          has priority and accepts at once otherwise, while one line is
//          counted every `lines` cycles to another mailbox. Prints the other
//          doorbells loaded before the mailbox's own, and how many at turns.
// settings Mailbox 1 has the turn ahead of mailbox 63. Its threshold is 1 only
//          in the cycle of its examination and 2 otherwise, with one line, and
//          the L3 holds at its examination and at mailbox 63's examination
//          with priority. Prints the same figures as holds, up to 20,000 cycles.
// random   Random thresholds, timeouts, lines and acceptance over 60,000
//          cycles. Each examination that finds the register held starts a
//          wait. Prints the most other doorbells and turns in any wait, and
//          the most by which other doorbells exceeded 63 plus the lines
//          counted to other mailboxes in that wait.

`timescale 1ps/1ps

module bounds_probe;

  reg             clk               = 1'b0;
  reg             rst_n             = 1'b0;
  reg             line_done         = 1'b0;
  reg  [5:0]      line_done_mailbox = 6'd0;
  reg             db_ready          = 1'b0;
  reg  [64*8-1:0] threshold;
  reg  [64*8-1:0] timeout;

  wire            db_valid;
  wire [5:0]      db_mailbox;
  wire [7:0]      db_lines;
  wire [63:0]     mailbox_full;
  wire [63:0]     mailbox_almost_full;
  wire            flight_valid;
  wire [5:0]      flight_mailbox;
  wire [3:0]      visit_phase;
  wire [4*8-1:0]  lane_count;
  wire [4*8-1:0]  lane_threshold;
  wire [4*8-1:0]  lane_timeout;

  always #500 clk = ~clk;

  msf_doorbell dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .line_done           (line_done),
    .line_done_mailbox   (line_done_mailbox),
    .db_valid            (db_valid),
    .db_mailbox          (db_mailbox),
    .db_lines            (db_lines),
    .db_ready            (db_ready),
    .threshold           (threshold),
    .timeout             (timeout),
    .mailbox_full        (mailbox_full),
    .mailbox_almost_full (mailbox_almost_full),
    .flight_valid        (flight_valid),
    .flight_mailbox      (flight_mailbox),
    .visit_phase         (visit_phase),
    .lane_count          (lane_count),
    .lane_threshold      (lane_threshold),
    .lane_timeout        (lane_timeout)
  );

  // --------------------------------------------------------------------------
  // One clock edge
  // --------------------------------------------------------------------------

  // Inputs are set after the falling edge; what the rising edge samples is
  // kept, and the load it makes is read after it.
  integer   cycle = 0;
  reg       was_valid;
  reg       was_ready;
  reg       was_line;
  reg [5:0] was_line_mailbox;
  reg       was_turn;
  reg       loaded;
  reg [5:0] loaded_mailbox;

  task automatic step;
    begin
      #1;
      was_valid        = db_valid;
      was_ready        = db_ready;
      was_line         = line_done;
      was_line_mailbox = line_done_mailbox;
      was_turn         = dut.turn_load & dut.load;
      @(posedge clk);
      #1;
      cycle          = cycle + 1;
      loaded         = db_valid && (!was_valid || was_ready);
      loaded_mailbox = db_mailbox;
      @(negedge clk);
    end
  endtask

  task automatic reset_all;
    integer m;
    begin
      rst_n     = 1'b0;
      line_done = 1'b0;
      db_ready  = 1'b0;
      for (m = 0; m < 64; m = m + 1) begin
        threshold[8*m +: 8] = 8'd1;
        timeout[8*m +: 8]   = 8'd0;
      end
      repeat (6) step;
      rst_n = 1'b1;
      repeat (3) step;
    end
  endtask

  task automatic count_line(input integer mailbox);
    begin
      line_done         = 1'b1;
      line_done_mailbox = mailbox;
    end
  endtask

  // Cycles of the 64-cycle rotation until the examination of a mailbox at
  // which its lane has priority
  function automatic integer to_priority(input integer mailbox);
    to_priority = (mailbox - (dut.priority_lane * 16 + visit_phase) + 64) % 64;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  integer mailbox;
  integer lines;
  integer hold;
  integer seed;
  integer state;
  integer offset;
  integer edge_e;
  integer latency;
  integer worst;
  integer others;
  integer turns;
  integer done;
  integer next;
  integer t;
  integer m;
  integer lane;
  integer started;
  integer worst_turns;
  integer worst_excess;
  integer wait_others [0:63];
  integer wait_turns  [0:63];
  integer wait_lines  [0:63];
  string  name;

  task automatic case_ready;
    begin
      worst = 0;
      for (offset = 0; offset < 64; offset = offset + 1) begin
        reset_all;
        for (m = 0; m < 64; m = m + 1)
          if (m != mailbox) begin
            count_line(m);
            step;
          end
        line_done = 1'b0;
        repeat (40 + offset) step;
        count_line(mailbox);
        step;
        edge_e    = cycle;
        line_done = 1'b0;
        db_ready  = 1'b1;
        latency   = -1;
        for (t = 0; t < 300 && latency < 0; t = t + 1) begin
          step;
          if (loaded && loaded_mailbox == mailbox)
            latency = cycle - edge_e;
        end
        $display("offset %0d: loaded %0d cycles after the counting edge", offset, latency);
        if (latency < 0 || latency > worst)
          worst = latency < 0 ? 9999 : latency;
      end
      $display("ready mailbox %0d: most %0d cycles", mailbox, worst);
    end
  endtask

  // Every mailbox marked with the register held, then the waiting mailbox's
  // other doorbells and turns counted until its own load
  task automatic start_wait;
    begin
      line_done = 1'b0;
      repeat (40) step;
      others = 0;
      turns  = 0;
      done   = 0;
    end
  endtask

  task automatic step_and_tally;
    begin
      step;
      if (loaded && loaded_mailbox == mailbox)
        done = 1;
      else if (loaded) begin
        others = others + 1;
        turns  = turns + was_turn;
      end
    end
  endtask

  task automatic case_holds;
    begin
      reset_all;
      for (m = 0; m < 64; m = m + 1) begin
        count_line(m);
        step;
      end
      start_wait;
      next   = 0;
      for (t = 0; t < 200000 && !done; t = t + 1) begin
        db_ready = !(db_valid && to_priority(mailbox) <= hold);
        line_done = 1'b0;
        if (t % lines == 0) begin
          next = (next + 1) % 64;
          if (next == mailbox)
            next = (next + 1) % 64;
          count_line(next);
        end
        step_and_tally;
      end
      $display("holds mailbox %0d, a line every %0d cycles, hold %0d: loaded %0d after %0d other doorbells, %0d at turns, cycle %0d",
               mailbox, lines, hold, done, others, turns, cycle);
    end
  endtask

  task automatic case_settings;
    begin
      mailbox = 63;
      reset_all;
      count_line(1);
      step;
      count_line(mailbox);
      step;
      for (m = 2; m < 63; m = m + 1) begin
        count_line(m);
        step;
      end
      start_wait;
      next   = 1;
      for (t = 0; t < 20000 && !done; t = t + 1) begin
        threshold[8*1 +: 8] = visit_phase == 4'd1 ? 8'd1 : 8'd2;
        db_ready = !(db_valid && (visit_phase == 4'd1 || to_priority(mailbox) == 0));
        next = next + 1 >= 63 ? 2 : next + 1;
        count_line(next);
        if (t == 101)
          count_line(mailbox);
        if (t == 102) begin
          others = 0;
          turns  = 0;
        end
        step_and_tally;
      end
      $display("settings: mailbox 63 loaded %0d after %0d other doorbells, %0d at turns, cycle %0d",
               done, others, turns, cycle);
    end
  endtask

  task automatic case_random;
    begin
      reset_all;
      state = seed;
      t     = $urandom(state);
      for (m = 0; m < 64; m = m + 1) begin
        threshold[8*m +: 8] = 1 + $urandom % 3;
        timeout[8*m +: 8]   = $urandom % 4;
        wait_others[m]      = -1;
      end
      started      = 0;
      worst        = 0;
      worst_turns  = 0;
      worst_excess = -1000;
      for (t = 0; t < 60000; t = t + 1) begin
        if (t % 500 < 250)
          db_ready = $urandom % 100 < 90;
        else
          db_ready = $urandom % 100 < (t % 7 == 0 ? 50 : 8);
        line_done         = $urandom % 100 < ((t / 3000) % 2 ? 25 : 90);
        line_done_mailbox = $urandom % 64;
        #1;
        for (lane = 0; lane < 4; lane = lane + 1)
          if (dut.due[lane] && !dut.load && wait_others[lane * 16 + visit_phase] < 0) begin
            wait_others[lane * 16 + visit_phase] = 0;
            wait_turns[lane * 16 + visit_phase]  = 0;
            wait_lines[lane * 16 + visit_phase]  = 0;
            started = started + 1;
          end
        step;
        for (m = 0; m < 64; m = m + 1)
          if (wait_others[m] >= 0) begin
            if (loaded && loaded_mailbox == m) begin
              if (wait_others[m] > worst)
                worst = wait_others[m];
              if (wait_turns[m] > worst_turns)
                worst_turns = wait_turns[m];
              if (wait_others[m] - 63 - wait_lines[m] > worst_excess)
                worst_excess = wait_others[m] - 63 - wait_lines[m];
              wait_others[m] = -1;
            end else begin
              if (loaded) begin
                wait_others[m] = wait_others[m] + 1;
                wait_turns[m]  = wait_turns[m] + was_turn;
              end
              if (was_line && was_line_mailbox != m)
                wait_lines[m] = wait_lines[m] + 1;
            end
          end
      end
      $display("random seed %0d: %0d waits, most %0d other doorbells, most %0d at turns, most %0d over 63 plus the lines",
               seed, started, worst, worst_turns, worst_excess);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "ready";
    if (!$value$plusargs("mailbox=%d", mailbox))
      mailbox = 5;
    if (!$value$plusargs("lines=%d", lines))
      lines = 1;
    if (!$value$plusargs("hold=%d", hold))
      hold = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (name == "ready")
      case_ready;
    else if (name == "holds")
      case_holds;
    else if (name == "settings")
      case_settings;
    else if (name == "random")
      case_random;
    else
      $display("unknown case %0s", name);
    $finish;
  end

endmodule
