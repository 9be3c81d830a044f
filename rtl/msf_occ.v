// ============================================================================
// msf_occ.v : on-chip clock controller for one fast domain
// ============================================================================

module msf_occ (
  input  wire fast_clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire scan_en,
  input  wire two_pulse,
  input  wire capture_enable,
  output wire clk_out
);

  // --------------------------------------------------------------------------
  // Leg requests
  // --------------------------------------------------------------------------

  wire fast_select;
  wire scan_select;

  // Each leg asks for the mux only once the other leg has let go, so both
  // selects are low for at least one falling edge of each clock.
  wire fast_request = test_mode & ~scan_en & ~scan_select;
  wire scan_request = test_mode & scan_en & ~fast_select;

  wire fast_request_sync;
  wire scan_request_sync;

  msf_sync u_sync_fast_request (
    .clk (fast_clk),
    .d   (fast_request),
    .q   (fast_request_sync)
  );

  msf_sync u_sync_scan_request (
    .clk (scan_clk),
    .d   (scan_request),
    .q   (scan_request_sync)
  );

  // --------------------------------------------------------------------------
  // Select flops
  // --------------------------------------------------------------------------

  // Falling-edge kit flops, so each select moves while its own leg is low.
  // The test-mode constraints set case analysis on their QN pins.
  DFFLQNx1_ASAP7_75t_SL u_fast_select (
    .CLK (fast_clk),
    .D   (~fast_request_sync),
    .QN  (fast_select)
  );

  DFFLQNx1_ASAP7_75t_SL u_scan_select (
    .CLK (scan_clk),
    .D   (~scan_request_sync),
    .QN  (scan_select)
  );

  // --------------------------------------------------------------------------
  // Capture pulse counter
  // --------------------------------------------------------------------------

  // Counts from the select in force, not from scan_en, so every pulse
  // reaches the output.
  wire [1:0] pulse_target = two_pulse ? 2'd2 : 2'd1;

  reg  [1:0] pulse_count;
  reg        gate_enable;

  always @(posedge fast_clk) begin
    if (!fast_select) begin
      pulse_count <= 2'd0;
      gate_enable <= 1'b0;
    end else if (pulse_count != pulse_target) begin
      pulse_count <= pulse_count + 2'd1;
      gate_enable <= capture_enable;
    end else begin
      gate_enable <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Gate and mux
  // --------------------------------------------------------------------------

  // Functional mode holds the gate open through its test pin and forces the
  // fast leg by logic, so case analysis on test_mode reaches every flop.
  wire functional = ~test_mode;
  wire fast_gated;

  msf_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (functional),
    .gated_clk   (fast_gated)
  );

  // scan_en also closes the scan leg at once, so no scan_clk edge reaches
  // the domain in capture while the select flops hand over. The test
  // procedure moves scan_en only while scan_clk is low, which keeps the
  // closing and the reopening free of glitches.
  msf_clock_mux u_mux (
    .clk_a    (fast_gated),
    .select_a (fast_select | functional),
    .clk_b    (scan_clk),
    .select_b (scan_select & test_mode & scan_en),
    .clk_out  (clk_out)
  );

endmodule
