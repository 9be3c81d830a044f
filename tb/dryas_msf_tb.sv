// ============================================================================
// dryas_msf_tb.sv - self-checking top-level testbench of dryas_msf
// ============================================================================

`timescale 1ns/1ps

package dryas_msf_tb_pkg;

  import msf_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Ingress stimulus: a line with its beat timing
  // --------------------------------------------------------------------------
  class ingress_item extends msf_line;
    int        hold[4];
    bit        last_on_final;
    bit        scramble_addr;
    bit        force_start;
    bit        taken;

    function new();
      super.new();
      for (int beat = 0; beat < 4; beat++)
        hold[beat] = 0;
      last_on_final = 1'b1;
      scramble_addr = 1'b0;
      force_start   = 1'b0;
      taken         = 1'b0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // AHB-Lite transfer
  // --------------------------------------------------------------------------
  class ahb_transfer;
    bit [11:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    bit        error_first;
    bit        done;
    bit        pipelined;
    int        cycles;
    int        waits_expected;
    int        foreign_wait;

    function new();
      addr           = '0;
      write          = 1'b0;
      size           = 3'd2;
      wdata          = '0;
      rdata          = '0;
      error          = 1'b0;
      error_first    = 1'b0;
      done           = 1'b0;
      pipelined      = 1'b0;
      cycles         = 0;
      waits_expected = -1;
      foreign_wait   = 0;
    endfunction
  endclass

endpackage

module dryas_msf_tb;

  import msf_ref_model_pkg::*;
  import dryas_msf_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_DB_CFG       = 12'h400;
  localparam bit [11:0] REG_DB_COUNT     = 12'h500;
  localparam bit [11:0] REG_BUDGET       = 12'h600;
  localparam bit [11:0] REG_BUDGET_EN    = 12'h610;
  localparam bit [11:0] REG_LINE_TIMEOUT = 12'h614;
  localparam bit [11:0] REG_DISCARD      = 12'h620;
  localparam bit [11:0] REG_DROP_COUNT   = 12'h630;
  localparam bit [11:0] REG_FLUSH_DROPS  = 12'h640;
  localparam bit [11:0] REG_STATUS       = 12'h644;
  localparam bit [11:0] REG_ID           = 12'hFFC;

  localparam int        RESET_CYCLES     = 64;
  localparam int        TIMEOUT_RESET    = 4096;
  localparam bit [33:0] UNMATCHED_LINE   = 34'h3_F000_0000;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name = "workload";
  int unsigned seed      = 1;
  real         fab_period = 1.0;
  real         clu_period = 1.0;
  real         clu_start  = 0.37;
  real         clu_shift  = 0.0;
  real         watchdog_ns = 200000.0;
  bit [63:0]   prng_state = 64'h9E37_79B9_7F4A_7C15;

  msf_ref_model model;
  bit          trace        = 1'b0;
  int          bench_faults = 0;
  int          faults_shown = 20;
  string       first_fault  = "";
  bit          checks_on    = 1'b0;
  int          num_banks    = 8;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic          fab_clk   = 1'b0;
  logic          clu_clk   = 1'b0;
  logic          scan_clk  = 1'b0;
  logic          fab_rst_n = 1'b1;
  logic          clu_rst_n = 1'b1;

  logic [3:0]    ing_valid = '0;
  wire  [3:0]    ing_ready;
  logic [33:0]   ing_addr [4];
  logic [127:0]  ing_data [4];
  logic [15:0]   ing_strb [4];
  logic [3:0]    ing_last  = '0;

  wire           stash_valid;
  wire  [33:0]   stash_addr;
  wire  [127:0]  stash_data;
  wire           stash_last;
  logic          stash_credit = 1'b0;

  wire           db_valid;
  wire  [5:0]    db_mailbox;
  wire  [7:0]    db_lines;
  logic          db_ready = 1'b1;

  logic          ahb_hsel   = 1'b0;
  logic [11:0]   ahb_haddr  = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize  = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  logic          ahb_data_phase = 1'b0;
  logic          ahb_foreign_wait = 1'b0;

  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic          occ_two_pulse = 1'b0;
  logic          occ_clu_sel   = 1'b0;
  wire  [15:0]   scan_out;

  // A single slave sees its own hreadyout during its data phase, and the
  // bus ready of other slaves otherwise.
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : !ahb_foreign_wait;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ing_addr[p] = '0;
      ing_data[p] = '0;
      ing_strb[p] = '0;
    end
  end

  dryas_msf dut (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .clu_clk       (clu_clk),
    .clu_rst_n     (clu_rst_n),
    .scan_clk      (scan_clk),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_addr     (ing_addr[0]),
    .ing0_data     (ing_data[0]),
    .ing0_strb     (ing_strb[0]),
    .ing0_last     (ing_last[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_addr     (ing_addr[1]),
    .ing1_data     (ing_data[1]),
    .ing1_strb     (ing_strb[1]),
    .ing1_last     (ing_last[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_addr     (ing_addr[2]),
    .ing2_data     (ing_data[2]),
    .ing2_strb     (ing_strb[2]),
    .ing2_last     (ing_last[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_addr     (ing_addr[3]),
    .ing3_data     (ing_data[3]),
    .ing3_strb     (ing_strb[3]),
    .ing3_last     (ing_last[3]),
    .stash_valid   (stash_valid),
    .stash_addr    (stash_addr),
    .stash_data    (stash_data),
    .stash_last    (stash_last),
    .stash_credit  (stash_credit),
    .db_valid      (db_valid),
    .db_mailbox    (db_mailbox),
    .db_lines      (db_lines),
    .db_ready      (db_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_two_pulse (occ_two_pulse),
    .occ_clu_sel   (occ_clu_sel),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Faults and random numbers
  // ==========================================================================
  function automatic void fail(string text);
    bench_faults++;
    if (bench_faults == 1)
      first_fault = text;
    if (bench_faults <= faults_shown)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void collect_model_faults();
    while (model.faults.size() > 0) begin
      fail(model.faults.pop_front());
    end
  endfunction

  function automatic bit [31:0] rand32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0];
  endfunction

  function automatic int rand_below(int limit);
    return (limit <= 1) ? 0 : int'(rand32() % limit);
  endfunction

  function automatic bit [127:0] rand_beat();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Some but not all byte strobes
  function automatic bit [15:0] rand_partial();
    bit [15:0] strobes;
    do
      strobes = rand32();
    while (strobes == 16'h0000 || strobes == 16'hFFFF);
    return strobes;
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  int fab_cycle = 0;
  int clu_cycle = 0;
  real last_clu_edge = 0.0;

  task automatic run_clocks();
    fork
      forever begin
        #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
      begin
        #(clu_start);
        forever begin
          #(clu_period / 2.0) clu_clk = 1'b1;
          #(clu_period / 2.0) clu_clk = 1'b0;
          if (clu_shift != 0.0) begin
            #(clu_shift);
            clu_shift = 0.0;
          end
        end
      end
      forever begin
        #5.0 scan_clk = ~scan_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================
  // Resets are changed by the domain processes at their drive time, so the
  // first-cycle accesses go out in the same step as the release.
  bit fab_assert_request  = 1'b0;
  bit fab_release_request = 1'b0;
  bit clu_assert_request  = 1'b0;
  bit clu_release_request = 1'b0;
  int fab_reset_edges     = 0;
  int clu_reset_edges     = 0;
  int fab_reset_count     = 0;
  int clu_reset_count     = 0;

  task automatic fab_reset_assert();
    fab_assert_request = 1'b1;
    while (fab_assert_request)
      @(posedge fab_clk);
  endtask

  task automatic fab_reset_release();
    fab_release_request = 1'b1;
    while (fab_release_request)
      @(posedge fab_clk);
  endtask

  task automatic clu_reset_assert();
    clu_assert_request = 1'b1;
    while (clu_assert_request)
      @(posedge clu_clk);
  endtask

  task automatic clu_reset_release();
    clu_release_request = 1'b1;
    while (clu_release_request)
      @(posedge clu_clk);
  endtask

  // Hold until both clocks have run the minimum length in reset
  task automatic hold_reset(int cycles);
    int fab_start = fab_cycle;
    int clu_start_cycle = clu_cycle;
    while (fab_cycle - fab_start < cycles || clu_cycle - clu_start_cycle < cycles)
      @(posedge fab_clk);
  endtask

  // ==========================================================================
  // Ingress drivers and monitors
  // ==========================================================================
  ingress_item ing_queue [4][$];
  ingress_item ing_current [4];
  int          ing_beat [4];
  int          ing_wait [4];
  ingress_item ing_seen [4];
  int          ing_seen_beats [4];
  int          ing_lines_taken [4];
  bit [3:0]    ing_hold = '0;
  bit          burst_watch = 1'b0;
  int          burst_stalls = 0;
  int          burst_first_stall = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ing_current[p]      = null;
      ing_seen[p]         = null;
      ing_beat[p]         = 0;
      ing_wait[p]         = 0;
      ing_seen_beats[p]   = 0;
      ing_lines_taken[p]  = 0;
    end
  end

  function automatic void ingress_edge(int p, real now, bit in_reset);
    bit handshake = ing_valid[p] && ing_ready[p];

    // reset behaviour
    if (in_reset) begin
      if (checks_on && fab_reset_edges > 1 && ing_ready[p])
        fail($sformatf("ing%0d_ready high in fab reset", p));
      return;
    end

    // ready only between lines
    if (checks_on && ing_seen_beats[p] > 0 && !ing_ready[p])
      fail($sformatf("ing%0d_ready dropped inside a line", p));
    if (burst_watch && ing_valid[p] && !ing_ready[p]) begin
      if (burst_stalls == 0)
        burst_first_stall = lines_taken_total();
      burst_stalls++;
    end

    // beat taken
    if (handshake) begin
      int beat = ing_seen_beats[p];
      bit last;
      if (beat == 0) begin
        ing_seen[p] = new();
        ing_seen[p].port    = p;
        ing_seen[p].addr    = ing_addr[p];
        ing_seen[p].t_first = now;
        model.first_beat(p, now);
      end
      ing_seen[p].data[beat] = ing_data[p];
      ing_seen[p].strb[beat] = ing_strb[p];
      last = ing_last[p] || beat == 3;
      if (last) begin
        ing_seen[p].beats  = beat + 1;
        ing_seen[p].t_last = now;
        if (trace)
          $display("%0.3f ns: ingress %0d line 0x%09h, %0d beats, strobes %016h, data %0h", now, p,
                   ing_seen[p].addr, beat + 1, ing_seen[p].strb, ing_seen[p].data);
        model.ingress_line(ing_seen[p], now);
        ing_lines_taken[p]++;
        ing_seen_beats[p] = 0;
      end else begin
        ing_seen_beats[p] = beat + 1;
      end
      if (ing_current[p] != null) begin
        ing_beat[p]++;
        if (ing_beat[p] == ing_current[p].beats) begin
          ing_current[p].taken = 1'b1;
          ing_current[p] = null;
        end else begin
          ing_wait[p] = ing_current[p].hold[ing_beat[p]];
        end
      end
    end
  endfunction

  // Next values of one port, applied at the drive time
  // Null tests stay out of compound conditions: Verilator 5.046 evaluates
  // (handle == null) && argument wrongly.
  function automatic void ingress_drive(int p);
    ingress_item item;
    bit          idle = (ing_current[p] == null);
    bit          active;
    if (ing_valid[p] && !ing_ready[p] && !idle)
      return;
    if (idle && ing_queue[p].size() > 0) begin
      if (!ing_hold[p] || ing_queue[p][0].force_start) begin
        ing_current[p] = ing_queue[p].pop_front();
        ing_beat[p]    = 0;
        ing_wait[p]    = ing_current[p].hold[0];
      end
    end
    item = ing_current[p];
    active = (item != null);
    if (!active || ing_wait[p] > 0) begin
      if (active)
        ing_wait[p]--;
      ing_valid[p] = 1'b0;
      ing_last[p]  = 1'b0;
      ing_addr[p]  = {rand32(), rand32()};
      ing_data[p]  = rand_beat();
      ing_strb[p]  = rand32();
      return;
    end
    ing_valid[p] = 1'b1;
    ing_addr[p]  = (ing_beat[p] > 0 && item.scramble_addr) ? {rand32(), rand32()} : item.addr;
    ing_data[p]  = item.data[ing_beat[p]];
    ing_strb[p]  = item.strb[ing_beat[p]];
    ing_last[p]  = (ing_beat[p] == item.beats - 1) && (item.last_on_final || item.beats < 4);
  endfunction

  // A fab reset also drops the lines still queued, so that no line is left
  // with half of its writes behind the reset.
  function automatic int lines_taken_total();
    return ing_lines_taken[0] + ing_lines_taken[1] + ing_lines_taken[2] + ing_lines_taken[3];
  endfunction

  function automatic void ingress_abort();
    for (int p = 0; p < 4; p++) begin
      ing_queue[p].delete();
      ing_current[p]    = null;
      ing_seen_beats[p] = 0;
      ing_valid[p]      = 1'b0;
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  ahb_transfer ahb_queue [$];
  bit          ahb_idle_taken = 1'b0;
  bit          ahb_by_hand = 1'b0;
  int          fab_up_cycles = 0;
  ahb_transfer ahb_addr_phase = null;
  ahb_transfer ahb_data_req   = null;
  int          ahb_foreign_left = 0;

  function automatic void ahb_edge(real now, bit in_reset);
    bit bus_ready;
    bit no_data_phase;
    bit have_addr;
    if (ahb_by_hand)
      return;
    if (in_reset && checks_on && fab_reset_edges > 2 && !ahb_hreadyout)
      fail("ahb_hreadyout low in fab reset");
    if (!in_reset && fab_up_cycles > 8 && ahb_idle_taken && (!ahb_hreadyout || ahb_hresp))
      fail("AHB slave did not answer an IDLE or BUSY transfer with a ready OKAY");

    // data phase
    bus_ready = ahb_data_phase ? ahb_hreadyout : !ahb_foreign_wait;
    if (ahb_data_req != null) begin
      ahb_transfer req = ahb_data_req;
      req.cycles++;
      if (ahb_hresp && !ahb_hreadyout) begin
        if (req.error_first)
          fail($sformatf("AHB ERROR at 0x%03h held low for more than one cycle", req.addr));
        req.error_first = 1'b1;
      end else if (!ahb_hresp && req.error_first) begin
        fail($sformatf("AHB ERROR at 0x%03h: first cycle not followed by the second", req.addr));
        req.error_first = 1'b0;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !req.error_first)
          fail($sformatf("AHB ERROR at 0x%03h without its first cycle", req.addr));
        req.error = ahb_hresp;
        req.rdata = ahb_hrdata;
        req.done  = 1'b1;
        if (req.write && !req.error)
          model.reg_write(req.addr, req.wdata, now);
        if (req.waits_expected >= 0 && req.cycles != req.waits_expected + 1)
          fail($sformatf("AHB %s at 0x%03h took %0d cycles, %0d expected", transfer_kind(req),
                         req.addr, req.cycles, req.waits_expected + 1));
        ahb_data_req = null;
      end
    end

    // address phase taken
    no_data_phase  = (ahb_data_req == null);
    have_addr      = (ahb_addr_phase != null);
    ahb_idle_taken = ahb_hsel && !ahb_htrans[1] && bus_ready && no_data_phase;
    if (have_addr && ahb_hsel && ahb_htrans[1] && bus_ready) begin
      ahb_data_req   = ahb_addr_phase;
      ahb_addr_phase = null;
      if (ahb_data_req.write && ahb_data_req.addr >= REG_DB_CFG && ahb_data_req.addr < REG_DB_COUNT)
        model.threshold_write_start(ahb_data_req.addr, ahb_data_req.wdata);
    end
  endfunction

  function automatic void ahb_drive(bit may_start);
    bit addr_free = (ahb_addr_phase == null);
    bit data_free = (ahb_data_req == null);
    bit take_next = 1'b0;
    if (ahb_by_hand)
      return;
    if (addr_free && may_start && ahb_queue.size() > 0) begin
      if (data_free)
        take_next = 1'b1;
      else if (ahb_queue[0].pipelined && !ahb_data_req.error_first)
        take_next = 1'b1;
    end
    if (take_next) begin
      ahb_addr_phase   = ahb_queue.pop_front();
      ahb_foreign_left = ahb_addr_phase.foreign_wait;
      addr_free        = 1'b0;
    end
    ahb_data_phase = !data_free;
    ahb_foreign_wait = 1'b0;
    if (!addr_free) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = ahb_addr_phase.addr;
      ahb_hwrite = ahb_addr_phase.write;
      ahb_hsize  = ahb_addr_phase.size;
      if (ahb_foreign_left > 0 && data_free) begin
        ahb_foreign_wait = 1'b1;
        ahb_foreign_left--;
      end
    end else begin
      ahb_hsel   = rand32() % 2;
      ahb_htrans = (rand32() % 2) ? 2'b01 : 2'b00;
      ahb_haddr  = rand32();
      ahb_hwrite = rand32() % 2;
      ahb_hsize  = 3'd2;
    end
    ahb_hwdata = rand32();
    if (!data_free)
      if (ahb_data_req.write)
        ahb_hwdata = ahb_data_req.wdata;
  endfunction

  function automatic string transfer_kind(ahb_transfer req);
    if (req.write)
      return "write";
    return "read";
  endfunction

  function automatic bit ahb_bus_idle();
    if (ahb_addr_phase != null)
      return 1'b0;
    if (ahb_data_req != null)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fab_register(bit [11:0] addr);
    return !(addr >= REG_DB_CFG && addr < REG_BUDGET);
  endfunction

  function automatic ahb_transfer ahb_post(bit [11:0] addr, bit write, bit [31:0] wdata, bit pipelined);
    ahb_transfer req = new();
    req.addr      = addr;
    req.write     = write;
    req.wdata     = wdata;
    req.pipelined = pipelined;
    if (fab_register(addr) && addr[1:0] == 2'b00)
      req.waits_expected = write ? 0 : 1;
    ahb_queue.push_back(req);
    return req;
  endfunction

  task automatic ahb_wait(ahb_transfer req);
    int limit = 400;
    while (!req.done && limit > 0) begin
      @(posedge fab_clk);
      limit--;
    end
    if (!req.done)
      fail($sformatf("AHB transfer at 0x%03h never completed", req.addr));
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    ahb_transfer req = ahb_post(addr, 1'b1, data, 1'b0);
    ahb_wait(req);
    if (req.error)
      fail($sformatf("AHB write to 0x%03h answered ERROR", addr));
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_transfer req = ahb_post(addr, 1'b0, '0, 1'b0);
    ahb_wait(req);
    if (req.error)
      fail($sformatf("AHB read of 0x%03h answered ERROR", addr));
    data = req.rdata;
  endtask

  task automatic ahb_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // Compare a register with the model's settled value
  task automatic ahb_expect_model(bit [11:0] addr, string what);
    bit [31:0] value;
    if (!model.reg_expect(addr, value)) begin
      fail($sformatf("bench: no settled value for register 0x%03h", addr));
      return;
    end
    ahb_expect(addr, value, what);
  endtask

  // A batch of writes on back-to-back cycles
  task automatic ahb_write_burst(bit [11:0] addrs [$], bit [31:0] values [$]);
    ahb_transfer reqs [$];
    foreach (addrs[i])
      reqs.push_back(ahb_post(addrs[i], 1'b1, values[i], 1'b1));
    foreach (reqs[i]) begin
      ahb_wait(reqs[i]);
      if (reqs[i].error)
        fail($sformatf("AHB write to 0x%03h answered ERROR", reqs[i].addr));
    end
  endtask

  // ==========================================================================
  // Stash port monitor and L3 credits
  // ==========================================================================
  int          stash_beat = 0;
  bit          stash_cut_noted = 1'b0;
  bit          credit_by_hand = 1'b0;
  bit [33:0]   stash_line_addr = '0;
  line_data_t  stash_line_data;
  real         stash_line_start = 0.0;
  int          credits_given = 0;
  int          lines_started = 0;
  int          lines_received = 0;
  int          stash_starts [$];
  int          credit_due [$];
  int          l3_pool = 16;
  int          l3_delay = 2;
  int          l3_grant_left = 0;
  bit          l3_hold = 1'b0;
  int          l3_return_after = 0;
  int          latency_worst [4];
  bit          latency_on = 1'b0;
  int          latency_lines = 0;
  real         stash_last_line_time = 0.0;
  line_data_t  directed_seen [bit [33:0]][$];
  bit [5:0]    directed_mailbox;
  bit [19:0]   directed_offset;
  real         line_counted [64];
  bit          order_watch = 1'b0;
  bit [33:0]   order_seen [$];

  initial begin
    for (int i = 0; i < 4; i++)
      latency_worst[i] = 0;
    for (int m = 0; m < 64; m++)
      line_counted[m] = 0.0;
  end

  function automatic void stash_edge(real now, bit in_reset);
    msf_line entry;

    // The port runs on for two edges of a clu reset, so a line that is
    // under way or starts at the first of them is taken as cut. Beats still
    // count on those edges, since one line can end and the next start
    // within them, and neither is left in the FIFO to be dropped.
    if (in_reset) begin
      if (checks_on && clu_reset_edges > 2 && stash_valid)
        fail("stash_valid high in clu reset");
      if (clu_reset_edges <= 2 && !stash_cut_noted && (stash_beat != 0 || stash_valid)) begin
        model.note_cut();
        stash_cut_noted = 1'b1;
      end
      if (clu_reset_edges > 2) begin
        stash_beat = 0;
      end else if (stash_valid) begin
        stash_beat = (stash_beat + 1) % 4;
        if (stash_beat == 0)
          stash_cut_noted = 1'b0;
      end
      return;
    end
    stash_cut_noted = 1'b0;
    if (!checks_on)
      return;
    if (!stash_valid)
      return;

    // line start
    if (stash_beat == 0) begin
      if (lines_started >= credits_given)
        fail($sformatf("stash line 0x%09h started without a credit (%0d credits, %0d lines)",
                       stash_addr, credits_given, lines_started));
      lines_started++;
      stash_line_addr  = stash_addr;
      stash_line_start = last_clu_edge;
      stash_starts.push_back(clu_cycle - 1);
    end else if (stash_addr != stash_line_addr) begin
      fail($sformatf("stash_addr changed inside a line (0x%09h, then 0x%09h at beat %0d)",
                     stash_line_addr, stash_addr, stash_beat));
    end
    if (stash_last != (stash_beat == 3))
      fail($sformatf("stash_last is %0d on beat %0d of line 0x%09h", stash_last, stash_beat, stash_line_addr));
    stash_line_data[stash_beat] = stash_data;
    stash_beat++;
    if (stash_beat < 4)
      return;

    // whole line
    stash_beat = 0;
    lines_received++;
    if (trace)
      $display("%0.3f ns: stash line 0x%09h, data %0h", stash_line_start, stash_line_addr, stash_line_data);
    stash_last_line_time = now;
    if (order_watch)
      order_seen.push_back(stash_line_addr);
    if (model.directed.exists(stash_line_addr)) begin
      directed_seen[stash_line_addr].push_back(stash_line_data);
      if (model.window_match(stash_line_addr, directed_mailbox, directed_offset)) begin
        model.count_line(directed_mailbox, now);
        line_counted[directed_mailbox] = now;
      end
      if (!l3_hold || lines_received > l3_return_after)
        credit_due.push_back(clu_cycle + l3_delay);
      return;
    end
    entry = model.stash_line(stash_line_addr, stash_line_data, stash_line_start);
    if (entry != null) begin
      model.count_line(entry.mailbox, now);
      line_counted[entry.mailbox] = now;
      if (latency_on) begin
        real cycles = (stash_line_start - entry.t_last) / fab_period;
        int  whole = int'(cycles);
        if (real'(whole) < cycles - 0.001)
          whole++;
        latency_lines++;
        if (entry.rmw_beats < 4 && whole > latency_worst[entry.rmw_beats])
          latency_worst[entry.rmw_beats] = whole;
        if (whole > 14)
          fail($sformatf("line 0x%09h took %0d cycles from its last ingress beat (%0d merged beats)",
                         entry.addr, whole, entry.rmw_beats));
      end
    end
    if (!l3_hold || lines_received > l3_return_after)
      credit_due.push_back(clu_cycle + l3_delay);
  endfunction

  // ==========================================================================
  // Doorbell monitor
  // ==========================================================================
  bit          db_held = 1'b0;
  bit [5:0]    db_held_mailbox = '0;
  bit [7:0]    db_held_lines = '0;
  real         db_loaded = 0.0;
  int          db_mode = 0;
  int          db_ready_percent = 100;
  int          db_accept_after = 16;
  int          db_loaded_cycle = 0;
  int          doorbells_taken = 0;
  int          db_seen [64];
  real         db_last_time [64];

  initial begin
    for (int m = 0; m < 64; m++) begin
      db_seen[m]      = 0;
      db_last_time[m] = 0.0;
    end
  end

  function automatic void doorbell_edge(real now, bit in_reset);
    if (in_reset) begin
      if (checks_on && clu_reset_edges > 2 && db_valid)
        fail("db_valid high in clu reset");
      db_held = 1'b0;
      return;
    end
    if (!checks_on)
      return;
    if (db_held && !db_valid)
      fail($sformatf("db_valid dropped before db_ready (mailbox %0d)", db_held_mailbox));
    if (!db_valid) begin
      db_held = 1'b0;
      return;
    end
    if (db_held) begin
      if (db_mailbox != db_held_mailbox || db_lines != db_held_lines)
        fail($sformatf("doorbell changed while waiting: mailbox %0d lines %0d, then mailbox %0d lines %0d",
                       db_held_mailbox, db_held_lines, db_mailbox, db_lines));
    end else begin
      db_loaded       = last_clu_edge;
      db_loaded_cycle = clu_cycle - 1;
      model.doorbell_load(db_mailbox, db_loaded);
    end
    if (db_ready) begin
      model.doorbell(db_mailbox, db_lines, db_loaded, now, clu_period);
      doorbells_taken++;
      db_seen[db_mailbox]++;
      db_last_time[db_mailbox] = db_loaded;
      db_held = 1'b0;
    end else begin
      db_held         = 1'b1;
      db_held_mailbox = db_mailbox;
      db_held_lines   = db_lines;
    end
  endfunction

  // ==========================================================================
  // Domain processes
  // ==========================================================================
  always @(posedge fab_clk) begin
    real now;
    bit  in_reset;
    bit  releasing;
    now = $realtime;
    in_reset = !fab_rst_n;
    fab_cycle++;
    fab_reset_edges = in_reset ? fab_reset_edges + 1 : 0;
    fab_up_cycles = in_reset ? 0 : fab_up_cycles + 1;

    // sample
    for (int p = 0; p < 4; p++)
      ingress_edge(p, now, in_reset);
    ahb_edge(now, in_reset);
    if (fab_cycle % 8 == 0)
      model.tick(now);
    collect_model_faults();

    // drive
    #(fab_period * 0.2);
    releasing = fab_release_request;
    if (fab_assert_request) begin
      fab_rst_n = 1'b0;
      fab_assert_request = 1'b0;
      fab_reset_count++;
      if (trace)
        $display("%0.3f ns: fab reset", $realtime);
      ingress_abort();
      model.fab_reset($realtime);
      if (!ahb_bus_idle())
        fail("bench: fab reset asserted during an AHB transfer");
    end
    if (releasing) begin
      fab_rst_n = 1'b1;
      fab_release_request = 1'b0;
      if (trace)
        $display("%0.3f ns: fab reset released", $realtime);
      model.fab_release();
    end
    for (int p = 0; p < 4; p++)
      ingress_drive(p);
    ahb_drive(fab_rst_n);
  end

  always @(posedge clu_clk) begin
    real now;
    bit  in_reset;
    now = $realtime;
    in_reset = !clu_rst_n;
    clu_cycle++;
    clu_reset_edges = in_reset ? clu_reset_edges + 1 : 0;

    // sample
    stash_edge(now, in_reset);
    doorbell_edge(now, in_reset);
    count_watch_update();
    last_clu_edge = now;
    collect_model_faults();

    // drive
    #(clu_period * 0.2);
    if (clu_assert_request) begin
      clu_rst_n = 1'b0;
      clu_assert_request = 1'b0;
      clu_reset_count++;
      if (trace)
        $display("%0.3f ns: clu reset", $realtime);
      model.clu_reset($realtime, !fab_rst_n);
      credits_given = 0;
      lines_started = 0;
      credit_due.delete();
      l3_grant_left = 0;
      stash_credit = 1'b0;
    end else if (clu_release_request) begin
      clu_rst_n = 1'b1;
      clu_release_request = 1'b0;
      if (trace)
        $display("%0.3f ns: clu reset released", $realtime);
      l3_grant_left = l3_pool;
    end
    if (clu_rst_n && !credit_by_hand) begin
      stash_credit = 1'b0;
      if (l3_grant_left > 0) begin
        stash_credit = 1'b1;
        l3_grant_left--;
      end else if (credit_due.size() > 0 && credit_due[0] <= clu_cycle) begin
        stash_credit = 1'b1;
        void'(credit_due.pop_front());
      end
      if (stash_credit) begin
        credits_given++;
        if (credits_given - lines_started > 63)
          fail("bench: L3 granted more than 63 credits");
      end
    end
    case (db_mode)
      0: db_ready = 1'b1;
      1: db_ready = rand_below(100) < db_ready_percent;
      3: db_ready = db_held && clu_cycle + 1 - db_loaded_cycle == db_accept_after;
      default: db_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Count watch for reads under traffic
  // ==========================================================================
  bit  count_watch = 1'b0;
  int  count_watch_mailbox = 0;
  int  count_watch_low = 0;
  int  count_watch_high = 0;

  function automatic void count_watch_update();
    int value;
    if (!count_watch)
      return;
    value = model.unreported(count_watch_mailbox);
    if (value < count_watch_low)
      count_watch_low = value;
    if (value > count_watch_high)
      count_watch_high = value;
  endfunction

  // ==========================================================================
  // Stimulus and waits
  // ==========================================================================
  function automatic bit [33:0] window_line(int mailbox, int offset);
    return model.window_base(mailbox) & ~{14'b0, model.mask[mailbox]} | (offset & model.mask[mailbox]);
  endfunction

  function automatic ingress_item full_line(int port, bit [33:0] addr);
    ingress_item item = new();
    item.port  = port;
    item.addr  = addr;
    item.beats = 4;
    for (int beat = 0; beat < 4; beat++) begin
      item.data[beat] = rand_beat();
      item.strb[beat] = 16'hFFFF;
    end
    return item;
  endfunction

  // A line writing the beats in the mask, each with the given strobe kind:
  // 0 none, 1 partial, 2 full
  function automatic ingress_item masked_line(int port, bit [33:0] addr, int kind [4]);
    ingress_item item = full_line(port, addr);
    for (int beat = 0; beat < 4; beat++)
      case (kind[beat])
        0: item.strb[beat] = 16'h0000;
        1: item.strb[beat] = rand_partial();
        default: item.strb[beat] = 16'hFFFF;
      endcase
    return item;
  endfunction

  function automatic void send(ingress_item item);
    ing_queue[item.port].push_back(item);
  endfunction

  function automatic void send_full(int port, int mailbox, int offset);
    send(full_line(port, window_line(mailbox, offset)));
  endfunction

  // Lines that share a bank slot go through one port, so that the order in
  // which they take the slot is that in which they were sent.
  function automatic int slot_port(int mailbox, int offset);
    return (mailbox + offset % num_banks) % 4;
  endfunction

  function automatic void send_slot(int mailbox, int offset);
    send_full(slot_port(mailbox, offset), mailbox, offset);
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (ing_current[p] != null)
        return 1'b0;
      if (ing_queue[p].size() > 0 || ing_seen_beats[p] != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_clu(int cycles);
    repeat (cycles) @(posedge clu_clk);
  endtask

  task automatic wait_stash_quiet(int quiet, int limit, string what);
    int last_count = lines_received;
    int still = 0;
    int left = limit;
    while (still < quiet && left > 0) begin
      @(posedge clu_clk);
      still = (lines_received == last_count) ? still + 1 : 0;
      last_count = lines_received;
      left--;
    end
    if (still < quiet)
      fail($sformatf("%s: stash port still busy after %0d cycles", what, limit));
  endtask

  task automatic wait_ports(int limit, string what);
    int left = limit;
    while (!ports_idle() && left > 0) begin
      @(posedge fab_clk);
      left--;
    end
    if (!ports_idle())
      fail($sformatf("%s: ingress still busy after %0d cycles", what, limit));
  endtask

  // Wait until every line that must leave has left. A line still waiting in
  // the model after the stash port has gone quiet waits behind a line that
  // the block no longer holds.
  task automatic wait_delivered(int limit, string what);
    int left = limit;
    int quiet = 0;
    int last_count = lines_received;
    wait_ports(limit, what);
    while ((model.missing_lines() > 0 || model.waiting_lines() > 0 || stash_beat != 0) && left > 0) begin
      @(posedge fab_clk);
      left--;
      quiet = (lines_received == last_count) ? quiet + 1 : 0;
      last_count = lines_received;
      if (quiet == 200 && model.waiting_lines() > 0)
        void'(model.release_blockers($realtime));
    end
    if (model.missing_lines() > 0 || model.waiting_lines() > 0) begin
      fail($sformatf("%s: %0d lines not delivered, %0d waiting at a port after %0d cycles", what,
                     model.missing_lines(), model.waiting_lines(), limit));
      model.report_missing(4);
      collect_model_faults();
    end
    wait_fab(12);
  endtask

  // Wait until every delivered line has been reported where it will be
  task automatic wait_doorbells(int limit, string what);
    int left = limit;
    bit pending = 1'b1;
    while (pending && left > 0) begin
      pending = 1'b0;
      for (int m = 0; m < 64; m++)
        if (model.unreported(m) > 0 && model.threshold[m] != 0 && model.unreported(m) >= model.threshold[m])
          pending = 1'b1;
      if (db_valid)
        pending = 1'b1;
      @(posedge fab_clk);
      left--;
    end
    if (pending)
      fail($sformatf("%s: doorbells still due after %0d cycles", what, limit));
  endtask

  // ==========================================================================
  // Window set-up
  // ==========================================================================
  bit [33:0] window_area;

  // Window i covers 4096 lines at window_area + i * 2^14 lines; the last
  // sixteen windows cover 64 lines each. Junk in the base's offset bits
  // must be ignored.
  task automatic program_windows(int first, int count);
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    for (int i = first; i < first + count; i++) begin
      bit [33:0] base = window_area + (34'(i) << 14);
      bit [19:0] mask = (i >= 48) ? 20'h0003F : 20'h00FFF;
      bit [33:0] junk = base | (34'(rand32()) & {14'b0, mask});
      addrs.push_back(12'(16 * i));
      values.push_back({junk[25:0], 6'(rand32())});
      addrs.push_back(12'(16 * i + 4));
      values.push_back({24'b0, junk[33:26]});
      addrs.push_back(12'(16 * i + 8));
      values.push_back({12'b0, mask});
      addrs.push_back(12'(16 * i + 12));
      values.push_back(32'h1);
    end
    ahb_write_burst(addrs, values);
  endtask

  task automatic set_doorbell(int mailbox, int threshold, int timeout);
    ahb_write(REG_DB_CFG + 12'(4 * mailbox), {16'b0, 8'(timeout), 8'(threshold)});
  endtask

  // Read every settled counter and compare with the model
  task automatic check_counters(string what);
    for (int p = 0; p < 4; p++) begin
      ahb_expect_model(REG_DISCARD + 12'(4 * p), $sformatf("%s: DISCARD[%0d]", what, p));
      ahb_expect_model(REG_BUDGET + 12'(4 * p), $sformatf("%s: BUDGET[%0d]", what, p));
    end
    ahb_expect_model(REG_DROP_COUNT, $sformatf("%s: DROP_COUNT", what));
    ahb_expect(REG_FLUSH_DROPS, model.flush_drops(), $sformatf("%s: FLUSH_DROPS", what));
    ahb_expect(REG_STATUS, 32'h0, $sformatf("%s: STATUS", what));
  endtask

  task automatic check_db_counts(int first, int count, string what);
    for (int m = first; m < first + count; m++)
      ahb_expect_model(REG_DB_COUNT + 12'(4 * m), $sformatf("%s: DB_COUNT[%0d]", what, m));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up();
    bit [31:0] id;

    // Both resets from the first edge; outputs are not judged until the
    // resets have acted.
    #(0.1);
    fab_rst_n = 1'b0;
    clu_rst_n = 1'b0;
    wait_fab(4);
    checks_on = 1'b1;
    hold_reset(RESET_CYCLES + 16);
    fab_reset_release();
    clu_reset_release();
    wait_fab(8);

    ahb_read(REG_ID, id);
    if (id[31:8] != 24'h4D5346 || id[7:0] < 6 || id[7:0] > 10)
      fail($sformatf("ID reads 0x%08h", id));
    else
      num_banks = id[7:0];
    model.num_banks = num_banks;
    window_area = {8'(8'h40 + rand_below(64)), 26'h0};
    program_windows(0, 64);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  function automatic real stash_rate(int first, int last);
    if (last <= first || last >= stash_starts.size())
      return 99.0;
    return real'(stash_starts[last] - stash_starts[first]) / real'(last - first);
  endfunction

  task automatic run_workload();
    int  burst_base;
    int  offsets [64];
    int  start_index;
    real spread_rate;
    real stream_rate;
    real figure;

    l3_pool  = 24;
    l3_delay = 3;
    db_mode  = 1;
    db_ready_percent = 90;
    for (int m = 0; m < 64; m++) begin
      offsets[m] = 100;
      set_doorbell(m, 1 + m % 6, 3);
    end

    // spread burst: in each four-cycle slot the ports write four different
    // banks, moving on by four banks every slot
    burst_watch = 1'b1;
    for (int k = 0; k < 12; k++)
      for (int p = 0; p < 4; p++) begin
        int mailbox = 16 * p + k;
        int bank = (4 * k + p) % num_banks;
        int offset = ((bank - mailbox) % num_banks + num_banks) % num_banks + num_banks * 4;
        send_full(p, mailbox, offset);
      end
    burst_base = lines_taken_total();
    wait_ports(2000, "spread burst");
    burst_watch = 1'b0;
    if (burst_stalls > 0)
      fail($sformatf("ingress ready dropped for %0d cycles in a spread burst of 48 lines, first after %0d lines",
                     burst_stalls, burst_first_stall - burst_base));
    wait_delivered(4000, "spread burst");

    // four ports to many mailboxes
    start_index = stash_starts.size();
    for (int k = 0; k < 220; k++)
      for (int p = 0; p < 4; p++) begin
        int mailbox = rand_below(64);
        int limit = (mailbox >= 48) ? 64 : 4096;
        offsets[mailbox] = (offsets[mailbox] + 1) % limit;
        send_slot(mailbox, offsets[mailbox]);
      end
    wait_delivered(20000, "four ports");
    spread_rate = stash_rate(start_index + 40, stash_starts.size() - 40);

    // one port streaming to one mailbox
    start_index = stash_starts.size();
    for (int k = 0; k < 160; k++)
      send_full(2, 9, 1000 + k);
    wait_delivered(4000, "one mailbox");
    stream_rate = stash_rate(start_index + 20, stash_starts.size() - 20);

    db_mode = 0;
    for (int m = 0; m < 64; m++)
      set_doorbell(m, 1, 0);
    wait_doorbells(2000, "workload");
    check_counters("workload");
    check_db_counts(0, 64, "workload");

    $display("stash cycles per line: %0.3f with four ports, %0.3f with one port to one mailbox",
             spread_rate, stream_rate);
    figure = (spread_rate > stream_rate) ? spread_rate : stream_rate;
    $display("FIGURE stash_cycles_per_line %0.3f", figure);
    if (figure > 4.0)
      fail($sformatf("stash port took %0.3f cycles per line", figure));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  int latency_mailbox = 0;

  task automatic latency_line(ingress_item item);
    send(item);
    wait_delivered(400, "latency");
    wait_fab(6 + rand_below(5));
  endtask

  task automatic run_latency();
    int kind [4];
    int offset = 0;

    l3_pool  = 32;
    l3_delay = 2;
    db_mode  = 0;
    latency_on = 1'b1;

    for (int phase = 0; phase < 10; phase++) begin
      if (phase > 0)
        clu_shift = fab_period * 0.1;
      wait_fab(20);
      for (int subset = 0; subset < 16; subset++) begin
        int mailbox = (phase * 16 + subset) % 48;
        int port = (phase + subset) % 4;
        bit [33:0] addr = window_line(mailbox, 200 + offset);
        offset++;

        // full line, four back-to-back beats
        if (subset == 0 || subset == 15) begin
          latency_line(full_line(port, addr));
          continue;
        end

        // beats of the subset stored, then a completing write that merges
        // them by read-modify-write
        for (int beat = 0; beat < 4; beat++)
          kind[beat] = subset[beat] ? 1 : 0;
        send(masked_line(port, addr, kind));
        wait_ports(100, "latency");
        wait_fab(20);
        for (int beat = 0; beat < 4; beat++)
          kind[beat] = subset[beat] ? 1 : 2;
        latency_line(masked_line((port + 1) % 4, addr, kind));

        // the same, completing beats merged with zero
        addr = window_line(mailbox, 200 + offset);
        offset++;
        for (int beat = 0; beat < 4; beat++)
          kind[beat] = subset[beat] ? 2 : 0;
        send(masked_line(port, addr, kind));
        wait_ports(100, "latency");
        wait_fab(20);
        for (int beat = 0; beat < 4; beat++)
          kind[beat] = subset[beat] ? 0 : 1;
        latency_line(masked_line(port, addr, kind));
      end
    end

    latency_on = 1'b0;
    $display("latency over %0d lines: full beats %0d, with 1, 2, 3 merged beats %0d, %0d, %0d cycles",
             latency_lines, latency_worst[0], latency_worst[1], latency_worst[2], latency_worst[3]);
    $display("FIGURE line_latency_cycles %0d",
             (latency_worst[0] > latency_worst[1] ? latency_worst[0] : latency_worst[1]) >
             (latency_worst[2] > latency_worst[3] ? latency_worst[2] : latency_worst[3]) ?
             (latency_worst[0] > latency_worst[1] ? latency_worst[0] : latency_worst[1]) :
             (latency_worst[2] > latency_worst[3] ? latency_worst[2] : latency_worst[3]));
    wait_doorbells(2000, "latency");
    check_counters("latency");
  endtask

  // ==========================================================================
  // Run: merge
  // ==========================================================================
  // Random partial writes to lines owned by one port; only the last write of
  // each line completes it.
  task automatic random_partial_lines(int port, int first_mailbox, int lines);
    for (int line = 0; line < lines; line++) begin
      int        mailbox = first_mailbox + line % 4;
      int        offset = (line / 4) % 6;
      bit [33:0] addr = window_line(mailbox, offset);
      int        held_back = rand_below(4);
      bit [3:0]  covered = '0;
      int        writes = 1 + rand_below(4);
      for (int w = 0; w < writes; w++) begin
        ingress_item item = full_line(port, addr);
        item.beats = 1 + rand_below(4);
        item.scramble_addr = rand_below(2);
        item.last_on_final = rand_below(2);
        for (int beat = 0; beat < 4; beat++) begin
          item.hold[beat] = (rand_below(4) == 0) ? rand_below(5) : 0;
          case (rand_below(4))
            0: item.strb[beat] = 16'h0000;
            1: item.strb[beat] = 16'hFFFF;
            default: item.strb[beat] = rand_partial();
          endcase
          if (beat == held_back)
            item.strb[beat] = 16'h0000;
          if (beat < item.beats && item.strb[beat] != 0)
            covered[beat] = 1'b1;
        end
        send(item);
      end

      // completing write, each beat partial on stored beats or full
      begin
        int kind [4];
        for (int beat = 0; beat < 4; beat++)
          kind[beat] = (beat == held_back) ? 2 : (covered[beat] ? rand_below(3) : 2);
        send(masked_line(port, addr, kind));
      end
      if (line % 4 == 3)
        wait_ports(2000, "partial lines");
    end
  endtask

  // A complete line P waits in its bank behind a full crossing FIFO. Y, in
  // another slot of the same bank, has its beat written, then a partial
  // write to it, while one credit lets delivery pick P at a swept offset
  // across Y's read-modify-write. Y must keep its own bytes only.
  task automatic pick_sweep(bit beat_zero);
    int        kind [4];
    int        outstanding;
    bit [33:0] pending [$];
    l3_hold = 1'b1;
    l3_return_after = 1 << 30;
    wait_clu(l3_delay + 4);
    outstanding = credits_given - lines_started;
    for (int k = 0; k < outstanding + 16; k++)
      send_full(k % 4, 40 + k % 8, 700 + 40 * beat_zero + k / 8);
    wait_ports(1000, "pick sweep");
    wait_fab(100);
    for (int j = 0; j < 16; j++) begin
      int          bank = j % num_banks;
      int          first_mailbox = 8 + j;
      int          second_mailbox = 24 + j;
      int          spread = num_banks * (4 + 8 * beat_zero);
      bit [33:0]   p = window_line(first_mailbox, ((bank - first_mailbox) % num_banks + num_banks) % num_banks + spread);
      bit [33:0]   y = window_line(second_mailbox, ((bank - second_mailbox) % num_banks + num_banks) % num_banks + spread);
      ingress_item complete_line = full_line(0, p);
      send(complete_line);
      after_line(complete_line, 20, 1'b0);
      kind = beat_zero ? '{2, 0, 0, 0} : '{0, 2, 0, 0};
      send(masked_line(1, y, kind));
      wait_fab(20);
      credit_due.push_back(clu_cycle);
      wait_fab(j);
      kind = beat_zero ? '{1, 0, 0, 0} : '{0, 1, 0, 0};
      send(masked_line(1, y, kind));
      wait_fab(40);
      pending.push_back(y);
    end
    kind = beat_zero ? '{0, 2, 2, 2} : '{2, 0, 2, 2};
    foreach (pending[i])
      send(masked_line(1, pending[i], kind));
    l3_hold = 1'b0;
    for (int k = 0; k < l3_pool; k++)
      credit_due.push_back(clu_cycle);
    wait_delivered(3000, "pick sweep");
  endtask

  // Mailboxes from 63 down to 0, four lines of each completing at once in
  // four banks, so that most are picked after another line and the bank's
  // round-robin search wraps to the one slot left below its last pick.
  task automatic slot_sweep();
    for (int mailbox = 63; mailbox >= 0; mailbox--)
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < 4; p++) begin
          int bank = (2 * round + p) % num_banks;
          int offset = ((bank - mailbox) % num_banks + num_banks) % num_banks + num_banks * (round + 1);
          send_full(p, mailbox, offset);
        end
        wait_delivered(400, "slot sweep");
      end
  endtask

  task automatic run_merge();
    int kind [4];
    l3_pool  = 16;
    l3_delay = 4;
    db_mode  = 1;
    db_ready_percent = 70;

    // partial writes on unwritten and written beats, one port per set of
    // lines, all four ports at once
    for (int p = 0; p < 4; p++)
      random_partial_lines(p, 8 * p, 24);
    wait_delivered(20000, "partial writes");

    // two ports writing the even and odd bytes of beats 0 and 1, back to
    // back. The completing write waits until the bank has merged all six,
    // since a write that meets it may legally start a new line instead.
    for (int trial = 0; trial < 8; trial++) begin
      bit [33:0] addr = window_line(40 + trial % 4, 16 + trial);
      for (int w = 0; w < 3; w++)
        for (int p = 0; p < 2; p++) begin
          ingress_item item = full_line(p, addr);
          item.beats = 2;
          item.strb[0] = p ? 16'hAAAA : 16'h5555;
          item.strb[1] = p ? 16'hAAAA : 16'h5555;
          send(item);
        end
      wait_ports(400, "two ports");
      wait_fab(80);
      kind = '{0, 0, 2, 2};
      send(masked_line(2 + trial % 2, addr, kind));
      wait_delivered(400, "two ports");
    end

    // beats 1 to 3 stored, then a full write with gaps between its beats:
    // only the second write may leave, and only after its last beat
    for (int trial = 0; trial < 8; trial++) begin
      bit [33:0] addr = window_line(20 + trial, 40);
      ingress_item item;
      kind = '{0, trial % 2 ? 1 : 2, 2, trial % 3 == 0 ? 1 : 2};
      send(masked_line(trial % 4, addr, kind));
      wait_ports(200, "beats 1 to 3");
      wait_fab(30);
      item = full_line((trial + 1) % 4, addr);
      item.hold[1] = 4 + trial;
      item.hold[2] = 2;
      item.hold[3] = 6;
      send(item);
      wait_delivered(400, "beats 1 to 3");
    end

    // a line of no strobes writes nothing; short lines complete a line
    for (int trial = 0; trial < 8; trial++) begin
      bit [33:0] addr = window_line(30 + trial % 4, 60 + trial);
      ingress_item item;
      kind = '{0, 0, 0, 0};
      send(masked_line(trial % 4, addr, kind));
      item = full_line(trial % 4, addr);
      item.beats = 1 + trial % 2;
      send(item);
      item = full_line(trial % 4, addr);
      kind = '{0, 0, 0, 2};
      item = masked_line(trial % 4, addr, kind);
      item.last_on_final = 1'b0;
      send(item);
      item = full_line(trial % 4, addr);
      item.beats = 3;
      item.strb[0] = 16'h0000;
      send(item);
      wait_delivered(400, "short lines");
    end

    // read-modify-write in a bank while delivery reads it: X completes in
    // bank b, and Y, stored partly in the same bank, is completed by a
    // write whose beats are all read-modify-write
    for (int trial = 0; trial < 24; trial++) begin
      int bank = trial % num_banks;
      int mx = 48 + trial % 8;
      int my = 56 + trial % 8;
      int ox = ((bank - mx) % num_banks + num_banks) % num_banks + num_banks * (trial / 8);
      int oy = ((bank - my) % num_banks + num_banks) % num_banks + num_banks * (trial / 8);
      bit [33:0] x = window_line(mx, ox);
      bit [33:0] y = window_line(my, oy);
      ingress_item item;
      kind = '{1, 1, 1, 0};
      send(masked_line(1, y, kind));
      wait_ports(200, "read-modify-write");
      wait_fab(10);
      send(full_line(0, x));
      wait_fab(trial % 12);
      kind = '{1, 1, 1, 2};
      send(masked_line(1, y, kind));
      wait_delivered(400, "read-modify-write");
    end

    pick_sweep(1'b0);
    pick_sweep(1'b1);
    slot_sweep();

    db_mode = 0;
    wait_doorbells(2000, "merge");
    check_counters("merge");
  endtask

  // ==========================================================================
  // Run: conflict
  // ==========================================================================
  task automatic run_conflict();
    int kind [4];
    l3_pool  = 16;
    l3_delay = 2;
    db_mode  = 0;

    // two lines in one slot: B waits for A, whose completing write comes
    // from another port while B is being refused
    for (int trial = 0; trial < 12; trial++) begin
      int mailbox = 2 + trial;
      int offset = 3 + trial;
      bit [33:0] a = window_line(mailbox, offset);
      bit [33:0] b = window_line(mailbox, offset + num_banks);
      kind = '{2, 1, 0, 0};
      send(masked_line(0, a, kind));
      send(full_line(0, b));
      send_full(0, mailbox, offset + 1);
      wait_fab(12 + 3 * trial);
      kind = '{0, 1, 2, 2};
      send(masked_line(1, a, kind));
      wait_delivered(600, "slot conflict");
    end

    // offsets on both sides of multiples of eight, all left incomplete at
    // once: none may share a slot
    for (int k = 1; k <= 4; k++)
      for (int m = 0; m < 3; m++) begin
        int mailbox = 20 + 3 * k + m;
        for (int o = 8 * k - 2; o <= 8 * k + 2; o++) begin
          kind = '{1, 2, 0, 0};
          send(masked_line(k % 4, window_line(mailbox, o), kind));
        end
        for (int o = 8 * k - 2; o <= 8 * k + 2; o++) begin
          kind = '{1, 0, 2, 1};
          send(masked_line(k % 4, window_line(mailbox, o), kind));
        end
      end
    wait_delivered(4000, "multiples of eight");

    // a write to a complete line waits until it has left: stop credits so
    // the crossing FIFO fills and the line stays in its bank
    l3_hold = 1'b1;
    l3_return_after = 1 << 30;
    wait_clu(20);
    for (int k = 0; k < 32; k++)
      send_full(k % 4, 36 + k % 8, 100 + k / 8);
    wait_ports(800, "complete line");
    wait_fab(40);
    begin
      bit [33:0] addr = window_line(44, 7);
      send(full_line(0, addr));
      wait_ports(100, "complete line");
      wait_fab(20);
      send(full_line(1, addr));
      kind = '{1, 0, 0, 0};
      send(masked_line(1, addr, kind));
      kind = '{0, 2, 1, 2};
      send(masked_line(1, addr, kind));
      wait_fab(200);
      l3_hold = 1'b0;
      for (int k = 0; k < l3_pool; k++)
        credit_due.push_back(clu_cycle);
      wait_delivered(3000, "complete line");
    end

    // round-robin over the complete slots of bank 0
    slot_order();

    // timeout drops, with T written in the first cycle after a fab reset so
    // that the tick count starts from zero
    fab_reset_cycle(1'b0, 40, 0, 1'b1);
    restore_windows(64);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k <= s; k++) begin
        kind = '{1, 0, 2, 0};
        send(masked_line(s, window_line(50 + s, k), kind));
      end
    begin
      bit [33:0] two_writers = window_line(58, 1);
      bit [33:0] quick = window_line(59, 1);
      kind = '{1, 1, 0, 0};
      send(masked_line(1, two_writers, kind));
      kind = '{0, 0, 1, 0};
      send(masked_line(2, quick, kind));
      wait_fab(20);
      kind = '{0, 1, 1, 0};
      send(masked_line(3, two_writers, kind));
      kind = '{1, 1, 0, 1};
      send(masked_line(0, quick, kind));
    end

    // the completing write queued behind a conflicting line on its own
    // port: A times out, B goes in, and A's last write starts a new line
    begin
      bit [33:0] a = window_line(60, 5);
      bit [33:0] b = window_line(60, 5 + num_banks);
      kind = '{2, 2, 0, 0};
      send(masked_line(0, a, kind));
      send(full_line(0, b));
      kind = '{0, 0, 2, 2};
      send(masked_line(0, a, kind));
    end
    wait_fab(3 * 40 * 3 + 200);
    wait_delivered(1000, "timeouts");
    wait_fab(3 * 40 + 100);
    model.tick($realtime);
    collect_model_faults();
    if (model.held_lines() > 0)
      fail($sformatf("bench: %0d lines still held after the timeouts", model.held_lines()));
    ahb_expect_model(REG_DROP_COUNT, "DROP_COUNT after timeouts");

    // a first write dropped at the lookup of a second one
    fab_reset_cycle(1'b0, 4, 0, 1'b1);
    restore_windows(64);
    drop_at_lookup();

    // T lowered while the tick count runs: a line written after the change
    // must go within 3T + 64 cycles
    ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);
    wait_fab(300);
    ahb_write(REG_LINE_TIMEOUT, 40);
    kind = '{1, 0, 0, 0};
    send(masked_line(2, window_line(61, 9), kind));
    wait_fab(3 * 40 + 64 + 60);
    model.tick($realtime);
    ahb_expect_model(REG_DROP_COUNT, "DROP_COUNT after LINE_TIMEOUT was lowered");
    ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);
    timeout_off();
    drop_every_slot();
    drop_after_long_write();
    ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);

    wait_doorbells(2000, "conflict");
    check_counters("conflict");
  endtask

  // With T at 0 an incomplete line A is never dropped, and B, in the same
  // slot behind it, waits. T then switched on from 0 with the tick count of
  // a long timeout still running must drop A within 3T + 64 cycles.
  task automatic timeout_off();
    int        kind [4];
    bit [33:0] a = window_line(62, 3);
    bit [33:0] b = window_line(62, 3 + num_banks);
    int        received_before;
    wait_fab(700);
    ahb_write(REG_LINE_TIMEOUT, 0);
    kind = '{2, 0, 0, 1};
    send(masked_line(3, a, kind));
    send(full_line(3, b));
    wait_ports(200, "timeout off");
    received_before = lines_received;
    wait_fab(3 * 40 + 64 + 400);
    model.tick($realtime);
    collect_model_faults();
    ahb_expect_model(REG_DROP_COUNT, "DROP_COUNT with LINE_TIMEOUT at 0");
    if (lines_received != received_before)
      fail("timeout off: a line left while its slot was held by an incomplete line");
    ahb_write(REG_LINE_TIMEOUT, 40);
    wait_fab(3 * 40 + 64 + 60);
    model.tick($realtime);
    ahb_expect_model(REG_DROP_COUNT, "DROP_COUNT after LINE_TIMEOUT was set from 0");
    wait_delivered(400, "timeout off");
    ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);
  endtask

  // An incomplete line in every slot of every bank, with T = 40. Every one
  // must be dropped and none may leave.
  task automatic drop_every_slot();
    int kind [4];
    int received_before = lines_received;
    ahb_write(REG_LINE_TIMEOUT, 40);
    wait_fab(100);
    kind = '{1, 0, 0, 0};
    for (int mailbox = 0; mailbox < 64; mailbox++)
      for (int bank = 0; bank < num_banks; bank++) begin
        int offset = ((bank - mailbox) % num_banks + num_banks) % num_banks + num_banks * 8;
        send(masked_line((mailbox * num_banks + bank) % 4, window_line(mailbox, offset), kind));
      end
    wait_ports(2000, "every slot");
    wait_fab(3 * 40 + 64 + 60);
    model.tick($realtime);
    collect_model_faults();
    ahb_expect_model(REG_DROP_COUNT, "DROP_COUNT after a line in every slot");
    if (lines_received != received_before)
      fail($sformatf("every slot: %0d incomplete lines left the stash port", lines_received - received_before));
  endtask

  // A second write to an incomplete line, started before 2T and with gaps
  // of 36 cycles between its beats, so that it holds the line through its
  // third and fourth ticks. The line must still go within 3T + 64 cycles
  // of its first write, right after the second write ends. The model has
  // no exact drop time, so the bench judges the line itself.
  task automatic drop_after_long_write();
    bit [33:0]   x = window_line(63, 17);
    ingress_item first = full_line(1, x);
    ingress_item second = full_line(1, x);
    bit [31:0]   count_before;
    bit [31:0]   after;
    real         t_first;
    model.set_directed(x);
    ahb_read(REG_DROP_COUNT, count_before);
    first.beats   = 1;
    first.strb[0] = 16'h0F0F;
    second.strb[0] = 16'h0000;
    second.strb[1] = 16'hF0F0;
    second.strb[2] = 16'h0000;
    second.strb[3] = 16'h0000;
    for (int beat = 1; beat < 4; beat++)
      second.hold[beat] = 36;
    send(first);
    after_line(first, 0, 1'b0);
    t_first = $realtime;
    wait_fab(60);
    send(second);
    while ($realtime < t_first + (3.0 * 40 + 64 + 24) * fab_period)
      @(posedge fab_clk);
    if (!second.taken)
      fail("long write: the second write was not taken in time");
    ahb_read(REG_DROP_COUNT, after);
    if (((after - count_before) & 16'hFFFF) != 1)
      fail($sformatf("long write: %0d drops by 3T + 64 cycles after the first write, 1 expected",
                     (after - count_before) & 16'hFFFF));
    model.drop_count += (after - count_before) & 16'hFFFF;
    wait_fab(300);
    if (directed_seen[x].size() != 0)
      fail("long write: the incomplete line left the stash port");
  endtask

  // Port 0 writes beat 0 of X in full, port 1 writes its low half k cycles
  // later, then port 0 writes beats 1 to 3, with T at 4. Whether the first
  // write is dropped before the second looks it up is timing, so each of
  // the outcomes below is legal; the dropped bytes must never come back.
  task automatic drop_at_lookup();
    for (int k = 0; k <= 16; k++) begin
      bit [33:0]   x = window_line(40 + k % 8, 500 + k);
      ingress_item first = full_line(0, x);
      ingress_item second = full_line(1, x);
      ingress_item third = full_line(0, x);
      bit [31:0]   count_before;
      bit [31:0]   after;
      int          drops;
      model.set_directed(x);
      ahb_read(REG_DROP_COUNT, count_before);
      first.beats = 1;
      second.beats = 1;
      second.strb[0] = 16'h00FF;
      third.strb[0] = 16'h0000;
      send(first);
      after_line(first, k, 1'b0);
      send(second);
      after_line(second, 0, 1'b0);
      send(third);
      wait_ports(200, "drop at lookup");
      wait_fab(160);
      ahb_read(REG_DROP_COUNT, after);
      drops = (after - count_before) & 16'hFFFF;
      model.drop_count += drops;
      if (directed_seen[x].size() > 1) begin
        fail($sformatf("drop at lookup, %0d cycles: line left %0d times", k, directed_seen[x].size()));
      end else if (directed_seen[x].size() == 1) begin
        line_data_t got = directed_seen[x][0];
        bit [63:0]  high = got[0][127:64];
        if (got[3:1] != third.data[3:1] || got[0][63:0] != second.data[0][63:0])
          fail($sformatf("drop at lookup, %0d cycles: line 0x%09h left with wrong bytes", k, x));
        else if (!(high == first.data[0][127:64] && drops == 0) && !(high == 0 && drops == 1))
          fail($sformatf("drop at lookup, %0d cycles: beat 0 high half %016h with %0d drops", k, high, drops));
      end else if (drops < 2 || drops > 3) begin
        fail($sformatf("drop at lookup, %0d cycles: line not delivered with %0d drops", k, drops));
      end
    end
  endtask

  // Offset of a line of the mailbox in the given bank
  function automatic int bank_offset(int mailbox, int bank, int layer);
    return ((bank - mailbox) % num_banks + num_banks) % num_banks + num_banks * layer;
  endfunction

  function automatic bit same_order(int first [$], int second [$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string slot_list(int slots [$]);
    string text = "";
    foreach (slots[i])
      text = {text, $sformatf(" %0d", slots[i])};
    return text;
  endfunction

  // Search direction of the bank's slot order: 0 until a round has shown
  // it, then 1 upwards or -1 downwards
  int slot_direction = 0;

  // Lines in the given slots of bank 0 complete behind a crossing FIFO
  // filled from the other banks, then leave once credits return. They must
  // leave in round-robin order of slot from last_slot, the slot of the last
  // bank 0 line to leave. The direction of the search is not specified, so
  // either is taken, but every round must keep to the one seen first.
  task automatic slot_round(int slots [$], int layer, ref int last_slot);
    int outstanding;
    int slot_of [bit [33:0]];
    int upward [$];
    int downward [$];
    int seen [$];
    int direction;

    // FIFO filled from banks 1 and up
    l3_hold = 1'b1;
    l3_return_after = 1 << 30;
    wait_clu(l3_delay + 4);
    outstanding = credits_given - lines_started;
    for (int k = 0; k < outstanding + 24; k++) begin
      int bank = 1 + k % (num_banks - 1);
      int mailbox = k / (num_banks - 1);
      send_full(k % 4, mailbox, bank_offset(mailbox, bank, layer));
    end
    wait_ports(1000, "slot order");
    wait_fab(100);

    // bank 0 lines, highest slot first
    order_seen.delete();
    order_watch = 1'b1;
    for (int k = slots.size() - 1; k >= 0; k--) begin
      bit [33:0] addr = window_line(slots[k], bank_offset(slots[k], 0, layer));
      slot_of[addr] = slots[k];
      send(full_line(k % 4, addr));
    end
    wait_ports(400, "slot order");
    wait_fab(60);
    foreach (order_seen[i])
      if (slot_of.exists(order_seen[i]))
        seen.push_back(slot_of[order_seen[i]]);
    if (seen.size() > 0)
      fail($sformatf("bench: slot order: %0d lines of bank 0 left while credits were held", seen.size()));

    // credits back
    l3_hold = 1'b0;
    for (int k = 0; k < l3_pool; k++)
      credit_due.push_back(clu_cycle);
    wait_delivered(3000, "slot order");
    order_watch = 1'b0;
    seen.delete();
    foreach (order_seen[i])
      if (slot_of.exists(order_seen[i]))
        seen.push_back(slot_of[order_seen[i]]);

    // round-robin order from last_slot
    upward = slots;
    upward.sort();
    for (int k = 0; k < slots.size(); k++) begin
      if (upward[0] > last_slot)
        break;
      upward.push_back(upward.pop_front());
    end
    for (int k = upward.size() - 1; k >= 0; k--)
      downward.push_back(upward[k]);

    direction = 0;
    if (same_order(seen, upward) && slot_direction != -1)
      direction = 1;
    else if (same_order(seen, downward) && slot_direction != 1)
      direction = -1;
    $display("slot order of bank 0 from slot %0d:%s", last_slot, slot_list(seen));
    if (direction == 0)
      fail($sformatf("bank 0 lines left in slot order%s after slot %0d, round-robin gives%s or%s",
                     slot_list(seen), last_slot, slot_list(upward), slot_list(downward)));
    else if (slot_direction == 0)
      slot_direction = direction;
    if (seen.size() > 0)
      last_slot = seen[seen.size() - 1];
  endtask

  // A lone line in slot 21 is the last pick of bank 0 before the rounds.
  // Each round holds slots just above the last pick, further up and below
  // it, so that a search from any slot but the next one, as with one bit of
  // that slot inverted or a slot skipped, gives another order.
  task automatic slot_order();
    int last_slot = 21;
    int first [$] = '{22, 23, 25, 30, 40, 2, 9};
    int second [$] = '{8, 10, 11, 13, 33, 60};
    send_full(0, last_slot, bank_offset(last_slot, 0, 2));
    wait_delivered(400, "slot order");
    slot_round(first, 3, last_slot);
    slot_round(second, 4, last_slot);
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic unmatched_lines(int port, int count, bit single_beat);
    for (int k = 0; k < count; k++) begin
      ingress_item item = full_line(port, UNMATCHED_LINE + k);
      if (single_beat)
        item.beats = 1;
      send(item);
    end
  endtask

  // Windows 6, 9, 14 and so on, two in each group of eight, are moved
  // onto window 1. Lines from every port must go to the lowest enabled
  // one as the lower ones are disabled in turn.
  task automatic window_priority();
    bit [33:0] base = model.window_base(1) & ~34'hFFF;
    int        stacked [$];
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    for (int group = 0; group < 8; group++) begin
      if (group > 0)
        stacked.push_back(8 * group + 1);
      stacked.push_back(8 * group + 6);
    end
    wait_delivered(1000, "window priority");
    foreach (stacked[i]) begin
      int window = stacked[i];
      addrs.push_back(12'(16 * window + 12));
      values.push_back(32'h0);
      addrs.push_back(12'(16 * window));
      values.push_back({base[25:0], 6'h0});
      addrs.push_back(12'(16 * window + 4));
      values.push_back({24'b0, base[33:26]});
      addrs.push_back(12'(16 * window + 8));
      values.push_back(32'h0000_0FFF);
      addrs.push_back(12'(16 * window + 12));
      values.push_back(32'h1);
    end
    ahb_write_burst(addrs, values);
    for (int step = 0; step < 4; step++) begin
      int winner = (step == 0) ? 1 : stacked[step - 1];
      int seen_before = db_seen[winner];
      for (int k = 0; k < 8; k++)
        send(full_line(k % 4, base + 34'(600 + 16 * step + k)));
      wait_delivered(1000, "window priority");
      wait_doorbells(400, "window priority");
      if (db_seen[winner] == seen_before)
        fail($sformatf("window priority: no doorbell for mailbox %0d, the lowest window enabled", winner));
      addrs.delete();
      values.delete();
      addrs.push_back(12'(16 * winner + 12));
      values.push_back(32'h0);
      ahb_write_burst(addrs, values);
    end
    stacked.push_back(1);
    foreach (stacked[i]) begin
      addrs.delete();
      values.delete();
      addrs.push_back(12'(16 * stacked[i] + 12));
      values.push_back(32'h0);
      ahb_write_burst(addrs, values);
      program_windows(stacked[i], 1);
    end
  endtask

  task automatic run_config();
    bit [31:0] value;
    int        taken_before;
    l3_pool  = 16;
    l3_delay = 2;
    db_mode  = 0;

    // window disabled while idle: its lines are discarded
    ahb_write(12'(16 * 10 + 12), 0);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k <= p; k++)
        send_full(p, 10, 20 + k);
    wait_delivered(400, "disabled window");
    for (int p = 0; p < 4; p++)
      ahb_expect_model(REG_DISCARD + 12'(4 * p), $sformatf("DISCARD[%0d]", p));

    // moved and enabled again; the old place no longer matches
    begin
      bit [33:0] old_line = window_line(10, 21);
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      bit [33:0] base = window_area + (34'd70 << 14);
      addrs  = '{12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC};
      values = '{{base[25:0], 6'h3F}, {24'b0, base[33:26]}, 32'h0000_00FF, 32'h1};
      ahb_write_burst(addrs, values);
      for (int k = 0; k < 4; k++)
        ahb_expect_model(12'h0A0 + 12'(4 * k), "window 10");
      send(full_line(3, old_line));
      for (int k = 0; k < 6; k++)
        send_full(k % 4, 10, 250 + k);
    end

    // overlapping windows: window 20 also covers window 3, which wins
    begin
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      bit [33:0] base = window_area + (34'd3 << 14);
      wait_delivered(1000, "window 10 moved");
      addrs  = '{12'h14C, 12'h140, 12'h144, 12'h148, 12'h14C};
      values = '{32'h0, {base[25:0], 6'h0}, {24'b0, base[33:26]}, 32'h0000_7FFF, 32'h1};
      ahb_write_burst(addrs, values);
      for (int k = 0; k < 8; k++)
        send_slot(3, 17 * k);
      for (int k = 0; k < 8; k++)
        send(full_line(2, base + 34'h1000 + 34'(4 * k)));
      wait_delivered(1000, "overlapping windows");
      wait_doorbells(400, "overlapping windows");
      if (db_seen[20] == 0 || db_seen[3] == 0)
        fail("overlapping windows: no doorbell for mailbox 3 or 20");
      addrs  = '{12'h14C};
      values = '{32'h0};
      ahb_write_burst(addrs, values);
      program_windows(20, 1);
    end

    window_priority();

    // a single-line window (mask 0)
    begin
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      bit [33:0] base = window_area + (34'd80 << 14) + 34'd5;
      addrs  = '{12'h1EC, 12'h1E0, 12'h1E4, 12'h1E8, 12'h1EC};
      values = '{32'h0, {base[25:0], 6'h0}, {24'b0, base[33:26]}, 32'h0, 32'h1};
      ahb_write_burst(addrs, values);
      send(full_line(0, base));
      send(full_line(1, base + 1));
      wait_delivered(400, "single-line window");
      addrs  = '{12'h1EC};
      values = '{32'h0};
      ahb_write_burst(addrs, values);
      program_windows(30, 1);
    end

    // budget at zero holds the port; a refill lets exactly that many lines in
    ahb_write(REG_BUDGET_EN, 32'h2);
    wait_fab(3);
    taken_before = ing_lines_taken[1];
    unmatched_lines(1, 10, 1'b1);
    wait_fab(60);
    if (ing_lines_taken[1] != taken_before)
      fail($sformatf("port 1 took %0d lines with no allowance", ing_lines_taken[1] - taken_before));
    ahb_write(REG_BUDGET + 12'h4, 3);
    wait_fab(60);
    if (ing_lines_taken[1] - taken_before != 3)
      fail($sformatf("port 1 took %0d lines on an allowance of 3", ing_lines_taken[1] - taken_before));
    ahb_expect_model(REG_BUDGET + 12'h4, "BUDGET[1]");
    ahb_write(REG_BUDGET_EN, 32'h0);
    wait_ports(200, "budget");

    // charge and refill in one cycle: single-beat lines charge on every
    // cycle while refills land at varied spacing
    ahb_write(REG_BUDGET + 12'h8, 40);
    ahb_write(REG_BUDGET_EN, 32'h4);
    wait_fab(3);
    taken_before = ing_lines_taken[2];
    unmatched_lines(2, 400, 1'b1);
    wait_fab(10);
    for (int k = 0; k < 60; k++) begin
      ahb_write(REG_BUDGET + 12'h8, 1 + k % 3);
      wait_fab(rand_below(3));
    end
    wait_fab(100);
    begin
      int granted = 40;
      for (int k = 0; k < 60; k++)
        granted += 1 + k % 3;
      if (ing_lines_taken[2] - taken_before != granted)
        fail($sformatf("port 2 took %0d lines on an allowance of %0d", ing_lines_taken[2] - taken_before,
                       granted));
      $display("budget: port 2 took %0d lines on an allowance of %0d", ing_lines_taken[2] - taken_before,
               granted);
    end
    ahb_expect_model(REG_BUDGET + 12'h8, "BUDGET[2]");
    ahb_write(REG_BUDGET_EN, 32'h0);
    wait_ports(1000, "budget");

    // no charge while disabled, saturation at 65535
    ahb_write(REG_BUDGET + 12'h8, 5);
    unmatched_lines(2, 20, 1'b0);
    wait_ports(400, "budget");
    ahb_expect_model(REG_BUDGET + 12'h8, "BUDGET[2]");
    ahb_write(REG_BUDGET + 12'hC, 32'hFFFF);
    ahb_write(REG_BUDGET + 12'hC, 32'h1_FFFF);
    ahb_expect(REG_BUDGET + 12'hC, 32'hFFFF, "BUDGET[3] saturated");

    // budget on delivered lines
    ahb_write(REG_BUDGET + 12'h0, 5);
    ahb_write(REG_BUDGET_EN, 32'h1);
    wait_fab(3);
    taken_before = ing_lines_taken[0];
    for (int k = 0; k < 8; k++)
      send_full(0, 12, 300 + k);
    wait_fab(200);
    if (ing_lines_taken[0] - taken_before != 5)
      fail($sformatf("port 0 took %0d lines on an allowance of 5", ing_lines_taken[0] - taken_before));
    ahb_write(REG_BUDGET + 12'h0, 3);
    wait_delivered(600, "budget");
    ahb_write(REG_BUDGET_EN, 32'h0);

    // thresholds changed and counts read under traffic
    db_mode = 1;
    db_ready_percent = 60;
    for (int m = 0; m < 8; m++)
      set_doorbell(m, 8, 0);
    for (int k = 0; k < 500; k++)
      send_full(k % 4, k % 8, 400 + k / 8);
    for (int round = 0; round < 24; round++) begin
      int mailbox = round % 8;
      int thresholds [6] = '{8, 7, 16, 15, 1, 3};
      ahb_transfer req;
      set_doorbell(mailbox, thresholds[round % 6], 0);
      ahb_expect(REG_DB_CFG + 12'(4 * mailbox), thresholds[round % 6], "DB_CFG under traffic");
      count_watch_mailbox = (mailbox + 3) % 8;
      count_watch_low  = model.unreported(count_watch_mailbox);
      count_watch_high = count_watch_low;
      count_watch = 1'b1;
      req = ahb_post(REG_DB_COUNT + 12'(4 * count_watch_mailbox), 1'b0, '0, 1'b0);
      ahb_wait(req);
      count_watch = 1'b0;
      if (req.error)
        fail("DB_COUNT read under traffic answered ERROR");
      else if (int'(req.rdata) < count_watch_low || int'(req.rdata) > count_watch_high + 1)
        fail($sformatf("DB_COUNT[%0d] read %0d under traffic, count was %0d to %0d",
                       count_watch_mailbox, req.rdata, count_watch_low, count_watch_high));
      wait_fab(10 + rand_below(30));
    end
    wait_delivered(8000, "thresholds under traffic");
    db_mode = 0;
    for (int m = 0; m < 8; m++)
      set_doorbell(m, 1, 0);
    wait_doorbells(1000, "config");
    check_db_counts(0, 64, "config");
    check_counters("config");
  endtask

  // ==========================================================================
  // Run: doorbell
  // ==========================================================================
  task automatic doorbell_timeout(int mailbox, int threshold, int timeout, int lines);
    real counted;
    int  seen_before = db_seen[mailbox];
    set_doorbell(mailbox, threshold, timeout);
    for (int k = 0; k < lines; k++)
      send_slot(mailbox, 500 + 8 * timeout + k);
    wait_delivered(400, "doorbell timeout");
    counted = stash_last_line_time;
    while (db_seen[mailbox] == seen_before && $realtime < counted + (16.0 * timeout + 40.0) * clu_period)
      @(posedge clu_clk);
    if (db_seen[mailbox] == seen_before)
      fail($sformatf("no doorbell for mailbox %0d within %0d ticks of timeout %0d", mailbox, timeout + 2, timeout));
    else if (db_last_time[mailbox] > counted + (16.0 * timeout + 6.0) * clu_period)
      fail($sformatf("doorbell of mailbox %0d with timeout %0d came %0.1f cycles after its line", mailbox,
                     timeout, (db_last_time[mailbox] - counted) / clu_period));
    set_doorbell(mailbox, 1, 0);
  endtask

  // A timeout written to a mailbox whose oldest line has already waited
  // longer: the doorbell is loaded within 64 cycles of the write's end
  task automatic doorbell_overdue(int mailbox, int timeout);
    int  seen_before = db_seen[mailbox];
    real written;
    set_doorbell(mailbox, 0, timeout);
    written = $realtime;
    while (db_seen[mailbox] == seen_before && $realtime < written + 400.0 * clu_period)
      @(posedge clu_clk);
    if (db_seen[mailbox] == seen_before)
      fail($sformatf("no doorbell for mailbox %0d within 400 cycles of an overdue timeout %0d", mailbox, timeout));
    else if (db_last_time[mailbox] > written + 68.0 * clu_period)
      fail($sformatf("doorbell of mailbox %0d came %0.1f cycles after an overdue timeout %0d was written",
                     mailbox, (db_last_time[mailbox] - written) / clu_period, timeout));
  endtask

  task automatic run_doorbell();
    int accept_delays [] = '{15, 16, 17, 32};
    int held_mailboxes [] = '{12, 28, 44, 60};
    l3_pool  = 16;
    l3_delay = 2;
    db_mode  = 0;

    // by count
    set_doorbell(3, 4, 0);
    for (int k = 0; k < 10; k++)
      send_slot(3, k);
    wait_delivered(600, "doorbell count");
    wait_clu(40);
    check_db_counts(3, 1, "doorbell count");
    if (model.unreported(3) >= 4)
      fail($sformatf("mailbox 3 with threshold 4: %0d of 10 lines unreported", model.unreported(3)));

    // by timeout
    doorbell_timeout(5, 0, 1, 1);
    doorbell_timeout(5, 0, 3, 1);
    doorbell_timeout(6, 0, 10, 2);
    doorbell_timeout(7, 5, 6, 2);

    // both off: lines are counted and never reported until a threshold is set
    set_doorbell(8, 0, 0);
    for (int k = 0; k < 5; k++)
      send_slot(8, k);
    wait_delivered(600, "doorbell off");
    wait_clu(300);
    check_db_counts(8, 1, "doorbell off");

    // The oldest line has waited more than 255 ticks when a timeout of 255
    // is written, so the mailbox is due at once and must not wait a further
    // 255 ticks.
    wait_clu(16 * 256 - 300 + 40);
    doorbell_overdue(8, 255);
    set_doorbell(8, 1, 0);
    wait_doorbells(200, "doorbell off");
    set_doorbell(3, 1, 0);

    // stalls with many mailboxes pending
    db_mode = 1;
    db_ready_percent = 25;
    for (int m = 10; m < 26; m++)
      set_doorbell(m, 1 + m % 3, 0);
    for (int k = 0; k < 320; k++)
      send_full(k % 4, 10 + k % 16, 600 + k / 16);
    wait_delivered(8000, "doorbell stalls");
    db_mode = 0;
    for (int m = 10; m < 26; m++)
      set_doorbell(m, 1, 0);
    wait_doorbells(1000, "doorbell stalls");

    // a long stall: the stash port holds mailbox 9 at 255 unreported lines
    db_mode = 2;
    for (int k = 0; k < 300; k++)
      send_slot(9, 2000 + k);
    wait_stash_quiet(300, 6000, "long stall");
    if (model.unreported(9) != 255)
      fail($sformatf("mailbox 9 has %0d unreported lines in a long stall, 255 expected",
                     model.unreported(9)));
    check_db_counts(9, 1, "long stall");
    db_mode = 0;
    wait_delivered(4000, "long stall");
    wait_doorbells(1000, "long stall");
    if (model.unreported(9) != 0)
      fail($sformatf("mailbox 9 left %0d lines unreported", model.unreported(9)));

    // accepted a set number of clu_clk edges after the loading edge
    // Each mailbox is visited once in 16 cycles, so delays of 16 and 32 put
    // the handshake at the next visit of the mailbox held in the register,
    // one mailbox in each lane.
    db_mode = 3;
    foreach (held_mailboxes[m])
      foreach (accept_delays[i]) begin
        db_accept_after = accept_delays[i];
        for (int k = 0; k < 12; k++) begin
          send_slot(held_mailboxes[m], 2400 + 16 * i + k);
          wait_fab(6);
        end
        wait_delivered(1000, "doorbell held");
        wait_doorbells(1000, "doorbell held");
      end
    db_mode = 0;

    check_db_counts(0, 64, "doorbell");
    check_counters("doorbell");
  endtask

  // ==========================================================================
  // Run: doorbell_neighbour
  // ==========================================================================
  // Mailbox 4 is pending at each of its visits while mailbox 5, visited in
  // the next cycle, waits for its own doorbell.
  task automatic run_doorbell_neighbour();
    int  seen_before = db_seen[5];
    real delay;
    l3_pool  = 16;
    l3_delay = 2;
    db_mode  = 0;

    fork
      for (int k = 0; k < 40; k++) begin
        send_full(k % 2, 4, k);
        wait_fab(8);
      end
      begin
        wait_fab(60);
        send_full(2, 5, 0);
      end
    join
    wait_delivered(1000, "doorbell neighbour");
    wait_doorbells(1000, "doorbell neighbour");

    if (db_seen[5] == seen_before || db_last_time[5] < line_counted[5]) begin
      fail("doorbell neighbour: no doorbell for mailbox 5 after its line was counted");
    end else begin
      delay = (db_last_time[5] - line_counted[5]) / clu_period;
      $display("doorbell neighbour: mailbox 5 loaded %0.1f cycles after its line was counted", delay);
      if (delay > 64.01)
        fail($sformatf("doorbell of mailbox 5 loaded %0.1f cycles after its line was counted, 64 allowed",
                       delay));
    end
    check_db_counts(4, 2, "doorbell neighbour");
    check_counters("doorbell neighbour");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int traffic_offset = 0;

  // Random traffic: full lines, and pairs of partial writes from one port
  function automatic void random_traffic(int lines);
    int kind [4];
    for (int k = 0; k < lines; k++) begin
      int mailbox = rand_below(48);
      int port = slot_port(mailbox, 3000 + traffic_offset);
      bit [33:0] addr = window_line(mailbox, 3000 + traffic_offset);
      traffic_offset = (traffic_offset + 1) % 1000;
      if (rand_below(4) == 0) begin
        kind = '{1, 2, 0, 1};
        send(masked_line(port, addr, kind));
        kind = '{2, 0, 2, 1};
        send(masked_line(port, addr, kind));
      end else begin
        send(full_line(port, addr));
      end
    end
  endfunction

  // One line for each port that waits at the port through the reset
  function automatic void first_cycle_lines();
    for (int p = 0; p < 4; p++) begin
      ingress_item item = full_line(p, UNMATCHED_LINE + 34'(16 * p));
      item.beats = 1;
      item.force_start = 1'b1;
      ing_queue[p].push_front(item);
    end
  endfunction

  // A fab reset of the minimum length, with accesses waiting on every port
  // for the first cycle after it. With the clu reset too, order gives the
  // releases: 0 fab first, 1 clu first, 2 together.
  task automatic fab_reset_cycle(bit with_clu, bit [31:0] marker, int order = 0, bit keep_marker = 1'b0,
                                 int credit_offset = -1);
    ahb_transfer req;
    ing_hold = 4'hF;
    fab_reset_assert();
    if (credit_offset >= 0)
      credit_due.push_back(clu_cycle + credit_offset);
    if (with_clu)
      clu_reset_assert();
    first_cycle_lines();
    hold_reset(RESET_CYCLES);
    req = ahb_post(REG_LINE_TIMEOUT, 1'b1, marker, 1'b0);
    req.waits_expected = -1;
    if (!with_clu) begin
      fab_reset_release();
    end else begin
      case (order)
        0: begin
          fab_reset_release();
          clu_reset_release();
        end
        1: begin
          clu_reset_release();
          fab_reset_release();
        end
        default: begin
          fab_release_request = 1'b1;
          clu_release_request = 1'b1;
          while (fab_release_request || clu_release_request)
            @(posedge fab_clk);
        end
      endcase
    end
    ahb_wait(req);
    if (req.error)
      fail("AHB write in the first cycle after fab reset answered ERROR");
    wait_fab(20);
    ahb_expect(REG_LINE_TIMEOUT, marker, "LINE_TIMEOUT written in the first cycle after reset");
    for (int p = 0; p < 4; p++)
      ahb_expect(REG_DISCARD + 12'(4 * p), 1, $sformatf("DISCARD[%0d] after a first-cycle line", p));
    if (!keep_marker)
      ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic expect_status_in_reset();
    bit [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[31:2] != 0 || !value[0])
      fail($sformatf("STATUS reads 0x%08h in clu reset", value));
  endtask

  // A clu reset of the minimum length. The L3 grants four credits from the
  // first cycle after it and returns none until four lines have arrived.
  task automatic clu_reset_cycle(bit check_first_credit);
    ahb_transfer req;
    int received;
    clu_reset_assert();
    wait_fab(8);
    req = ahb_post(REG_DB_CFG + 12'h4, 1'b0, '0, 1'b0);
    ahb_wait(req);
    if (!req.error)
      fail("DB_CFG read in clu reset did not answer ERROR");
    expect_status_in_reset();
    if (check_first_credit) begin
      for (int k = 0; k < 6; k++)
        send_slot(60 + k % 2, 3500 + traffic_offset + k);
      traffic_offset += 8;
    end
    hold_reset(RESET_CYCLES);
    l3_pool = check_first_credit ? 4 : 16;
    l3_hold = check_first_credit;
    l3_return_after = lines_received + 4;
    received = lines_received;
    clu_reset_release();
    if (check_first_credit) begin
      int left = 300;
      while (lines_received - received < 4 && left > 0) begin
        @(posedge clu_clk);
        left--;
      end
      if (lines_received - received < 4)
        fail($sformatf("clu reset: %0d lines on 4 credits granted from the first cycle",
                       lines_received - received));
    end
    if (check_first_credit) begin
      l3_hold = 1'b0;
      for (int k = 0; k < 16; k++)
        credit_due.push_back(clu_cycle);
      l3_pool = 16;
    end
    wait_fab(20);
    ahb_expect(REG_DB_CFG + 12'h4, 32'h1, "DB_CFG after clu reset");
  endtask

  // Wait for a line's last ingress beat, then a number of cycles
  task automatic after_line(ingress_item item, int cycles, bit clu_cycles);
    int left = 200;
    while (!item.taken && left > 0) begin
      @(posedge fab_clk);
      left--;
    end
    if (!item.taken)
      fail("bench: reference line never taken");
    if (clu_cycles)
      wait_clu(cycles);
    else
      wait_fab(cycles);
  endtask

  task automatic restore_windows(int count);
    ing_hold = 4'hF;
    program_windows(0, count);
    ing_hold = 4'h0;
  endtask

  // Resets at every cycle of one line's way from ingress to the stash port
  task automatic reset_sweep(int kind);
    for (int k = 0; k < 22; k++) begin
      ingress_item item = full_line(k % 4, window_line(k % 4, 2000 + 8 * kind + k));
      ingress_item second = full_line((k + 1) % 4, window_line(4 + k % 4, 2000 + 8 * kind + k));
      send(item);
      if (k % 2)
        send(second);
      after_line(item, k, kind == 1);
      case (kind)
        0: begin
          fab_reset_cycle(1'b0, 32'h100 + k);
          restore_windows(16);
        end
        1: clu_reset_cycle(1'b0);
        default: begin
          fab_reset_cycle(1'b1, 32'h200 + k, k % 3);
          restore_windows(16);
        end
      endcase
      for (int n = 0; n < 3; n++)
        send_full(n, 8 + n, 2200 + 100 * kind + 4 * k + n);
      wait_delivered(1000, "reset sweep");
    end
  endtask

  // A complete line waits in the crossing FIFO with no credit, a fab reset
  // flushes it, and one credit comes k cycles after the reset starts. The
  // flushed line must never leave; the next line written leaves once. A
  // credit up to eight cycles before the reset may start the waiting line,
  // which must then leave whole and unchanged.
  task automatic flush_credit_race();
    l3_hold = 1'b1;
    l3_return_after = 1 << 30;
    wait_clu(l3_delay + 4);
    for (int k = credits_given - lines_started; k > 0; k--)
      send_slot(2, 3200 + k);
    wait_delivered(1000, "flush race");
    for (int k = -8; k <= 48; k++) begin
      ingress_item queued = full_line((k + 8) % 4, window_line(0, 3300 + k));
      int          received_before;
      int          received;
      send(queued);
      after_line(queued, 30, 1'b0);
      received_before = lines_received;
      if (k < 0) begin
        credit_due.push_back(clu_cycle);
        wait_clu(-k - 1);
        fab_reset_cycle(1'b0, 32'h500 + k, 0, 1'b0);
      end else begin
        fab_reset_cycle(1'b0, 32'h500 + k, 0, 1'b0, k);
      end
      restore_windows(4);
      if (k < 0)
        credit_due.push_back(clu_cycle);
      send_full((k + 9) % 4, 1, 3300 + k);
      wait_fab(120);
      received = lines_received - received_before;
      if ((received != 1 && (k >= 0 || received != 2)) || model.missing_lines() != 0) begin
        string outcome = "the new line among them";
        if (model.missing_lines() != 0)
          outcome = "the new line held";
        fail($sformatf("flush with a credit %0d cycles after fab reset: %0d lines left, %s", k,
                       received, outcome));
        credit_due.push_back(clu_cycle);
        wait_delivered(400, "flush race");
      end
      while (credits_given - lines_started > 0) begin
        send_slot(3, 3400 + credits_given);
        wait_delivered(400, "flush race");
      end
    end
    l3_hold = 1'b0;
    for (int k = 0; k < l3_pool; k++)
      credit_due.push_back(clu_cycle);
    restore_windows(64);
  endtask

  task automatic run_reset_fab();
    l3_pool  = 16;
    l3_delay = 3;
    db_mode  = 1;
    db_ready_percent = 80;

    // in mid-traffic
    for (int round = 0; round < 4; round++) begin
      random_traffic(120);
      wait_fab(60 + rand_below(200));
      fab_reset_cycle(1'b0, 32'h1000 + round);
      restore_windows(64);
      random_traffic(40);
      wait_delivered(4000, "fab reset in traffic");
    end

    reset_sweep(0);
    restore_windows(64);
    flush_credit_race();
    db_mode = 0;
    wait_doorbells(1000, "fab reset");
    check_counters("fab reset");
    check_db_counts(0, 64, "fab reset");
  endtask

  task automatic run_reset_clu();
    l3_pool  = 16;
    l3_delay = 3;
    db_mode  = 1;
    db_ready_percent = 80;

    // in mid-traffic, with a full line of credits checked after release
    for (int round = 0; round < 4; round++) begin
      random_traffic(120);
      wait_fab(60 + rand_below(200));
      clu_reset_cycle(1'b1);
      random_traffic(30);
      wait_delivered(4000, "clu reset in traffic");
    end

    // an access to a clu register that the reset meets
    for (int k = 0; k < 6; k++) begin
      ahb_transfer req = ahb_post(REG_DB_CFG + 12'(4 * k), 1'b1, 32'h0305, 1'b0);
      wait_fab(k);
      clu_reset_assert();
      ahb_wait(req);
      hold_reset(RESET_CYCLES);
      clu_reset_release();
      wait_fab(20);
      ahb_expect(REG_DB_CFG + 12'(4 * k), 32'h1, "DB_CFG after a reset during its write");
    end

    reset_sweep(1);
    db_mode = 0;
    wait_delivered(2000, "clu reset");
    for (int m = 0; m < 64; m++)
      set_doorbell(m, 1, 0);
    wait_doorbells(1000, "clu reset");
    check_counters("clu reset");
    check_db_counts(0, 64, "clu reset");
  endtask

  task automatic run_reset_both();
    l3_pool  = 16;
    l3_delay = 3;
    db_mode  = 1;
    db_ready_percent = 80;

    // minimum length, alone and together, from the state random traffic left
    for (int round = 0; round < 9; round++) begin
      random_traffic(80);
      wait_fab(40 + rand_below(300));
      case (round % 3)
        0: begin
          fab_reset_cycle(1'b1, 32'h300 + round, round / 3);
          restore_windows(64);
        end
        1: begin
          fab_reset_cycle(1'b0, 32'h300 + round);
          restore_windows(64);
        end
        default: clu_reset_cycle(1'b1);
      endcase
      random_traffic(30);
      wait_delivered(4000, "minimum resets");
    end

    // together at each cycle of a line's way
    reset_sweep(2);
    db_mode = 0;
    wait_doorbells(1000, "both resets");
    check_counters("both resets");
    check_db_counts(0, 64, "both resets");
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================
  task automatic ahb_expect_error(bit [11:0] addr, bit write, bit [2:0] size, string what);
    ahb_transfer req = new();
    req.addr  = addr;
    req.write = write;
    req.size  = size;
    req.wdata = 32'hFFFF_FFFF;
    ahb_queue.push_back(req);
    ahb_wait(req);
    if (!req.error)
      fail($sformatf("%s at 0x%03h did not answer ERROR", what, addr));
  endtask

  // Every bit of every window register written and read both ways, with
  // the windows disabled and no line held
  task automatic window_patterns();
    bit [31:0] pattern [64][3];
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    for (int i = 0; i < 64; i++) begin
      addrs.push_back(12'(16 * i + 12));
      values.push_back(32'h0);
      for (int word = 0; word < 3; word++)
        pattern[i][word] = rand32();
    end
    ahb_write_burst(addrs, values);
    for (int pass = 0; pass < 2; pass++) begin
      addrs.delete();
      values.delete();
      for (int i = 0; i < 64; i++)
        for (int word = 0; word < 3; word++) begin
          addrs.push_back(12'(16 * i + 4 * word));
          values.push_back(pass ? ~pattern[i][word] : pattern[i][word]);
        end
      addrs.push_back(12'(16 * (pass ? 21 : 42) + 12));
      values.push_back(32'h1);
      ahb_write_burst(addrs, values);
      for (int i = 0; i < 64; i++)
        for (int word = 0; word < 4; word++)
          ahb_expect_model(12'(16 * i + 4 * word), $sformatf("window %0d word %0d, pattern %0d", i, word, pass));
      addrs.delete();
      values.delete();
      addrs.push_back(12'(16 * (pass ? 21 : 42) + 12));
      values.push_back(32'h0);
      ahb_write_burst(addrs, values);
    end
    program_windows(0, 64);
  endtask

  task automatic run_ahb();
    bit [31:0] value;
    ahb_transfer reqs [$];
    l3_pool = 16;

    // reset values
    ahb_expect(REG_LINE_TIMEOUT, TIMEOUT_RESET, "LINE_TIMEOUT after reset");
    ahb_expect(REG_BUDGET_EN, 32'h0, "BUDGET_EN after reset");
    ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    ahb_expect(REG_FLUSH_DROPS, 32'h0, "FLUSH_DROPS after reset");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
    for (int k = 0; k < 4; k++) begin
      ahb_expect(REG_BUDGET + 12'(4 * k), 32'h0, $sformatf("BUDGET[%0d] after reset", k));
      ahb_expect(REG_DISCARD + 12'(4 * k), 32'h0, $sformatf("DISCARD[%0d] after reset", k));
      ahb_expect(REG_DB_CFG + 12'(20 * k), 32'h1, $sformatf("DB_CFG[%0d] after reset", 5 * k));
      ahb_expect(REG_DB_COUNT + 12'(20 * k), 32'h0, $sformatf("DB_COUNT[%0d] after reset", 5 * k));
    end

    // field widths
    begin
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      addrs  = '{12'h3F0, 12'h3F4, 12'h3F8, 12'h3FC, REG_BUDGET_EN, REG_LINE_TIMEOUT};
      values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      ahb_write_burst(addrs, values);
      ahb_expect(12'h3F0, 32'hFFFF_FFC0, "BASE_LO[63]");
      ahb_expect(12'h3F4, 32'h0000_00FF, "BASE_HI[63]");
      ahb_expect(12'h3F8, 32'h000F_FFFF, "MASK[63]");
      ahb_expect(12'h3FC, 32'h0000_0000, "CTRL[63]");
      ahb_expect(REG_BUDGET_EN, 32'h0000_000F, "BUDGET_EN");
      ahb_expect(REG_LINE_TIMEOUT, 32'h0000_FFFF, "LINE_TIMEOUT");
      set_doorbell(17, 32'hFF, 32'hFF);
      ahb_write(REG_DB_CFG + 12'h44, 32'hFFFF_FFFF);
      ahb_expect(REG_DB_CFG + 12'h44, 32'h0000_FFFF, "DB_CFG[17]");
      ahb_write(REG_BUDGET_EN, 0);
      ahb_write(REG_LINE_TIMEOUT, TIMEOUT_RESET);
      program_windows(63, 1);
    end
    window_patterns();

    // read only, unmapped and ID
    ahb_write(REG_DISCARD, 32'h1234);
    ahb_write(REG_DB_COUNT + 12'h8, 32'h12);
    ahb_write(REG_STATUS, 32'h3);
    ahb_write(12'h700, 32'hFFFF_FFFF);
    ahb_expect(REG_DISCARD, 32'h0, "DISCARD[0] after a write");
    ahb_expect(REG_DB_COUNT + 12'h8, 32'h0, "DB_COUNT[2] after a write");
    ahb_expect(REG_STATUS, 32'h0, "STATUS");
    begin
      bit [11:0] unmapped [9] = '{12'h700, 12'h648, 12'h64C, 12'h800, 12'hFF8, 12'h660, 12'h634, 12'h638, 12'h63C};
      foreach (unmapped[i])
        ahb_expect(unmapped[i], 32'h0, "unmapped word");
    end
    ahb_expect(REG_ID, 32'h4D53_4600 | num_banks, "ID");

    // back-to-back reads, each with one wait state and its own data
    for (int i = 0; i < 16; i++)
      reqs.push_back(ahb_post(12'(16 * i + 4 * (i % 4)), 1'b0, '0, 1'b1));
    reqs.push_back(ahb_post(REG_ID, 1'b0, '0, 1'b1));
    reqs.push_back(ahb_post(REG_DB_CFG + 12'h44, 1'b0, '0, 1'b1));
    reqs.push_back(ahb_post(12'h000, 1'b0, '0, 1'b1));
    foreach (reqs[i]) begin
      bit [31:0] expected;
      ahb_wait(reqs[i]);
      void'(model.reg_expect(reqs[i].addr, expected));
      if (reqs[i].rdata != expected || reqs[i].error)
        fail($sformatf("back-to-back read of 0x%03h gave 0x%08h, expected 0x%08h", reqs[i].addr,
                       reqs[i].rdata, expected));
    end
    reqs.delete();

    // write, read and write of one register on back-to-back cycles
    for (int k = 0; k < 8; k++) begin
      bit [11:0] addr = 12'(16 * (40 + k) + 8);
      bit [31:0] mask = (32'h1 << (k + 4)) - 1;
      ahb_transfer first = ahb_post(addr, 1'b1, mask, 1'b1);
      ahb_transfer second = ahb_post(addr, 1'b0, '0, 1'b1);
      ahb_transfer third = ahb_post(addr, 1'b1, 32'h0FFF, 1'b1);
      ahb_transfer fourth = ahb_post(addr + 12'h4, 1'b0, '0, 1'b1);
      ahb_wait(fourth);
      if (second.rdata != mask)
        fail($sformatf("read after write of 0x%03h gave 0x%08h, expected 0x%08h", addr, second.rdata, mask));
      if (fourth.rdata != 32'h1)
        fail($sformatf("CTRL read after a MASK write gave 0x%08h", fourth.rdata));
      ahb_expect(addr, 32'h0FFF, "MASK after back-to-back writes");
    end

    // bus ready held low by another slave: the transfer is taken once
    for (int k = 0; k < 4; k++) begin
      ahb_transfer req = new();
      req.addr  = REG_BUDGET;
      req.write = 1'b1;
      req.wdata = 1;
      req.foreign_wait = 1 + k;
      ahb_queue.push_back(req);
      ahb_wait(req);
    end
    ahb_expect(REG_BUDGET, 4, "BUDGET[0] after writes held by bus ready");

    // ERROR responses: sizes, alignment, clu registers in clu reset
    ahb_expect_error(REG_BUDGET_EN, 1'b1, 3'd1, "halfword write");
    ahb_expect_error(REG_BUDGET_EN, 1'b1, 3'd0, "byte write");
    ahb_expect_error(REG_BUDGET_EN, 1'b0, 3'd3, "doubleword read");
    ahb_expect_error(REG_BUDGET_EN + 12'h2, 1'b1, 3'd2, "unaligned write");
    ahb_expect_error(REG_ID + 12'h1, 1'b0, 3'd2, "unaligned read");
    ahb_expect_error(REG_DB_CFG + 12'h2, 1'b1, 3'd2, "unaligned clu write");
    ahb_expect(REG_BUDGET_EN, 32'h0, "BUDGET_EN after refused writes");
    clu_reset_assert();
    wait_fab(8);
    expect_status_in_reset();
    ahb_expect_error(REG_DB_CFG + 12'h44, 1'b0, 3'd2, "DB_CFG read in clu reset");
    ahb_expect_error(REG_DB_CFG + 12'h44, 1'b1, 3'd2, "DB_CFG write in clu reset");
    ahb_expect_error(REG_DB_COUNT, 1'b0, 3'd2, "DB_COUNT read in clu reset");
    ahb_expect(REG_BUDGET, 4, "fab register in clu reset");
    hold_reset(RESET_CYCLES);
    clu_reset_release();
    wait_fab(20);
    ahb_expect(REG_DB_CFG + 12'h44, 32'h1, "DB_CFG[17] after clu reset");

    // clu register accesses back to back with fab ones
    for (int m = 0; m < 4; m++) begin
      reqs.push_back(ahb_post(REG_DB_CFG + 12'(4 * m), 1'b1, 32'h0200 + m, 1'b1));
      reqs.push_back(ahb_post(REG_DB_CFG + 12'(4 * m), 1'b0, '0, 1'b1));
      reqs.push_back(ahb_post(REG_ID, 1'b0, '0, 1'b1));
    end
    foreach (reqs[i]) begin
      bit [31:0] expected;
      ahb_wait(reqs[i]);
      void'(model.reg_expect(reqs[i].addr, expected));
      if (!reqs[i].write && (reqs[i].rdata != expected || reqs[i].error))
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", reqs[i].addr, reqs[i].rdata, expected));
    end
    reqs.delete();
    for (int m = 0; m < 4; m++)
      set_doorbell(m, 1, 0);

    // first cycle after a fab reset
    fab_reset_cycle(1'b0, 32'h4242);
    restore_windows(64);

    // traffic still flows
    for (int k = 0; k < 16; k++)
      send_full(k % 4, k, 7);
    wait_delivered(1000, "ahb");
    wait_doorbells(1000, "ahb");
    check_counters("ahb");
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================
  // The RTL has no scan chains, and in shift its flops take their functional
  // inputs on scan_clk. A stitched netlist shifts chain data through the
  // same flops, so the state after a shift is scan data. Checks after a shift
  // hold for both, and functional checks resume only after a reset.
  localparam bit [31:0] ID_BASE = 32'h4D53_4600;

  real fab_rise   = -1.0;
  real scan_rise  = -1.0;
  bit  edge_watch = 1'b0;
  int  fab_changes;
  int  scan_changes;
  int  other_changes;
  int  chain_changes;
  int  chain_other_changes;
  bit  chains_seen = 1'b0;

  always @(posedge fab_clk)
    fab_rise = $realtime;

  always @(posedge scan_clk)
    scan_rise = $realtime;

  // ahb_hreadyout changes, by the clock edge they follow
  always @(ahb_hreadyout) begin
    if (edge_watch) begin
      if ($realtime == fab_rise) begin
        fab_changes++;
      end else if ($realtime == scan_rise) begin
        scan_changes++;
      end else begin
        other_changes++;
      end
    end
  end

  // scan_out moves in shift only where chains are stitched
  always @(scan_out) begin
    if (edge_watch && scan_en) begin
      if ($realtime == scan_rise)
        chain_changes++;
      else
        chain_other_changes++;
    end
  end

  task automatic watch_start();
    fab_changes         = 0;
    scan_changes        = 0;
    other_changes       = 0;
    chain_changes       = 0;
    chain_other_changes = 0;
    edge_watch          = 1'b1;
  endtask

  // Test controller inputs change 2.25 ns after a scan_clk edge, which is on
  // no edge of fab_clk or clu_clk for any seed.
  task automatic after_scan_edge(int edges);
    repeat (edges) @(posedge scan_clk);
    #(2.25);
  endtask

  // A read offered in every cycle, with the slave's own ready, makes
  // ahb_hreadyout change at every edge of the fab domain clock.
  task automatic offer_reads(bit on, bit [11:0] addr = REG_ID);
    @(posedge fab_clk);
    #(fab_period * 0.2);
    ahb_data_phase = on;
    ahb_hsel       = on;
    ahb_htrans     = on ? 2'b10 : 2'b00;
    ahb_haddr      = addr;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'd2;
  endtask

  // Capture from functional operation: scan_en rises and falls between two
  // scan_clk edges, so no flop shifts and RTL and netlists start alike.
  task automatic capture_from_function(bit two_pulse, bit clu_select);
    int expected = clu_select ? 0 : (two_pulse ? 2 : 1);
    after_scan_edge(1);
    occ_two_pulse = two_pulse;
    occ_clu_sel   = clu_select;
    watch_start();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(3.0);
    scan_en   = 1'b0;
    #(100.0);
    edge_watch = 1'b0;
    if (fab_changes != expected || scan_changes != 0 || other_changes != 0)
      fail($sformatf("capture from func with occ_two_pulse %0d, occ_clu_sel %0d: %0d fab_clk pulses seen, %0d expected (%0d scan_clk, %0d other edges)",
                     two_pulse, clu_select, fab_changes, expected, scan_changes, other_changes));
    if (ahb_hreadyout && ahb_hrdata !== (ID_BASE | num_banks))
      fail($sformatf("capture from func: ID reads 0x%08h", ahb_hrdata));
    test_mode     = 1'b0;
    occ_two_pulse = 1'b0;
    occ_clu_sel   = 1'b0;
    wait_fab(8);
  endtask

  // One capture that stays in test mode. The capture settings are left as
  // they are, since a change after a capture can give a pulse at once.
  task automatic capture_pulse();
    after_scan_edge(1);
    scan_en = 1'b1;
    #(3.0);
    scan_en = 1'b0;
    #(100.0);
  endtask

  // STATUS reads offered in every cycle, on single fab_clk pulses. Gives the
  // first read whose address phase comes after the settling pulses.
  task automatic status_by_capture(int settle, output bit [31:0] value, output bit done);
    bit waited = 1'b0;
    done  = 1'b0;
    value = '0;
    repeat (settle) capture_pulse();
    for (int k = 0; k < 4 && !done; k++) begin
      capture_pulse();
      if (!ahb_hreadyout) begin
        waited = 1'b1;
      end else if (waited) begin
        done  = 1'b1;
        value = ahb_hrdata;
        if (ahb_hresp)
          fail("capture: STATUS read answered ERROR");
      end
    end
    if (!done)
      fail($sformatf("capture: no STATUS read completed in %0d fab_clk pulses", settle + 4));
  endtask

  // Four scan_clk cycles of shift. Without chains the read makes
  // ahb_hreadyout change at every scan_clk edge. With chains scan_out moves
  // at scan_clk edges instead. Neither may change at a fast clock edge.
  task automatic shift_window();
    watch_start();
    after_scan_edge(4);
    edge_watch = 1'b0;
    if (chain_changes > 0)
      chains_seen = 1'b1;
    if (fab_changes != 0 || other_changes != 0 || chain_other_changes != 0)
      fail($sformatf("shift: ahb_hreadyout changed at %0d fab_clk and %0d other edges, scan_out at %0d edges off scan_clk",
                     fab_changes, other_changes, chain_other_changes));
    if (scan_changes < 4 && chain_changes == 0)
      fail($sformatf("shift: in four scan_clk cycles ahb_hreadyout changed at %0d edges and scan_out at none",
                     scan_changes));
  endtask

  // Lines that leave the stash port, counted by their last beat
  int  stash_ends = 0;
  wire stash_line_end = stash_valid & stash_last;

  always @(posedge stash_line_end)
    stash_ends++;

  // Capture after a shift, by the procedure of the integration notes.
  // scan_en falls and rises while scan_clk is low, eight scan_clk cycles
  // apart. In between, the fab domain must see exactly the pulses of its
  // settings and no scan_clk edge. stash_credit is high in between, so each
  // edge of the cluster domain leaves one credit, and the shift that follows
  // takes one waiting line out per credit. From scan data a pulse need not
  // change ahb_hreadyout and no line leaves, so with chains the fab count is
  // a bound and the cluster count is not judged.
  task automatic capture_from_shift(bit two_pulse, bit clu_select);
    int    fab_expected = clu_select ? 0 : (two_pulse ? 2 : 1);
    int    clu_expected = clu_select ? (two_pulse ? 2 : 1) : 0;
    int    ends_before;
    int    clu_edges;
    bit    fab_ok;
    bit    clu_ok;
    string bound = "";
    occ_two_pulse = two_pulse;
    occ_clu_sel   = clu_select;
    shift_window();

    // capture window
    #(5.0);
    ends_before = stash_ends;
    watch_start();
    scan_en = 1'b0;
    #(1.0);
    stash_credit = 1'b1;
    repeat (8) @(posedge scan_clk);
    #(6.25);
    stash_credit = 1'b0;
    #(1.0);
    edge_watch = 1'b0;
    scan_en    = 1'b1;

    // lines out on the credits
    after_scan_edge(60);
    clu_edges = stash_ends - ends_before;
    fab_ok = chains_seen ? (fab_changes <= fab_expected) : (fab_changes == fab_expected);
    fab_ok = fab_ok && scan_changes == 0 && other_changes == 0;
    clu_ok = chains_seen || clu_edges == clu_expected;
    if (chains_seen)
      bound = " at most";
    if (!fab_ok || !clu_ok)
      fail($sformatf("capture from shift with occ_two_pulse %0d, occ_clu_sel %0d: fab domain %0d fab_clk pulses (%0d expected%s), %0d scan_clk and %0d other edges, cluster domain %0d edges (%0d expected)",
                     two_pulse, clu_select, fab_changes, fab_expected, bound, scan_changes, other_changes,
                     clu_edges, clu_expected));
  endtask

  task automatic run_test_mode();
    bit [31:0] status;
    bit        status_read;
    l3_pool  = 16;
    l3_delay = 2;
    db_mode  = 0;

    // functional traffic before
    for (int k = 0; k < 16; k++)
      send_full(k % 4, k, 11);
    wait_delivered(1000, "before test mode");
    wait_doorbells(1000, "before test mode");

    // Capture from functional operation, every setting
    ahb_by_hand      = 1'b1;
    ahb_foreign_wait = 1'b0;
    offer_reads(1'b1);
    wait_fab(4);
    capture_from_function(1'b0, 1'b0);
    capture_from_function(1'b1, 1'b0);
    capture_from_function(1'b0, 1'b1);
    capture_from_function(1'b1, 1'b1);

    // Lines held for want of credits. The L3 returns none, and the bench
    // drives stash_credit itself through the captures from shift.
    l3_hold         = 1'b1;
    l3_return_after = 1 << 30;
    for (int k = 0; k < l3_pool + 24; k++)
      send_full(k % 4, 32 + k % 8, 13 + k / 8);
    wait_ports(1000, "lines for capture");
    wait_stash_quiet(200, 2000, "lines for capture");

    // Shift, then capture with every setting. The bench's monitors sample
    // on the fast clocks, so they stand aside until both domains are reset.
    checks_on      = 1'b0;
    credit_by_hand = 1'b1;
    stash_credit   = 1'b0;
    after_scan_edge(1);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    after_scan_edge(5);
    capture_from_shift(1'b0, 1'b0);
    capture_from_shift(1'b1, 1'b0);
    capture_from_shift(1'b0, 1'b1);
    capture_from_shift(1'b1, 1'b1);
    after_scan_edge(1);
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    occ_two_pulse = 1'b0;
    occ_clu_sel   = 1'b0;
    offer_reads(1'b0);
    wait_fab(4);

    // Both resets from functional operation. The port checks stand aside
    // until the design has been reset after the shift.
    fab_reset_assert();
    clu_reset_assert();
    wait_fab(8);
    credit_by_hand = 1'b0;
    l3_hold        = 1'b0;

    // In test mode fab_rst_n acts straight from its port. A single capture
    // pulse after it rises must raise ready, where the synchronizer would
    // need two more edges. The scan select of the shift above lets go two
    // scan_clk edges after test_mode falls, and test mode entered before
    // that gives the fab domain a scan_clk edge with scan_en high, which
    // shifts a stitched netlist.
    after_scan_edge(3);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(1.0);
    fab_rst_n = 1'b1;
    #(1.0);
    if (ing_ready !== 4'h0)
      fail($sformatf("test mode: ing_ready is %b after fab_rst_n rose, before any pulse", ing_ready));
    #(1.0);
    scan_en = 1'b0;
    #(100.0);
    if (ing_ready !== 4'hF)
      fail($sformatf("capture: ing_ready is %b after one fab_clk pulse with fab_rst_n high, 1111 expected", ing_ready));
    fab_rst_n = 1'b0;
    #(1.0);
    if (ing_ready !== 4'h0)
      fail($sformatf("test mode: ing_ready is %b 1 ns after fab_rst_n fell, 0000 expected", ing_ready));

    // clu_rst_n also acts straight from its port, so the cluster domain
    // leaves reset as it rises, with no clu_clk pulse. STATUS read on
    // fab_clk pulses alone must show this, where the synchronizer would hold
    // the domain in reset until its second clu_clk pulse.
    fab_rst_n = 1'b1;
    offer_reads(1'b1, REG_STATUS);
    status_by_capture(0, status, status_read);
    if (status_read && (status[31:2] != 0 || !status[0]))
      fail($sformatf("capture: STATUS reads 0x%08h with clu_rst_n low", status));
    clu_rst_n = 1'b1;
    status_by_capture(4, status, status_read);
    if (status_read && (status[31:2] != 0 || status[0]))
      fail($sformatf("capture: STATUS reads 0x%08h after clu_rst_n rose and 4 fab_clk pulses, with no clu_clk pulse; bit 0 must be clear",
                     status));
    clu_rst_n = 1'b0;
    offer_reads(1'b0);
    fab_rst_n = 1'b0;

    // Shift in fab reset, then with the fab domain out of it
    after_scan_edge(1);
    scan_en = 1'b1;
    after_scan_edge(3);
    if (ing_ready !== 4'h0)
      fail($sformatf("shift: ing_ready is %b in fab reset", ing_ready));
    fab_rst_n = 1'b1;
    offer_reads(1'b1);
    shift_window();
    offer_reads(1'b0);

    // Back to functional operation through a reset of both domains
    after_scan_edge(1);
    fab_rst_n = 1'b0;
    #(1.0);
    if (ing_ready !== 4'h0)
      fail($sformatf("shift: ing_ready is %b 1 ns after fab_rst_n fell, 0000 expected", ing_ready));
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    occ_two_pulse = 1'b0;
    occ_clu_sel   = 1'b0;
    ahb_data_phase = 1'b0;
    wait_fab(4);
    ahb_by_hand = 1'b0;
    checks_on   = 1'b1;
    hold_reset(RESET_CYCLES);
    fab_reset_release();
    clu_reset_release();
    wait_fab(8);
    restore_windows(64);

    // functional traffic after
    for (int k = 0; k < 16; k++)
      send_full(k % 4, 16 + k, 12);
    wait_delivered(1000, "after test mode");
    wait_doorbells(1000, "after test mode");
    check_counters("test mode");
    check_db_counts(0, 64, "test mode");
    if (chains_seen)
      $display("test mode: scan_out moved in shift, so chains are stitched");
    else
      $display("test mode: scan_out stood still in shift, so the flops took their functional inputs");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fab_period));
    trace = $test$plusargs("trace");
    void'($value$plusargs("show=%d", faults_shown));
    prng_state = prng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(rand32());

    // clu_clk: the same period with a seed-dependent phase, or 0.6% off
    clu_period = fab_period;
    clu_start  = fab_period * (0.05 + 0.09 * (seed % 10));
    if (test_name == "merge" || test_name == "reset_clu")
      clu_period = fab_period * 1.006;
    if (test_name == "conflict" || test_name == "reset_both")
      clu_period = fab_period * 0.994;
    model = new(8, fab_period);
    model.trace = trace;
    run_clocks();

    $display("dryas_msf_tb: run %s, seed %0d, fab_clk %0.3f ns, clu_clk %0.4f ns", test_name, seed,
             fab_period, clu_period);
    bring_up();
    $display("NUM_BANKS %0d", num_banks);

    case (test_name)
      "workload":           run_workload();
      "latency":            run_latency();
      "merge":              run_merge();
      "conflict":           run_conflict();
      "config":             run_config();
      "doorbell":           run_doorbell();
      "doorbell_neighbour": run_doorbell_neighbour();
      "reset_fab":          run_reset_fab();
      "reset_clu":          run_reset_clu();
      "reset_both":         run_reset_both();
      "ahb":                run_ahb();
      "test_mode":          run_test_mode();
      default:              fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_delivered(4000, "end of run");
    model.report_missing(8);
    collect_model_faults();
    if (model.waiting_lines() > 0)
      fail($sformatf("%0d lines still wait at a port in the model", model.waiting_lines()));
    $display("lines: %0d taken, %0d discarded, %0d dropped, %0d delivered (%0d from before a reset); %0d doorbells; %0d resets",
             model.lines_taken, model.lines_discarded, model.lines_dropped, model.lines_delivered,
             model.optional_delivered, doorbells_taken, fab_reset_count + clu_reset_count);
    if (bench_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults, first: %s", bench_faults, first_fault);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns in run %s", $realtime, test_name);
    $finish;
  end

endmodule
