`timescale 1ns / 1ps

// Self-checking top-level testbench of cadc_top
//
// Run        Covers                                                 Rules and review findings
// ---------  -----------------------------------------------------  ------------------------------
// workload   Rows back to back at M = 4 and then M = 1 with the      Row program, Column measurement,
//            stream always ready. Prints row_cycles_m4 and           Output stream, Row requests,
//            row_cycles_m1 from the spacing of the last beats. A     R1, R2
//            waiting request across ENABLE = 0 and back to 1, and
//            one discarded by ENABLE = 0 at its take edge.
// ramps      One M = 2 row with a different flip in every ramp, the  Column measurement, Output
//            window edge samples and results saturating high         stream, R1, R2
// chatter    One M = 2 row whose comparators fall back after the     Column measurement
//            flip, in pulses of one to three samples and later
// stream     ENABLE = 0, a line start two clk_ref cycles after       Row requests, Row buffer,
//            ENABLE = 1, edges at the minimum spacing, a third edge  Output stream, R7
//            on each side of the take edge, pulses shorter than a
//            cycle, 260 drops read through a carry, a full buffer
//            that drops the ninth row, random ready
// settings   A new M and black level written with a row start        Settings and row start, R7
//            between the two writes, settings written at random
//            around row starts, and one transfer that starts two
//            cycles before a row start
// registers  Every register with random handshakes, a block reset    Register port, Register map,
//            swept across a write, settings kept in soft reset, a    Resets, R12, R15
//            trim change and PLL_EN = 0 in mid-row. Seed 9 starts
//            the design from random register values.
// midrow     Soft reset with a request waiting and lock loss in      Resets, Output stream, R8, R12
//            mid-row with st_ready low, each followed by whole rows
// resets     Each reset alone in mid-traffic with an access right    Resets, Row requests, R12
//            after it, then all three together
// sweep      Lock loss, soft reset and block reset in each cycle of  Settings and row start, Resets,
//            a settings transfer, with SET_BUSY read in the hold,    Register map
//            line starts on each side of the soft reset's release
// handover   Writes at the fastest pace behind the end of a soft     Resets, Settings and row start
//            reset and around a relock, a line start waiting for
//            the resend, settings written in reset
// testmode   test_mode = 1 and scan_en = 0. Registers on scan_clk,   Test mode, Resets
//            block resets without synchronizer with the scan clock
//            stopped around each rst_n change, no settings transfer
//            and no row after ENABLE = 1, line starts counted as
//            waiting for the settings, st_clk from scan_clk and the
//            PLL held off, then the return to functional mode.

module cadc_tb;
  import cadc_model_pkg::*;

  localparam int MAX_ROWS = 32;
  localparam int ROW_SLOTS = 8;
  localparam realtime FOREVER = 1.0e12;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BLACK = 8'h02;
  localparam logic [7:0] ADDR_PLL = 8'h03;
  localparam logic [7:0] ADDR_RESET = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_LINE_DROPS = 8'h06;
  localparam logic [7:0] ADDR_ROW_DROPS = 8'h07;
  localparam logic [7:0] ADDR_ROWS_DONE = 8'h08;

  `include "cadc_top_dut.svh"

  // Run settings
  string   test_name;
  int      seed;
  real     ref_period;
  int      ref_period_ps;
  realtime cycle;
  realtime buf_cycle;
  realtime settle_time;
  int      errors = 0;
  bit      verbose = 1'b0;
  bit      checking = 1'b0;
  bit      core_checking = 1'b0;
  bit      configured = 1'b0;

  // Set while an access that resets the core is on its way, since the reset
  // then comes before the acknowledge.
  bit      reset_may_come = 1'b0;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", why, $realtime);
    if (errors >= 5)
      $finish;
  endfunction

  // Random numbers
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [COLUMNS-1:0] random_columns();
    logic [COLUMNS-1:0] value;
    for (int w = 0; w < COLUMNS / 32; w++)
      value[32 * w +: 32] = random32();
    return value;
  endfunction

  task automatic wait_until(realtime when);
    if (when - $realtime > 0.0005)
      #(when - $realtime);
  endtask

  // Deadlines count the edges of the bench's own clock, the reference or in
  // test mode the scan clock, since a wait on a time alone never wakes.
  longint  timer_edges;
  realtime timer_period;
  logic    timer_clk;

  assign timer_clk = test_mode ? scan_clk : ref_clk;

  // Scan clock, 25 MHz, in test mode only
  // It stops low after a falling edge while scan_hold is set, and its first
  // rising edge comes half a period after the hold ends. It starts held, for
  // the reset at the start of the run.
  localparam realtime SCAN_PERIOD = 40.0;

  bit      scan_hold = 1'b1;
  bit      scan_stopped = 1'b0;
  realtime scan_stop_time = 0.0;

  initial begin
    scan_clk = 1'b0;
    wait (configured && test_mode);
    forever begin
      if (scan_hold) begin
        scan_stopped = 1'b1;
        scan_stop_time = $realtime;
        wait (!scan_hold);
        scan_stopped = 1'b0;
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      timer_edges++;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  end

  // In test mode rst_n changes only while the scan clock stands still. The
  // clock is stopped for half a period before the change, the longest it
  // stays at one level while it runs, and restarts with the change, so its
  // next edge comes half a period after it.
  task automatic stop_scan_clock();
    scan_hold = 1'b1;
    wait (scan_stopped);
    wait_until(scan_stop_time + SCAN_PERIOD / 2);
  endtask

  task automatic set_rst_n(logic value);
    if (test_mode)
      stop_scan_clock();
    rst_n = value;
    scan_hold = 1'b0;
  endtask

  function automatic longint deadline_edge(realtime limit);
    return timer_edges + longint'(limit / timer_period) + 2;
  endfunction

  // Reference clock
  // Each rising edge also counts the st_clk edges of the period before it.
  // With the PLL running there are four, one for each ph0 rising edge.
  bit      stretch_request;
  bit      stretch_active;
  realtime lock_loss_time;
  int      lock_losses;
  event    lock_loss_event;
  longint  ticks;
  longint  ticks_at_ref_edge;
  realtime last_ref_edge;

  bit ref_in_test_mode = 1'b0;

  initial begin
    ref_clk = 1'b0;
    wait (configured && (!test_mode || ref_in_test_mode));
    forever begin
      real stretch;
      stretch = stretch_request ? 1.1 : 1.0;
      if (checking && core_checking && $realtime > lock_sure_from + ref_period && ticks - ticks_at_ref_edge != 4)
        fail($sformatf("%0d st_clk edges in a reference period", ticks - ticks_at_ref_edge));
      ticks_at_ref_edge = ticks;
      ref_clk = 1'b1;
      last_ref_edge = $realtime;
      ref_edge_ring[ref_edge_count % 8] = $realtime;
      ref_edge_count++;
      if (!test_mode)
        timer_edges++;
      if (stretch_active) begin
        stretch_active = 1'b0;
        note_hold($realtime - ref_period - 0.01);
        lock_loss_time = $realtime;
        lock_losses++;
        note_lock_loss();
        ->lock_loss_event;
      end
      if (stretch_request) begin
        stretch_request = 1'b0;
        stretch_active = 1'b1;
      end
      #(stretch * (ref_period_ps / 2) / 1000.0);
      ref_clk = 1'b0;
      #(stretch * (ref_period_ps - ref_period_ps / 2) / 1000.0);
    end
  end

  // Counter clock time base
  // st_clk is ph0 divided by two, so each of its edges marks a ph0 rising
  // edge. The sequencer monitor and the stream receiver run on these edges,
  // where the core's clocks already take a step: a wait off those steps
  // costs a whole evaluation of the 512 columns. At an edge the ph0
  // registers show the new cycle and the stream registers the old one.
  realtime tick_time;

  // Core reset bookkeeping
  int      epoch;
  bit      core_reset_sure;
  realtime lock_reset_until;
  realtime core_running_since;
  realtime core_reset_time;

  // While the core is surely held, the register port keeps every settings
  // write pending, and a lock loss also drops the transfer of a write one
  // reference cycle before it. held_since is the start of such a stretch.
  realtime held_since;
  realtime pll_off_time;
  realtime block_reset_time;

  // Settings history, one entry per complete register state. A set whose
  // write was performed with the core running must reach the holding
  // register by its due time.
  int      set_ctrl [$];
  int      set_black [$];
  realtime set_time [$];
  realtime set_due [$];
  int      set_epoch [$];
  realtime port_running_since;
  realtime busy_clear_time;
  int      busy_clear_set;
  realtime next_row_cap;
  int      set_floor;
  int      last_chosen_set;
  realtime last_set_write;

  // Register shadows
  logic [15:0] shadow_ctrl;
  logic [15:0] shadow_black;
  logic [15:0] shadow_pll;
  logic [15:0] shadow_reset;

  // PLL lock knowledge
  realtime lock_sure_from;
  realtime unlock_sure_from;
  realtime unlock_sure_until;

  // The lock output of the PLL, as the stimulus makes it, and the last
  // reference edges, which a STATUS read is judged against. The PLL changes
  // its lock on a reference edge ahead of the registers that sample it
  // there, so such a change is booked just before the edge. A PLL_EN = 0
  // write stops the PLL just after its edge.
  realtime lock_change_time [$];
  bit      lock_change_value [$];
  realtime lock_rise_due;
  realtime ref_edge_ring [8];
  longint  ref_edge_count;

  // st_clk stands still from this time until PLL_EN = 1 is written
  realtime clock_stop_time;
  realtime test_mode_changed = 0.0;
  longint  ticks_at_loss;

  // Row records
  typedef enum int {ROW_RUNNING, ROW_DONE, ROW_ABORTED, ROW_RECEIVED, ROW_DROPPED} row_status_t;

  int          row_total;
  row_status_t row_status [MAX_ROWS];
  realtime     row_t0 [MAX_ROWS];
  realtime     row_ref_edge [MAX_ROWS];
  realtime     row_end_time [MAX_ROWS];
  realtime     row_last_beat [MAX_ROWS];
  longint      row_last_tick [MAX_ROWS];
  int          row_epoch [MAX_ROWS];
  int          row_samples [MAX_ROWS];
  int          row_driven_samples [MAX_ROWS];
  int          row_set_low [MAX_ROWS];
  int          row_set_high [MAX_ROWS];
  int          row_set_used [MAX_ROWS];
  bit          row_back_to_back [MAX_ROWS];
  bit          row_lone [MAX_ROWS];
  realtime     row_free_early [MAX_ROWS];
  int          row_flips [MAX_ROWS][2 * MAX_SAMPLES][COLUMNS];
  int          row_falls [MAX_ROWS][2 * MAX_SAMPLES][COLUMNS];
  int          row_returns [MAX_ROWS][2 * MAX_SAMPLES][COLUMNS];

  int expect_queue [$];
  int drive_queue [$];

  // Counter histories: each increment lies between its earliest and latest time
  realtime line_drop_early [$];
  realtime line_drop_late [$];
  realtime rows_done_early [$];
  realtime rows_done_late [$];
  int      row_drops_seen;

  // Line start requests
  typedef enum int {REQ_START, REQ_START_LATE, REQ_WAIT, REQ_DROP, REQ_MAYBE_DROP, REQ_IGNORE, REQ_EITHER} request_t;

  int      pending_low;
  int      pending_high;
  realtime start_deadline;
  realtime fast_start_rise;
  int      rows_started;

  // Stream receiver
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;
  int          rx_count;
  longint      beat_tick;
  logic [31:0] rx_data [BEATS];
  int          rows_received;
  bit          valid_before;
  realtime     rx_first_valid;
  realtime     rx_credit_time;
  realtime     last_ready_low;

  // Row plan mix, in percent of columns
  int plan_edges;
  int plan_uniform;
  int plan_glitches;
  int plan_pulses;

  function automatic void note_core_reset(string why);
    if (verbose)
      $display("%0.3f ns: core reset by %s", $realtime, why);
    epoch++;
    core_reset_time = $realtime;
    core_running_since = FOREVER;
    expect_queue.delete();
    rx_count = 0;
    pending_low = 0;
    pending_high = 0;
    start_deadline = FOREVER;
    fast_start_rise = -1.0;
    line_drop_early.delete();
    line_drop_late.delete();
    rows_done_early.delete();
    rows_done_late.delete();
    row_drops_seen = 0;
    set_floor = set_ctrl.size() - 1;
    port_running_since = FOREVER;
    ->core_reset_event;
  endfunction

  // The core's outputs go idle in the time step in which its reset asserts
  event core_reset_event;

  always @(core_reset_event) begin
    #(0.001);
    if (checking && core_checking && !test_mode
        && (ramp_code !== 10'd0 || cmp_az !== 2'b00 || cmp_en !== 1'b0 || st_valid !== 1'b0 || st_data !== 32'd0
            || st_first !== 1'b0 || st_last !== 1'b0))
      fail($sformatf("core reset left ramp_code %0d cmp_az %b cmp_en %b st_valid %b st_first %b st_last %b st_data %h",
                     ramp_code, cmp_az, cmp_en, st_valid, st_first, st_last, st_data));
  end

  // PLL lock model
  function automatic void lock_settle(realtime now);
    if (lock_rise_due <= now) begin
      lock_change_time.push_back(lock_rise_due);
      lock_change_value.push_back(1'b1);
      lock_rise_due = FOREVER;
    end
  endfunction

  function automatic void lock_falls(realtime at);
    lock_settle(at);
    lock_rise_due = FOREVER;
    if (lock_change_value[$] != 1'b0) begin
      lock_change_time.push_back(at);
      lock_change_value.push_back(1'b0);
    end
  endfunction

  function automatic bit lock_at(realtime at);
    for (int i = lock_change_time.size() - 1; i >= 0; i--)
      if (lock_change_time[i] <= at)
        return lock_change_value[i];
    return 1'b0;
  endfunction

  // The reference edge a given number of edges before the one at a time
  function automatic realtime ref_edge_before(realtime at, int edges);
    for (int i = 0; i < 8 - edges; i++) begin
      longint index;
      index = ref_edge_count - 1 - i;
      if (index - edges < 0)
        return -1.0;
      if (ref_edge_ring[index % 8] <= at + 0.001)
        return ref_edge_ring[(index - edges) % 8];
    end
    return -1.0;
  endfunction

  // In test mode neither SOFT_RST nor the lock holds the core.
  function automatic bit held_sure(realtime at);
    return !test_mode && (shadow_reset[0] || (!shadow_pll[0] && at > pll_off_time + 2.5 * ref_period)
                          || (at > lock_loss_time + 2.5 * ref_period && at < lock_loss_time + 9 * ref_period));
  endfunction

  function automatic void note_hold(realtime from);
    if (!held_sure($realtime))
      held_since = from;
  endfunction

  function automatic void note_lock_loss();
    note_core_reset("lock loss");
    lock_reset_until = $realtime + 6 * ref_period;
    unlock_sure_from = $realtime;
    unlock_sure_until = $realtime + 6 * ref_period;
    ticks_at_loss = ticks;
    lock_falls($realtime - 0.001);
    if (shadow_pll[0]) begin
      lock_sure_from = $realtime + 12 * ref_period;
      lock_rise_due = $realtime + RELOCK_REF * ref_period - 0.001;
      if (!shadow_reset[0])
        port_running_since = $realtime + (RELOCK_REF + LOCK_SYNC_MAX_REF) * ref_period;
    end
  endfunction

  // When the core leaves reset it fetches the current registers, so every
  // set written before that moment is the oldest a later row may use.
  function automatic void raise_floor();
    set_floor = set_ctrl.size() - 1;
  endfunction

  // A write that finds the transfer idle reaches the holding register
  // sooner than one that waits behind a transfer or the resend after a reset.
  function automatic void push_settings();
    realtime due;
    due = FOREVER;
    if (!test_mode && $realtime >= port_running_since) begin
      if ($realtime >= port_running_since + 12 * ref_period && $realtime >= last_set_write + 8 * ref_period)
        due = $realtime + SET_TAKE_IDLE_REF * ref_period;
      else
        due = $realtime + SET_TAKE_QUEUED_REF * ref_period;
    end
    set_ctrl.push_back(int'(shadow_ctrl));
    set_black.push_back(int'(shadow_black));
    set_time.push_back($realtime);
    set_due.push_back(due);
    set_epoch.push_back(epoch);
  endfunction

  function automatic int ctrl_samples(int ctrl);
    return samples_of_msel((ctrl >> 1) & 3);
  endfunction

  // ---------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------

  bit          port_busy;
  bit          rdata_held;
  logic [15:0] rdata_value;
  realtime     last_req_rise;

  always @(posedge reg_ack)
    if (checking && rst_n && !reg_req)
      fail("reg_ack rose with reg_req low");

  always @(negedge reg_ack)
    if (checking && rst_n && reg_req)
      fail("reg_ack fell while reg_req was high");

  always @(reg_rdata)
    if (checking && rst_n && rdata_held && reg_rdata !== rdata_value)
      fail($sformatf("reg_rdata changed from %h to %h after a read", rdata_value, reg_rdata));

  // A block reset clears reg_ack and reg_rdata at once, and reg_rdata then
  // reads 0 until the next read.
  always @(negedge rst_n) begin
    rdata_held = 1'b0;
    #(0.001);
    if (checking && (reg_ack !== 1'b0 || reg_rdata !== 16'd0))
      fail($sformatf("block reset left reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    if (checking && !test_mode && st_clk !== 1'b0)
      fail("st_clk is high during a block reset");
    if (!rst_n) begin
      rdata_value = 16'd0;
      rdata_held = 1'b1;
    end
  end

  task automatic wait_ack(logic level, realtime limit, string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (reg_ack !== level) begin
      if (!rst_n)
        deadline = $realtime + limit;
      if ($realtime > deadline) begin
        fail($sformatf("no reg_ack %0d for %s", level, what));
        return;
      end
      @(reg_ack or posedge timer_clk);
    end
  endtask

  // Every access goes through this one process. An access is taken as
  // performed when reg_ack rises.
  bit          port_write;
  logic [7:0]  port_address;
  logic [15:0] port_wdata;
  logic [15:0] port_rdata;
  realtime     port_ack_time;
  realtime     port_request_time;
  int          port_issued = 0;
  int          port_served = 0;

  initial begin
    wait (configured);
    forever begin
      wait (port_served != port_issued);
      reg_we = port_write;
      reg_addr = port_address;
      reg_wdata = port_write ? port_wdata : 16'(random32());
      if (port_request_time >= 0.0)
        wait_until(port_request_time > $realtime + 0.1 ? port_request_time : $realtime + 0.1);
      else
        #(chance(30) ? random_real(0.1, 2.0) : random_real(2.0, 70.0));
      reg_req = 1'b1;
      last_req_rise = $realtime;
      rdata_held = 1'b0;
      wait_ack(1'b1, 12 * ref_period, $sformatf("access to %h", port_address));
      port_ack_time = $realtime;
      port_rdata = reg_rdata;
      if (port_write)
        note_write(port_address, port_wdata);
      else begin
        rdata_value = port_rdata;
        rdata_held = 1'b1;
        check_read(port_address, port_rdata, last_req_rise, port_ack_time);
      end

      if (port_request_time >= 0.0) begin
        #(0.1);
        reg_req = 1'b0;
        #(0.1);
      end else begin
        #(chance(30) ? random_real(0.1, 2.0) : random_real(2.0, 90.0));
        reg_req = 1'b0;
        #(random_real(0.1, 3.0));
      end
      reg_we = 1'(random32());
      reg_addr = 8'(random32());
      reg_wdata = 16'(random32());
      wait_ack(1'b0, 12 * ref_period, $sformatf("release of %h", port_address));
      if (port_request_time < 0.0 && chance(50))
        #(random_real(0.1, 60.0));
      port_served = port_issued;
    end
  end

  // A request time of zero or more raises reg_req then and runs the rest of
  // the handshake at the fastest pace the protocol allows.
  task automatic port_call(bit write, logic [7:0] address, logic [15:0] wdata, output logic [15:0] rdata,
                           input realtime request_time = -1.0);
    while (port_busy)
      @(posedge timer_clk);
    port_busy = 1'b1;
    port_request_time = request_time;
    port_write = write;
    port_address = address;
    port_wdata = wdata;
    port_issued++;
    wait (port_served == port_issued);
    rdata = port_rdata;
    port_busy = 1'b0;
  endtask

  function automatic void note_write(logic [7:0] address, logic [15:0] value);
    case (address)
      ADDR_CTRL: begin
        logic [1:0] msel;
        msel = value[2:1] == 2'd3 ? 2'd2 : value[2:1];
        shadow_ctrl = {13'd0, msel, value[0]};
        push_settings();
        last_set_write = $realtime;
      end
      ADDR_BLACK: begin
        shadow_black = value;
        push_settings();
        last_set_write = $realtime;
      end
      ADDR_PLL: begin
        if (value[0] && !shadow_pll[0] && !test_mode) begin
          lock_sure_from = $realtime + 12 * ref_period;
          lock_rise_due = $realtime + (RELOCK_REF + 1) * ref_period - 0.001;
        end
        if (value[0] && !test_mode)
          clock_stop_time = FOREVER;
        if (!value[0]) begin
          lock_falls($realtime + 0.001);
          if (clock_stop_time == FOREVER)
            clock_stop_time = $realtime;
        end
        if (!value[0]) begin
          if (shadow_pll[0]) begin
            note_hold($realtime);
            pll_off_time = $realtime;
            note_core_reset("PLL off");
          end
          lock_sure_from = FOREVER;
          unlock_sure_from = $realtime;
          unlock_sure_until = FOREVER;
          core_reset_sure = 1'b1;
        end else if (!shadow_pll[0] && !test_mode) begin
          unlock_sure_until = $realtime + ref_period;
        end
        shadow_pll = {12'd0, value[3:0]};
      end
      ADDR_RESET: begin
        if (value[0] && !shadow_reset[0]) begin
          note_hold($realtime);
          note_core_reset("soft reset");
          core_reset_sure = 1'b1;
        end
        shadow_reset = {15'd0, value[0]};
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [7:0] address, logic [15:0] value, realtime request_time = -1.0);
    logic [15:0] unused;
    if (address == ADDR_RESET && !value[0])
      core_reset_sure = 1'b0;
    if ((address == ADDR_RESET && value[0] && !shadow_reset[0]) || (address == ADDR_PLL && !value[0] && shadow_pll[0]))
      reset_may_come = 1'b1;
    port_call(1'b1, address, value, unused, request_time);
    reset_may_come = 1'b0;
    if (address == ADDR_RESET && !value[0] && shadow_pll[0])
      core_running_since = port_ack_time + 4 * ref_period;
    if (address == ADDR_RESET && !value[0] && shadow_pll[0] && port_ack_time >= lock_sure_from)
      port_running_since = port_ack_time;
    if (address == ADDR_RESET && !value[0])
      raise_floor();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    port_call(1'b0, address, 16'd0, value);
  endtask

  task automatic reg_check(logic [7:0] address, realtime request_time = -1.0);
    logic [15:0] value;
    port_call(1'b0, address, 16'd0, value, request_time);
  endtask

  function automatic int count_before(realtime times [$], realtime limit);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] <= limit)
        count++;
    return count;
  endfunction

  function automatic void check_counter(string name, int value, int low, int high);
    if (value < low || value > high)
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void check_shadow(string name, logic [15:0] value, logic [15:0] expected);
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", name, value, expected));
  endfunction

  // A counter read returns a value held at most 4 clk_ref cycles before the
  // access, which itself comes some cycles after the request.
  function automatic void check_read(logic [7:0] address, logic [15:0] value, realtime request_time,
                                     realtime ack_time);
    realtime early;
    bit      reset_inside;
    early = request_time - 5 * ref_period;
    reset_inside = core_reset_time >= early || !core_checking;
    case (address)
      ADDR_ID:
        if (value !== 16'hCAD1)
          fail($sformatf("ID read %h", value));
      ADDR_CTRL: check_shadow("CTRL", value, shadow_ctrl);
      ADDR_BLACK: check_shadow("BLACK", value, shadow_black);
      ADDR_PLL: check_shadow("PLL", value, shadow_pll);
      ADDR_RESET: check_shadow("RESET", value, shadow_reset);
      ADDR_STATUS: begin
        if (value[15:2] !== 14'd0)
          fail($sformatf("STATUS read %h with unused bits set", value));
        if (early >= lock_sure_from && value[0] !== 1'b1)
          fail("STATUS shows no lock while the PLL is locked");
        if (early >= unlock_sure_from && ack_time <= unlock_sure_until && value[0] !== 1'b0)
          fail("STATUS shows lock while the PLL is unlocked");
        if (early >= core_running_since + settle_time && early >= last_set_write + settle_time
            && value[1] !== 1'b0)
          fail("SET_BUSY is still 1 long after the last settings write");
        if (held_sure(ack_time) && last_set_write > held_since && value[1] !== 1'b1)
          fail("SET_BUSY is 0 while a settings write waits for the core to leave reset");
        if (value[1] === 1'b1 && set_due.size() > 0 && set_epoch[$] == epoch && set_due[$] < FOREVER
            && ack_time > set_due[$] + SET_BUSY_FALL_REF * ref_period + 0.01
            && ack_time >= port_running_since + 12 * ref_period)
          fail($sformatf("SET_BUSY is 1 %0.2f clk_ref cycles after the settings write",
                         (ack_time - set_time[$]) / ref_period));
        if (test_mode && last_set_write > block_reset_time && value[1] !== 1'b1)
          fail("SET_BUSY is 0 in test mode after a settings write");
        if (test_mode && last_set_write <= block_reset_time && value[1] !== 1'b0)
          fail("SET_BUSY is 1 in test mode with no settings write since the block reset");
        if (value[1] === 1'b0) begin
          busy_clear_time = ack_time;
          busy_clear_set = last_set_before(ack_time - 0.01);
        end
        if (!test_mode) begin
          realtime newest;
          realtime oldest;
          lock_settle(ack_time);
          newest = ref_edge_before(ack_time, LOCK_SYNC_MIN_REF);
          oldest = ref_edge_before(ack_time, LOCK_SYNC_MAX_REF);
          if (oldest >= 0.0 && lock_at(newest) == lock_at(oldest) && value[0] !== lock_at(newest))
            fail($sformatf("STATUS read PLL_LOCK %b, but the lock was %b %0d to %0d clk_ref edges before the access",
                           value[0], lock_at(newest), LOCK_SYNC_MIN_REF, LOCK_SYNC_MAX_REF));
        end
      end
      ADDR_LINE_DROPS:
        if (!reset_inside)
          check_counter("LINE_DROPS", int'(value), count_before(line_drop_late, early),
                        count_before(line_drop_early, ack_time));
      ADDR_ROW_DROPS:
        if (!reset_inside)
          check_counter("ROW_DROPS", int'(value), row_drops_seen, row_drops_seen + expect_queue.size());
      ADDR_ROWS_DONE:
        if (!reset_inside)
          check_counter("ROWS_DONE", int'(value), count_before(rows_done_late, early),
                        count_before(rows_done_early, ack_time));
      default:
        if (value !== 16'd0)
          fail($sformatf("unused address %h read %h", address, value));
    endcase
  endfunction

  // STATUS is polled until bit index reads level. A time-out fails the run
  // and leaves reached at 0.
  task automatic wait_status(int index, logic level, realtime limit, string what, output bit reached);
    logic [15:0] status;
    realtime deadline;
    deadline = $realtime + limit;
    reached = 1'b0;
    do begin
      reg_read(ADDR_STATUS, status);
      if ($realtime > deadline) begin
        fail(what);
        return;
      end
    end while (status[index] != level);
    reached = 1'b1;
  endtask

  task automatic wait_lock();
    bit locked;
    wait_status(0, 1'b1, 40 * ref_period, "PLL_LOCK never rose", locked);
    if (!locked)
      return;
    lock_sure_from = $realtime;
    core_checking = 1'b1;
    if (!shadow_reset[0]) begin
      core_reset_sure = 1'b0;
      core_running_since = $realtime;
      port_running_since = $realtime;
    end
    raise_floor();
  endtask

  task automatic wait_settings();
    bit clear;
    wait_status(1, 1'b0, settle_time, "SET_BUSY never fell", clear);
  endtask

  // ---------------------------------------------------------------------
  // Block reset and bring-up
  // ---------------------------------------------------------------------

  function automatic void note_block_reset();
    note_core_reset("block reset");
    block_reset_time = $realtime;
    lock_falls($realtime);
    if (clock_stop_time == FOREVER)
      clock_stop_time = $realtime;
    held_since = $realtime;
    pll_off_time = $realtime;
    core_reset_sure = 1'b1;
    shadow_ctrl = 16'h0000;
    shadow_black = 16'h0000;
    shadow_pll = 16'h0008;
    shadow_reset = 16'h0000;
    push_settings();
    set_floor = set_ctrl.size() - 1;
    lock_sure_from = FOREVER;
    unlock_sure_from = $realtime;
    unlock_sure_until = FOREVER;
  endfunction

  task automatic block_reset(realtime low_time);
    set_rst_n(1'b0);
    note_block_reset();
    #(low_time);
    set_rst_n(1'b1);
    core_reset_sure = 1'b0;
  endtask

  task automatic enable_pll();
    reg_write(ADDR_PLL, 16'h0009);
    wait_lock();
  endtask

  task automatic program_settings(int msel, int black, bit enable = 1'b1);
    reg_write(ADDR_BLACK, 16'(black));
    reg_write(ADDR_CTRL, 16'((msel << 1) | int'(enable)));
  endtask

  task automatic bring_up(int msel, int black);
    enable_pll();
    program_settings(msel, black);
    wait_settings();
  endtask

  // ---------------------------------------------------------------------
  // Line start requests
  // ---------------------------------------------------------------------

  bit line_busy;

  function automatic void book_request(request_t kind, realtime rise);
    case (kind)
      REQ_START: begin
        pending_low++;
        pending_high++;
        fast_start_rise = rise;
        start_deadline = rise + 6 * cycle + 0.01;
      end
      REQ_START_LATE: begin
        pending_low++;
        pending_high++;
        if (start_deadline == FOREVER)
          start_deadline = rise + settle_time;
      end
      REQ_WAIT: begin
        pending_low++;
        pending_high++;
      end
      REQ_DROP: begin
        line_drop_early.push_back(rise);
        line_drop_late.push_back(rise + 8 * cycle);
      end
      REQ_MAYBE_DROP:
        line_drop_early.push_back(rise);
      REQ_EITHER:
        pending_high++;
      default: ;
    endcase
  endfunction

  request_t line_kind;
  realtime  line_high;
  realtime  line_low;
  int       line_issued = 0;
  int       line_served = 0;

  initial begin
    wait (configured);
    forever begin
      realtime high_time;
      wait (line_served != line_issued);
      high_time = line_high;
      if (high_time == 0.0)
        high_time = chance(50) ? 3 * cycle + 0.2 : random_real(3 * cycle + 0.2, 8 * cycle);
      line_start = 1'b1;
      book_request(line_kind, $realtime);
      #(high_time);
      line_start = 1'b0;
      if (line_low > 0.0)
        #(line_low);
      else
        #(chance(50) ? 3 * cycle + 0.2 : random_real(3 * cycle + 0.2, 8 * cycle));
      line_served = line_issued;
    end
  end

  task automatic line_request(request_t kind, realtime high_time = 0.0, realtime low_time = 0.0);
    while (line_busy)
      wait (!line_busy);
    line_busy = 1'b1;
    line_kind = kind;
    line_high = high_time;
    line_low = low_time;
    line_issued++;
    wait (line_served == line_issued);
    line_busy = 1'b0;
  endtask

  // Requests left open (REQ_EITHER) are settled once no row can come from them
  function automatic void settle_requests();
    if (pending_low > 0)
      fail($sformatf("%0d requested rows never started", pending_low));
    pending_high = 0;
  endfunction

  // ---------------------------------------------------------------------
  // Row plans
  // ---------------------------------------------------------------------

  function automatic int edge_sample(int codes);
    int last;
    last = 4 * codes;
    case (random_range(0, 15))
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 3;
      4: return 4;
      5: return 5;
      6: return last - 1;
      7: return last - 2;
      8: return last - 3;
      9: return last - 4;
      10: return last - 5;
      11: return last - 8 + random_range(0, 3);
      12: return NEVER;
      13: return random_range(6, last - 9);
      default: return random_range(0, last - 1);
    endcase
  endfunction

  // A pulse starts at the flip and lasts one to three samples, and the
  // comparator may return high later in the window. The phase of the flip
  // turns with the column and the ramp, so an M = 2 row gives every column a
  // flip in each phase. A pulse in phase 0 or 1 ends before sample 2 of its
  // cycle, and a return comes at least a whole cycle after the fall.
  function automatic void plan_pulses_of(int n, int c);
    for (int r = 0; r < 2 * MAX_SAMPLES; r++) begin
      int codes;
      int phase;
      int start;
      int length;
      codes = r < MAX_SAMPLES ? RESET_CODES : SIGNAL_CODES;
      phase = (c + (r < MAX_SAMPLES ? r : r - MAX_SAMPLES + 2)) % 4;
      start = chance(10) ? 0 : random_range(0, codes - 3);
      case (phase)
        0: length = random_range(1, 2);
        1: length = 1;
        default: length = random_range(1, 3);
      endcase
      row_flips[n][r][c] = 4 * start + phase;
      row_falls[n][r][c] = 4 * start + phase + length;
      row_returns[n][r][c] = chance(50) ? row_falls[n][r][c] + random_range(4, 40) : NEVER;
    end
  endfunction

  function automatic void plan_row(int n);
    for (int c = 0; c < COLUMNS; c++) begin
      int kind;
      int pick;
      kind = random_range(0, 99);
      for (int r = 0; r < 2 * MAX_SAMPLES; r++) begin
        row_falls[n][r][c] = NEVER;
        row_returns[n][r][c] = NEVER;
      end
      if (kind >= 100 - plan_pulses) begin
        plan_pulses_of(n, c);
      end else if (c % 64 == 5) begin
        // high from the end of auto-zero and at every window start
        for (int r = 0; r < 2 * MAX_SAMPLES; r++)
          row_flips[n][r][c] = 0;
      end else if (c % 64 == 9) begin
        for (int r = 0; r < 2 * MAX_SAMPLES; r++)
          row_flips[n][r][c] = NEVER;
      end else if (kind < plan_uniform) begin
        int reset_code;
        int signal_code;
        reset_code = random_range(0, RESET_CODES - 1);
        signal_code = random_range(0, SIGNAL_CODES - 1);
        for (int k = 0; k < MAX_SAMPLES; k++) begin
          row_flips[n][k][c] = 4 * reset_code;
          row_flips[n][MAX_SAMPLES + k][c] = 4 * signal_code;
        end
      end else if (kind < plan_uniform + plan_edges) begin
        // edge samples, a different one in every ramp of a kind
        for (int r = 0; r < 2 * MAX_SAMPLES; r++) begin
          bit repeated;
          int codes;
          codes = r < MAX_SAMPLES ? RESET_CODES : SIGNAL_CODES;
          do begin
            pick = edge_sample(codes);
            repeated = 1'b0;
            for (int p = (r < MAX_SAMPLES ? 0 : MAX_SAMPLES); p < r; p++)
              if (row_flips[n][p][c] == pick)
                repeated = 1'b1;
          end while (repeated);
          row_flips[n][r][c] = pick;
        end
      end else begin
        for (int r = 0; r < 2 * MAX_SAMPLES; r++) begin
          int codes;
          codes = r < MAX_SAMPLES ? RESET_CODES : SIGNAL_CODES;
          pick = random_range(0, 4 * codes);
          row_flips[n][r][c] = pick == 4 * codes ? NEVER : pick;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Comparator driver
  // ---------------------------------------------------------------------

  function automatic bit row_alive(int n);
    return row_epoch[n] == epoch;
  endfunction

  // Waits in short steps, so the driver leaves a row aborted by a reset
  // long before the next row needs it.
  task automatic wait_in_row(int n, realtime when);
    while (when - $realtime > 0.0005 && row_alive(n)) begin
      if (when - $realtime > 16 * cycle)
        #(16 * cycle);
      else
        #(when - $realtime);
    end
  endtask

  task automatic glitch(int n, real first_cycle, real last_cycle);
    for (int i = 0; i < 3; i++) begin
      real at;
      at = first_cycle + (last_cycle - first_cycle) * (i + random_real(0.0, 1.0)) / 3.0;
      wait_in_row(n, row_t0[n] + at * cycle);
      if (!row_alive(n))
        return;
      if (random_range(0, 99) < plan_glitches)
        col_cmp = random_columns();
    end
  endtask

  function automatic logic [COLUMNS-1:0] start_levels(int n, int r);
    logic [COLUMNS-1:0] levels;
    for (int c = 0; c < COLUMNS; c++)
      levels[c] = row_flips[n][r][c] == 0;
    return levels;
  endfunction

  // Every change sits an eighth of a cycle before the sample that must see
  // it, so no edge of any phase coincides with a comparator change.
  task automatic drive_window(int n, int r, realtime first_sample, int codes);
    logic [COLUMNS-1:0] rises [int];
    logic [COLUMNS-1:0] falls [int];
    for (int c = 0; c < COLUMNS; c++) begin
      int flip;
      int fall;
      int again;
      flip = row_flips[n][r][c];
      fall = row_falls[n][r][c];
      again = row_returns[n][r][c];
      if (flip > 0 && flip < 4 * codes) begin
        if (!rises.exists(flip))
          rises[flip] = '0;
        rises[flip][c] = 1'b1;
      end
      if (fall > 0 && fall < 4 * codes) begin
        if (!falls.exists(fall))
          falls[fall] = '0;
        falls[fall][c] = 1'b1;
      end
      if (again > 0 && again < 4 * codes) begin
        if (!rises.exists(again))
          rises[again] = '0;
        rises[again][c] = 1'b1;
      end
    end
    foreach (falls[q])
      if (!rises.exists(q))
        rises[q] = '0;
    foreach (rises[q]) begin
      wait_in_row(n, first_sample + (q / 4.0 - 0.125) * cycle);
      if (!row_alive(n))
        return;
      col_cmp = col_cmp | rises[q];
      if (falls.exists(q))
        col_cmp = col_cmp & ~falls[q];
    end
  endtask

  task automatic drive_row(int n);
    int samples;
    int ramp_edge;

    glitch(n, 2.0, 58.0);
    wait_in_row(n, row_t0[n] + 60.125 * cycle);
    if (!row_alive(n))
      return;
    col_cmp = start_levels(n, 0);

    // Reset ramps. A ramp edge after the first may be the transfer gap
    // instead, which ramp_code tells one cycle later.
    samples = MAX_SAMPLES;
    for (int k = 0; k < MAX_SAMPLES; k++) begin
      ramp_edge = 64 + RESET_CODES * k;
      if (k > 0) begin
        wait_in_row(n, row_t0[n] + (ramp_edge + 0.875) * cycle);
        if (!row_alive(n))
          return;
        col_cmp = start_levels(n, k);
        wait_in_row(n, row_t0[n] + (ramp_edge + 1.0625) * cycle);
        if (!row_alive(n))
          return;
        if (ramp_code != 10'd1) begin
          samples = k;
          break;
        end
      end
      drive_window(n, k, row_t0[n] + (ramp_edge + 1) * cycle, RESET_CODES);
      if (!row_alive(n))
        return;
    end
    row_driven_samples[n] = samples;

    // Transfer gap
    ramp_edge = 64 + RESET_CODES * samples;
    glitch(n, ramp_edge + 2.0, ramp_edge + 120.0);

    // Signal ramps
    for (int k = 0; k < samples; k++) begin
      ramp_edge = 192 + RESET_CODES * samples + SIGNAL_CODES * k;
      wait_in_row(n, row_t0[n] + (ramp_edge + 0.875) * cycle);
      if (!row_alive(n))
        return;
      col_cmp = start_levels(n, MAX_SAMPLES + k);
      drive_window(n, MAX_SAMPLES + k, row_t0[n] + (ramp_edge + 1) * cycle, SIGNAL_CODES);
      if (!row_alive(n))
        return;
    end
  endtask

  initial begin
    wait (configured);
    forever begin
      int n;
      wait (drive_queue.size() > 0);
      n = drive_queue.pop_front();
      drive_row(n);
    end
  end

  // ---------------------------------------------------------------------
  // Sequencer monitor
  // ---------------------------------------------------------------------

  // M is known once ramp_code shows whether a second and third reset ramp follow
  localparam int TWO_OR_FOUR = 3;

  int seq_row;
  int seq_cycle;
  int seq_samples;
  int seq_length;
  int seq_epoch;
  int seq_grace;

  function automatic void expected_outputs(int c, int samples, output int code, output logic [1:0] az);
    az = 2'b00;
    if (c < 64) begin
      code = 0;
      az = {c < 60, c < 56};
    end else if (c < 64 + RESET_CODES * samples)
      code = (c - 64) % RESET_CODES;
    else if (c < 192 + RESET_CODES * samples)
      code = 0;
    else
      code = (c - 192 - RESET_CODES * samples) % SIGNAL_CODES;
  endfunction

  function automatic int last_set_before(realtime limit);
    int index;
    index = -1;
    foreach (set_time[i])
      if (set_time[i] <= limit)
        index = i;
    return index;
  endfunction

  // The ramps show M long before the row is sent. A second reset ramp
  // already rules out M = 1.
  function automatic void check_row_samples(int n, int samples);
    for (int s = row_set_low[n]; s <= row_set_high[n]; s++)
      if ((set_ctrl[s] & 1) == 1 && (samples == TWO_OR_FOUR ? ctrl_samples(set_ctrl[s]) > 1
                                     : ctrl_samples(set_ctrl[s]) == samples))
        return;
    fail($sformatf("row %0d runs %s ramps of each kind, which no recent settings set asks for", n,
                   samples == TWO_OR_FOUR ? "2 or 4" : $sformatf("%0d", samples)));
  endfunction

  function automatic void start_row(bit back_to_back);
    int n;
    if (row_total >= MAX_ROWS) begin
      fail("too many rows for the bench");
      return;
    end
    n = row_total++;
    rows_started++;
    row_status[n] = ROW_RUNNING;
    row_t0[n] = tick_time;
    row_ref_edge[n] = last_ref_edge;
    row_epoch[n] = epoch;
    row_back_to_back[n] = back_to_back;
    row_samples[n] = 0;
    row_driven_samples[n] = 0;
    // A set written at a reference edge starts over at the next edge and
    // crosses two synchronizer stages, and the pins show cycle 0 two cycles
    // after the row takes its set, so the row cannot have a set written less
    // than a reference period and 9 cycles earlier.
    row_set_high[n] = last_set_before(tick_time - ref_period - 5 * cycle + 0.01);
    row_set_low[n] = last_set_before(tick_time - settle_time);
    if (row_set_low[n] < set_floor)
      row_set_low[n] = set_floor;
    if (next_row_cap >= 0.0) begin
      if (last_set_before(next_row_cap) < row_set_high[n])
        row_set_high[n] = last_set_before(next_row_cap);
      next_row_cap = -1.0;
    end

    // The row takes its set two cycles before cycle 0 reaches the pins, and
    // takes every set that was due a cycle before that, or that a SET_BUSY
    // read of 0 showed in place.
    for (int s = set_due.size() - 1; s > row_set_low[n]; s--)
      if (set_due[s] <= tick_time - 3 * cycle + 0.01) begin
        row_set_low[n] = s;
        break;
      end
    if (tick_time - 2 * cycle >= busy_clear_time - 0.01 && busy_clear_set > row_set_low[n])
      row_set_low[n] = busy_clear_set;
    plan_row(n);
    drive_queue.push_back(n);

    if (pending_high == 0)
      fail("a row started with no line start request");
    else
      pending_high--;
    if (pending_low > 0)
      pending_low--;
    if (!back_to_back && fast_start_rise >= 0.0 && tick_time > fast_start_rise + 6 * cycle + 0.01)
      fail($sformatf("row started %0.1f ns after its line start", tick_time - fast_start_rise));
    fast_start_rise = -1.0;
    start_deadline = FOREVER;

    seq_row = n;
    seq_cycle = 0;
    seq_samples = 0;
    seq_length = 99999;
    seq_epoch = epoch;
  endfunction

  function automatic void finish_row();
    int n;
    n = seq_row;
    row_status[n] = ROW_DONE;
    row_samples[n] = seq_samples;
    row_end_time[n] = row_t0[n] + seq_length * cycle;
    row_lone[n] = expect_queue.size() == 0 && rx_count == 0 && !held && st_valid !== 1'b1;
    if (row_driven_samples[n] != seq_samples)
      fail($sformatf("row %0d: comparator driver saw M = %0d, monitor M = %0d", n, row_driven_samples[n],
                     seq_samples));
    expect_queue.push_back(n);
    rows_done_early.push_back(row_end_time[n] + 2 * cycle);
    rows_done_late.push_back(row_end_time[n] + 12 * cycle);
  endfunction

  function automatic void sequencer_sample(logic [9:0] code, logic [1:0] az, logic enable);
    bit   row_ended;
    int   want_code;
    logic [1:0] want_az;
    row_ended = 1'b0;

    if (seq_row >= 0 && seq_epoch != epoch) begin
      row_status[seq_row] = ROW_ABORTED;
      seq_row = -1;
      seq_grace = 1;
    end
    if (seq_grace > 0) begin
      seq_grace--;
      return;
    end

    if (seq_row >= 0) begin
      seq_cycle++;
      if (seq_cycle == seq_length) begin
        finish_row();
        seq_row = -1;
        row_ended = 1'b1;
      end else begin
        if (seq_cycle == 64 + RESET_CODES + 1 && seq_samples == 0) begin
          seq_samples = code == 10'd1 ? TWO_OR_FOUR : 1;
          if (seq_samples == TWO_OR_FOUR)
            check_row_samples(seq_row, TWO_OR_FOUR);
        end else if (seq_cycle == 64 + 2 * RESET_CODES + 1 && seq_samples == TWO_OR_FOUR)
          seq_samples = code == 10'd1 ? 4 : 2;
        if (seq_samples != 0 && seq_samples != TWO_OR_FOUR && seq_length != 192 + 1152 * seq_samples) begin
          seq_length = 192 + 1152 * seq_samples;
          check_row_samples(seq_row, seq_samples);
        end
        expected_outputs(seq_cycle, seq_samples == 0 || seq_samples == TWO_OR_FOUR ? 4 : seq_samples, want_code,
                         want_az);
        if (reset_may_come && (code !== 10'(want_code) || az !== want_az || enable !== 1'b1)) begin
          row_status[seq_row] = ROW_ABORTED;
          seq_row = -1;
          seq_epoch = -1;
          return;
        end
        if (code !== 10'(want_code) || az !== want_az || enable !== 1'b1)
          fail($sformatf("row %0d cycle %0d: ramp_code %0d cmp_az %b cmp_en %b, expected %0d %b 1", seq_row,
                         seq_cycle, code, az, enable, want_code, want_az));
        return;
      end
    end

    if (az === 2'b11) begin
      if (code !== 10'd0 || enable !== 1'b1)
        fail($sformatf("row start with ramp_code %0d cmp_en %b", code, enable));
      start_row(row_ended);
    end else begin
      if (code !== 10'd0 || az !== 2'b00 || enable !== 1'b0)
        fail($sformatf("idle sequencer drives ramp_code %0d cmp_az %b cmp_en %b", code, az, enable));
      if (row_ended && pending_low > 0)
        fail("a waiting line start did not start its row right after the previous one");
      if (pending_low > 0 && $realtime > start_deadline)
        fail("a line start request did not start a row in time");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Stream receiver and checker
  // ---------------------------------------------------------------------

  // Slots that hold rows at the claim of row n. A slot frees three clk_buf
  // cycles after the credit of its beat 246 at the earliest, and six cycles
  // before its last beat at the latest. The claim comes one to two clk_buf
  // cycles after the XFER cycle, which ends three cycles after the row.
  function automatic realtime claim_time(int n, int buf_cycles);
    return row_end_time[n] + 3 * cycle + buf_cycles * buf_cycle;
  endfunction

  // Slots that surely hold a row at that claim (latest free, earliest
  // claim), or that may hold one (earliest free, latest claim)
  function automatic int slots_full(int n, bit surely);
    int count;
    count = 0;
    for (int m = 0; m < n; m++)
      if (row_epoch[m] == row_epoch[n] && row_status[m] == ROW_RECEIVED
          && (surely ? row_free_early[m] >= claim_time(n, CLAIM_MAX_BUF) - 0.01
                     : row_last_beat[m] - FREE_BEFORE_LAST_BUF * buf_cycle >= claim_time(n, CLAIM_MIN_BUF) - 0.01))
        count++;
    return count;
  endfunction

  function automatic bit row_matches(int n, bit report);
    results_t accumulated;
    beats_t   beats;
    int       low;
    int       high;
    flips_t   reset_flips;
    flips_t   signal_flips;

    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < MAX_SAMPLES; k++) begin
        reset_flips[k] = row_flips[n][k][c];
        signal_flips[k] = row_flips[n][MAX_SAMPLES + k][c];
      end
      accumulated[c] = column_result(row_samples[n], reset_flips, signal_flips);
    end

    low = row_set_low[n] > last_chosen_set ? row_set_low[n] : last_chosen_set;
    high = row_set_high[n];
    for (int s = low; s <= high; s++) begin
      bit same;
      if ((set_ctrl[s] & 1) == 0 || ctrl_samples(set_ctrl[s]) != row_samples[n])
        continue;
      row_beats(accumulated, row_samples[n], result_t'(set_black[s]), beats);
      same = 1'b1;
      for (int b = 0; b < BEATS; b++)
        if (rx_data[b] !== beats[b].data)
          same = 1'b0;
      if (same) begin
        last_chosen_set = s;
        return 1'b1;
      end
    end

    if (report) begin
      int shown;
      shown = 0;
      $display("row %0d (M = %0d) matches no settings set %0d to %0d", n, row_samples[n], low, high);
      for (int s = low; s <= high; s++)
        $display("  set %0d: CTRL %h BLACK %h", s, set_ctrl[s], set_black[s]);
      if (high >= 0) begin
        row_beats(accumulated, row_samples[n], result_t'(set_black[high]), beats);
        for (int b = 0; b < BEATS && shown < 6; b++)
          if (rx_data[b] !== beats[b].data) begin
            $display("  beat %0d: got %h, expected %h with set %0d (A %0d, %0d)", b, rx_data[b], beats[b].data,
                     high, accumulated[2 * b], accumulated[2 * b + 1]);
            shown++;
          end
      end
    end
    return 1'b0;
  endfunction

  function automatic void row_received();
    rows_received++;
    while (expect_queue.size() > 0) begin
      int n;
      n = expect_queue[0];
      if (row_matches(n, 1'b0)) begin
        if (slots_full(n, 1'b1) >= ROW_SLOTS)
          fail($sformatf("row %0d was sent although %0d slots were full at its claim", n, ROW_SLOTS));
        void'(expect_queue.pop_front());
        row_status[n] = ROW_RECEIVED;
        row_set_used[n] = last_chosen_set;
        row_last_beat[n] = $realtime;
        row_last_tick[n] = beat_tick;
        row_free_early[n] = rx_credit_time + FREE_AFTER_CREDIT_BUF * buf_cycle;
        check_stream_latency(n);
        if (verbose)
          $display("row %0d: M %0d, start %0.3f, end %0.3f, last beat %0.3f (%0.2f cycles after the end)", n,
                   row_samples[n], row_t0[n], row_end_time[n], row_last_beat[n],
                   (row_last_beat[n] - row_end_time[n]) / cycle);
        return;
      end
      if (slots_full(n, 1'b0) < ROW_SLOTS) begin
        void'(row_matches(n, 1'b1));
        fail($sformatf("stream row %0d does not match converted row %0d", rows_received, n));
        void'(expect_queue.pop_front());
        return;
      end
      void'(expect_queue.pop_front());
      row_status[n] = ROW_DROPPED;
      row_drops_seen++;
    end
    fail($sformatf("stream row %0d arrived with no converted row to match", rows_received));
  endfunction

  // With an empty buffer and the stream always ready, st_valid rises 157 or
  // 158 cycles after the row ends and the row then takes 256 clk_buf cycles.
  function automatic void check_stream_latency(int n);
    real latency;
    real length;
    if (!row_lone[n] || rx_first_valid < 0.0 || last_ready_low >= row_end_time[n])
      return;
    latency = (rx_first_valid - row_end_time[n]) / cycle;
    length = ($realtime - rx_first_valid) / buf_cycle;
    if (latency < FIRST_VALID_MIN - 0.05 || latency > FIRST_VALID_MAX + 0.05)
      fail($sformatf("row %0d: st_valid rose %0.2f cycles after the row ended, expected %0d to %0d", n, latency,
                     FIRST_VALID_MIN, FIRST_VALID_MAX));
    if (length < BEATS - 0.05 || length > BEATS + 0.05)
      fail($sformatf("row %0d: last beat %0.2f clk_buf cycles after st_valid rose, expected %0d", n, length, BEATS));
  endfunction

  function automatic void take_beat(logic [31:0] data, logic first, logic last);
    if (first) begin
      if (rx_count > 0)
        fail($sformatf("st_first after %0d beats of a row", rx_count));
      rx_count = 0;
    end else if (rx_count == 0) begin
      fail("a row began without st_first");
      return;
    end
    if (last !== (rx_count == BEATS - 1))
      fail($sformatf("st_last is %b on beat %0d", last, rx_count));
    if (rx_count == 0)
      rx_first_valid = valid_before ? -1.0 : $realtime - buf_cycle;
    if (rx_count == BEATS - 1 - READ_AHEAD_BEATS)
      rx_credit_time = $realtime;
    rx_data[rx_count] = data;
    rx_count++;
    if (rx_count == BEATS) begin
      rx_count = 0;
      row_received();
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      default: return chance(ready_percent);
    endcase
  endfunction

  // At a rising edge the stream outputs still hold what the edge takes. The
  // next st_ready is driven at the falling edge, half a period ahead. An edge
  // in the same step as a core reset is left out, since the reset may clear
  // the outputs before or after the bench looks.
  bit          held;
  int          held_epoch;
  logic [33:0] held_beat;

  always @(st_clk) begin
    ticks++;
    tick_time = $realtime;
    if (checking && !test_mode && $realtime != test_mode_changed
        && ((!rst_n && st_clk !== 1'b0) || $realtime > clock_stop_time))
      fail($sformatf("st_clk toggled with %s", rst_n ? "the PLL disabled" : "rst_n low"));
    if (checking && core_checking) begin
      sequencer_sample(ramp_code, cmp_az, cmp_en);
      if (st_clk === 1'b1 && $realtime == core_reset_time)
        held = 1'b0;
      else if (st_clk === 1'b1)
        stream_edge();
    end
    if (st_clk === 1'b0)
      st_ready = next_ready();
  end

  function automatic void stream_edge();
    logic [33:0] beat;
    beat = {st_data, st_first, st_last};
    if (st_ready !== 1'b1)
      last_ready_low = $realtime;
    if ((core_reset_sure || $realtime < lock_reset_until) && st_valid !== 1'b0)
      fail("st_valid is high during a core reset");
    if (held && held_epoch == epoch && !reset_may_come) begin
      if (st_valid !== 1'b1)
        fail("st_valid fell before its beat was taken");
      else if (beat !== held_beat)
        fail("st_data, st_first or st_last changed before the beat was taken");
    end
    held = 1'b0;
    if (st_valid === 1'b1) begin
      if (st_ready) begin
        beat_tick = ticks;
        take_beat(st_data, st_first, st_last);
      end else begin
        held = 1'b1;
        held_epoch = epoch;
        held_beat = beat;
      end
    end
    valid_before = st_valid === 1'b1;
  endfunction

  task automatic wait_drain(realtime limit);
    longint deadline;
    deadline = deadline_edge(limit);
    wait ((expect_queue.size() == 0 && rx_count == 0) || timer_edges >= deadline);
    if (expect_queue.size() > 0 || rx_count > 0)
      fail($sformatf("%0d converted rows were not sent", expect_queue.size()));
  endtask

  // ---------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------

  task automatic wait_row_start(int count, realtime limit);
    longint deadline;
    deadline = deadline_edge(limit);
    wait (rows_started >= count || timer_edges >= deadline);
    if (rows_started < count)
      fail($sformatf("row %0d did not start", count));
  endtask

  task automatic wait_idle(realtime limit);
    longint deadline;
    deadline = deadline_edge(limit);
    wait ((seq_row < 0 && pending_low == 0) || timer_edges >= deadline);
    if (seq_row >= 0 || pending_low > 0)
      fail("the sequencer did not return to idle");
  endtask

  task automatic wait_row_cycle(int c);
    wait (seq_row >= 0 && seq_cycle >= c);
  endtask

  // Until the ramps of a new row have shown whether M is 1, in its cycle 193
  task automatic wait_ramp_count();
    longint deadline;
    deadline = deadline_edge(settle_time + 200 * cycle);
    wait ((seq_row >= 0 && seq_samples != 0) || timer_edges >= deadline);
    if (seq_row < 0 || seq_samples == 0)
      fail("no row showed its ramps after a line start");
  endtask

  // Rows back to back: each request is made early in the running row, so it
  // waits and its row follows with no idle cycle.
  task automatic run_rows(int count);
    int first;
    wait (seq_row < 0 || seq_cycle <= 1000);
    first = rows_started;
    for (int i = 0; i < count; i++) begin
      if (pending_high == 0) begin
        if (seq_row < 0)
          line_request(REQ_START);
        else begin
          #(random_real(4.0, 200.0) * cycle);
          line_request(REQ_WAIT);
        end
      end
      wait_row_start(first + i + 1, 6000 * cycle);
    end
  endtask

  task automatic finish_traffic();
    wait_idle(6000 * cycle);
    wait_drain(3000 * cycle);
  endtask

  task automatic check_counters(int rows_done, int line_drops, int row_drops, int line_drops_maybe = 0);
    logic [15:0] value;
    #(8 * ref_period);
    reg_read(ADDR_ROWS_DONE, value);
    if (rows_done >= 0 && int'(value) != rows_done)
      fail($sformatf("ROWS_DONE %0d, expected %0d", value, rows_done));
    reg_read(ADDR_LINE_DROPS, value);
    if (line_drops >= 0 && (int'(value) < line_drops || int'(value) > line_drops + line_drops_maybe))
      fail($sformatf("LINE_DROPS %0d, expected %0d to %0d", value, line_drops, line_drops + line_drops_maybe));
    reg_read(ADDR_ROW_DROPS, value);
    if (row_drops >= 0 && int'(value) != row_drops)
      fail($sformatf("ROW_DROPS %0d, expected %0d", value, row_drops));
  endtask

  task automatic bring_up_one_row(int msel, int black);
    bring_up(msel, black);
    run_rows(1);
    finish_traffic();
    check_counters(1, 0, 0);
  endtask

  task automatic lose_lock();
    stretch_request = 1'b1;
    @(lock_loss_event);
  endtask

  // First ph0 cycle after the PLL relocks, eight good periods after the loss
  task automatic wait_relock();
    wait_until(lock_loss_time + 7.5 * ref_period);
    @(posedge ref_clk);
    #(cycle / 4);
    raise_floor();
    if (shadow_pll[0] && ticks - ticks_at_loss < RELOCK_REF)
      fail($sformatf("st_clk made %0d edges while the lock was lost", ticks - ticks_at_loss));
  endtask

  // Soft reset at its minimum length, a whole access each way. A line start
  // follows in the first cycle after the clearing write is performed.
  task automatic soft_reset_pulse(bit line_after);
    reg_write(ADDR_RESET, 16'h0001);
    if (line_after)
      fork
        begin
          @(posedge reg_ack);
          #(random_real(0.1, cycle));
          line_request(REQ_EITHER);
        end
      join_none
    reg_write(ADDR_RESET, 16'h0000);
    wait (!line_busy);
  endtask

  // Soft reset with a line start at offset plus part of a cycle after the
  // clearing write is performed, and with second another edge six cycles
  // after that one
  task automatic soft_reset_line(realtime offset, request_t kind, bit second);
    reg_write(ADDR_RESET, 16'h0001);
    fork
      begin
        @(posedge reg_ack);
        #(offset + random_real(0.1, cycle - 0.1));
        line_request(kind, 3 * cycle, 3 * cycle);
        if (second)
          line_request(REQ_DROP, 3 * cycle, 3 * cycle);
      end
    join_none
    reg_write(ADDR_RESET, 16'h0000);
    wait (!line_busy);
  endtask

  // Lock loss with a STATUS read performed the given number of reference
  // edges after it. The stretched period starts on the edge after the next.
  task automatic lose_lock_read(int edges);
    realtime loss;
    @(posedge ref_clk);
    #(1.0);
    stretch_request = 1'b1;
    loss = last_ref_edge + 2.1 * ref_period;
    fork
      reg_check(ADDR_STATUS, loss + (edges - 3) * ref_period + 1.0);
    join_none
    @(lock_loss_event);
  endtask

  // A write with rst_n pulsed low (2 clk_ref cycles) at offset after reg_req
  // rises. With hold the request stays high across the reset, so the write
  // is performed again; without it the request falls during the reset.
  task automatic write_across_block_reset(logic [7:0] address, logic [15:0] value, realtime offset, bit hold);
    while (port_busy)
      @(posedge timer_clk);
    port_busy = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    #(random_real(0.1, 5.0));
    reg_req = 1'b1;
    rdata_held = 1'b0;
    #(offset);
    set_rst_n(1'b0);
    note_block_reset();
    #(2 * ref_period);
    if (!hold) begin
      reg_req = 1'b0;
      #(random_real(1.0, 10.0));
    end
    set_rst_n(1'b1);
    core_reset_sure = 1'b0;
    if (hold) begin
      wait_ack(1'b1, 12 * ref_period, "a request held across a block reset");
      note_write(address, value);
      #(random_real(0.1, 40.0));
      reg_req = 1'b0;
    end
    wait_ack(1'b0, 12 * ref_period, "release after a block reset");
    port_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Back-to-back rows at M = 4 and then at M = 1, stream always ready
  task automatic test_workload();
    longint sum [2];
    int     count [2];
    int     first;
    int     started;

    plan_edges = 30;
    plan_uniform = 30;
    bring_up(3, 64);
    first = row_total;
    run_rows(2);
    wait_row_cycle(40);
    program_settings(0, 64);
    run_rows(1);

    // A waiting request whose take edge finds ENABLE back at 1 starts its
    // row. One that finds ENABLE = 0 there is discarded and not counted.
    started = rows_started;
    #(random_real(4.0, 200.0) * cycle);
    line_request(REQ_WAIT);
    reg_write(ADDR_CTRL, 16'h0000);
    reg_write(ADDR_CTRL, 16'h0001);
    wait_row_start(started + 1, 6000 * cycle);
    wait_row_cycle(40);
    line_request(REQ_IGNORE);
    reg_write(ADDR_CTRL, 16'h0000);
    finish_traffic();

    sum = '{0, 0};
    count = '{0, 0};
    for (int n = first + 1; n < row_total; n++) begin
      int group;
      if (row_status[n] != ROW_RECEIVED || row_status[n - 1] != ROW_RECEIVED || !row_back_to_back[n]
          || row_samples[n] != row_samples[n - 1])
        continue;
      group = row_samples[n] == 4 ? 0 : 1;
      sum[group] += row_last_tick[n] - row_last_tick[n - 1];
      count[group]++;
    end
    if (count[0] < 1 || count[1] < 1)
      fail("too few back-to-back rows for the throughput figures");
    else begin
      $display("FIGURE row_cycles_m4 %0.1f", real'(sum[0]) / count[0]);
      $display("FIGURE row_cycles_m1 %0.1f", real'(sum[1]) / count[1]);
    end
    check_counters(4, 0, 0);
  endtask

  // R1 and R2 at M = 2: a different flip in every ramp and the window edge
  // samples, with a black level that saturates most results high
  task automatic test_ramps();
    plan_edges = 80;
    plan_uniform = 10;
    bring_up_one_row(1, -32000);
  endtask

  // Line start outcomes and a full row buffer. Requests made while one
  // waits are dropped and counted, and LINE_DROPS is read while it carries.
  // With st_ready low the ninth row finds every slot full and is dropped.
  // The black level saturates negative results low.
  bit reading = 1'b0;

  task automatic read_counters_meanwhile();
    while (reading)
      reg_check(chance(70) ? ADDR_LINE_DROPS : ADDR_ROWS_DONE);
  endtask

  task automatic test_stream();
    int first;
    int drops;
    int maybe_drops;
    plan_edges = 40;
    plan_uniform = 20;
    ready_mode = READY_NEVER;
    bring_up(0, 32767);
    maybe_drops = 0;

    // ENABLE = 0: ignored and not counted
    reg_write(ADDR_CTRL, 16'h0000);
    wait_settings();
    line_request(REQ_IGNORE);
    #(20 * cycle);

    // An edge two clk_ref cycles after the ENABLE = 1 write, when the set
    // must be in the core, starts a row. A second edge at the minimum spacing
    // finds that row running and waits, and a third is dropped.
    first = row_total;
    fork
      begin
        @(posedge reg_ack);
        #(SET_TAKE_IDLE_REF * ref_period + 0.3);
        line_request(REQ_START, 3 * cycle, 3 * cycle);
        line_request(REQ_WAIT);
      end
    join_none
    reg_write(ADDR_CTRL, 16'h0001);
    wait_row_start(1, 20 * ref_period);
    line_request(REQ_DROP);
    drops = 1;
    check_counters(-1, 1, 0);

    // requests at the minimum length, each dropped, read meanwhile
    reading = 1'b1;
    fork
      read_counters_meanwhile();
    join_none
    for (int i = 0; i < 2; i++) begin
      realtime next_start;
      int      pulse;
      wait_row_cycle(200);
      next_start = row_t0[seq_row] + seq_length * cycle;
      pulse = 0;

      // A pulse of a cycle or more is always seen, a shorter one may be missed.
      // The short ones come in the second row only, so the counter reads of
      // the first are exact.
      while (seq_row >= 0 && seq_samples == 1 && seq_cycle < seq_length - 40) begin
        pulse++;
        case (i == 0 ? pulse % 2 : pulse % 8)
          1, 5: begin
            line_request(REQ_DROP, cycle + 0.2);
            drops++;
          end
          3, 7: begin
            line_request(REQ_MAYBE_DROP, pulse % 8 == 3 ? 0.4 : cycle - 0.4);
            maybe_drops++;
          end
          default: begin
            line_request(REQ_DROP, 3 * cycle + 0.1);
            drops++;
          end
        endcase
      end

      // The last edge before the next row: 6 cycles ahead of its cycle 0 it is
      // dropped, less than 5 ahead it waits for the row after.
      if (i == 0) begin
        wait_until(next_start - TAKE_DROP_CYCLES * cycle - 0.3);
        line_request(REQ_DROP, 3 * cycle + 0.1);
        drops++;
      end else begin
        wait_until(next_start - TAKE_WAIT_CYCLES * cycle + 0.3);
        line_request(REQ_WAIT, 3 * cycle + 0.1);
      end
      wait_row_start(i + 2, 100 * cycle);
      if (i == 0) begin
        #(100 * cycle);
        line_request(REQ_WAIT);
      end
    end
    reading = 1'b0;
    if (drops < 260)
      fail($sformatf("only %0d requests dropped", drops));

    // fill the buffer
    run_rows(ROW_SLOTS - 2);
    line_request(REQ_WAIT);
    wait (row_status[first + ROW_SLOTS] != ROW_RUNNING);
    #(40 * buf_cycle);
    reg_check(ADDR_ROW_DROPS);
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    wait_idle(2000 * cycle);
    wait_drain(8000 * cycle);
    if (row_drops_seen != 1)
      fail($sformatf("%0d rows dropped, expected 1", row_drops_seen));
    if (row_status[first + ROW_SLOTS] != ROW_DROPPED)
      fail($sformatf("row %0d was not the one dropped", first + ROW_SLOTS));
    check_counters(ROW_SLOTS + 2, drops, 1, maybe_drops);
  endtask

  // Every register with random handshakes, and block resets across accesses
  task automatic test_registers();
    logic [15:0] value;
    logic [7:0]  address;

    // reset values, with the PLL off and the core in reset
    for (int a = 0; a <= 9; a++)
      reg_check(8'(a));
    reg_check(8'h0F);
    reg_check(8'h80);
    reg_check(8'hFF);

    // random writes and reads
    for (int i = 0; i < 40; i++) begin
      case (random_range(0, 11))
        0, 1: address = ADDR_CTRL;
        2, 3: address = ADDR_BLACK;
        4: address = ADDR_PLL;
        5: address = ADDR_ID;
        6: address = ADDR_STATUS;
        7: address = 8'(random_range(6, 8));
        8: address = 8'(random_range(9, 255));
        default: address = 8'(random_range(0, 8));
      endcase
      value = 16'(random32());
      if (address == ADDR_PLL)
        value[0] = 1'b0;
      if (chance(50))
        reg_write(address, value);
      reg_check(address);
    end
    reg_write(ADDR_CTRL, 16'hFFFF);
    reg_check(ADDR_CTRL);

    // a settings write cannot reach a core in reset
    reg_write(ADDR_RESET, 16'h0001);
    reg_write(ADDR_BLACK, 16'h1234);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      fail("SET_BUSY is 0 while the core in reset has not taken the settings");
    reg_write(ADDR_RESET, 16'hFFFE);
    reg_check(ADDR_RESET);

    // block reset swept across a write
    for (int k = 0; k < 12; k++) begin
      #(random_real(0.0, ref_period));
      write_across_block_reset(ADDR_BLACK, 16'(random32() | 1), k * ref_period / 2 + random_real(0.0, 2.0),
                               k % 2 == 0);
      reg_check(ADDR_BLACK);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_PLL);
    end

    // an access in the first clk_ref cycle after a block reset
    @(posedge ref_clk);
    #(random_real(1.0, 10.0));
    block_reset(2 * ref_period);
    #(random_real(0.1, ref_period - 1.0));
    reg_write(ADDR_BLACK, 16'h0F0F);
    reg_check(ADDR_BLACK);

    // settings that return after a soft reset give the row its M
    enable_pll();
    reg_write(ADDR_CTRL, 16'h0007);
    reg_check(ADDR_CTRL);
    wait_settings();
    reg_check(ADDR_STATUS);
    soft_reset_pulse(1'b0);
    #(settle_time);
    reg_check(ADDR_STATUS);
    run_rows(1);
    wait_row_cycle(2 * RESET_CODES + 80);
    reg_check(ADDR_PLL);

    // a trim change with PLL_EN = 1 leaves the row running, PLL_EN = 0 ends it
    reg_write(ADDR_PLL, 16'h000B);
    wait_row_cycle(2 * RESET_CODES + 160);
    reg_write(ADDR_PLL, 16'h0008);
    soft_reset_pulse(1'b0);
    check_counters(0, 0, 0);
  endtask

  // R7: settings written at random times around row starts
  task automatic write_near_row_starts(int writes);
    for (int i = 0; i < writes; i++) begin
      realtime target;
      wait (seq_row >= 0 && (seq_samples == 1 || seq_samples == 2 || seq_samples == 4));
      target = row_t0[seq_row] + seq_length * cycle + random_real(-20.0, 20.0) * ref_period;
      wait_until(target - 3 * ref_period);
      case (random_range(0, 5))
        0: reg_write(ADDR_BLACK, shadow_black == 16'h00FF ? 16'h0100 : 16'h00FF);
        1: reg_write(ADDR_BLACK, shadow_black == 16'h7FFF ? 16'h8000 : 16'h7FFF);
        2: reg_write(ADDR_BLACK, 16'(random32()));
        3: reg_write(ADDR_CTRL, 16'(1 | (random_range(0, 1) << 1)));
        4: begin
          reg_write(ADDR_BLACK, 16'(random_range(-300, 300)));
          reg_write(ADDR_CTRL, 16'(1 | (random_range(0, 1) << 1)));
        end
        default: reg_check(ADDR_ROWS_DONE);
      endcase
      repeat (random_range(0, 3))
        reg_check(ADDR_ROWS_DONE);
    end
  endtask

  // A BLACK write whose transfer starts two ph0 cycles before the next row
  // starts, so that row must still take the previous set. The write is
  // performed three reference edges after reg_req rises, the transfer starts
  // one edge later, and the core takes it no earlier than two ph0 edges after
  // that. The row must start on a reference edge for the two cycles to fit.
  task automatic write_behind_row_start();
    int      n;
    realtime performed;
    wait (seq_row >= 0 && seq_samples == 1);
    n = seq_row;
    if (row_t0[n] - row_ref_edge[n] > 0.01)
      fail($sformatf("row %0d starts %0.3f ns after a reference edge, so no write can end 2 cycles before the next",
                     n, row_t0[n] - row_ref_edge[n]));
    performed = row_ref_edge[n] + (seq_length / 4 - 2) * ref_period;
    reg_write(ADDR_BLACK, shadow_black ^ 16'h0F0F, performed - 3 * ref_period + 1.0);
    if (port_ack_time - performed > 0.01 || performed - port_ack_time > 0.01)
      fail($sformatf("the write behind row %0d was performed at %0.3f ns, not at %0.3f ns", n, port_ack_time,
                     performed));
    reg_check(ADDR_STATUS, $realtime);
  endtask

  // A row that must have used exactly one settings set, as the windows of the
  // transfer leave it and as its stream shows it
  function automatic void check_row_set(int n, int s, string what);
    if (row_set_low[n] != s || row_set_high[n] != s)
      fail($sformatf("row %0d may take settings sets %0d to %0d, so it does not show %s", n, row_set_low[n],
                     row_set_high[n], what));
    else if (row_status[n] != ROW_RECEIVED || row_set_used[n] != s)
      fail($sformatf("row %0d was not converted with %s (CTRL %h, BLACK %h)", n, what, 16'(set_ctrl[s]),
                     16'(set_black[s])));
  endfunction

  task automatic test_settings();
    int first;
    int mixed_set;
    int new_set;
    plan_edges = 20;
    plan_uniform = 30;
    bring_up(1, 16'h00FF);

    // A change of M and black level with a row start between the two
    // writes. That row runs with the new M and the old black level, and the
    // next row with both new values.
    reg_write(ADDR_CTRL, 16'h0001);
    wait_settings();
    mixed_set = set_ctrl.size() - 1;
    first = row_total;
    fork
      begin
        wait_row_cycle(100);
        reg_write(ADDR_BLACK, 16'hFF00);
        new_set = set_ctrl.size() - 1;
        wait_settings();
        write_behind_row_start();
        write_near_row_starts(4);
      end
    join_none

    // a line start half a cycle before a reference edge starts the row on one
    @(posedge ref_clk);
    #(3.5 * cycle);
    run_rows(4);
    finish_traffic();
    check_row_set(first, mixed_set, "the new M with the old black level");
    check_row_set(first + 1, new_set, "the new M and the new black level");
    check_counters(4, 0, 0);
  endtask

  // R8: soft reset and lock loss in mid-row with st_ready low
  task automatic stall_mid_row();
    wait (rx_count >= 100);
    ready_mode = READY_NEVER;
    wait_row_cycle(300);
  endtask

  task automatic test_midrow();
    int received;
    plan_edges = 30;
    plan_uniform = 30;
    bring_up(0, 16'h0123);

    run_rows(2);
    stall_mid_row();
    line_request(REQ_WAIT);
    soft_reset_pulse(1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    #(settle_time);
    settle_requests();
    received = rows_received;
    run_rows(seq_row >= 0 ? 2 : 3);
    wait (rows_received != received);

    stall_mid_row();
    lose_lock_read(1);
    reg_check(ADDR_STATUS, lock_loss_time + (RELOCK_REF - 2) * ref_period + 1.0);
    wait_relock();
    line_request(REQ_EITHER);
    ready_mode = READY_ALWAYS;
    #(settle_time);
    settle_requests();
    if (seq_row < 0)
      run_rows(1);
    finish_traffic();
    check_counters(-1, 0, 0);
  endtask

  // Each reset alone in mid-traffic with an access right after it, then
  // together. The row before is on the stream until about cycle 800 of the
  // row in which the reset comes.
  task automatic traffic_until_mid_row();
    int received;
    received = rows_received;
    if (seq_row < 0 && pending_high == 0)
      line_request(REQ_START_LATE);
    wait (rows_received != received || seq_row < 0);
    if (seq_row < 0 && pending_high == 0)
      line_request(REQ_START_LATE);
    wait_row_cycle(random_range(200, 800));
  endtask

  task automatic test_resets();
    logic [15:0] value;
    plan_edges = 30;
    plan_uniform = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    bring_up(0, 16'h0040);

    // block reset, then a register access and a line start in its first cycle
    traffic_until_mid_row();
    block_reset(2 * ref_period);
    fork
      begin
        #(random_real(0.1, cycle - 0.2));
        line_request(REQ_IGNORE);
      end
    join_none
    #(random_real(0.1, ref_period - 1.0));
    reg_write(ADDR_BLACK, 16'h0041);
    reg_check(ADDR_BLACK);
    wait (!line_busy);
    enable_pll();
    reg_write(ADDR_CTRL, 16'h0001);
    wait_settings();
    run_rows(2);

    // soft reset
    traffic_until_mid_row();
    soft_reset_pulse(1'b1);
    reg_check(ADDR_BLACK);
    #(settle_time);
    settle_requests();
    run_rows(seq_row >= 0 ? 1 : 2);

    // lock loss, with STATUS read three edges after the loss and after the
    // relock, the last edge that may still show the old lock
    traffic_until_mid_row();
    lose_lock_read(LOCK_SYNC_MAX_REF);
    wait_relock();
    reg_check(ADDR_STATUS, lock_loss_time + RELOCK_REF * ref_period + 1.0);
    fork
      line_request(REQ_EITHER);
    join_none
    reg_check(ADDR_CTRL);
    #(cycle);
    wait (!line_busy);
    #(settle_time);
    settle_requests();
    run_rows(seq_row >= 0 ? 1 : 2);

    // all three together, the lock lost during the soft reset
    traffic_until_mid_row();
    reg_write(ADDR_RESET, 16'h0001);
    lose_lock();
    #(random_real(0.1, 2.0 * ref_period));
    block_reset(2 * ref_period);
    line_request(REQ_IGNORE);
    reg_read(ADDR_RESET, value);
    bring_up_one_row(0, 16'hFFF0);
  endtask

  // A reset in each cycle of a settings transfer. Each point writes the
  // other M of 1 and 2, and the next row shows in its cycle 193 which set the
  // core took.
  function automatic logic [15:0] next_ctrl(int k);
    return 16'(1 | ((k % 2) << 1));
  endfunction

  task automatic check_next_row();
    line_request(REQ_START_LATE);
    wait_ramp_count();
  endtask

  task automatic test_sweep();
    int losses;
    plan_edges = 20;
    plan_uniform = 40;
    bring_up(1, 16'h0010);

    // lock loss, from before the write is performed to after the transfer
    for (int k = 0; k < 5; k++) begin
      losses = lock_losses;
      fork
        begin
          @(posedge reg_req);
          repeat (k)
            @(posedge ref_clk);
          stretch_request = 1'b1;
        end
      join_none
      reg_write(ADDR_CTRL, next_ctrl(k));
      reg_check(ADDR_STATUS, $realtime);
      wait (lock_losses > losses);
      reg_check(ADDR_STATUS, lock_loss_time + (RELOCK_REF - 2) * ref_period + 1.0);
      wait_relock();
      #(2 * ref_period);
      check_next_row();
    end

    // Soft reset right behind the write. The first discards a waiting
    // request and ignores a line start in the cycle after the second ph0
    // edge of the release. In the second, a line start after the fourth edge
    // waits for the settings and one more edge is counted.
    for (int k = 0; k < 3; k++) begin
      if (k == 0)
        line_request(REQ_WAIT);
      reg_write(ADDR_CTRL, next_ctrl(k + 1));
      #(k * ref_period / 2);
      case (k)
        0: begin
          soft_reset_line(RELEASE_MIN_EDGES * cycle, REQ_IGNORE, 1'b0);
          #(8 * ref_period);
          check_next_row();
        end
        1: begin
          soft_reset_line((RELEASE_MAX_EDGES + 1) * cycle, REQ_START_LATE, 1'b1);
          wait_ramp_count();
          reg_check(ADDR_LINE_DROPS);
        end
        default: begin
          soft_reset_pulse(1'b0);
          check_next_row();
        end
      endcase
    end

    // block reset, in steps of about two ph0 cycles after the request
    for (int k = 0; k < 11; k++) begin
      write_across_block_reset(ADDR_CTRL, next_ctrl(k + 2), k * 0.55 * ref_period, 1'b1);
      reg_check(ADDR_CTRL);
      enable_pll();
      check_next_row();
    end

    // the last row runs to the end and is sent
    finish_traffic();
    check_counters(1, 0, 0);
  endtask

  // Comparators in every column that fall back after their flip, as short
  // pulses and with a later return, at M = 2
  task automatic test_chatter();
    plan_pulses = 100;
    bring_up_one_row(1, -100);
  endtask

  // Settings writes that arrive while the core's own request for the
  // settings is on its way. Each must still reach the core, and the next
  // row, requested once SET_BUSY has fallen, shows its M.
  task automatic check_row_after_write();
    wait_settings();
    raise_floor();
    line_request(REQ_START_LATE);
    wait_ramp_count();
  endtask

  task automatic test_handover();
    realtime relock;
    int      step;
    plan_edges = 20;
    plan_uniform = 40;
    bring_up(0, 16'h0020);
    step = 0;

    // a write at the fastest pace behind the write that ends a soft reset
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_RESET, 16'h0001);
      reg_write(ADDR_RESET, 16'h0000, $realtime);
      reg_write(ADDR_CTRL, 16'(1 | ((++step % 2) << 1)), $realtime + k * ref_period);
      check_row_after_write();
    end

    // A write performed in each clk_ref cycle around the end of a lock loss.
    // The PLL relocks on the eighth good reference edge after the loss, and a
    // write is performed on the third edge after its request.
    for (int k = -1; k < 8; k++) begin
      lose_lock();
      relock = lock_loss_time + 8 * ref_period;
      reg_write(ADDR_CTRL, 16'(1 | ((++step % 2) << 1)), relock + (k - 2.5) * ref_period);
      wait_relock();
      check_row_after_write();
    end

    // A line start that waits for the resend after a relock gets the set
    // that the resend carries, not a write performed behind it.
    lose_lock();
    relock = lock_loss_time + RELOCK_REF * ref_period;
    next_row_cap = relock + (RESEND_START_REF + 1) * ref_period - 0.01;
    fork
      begin
        wait_until(relock + (RELEASE_MAX_EDGES + 1) * cycle + 0.3);
        line_request(REQ_START_LATE);
      end
    join_none
    reg_write(ADDR_CTRL, 16'(1 | ((++step % 2) << 1)), relock + (RESEND_START_REF + 1 - 2.5) * ref_period);
    wait_relock();
    wait_ramp_count();

    // Settings written while the core is held in soft reset. The row that a
    // line start asks for right after the release must use the values that
    // the registers hold at the release, never a set from inside the reset.
    // The first row is sent, which shows its black level. The second, asked
    // for 24 cycles later, changes M inside the reset, so its ramps show a
    // set from before the release and it need not run to its end.
    for (int k = 0; k < 2; k++) begin
      int started;
      started = rows_started;
      reg_write(ADDR_RESET, 16'h0001);
      reg_write(ADDR_BLACK, 16'(1000 + 2 * k));
      reg_write(ADDR_CTRL, k == 0 ? 16'h0001 : 16'h0003);
      reg_write(ADDR_BLACK, 16'(1001 + 2 * k));
      fork
        begin
          @(posedge reg_ack);
          #(ref_period + cycle / 2 + 24 * k * cycle);
          line_request(REQ_START_LATE);
        end
      join_none
      reg_write(ADDR_RESET, 16'h0000);
      wait (rows_started > started);
      if (k == 0)
        finish_traffic();
      else
        wait_ramp_count();
    end

    soft_reset_pulse(1'b0);
    check_counters(0, 0, 0);
  endtask

  // Test mode with scan_en = 0. The scan clock drives every domain, rst_n
  // resets them without a synchronizer and the PLL stays off, so the register
  // port works on scan_clk and the core stays idle. The reference clock is
  // held until the end, so only scan_clk can serve the register port, and then
  // runs to show that the PLL never locks.
  task automatic check_idle_core();
    forever begin
      @(scan_clk);
      #(SCAN_PERIOD / 4);
      if (!test_mode)
        return;
      if (st_clk !== scan_clk)
        fail($sformatf("st_clk is %b a quarter period after scan_clk went to %b", st_clk, scan_clk));
      if (rst_n && (ramp_code !== 10'd0 || cmp_az !== 2'b00 || cmp_en !== 1'b0 || st_valid !== 1'b0))
        fail($sformatf("idle core in test mode drives ramp_code %0d cmp_az %b cmp_en %b st_valid %b", ramp_code,
                       cmp_az, cmp_en, st_valid));
      if (!rst_n && reg_ack !== 1'b0)
        fail("reg_ack is high during a block reset");
    end
  endtask

  task automatic test_testmode();
    logic [15:0] value;
    fork
      check_idle_core();
    join_none

    // reset values and every register on the scan clock
    for (int a = 0; a <= 9; a++)
      reg_check(8'(a));
    reg_check(8'hFF);
    reg_write(ADDR_BLACK, 16'hA5C3);
    reg_write(ADDR_PLL, 16'h000B);
    reg_write(ADDR_CTRL, 16'h0005);
    for (int a = 1; a <= 5; a++)
      reg_check(8'(a));

    // No settings transfer starts, so no row runs with ENABLE = 1. The first
    // line start after the block reset waits for the settings and every
    // later one is dropped and counted.
    for (int k = 0; k < 3; k++) begin
      line_request(REQ_IGNORE, 2 * SCAN_PERIOD);
      #(4 * SCAN_PERIOD);
      reg_read(ADDR_LINE_DROPS, value);
      check_counter("LINE_DROPS", int'(value), k, k);
      reg_read(ADDR_ROWS_DONE, value);
      check_counter("ROWS_DONE", int'(value), 0, 0);
      reg_check(ADDR_STATUS);
    end
    reg_read(ADDR_ROW_DROPS, value);
    check_counter("ROW_DROPS", int'(value), 0, 0);

    // SOFT_RST holds nothing, and a block reset clears the registers at once
    reg_write(ADDR_RESET, 16'h0001);
    reg_check(ADDR_RESET);
    for (int k = 0; k < 4; k++) begin
      write_across_block_reset(ADDR_BLACK, 16'(random32() | 1), k * SCAN_PERIOD + random_real(0.0, 2.0), k % 2 == 0);
      reg_check(ADDR_BLACK);
      reg_check(ADDR_RESET);
    end

    // an access in the first scan clock cycle after a block reset
    @(posedge scan_clk);
    #(random_real(1.0, 10.0));
    block_reset(2 * SCAN_PERIOD);
    #(random_real(0.1, SCAN_PERIOD - 1.0));
    reg_write(ADDR_BLACK, 16'h0F0F);
    reg_check(ADDR_BLACK);

    // the PLL stays off with its reference running and PLL_EN set
    reg_write(ADDR_PLL, 16'h0009);
    ref_in_test_mode = 1'b1;
    #(20 * ref_period);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail("PLL_LOCK is 1 in test mode");
    reg_check(ADDR_PLL);
    #(2 * SCAN_PERIOD);

    // Back to functional mode under a block reset, with every register at
    // its reset value and no lock until the PLL is enabled. The scan clock
    // stays stopped.
    stop_scan_clock();
    rst_n = 1'b0;
    note_block_reset();
    #(SCAN_PERIOD / 4);
    test_mode = 1'b0;
    #(2 * ref_period);
    rst_n = 1'b1;
    for (int a = 0; a <= 8; a++)
      reg_check(8'(a));
    #(10 * ref_period);
    reg_check(ADDR_STATUS);
  endtask

  // Stimulus rules of test mode
  always @(test_mode) begin
    if (checking && rst_n !== 1'b0)
      fail("test_mode changed with rst_n high");
    test_mode_changed = $realtime;
  end

  always @(posedge rst_n)
    if (checking && $realtime - test_mode_changed < 2 * ref_period - 0.01)
      fail("rst_n rose less than 2 clk_ref cycles after test_mode changed");

  always @(scan_en or test_mode)
    if (checking && !test_mode && scan_en !== 1'b0)
      fail("scan_en is 1 with test_mode 0");

  // rst_n in test mode only with the scan clock still
  realtime test_reset_change = -1.0e6;
  realtime scan_edge_time = 0.0;

  always @(posedge rst_n or negedge rst_n)
    if (test_mode) begin
      if (checking && $realtime - scan_edge_time < SCAN_PERIOD / 2 - 0.001)
        fail($sformatf("rst_n changed in test mode %0.1f ns after a scan_clk edge, with the scan clock running",
                       $realtime - scan_edge_time));
      test_reset_change = $realtime;
    end

  always @(posedge scan_clk or negedge scan_clk) begin
    if (checking && $realtime - test_reset_change < SCAN_RESET_STILL_NS - 0.001)
      fail($sformatf("scan_clk changed %0.1f ns after rst_n in test mode, expected %0d ns or more",
                     $realtime - test_reset_change, SCAN_RESET_STILL_NS));
    scan_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin
    wait (configured);
    #(4.0e5);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    random_state = 64'h9E3779B97F4A7C15;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 33.3333;
    random_state ^= 64'(seed) * 64'hD1B54A32D192ED03;
    void'(random32());
    ref_period_ps = int'(ref_period * 1000.0);
    ref_period = ref_period_ps / 1000.0;
    cycle = ref_period / 4.0;
    buf_cycle = 2 * cycle;
    settle_time = 30 * ref_period;
    timer_period = ref_period;

    stretch_request = 1'b0;
    stretch_active = 1'b0;
    lock_loss_time = 0.0;
    lock_losses = 0;
    ticks = 0;
    ticks_at_ref_edge = 0;
    ticks_at_loss = 0;
    ref_edge_count = 0;
    lock_change_time = '{0.0};
    lock_change_value = '{1'b0};
    lock_rise_due = FOREVER;
    clock_stop_time = 0.0;
    port_running_since = FOREVER;
    busy_clear_time = FOREVER;
    busy_clear_set = -1;
    next_row_cap = -1.0;
    valid_before = 1'b0;
    rx_first_valid = -1.0;
    rx_credit_time = 0.0;
    last_ready_low = 0.0;
    line_low = 0.0;
    timer_edges = 0;
    tick_time = 0.0;
    epoch = 0;
    core_reset_sure = 1'b1;
    lock_reset_until = 0.0;
    core_running_since = FOREVER;
    core_reset_time = 0.0;
    set_floor = 0;
    last_chosen_set = 0;
    last_set_write = 0.0;
    held_since = 0.0;
    pll_off_time = 0.0;
    block_reset_time = 0.0;
    lock_sure_from = FOREVER;
    unlock_sure_from = 0.0;
    unlock_sure_until = FOREVER;
    row_total = 0;
    row_drops_seen = 0;
    pending_low = 0;
    pending_high = 0;
    start_deadline = FOREVER;
    fast_start_rise = -1.0;
    rows_started = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    rx_count = 0;
    beat_tick = 0;
    held = 1'b0;
    held_epoch = 0;
    held_beat = '0;
    rows_received = 0;
    plan_edges = 20;
    plan_uniform = 20;
    plan_glitches = 60;
    plan_pulses = 0;
    port_busy = 1'b0;
    rdata_held = 1'b0;
    rdata_value = '0;
    last_req_rise = 0.0;
    line_busy = 1'b0;
    seq_row = -1;
    seq_cycle = 0;
    seq_samples = 0;
    seq_length = 0;
    seq_epoch = 0;
    seq_grace = 0;

    idle_inputs(1'b0);
    test_mode = test_name == "testmode";
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;

    // Core registers from a random start are cleared only once the PLL
    // clocks them under reset, so core outputs are judged after the first lock.
    configured = 1'b1;
    #(1.0);
    set_rst_n(1'b0);
    note_block_reset();
    #(2 * ref_period);
    set_rst_n(1'b1);
    core_reset_sure = 1'b1;
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      "ramps": test_ramps();
      "stream": test_stream();
      "registers": test_registers();
      "settings": test_settings();
      "midrow": test_midrow();
      "resets": test_resets();
      "sweep": test_sweep();
      "chatter": test_chatter();
      "handover": test_handover();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pending_low > 0)
      fail($sformatf("%0d requested rows never started", pending_low));
    $display("%s: %0d rows started, %0d rows sent, %0d core resets", test_name, rows_started, rows_received, epoch);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
