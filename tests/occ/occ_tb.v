// ============================================================================
// occ_tb.v : capture pulse sweep of both clock controllers
// ============================================================================

`timescale 1ps/1ps

// ----------------------------------------------------------------------------
// Pulse monitor of one clock output
// ----------------------------------------------------------------------------

module pulse_monitor #(
  parameter FAST_HIGH = 500,
  parameter SCAN_HIGH = 5000,
  parameter TOLERANCE = 20
) (
  input wire clk
);

  time    last_rise;
  time    last_fall;
  time    first_fast_rise;
  time    last_fast_rise;
  time    first_scan_rise;
  time    window_start;
  time    scan_after;
  integer rises;
  integer fast_pulses;
  integer scan_pulses;
  integer scan_in_capture;
  integer capture_edges;
  integer bad_pulses;
  integer min_high;
  integer min_low;
  integer width;

  task clear;
    input time after;
    begin
      rises            = 0;
      fast_pulses      = 0;
      scan_pulses      = 0;
      scan_in_capture  = 0;
      capture_edges    = 0;
      window_start     = $time;
      bad_pulses       = 0;
      min_high         = 1000000;
      min_low          = 1000000;
      first_fast_rise  = 0;
      last_fast_rise   = 0;
      first_scan_rise  = 0;
      scan_after       = after;
    end
  endtask

  // Capture ends, shift pulses count from here
  task mark_shift;
    input time after;
    begin
      scan_after      = after;
      first_scan_rise = 0;
    end
  endtask

  initial begin
    last_rise = 0;
    last_fall = 0;
    clear(0);
  end

  always @(posedge clk) begin
    width = $time - last_fall;
    if (width < min_low)
      min_low = width;
    last_rise = $time;
    rises     = rises + 1;

    // An edge at the instant scan_en falls still belongs to shift
    if ($time > window_start && $time < scan_after)
      capture_edges = capture_edges + 1;
  end

  always @(negedge clk) begin
    width = $time - last_rise;
    if (width < min_high)
      min_high = width;
    if (width >= FAST_HIGH - TOLERANCE && width <= FAST_HIGH + TOLERANCE) begin
      if (fast_pulses == 0)
        first_fast_rise = last_rise;
      last_fast_rise = last_rise;
      fast_pulses    = fast_pulses + 1;
    end else if (width >= SCAN_HIGH - TOLERANCE && width <= SCAN_HIGH + TOLERANCE) begin
      scan_pulses = scan_pulses + 1;
      if (last_rise >= window_start && last_rise < scan_after)
        scan_in_capture = scan_in_capture + 1;
      if (first_scan_rise == 0 && last_rise > scan_after)
        first_scan_rise = last_rise;
    end else begin
      bad_pulses = bad_pulses + 1;
    end
    if ($time > window_start && $time < scan_after)
      capture_edges = capture_edges + 1;
    last_fall = $time;
  end

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module occ_tb;

  localparam FAST_PERIOD = 1000;
  localparam SCAN_PERIOD = 10000;
  localparam FAST_HIGH   = FAST_PERIOD / 2;
  localparam SCAN_HIGH   = SCAN_PERIOD / 2;
  localparam TOLERANCE   = 40;
  localparam MARGIN      = 5;
  localparam CLU_OFFSET  = 370;
  localparam SCAN_GUARD  = FAST_HIGH;
  localparam POINTS      = 4;

  reg  fab_clk;
  reg  clu_clk;
  reg  scan_clk;
  reg  test_mode;
  reg  scan_en;
  reg  occ_two_pulse;
  reg  occ_clu_sel;
  wire fab_gclk;
  wire fab_leaf;
  wire clu_gclk;
  wire clu_leaf;

  occ_pair dut (
    .fab_clk       (fab_clk),
    .clu_clk       (clu_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_two_pulse (occ_two_pulse),
    .occ_clu_sel   (occ_clu_sel),
    .fab_gclk      (fab_gclk),
    .fab_leaf      (fab_leaf),
    .clu_gclk      (clu_gclk),
    .clu_leaf      (clu_leaf)
  );

`ifdef OCC_SDF
  initial $sdf_annotate(`OCC_SDF, dut);
`endif

  pulse_monitor #(FAST_HIGH, SCAN_HIGH, TOLERANCE) fab_out_monitor  (.clk(fab_gclk));
  pulse_monitor #(FAST_HIGH, SCAN_HIGH, TOLERANCE) fab_leaf_monitor (.clk(fab_leaf));
  pulse_monitor #(FAST_HIGH, SCAN_HIGH, TOLERANCE) clu_out_monitor  (.clk(clu_gclk));
  pulse_monitor #(FAST_HIGH, SCAN_HIGH, TOLERANCE) clu_leaf_monitor (.clk(clu_leaf));

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  integer scan_stretch;

  initial begin
    fab_clk = 1'b0;
    forever #(FAST_HIGH) fab_clk = ~fab_clk;
  end

  initial begin
    clu_clk = 1'b0;
    #(CLU_OFFSET);
    forever #(FAST_HIGH) clu_clk = ~clu_clk;
  end

  // The scan phase is moved only by lengthening a low phase, which is legal.
  initial begin
    scan_clk     = 1'b0;
    scan_stretch = 0;
    #(FAST_HIGH / 2);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_HIGH + scan_stretch);
      scan_stretch = 0;
    end
  end

  // Next scan_clk rise lands at the given offset after a fab_clk rise
  task set_scan_phase;
    input integer target;
    integer next_rise;
    begin
      @(posedge scan_clk);
      next_rise    = $time + SCAN_PERIOD;
      scan_stretch = ((target - (next_rise % FAST_PERIOD)) % FAST_PERIOD + FAST_PERIOD) % FAST_PERIOD;
      @(negedge scan_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors by point
  // --------------------------------------------------------------------------

  // Points: 0 fab_clk controller output, 1 a fab_clk flop's clock pin,
  // 2 clu_clk controller output, 3 a clu_clk flop's clock pin
  integer fast_pulses      [0:POINTS-1];
  integer scan_in_capture  [0:POINTS-1];
  integer capture_edges    [0:POINTS-1];
  integer bad_pulses       [0:POINTS-1];
  integer min_high         [0:POINTS-1];
  integer min_low          [0:POINTS-1];
  time    first_fast_rise  [0:POINTS-1];
  time    last_fast_rise   [0:POINTS-1];
  time    first_scan_rise  [0:POINTS-1];
  integer scan_pulses      [0:POINTS-1];
  integer rises            [0:POINTS-1];
  integer func_pulses      [0:POINTS-1];
  integer func_high        [0:POINTS-1];
  integer func_low         [0:POINTS-1];
  integer func_delay       [0:POINTS-1];

  task clear_monitors;
    input time after;
    begin
      fab_out_monitor.clear(after);
      fab_leaf_monitor.clear(after);
      clu_out_monitor.clear(after);
      clu_leaf_monitor.clear(after);
    end
  endtask

  task read_monitors;
    begin
      rises[0] = fab_out_monitor.rises;  rises[1] = fab_leaf_monitor.rises;
      rises[2] = clu_out_monitor.rises;  rises[3] = clu_leaf_monitor.rises;
      fast_pulses[0] = fab_out_monitor.fast_pulses;      fast_pulses[1] = fab_leaf_monitor.fast_pulses;
      fast_pulses[2] = clu_out_monitor.fast_pulses;      fast_pulses[3] = clu_leaf_monitor.fast_pulses;
      scan_pulses[0] = fab_out_monitor.scan_pulses;      scan_pulses[1] = fab_leaf_monitor.scan_pulses;
      scan_pulses[2] = clu_out_monitor.scan_pulses;      scan_pulses[3] = clu_leaf_monitor.scan_pulses;
      scan_in_capture[0] = fab_out_monitor.scan_in_capture;  scan_in_capture[1] = fab_leaf_monitor.scan_in_capture;
      scan_in_capture[2] = clu_out_monitor.scan_in_capture;  scan_in_capture[3] = clu_leaf_monitor.scan_in_capture;
      capture_edges[0] = fab_out_monitor.capture_edges;  capture_edges[1] = fab_leaf_monitor.capture_edges;
      capture_edges[2] = clu_out_monitor.capture_edges;  capture_edges[3] = clu_leaf_monitor.capture_edges;
      bad_pulses[0]  = fab_out_monitor.bad_pulses;       bad_pulses[1]  = fab_leaf_monitor.bad_pulses;
      bad_pulses[2]  = clu_out_monitor.bad_pulses;       bad_pulses[3]  = clu_leaf_monitor.bad_pulses;
      min_high[0]    = fab_out_monitor.min_high;         min_high[1]    = fab_leaf_monitor.min_high;
      min_high[2]    = clu_out_monitor.min_high;         min_high[3]    = clu_leaf_monitor.min_high;
      min_low[0]     = fab_out_monitor.min_low;          min_low[1]     = fab_leaf_monitor.min_low;
      min_low[2]     = clu_out_monitor.min_low;          min_low[3]     = clu_leaf_monitor.min_low;
      first_fast_rise[0] = fab_out_monitor.first_fast_rise;  first_fast_rise[1] = fab_leaf_monitor.first_fast_rise;
      first_fast_rise[2] = clu_out_monitor.first_fast_rise;  first_fast_rise[3] = clu_leaf_monitor.first_fast_rise;
      last_fast_rise[0]  = fab_out_monitor.last_fast_rise;   last_fast_rise[1]  = fab_leaf_monitor.last_fast_rise;
      last_fast_rise[2]  = clu_out_monitor.last_fast_rise;   last_fast_rise[3]  = clu_leaf_monitor.last_fast_rise;
      first_scan_rise[0] = fab_out_monitor.first_scan_rise;  first_scan_rise[1] = fab_leaf_monitor.first_scan_rise;
      first_scan_rise[2] = clu_out_monitor.first_scan_rise;  first_scan_rise[3] = clu_leaf_monitor.first_scan_rise;
    end
  endtask

  function [8*9-1:0] point_name;
    input integer point;
    case (point)
      0:       point_name = "fab out";
      1:       point_name = "fab leaf";
      2:       point_name = "clu out";
      default: point_name = "clu leaf";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  // Results by point, pulse count and selection (point * 4 + pulses-1 * 2 + selected)
  integer row_runs   [0:4*POINTS-1];
  integer row_misses [0:4*POINTS-1];
  integer row_min    [0:4*POINTS-1];
  integer row_max    [0:4*POINTS-1];
  integer row_high   [0:4*POINTS-1];
  integer row_low    [0:4*POINTS-1];
  integer row_scan_min [0:4*POINTS-1];
  integer row_scan_max [0:4*POINTS-1];
  integer row_edge_min [0:4*POINTS-1];
  integer row_edge_max [0:4*POINTS-1];

  integer failures;
  integer shown;
  integer scenarios;
  time    capture_delay;
  time    shift_delay;
  time    scan_en_fall;
  time    scan_en_rise;
  integer point;
  integer row;
  integer expected;
  integer selected;
  integer shift_pulses;
  integer ok;

  task run_capture;
    input integer scan_offset;
    input integer fast_offset;
    input integer pulses;
    input integer clu_selected;
    integer shift_before [0:POINTS-1];
    begin
      occ_two_pulse = (pulses == 2);
      occ_clu_sel   = clu_selected;
      set_scan_phase(((fast_offset - scan_offset) % FAST_PERIOD + FAST_PERIOD) % FAST_PERIOD);

      // Capture: scan_en falls at the swept point after a scan_clk rise
      @(posedge scan_clk);
      #(scan_offset);
      clear_monitors(64'hFFFF_FFFF_FFFF_FFFF);
      scan_en      = 1'b0;
      scan_en_fall = $time;
      #(6 * SCAN_PERIOD);

      // Back to shift at the same phase of both clocks
      read_monitors;
      scan_en      = 1'b1;
      scan_en_rise = $time;
      for (point = 0; point < POINTS; point = point + 1)
        shift_before[point] = scan_pulses[point];
      fab_out_monitor.mark_shift(scan_en_rise);
      fab_leaf_monitor.mark_shift(scan_en_rise);
      clu_out_monitor.mark_shift(scan_en_rise);
      clu_leaf_monitor.mark_shift(scan_en_rise);
      #(8 * SCAN_PERIOD);
      read_monitors;

      for (point = 0; point < POINTS; point = point + 1) begin
        selected     = (point >= 2) == (clu_selected != 0);
        expected     = selected ? pulses : 0;
        shift_pulses = scan_pulses[point] - shift_before[point];
        ok = (fast_pulses[point] == expected) && (bad_pulses[point] == 0) &&
             (scan_in_capture[point] == 0) && (capture_edges[point] == 2 * expected) &&
             (min_low[point] >= func_low[point] - MARGIN) && (min_high[point] >= func_high[point] - MARGIN) &&
             (shift_pulses >= 3) &&
             (fast_pulses[point] < 2 ||
              last_fast_rise[point] - first_fast_rise[point] <= (fast_pulses[point] - 1) * FAST_PERIOD + TOLERANCE &&
              last_fast_rise[point] - first_fast_rise[point] >= (fast_pulses[point] - 1) * FAST_PERIOD - TOLERANCE);

        row = point * 4 + (pulses - 1) * 2 + selected;
        row_runs[row] = row_runs[row] + 1;
        if (fast_pulses[point] < row_min[row])
          row_min[row] = fast_pulses[point];
        if (fast_pulses[point] > row_max[row])
          row_max[row] = fast_pulses[point];
        if (min_high[point] < row_high[row])
          row_high[row] = min_high[point];
        if (min_low[point] < row_low[row])
          row_low[row] = min_low[point];
        if (scan_in_capture[point] < row_scan_min[row])
          row_scan_min[row] = scan_in_capture[point];
        if (scan_in_capture[point] > row_scan_max[row])
          row_scan_max[row] = scan_in_capture[point];
        if (capture_edges[point] < row_edge_min[row])
          row_edge_min[row] = capture_edges[point];
        if (capture_edges[point] > row_edge_max[row])
          row_edge_max[row] = capture_edges[point];
        if (selected && fast_pulses[point] > 0 && first_fast_rise[point] - scan_en_fall > capture_delay)
          capture_delay = first_fast_rise[point] - scan_en_fall;
        if (first_scan_rise[point] > scan_en_rise && first_scan_rise[point] - scan_en_rise > shift_delay)
          shift_delay = first_scan_rise[point] - scan_en_rise;
        if (!ok) begin
          row_misses[row] = row_misses[row] + 1;
          failures = failures + 1;
          if (shown < 20) begin
            shown = shown + 1;
            $display("miss: %0s, scan_en edge %0d ps after scan_clk and %0d ps after fab_clk, %0d-pulse, %0s: %0d fast, %0d bad, %0d scan pulses and %0d edges in capture, shortest high %0d ps, low %0d ps, %0d shift pulses after",
                     point_name(point), scan_offset, fast_offset, pulses, selected ? "selected" : "stopped",
                     fast_pulses[point], bad_pulses[point], scan_in_capture[point], capture_edges[point],
                     min_high[point], min_low[point], shift_pulses);
          end
        end
      end
      scenarios = scenarios + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  reg [8*16-1:0] label;
  integer scan_step;
  integer fast_step;
  integer scan_offset;
  integer fast_offset;
  integer pulses;
  integer clu_selected;
  integer points_shown;
  time    port_edge;

  initial begin
    label = "RTL";
    scan_step = 100;
    fast_step = 50;
    if ($value$plusargs("label=%s", label)) ;
    if ($value$plusargs("scan_step=%d", scan_step)) ;
    if ($value$plusargs("fast_step=%d", fast_step)) ;
`ifdef OCC_NETLIST
    points_shown = POINTS;
`else
    points_shown = 0;
`endif

    failures      = 0;
    shown         = 0;
    scenarios     = 0;
    capture_delay = 0;
    shift_delay   = 0;
    for (row = 0; row < 4 * POINTS; row = row + 1) begin
      row_runs[row]     = 0;
      row_misses[row]   = 0;
      row_min[row]      = 99;
      row_max[row]      = 0;
      row_high[row]     = SCAN_PERIOD;
      row_low[row]      = SCAN_PERIOD;
      row_scan_min[row] = 99;
      row_scan_max[row] = 0;
      row_edge_min[row] = 99;
      row_edge_max[row] = 0;
    end

    // Functional mode: each output is its fast clock. Any 50 periods hold
    // 50 rising edges, whatever the delay to the point.
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    occ_two_pulse = 1'b0;
    occ_clu_sel   = 1'b0;
    repeat (40) @(posedge scan_clk);
    @(posedge fab_clk);
    #137;
    clear_monitors(0);
    #(50 * FAST_PERIOD);
    read_monitors;
    for (point = 0; point < POINTS; point = point + 1) begin
      func_pulses[point] = rises[point];
      func_high[point]   = min_high[point];
      func_low[point]    = min_low[point];
      if (rises[point] != 50 || scan_pulses[point] != 0 || bad_pulses[point] != 0 ||
          min_high[point] < FAST_HIGH - TOLERANCE || min_low[point] < FAST_HIGH - TOLERANCE) begin
        failures = failures + 1;
        $display("miss: %0s in functional mode gave %0d rising edges, %0d scan and %0d bad pulses, shortest high %0d ps, low %0d ps",
                 point_name(point), rises[point], scan_pulses[point], bad_pulses[point], min_high[point], min_low[point]);
      end
    end

    // Delay from each clock port to the point, within one period
    @(posedge fab_clk);
    port_edge = $time;
    #(FAST_PERIOD - 1);
    func_delay[0] = fab_out_monitor.last_rise - port_edge;
    func_delay[1] = fab_leaf_monitor.last_rise - port_edge;
    @(posedge clu_clk);
    port_edge = $time;
    #(FAST_PERIOD - 1);
    func_delay[2] = clu_out_monitor.last_rise - port_edge;
    func_delay[3] = clu_leaf_monitor.last_rise - port_edge;
`ifdef OCC_NETLIST
    // A netlist without its delays is not the layout
    for (point = 0; point < POINTS; point = point + 1)
      if (func_delay[point] <= 0) begin
        failures = failures + 1;
        $display("miss: %0s shows no delay from its clock port, so the SDF was not applied", point_name(point));
      end
`endif

    // Into shift
    @(negedge fab_clk);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    repeat (6) @(posedge scan_clk);

    // scan_en moves only while scan_clk is low. Its edge keeps half a fast
    // period clear of both scan_clk edges to cover the delay cells on the
    // cluster controller's scan leg and the skew between scan_en and
    // scan_clk in the netlist.
    for (scan_offset = SCAN_HIGH + SCAN_GUARD; scan_offset <= SCAN_PERIOD - SCAN_GUARD; scan_offset = scan_offset + scan_step)
      for (fast_offset = 0; fast_offset < FAST_PERIOD; fast_offset = fast_offset + fast_step)
        for (pulses = 1; pulses <= 2; pulses = pulses + 1)
          for (clu_selected = 0; clu_selected <= 1; clu_selected = clu_selected + 1)
            run_capture(scan_offset, fast_offset, pulses, clu_selected);

    $display("");
    $display("%0s, functional mode over 50 periods:", label);
    $display("");
    $display("Point     Rising edges  Shortest high (ps)  Shortest low (ps)  Delay from port (ps)");
    for (point = 0; point < POINTS; point = point + 1)
      if (point % 2 == 0 || points_shown > 0)
        $display("%-9s %12d  %18d  %17d  %19d", point_name(point), func_pulses[point], func_high[point], func_low[point],
                 func_delay[point]);
    $display("");
    $display("%0s, capture:", label);
    $display("");
    $display("Point     Capture  Domain    Runs  Misses  Pulses  Shortest high (ps)  Shortest low (ps)  Scan pulses in capture  Edges in capture");
    for (row = 0; row < 4 * POINTS; row = row + 1)
      if ((row / 4) % 2 == 0 || points_shown > 0)
        $display("%-9s %0d-pulse  %-8s  %4d  %6d  %2d..%-2d  %18d  %17d  %18d..%-2d  %12d..%-2d",
                 point_name(row / 4), row % 4 >= 2 ? 2 : 1, row % 2 ? "selected" : "stopped",
                 row_runs[row], row_misses[row], row_min[row], row_max[row], row_high[row], row_low[row],
                 row_scan_min[row], row_scan_max[row], row_edge_min[row], row_edge_max[row]);
    $display("");
    $display("%0d scenarios: scan_en edge every %0d ps from %0d to %0d ps after the scan_clk rise and every %0d ps of the fast period, 1 and 2 pulses, either domain",
             scenarios, scan_step, SCAN_HIGH + SCAN_GUARD, SCAN_PERIOD - SCAN_GUARD, fast_step);
    $display("longest wait from scan_en fall to the first capture pulse: %0d ps", capture_delay);
    $display("longest wait from scan_en rise to the first full shift pulse: %0d ps", shift_delay);
    if (failures == 0)
      $display("OCC %0s PASS", label);
    else
      $display("OCC %0s FAIL (%0d misses)", label, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd20_000_000_000);
    $display("OCC %0s FAIL (watchdog)", label);
    $finish;
  end

endmodule
