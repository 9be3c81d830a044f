// ============================================================================
// cells.v : data macro stand-in for the reset cone check
// ============================================================================

// The data macro's model comes from the platform, so a black box stands in

(* blackbox *)
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
endmodule
