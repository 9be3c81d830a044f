// ============================================================================
// msf_reset_sync.v : reset synchronizer with test-mode bypass
// ============================================================================

module msf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg meta;
  reg stable;

  // Only the first flop is cleared from the pin. The second takes the
  // assertion at a clock edge as well, so the domain enters reset on an
  // edge and no flop that keeps its value can sample a reset in flight.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      meta <= 1'b0;
    else
      meta <= 1'b1;
  end

  always @(posedge clk)
    stable <= meta;

  // Scan controls the domain reset straight from the pin.
  assign rst_n_sync = test_mode ? rst_n : stable;

endmodule
