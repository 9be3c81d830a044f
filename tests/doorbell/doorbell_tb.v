// ============================================================================
// doorbell_tb.v : doorbell unit bench with mailbox count model
// ============================================================================

`timescale 1ps/1ps

module doorbell_tb;

  localparam PERIOD    = 1000;
  localparam MAILBOXES = 64;
  localparam BOUND     = 64;
  localparam MAX_COUNT = 255;
  localparam SHOWN     = 20;
  localparam TICK      = 16;
  localparam EARLY     = 0;
  localparam LATE      = 1;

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

  always #(PERIOD/2) clk = ~clk;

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

  // ==========================================================================
  // Mailbox model
  // ==========================================================================

  integer count         [0:MAILBOXES-1];
  integer waiting_since [0:MAILBOXES-1];
  integer waiting_loads [0:MAILBOXES-1];
  integer counted_since [0:MAILBOXES-1];

  integer cycle;
  integer loads;
  integer errors;
  integer unpending_loads;
  reg     checking;
  reg     ready_always;

  integer worst_cycles;
  integer worst_cycles_mailbox;
  integer worst_cycles_at;
  integer worst_doorbells;
  integer worst_doorbells_mailbox;
  integer worst_doorbells_at;

  reg     load_seen;
  integer load_mailbox;
  integer load_wait_cycles;
  integer load_wait_doorbells;

  reg       held_valid;
  reg       held_ready;
  reg [5:0] held_mailbox;
  reg [7:0] held_lines;
  reg       held_line;
  reg [5:0] held_line_mailbox;

  task automatic fault(input string text, input integer mailbox);
    begin
      if (errors < SHOWN)
        $display("error  cycle %0d mailbox %0d: %0s", cycle, mailbox, text);
      errors = errors + 1;
    end
  endtask

  // A timeout of N makes a mailbox pending after 16(N-1) to 16N cycles of
  // waiting. The wait bounds start at the late end of that span, and a
  // doorbell is accepted from its early end.
  function automatic pending(input integer m, input integer late);
    integer level;
    integer limit;
    integer ticks;
    begin
      level   = threshold[m*8 +: 8];
      limit   = timeout[m*8 +: 8];
      ticks   = late ? limit : limit - 1;
      pending = count[m] != 0 &&
                ((level != 0 && count[m] >= level) ||
                 (limit != 0 && cycle - counted_since[m] >= TICK * ticks) ||
                 count[m] >= MAX_COUNT);
    end
  endfunction

  task automatic clear_model;
    integer m;
    begin
      for (m = 0; m < MAILBOXES; m = m + 1) begin
        count[m]         = 0;
        waiting_since[m] = -1;
        waiting_loads[m] = 0;
        counted_since[m] = -1;
      end
      cycle                   = 0;
      loads                   = 0;
      errors                  = 0;
      unpending_loads         = 0;
      worst_cycles            = 0;
      worst_cycles_mailbox    = -1;
      worst_cycles_at         = -1;
      worst_doorbells         = 0;
      worst_doorbells_mailbox = -1;
      worst_doorbells_at      = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // One clock edge
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge, so the values held here are exactly
  // what the rising edge samples.
  task automatic step;
    integer m;
    integer wait_cycles;
    integer wait_doorbells;
    reg     handshake;
    reg     load;
    begin
      held_valid        = db_valid;
      held_ready        = db_ready;
      held_mailbox      = db_mailbox;
      held_lines        = db_lines;
      held_line         = line_done;
      held_line_mailbox = line_done_mailbox;
      load_seen         = 1'b0;

      @(posedge clk);
      @(negedge clk);
      cycle = cycle + 1;

      if (checking) begin
        if (db_valid !== 1'b0 && db_valid !== 1'b1)
          fault("db_valid unknown", -1);

        // Hold while waiting
        if (held_valid === 1'b1 && held_ready === 1'b0 &&
            (db_valid !== 1'b1 || db_mailbox !== held_mailbox || db_lines !== held_lines))
          fault($sformatf("doorbell changed while held (mailbox %0d lines %0d became valid %b mailbox %0d lines %0d)",
                          held_mailbox, held_lines, db_valid, db_mailbox, db_lines), held_mailbox);

        // Handshake
        handshake = held_valid === 1'b1 && held_ready === 1'b1;
        if (handshake) begin
          m = held_mailbox;
          if (held_lines < 1 || held_lines > count[m])
            fault($sformatf("accepted doorbell reports %0d lines, count %0d", held_lines, count[m]), m);
          else
            count[m] = count[m] - held_lines;
          counted_since[m] = count[m] != 0 ? cycle : -1;
        end

        // Load
        load = db_valid === 1'b1 && (held_valid !== 1'b1 || handshake);
        if (load) begin
          m     = db_mailbox;
          loads = loads + 1;
          if (count[m] == 0)
            fault("doorbell for an empty mailbox", m);
          else if (db_lines != count[m])
            fault($sformatf("doorbell loaded with %0d lines, count %0d", db_lines, count[m]), m);
          if (count[m] != 0 && !pending(m, EARLY)) begin
            unpending_loads = unpending_loads + 1;
            fault($sformatf("doorbell for a mailbox not pending (count %0d, threshold %0d, timeout %0d, waited %0d)",
                            count[m], threshold[m*8 +: 8], timeout[m*8 +: 8], cycle - counted_since[m]), m);
          end

          wait_cycles    = 0;
          wait_doorbells = 0;
          if (waiting_since[m] >= 0) begin
            wait_cycles    = cycle - waiting_since[m];
            wait_doorbells = loads - waiting_loads[m];
            waiting_since[m] = -1;
          end
          if (wait_cycles > worst_cycles) begin
            worst_cycles         = wait_cycles;
            worst_cycles_mailbox = m;
            worst_cycles_at      = cycle;
          end
          if (wait_doorbells > worst_doorbells) begin
            worst_doorbells         = wait_doorbells;
            worst_doorbells_mailbox = m;
            worst_doorbells_at      = cycle;
          end
          if (wait_doorbells > BOUND)
            fault($sformatf("loaded %0d doorbells after becoming pending", wait_doorbells), m);
          if (ready_always && wait_cycles > BOUND)
            fault($sformatf("loaded %0d cycles after becoming pending", wait_cycles), m);

          load_seen           = 1'b1;
          load_mailbox        = m;
          load_wait_cycles    = wait_cycles;
          load_wait_doorbells = wait_doorbells;
        end

        // Line counted
        if (held_line === 1'b1) begin
          m = held_line_mailbox;
          if (count[m] == 0)
            counted_since[m] = cycle;
          count[m] = count[m] + 1;
          if (count[m] > MAX_COUNT)
            fault("count above 255", m);
        end

        // A mailbox with its doorbell out waits again from the handshake,
        // and one that a setting takes out of pending stops waiting.
        for (m = 0; m < MAILBOXES; m = m + 1)
          if (waiting_since[m] < 0 && pending(m, LATE) && !(db_valid === 1'b1 && db_mailbox == m)) begin
            waiting_since[m] = cycle;
            waiting_loads[m] = loads;
          end else if (waiting_since[m] >= 0 && !pending(m, LATE)) begin
            waiting_since[m] = -1;
          end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic send_line(input integer mailbox);
    begin
      if (count[mailbox] < MAX_COUNT) begin
        line_done         = 1'b1;
        line_done_mailbox = mailbox;
      end
    end
  endtask

  task automatic quiet;
    begin
      line_done         = 1'b0;
      line_done_mailbox = 6'd0;
    end
  endtask

  task automatic configure(input integer mailbox, input integer level, input integer limit);
    begin
      threshold[mailbox*8 +: 8] = level;
      timeout[mailbox*8 +: 8]   = limit;
    end
  endtask

  function automatic drained;
    integer m;
    begin
      drained = db_valid === 1'b0;
      for (m = 0; m < MAILBOXES; m = m + 1)
        if (count[m] != 0)
          drained = 1'b0;
    end
  endfunction

  // Waits still open at the end count against the bounds too
  task automatic close_waits;
    integer m;
    begin
      for (m = 0; m < MAILBOXES; m = m + 1)
        if (waiting_since[m] >= 0) begin
          if (loads - waiting_loads[m] > BOUND)
            fault($sformatf("still waiting after %0d doorbells", loads - waiting_loads[m]), m);
          if (ready_always && cycle - waiting_since[m] > BOUND)
            fault($sformatf("still waiting after %0d cycles", cycle - waiting_since[m]), m);
        end
    end
  endtask

  task automatic verdict(input string label, input string figure, input integer value,
                         input integer bound, input string where);
    begin
      $display("%-6s %-34s %6d  bound %4d  %-4s %0s", label, figure, value, bound,
               value <= bound ? "PASS" : "FAIL", where);
      if (value > bound)
        errors = errors + 1;
    end
  endtask

  task automatic general_verdicts(input string label);
    begin
      verdict(label, "worst wait, doorbells", worst_doorbells, BOUND,
              $sformatf("(mailbox %0d, cycle %0d)", worst_doorbells_mailbox, worst_doorbells_at));
      if (ready_always)
        verdict(label, "worst wait, cycles", worst_cycles, BOUND,
                $sformatf("(mailbox %0d, cycle %0d)", worst_cycles_mailbox, worst_cycles_at));
      else
        $display("%-6s %-34s %6d  %-16s (mailbox %0d, cycle %0d)", label, "worst wait, cycles",
                 worst_cycles, "not judged", worst_cycles_mailbox, worst_cycles_at);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Neighbour of a busy mailbox
  task automatic case_neighbour;
    integer t;
    integer wait_five;
    begin
      ready_always = 1'b1;
      db_ready     = 1'b1;
      wait_five    = -1;

      for (t = 0; t < 2000 && (t < 330 || !drained()); t = t + 1) begin
        quiet;
        if (t < 320 && t % 8 == 0)
          send_line(4);
        if (t == 60)
          send_line(5);
        step;
        if (load_seen && load_mailbox == 5 && wait_five < 0)
          wait_five = load_wait_cycles;
      end

      if (wait_five < 0) begin
        fault("mailbox 5 never loaded", 5);
        wait_five = cycle;
      end
      verdict("a", "mailbox 5 wait, cycles", wait_five, BOUND, "");
      if (!drained())
        fault("lines left unreported", -1);
      close_waits;
      general_verdicts("a");
    end
  endtask

  // L3 that takes every doorbell a fixed delay after it is loaded
  task automatic case_slow(input integer delay, input string label);
    integer t;
    integer ready_at;
    integer next_five;
    integer trials;
    integer worst_five;
    integer worst_five_at;
    integer five_since;
    integer five_loads;
    begin
      ready_always  = 1'b0;
      ready_at      = -1;
      next_five     = 201;
      trials        = 0;
      worst_five    = 0;
      worst_five_at = -1;
      five_since    = -1;
      five_loads    = 0;

      for (t = 0; t < 40000 && trials < 32; t = t + 1) begin
        quiet;
        if (t == next_five) begin
          send_line(5);
          five_since = t;
          five_loads = loads;
        end else if (t % 2 == 0) begin
          send_line((t / 2) % 4 * 16);
        end
        db_ready = t == ready_at;
        step;

        // db_ready rises delay cycles after db_valid rises, for one cycle
        if (load_seen)
          ready_at = t + delay + 1;

        if (load_seen && load_mailbox == 5) begin
          if (load_wait_doorbells > worst_five) begin
            worst_five    = load_wait_doorbells;
            worst_five_at = cycle;
          end
          trials     = trials + 1;
          next_five  = t + 20 + trials;
          five_since = -1;
        end
        if (five_since >= 0 && loads - five_loads > 4 * BOUND) begin
          worst_five    = loads - five_loads;
          worst_five_at = cycle;
          fault($sformatf("mailbox 5 not loaded after %0d doorbells", worst_five), 5);
          t = 40000;
        end
      end

      if (five_since >= 0 && worst_five <= BOUND) begin
        worst_five    = BOUND + 1;
        worst_five_at = cycle;
        fault($sformatf("mailbox 5 not loaded in %0d cycles", cycle - five_since), 5);
      end else if (trials < 32) begin
        fault($sformatf("only %0d trials in the cycle limit", trials), 5);
      end
      verdict(label, $sformatf("mailbox 5 wait, doorbells (%0d x)", trials), worst_five, BOUND,
              $sformatf("(cycle %0d)", worst_five_at));
      close_waits;
      general_verdicts(label);
    end
  endtask

  // Random lines and random L3 readiness
  task automatic case_random(input integer percent, input integer seed, input string label);
    integer t;
    integer lines;
    integer gap;
    integer mailbox;
    begin
      ready_always = percent >= 100;
      lines        = 0;
      gap          = 0;

      for (t = 0; lines < 2000; t = t + 1) begin
        quiet;
        if (gap == 0) begin
          mailbox = {$random(seed)} % MAILBOXES;
          send_line(mailbox);
          lines = lines + 1;
          gap   = 4 + {$random(seed)} % 4;
        end
        gap = gap - 1;
        db_ready = ({$random(seed)} % 100) < percent;
        step;
      end

      quiet;
      for (t = 0; t < 20000 && !drained(); t = t + 1) begin
        db_ready = ({$random(seed)} % 100) < percent;
        step;
      end
      if (!drained())
        fault("lines left unreported", -1);
      close_waits;
      $display("%-6s %-34s %6d", label, "doorbells", loads);
      general_verdicts(label);
    end
  endtask

  // Mailboxes of a round in order
  integer order [0:MAILBOXES-1];

  // Lines go to order[0 .. backlog-1] one a cycle with db_ready low, db_ready
  // is first sampled high hold cycles after the last of them is counted, and
  // order[backlog] has its line counted delay cycles after that.
  task automatic backlog_round(input integer backlog, input integer hold, input integer delay,
                               output integer late_wait);
    integer i;
    integer late;
    integer sent_at;
    begin
      late      = order[backlog];
      late_wait = -1;

      // Backlog under a held doorbell
      db_ready = 1'b0;
      for (i = 0; i < backlog; i = i + 1) begin
        quiet;
        send_line(order[i]);
        step;
      end
      quiet;
      repeat (hold - 1) step;

      // L3 ready, then the late line
      db_ready = 1'b1;
      repeat (delay) step;
      send_line(late);
      step;
      sent_at = cycle;
      quiet;

      // Drain
      for (i = 0; i < 2000 && !drained(); i = i + 1) begin
        step;
        if (load_seen && load_mailbox == late && late_wait < 0)
          late_wait = load_wait_cycles;
      end
      if (late_wait < 0) begin
        fault("late mailbox never loaded", late);
        late_wait = cycle - sent_at;
      end
      if (!drained())
        fault("lines left unreported", -1);
    end
  endtask

  // Late mailbox behind a backlog
  task automatic case_backlog(input integer rounds, input integer seed, input string label);
    integer i;
    integer j;
    integer swap;
    integer round;
    integer backlog;
    integer hold;
    integer delay;
    integer late_wait;
    integer over;
    integer smallest_over;
    integer worst;
    integer worst_round;
    integer worst_mailbox;
    integer worst_backlog;
    integer worst_delay;
    begin
      ready_always  = 1'b0;
      over          = 0;
      smallest_over = -1;
      worst         = -1;
      worst_round   = -1;
      worst_mailbox = -1;
      worst_backlog = -1;
      worst_delay   = -1;

      // Mailboxes 16 to 47, then mailbox 0
      for (i = 0; i < 32; i = i + 1)
        order[i] = 16 + i;
      order[32] = 0;
      backlog_round(32, 100, 1, late_wait);
      verdict(label, "mailbox 0 wait, cycles", late_wait, BOUND, "(backlog 16 to 47)");

      // Random backlogs
      for (round = 0; round < rounds; round = round + 1) begin
        for (i = 0; i < MAILBOXES; i = i + 1)
          order[i] = i;
        for (i = MAILBOXES - 1; i > 0; i = i - 1) begin
          j        = {$random(seed)} % (i + 1);
          swap     = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        backlog = 16 + {$random(seed)} % 45;
        hold    = 20 + {$random(seed)} % 81;
        delay   = 1 + {$random(seed)} % 48;

        quiet;
        db_ready = 1'b0;
        repeat ({$random(seed)} % 16) step;
        backlog_round(backlog, hold, delay, late_wait);

        if (late_wait > worst) begin
          worst         = late_wait;
          worst_round   = round;
          worst_mailbox = order[backlog];
          worst_backlog = backlog;
          worst_delay   = delay;
        end
        if (late_wait > BOUND) begin
          over = over + 1;
          if (smallest_over < 0 || backlog < smallest_over)
            smallest_over = backlog;
        end
      end

      verdict(label, $sformatf("late mailbox wait, cycles (%0d x)", rounds), worst, BOUND,
              $sformatf("(round %0d, mailbox %0d, backlog %0d, delay %0d)",
                        worst_round, worst_mailbox, worst_backlog, worst_delay));
      if (over == 0)
        $display("%-6s %-34s %6d", label, "rounds over bound", over);
      else
        $display("%-6s %-34s %6d  %-16s (smallest backlog %0d)", label, "rounds over bound", over,
                 "", smallest_over);
      close_waits;
      general_verdicts(label);
    end
  endtask

  // L3 that accepts only at phase-0 visits
  //
  // Steady lines keep the phase-0 mailboxes pending. The L3 accepts in every
  // round (1), in three rounds of four with the missed round moving from
  // trial to trial (2), or once in four rounds (3). A target in another phase
  // only ever finds the register held at its visit, and one in phase 0 meets
  // the steady mailboxes at every accepting visit.
  task automatic case_adversary(input integer pattern, input string label);
    localparam DRAIN  = 0;
    localparam OFFSET = 1;
    localparam WAIT   = 2;

    integer i;
    integer m;
    integer t;
    integer trial;
    integer trials;
    integer target;
    integer gap;
    integer cycle_bound;
    integer rounds;
    integer state;
    integer left;
    integer since;
    integer since_loads;
    integer worst_doorbells_target;
    integer worst_doorbells_target_at;
    integer worst_cycles_target;
    integer worst_cycles_target_at;
    begin
      ready_always = 1'b0;

      // Targets
      trials = 0;
      case (pattern)
        1: begin
          gap = 16;
          for (i = 0; i < MAILBOXES; i = i + 1) begin
            m = i * 21 % MAILBOXES;
            if (m % 16 != 0) begin
              order[trials] = m;
              trials        = trials + 1;
            end
          end
        end
        2: begin
          gap    = 32;
          trials = 32;
          for (i = 0; i < trials; i = i + 1)
            order[i] = i / 4 % 4 * 16;
        end
        default: begin
          gap    = 64;
          trials = 24;
          for (i = 0; i < trials; i = i + 1)
            order[i] = i % 4 * 16 + (i / 4 % 2 == 0 ? 0 : i * 5 % 15 + 1);
        end
      endcase

      // Every doorbell loaded ahead of the target needs one accepting visit,
      // and gap is the longest stretch between two of them.
      cycle_bound = (BOUND + 2) * gap;

      worst_doorbells_target    = 0;
      worst_doorbells_target_at = -1;
      worst_cycles_target       = 0;
      worst_cycles_target_at    = -1;
      rounds                    = 0;
      trial                     = 0;
      state                     = DRAIN;
      since                     = cycle;
      since_loads               = loads;

      for (t = 0; trial < trials && t < 200000; t = t + 1) begin
        quiet;
        target = order[trial];

        // Steady lines to phase 0
        if (t % 4 * 16 != target)
          send_line(t % 4 * 16);

        // Target line once it has nothing left
        if (state == DRAIN && count[target] == 0 && !(db_valid === 1'b1 && db_mailbox == target)) begin
          state = OFFSET;
          left  = 1 + trial * 7 % 64;
        end
        if (state == OFFSET) begin
          left = left - 1;
          if (left == 0) begin
            quiet;
            send_line(target);
            state       = WAIT;
            since       = cycle + 1;
            since_loads = loads;
          end
        end

        // Accepting visits
        if (visit_phase == 4'd0)
          rounds = rounds + 1;
        case (pattern)
          1:       db_ready = visit_phase == 4'd0;
          2:       db_ready = visit_phase == 4'd0 && rounds % 4 != trial % 4;
          default: db_ready = visit_phase == 4'd0 && rounds % 4 == 0;
        endcase
        step;

        if (state == WAIT && load_seen && load_mailbox == target) begin
          if (load_wait_doorbells > worst_doorbells_target) begin
            worst_doorbells_target    = load_wait_doorbells;
            worst_doorbells_target_at = cycle;
          end
          if (load_wait_cycles > worst_cycles_target) begin
            worst_cycles_target    = load_wait_cycles;
            worst_cycles_target_at = cycle;
          end
          trial = trial + 1;
          state = DRAIN;
          since = cycle;
        end else if (state == WAIT &&
                     (loads - since_loads > 4 * BOUND || cycle - since > 4 * cycle_bound)) begin
          worst_doorbells_target    = loads - since_loads;
          worst_doorbells_target_at = cycle;
          worst_cycles_target       = cycle - since;
          worst_cycles_target_at    = cycle;
          fault($sformatf("target not loaded after %0d doorbells, %0d cycles",
                          loads - since_loads, cycle - since), target);
          t = 200000;
        end else if (state == DRAIN && cycle - since > 4 * cycle_bound) begin
          fault($sformatf("target not drained in %0d cycles", cycle - since), target);
          t = 200000;
        end
      end
      if (trial < trials)
        fault($sformatf("only %0d of %0d trials", trial, trials), -1);

      // Drain
      quiet;
      db_ready = 1'b1;
      for (t = 0; t < 20000 && !drained(); t = t + 1)
        step;
      if (!drained())
        fault("lines left unreported", -1);

      verdict(label, $sformatf("target wait, doorbells (%0d x)", trials), worst_doorbells_target,
              BOUND, $sformatf("(cycle %0d)", worst_doorbells_target_at));
      verdict(label, "target wait, cycles", worst_cycles_target, cycle_bound,
              $sformatf("(cycle %0d)", worst_cycles_target_at));
      close_waits;
      general_verdicts(label);
    end
  endtask

  // Setting changed under a waiting mark
  //
  // Mailbox 31 holds the register with db_ready low while mailbox 1 is
  // visited pending, so mailbox 1 is marked as waiting. In trial k a setting
  // of mailbox 1 is changed at visit phase k so that it is no longer pending,
  // and db_ready rises 10 cycles later. Variant 1 raises the threshold from 1
  // to 5, and mailbox 1 is pending again once more lines bring it to 5.
  // Variant 2 sets the threshold to 0, then fills the mailbox to 255 lines, or
  // in odd trials sets a timeout of 2 to 0 and then writes it back. Variant 3
  // raises a timeout of 2 to 8, which mailbox 1 reaches by waiting.
  task automatic case_settings(input integer variant, input string label);
    localparam HOLDER = 31;
    localparam TARGET = 1;
    localparam TRIALS = 16;
    localparam LIMIT  = 8 * TICK + MAX_COUNT;

    integer t;
    integer trial;
    integer by_time;
    integer goal;
    integer rewrite;
    integer recovered;
    integer target_wait;
    integer early_before;
    integer worst;
    integer worst_trial;
    begin
      ready_always = 1'b0;
      worst        = -1;
      worst_trial  = -1;

      for (trial = 0; trial < TRIALS; trial = trial + 1) begin
        by_time = variant == 3 || (variant == 2 && trial % 2 == 1);
        if (by_time)
          configure(TARGET, 0, 2);
        else
          configure(TARGET, 1, 0);

        // Holder loaded and held
        quiet;
        db_ready = 1'b0;
        send_line(HOLDER);
        step;
        quiet;
        for (t = 0; t < 4 * TICK && !(db_valid === 1'b1 && db_mailbox == HOLDER); t = t + 1)
          step;
        if (!(db_valid === 1'b1 && db_mailbox == HOLDER))
          fault("holder not loaded", HOLDER);

        // Target visited pending while the register is held
        send_line(TARGET);
        step;
        quiet;
        for (t = 0; t < 4 * TICK && !pending(TARGET, LATE); t = t + 1)
          step;
        if (!pending(TARGET, LATE))
          fault("target not pending", TARGET);
        repeat (TICK) step;

        // Setting changed at visit phase k
        while (visit_phase != trial % TICK)
          step;
        case (variant)
          1:       configure(TARGET, 5, 0);
          2:       configure(TARGET, 0, 0);
          default: configure(TARGET, 0, 8);
        endcase
        repeat (10) step;

        // Holder accepted
        early_before = unpending_loads;
        db_ready     = 1'b1;
        step;

        // Target pending again
        goal        = variant == 1 ? 5 : (variant == 2 && !by_time ? MAX_COUNT : 0);
        rewrite     = variant == 2 && by_time;
        recovered   = 0;
        target_wait = 0;
        for (t = 0; t < LIMIT && !recovered &&
                    (count[TARGET] < goal || rewrite || count[TARGET] != 0 ||
                     (db_valid === 1'b1 && db_mailbox == TARGET)); t = t + 1) begin
          quiet;
          if (count[TARGET] < goal)
            send_line(TARGET);
          if (rewrite) begin
            configure(TARGET, 0, 2);
            rewrite = 0;
          end
          step;
          if (load_seen && load_mailbox == TARGET) begin
            recovered   = 1;
            target_wait = load_wait_cycles;
          end else if (waiting_since[TARGET] >= 0 && cycle - waiting_since[TARGET] > BOUND) begin
            target_wait = cycle - waiting_since[TARGET];
            fault($sformatf("not loaded %0d cycles after becoming pending", target_wait), TARGET);
            t = LIMIT;
          end
        end
        if (!recovered && target_wait <= BOUND) begin
          if (count[TARGET] != 0)
            fault($sformatf("%0d lines not loaded in %0d cycles", count[TARGET], LIMIT), TARGET);
          else if (unpending_loads == early_before)
            fault("never loaded again", TARGET);
        end
        if (target_wait > worst) begin
          worst       = target_wait;
          worst_trial = trial;
        end

        // Drain
        quiet;
        configure(TARGET, 1, 0);
        for (t = 0; t < 1000 && !drained(); t = t + 1)
          step;
        if (!drained())
          fault("lines left unreported", -1);
      end

      verdict(label, $sformatf("doorbells not pending (%0d x)", TRIALS), unpending_loads, 0, "");
      verdict(label, "mailbox 1 wait once pending, cycles", worst, BOUND,
              $sformatf("(trial %0d)", worst_trial));
      close_waits;
      general_verdicts(label);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  reg [8*8-1:0] name;
  string        label;
  integer       delay;
  integer       percent;
  integer       seed;
  integer       rounds;
  integer       pattern;
  integer       variant;
  integer       m;

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "a";
    if (!$value$plusargs("delay=%d", delay))
      delay = 15;
    if (!$value$plusargs("ready=%d", percent))
      percent = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 80;
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 1;
    if (!$value$plusargs("variant=%d", variant))
      variant = 1;

    for (m = 0; m < MAILBOXES; m = m + 1) begin
      threshold[m*8 +: 8] = 8'd1;
      timeout[m*8 +: 8]   = 8'd0;
    end
    clear_model;
    checking = 1'b0;

    // Reset
    rst_n = 1'b0;
    repeat (8) step;
    rst_n = 1'b1;
    repeat (4) step;
    if (db_valid !== 1'b0)
      fault("db_valid not low after reset", -1);
    checking = 1'b1;

    if (name == "a") begin
      label = "a";
      case_neighbour;
    end else if (name == "b") begin
      label = $sformatf("b%0d", delay);
      case_slow(delay, label);
    end else if (name == "c") begin
      label = $sformatf("c%0d", percent);
      case_random(percent, seed, label);
    end else if (name == "d") begin
      label = $sformatf("d%0d", seed);
      case_backlog(rounds, seed, label);
    end else if (name == "e") begin
      label = $sformatf("e%0d", pattern);
      case_adversary(pattern, label);
    end else if (name == "f") begin
      label = $sformatf("f%0d", variant);
      if (variant >= 1 && variant <= 3)
        case_settings(variant, label);
      else
        fault($sformatf("unknown variant %0d", variant), -1);
    end else begin
      label = "?";
      fault($sformatf("unknown case %0s", name), -1);
    end

    $display("RESULT %0s %0s (%0d errors, %0d cycles)", label, errors == 0 ? "PASS" : "FAIL",
             errors, cycle);
    $finish;
  end

endmodule
