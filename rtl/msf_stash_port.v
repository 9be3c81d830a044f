// ============================================================================
// msf_stash_port.v : stash write port with line credits
// ============================================================================

module msf_stash_port (
  input  wire         clk,
  input  wire         rst_n,

  output reg          stash_valid,
  output reg  [33:0]  stash_addr,
  output reg  [127:0] stash_data,
  output reg          stash_last,
  input  wire         stash_credit,

  input  wire         line_valid,
  input  wire [39:0]  line_entry,
  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  output wire         line_start,
  output wire         beat_take,
  input  wire         rd_hold,

  input  wire [63:0]  mailbox_full,
  input  wire [63:0]  mailbox_almost_full,
  input  wire         flight_valid,
  input  wire [5:0]   flight_mailbox,
  output reg          line_done,
  output reg  [5:0]   line_done_mailbox
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Three flops without reset, one more than the reset synchronizer, so a
  // credit in the first cycle after clu_rst_n rises reaches the counter after
  // its reset even when the synchronizer takes an extra edge.
  reg       credit_sample;
  reg       credit_delay;
  reg       credit_pulse;
  reg [5:0] credits;

  always @(posedge clk) begin
    credit_sample <= stash_credit;
    credit_delay  <= credit_sample;
    credit_pulse  <= credit_delay;
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 6'd0;
    else
      credits <= credits + {5'd0, credit_pulse} - {5'd0, line_start};
  end

  // --------------------------------------------------------------------------
  // Line start
  // --------------------------------------------------------------------------

  reg        line_active;
  reg  [1:0] beat_index;
  reg  [5:0] line_mailbox;

  wire [5:0] head_mailbox = line_entry[39:34];

  // A finished line reaches the doorbell count one cycle after its
  // last beat, so a line of the head's mailbox still in flight to the count
  // is added here before the test at 255.
  wire head_full   = mailbox_full[head_mailbox];
  wire head_almost = mailbox_almost_full[head_mailbox];
  wire head_behind = flight_valid & (flight_mailbox == head_mailbox);
  wire head_room   = ~head_full & ~(head_almost & head_behind);

  // Nothing is taken from the FIFO on the edge that applies a reset.
  assign line_start = rst_n & ~line_active & line_valid & ~rd_hold & (|credits) & head_room;
  assign beat_take  = line_start | (rst_n & line_active & beat_valid);

  wire   last_beat  = line_active & (beat_index == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      beat_index  <= 2'd0;
    end else if (line_start) begin
      line_active <= 1'b1;
      beat_index  <= 2'd1;
    end else if (beat_take) begin
      line_active <= ~last_beat;
      beat_index  <= beat_index + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (line_start)
      line_mailbox <= head_mailbox;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= 1'b0;
      stash_last  <= 1'b0;
    end else begin
      stash_valid <= beat_take;
      stash_last  <= beat_take & last_beat;
    end
  end

  always @(posedge clk) begin
    if (line_start)
      stash_addr <= line_entry[33:0];
  end

  // The data register loads every cycle, since stash_data is read only
  // with stash_valid. This saves an enable mux on 128 bits.
  always @(posedge clk)
    stash_data <= beat_data;

  // --------------------------------------------------------------------------
  // Line count to the doorbell
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      line_done         <= 1'b0;
      line_done_mailbox <= 6'd0;
    end else begin
      line_done         <= beat_take & last_beat;
      line_done_mailbox <= line_mailbox;
    end
  end

endmodule
