Sweep stop of release 1.2: the model's CTRL.STOP, which takes k from the
command log and accepts either end of a stopped sweep, and the runs
stop_cases, stop_reset, stop_epoch_first, stop_epoch_inflight, stop_bounds
and stop_limits. The twelve runs of release 1.1 keep their checks.
--- a/model/xre_model_pkg.sv
+++ b/model/xre_model_pkg.sv
@@ -57,6 +57,10 @@
   localparam int CLK_STATE_INIT     = 0;
   localparam int CLK_STATE_IN_RESET = 1;
 
+  localparam int CTRL_ENABLE = 0;
+  localparam int CTRL_START  = 1;
+  localparam int CTRL_STOP   = 2;
+
   // Readable bits of each register, for write patterns
   function automatic logic [31:0] register_mask(logic [11:0] address);
     case (address)
@@ -400,6 +404,110 @@
   endclass
 
   // ==============================================================
+  // Sweep stop
+  // ==============================================================
+
+  // Sweep stripes that may still start once CTRL.STOP has been written.
+  // The write's clk cycle falls somewhere inside the access, so the last
+  // stripe of the stopped sweep, k, is either the highest sweep stripe named
+  // by a command before the access began or the next one, and both outcomes
+  // are accepted. A turn names its oldest stripe last, so k is taken as the
+  // highest stripe named, never as the stripe of the last command.
+  class stop_model;
+    bit stopped;
+    int highest;
+    int named;
+    int limit;
+    bit ended;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      stopped = 0;
+      highest = -1;
+      named   = -1;
+      limit   = -1;
+      ended   = 0;
+    endfunction
+
+    // Every command of a sweep stripe, before and after the stop
+    function void command(int stripe);
+      if (stripe > highest)
+        highest = stripe;
+    endfunction
+
+    // A later STOP of the same sweep changes nothing
+    function void stop(int first);
+      if (stopped || ended)
+        return;
+      stopped = 1;
+      named   = highest;
+      limit   = highest >= first ? highest + 1 : first;
+    endfunction
+
+    function bit allows(int stripe, int last);
+      if (ended || stripe > last)
+        return 0;
+      return !stopped || stripe <= limit;
+    endfunction
+
+    // The sweep may end once every started stripe has its record, and, when
+    // it was not stopped, once its last stripe has started
+    function bit may_end(int next, int last, int open_stripes);
+      if (open_stripes != 0)
+        return 0;
+      return stopped || next > last;
+    endfunction
+
+    function string outcome(int next);
+      if (!stopped)
+        return "not stopped";
+      if (next > limit)
+        return $sformatf("ended at %06h, the stripe after the last commanded before the access", next - 1);
+      if (named < 0)
+        return "ended with no stripe";
+      return $sformatf("ended at %06h, the last stripe commanded before the access", named);
+    endfunction
+  endclass
+
+  // Known answers of the stop limit. Stripes 100 to 104 are in the schedule
+  // and a turn names them newest first, so the last command names 101 and k
+  // is 104 or 105. A design that stops at k + 2 (106) must be refused, and
+  // so must a sweep that stopped before its first stripe and then starts a
+  // second one.
+  function automatic int stop_self_test();
+    stop_model model;
+    int        faults;
+    faults = 0;
+    model  = new;
+    for (int stripe = 'h100; stripe <= 'h104; stripe++)
+      model.command(stripe);
+    for (int stripe = 'h104; stripe >= 'h101; stripe--)
+      model.command(stripe);
+    model.stop('h100);
+    if (model.named != 'h104 || !model.allows('h104, 'h1FF) || !model.allows('h105, 'h1FF))
+      faults++;
+    if (model.allows('h106, 'h1FF) || model.allows('h107, 'h1FF))
+      faults++;
+    model.command('h105);
+    model.stop('h100);
+    if (model.allows('h106, 'h1FF))
+      faults++;
+    if (model.may_end('h106, 'h1FF, 1) || !model.may_end('h106, 'h1FF, 0))
+      faults++;
+    model.clear();
+    model.stop('h200);
+    if (!model.allows('h200, 'h2FF) || model.allows('h201, 'h2FF))
+      faults++;
+    model.clear();
+    if (!model.allows('h2FF, 'h2FF) || model.allows('h300, 'h2FF) || model.may_end('h200, 'h2FF, 0))
+      faults++;
+    return faults;
+  endfunction
+
+  // ==============================================================
   // Self test
   // ==============================================================
 
--- a/tb/xre_tb.sv
+++ b/tb/xre_tb.sv
@@ -284,12 +284,15 @@
   bit            generation_known [16];
 
   bit            sweep_armed     = 0;
+  int            sweep_first     = 0;
   int            sweep_next      = 0;
   int            sweep_last      = 0;
   bit            host_before     = 0;
   int            since_host      = 0;
   bit            sweep_finished  = 0;
 
+  stop_model     stop_state = new;
+
   host_request_t host_queue   [$];
   logic [63:0]   host_pending [$];
   int            host_accepted = 0;
@@ -632,7 +635,7 @@
         request      = host_queue.pop_front();
         entry.stripe = request.stripe;
       end
-      if (sweep_armed && sweep_next <= sweep_last && host_before && since_host < host_ratio)
+      if (sweep_armed && sweep_next <= sweep_last && !stop_state.stopped && host_before && since_host < host_ratio)
         fail($sformatf("host stripe after %0d sweep stripes, HOST_RATIO is %0d", since_host, host_ratio));
       host_before = 1;
       since_host  = 0;
@@ -640,6 +643,11 @@
       if (!sweep_armed || sweep_next > sweep_last) begin
         fail("a sweep stripe started with no sweep stripe left");
         entry.stripe = -1;
+      end else if (!stop_state.allows(sweep_next, sweep_last)) begin
+        fail($sformatf("sweep stripe %06h started after the stop, which allows stripes up to %06h", sweep_next,
+                       stop_state.limit));
+        entry.stripe = sweep_next;
+        sweep_next++;
       end else begin
         entry.stripe = sweep_next;
         sweep_next++;
@@ -751,6 +759,9 @@
           fail($sformatf("stripe %06h die %0d read at %06h, expected %06h", entry.stripe, die, address, expected));
       end
     end
+    if (entry != null && !entry.host && entry.stripe >= 0 && sweep_armed)
+      stop_state.command(entry.stripe);
+
     // Members of silent stripes never return, so their slots fail by the watchdog
     if (entry != null && !entry.host && entry.stripe >= 0 && entry.stripe < silent_below) begin
       entry.expect_failed = 1;
@@ -1520,11 +1531,13 @@
     if (!enable_view)
       set_enable(1);
     sweep_armed    = 1;
+    sweep_first    = first;
     sweep_next     = first;
     sweep_last     = last;
     sweep_finished = first > last;
     host_before    = 0;
     since_host     = 0;
+    stop_state.clear();
     reg_write(REG_CTRL, 32'h3);
   endtask
 
@@ -2705,6 +2718,1000 @@
   endtask
 
   // ==============================================================
+  // Sweep stop
+  // ==============================================================
+
+  localparam int EPOCH_CYCLES = TURNS * CHUNK_BEATS;
+  localparam int STOP_POLL    = 200;
+
+  // Aim of a CTRL write at a clk cycle. The access is driven from the pclk
+  // edge given, the clk domain sees the request through a two-flop
+  // synchronizer after the next pclk edge, and the write takes effect in the
+  // cycle after that. A host request taken at clk edge H on an idle schedule
+  // is allocated at the epoch end in cycle H + HOST_TO_EPOCH. Both latencies
+  // only place the STOP. The checks hold wherever it falls.
+  localparam int WRITE_AFTER_EDGE = 2;
+  localparam int HOST_TO_EPOCH    = 4;
+
+  realtime clk_edge_time    = 0.0;
+  int      case_errors      = 0;
+  string   case_name        = "";
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  task automatic case_begin(input string name);
+    case_name   = name;
+    case_errors = errors;
+    note($sformatf("case %s", name));
+  endtask
+
+  task automatic case_end();
+    $display("CASE %s: %s", case_name, errors == case_errors ? "pass" : $sformatf("FAIL, %0d errors", errors - case_errors));
+  endtask
+
+  function automatic int open_sweep_stripes();
+    int count;
+    count = 0;
+    foreach (entries[i])
+      if (!entries[i].done && !entries[i].cancelled && !entries[i].host)
+        count++;
+    return count;
+  endfunction
+
+  function automatic int oldest_open_sweep();
+    foreach (entries[i])
+      if (!entries[i].done && !entries[i].cancelled && !entries[i].host)
+        return entries[i].stripe;
+    return -1;
+  endfunction
+
+  // Slots that hold a started stripe without its record
+  function automatic bit [15:0] busy_slots();
+    bit [15:0] mask;
+    mask = '0;
+    foreach (entries[i])
+      if (!entries[i].done && !entries[i].cancelled)
+        mask[entries[i].tag[3:0]] = 1'b1;
+    return mask;
+  endfunction
+
+  task automatic wait_apb_idle();
+    while (apb_served != apb_issued)
+      @(apb_served_event);
+  endtask
+
+  longint access_done_cycle = 0;
+
+  // CTRL write whose setup cycle bounds a stop: the stripes commanded
+  // before it are known to have started
+  task automatic ctrl_write(input logic [31:0] value, input string what);
+    longint      ticket;
+    apb_result_t result;
+    wait_apb_idle();
+    ticket = apb_post(1, REG_CTRL, value, APB_OK, '0, what);
+    @(apb_setup_event);
+    if (value[CTRL_STOP] && sweep_armed && !stop_state.stopped) begin
+      stop_state.stop(sweep_first);
+      if (stop_state.named != (sweep_next > sweep_first ? sweep_next - 1 : -1))
+        fail($sformatf("command log names stripe %06h as the highest, %0d sweep stripes have started",
+                       stop_state.named, sweep_next - sweep_first));
+      if (stop_state.named >= 0)
+        note($sformatf("STOP access began with sweep stripes %06h to %06h commanded", sweep_first,
+                       stop_state.named));
+      else
+        note("STOP access began with no sweep stripe commanded");
+    end
+    apb_wait(ticket, result);
+    access_done_cycle = cycle;
+    if (value[CTRL_ENABLE]) begin
+      enable_view = 1;
+      no_commands = 0;
+    end else begin
+      enable_view      = 0;
+      enable_off_cycle = cycle;
+    end
+  endtask
+
+  // Either sign of the end must follow the record of every sweep stripe
+  // that started
+  function automatic void sweep_end_seen(string what);
+    int open;
+    open = open_sweep_stripes();
+    if (!stop_state.may_end(sweep_next, sweep_last, open)) begin
+      if (open != 0)
+        fail($sformatf("%s before the record of sweep stripe %06h", what, oldest_open_sweep()));
+      else
+        fail($sformatf("%s with sweep stripes %06h to %06h not started", what, sweep_next, sweep_last));
+    end
+    sweep_armed      = 0;
+    stop_state.ended = 1;
+  endfunction
+
+  // Polls IRQ_STATUS.SWEEP_DONE and STATUS.SWEEP_BUSY until both show the end
+  task automatic watch_sweep_end(input int limit);
+    logic [31:0] value;
+    longint      start;
+    bit          done_seen;
+    bit          busy_low;
+    start     = cycle;
+    done_seen = 0;
+    busy_low  = 0;
+    while (!(done_seen && busy_low) && cycle - start < limit) begin
+      reg_read(REG_IRQ_STATUS, value);
+      if (value[IRQ_SWEEP_DONE] && !done_seen) begin
+        done_seen = 1;
+        sweep_end_seen("IRQ_STATUS.SWEEP_DONE set");
+      end
+      reg_read(REG_STATUS, value);
+      if (!value[STATUS_SWEEP_BUSY] && !busy_low) begin
+        busy_low = 1;
+        sweep_end_seen("STATUS.SWEEP_BUSY fell");
+      end
+      if (!(done_seen && busy_low))
+        clk_cycles(STOP_POLL);
+    end
+    if (!done_seen || !busy_low)
+      fail($sformatf("the sweep did not end in %0d cycles: SWEEP_DONE %0d, SWEEP_BUSY %0d", limit, done_seen,
+                     !busy_low));
+    irq_sweep_due = 1;
+    note($sformatf("sweep %s", stop_state.outcome(sweep_next)));
+  endtask
+
+  task automatic wait_sweep_stripes(input int count);
+    longint start;
+    start = cycle;
+    while (sweep_next < sweep_first + count && cycle - start < 20 * EPOCH_CYCLES)
+      @(posedge clk);
+    if (sweep_next < sweep_first + count)
+      fail($sformatf("only %0d sweep stripes started, %0d expected", sweep_next - sweep_first, count));
+  endtask
+
+  function automatic int host_stripes();
+    int count;
+    count = 0;
+    foreach (entries[i])
+      if (entries[i].host)
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_host_stripes(input int count);
+    longint start;
+    start = cycle;
+    while (host_stripes() < count && cycle - start < 20 * EPOCH_CYCLES)
+      @(posedge clk);
+    if (host_stripes() < count)
+      fail($sformatf("%0d host stripes started, %0d expected", host_stripes(), count));
+  endtask
+
+  // A new START with the registers of the last sweep
+  task automatic restart_sweep();
+    sweep_armed    = 1;
+    sweep_next     = sweep_first;
+    sweep_finished = sweep_first > sweep_last;
+    host_before    = 0;
+    since_host     = 0;
+    stop_state.clear();
+    reg_write(REG_CTRL, 32'h3);
+  endtask
+
+  // No stripe starts, and registers read as given
+  task automatic expect_quiet(input int length, input logic [31:0] status, input string what);
+    int commands;
+    commands = commands_total;
+    clk_cycles(length);
+    if (commands_total != commands)
+      fail($sformatf("%s: %0d commands where none may start", what, commands_total - commands));
+    reg_expect(REG_STATUS, status, what);
+  endtask
+
+  // After the stop a stripe starts at every epoch while host requests wait
+  function automatic void check_host_pace(int first_index);
+    for (int i = first_index + 1; i < entries.size(); i++)
+      if (entries[i].start_cycle - entries[i-1].start_cycle > EPOCH_CYCLES + 32)
+        fail($sformatf("host stripe %06h started %0d cycles after the previous stripe, with requests waiting",
+                       entries[i].stripe, entries[i].start_cycle - entries[i-1].start_cycle));
+  endfunction
+
+  // ==============================================================
+  // Stop cases
+  // ==============================================================
+
+  // Four active slots, four stripes in flight, one in every slot. The
+  // stopped sweep drains, and a START afterwards runs it again from
+  // SWEEP_FIRST.
+  task automatic stop_mid_sweep();
+    int        first;
+    bit [15:0] slots_in_use;
+    case_begin("mid_sweep_every_slot");
+    first = 24'h001100;
+    configure(13, 4, 0, WATCHDOG_RESET, 32'h00C0_0000);
+    clear_irq();
+    start_sweep(first, first + 7);
+    wait_sweep_stripes(5);
+    clk_cycles(CHUNK_BEATS + 300);
+    slots_in_use = busy_slots();
+    note($sformatf("slots with a stripe in flight %04h", slots_in_use));
+    if (slots_in_use != 16'h000F)
+      fail($sformatf("slots in flight %04h, every active slot expected; the case is not exercised", slots_in_use));
+    ctrl_write(32'h5, "STOP mid-sweep");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    case_end();
+
+    case_begin("start_after_stopped_sweep");
+    clear_irq();
+    restart_sweep();
+    wait_quiet(400000);
+    if (sweep_next != first + 8)
+      fail($sformatf("the new sweep ended at %06h", sweep_next - 1));
+    case_end();
+  endtask
+
+  // HOST_RATIO 0 and three host requests ahead of the sweep
+  task automatic stop_before_first();
+    int first;
+    int hosts;
+    case_begin("before_first_host_ahead");
+    first = 24'h001200;
+    configure(5, 6, 0, WATCHDOG_RESET, 32'h00C1_0000);
+    clear_irq();
+    set_enable(1);
+    hosts = host_stripes();
+    send_host(24'h001210);
+    send_host(24'h001211);
+    send_host(24'h001212);
+    wait_host_stripes(hosts + 1);
+    start_sweep(first, first + 5);
+    clk_cycles(500);
+    if (host_queue.size() < 2)
+      fail("host requests are no longer queued; the case is not exercised");
+    ctrl_write(32'h5, "STOP before the first sweep stripe");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  // HOST_RATIO 2 with host requests queued. After the stop the sweep ends
+  // and the requests are taken one an epoch, as with no sweep.
+  task automatic stop_host_queued();
+    int first;
+    int mark;
+    int hosts;
+    case_begin("host_queued_enable_kept");
+    first = 24'h001300;
+    configure(21, 6, 2, WATCHDOG_RESET, 32'h00C2_0000);
+    clear_irq();
+    start_sweep(first, first + 15);
+    wait_sweep_stripes(1);
+    hosts = host_stripes();
+    for (int i = 0; i < 6; i++)
+      send_host(24'h001380 + i);
+    wait_host_stripes(hosts + 1);
+    wait_sweep_stripes(4);
+    clk_cycles(1000);
+    if (host_queue.size() < 3)
+      fail("fewer than three host requests queued; the case is not exercised");
+    mark = entries.size();
+    ctrl_write(32'h5, "STOP with host requests queued");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(300000);
+    check_host_pace(mark);
+    case_end();
+  endtask
+
+  // CTRL written 0x4: the sweep stops and nothing new starts until ENABLE
+  task automatic stop_enable_off();
+    int first;
+    int hosts;
+    case_begin("enable_written_0");
+    first = 24'h001400;
+    configure(30, 5, 1, WATCHDOG_RESET, 32'h00C3_0000);
+    clear_irq();
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(2);
+    hosts = host_stripes();
+    send_host(24'h001480);
+    send_host(24'h001481);
+    send_host(24'h001482);
+    wait_host_stripes(hosts + 1);
+    clk_cycles(700);
+    ctrl_write(32'h4, "STOP with ENABLE 0");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_records(records_total + open_entries(), 6 * EPOCH_CYCLES);
+    if (host_queue.size() == 0)
+      fail("no host request left queued; the case is not exercised");
+    expect_quiet(2 * EPOCH_CYCLES, 32'h0, "STATUS after a stop with ENABLE 0");
+    set_enable(1);
+    wait_quiet(300000);
+    case_end();
+  endtask
+
+  // START and STOP in one write, on an idle engine and on a busy sweep
+  task automatic stop_with_start();
+    int          first;
+    logic [31:0] value;
+    case_begin("start_and_stop_idle");
+    first = 24'h001500;
+    configure(9, 8, 0, WATCHDOG_RESET, 32'h00C4_0000);
+    clear_irq();
+    reg_write(REG_SWEEP_FIRST, first);
+    reg_write(REG_SWEEP_LAST, first + 5);
+    ctrl_write(32'h7, "START and STOP on an idle engine");
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS after START and STOP on an idle engine");
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[IRQ_SWEEP_DONE])
+      fail("SWEEP_DONE set by START and STOP on an idle engine");
+    case_end();
+
+    case_begin("start_and_stop_busy");
+    start_sweep(first, first + 5);
+    wait_sweep_stripes(2);
+    clk_cycles(1500);
+    ctrl_write(32'h7, "START and STOP on a busy sweep");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS after START and STOP on a busy sweep");
+    case_end();
+  endtask
+
+  // STOP with no sweep busy changes ENABLE only, and a later sweep runs whole
+  task automatic stop_not_busy();
+    int          first;
+    logic [31:0] value;
+    case_begin("stop_while_idle");
+    first = 24'h001600;
+    configure(17, 8, 0, WATCHDOG_RESET, 32'h00C5_0000);
+    clear_irq();
+    reg_write(REG_SWEEP_FIRST, first);
+    reg_write(REG_SWEEP_LAST, first + 2);
+    ctrl_write(32'h4, "STOP, ENABLE 0, no sweep");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after STOP with ENABLE 0");
+    reg_expect(REG_STATUS, 32'h2, "STATUS after STOP with ENABLE 0");
+    ctrl_write(32'h5, "STOP, ENABLE 1, no sweep");
+    reg_expect(REG_CTRL, 32'h1, "CTRL after STOP with ENABLE 1");
+    expect_quiet(EPOCH_CYCLES, 32'h6, "STATUS after STOP with no sweep");
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[IRQ_SWEEP_DONE])
+      fail("SWEEP_DONE set by a STOP with no sweep");
+    start_sweep(first, first + 2);
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  // STOP once the last sweep stripe has started: the sweep ends as usual
+  task automatic stop_after_last();
+    int first;
+    case_begin("after_last_started");
+    first = 24'h001700;
+    configure(2, 8, 0, WATCHDOG_RESET, 32'h00C6_0000);
+    clear_irq();
+    start_sweep(first, first + 3);
+    wait_sweep_stripes(4);
+    clk_cycles(200);
+    ctrl_write(32'h5, "STOP after the last stripe started");
+    reg_expect(REG_STATUS, 32'h5, "STATUS after a late STOP");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    if (!sweep_finished)
+      fail("the sweep ended without its last stripe");
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  task automatic test_stop_cases();
+    set_ports(64, 64, 64, 64, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    stop_mid_sweep();
+    stop_before_first();
+    stop_host_queued();
+    stop_enable_off();
+    stop_with_start();
+    stop_not_busy();
+    stop_after_last();
+    final_checks(1);
+  endtask
+
+  // ==============================================================
+  // Reset during the drain of a stopped sweep
+  // ==============================================================
+
+  task automatic test_stop_reset();
+    int          first;
+    logic [31:0] value;
+    set_ports(300, 300, 300, 300, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    case_begin("clk_reset_in_stopped_drain");
+    first = 24'h001800;
+    configure(13, 4, 0, WATCHDOG_RESET, 32'h00D0_0000);
+
+    // An empty sweep first leaves the SWEEP_DONE toggle of the crossing at
+    // 1, so the reset also clears a toggle that pclk must not take as an event.
+    start_sweep(first + 1, first);
+    watch_sweep_end(4 * STOP_POLL);
+    clear_irq();
+
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(5);
+    clk_cycles(1000);
+    ctrl_write(32'h5, "STOP before a clk reset");
+    while (!(egress_count > 64 && ing_valid != 0) && open_sweep_stripes() != 0)
+      @(posedge clk);
+    if (open_sweep_stripes() < 2)
+      fail("the stopped sweep drained before the reset; the case is not exercised");
+    note($sformatf("clk reset with %0d stripes of the stopped sweep open", open_sweep_stripes()));
+    clk_reset();
+    reg_refused(0, REG_STATUS, "access in the first pclk cycle after rst_n rose");
+    wait_init();
+    reg_read(REG_IRQ_STATUS, value);
+    if (!value[IRQ_CLK_RESET] || !value[IRQ_INIT_DONE])
+      fail($sformatf("IRQ_STATUS %02h after a clk reset, CLK_RESET and INIT_DONE expected", value));
+    if (value[IRQ_SWEEP_DONE] != irq_sweep_due)
+      fail($sformatf("IRQ_STATUS.SWEEP_DONE is %0d after a clk reset ended the stopped sweep", value[IRQ_SWEEP_DONE]));
+    clear_irq();
+    reg_expect(REG_CTRL, 32'h0, "CTRL after the reset");
+    reg_expect(REG_STATUS, 32'h2, "STATUS after the reset");
+    reg_expect(REG_SWEEP_FIRST, 32'h0, "SWEEP_FIRST after the reset");
+    reg_expect(REG_CHUNK_COUNT, 32'h0, "CHUNK_COUNT after the reset");
+    wait_flash_idle(60000);
+    clk_cycles(2000);
+    reg_expect(REG_DISCARD_COUNT, discards_total, "DISCARD_COUNT after old beats");
+    case_end();
+
+    case_begin("start_after_reset");
+    configure(13, 4, 0, WATCHDOG_RESET, 32'h00D1_0000);
+    set_ports(64, 64, 64, 64, 0, 0);
+    start_sweep(first + 16, first + 18);
+    wait_quiet(200000);
+    case_end();
+    final_checks(1);
+  endtask
+
+  // ==============================================================
+  // Stop near an epoch end
+  // ==============================================================
+
+  // Index of the first clk edge after a time
+  function automatic longint clk_edge_after(realtime moment);
+    return cycle + longint'($floor((moment - clk_edge_time) / clk_period)) + 1;
+  endfunction
+
+  // Places a host request on an idle schedule and a CTRL write with STOP so
+  // that the write falls offset cycles before the epoch end that follows
+  // the host stripe's own by the given number of epochs. Returns the pclk
+  // edge from which the STOP access is driven.
+  task automatic aim_stop(input int offset, input int epochs, input int stripe, output realtime setup);
+    realtime earliest;
+    longint  edge_index;
+    longint  write_cycle;
+    longint  host_edge;
+    int      accepted;
+    @(posedge clk);
+    #0.1;
+    earliest   = $realtime + (epochs * EPOCH_CYCLES + HOST_TO_EPOCH + 40) * clk_period;
+    setup      = PCLK_PHASE + PCLK_PERIOD * $ceil((earliest - PCLK_PHASE) / PCLK_PERIOD);
+    edge_index = clk_edge_after(setup + PCLK_PERIOD);
+    write_cycle = edge_index + WRITE_AFTER_EDGE;
+    host_edge   = write_cycle + offset - epochs * EPOCH_CYCLES - HOST_TO_EPOCH;
+    if (host_edge < cycle + 4)
+      fail("no room to aim the host request");
+    while (cycle < host_edge - 2) begin
+      @(posedge clk);
+      #0.1;
+    end
+    accepted = host_accepted;
+    send_host(stripe);
+    while (host_accepted == accepted) begin
+      @(posedge clk);
+      #0.1;
+    end
+    if (host_queue.size() == 0 || host_queue[host_queue.size() - 1].cycle != host_edge)
+      fail($sformatf("host request taken at cycle %0d, aimed at %0d", cycle, host_edge));
+  endtask
+
+  task automatic stop_at(input realtime setup, input logic [31:0] value);
+    wait_apb_idle();
+    if ($realtime > setup - 1.0)
+      fail("the STOP write came too late for its aim");
+    #(setup - 1.0 - $realtime);
+    fork
+      begin
+        @(apb_setup_event);
+        if ($realtime - setup > 0.5 || setup - $realtime > 0.5)
+          fail($sformatf("STOP setup at %0.3f ns, aimed at %0.3f ns", $realtime, setup));
+      end
+      ctrl_write(value, "STOP near an epoch end");
+    join
+  endtask
+
+  // Without sweep stripes in flight: HOST_RATIO 0, two host stripes ahead of
+  // the sweep, and the host queue just empty when SWEEP_FIRST is due
+  task automatic epoch_first(input int offset);
+    realtime setup;
+    int      first;
+    int      hosts;
+    case_begin($sformatf("first_stripe_offset_%0d", offset));
+    note($sformatf("STOP write aimed %0d cycles before the epoch end at which SWEEP_FIRST is due", offset));
+    first = 24'h002000 + 16 * offset;
+    configure(11, 8, 0, WATCHDOG_RESET, 32'h00E0_0000 + 16 * offset);
+    clear_irq();
+    set_enable(1);
+    reg_write(REG_SWEEP_FIRST, first);
+    reg_write(REG_SWEEP_LAST, first + 3);
+    hosts = host_stripes();
+    aim_stop(offset, 2, first + 8, setup);
+    send_host(first + 9);
+    wait_host_stripes(hosts + 1);
+    start_sweep(first, first + 3);
+    stop_at(setup, 32'h5);
+    if (stop_state.named != -1 || host_stripes() != hosts + 2 || host_queue.size() != 0)
+      fail("the sweep was not just behind the host stripes at the STOP; the case is not exercised");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  // With sweep stripes in flight: one host stripe, then two sweep stripes,
+  // and the STOP before the third
+  task automatic epoch_inflight(input int offset);
+    realtime setup;
+    int      first;
+    int      hosts;
+    case_begin($sformatf("in_flight_offset_%0d", offset));
+    note($sformatf("STOP write aimed %0d cycles before the epoch end at which the third sweep stripe is due", offset));
+    first = 24'h002200 + 16 * offset;
+    configure(27, 8, 0, WATCHDOG_RESET, 32'h00E1_0000 + 16 * offset);
+    clear_irq();
+    set_enable(1);
+    hosts = host_stripes();
+    aim_stop(offset, 3, first + 8, setup);
+    wait_host_stripes(hosts + 1);
+    start_sweep(first, first + 5);
+    stop_at(setup, 32'h5);
+    if (stop_state.named != first + 1)
+      fail("two sweep stripes were not in flight at the STOP; the case is not exercised");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  task automatic test_stop_epoch(input bit in_flight);
+    set_ports(64, 64, 64, 64, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    for (int offset = 0; offset <= 9; offset++) begin
+      if (in_flight)
+        epoch_inflight(offset);
+      else
+        epoch_first(offset);
+    end
+    final_checks(1);
+  endtask
+
+  // ==============================================================
+  // Stop bounds and limits
+  // ==============================================================
+
+  localparam int COMMAND_SLACK = 64;
+
+  bit host_stream_on = 0;
+
+  // CTRL write with a STATUS read chained to it. The read samples the clk
+  // domain about 35 clk cycles after the write, the closest that the ports
+  // can come to the bound of 4 cycles.
+  task automatic ctrl_write_status(input logic [31:0] value, input string what, output logic [31:0] status);
+    longint      ticket;
+    apb_result_t result;
+    wait_apb_idle();
+    apb_chain = 1;
+    fork
+      ctrl_write(value, what);
+      begin
+        @(apb_setup_event);
+        ticket = apb_post(0, REG_STATUS, '0, APB_OK, '0, what);
+      end
+    join
+    apb_wait(ticket, result);
+    apb_chain = 0;
+    status = result.rdata;
+  endtask
+
+  // A sweep with no stripe undrained at the write and none started during
+  // the access ends within 4 clk cycles of the write
+  task automatic stop_ends_at_once(input logic [31:0] value, input string what);
+    logic [31:0] status;
+    ctrl_write_status(value, what, status);
+    if (status[STATUS_SWEEP_BUSY])
+      fail($sformatf("%s: STATUS.SWEEP_BUSY still 1 at the read chained to the write", what));
+    reg_read(REG_IRQ_STATUS, status);
+    if (!status[IRQ_SWEEP_DONE])
+      fail($sformatf("%s: IRQ_STATUS.SWEEP_DONE not set at the read after it", what));
+    watch_sweep_end(STOP_POLL);
+    pclk_cycles(2);
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq low with SWEEP_DONE set and enabled", what));
+  endtask
+
+  // Neither SWEEP_DONE nor any other interrupt bit, and irq low
+  task automatic expect_no_irq(input string what);
+    logic [31:0] value;
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[4:0] != 0)
+      fail($sformatf("%s: IRQ_STATUS %02h, nothing expected", what, value));
+    pclk_cycles(2);
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq is %0b", what, irq));
+  endtask
+
+  task automatic wait_drained(input int limit);
+    longint start;
+    start = cycle;
+    while ((open_entries() != 0 || chunks.size() != 0 || cycle - enable_off_cycle < 200) && cycle - start < limit)
+      @(posedge clk);
+    if (open_entries() != 0 || chunks.size() != 0)
+      fail($sformatf("%0d stripes still open after %0d cycles", open_entries(), limit));
+  endtask
+
+  // A host stripe must start within an epoch of the given cycle, plus the
+  // time that its commands take to leave
+  task automatic host_within_epoch(input longint after, input string what);
+    int found;
+    found = -1;
+    while (found < 0 && cycle <= after + EPOCH_CYCLES + COMMAND_SLACK) begin
+      foreach (entries[i])
+        if (found < 0 && entries[i].host && entries[i].start_cycle > after)
+          found = i;
+      if (found < 0)
+        @(posedge clk);
+    end
+    if (found < 0)
+      fail($sformatf("%s: no host stripe within %0d cycles, with %0d host requests queued", what,
+                     EPOCH_CYCLES + COMMAND_SLACK, host_queue.size()));
+    else
+      note($sformatf("%s: host stripe %06h %0d cycles later", what, entries[found].stripe,
+                     entries[found].start_cycle - after));
+  endtask
+
+  // Keeps three host requests waiting
+  task automatic host_stream(input int base);
+    int count;
+    count = 0;
+    while (host_stream_on) begin
+      if (host_pending.size() + host_queue.size() < 3) begin
+        send_host(base + count);
+        count++;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // START then STOP while host stripes at HOST_RATIO 0 keep the sweep from
+  // its first stripe. No sweep stripe may start, neither after ENABLE is
+  // written again nor before the next START, which runs from SWEEP_FIRST.
+  task automatic stop_behind_hosts();
+    int first;
+    int hosts;
+    case_begin("before_first_quick_end");
+    first = 24'h003000;
+    configure(9, 6, 0, WATCHDOG_RESET, 32'h00F0_0000);
+    clear_irq();
+    set_enable(1);
+    hosts = host_stripes();
+    for (int i = 0; i < 5; i++)
+      send_host(24'h003080 + i);
+    wait_host_stripes(hosts + 1);
+    start_sweep(first, first + 5);
+    clk_cycles(300);
+    if (host_queue.size() < 3)
+      fail("fewer than three host requests queued at the STOP; the case is not exercised");
+    stop_ends_at_once(32'h5, "STOP behind host stripes");
+    if (host_queue.size() < 2)
+      fail("the host queue ran low during the STOP access; the case is not exercised");
+    if (sweep_next != first)
+      fail($sformatf("sweep stripe %06h started with host requests waiting at HOST_RATIO 0", first));
+    case_end();
+
+    case_begin("enable_after_quick_end");
+    set_enable(1);
+    clk_cycles(2 * EPOCH_CYCLES);
+    reg_expect(REG_STATUS, 32'h4, "STATUS with host stripes after ENABLE");
+    wait_quiet(200000);
+    case_end();
+
+    case_begin("start_after_quick_end");
+    restart_sweep();
+    wait_quiet(300000);
+    if (sweep_next != first + 6)
+      fail($sformatf("the new sweep ended at %06h", sweep_next - 1));
+    case_end();
+  endtask
+
+  // Paused with ENABLE 0 and drained, so nothing is left undrained, then
+  // stopped with 0x4 or 0x5. No stripe of the sweep starts when ENABLE is
+  // 1 again.
+  task automatic stop_paused(input logic [31:0] value);
+    int          first;
+    logic [31:0] status;
+    case_begin($sformatf("paused_drained_stop_%0h", value));
+    first = value == 32'h4 ? 24'h003100 : 24'h003140;
+    configure(22, 8, 0, WATCHDOG_RESET, 32'h00F1_0000 + value * 16);
+    clear_irq();
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(3);
+    set_enable(0);
+    wait_drained(8 * EPOCH_CYCLES);
+    reg_read(REG_STATUS, status);
+    if (status != 32'h1)
+      fail($sformatf("STATUS %02h with the sweep paused and drained, 01 expected; the case is not exercised", status));
+    stop_ends_at_once(value, $sformatf("STOP with %0h, paused and drained", value));
+    if (value == 32'h4) begin
+      expect_quiet(EPOCH_CYCLES, 32'h2, "STATUS after the stop with ENABLE 0");
+      set_enable(1);
+    end
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS with ENABLE 1 after the stop");
+    case_end();
+  endtask
+
+  // START and STOP in one write on an idle engine, with the range in order
+  // and reversed: nothing starts and no interrupt is raised. A plain START
+  // of the reversed range then sets SWEEP_DONE, which shows the check.
+  task automatic start_stop_no_effect();
+    int first;
+    first = 24'h003200;
+    configure(3, 8, 0, WATCHDOG_RESET, 32'h00F2_0000);
+
+    case_begin("start_and_stop_idle_no_irq");
+    clear_irq();
+    reg_write(REG_SWEEP_FIRST, first);
+    reg_write(REG_SWEEP_LAST, first + 2);
+    ctrl_write(32'h7, "START and STOP, idle");
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS after START and STOP, idle");
+    expect_no_irq("START and STOP, idle");
+    case_end();
+
+    case_begin("start_and_stop_reversed_range");
+    reg_write(REG_SWEEP_FIRST, first + 5);
+    reg_write(REG_SWEEP_LAST, first);
+    ctrl_write(32'h7, "START and STOP, SWEEP_FIRST above SWEEP_LAST");
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS after START and STOP, range reversed");
+    expect_no_irq("START and STOP, SWEEP_FIRST above SWEEP_LAST");
+    case_end();
+
+    case_begin("start_reversed_range_done");
+    start_sweep(first + 5, first);
+    watch_sweep_end(4 * STOP_POLL);
+    pclk_cycles(2);
+    if (irq !== 1'b1)
+      fail("irq low after a START of a reversed range");
+    expect_quiet(EPOCH_CYCLES, 32'h6, "STATUS after a START of a reversed range");
+    case_end();
+  endtask
+
+  // START, a second STOP and both together while a stopped sweep drains
+  task automatic stop_drain_writes();
+    int          first;
+    logic [31:0] value;
+    case_begin("start_and_stop_in_stopped_drain");
+    first = 24'h003300;
+    configure(13, 4, 0, WATCHDOG_RESET, 32'h00F3_0000);
+    clear_irq();
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(4);
+    clk_cycles(600);
+    ctrl_write(32'h5, "STOP with stripes in flight");
+    ctrl_write(32'h3, "START during the drain of a stopped sweep");
+    ctrl_write(32'h5, "second STOP during the drain");
+    ctrl_write(32'h7, "START and STOP during the drain");
+    reg_read(REG_STATUS, value);
+    if (!value[STATUS_SWEEP_BUSY] || open_sweep_stripes() == 0)
+      fail("the stopped sweep had drained before the writes; the case is not exercised");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(200000);
+    expect_quiet(2 * EPOCH_CYCLES, 32'h6, "STATUS after the stopped sweep ended");
+    case_end();
+  endtask
+
+  task automatic test_stop_bounds();
+    set_ports(64, 64, 64, 64, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    stop_behind_hosts();
+    stop_paused(32'h4);
+    stop_paused(32'h5);
+    start_stop_no_effect();
+    stop_drain_writes();
+    final_checks(1);
+  endtask
+
+  // The held command is the first of a new sweep stripe, which started
+  // before the access, so the sweep must end at the stripe after the
+  // highest one commanded
+  task automatic stop_command_held();
+    int          first;
+    longint      due;
+    logic [63:0] held;
+    bit          fresh;
+    case_begin("command_held_across_access");
+    first = 24'h003500;
+    configure(19, 8, 0, WATCHDOG_RESET, 32'h00F5_0000);
+    clear_irq();
+    start_sweep(first, first + 9);
+    wait_sweep_stripes(3);
+    due = entries[entries.size() - 1].start_cycle + EPOCH_CYCLES;
+    while (cycle < due - 300)
+      @(posedge clk);
+    cmd_mode = READY_OFF;
+    while (cmd_valid !== 1'b1 && cycle < due + 300)
+      @(posedge clk);
+    held  = cmd_data;
+    fresh = cmd_valid === 1'b1 && !held[40] && die_position(dead_die, int'(held[12:8])) == 0 &&
+            die_turn(dead_die, int'(held[12:8])) == 0;
+    if (!fresh)
+      fail("no first command of a new sweep stripe held at the port; the case is not exercised");
+    clk_cycles(100);
+    ctrl_write(32'h5, "STOP with cmd_ready low");
+    clk_cycles(100);
+    if (cmd_valid !== 1'b1 || cmd_data !== held)
+      fail("the held command left the port while cmd_ready was low");
+    cmd_mode = READY_ON;
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    if (fresh && sweep_next != stop_state.named + 2)
+      fail($sformatf("the sweep ended at %06h, the held stripe is %06h", sweep_next - 1, stop_state.named + 1));
+    wait_quiet(200000);
+    case_end();
+  endtask
+
+  // Four active slots and egress held: every slot waits to drain, the
+  // newest stripe holds a reservation with its first commands out, and the
+  // schedule stops. k is that stripe or the next.
+  task automatic stop_reservation_held();
+    int     first;
+    int     commands;
+    int     newest;
+    int     older;
+    longint quiet_from;
+    longint start;
+    case_begin("reservation_held_egress_low");
+    first = 24'h003600;
+    configure(6, 4, 0, WATCHDOG_RESET, 32'h00F6_0000);
+    clear_irq();
+    start_sweep(first, first + 11);
+    start = cycle;
+    while (!(eg_valid === 1'b1 && egress_count == 0) && cycle - start < 20 * EPOCH_CYCLES)
+      @(posedge clk);
+    eg_mode    = READY_OFF;
+    commands   = commands_total;
+    quiet_from = cycle;
+    while (cycle - quiet_from < 2 * EPOCH_CYCLES && cycle - start < 40 * EPOCH_CYCLES) begin
+      @(posedge clk);
+      if (commands_total != commands) begin
+        commands   = commands_total;
+        quiet_from = cycle;
+      end
+    end
+    newest = -1;
+    foreach (entries[i])
+      if (!entries[i].host && !entries[i].done && !entries[i].cancelled && entries[i].stripe == sweep_next - 1)
+        newest = i;
+    older = 0;
+    if (newest >= 0)
+      foreach (entries[i])
+        if (i < newest && !entries[i].done && !entries[i].cancelled && entries[i].tag[3:0] == entries[newest].tag[3:0])
+          older++;
+    if (newest < 0 || older == 0)
+      fail("the newest stripe holds no reservation; the case is not exercised");
+    else
+      note($sformatf("stripe %06h holds a reservation of slot %0d with %0d commands out, schedule held",
+                     entries[newest].stripe, entries[newest].tag[3:0], $countones(entries[newest].dies)));
+    ctrl_write(32'h5, "STOP with the schedule held by a reservation");
+    clk_cycles(1000);
+    eg_mode = READY_ON;
+    watch_sweep_end(16 * EPOCH_CYCLES);
+    wait_quiet(300000);
+    case_end();
+  endtask
+
+  // HOST_RATIO 4 and the ratio count just reset by a host stripe. With no
+  // sweep stripe left to start, a queued host request is taken at the next
+  // epoch, after a STOP and at the normal end.
+  task automatic stop_host_ratio();
+    int first;
+    int hosts;
+    case_begin("host_after_stop_ratio_reset");
+    first = 24'h003700;
+    configure(21, 6, 4, WATCHDOG_RESET, 32'h00F7_0000);
+    clear_irq();
+    start_sweep(first, first + 15);
+    wait_sweep_stripes(2);
+    hosts = host_stripes();
+    for (int i = 0; i < 4; i++)
+      send_host(24'h003780 + i);
+    wait_host_stripes(hosts + 1);
+    ctrl_write(32'h5, "STOP just after a host stripe started");
+    if (!entries[entries.size() - 1].host || host_queue.size() < 2)
+      fail("no host stripe just started with requests queued; the case is not exercised");
+    host_within_epoch(access_done_cycle, "after the STOP");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    wait_quiet(300000);
+    case_end();
+
+    case_begin("host_after_normal_end_ratio_reset");
+    first = 24'h003740;
+    configure(21, 6, 4, WATCHDOG_RESET, 32'h00F8_0000);
+    set_enable(1);
+    hosts = host_stripes();
+    send_host(24'h0037C0);
+    wait_host_stripes(hosts + 1);
+    start_sweep(first, first + 1);
+    wait_sweep_stripes(1);
+    for (int i = 1; i < 4; i++)
+      send_host(24'h0037C0 + i);
+    wait_sweep_stripes(2);
+    if (entries[entries.size() - 1].host || host_queue.size() < 2)
+      fail("the last sweep stripe did not start with host requests queued; the case is not exercised");
+    host_within_epoch(entries[entries.size() - 1].start_cycle, "after the last sweep stripe");
+    wait_quiet(300000);
+    case_end();
+  endtask
+
+  // Stopped under a steady host stream. SWEEP_FIRST is written after the
+  // end while host stripes still run, and the next START resumes there.
+  task automatic stop_resume();
+    int          first;
+    int          resume;
+    logic [31:0] value;
+    case_begin("resume_at_new_first_host_stream");
+    first = 24'h003800;
+    configure(26, 6, 1, WATCHDOG_RESET, 32'h00F9_0000);
+    clear_irq();
+    host_stream_on = 1;
+    fork
+      host_stream(24'h003880);
+    join_none
+    start_sweep(first, first + 11);
+    wait_sweep_stripes(3);
+    ctrl_write(32'h5, "STOP under a host stream");
+    watch_sweep_end(8 * EPOCH_CYCLES);
+    resume = sweep_next;
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_IDLE])
+      fail("STATUS.IDLE set under a host stream; the case is not exercised");
+    reg_write(REG_SWEEP_FIRST, resume);
+    reg_expect(REG_SWEEP_FIRST, resume, "SWEEP_FIRST written after the stopped sweep");
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_IDLE])
+      fail("STATUS.IDLE set at the SWEEP_FIRST write; the case is not exercised");
+    note($sformatf("resuming at %06h", resume));
+    sweep_first = resume;
+    restart_sweep();
+    wait_sweep_stripes(2);
+    host_stream_on = 0;
+    wait_quiet(400000);
+    if (sweep_next != first + 12)
+      fail($sformatf("the resumed sweep ended at %06h", sweep_next - 1));
+    case_end();
+  endtask
+
+  task automatic test_stop_limits();
+    int faults;
+    set_ports(64, 64, 64, 64, 0, 0);
+    power_up();
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    case_begin("limit_self_test");
+    faults = stop_self_test();
+    if (faults != 0)
+      fail($sformatf("stop model self test: %0d faults", faults));
+    case_end();
+    stop_command_held();
+    stop_reservation_held();
+    stop_host_ratio();
+    stop_resume();
+    final_checks(1);
+  endtask
+
+  // ==============================================================
   // Run
   // ==============================================================
 
@@ -2737,7 +3744,9 @@
     if (!$value$plusargs("period_ns=%f", period_shown))
       period_shown = 0.909;
     $display("RUN test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_shown);
-    if (!(test_name inside {"workload", "four_first", "four_last", "collide", "host", "backpressure", "errors", "remap", "apb", "reset_clk", "reset_pclk", "reset_both"})) begin
+    if (!(test_name inside {"workload", "four_first", "four_last", "collide", "host", "backpressure", "errors", "remap", "apb", "reset_clk", "reset_pclk", "reset_both",
+                            "stop_cases", "stop_reset", "stop_epoch_first", "stop_epoch_inflight", "stop_bounds",
+                            "stop_limits"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2840,5 +3849,53 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_cases") begin
+      test_stop_cases();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_reset") begin
+      test_stop_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_epoch_first") begin
+      test_stop_epoch(0);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_epoch_inflight") begin
+      test_stop_epoch(1);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_bounds") begin
+      test_stop_bounds();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "stop_limits") begin
+      test_stop_limits();
+      finish_run();
+    end
+  end
 
 endmodule
