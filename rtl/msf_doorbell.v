// ============================================================================
// msf_doorbell.v : mailbox line counts, timers and doorbell issue
// ============================================================================

module msf_doorbell (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,

  input  wire            line_done,
  input  wire [5:0]      line_done_mailbox,

  output reg             db_valid,
  output reg  [5:0]      db_mailbox,
  output reg  [7:0]      db_lines,
  input  wire            db_ready,

  input  wire [64*8-1:0] threshold,
  input  wire [64*8-1:0] timeout,
  output wire [63:0]     mailbox_full,
  output wire [63:0]     mailbox_almost_full,
  output wire            flight_valid,
  output wire [5:0]      flight_mailbox,

  output reg  [3:0]      visit_phase,
  output wire [4*8-1:0]  lane_count,
  output wire [4*8-1:0]  lane_threshold,
  output wire [4*8-1:0]  lane_timeout
);

  localparam MAILBOXES = 64;
  localparam LANES     = 4;
  localparam PHASES    = 16;

  genvar m;
  genvar lane;
  genvar phase;

  // --------------------------------------------------------------------------
  // Visit schedule
  // --------------------------------------------------------------------------

  // Lane k visits mailbox {k, visit_phase}, so every mailbox is visited once
  // in 16 cycles. The visit is the mailbox's timer tick and, unless the
  // mailbox has the turn below, the only time it can load the doorbell. The
  // lane with priority turns every 16 cycles, so while db_ready is high a due
  // mailbox is served within four rounds.
  reg  [1:0] priority_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      visit_phase   <= 4'd0;
      priority_lane <= 2'd0;
    end else begin
      visit_phase <= visit_phase + 4'd1;
      if (visit_phase == 4'd15)
        priority_lane <= priority_lane + 2'd1;
    end
  end

  wire [PHASES-1:0]    phase_select = {{(PHASES-1){1'b0}}, 1'b1} << visit_phase;
  wire [MAILBOXES-1:0] visit_select = {LANES{phase_select}};

  // --------------------------------------------------------------------------
  // Count updates
  // --------------------------------------------------------------------------

  // A doorbell is loaded in any cycle that leaves the register free,
  // including the cycle of a handshake.
  wire       handshake = db_valid & db_ready;
  wire       load      = ~db_valid | db_ready;

  wire       arrival         = line_done;
  wire [5:0] arrival_mailbox = line_done_mailbox;

  assign flight_valid   = arrival;
  assign flight_mailbox = arrival_mailbox;

  // db_ready only selects between values and decodes made from registers
  wire [MAILBOXES-1:0] arrival_decode;
  wire [MAILBOXES-1:0] report_decode;
  wire [MAILBOXES-1:0] report_select = {MAILBOXES{handshake}} & report_decode;
  wire [64*8-1:0]      count_bus;

  reg  [7:0]           count_at_arrival;

  always @* begin : arrival_mux
    integer i;
    count_at_arrival = 8'd0;
    for (i = 0; i < MAILBOXES; i = i + 1)
      count_at_arrival = count_at_arrival | (count_bus[8*i +: 8] & {8{arrival_decode[i]}});
  end

  // Lines written to the doorbell's mailbox after it was loaded are what
  // remains of its count at the handshake. An arrival in the loading cycle
  // is kept aside and matched against the new mailbox one cycle later,
  // since the pick settles late.
  reg  [7:0]  since_load;
  reg         load_arrival;
  reg  [5:0]  load_arrival_mailbox;

  wire        arrival_reported = arrival & (arrival_mailbox == db_mailbox);
  wire        load_arrival_hit = load_arrival & (load_arrival_mailbox == db_mailbox);
  wire [7:0]  since_load_now   = since_load + {7'd0, load_arrival_hit};

  always @(posedge clk) begin
    if (!rst_n)
      load_arrival <= 1'b0;
    else
      load_arrival <= load & arrival;
    load_arrival_mailbox <= arrival_mailbox;
  end

  always @(posedge clk) begin
    if (load)
      since_load <= 8'd0;
    else
      since_load <= since_load_now + {7'd0, arrival_reported};
  end

  // Two write values, since a handshake and an arrival for another mailbox
  // can fall in one cycle.
  wire [7:0]  report_value  = since_load_now + {7'd0, arrival_reported};
  wire [7:0]  arrival_value = count_at_arrival + 8'd1;

  wire        report_full    = (report_value == 8'hff);
  wire        report_almost  = (report_value[7:1] == 7'h7f);
  wire        arrival_full   = (arrival_value == 8'hff);
  wire        arrival_almost = (arrival_value[7:1] == 7'h7f);

  // --------------------------------------------------------------------------
  // Count storage
  // --------------------------------------------------------------------------

  generate
    for (m = 0; m < MAILBOXES; m = m + 1) begin : gen_count
      wire      count_clk;
      reg [7:0] count;
      reg       full;
      reg       almost_full;

      assign arrival_decode[m] = (arrival_mailbox == m);
      assign report_decode[m]  = (db_mailbox == m);

      wire [7:0] write_value  = !rst_n           ? 8'd0 :
                                report_select[m] ? report_value :
                                                   arrival_value;
      wire       write_full   = rst_n & (report_select[m] ? report_full : arrival_full);
      wire       write_almost = rst_n & (report_select[m] ? report_almost : arrival_almost);

      msf_clock_gate u_gate (
        .clk         (clk),
        .enable      (report_select[m] | (arrival & arrival_decode[m]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk) begin
        count       <= write_value;
        full        <= write_full;
        almost_full <= write_almost;
      end

      assign count_bus[8*m +: 8]    = count;
      assign mailbox_full[m]        = full;
      assign mailbox_almost_full[m] = almost_full;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Timers
  // --------------------------------------------------------------------------

  // A handshake restarts the mailbox's timer. The restart is applied at the
  // next visit, which writes the timer as if it had been cleared at the
  // handshake and ticked once since.
  reg  [MAILBOXES-1:0] restart;

  always @(posedge clk) begin
    if (!rst_n)
      restart <= {MAILBOXES{1'b0}};
    else
      restart <= report_select | (restart & ~visit_select);
  end

  wire [64*8-1:0] timer_bus;
  wire [4*8-1:0]  timer_next;

  generate
    for (phase = 0; phase < PHASES; phase = phase + 1) begin : gen_timer
      wire timer_clk;

      msf_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase_select[phase] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
      );

      for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
        reg [7:0] timer;

        always @(posedge timer_clk)
          timer <= timer_next[8*lane +: 8];

        assign timer_bus[8*(PHASES*lane+phase) +: 8] = timer;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  wire [LANES-1:0] due;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      reg  [PHASES-1:0] lane_select;
      reg  [7:0] count_seen;
      reg  [7:0] timer_seen;
      reg  [7:0] threshold_seen;
      reg  [7:0] timeout_seen;
      reg        restart_seen;

      // Each lane keeps its own one-hot copy of visit_phase, so that its visit
      // muxes start at a flop and not behind the decoder's wide fanout.
      always @(posedge clk) begin
        if (!rst_n)
          lane_select <= {{(PHASES-1){1'b0}}, 1'b1};
        else
          lane_select <= {lane_select[PHASES-2:0], lane_select[PHASES-1]};
      end

      always @* begin : visit_mux
        integer i;
        count_seen     = 8'd0;
        timer_seen     = 8'd0;
        threshold_seen = 8'd0;
        timeout_seen   = 8'd0;
        restart_seen   = 1'b0;
        for (i = 0; i < PHASES; i = i + 1) begin
          count_seen     = count_seen     | (count_bus[8*(PHASES*lane+i) +: 8] & {8{lane_select[i]}});
          timer_seen     = timer_seen     | (timer_bus[8*(PHASES*lane+i) +: 8] & {8{lane_select[i]}});
          threshold_seen = threshold_seen | (threshold[8*(PHASES*lane+i) +: 8] & {8{lane_select[i]}});
          timeout_seen   = timeout_seen   | (timeout[8*(PHASES*lane+i) +: 8]   & {8{lane_select[i]}});
          restart_seen   = restart_seen   | (restart[PHASES*lane+i] & lane_select[i]);
        end
      end

      wire       lines_held = |count_seen;
      wire [7:0] timer_step = (&timer_seen) ? timer_seen : timer_seen + 8'd1;
      wire [7:0] timer_new  = (!rst_n || !lines_held) ? 8'd0 : (restart_seen ? 8'd1 : timer_step);

      wire       by_count    = (threshold_seen != 8'd0) & (count_seen >= threshold_seen);
      wire       by_time     = (timeout_seen != 8'd0) & (timer_new >= timeout_seen);
      wire       by_full     = &count_seen;

      // The mailbox in the doorbell register is not due again before its
      // handshake has taken the reported lines off its count.
      wire       held_here   = db_valid & (db_mailbox == {lane[1:0], visit_phase});

      assign due[lane]                   = lines_held & (by_count | by_time | by_full) & ~held_here;
      assign timer_next[8*lane +: 8]     = timer_new;
      assign lane_count[8*lane +: 8]     = count_seen;
      assign lane_threshold[8*lane +: 8] = threshold_seen;
      assign lane_timeout[8*lane +: 8]   = timeout_seen;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lane pick
  // --------------------------------------------------------------------------

  reg  [1:0] chosen_lane;
  reg        chosen;

  always @* begin : lane_pick
    integer step;
    reg [1:0] candidate;
    chosen      = 1'b0;
    chosen_lane = priority_lane;
    for (step = LANES - 1; step >= 0; step = step - 1) begin
      candidate = priority_lane + step[1:0];
      if (due[candidate]) begin
        chosen      = 1'b1;
        chosen_lane = candidate;
      end
    end
  end

  wire [5:0] pick_mailbox = {chosen_lane, visit_phase};

  // --------------------------------------------------------------------------
  // Waiting mailboxes
  // --------------------------------------------------------------------------

  // A due mailbox is marked as waiting when its visit finds the register held
  // by the L3, or loses the register to the turn. The marks give the turn in
  // round-robin order. The turn takes the load that follows a held cycle,
  // whatever the visit, so a slow L3 cannot keep a waiting mailbox out, while
  // with db_ready high every load goes to the visit and the lane rotation
  // bounds the wait.
  reg  [MAILBOXES-1:0] waiting;
  reg  [5:0]           turn_pointer;
  reg                  turn_found_held;
  reg  [5:0]           turn_mailbox;
  reg                  held_before;

  // The turn lags the marks by three cycles, so it is not used while it names
  // one of the last three mailboxes loaded.
  localparam HISTORY = 3;

  reg  [HISTORY-1:0]   recent_valid;
  reg  [6*HISTORY-1:0] recent_mailbox;
  reg                  turn_recent;

  always @* begin : recent_match
    integer slot;
    turn_recent = 1'b0;
    for (slot = 0; slot < HISTORY; slot = slot + 1)
      turn_recent = turn_recent | (recent_valid[slot] & (recent_mailbox[6*slot +: 6] == turn_mailbox));
  end

  // A mark is refreshed only at the mailbox's visit, so the turn checks that
  // its mailbox is still pending under the settings in force before it loads.
  reg  [7:0] turn_count;
  reg  [7:0] turn_timer;
  reg  [7:0] turn_threshold;
  reg  [7:0] turn_timeout;

  always @* begin : turn_mux
    integer i;
    turn_count     = 8'd0;
    turn_timer     = 8'd0;
    turn_threshold = 8'd0;
    turn_timeout   = 8'd0;
    for (i = 0; i < MAILBOXES; i = i + 1) begin
      turn_count     = turn_count     | (count_bus[8*i +: 8] & {8{turn_mailbox == i}});
      turn_timer     = turn_timer     | (timer_bus[8*i +: 8] & {8{turn_mailbox == i}});
      turn_threshold = turn_threshold | (threshold[8*i +: 8] & {8{turn_mailbox == i}});
      turn_timeout   = turn_timeout   | (timeout[8*i +: 8]   & {8{turn_mailbox == i}});
    end
  end

  wire turn_by_count = (turn_threshold != 8'd0) & (turn_count >= turn_threshold);
  wire turn_by_time  = (turn_timeout != 8'd0) & (turn_timer >= turn_timeout);
  wire turn_pending  = (|turn_count) & (turn_by_count | turn_by_time | (&turn_count));

  wire       turn_ready = turn_found_held & ~turn_recent & turn_pending;
  wire       turn_load  = held_before & turn_ready;
  wire       loaded     = load & (turn_load | chosen);
  wire [5:0] loaded_mailbox = turn_load ? turn_mailbox : pick_mailbox;

  // --------------------------------------------------------------------------
  // Mark updates
  // --------------------------------------------------------------------------

  // A visit refreshes the mark, so a mailbox that is no longer due drops out.
  // Losing the pick to another lane of the same visit leaves the mark as it
  // was, because the lane priority already bounds that wait. The update is
  // registered and applied one cycle later, off the pick's path.
  reg  [LANES-1:0] mark_set;
  reg  [LANES-1:0] mark_clear;
  reg  [3:0]       mark_phase;
  reg              turn_clear;
  reg  [5:0]       turn_clear_mailbox;

  always @(posedge clk) begin : mark_register
    integer index;
    reg     lane_loaded;
    mark_phase         <= visit_phase;
    turn_clear         <= rst_n & load & turn_load;
    turn_clear_mailbox <= turn_mailbox;
    for (index = 0; index < LANES; index = index + 1) begin
      lane_loaded = load & ~turn_load & chosen & (chosen_lane == index[1:0]);
      mark_clear[index] <= rst_n & (~due[index] | lane_loaded);
      mark_set[index]   <= rst_n & due[index] & ~lane_loaded & (~load | turn_load);
    end
  end

  reg [MAILBOXES-1:0] waiting_next;

  always @* begin : mark_update
    integer index;
    waiting_next = waiting;
    for (index = 0; index < LANES; index = index + 1) begin
      if (mark_clear[index])
        waiting_next[{index[1:0], mark_phase}] = 1'b0;
      else if (mark_set[index])
        waiting_next[{index[1:0], mark_phase}] = 1'b1;
    end
    if (turn_clear)
      waiting_next[turn_clear_mailbox] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Turn search
  // --------------------------------------------------------------------------

  // The search for the first waiting mailbox at or after the pointer takes
  // two cycles, by groups of eight and then across the groups.
  localparam GROUPS = 8;

  reg  [GROUPS-1:0]   group_any;
  reg  [GROUPS-1:0]   group_any_ahead;
  reg  [3*GROUPS-1:0] group_first;
  reg  [3*GROUPS-1:0] group_first_ahead;

  always @(posedge clk) begin : group_search
    integer group;
    integer bit_index;
    reg [7:0] marks;
    reg [7:0] ahead;
    for (group = 0; group < GROUPS; group = group + 1) begin
      marks = waiting[8*group +: 8];
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        ahead[bit_index] = marks[bit_index] &
                           ((group[2:0] > turn_pointer[5:3]) ||
                            (group[2:0] == turn_pointer[5:3] && bit_index[2:0] >= turn_pointer[2:0]));
      group_any[group]       <= |marks;
      group_any_ahead[group] <= |ahead;
      group_first[3*group +: 3]       <= 3'd0;
      group_first_ahead[3*group +: 3] <= 3'd0;
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
        if (marks[bit_index])
          group_first[3*group +: 3] <= bit_index[2:0];
        if (ahead[bit_index])
          group_first_ahead[3*group +: 3] <= bit_index[2:0];
      end
    end
  end

  reg       turn_found;
  reg [5:0] turn_next;

  always @* begin : turn_search
    integer group;
    turn_found = |group_any;
    turn_next  = 6'd0;
    for (group = GROUPS - 1; group >= 0; group = group - 1)
      if (group_any[group])
        turn_next = {group[2:0], group_first[3*group +: 3]};
    if (|group_any_ahead)
      for (group = GROUPS - 1; group >= 0; group = group - 1)
        if (group_any_ahead[group])
          turn_next = {group[2:0], group_first_ahead[3*group +: 3]};
  end

  // The pointer passes the turn once it has been loaded, by the turn or at
  // its own visit.
  always @(posedge clk) begin
    if (!rst_n) begin
      waiting         <= {MAILBOXES{1'b0}};
      turn_pointer    <= 6'd0;
      turn_found_held <= 1'b0;
      turn_mailbox    <= 6'd0;
      held_before     <= 1'b0;
      recent_valid    <= {HISTORY{1'b0}};
    end else begin
      waiting         <= waiting_next;
      turn_found_held <= turn_found;
      turn_mailbox    <= turn_next;
      held_before     <= ~load;
      recent_valid    <= {recent_valid[HISTORY-2:0], loaded};
      if (turn_found_held & turn_recent)
        turn_pointer <= turn_mailbox + 6'd1;
    end
    recent_mailbox <= {recent_mailbox[6*(HISTORY-1)-1:0], loaded_mailbox};
  end

  // --------------------------------------------------------------------------
  // Doorbell register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      db_valid   <= 1'b0;
      db_mailbox <= 6'd0;
      db_lines   <= 8'd0;
    end else if (load) begin
      db_valid <= turn_load | chosen;
      if (turn_load) begin
        db_mailbox <= turn_mailbox;
        db_lines   <= turn_count;
      end else if (chosen) begin
        db_mailbox <= pick_mailbox;
        db_lines   <= lane_count[8*chosen_lane +: 8];
      end
    end
  end

endmodule
