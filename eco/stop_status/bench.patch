STOPPED status of release 1.4: the model's STATUS.STOPPED, set for certain
by a STOP that leaves SWEEP_LAST unstarted and otherwise decided by the
records once the stopped sweep has drained, checked at every STATUS read
of every run. The run stop_status adds writes that keep or clear STOPPED,
both resets, REMAP reads with STOPPED at 1 and STOP writes stepped across
the take of SWEEP_LAST. Applies after the sweep-stop bench patch.
--- a/model/xre_model_pkg.sv
+++ b/model/xre_model_pkg.sv
@@ -53,6 +53,7 @@
   localparam int STATUS_SWEEP_BUSY = 0;
   localparam int STATUS_IDLE       = 1;
   localparam int STATUS_ENABLE     = 2;
+  localparam int STATUS_STOPPED    = 3;
 
   localparam int CLK_STATE_INIT     = 0;
   localparam int CLK_STATE_IN_RESET = 1;
@@ -506,6 +507,112 @@
       faults++;
     return faults;
   endfunction
+
+  // ==============================================================
+  // Stopped status
+  // ==============================================================
+
+  // STATUS.STOPPED as the records show it. A STOP whose limit is below
+  // SWEEP_LAST sets it for certain. A STOP that may meet the take of
+  // SWEEP_LAST leaves it open until the sweep has drained: the records then
+  // decide, and every read in between must give that value.
+  class stopped_model;
+    bit value;
+    bit known;
+    bit draining;
+    bit seen_valid;
+    bit seen;
+
+    function new();
+      clear();
+    endfunction
+
+    // clk reset, and a write that starts a sweep
+    function void clear();
+      value      = 0;
+      known      = 1;
+      draining   = 0;
+      seen_valid = 0;
+    endfunction
+
+    // First STOP of a busy sweep, with the stop model's limit
+    function void stop(int first, int last, int limit);
+      if (first > last)
+        return;
+      draining   = 1;
+      seen_valid = 0;
+      if (limit < last) begin
+        value = 1;
+        known = 1;
+      end else begin
+        known = 0;
+      end
+    endfunction
+
+    // A STATUS read. Returns a fault, or an empty string.
+    function string read(bit stopped);
+      if (known && stopped != value)
+        return $sformatf("STATUS.STOPPED reads %0d, %0d expected", stopped, value);
+      if (!known && seen_valid && stopped != seen)
+        return $sformatf("STATUS.STOPPED reads %0d in the drain of a stopped sweep, it read %0d before", stopped,
+                         seen);
+      if (!known) begin
+        seen_valid = 1;
+        seen       = stopped;
+      end
+      return "";
+    endfunction
+
+    // The end of a stopped sweep. STOPPED is 1 exactly when its highest
+    // recorded sweep stripe is below SWEEP_LAST, or it recorded none.
+    function string ended(int highest, int last);
+      string fault;
+      bit    outcome;
+      fault = "";
+      if (!draining)
+        return fault;
+      outcome = highest < last;
+      if (known && value != outcome)
+        fault = $sformatf("STOPPED was set for certain at the STOP, yet the records end at %06h, SWEEP_LAST %06h",
+                          highest, last);
+      else if (!known && seen_valid && seen != outcome)
+        fault = $sformatf("STATUS.STOPPED read %0d in the drain, the records give %0d (highest %0s, SWEEP_LAST %06h)",
+                          seen, outcome, highest < 0 ? "none" : $sformatf("%06h", highest), last);
+      value      = outcome;
+      known      = 1;
+      draining   = 0;
+      seen_valid = 0;
+      return fault;
+    endfunction
+  endclass
+
+  // Known answers of the stopped model. A read in the drain that differs
+  // from the records, or from an earlier read, must be refused.
+  function automatic int stopped_self_test();
+    stopped_model model;
+    int           faults;
+    faults = 0;
+    model  = new;
+    if (model.read(0) != "" || model.read(1) == "")
+      faults++;
+    model.stop('h100, 'h105, 'h103);
+    if (!model.known || !model.value || model.read(1) != "" || model.ended('h103, 'h105) != "")
+      faults++;
+    model.stop('h200, 'h200, 'h200);
+    if (model.known || model.read(1) != "" || model.read(0) == "")
+      faults++;
+    if (model.ended('h200, 'h200) == "" || model.value || model.read(0) != "")
+      faults++;
+    model.clear();
+    model.stop('h300, 'h302, 'h302);
+    if (model.ended(-1, 'h302) != "" || !model.value)
+      faults++;
+    model.clear();
+    model.stop('h305, 'h300, 'h305);
+    if (!model.known || model.value || model.draining)
+      faults++;
+    return faults;
+  endfunction
 
   // ==============================================================
   // Self test
--- a/tb/xre_tb.sv
+++ b/tb/xre_tb.sv
@@ -292,6 +292,8 @@
   bit            sweep_finished  = 0;
 
   stop_model     stop_state = new;
+  stopped_model  stopped_state = new;
+  int            sweep_record_high = -1;
 
   host_request_t host_queue   [$];
   logic [63:0]   host_pending [$];
@@ -855,6 +857,8 @@
       fail($sformatf("stripe %06h finished with dies %08h commanded", stripe, entry.dies));
     if (!host && sweep_armed && entry.stripe == sweep_last)
       sweep_finished = 1;
+    if (!host && sweep_armed && entry.stripe > sweep_record_high)
+      sweep_record_high = entry.stripe;
     if (watchdog_timing && entry.late)
       check_expiry(entry, chunk);
     if (entry.expect_failed) begin
@@ -1129,6 +1133,8 @@
     schedule      = new(dead_die);
     forget_slots();
     sweep_armed   = 0;
+    stopped_state.clear();
+    sweep_record_high = -1;
     enable_view   = 0;
     next_location = '0;
     reloc_open    = 0;
@@ -1207,16 +1213,29 @@
     end
   endfunction
 
+  // Every STATUS read is held to the stopped model, so the callers' values
+  // leave STATUS.STOPPED out
   function automatic void check_response(apb_request_t request, apb_result_t result);
-    string access;
+    string       access;
+    string       fault;
+    logic [31:0] ignored;
     access = $sformatf("%0s of %03h", request.write ? "write" : "read", request.address);
+    ignored = '0;
+    if (!request.write && request.address == REG_STATUS) begin
+      ignored[STATUS_STOPPED] = 1'b1;
+      if (!result.aborted && !result.slverr) begin
+        fault = stopped_state.read(result.rdata[STATUS_STOPPED]);
+        if (fault != "")
+          fail($sformatf("%s: %s", request.what == "" ? "STATUS read" : request.what, fault));
+      end
+    end
     case (request.mode)
       APB_OK, APB_EXPECT: begin
         if (result.aborted || result.slverr) begin
           fail($sformatf("%s %0s %s", request.what, access, result.aborted ? "aborted" : "refused"));
         end else begin
           check_length(request.address, result.length);
-          if (request.mode == APB_EXPECT && result.rdata !== request.expected)
+          if (request.mode == APB_EXPECT && (result.rdata & ~ignored) !== (request.expected & ~ignored))
             fail($sformatf("%s: register %03h reads %08h, expected %08h", request.what, request.address,
                            result.rdata, request.expected));
         end
@@ -1538,6 +1557,8 @@
     host_before    = 0;
     since_host     = 0;
     stop_state.clear();
+    stopped_state.clear();
+    sweep_record_high = -1;
     reg_write(REG_CTRL, 32'h3);
   endtask
 
@@ -2793,6 +2814,7 @@
     @(apb_setup_event);
     if (value[CTRL_STOP] && sweep_armed && !stop_state.stopped) begin
       stop_state.stop(sweep_first);
+      stopped_state.stop(sweep_first, sweep_last, stop_state.limit);
       if (stop_state.named != (sweep_next > sweep_first ? sweep_next - 1 : -1))
         fail($sformatf("command log names stripe %06h as the highest, %0d sweep stripes have started",
                        stop_state.named, sweep_next - sweep_first));
@@ -2816,7 +2838,8 @@
   // Either sign of the end must follow the record of every sweep stripe
   // that started
   function automatic void sweep_end_seen(string what);
-    int open;
+    int    open;
+    string fault;
     open = open_sweep_stripes();
     if (!stop_state.may_end(sweep_next, sweep_last, open)) begin
       if (open != 0)
@@ -2824,6 +2847,9 @@
       else
         fail($sformatf("%s with sweep stripes %06h to %06h not started", what, sweep_next, sweep_last));
     end
+    fault = stopped_state.ended(sweep_record_high, sweep_last);
+    if (fault != "")
+      fail($sformatf("%s: %s", what, fault));
     sweep_armed      = 0;
     stop_state.ended = 1;
   endfunction
@@ -2893,6 +2919,8 @@
     host_before    = 0;
     since_host     = 0;
     stop_state.clear();
+    stopped_state.clear();
+    sweep_record_high = -1;
     reg_write(REG_CTRL, 32'h3);
   endtask
 
@@ -3712,6 +3740,252 @@
   endtask
 
   // ==============================================================
+  // Stopped status
+  // ==============================================================
+
+  // STATUS.STOPPED read against the value that the case expects, which
+  // the stopped model must give as well
+  task automatic expect_stopped(input bit value, input string what);
+    logic [31:0] status;
+    if (!stopped_state.known || stopped_state.value != value)
+      fail($sformatf("%s: the stopped model gives %0s, the case expects %0d", what,
+                     stopped_state.known ? $sformatf("%0d", stopped_state.value) : "no value yet", value));
+    reg_read(REG_STATUS, status);
+    if (status[STATUS_STOPPED] !== value)
+      fail($sformatf("%s: STATUS.STOPPED reads %0d, %0d expected", what, status[STATUS_STOPPED], value));
+  endtask
+
+  // A stopped sweep with stripes left: STOPPED 1 from the write on, and
+  // a START in the drain is ignored
+  task automatic stop_with_stripes_left(input int first, input logic [31:0] value, input string what);
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(3);
+    clk_cycles(600);
+    ctrl_write(value, what);
+    expect_stopped(1, $sformatf("%s, in the drain", what));
+    if (open_sweep_stripes() < 2)
+      fail($sformatf("%s: the stopped sweep drained before the START; the case is not exercised", what));
+    ctrl_write(32'h3, "START in the drain of a stopped sweep");
+    expect_stopped(1, $sformatf("%s, after a START in the drain", what));
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    if (sweep_record_high >= first + 9)
+      fail($sformatf("%s: the sweep reached SWEEP_LAST; the case is not exercised", what));
+    expect_stopped(1, $sformatf("%s, after the end", what));
+  endtask
+
+  // Writes that find no stripe to stop or to start leave STOPPED as it is,
+  // at 0 after a sweep that ended normally and at 1 after a stopped one
+  task automatic stopped_kept(input bit value);
+    int first;
+    case_begin($sformatf("kept_at_%0d", value));
+    first = value ? 24'h004100 : 24'h004000;
+    configure(14, 6, 0, WATCHDOG_RESET, 32'h0100_0000 + first);
+    clear_irq();
+    if (value) begin
+      stop_with_stripes_left(first, 32'h5, "STOP with stripes left");
+    end else begin
+      start_sweep(first, first + 2);
+      wait_quiet(200000);
+      expect_stopped(0, "a sweep that ended at SWEEP_LAST");
+    end
+    clear_irq();
+
+    ctrl_write(32'h5, "STOP with no sweep busy");
+    expect_stopped(value, "after a STOP with no sweep busy");
+    ctrl_write(32'h4, "STOP with ENABLE 0 and no sweep busy");
+    expect_stopped(value, "after a STOP with ENABLE 0 and no sweep busy");
+    ctrl_write(32'h2, "START with ENABLE 0");
+    expect_quiet(EPOCH_CYCLES, 32'h2, "STATUS after START with ENABLE 0");
+    expect_stopped(value, "after an ignored START");
+    set_enable(1);
+    reg_write(REG_SWEEP_FIRST, first + 16);
+    reg_write(REG_SWEEP_LAST, first + 18);
+    ctrl_write(32'h7, "START and STOP in one write, no sweep busy");
+    expect_quiet(EPOCH_CYCLES, 32'h6, "STATUS after START and STOP, no sweep busy");
+    expect_no_irq("START and STOP, no sweep busy");
+    expect_stopped(value, "after START and STOP with no sweep busy");
+    case_end();
+  endtask
+
+  // The pclk domain alone is reset while STOPPED is 1
+  task automatic stopped_pclk_reset();
+    case_begin("pclk_reset_keeps");
+    expect_stopped(1, "before the pclk reset");
+    pclk_reset(1.3);
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    clear_irq();
+    expect_stopped(1, "after the pclk reset");
+    case_end();
+  endtask
+
+  // Remap entries whose tunnel address matches STATUS in bits 3:0, and
+  // their neighbours, read back exactly with STOPPED at 1. Bit 3 of every
+  // entry written is 0, and the valid bit too, so no member moves.
+  task automatic stopped_remap_reads();
+    logic [31:0] entry;
+    case_begin("remap_reads_stopped");
+    expect_stopped(1, "before the remap reads");
+    for (int n = 0; n < 16; n++)
+      for (int i = 16 * n; i <= 16 * n + 2; i++) begin
+        entry = {1'b0, 15'(16'h6A5C + 16'h0123 * i), 12'(12'h357 + 12'h0A1 * i), 4'h7};
+        entry[3] = 1'b0;
+        remap_write(i, entry);
+      end
+    for (int n = 0; n < 16; n++)
+      for (int i = 16 * n; i <= 16 * n + 2; i++)
+        reg_expect(REG_REMAP + 12'(4 * i), remap_mirror[i], $sformatf("REMAP[%0d] with STOPPED 1", i));
+    expect_stopped(1, "after the remap reads");
+    for (int n = 0; n < 16; n++)
+      for (int i = 16 * n; i <= 16 * n + 2; i++)
+        remap_write(i, 32'h0);
+    case_end();
+  endtask
+
+  // A write that starts a sweep clears STOPPED at once, one without
+  // stripes too. START and STOP in one write on a busy sweep sets it.
+  task automatic stopped_start_clears();
+    int first;
+    case_begin("start_clears");
+    first = 24'h004200;
+    configure(3, 8, 0, WATCHDOG_RESET, 32'h0100_4200);
+    clear_irq();
+    expect_stopped(1, "before the START");
+    start_sweep(first, first + 3);
+    expect_stopped(0, "right after the START");
+    wait_quiet(200000);
+    expect_stopped(0, "after the sweep");
+    case_end();
+
+    case_begin("start_and_stop_busy_sets");
+    clear_irq();
+    stop_with_stripes_left(first + 16, 32'h7, "START and STOP on a busy sweep");
+    case_end();
+
+    case_begin("empty_start_clears");
+    clear_irq();
+    start_sweep(first + 40, first + 32);
+    expect_stopped(0, "after a START of a reversed range");
+    watch_sweep_end(4 * STOP_POLL);
+    expect_stopped(0, "after the sweep without stripes");
+    case_end();
+  endtask
+
+  // A STOP aimed offset cycles before the epoch end at which SWEEP_LAST is
+  // due. Alone in its sweep, SWEEP_LAST is the first stripe; in flight it
+  // is the third. Returns whether SWEEP_LAST started.
+  task automatic stopped_last_take(input int offset, input bit in_flight, output bit taken);
+    realtime setup;
+    int      first;
+    int      last;
+    int      hosts;
+    case_begin($sformatf("last_take_%0s_offset_%0d", in_flight ? "in_flight" : "alone", offset));
+    first = (in_flight ? 24'h004800 : 24'h004400) + 16 * (offset + 8);
+    last  = in_flight ? first + 2 : first;
+    configure(in_flight ? 27 : 11, 8, 0, WATCHDOG_RESET, 32'h0101_0000 + first);
+    clear_irq();
+    set_enable(1);
+    hosts = host_stripes();
+    if (in_flight) begin
+      aim_stop(offset, 3, first + 8, setup);
+      wait_host_stripes(hosts + 1);
+    end else begin
+      reg_write(REG_SWEEP_FIRST, first);
+      reg_write(REG_SWEEP_LAST, last);
+      aim_stop(offset, 2, first + 8, setup);
+      send_host(first + 9);
+      wait_host_stripes(hosts + 1);
+    end
+    start_sweep(first, last);
+    stop_at(setup, 32'h5);
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    taken = sweep_record_high == last;
+    note($sformatf("SWEEP_LAST %0s", taken ? "started" : "left unstarted"));
+    expect_stopped(!taken, "after the sweep");
+    case_end();
+  endtask
+
+  // Offsets step the epoch end one clk cycle against the write. Where
+  // SWEEP_LAST starts at one offset and not at the next larger one, the
+  // write of the first fell in the cycle of the take.
+  localparam int TAKE_OFFSET_LOW  = -3;
+  localparam int TAKE_OFFSET_HIGH = 5;
+
+  task automatic stopped_last_take_sweep(input bit in_flight);
+    bit taken [TAKE_OFFSET_LOW:TAKE_OFFSET_HIGH];
+    bit started;
+    int met;
+    met = TAKE_OFFSET_HIGH + 1;
+    for (int offset = TAKE_OFFSET_LOW; offset <= TAKE_OFFSET_HIGH; offset++) begin
+      stopped_last_take(offset, in_flight, started);
+      taken[offset] = started;
+    end
+    for (int offset = TAKE_OFFSET_LOW; offset < TAKE_OFFSET_HIGH; offset++)
+      if (taken[offset] && !taken[offset + 1] && met > TAKE_OFFSET_HIGH)
+        met = offset;
+    if (met > TAKE_OFFSET_HIGH)
+      fail($sformatf("SWEEP_LAST %0s: no STOP met its take; the case is not exercised", in_flight ? "in flight" : "alone"));
+    else
+      note($sformatf("SWEEP_LAST %0s: the STOP aimed %0d cycles early met its take", in_flight ? "in flight" : "alone", met));
+  endtask
+
+  // clk reset while a stopped sweep drains: STOPPED reads 0 once the clk
+  // domain is initialized again
+  task automatic stopped_clk_reset();
+    int          first;
+    logic [31:0] value;
+    case_begin("clk_reset_in_stopped_drain");
+    first = 24'h004C00;
+    set_ports(300, 300, 300, 300, 0, 0);
+    configure(13, 4, 0, WATCHDOG_RESET, 32'h0102_0000);
+    clear_irq();
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(5);
+    clk_cycles(1000);
+    ctrl_write(32'h5, "STOP before a clk reset");
+    expect_stopped(1, "in the drain before the clk reset");
+    if (open_sweep_stripes() < 2)
+      fail("the stopped sweep drained before the reset; the case is not exercised");
+    clk_reset();
+    reg_refused(0, REG_STATUS, "access in the first pclk cycle after rst_n rose");
+    wait_init();
+    reg_read(REG_IRQ_STATUS, value);
+    if (!value[IRQ_CLK_RESET] || !value[IRQ_INIT_DONE])
+      fail($sformatf("IRQ_STATUS %02h after a clk reset, CLK_RESET and INIT_DONE expected", value));
+    clear_irq();
+    reg_expect(REG_STATUS, 32'h2, "STATUS after the reset");
+    expect_stopped(0, "after the clk reset");
+    wait_flash_idle(60000);
+    clk_cycles(2000);
+    reg_expect(REG_DISCARD_COUNT, discards_total, "DISCARD_COUNT after old beats");
+    set_ports(64, 64, 64, 64, 0, 0);
+    case_end();
+  endtask
+
+  task automatic test_stop_status();
+    int faults;
+    set_ports(64, 64, 64, 64, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    case_begin("stopped_self_test");
+    faults = stopped_self_test();
+    if (faults != 0)
+      fail($sformatf("stopped model self test: %0d faults", faults));
+    expect_stopped(0, "after power-up");
+    case_end();
+    stopped_kept(0);
+    stopped_kept(1);
+    stopped_pclk_reset();
+    stopped_remap_reads();
+    stopped_start_clears();
+    stopped_last_take_sweep(0);
+    stopped_last_take_sweep(1);
+    stopped_clk_reset();
+    final_checks(1);
+  endtask
+
+  // ==============================================================
   // Run
   // ==============================================================
 
@@ -3746,7 +4020,7 @@
     $display("RUN test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_shown);
     if (!(test_name inside {"workload", "four_first", "four_last", "collide", "host", "backpressure", "errors", "remap", "apb", "reset_clk", "reset_pclk", "reset_both",
                             "stop_cases", "stop_reset", "stop_epoch_first", "stop_epoch_inflight", "stop_bounds",
-                            "stop_limits"})) begin
+                            "stop_limits", "stop_status"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3897,5 +4171,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_status") begin
+      test_stop_status();
+      finish_run();
+    end
+  end
 
 endmodule
