// Coefficient hand-over of osorno_rce at 0.888 ns: lane clock stops at each
// step of a send, restarts that meet the engine's writes, sends while a lane
// is stopped, aclk and lane resets during a send, and a lane clock that first
// runs after the power-up reset. Four-state, on the top's RTL.

module handover_tb;

  `include "clocks.svh"
  `include "top_signals.svh"
  `include "ports.svh"

  import handover_pkg::*;

  localparam int LANE = 1;
  localparam real ARST_NS = 20.4;
  localparam real LRST_NS = 10.3;
  localparam real SEND_LIMIT_NS = 600.0;
  localparam real SETTLE_NS = 400.0;

  // +late_lane=N: lane N's clock first runs after the power-up reset, with
  // the lane half of its crossing started from +powerup=BITS when given
  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) value = -1;
    return value;
  endfunction

  int late_lane = plusarg("late_lane");
  int powerup = plusarg("powerup");

  logic [RING_W-1:0] ring_in_data = '0;
  logic              ring_in_valid = 1'b0;

  // Each lane clock runs while run is set, stops low after its current cycle
  // and restarts with a rising edge the moment run is set again.
  bit run [LANES];
  int rises [LANES];
  real lane_phase [LANES] = '{0.111, 0.293, 0.471, 0.713};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      lclk[lane] = 1'b0;
      lrst_n[lane] = 1'b0;
      rises[lane] = 0;
      run[lane] = lane != late_lane;
      #(lane_phase[lane]);
      forever begin
        if (!run[lane]) wait (run[lane]);
        lclk[lane] = 1'b1;
        #(LCLK_PERIOD / 2);
        lclk[lane] = 1'b0;
        #(LCLK_PERIOD / 2);
      end
    end

    always @(posedge lclk[lane]) rises[lane]++;
  end

  initial #0.93 forever #(ACLK_PERIOD / 2) aclk = ~aclk;
  initial #1.3 forever #(RCLK_PERIOD / 2) rclk = ~rclk;

  osorno_rce dut (
    `TOP_LANE_PORTS(0, lclk[0], lrst_n[0], out_sample[0], out_valid[0]),
    `TOP_LANE_PORTS(1, lclk[1], lrst_n[1], out_sample[1], out_valid[1]),
    `TOP_LANE_PORTS(2, lclk[2], lrst_n[2], out_sample[2], out_valid[2]),
    `TOP_LANE_PORTS(3, lclk[3], lrst_n[3], out_sample[3], out_valid[3]),
    .aclk          (aclk),
    .arst_n        (arst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // design state by lane
  function automatic logic toggle(int lane);
    case (lane)
      0: return dut.u_bridge0.coef_toggle;
      1: return dut.u_bridge1.coef_toggle;
      2: return dut.u_bridge2.coef_toggle;
      default: return dut.u_bridge3.coef_toggle;
    endcase
  endfunction

  function automatic logic returned(int lane);
    case (lane)
      0: return dut.u_bridge0.coef_taken;
      1: return dut.u_bridge1.coef_taken;
      2: return dut.u_bridge2.coef_taken;
      default: return dut.u_bridge3.coef_taken;
    endcase
  endfunction

  function automatic logic [TAG_W-1:0] tag_in_use(int lane);
    case (lane)
      0: return dut.u_lane0.u_coef.tag;
      1: return dut.u_lane1.u_coef.tag;
      2: return dut.u_lane2.u_coef.tag;
      default: return dut.u_lane3.u_coef.tag;
    endcase
  endfunction

  function automatic logic [COEF_W*TAPS-1:0] set_loaded(int lane);
    case (lane)
      0: return dut.u_lane0.u_coef.loaded;
      1: return dut.u_lane1.u_coef.loaded;
      2: return dut.u_lane2.u_coef.loaded;
      default: return dut.u_lane3.u_coef.loaded;
    endcase
  endfunction

  function automatic int loads(int lane);
    case (lane)
      0: return dut.u_lane0.u_coef.u_load_check.loads;
      1: return dut.u_lane1.u_coef.u_load_check.loads;
      2: return dut.u_lane2.u_coef.u_load_check.loads;
      default: return dut.u_lane3.u_coef.u_load_check.loads;
    endcase
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) fail("bench", what);
  endfunction

  // ring frame to node 0
  task automatic ring_write(int address, int data);
    logic [7:0] frame [4];
    frame = '{8'h80, 8'(address), 8'(data >> 8), 8'(data)};
    foreach (frame[i]) begin
      @(negedge rclk);
      ring_in_data = frame[i];
      ring_in_valid = 1'b1;
    end
    @(negedge rclk);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  endtask

  task automatic post_clear(int lane);
    fork
      ring_write(8'h02, 1 << lane);
    join_none
  endtask

  // the next aclk edge on which the engine sends to the lane, flipped or held back
  task automatic wait_send(int lane, output bit seen, output bit flipped);
    realtime limit;
    limit = $realtime + SEND_LIMIT_NS;
    seen = 1'b0;
    flipped = 1'b0;
    while (!seen && $realtime < limit) begin
      @(negedge aclk);
      if (dut.coef_flip[lane] === 1'b1 || dut.coef_send[lane] === 1'b1) begin
        seen = 1'b1;
        flipped = dut.coef_flip[lane] === 1'b1;
      end
    end
    @(posedge aclk);
    #0.01;
  endtask

  // a clear of the lane and the send of its zero set
  task automatic clear_and_send(int lane, output bit flipped);
    bit seen;
    post_clear(lane);
    wait_send(lane, seen, flipped);
    check(seen, $sformatf("lane %0d: no send within %0.0f ns of a clear", lane, SEND_LIMIT_NS));
  endtask

  // clears until one flips the toggle to the given value
  task automatic flip_to(int lane, logic value);
    bit flipped;
    for (int tries = 0; tries < 3; tries++) begin
      clear_and_send(lane, flipped);
      if (flipped && toggle(lane) === value) return;
      #(SETTLE_NS);
    end
    check(0, $sformatf("lane %0d: no flip to %b in three clears", lane, value));
  endtask

  // stop a lane after the given number of its rising edges
  task automatic stop_after(int lane, int edges);
    repeat (edges) @(posedge lclk[lane]);
    run[lane] = 1'b0;
  endtask

  task automatic restart(int lane);
    run[lane] = 1'b1;
  endtask

  // The lane uses the set the engine sent last, and nothing waits.
  task automatic check_agree(int lane);
    check(tag_in_use(lane) === dut.u_engine.bank_tag[lane] && tag_in_use(lane) === dut.u_engine.held_tag[lane],
          $sformatf("lane %0d uses tag %0d, the engine sent tag %0d last and holds tag %0d", lane, tag_in_use(lane),
                    dut.u_engine.bank_tag[lane], dut.u_engine.held_tag[lane]));
    check(set_loaded(lane) === dut.u_engine.held_set[lane],
          $sformatf("lane %0d loaded %h, the held set is %h", lane, set_loaded(lane), dut.u_engine.held_set[lane]));
    check(toggle(lane) === returned(lane) && dut.coef_waiting[lane] === 1'b0,
          $sformatf("lane %0d: toggle %b, returned %b, send waiting %b", lane, toggle(lane), returned(lane),
                    dut.coef_waiting[lane]));
  endtask

  // rising edges after a restart until the lane uses a tag
  int tag_edges;
  logic [TAG_W-1:0] tag_trace [$];

  task automatic watch_tags(int lane, int edges);
    tag_trace = {tag_in_use(lane)};
    tag_edges = -1;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge lclk[lane]);
      #0.01;
      if (tag_in_use(lane) !== tag_trace[$]) begin
        tag_trace.push_back(tag_in_use(lane));
        if (tag_edges < 0) tag_edges = edge_count;
      end
    end
  endtask

  // restart the stopped lane, follow its tags and check it against the engine;
  // gives the loads since the restart
  task automatic restart_and_check(int edges, output int restart_loads);
    int loads_before;
    loads_before = loads(LANE);
    restart(LANE);
    watch_tags(LANE, edges);
    #(SETTLE_NS);
    check_agree(LANE);
    restart_loads = loads(LANE) - loads_before;
  endtask

  function automatic string trace_text();
    string text;
    text = "";
    foreach (tag_trace[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", tag_trace[i])};
    return text;
  endfunction

  // the closest load edge after a held-set change since the last report
  function automatic void report_group(string name);
    $display("%s: closest load edge %0.3f ns after a held-set change (%s)", name, closest_ns, closest_case);
    closest_ns = 1.0e9;
    closest_case = "";
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    $display("case %s at %0.1f ns", name, $realtime);
  endfunction

  // an aclk reset from 0.3 ns after an aclk edge
  task automatic aclk_reset(output realtime release_time);
    @(posedge aclk);
    #0.3;
    arst_n = 1'b0;
    #(ARST_NS);
    arst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic wait_held_change(int lane, real limit_ns, output bit seen);
    fork
      begin
        @(dut.u_engine.held_tag[lane]);
        seen = 1'b1;
      end
      #(limit_ns);
    join_any
    disable fork;
  endtask

  // a clear's send and a stop after each edge of its path
  task automatic stops_in_the_window();
    for (int edges = 0; edges <= 7; edges++) begin
      int restart_loads;
      begin_case($sformatf("stop after edge %0d of a send", edges));
      flip_to(LANE, ~toggle(LANE));
      stop_after(LANE, edges);
      #(80.0);
      restart_and_check(12, restart_loads);
      $display("  set in use from restart edge %0d, tags %s, %0d loads", tag_edges, trace_text(), restart_loads);
    end
  endtask

  // restarts that meet the engine's bank write and its send, with the
  // lane idle or with its load register due on the first restart edge
  task automatic restarts_at_writes(int edges);
    for (int step = -2; step <= 16; step++) begin
      real offset;
      bit seen;
      offset = 0.5 * step + 0.013;
      begin_case($sformatf("restart %0.3f ns after the bank write, stopped %s", offset,
                           edges < 0 ? "idle" : $sformatf("after edge %0d of a send", edges)));
      if (edges < 0) begin
        stop_after(LANE, 1);
        #(30.0);
      end else begin
        flip_to(LANE, ~toggle(LANE));
        stop_after(LANE, edges);
        #(30.0);
      end
      post_clear(LANE);
      seen = 1'b0;
      for (int cycles = 0; cycles < 300 && !seen; cycles++) begin
        @(negedge aclk);
        seen = dut.u_engine.bank_enable[LANE][rls_pkg::W_GROUP] === 1'b1;
      end
      check(seen, "no bank write within 600 ns of a clear");

      // the write comes on the next aclk edge, half a period from here
      #(offset + ACLK_PERIOD / 2);
      restart(LANE);
      #(SETTLE_NS);
      check_agree(LANE);
    end
  endtask

  // two and three sends while the lane is stopped, idle or mid-window
  task automatic sends_while_stopped(int edges, int sends);
    int restart_loads;
    begin_case($sformatf("%0d sends while stopped %s", sends,
                         edges < 0 ? "idle" : $sformatf("after edge %0d of a send", edges)));
    if (edges < 0) begin
      stop_after(LANE, 1);
    end else begin
      flip_to(LANE, ~toggle(LANE));
      stop_after(LANE, edges);
    end
    #(30.0);
    for (int i = 0; i < sends; i++) begin
      bit flipped;
      clear_and_send(LANE, flipped);
      $display("  send %0d %s, tag %0d in the bank", i + 1, flipped ? "flipped" : "held back",
               dut.u_engine.bank_tag[LANE]);
    end
    #(30.0);
    restart_and_check(40, restart_loads);
    $display("  tags in use after the restart %s, %0d loads", trace_text(), restart_loads);
  endtask

  // an aclk reset while the lane is stopped with a send under way and a
  // clear's send held back; the lane restarts a given time after the held set
  // changes once the reset is over
  task automatic aclk_reset_in_window(logic value, int edges, real restart_ns);
    realtime release_time;
    realtime change_time;
    bit seen;
    bit flipped;
    int restart_loads;
    begin_case($sformatf("aclk reset, lane stopped after edge %0d of a flip to %b, restart %0.2f ns after the held set changes",
                         edges, value, restart_ns));
    flip_to(LANE, value);
    stop_after(LANE, edges);
    #(5.0);
    clear_and_send(LANE, flipped);
    $display("  the clear's send %s", flipped ? "flipped" : "held back");
    aclk_reset(release_time);
    seen = 1'b0;
    wait_held_change(LANE, 300.0, seen);
    change_time = $realtime;
    if (seen) begin
      $display("  held set changed to tag %0d %0.1f ns after arst_n rose, lane half chain %b, toggle %b", dut.u_engine.held_tag[LANE],
               change_time - release_time, {dut.u_bridge1.u_coef_sync.stage1, dut.u_bridge1.u_coef_sync.stage2,
               dut.u_bridge1.coef_late, dut.u_bridge1.coef_reference, dut.u_bridge1.coef_reference_load,
               dut.u_bridge1.coef_reference_done}, toggle(LANE));
      #(restart_ns);
    end else begin
      $display("  held set unchanged 300 ns after arst_n rose, send waiting %b", dut.coef_waiting[LANE]);
    end
    restart_and_check(40, restart_loads);
    $display("  tags in use after the restart %s, %0d loads", trace_text(), restart_loads);
  endtask

  // an aclk reset while the lane is stopped with nothing under way. The
  // lane half does not see that reset, so a toggle that the reset clears
  // reads as a send on the restart.
  task automatic aclk_reset_stopped_idle(logic value);
    realtime release_time;
    int restart_loads;
    logic [TAG_W-1:0] tag_before;
    begin_case($sformatf("aclk reset, lane stopped idle after a flip to %b", value));
    flip_to(LANE, value);
    stop_after(LANE, 10);
    tag_before = tag_in_use(LANE);
    #(30.0);
    aclk_reset(release_time);
    #(300.0);
    $display("  before the restart: toggle %b, returned %b, send waiting %b", toggle(LANE), returned(LANE),
             dut.coef_waiting[LANE]);
    restart_and_check(40, restart_loads);
    $display("  tags in use after the restart %s, %0d loads, %0d of them of tag %0d, the set in use before", trace_text(),
             restart_loads, restart_loads - (tag_trace.size() - 1), tag_before);
  endtask

  // a lane reset during a send, with the clock running or stopped
  task automatic lane_reset_in_window(int edges, bit stopped);
    begin_case($sformatf("lane reset after edge %0d of a send, clock %s", edges, stopped ? "stopped" : "running"));
    flip_to(LANE, ~toggle(LANE));
    if (stopped) stop_after(LANE, edges);
    else repeat (edges) @(posedge lclk[LANE]);
    #0.2;
    lrst_n[LANE] = 1'b0;
    #(LRST_NS);
    lrst_n[LANE] = 1'b1;
    if (stopped) begin
      #(300.0);
      restart(LANE);
    end
    watch_tags(LANE, 200);
    #(SETTLE_NS);
    check_agree(LANE);
    $display("  tags in use after the reset %s", trace_text());
  endtask

  // a lane reset inside an aclk reset, the lane clock running or stopped
  task automatic lane_reset_in_aclk_reset(bit stopped);
    realtime release_time;
    bit alive_dropped;
    begin_case($sformatf("lane reset inside an aclk reset, clock %s", stopped ? "stopped" : "running"));
    if (stopped) stop_after(LANE, 1);
    #(5.0);
    alive_dropped = 1'b0;
    fork
      begin
        @(posedge aclk);
        #0.3;
        arst_n = 1'b0;
        #(4.0);
        lrst_n[LANE] = 1'b0;
        #(LRST_NS);
        lrst_n[LANE] = 1'b1;
        #(ARST_NS - 4.0 - LRST_NS);
        arst_n = 1'b1;
        release_time = $realtime;
        #(40.0);
      end
      begin
        while (1) begin
          @(negedge aclk);
          if (dut.lane_alive[LANE] !== 1'b1) alive_dropped = 1'b1;
        end
      end
    join_any
    disable fork;
    if (!stopped) begin
      check(!alive_dropped, "a running lane was not alive through its reset and the aclk reset");
      check(dut.fill_clear[LANE] === 1'b0, "a running lane has fill_clear set after its reset");
    end else begin
      #(40.0);
      check(dut.lane_alive[LANE] === 1'b0 && dut.fill_clear[LANE] === 1'b1,
            $sformatf("a stopped lane after its reset: alive %b, fill_clear %b", dut.lane_alive[LANE], dut.fill_clear[LANE]));
      restart(LANE);
    end
    watch_tags(LANE, 40);
    #(SETTLE_NS);
    check_agree(LANE);
    $display("  tags in use after the resets %s", trace_text());
  endtask

  // the lane half of a late lane from chosen power-up values
  initial begin
    if (late_lane == 3 && powerup >= 0) begin
      force dut.u_bridge3.u_coef_sync.stage1 = powerup[5];
      force dut.u_bridge3.u_coef_sync.stage2 = powerup[4];
      force dut.u_bridge3.coef_late = powerup[3];
      force dut.u_bridge3.coef_reference = powerup[2];
      force dut.u_bridge3.coef_reference_load = powerup[1];
      force dut.u_bridge3.coef_reference_done = powerup[0];
      force dut.u_engine.g_lane[3].u_state.sets_held = {TAPS{10'h155}};
      force dut.u_engine.g_lane[3].u_state.tag_held = 2'd2;
      #0.05;
      release dut.u_bridge3.u_coef_sync.stage1;
      release dut.u_bridge3.u_coef_sync.stage2;
      release dut.u_bridge3.coef_late;
      release dut.u_bridge3.coef_reference;
      release dut.u_bridge3.coef_reference_load;
      release dut.u_bridge3.coef_reference_done;
      release dut.u_engine.g_lane[3].u_state.sets_held;
      release dut.u_engine.g_lane[3].u_state.tag_held;
    end
  end

  // a lane clock that first runs 1 us after the power-up reset
  task automatic late_start();
    int loads_before;
    begin_case($sformatf("lane %0d first clocked 1 us after the reset, lane half from %s", late_lane,
                         powerup < 0 ? "X" : $sformatf("%06b", powerup)));
    #(1000.0);
    $display("  before the start: toggle %b, returned %b, send waiting %b, held tag %0d", toggle(late_lane),
             returned(late_lane), dut.coef_waiting[late_lane], dut.u_engine.held_tag[late_lane]);
    check(dut.lane_alive[late_lane] === 1'b0 && dut.fill_clear[late_lane] === 1'b1,
          $sformatf("lane %0d before its clock runs: alive %b, fill_clear %b", late_lane, dut.lane_alive[late_lane],
                    dut.fill_clear[late_lane]));
    loads_before = loads(late_lane);
    restart(late_lane);
    watch_tags(late_lane, 60);
    #(SETTLE_NS);
    check(dut.lane_alive[late_lane] === 1'b1 && dut.fill_clear[late_lane] === 1'b0,
          $sformatf("lane %0d once its clock runs: alive %b, fill_clear %b", late_lane, dut.lane_alive[late_lane],
                    dut.fill_clear[late_lane]));
    $display("  after the start: tags in use %s, %0d loads, lane loaded %h tag %0d, engine sent tag %0d",
             trace_text(), loads(late_lane) - loads_before, set_loaded(late_lane), tag_in_use(late_lane),
             dut.u_engine.bank_tag[late_lane]);
    check_agree(late_lane);
  endtask

  initial begin
    begin_case("power-up");
    #(RESET_NS);
    for (int lane = 0; lane < LANES; lane++) lrst_n[lane] = 1'b1;
    arst_n = 1'b1;
    rrst_n = 1'b1;
    #(SETTLE_NS);

    if (late_lane >= 0) begin
      late_start();
    end else begin
      for (int lane = 0; lane < LANES; lane++) check_agree(lane);

      stops_in_the_window();
      report_group("stops in the load window");
      restarts_at_writes(-1);
      restarts_at_writes(5);
      report_group("restarts at a bank write and a send");
      sends_while_stopped(-1, 2);
      sends_while_stopped(-1, 3);
      sends_while_stopped(3, 2);
      sends_while_stopped(5, 2);
      report_group("sends while stopped");
      for (int edges = 0; edges <= 6; edges++) aclk_reset_in_window(1'b0, edges, 0.3);
      report_group("aclk resets after a flip to 0");
      for (int edges = 0; edges <= 6; edges++) aclk_reset_in_window(1'b1, edges, 0.3);
      aclk_reset_in_window(1'b1, 5, 0.1);
      aclk_reset_in_window(1'b1, 5, 2.0);
      aclk_reset_stopped_idle(1'b0);
      aclk_reset_stopped_idle(1'b1);
      report_group("aclk resets after a flip to 1");
      for (int edges = 0; edges <= 7; edges++) lane_reset_in_window(edges, 1'b0);
      for (int edges = 0; edges <= 6; edges++) lane_reset_in_window(edges, 1'b1);
      report_group("lane resets during a send");
      lane_reset_in_aclk_reset(1'b0);
      lane_reset_in_aclk_reset(1'b1);
      report_group("lane resets inside an aclk reset");
      begin_case("end");
      for (int lane = 0; lane < LANES; lane++) check_agree(lane);
    end

    if (failures == 0 && load_checks > 0 && change_checks > 0) begin
      $display("PASS hand-over: %0d load edges and %0d held-set changes checked", load_checks, change_checks);
    end else begin
      $error("FAIL hand-over: %0d failures; %0d load edges and %0d held-set changes checked", failures, load_checks,
             change_checks);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $error("FAIL hand-over: the run did not finish");
    $finish;
  end

endmodule
