=======================================================================
lane-reset-copy-1: the configuration copy after a lane reset, bounded
=======================================================================

``mutants-1`` left lane mutant 15 as a survivor. In it the first stage of the
synchronizer that carries the lane reset into the ring half
(``u_regs.u_lane_rst_sync.stage1``) is stuck at 1, so the ``rclk`` half of the
configuration handshake never restarts on a lane reset, and the configuration
comes back a handshake round late. No document bounded that copy, and no run
kept the taps visible right after a release. The interface document now gives
the bound (Osorno-RCE interfaces, Configuration after a lane reset), the
``resets`` run checks it at the ports, and the mutant is a fault that the bench
rejects. The RTL and the model are unchanged. All runs are on the sources of
this branch, whose ``rtl/``, ``model/`` and ``designs/`` equal those of v2.0
(commit 34ac847), with the release netlists of ``release-5`` copied into the
branch's build folder for the gate-level runs.

The bound
=========

For a lane reset held low for 38 ns or more, the lane takes its configuration
at most 50 ns and 8 lane cycles after ``lrstN_n`` rises, 57.1 ns at 0.888 ns,
with every synchronizer on the way counted one edge late. On time they give
40 ns and 6 lane cycles (45.3 ns). With the copy on the edge that ends lane
cycle ``c``, the taps contribute from output word ``c + 14`` on.

The reset length matters, which we did not expect. In scratch runs with
resets of 10.7 ns (a monitor bound into the lane, not committed), eight
resets gave copies 34.9 to 42.9 ns after the rise, but one reset in an earlier
trial gave 60.6 ns. There the ring half saw the reset only after the lane half
had come out of it. The lane half, whose ``request_seen`` follows the request
through its own reset, had seen the request from before the reset and
acknowledged it, and the ring half then waited for that acknowledge to fall
before it raised a new request::

  MON 1423.342 lrst_n 0
  MON 1433.998 lrst_n 1
  MON 1435.996 ack 1
  MON 1441.300 ring lane_rst_sync_n 0
  MON 1451.300 request 0
  MON 1451.300 ring lane_rst_sync_n 1
  MON 1454.644 ack 0
  MON 1491.300 request 1
  MON 1494.604 copy edge (rst_d_n 1) tap_enable 1111

Worked out with every synchronizer late, the copy then comes up to 90 ns and
5 lane cycles after ``lrstN_n`` falls, which is later than the bound above for
resets under 37.3 ns, so the document states the bound for 38 ns or more. A reset
shorter than one ``rclk`` period can be missed by the ring half altogether.
The document gives 98.0 ns after the rise for any lane reset. That figure and
the 37.3 ns are worked out from the RTL, not simulated.

The specification (Clocks, resets and modes, Resets) asks for resets of at
least 8 ns "so that every synchronizer that carries it to another domain sees
it". That holds for ``aclk`` but not for the lane reset's crossing into
``rclk`` inside the lane, which can miss a reset under 10 ns. The copy then
still comes, within the 98.0 ns above. The specification was not changed here.

The check
=========

The lane starts from its reset with its taps disabled and its coefficients at
0, and the engine's zero set follows at the end of the reset, so the output
words show no tap until the first update, some 200 ns after the release. One
set can come sooner. An update that has started before the reset and sends
after the release is loaded ahead of the zero set (specification,
Re-initialization). The new task ``reset_in_update`` builds that case on lane
0 and keeps the set in use:

* It picks a capture of lane 0 whose update starts six or seven ``aclk``
  cycles after the arrival, from the capture toggle, the six-cycle count and
  the fixed latencies, as ``send_time`` does for the hand-over stops of
  ``bench-2-0-1``. The other lanes' input is invalid from 70 words before to
  30 words after that capture, so no capture of theirs waits ahead of it.
* ``lrst0_n`` falls just after the arrival, on the first quarter cycle at or
  after ``aclk`` edge 5 plus 0.3 ns, and rises 38 ns later. The run fails if
  the rise is not 4.2 ns or more before the send, because ``aclk`` must see
  the lane out of reset when the set goes out.
* An ``aclk`` reset starts 10 ns after the send, once the lane has taken the
  set, and lasts until the last word checked, so the zero set of the lane's
  re-initialization is not sent meanwhile.
* From the latest copy edge that the bound allows, the 12 output words from
  ``c + 14`` on must each differ from their input word.

The run does this four times, each at least five capture periods after the
last, before its other resets. In a first scratch trial the reset started between ``aclk`` edges 4 and 5
after the toggle. The reset then cleared the lane's held capture before the
``aclk`` half copied it, the capture arrived with ``ok`` at 0 and no update was
in flight, so the reset now starts after edge 5. The zero set of the
re-initialization goes out 18 ``aclk`` cycles after the set in flight. After
a 38 ns reset it would go out 43 to 46 ns after the rise, before any word that
the bound names, which is why the run holds it back with an ``aclk``
reset.

.. list-table:: The four resets of the ``resets`` run, RTL, lane level
   :header-rows: 1

   * - capture word
     - reset
     - copy after the rise
     - first word with taps
     - words before the last allowed
   * - 970
     - 880.774 to 918.958 ns
     - 35.7 ns
     - 1088
     - 24
   * - 1483
     - 1337.206 to 1375.390 ns
     - 39.3 ns
     - 1606
     - 20
   * - 1997
     - 1792.750 to 1830.934 ns
     - 43.7 ns
     - 2124
     - 15
   * - 2510
     - 2249.182 to 2287.366 ns
     - 36.6 ns
     - 2630
     - 23

The copy times are read from the ports, 14 words before the first word with
taps, and agree with the scratch monitor's copy edges (954.700 ns in the first
reset, 35.74 ns after the rise). The gate-level runs printed the same times,
and in half of them each capture word one higher. To see that the check is
tight, a scratch build set the bound to the first reset's copy time: at
35.70 ns it failed (``11 of output words 1087 to 1098 show the taps``), and at
35.78 ns the first reset passed with no word to spare.

The lane model was left as it is. It allows the set in flight and the
configuration to be loaded anywhere in wide windows after a reset, and it
passed every run, with at most 50 candidate states in lane 0.

Mutant 15 as a fault
====================

``tests/faults/lane_reset_ring_sync.patch`` ties the data input of
``u_lane_rst_sync`` in ``lane_regs.sv`` to 1, so its first stage is 1 from the
first ``rclk`` edge on. It differs from the drawn mutant only before that
edge, while the power-up ring reset holds the ring half anyway. It is a ``[[fault]]`` of
``signoff/rce_lane.toml`` with ``fails = "bench"``. In a scratch build the
mutant's copy came 65.0 ns after the rise in the first reset, against
35.7 ns, and all four resets fail::

  signoff run signoff/rce_lane.toml --only lock,function,faults -j 4 --out build/so_lane_fn
  PASS  faults       1 of 1 items passed, 53 s
  lane_reset_ring_sync: caught by bench:run/test=resets
  ERROR 1003096: lane 0: 3 of output words 1112 to 1123 show the taps, so the configuration was not back 57.1 ns after lrst_n rose at 918.958 ns
  ERROR 1459528: lane 0: 0 of output words 1626 to 1637 show the taps, ...
  ERROR 1915072: lane 0: 0 of output words 2139 to 2150 show the taps, ...
  ERROR 2371504: lane 0: 1 of output words 2653 to 2664 show the taps, ...

The same run's draw is that of ``release-5`` mutant for mutant, and only
mutant 15 changed its verdict (``15,all,caught,test=resets``), failing the
same four resets one word later.

Runs
====

.. code-block:: text

   signoff run signoff/rce_lane.toml --only lock,function,faults -j 4 --out build/so_lane_fn
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 671 s
   PASS  faults       1 of 1 items passed, 53 s

   signoff run signoff/osorno_rce.toml --only lock,function,faults -j 4 --out build/so_top_fn
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        20 of 20 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  faults       3 of 3 items passed, 113 s

.. list-table::
   :header-rows: 1

   * - level, figure
     - ``release-5``
     - this run
   * - lane, mutants all (bar 85%)
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - lane, mutants control (bar 70%)
     - 18 of 20, 90.0%
     - 18 of 20, 90.0%
   * - lane, lines and branches
     - 99.0% (620 of 626), 97.5% (196 of 201)
     - the same
   * - top, mutants all (bar 85%)
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - top, mutants control (bar 70%)
     - 20 of 20, 100%
     - 20 of 20, 100%
   * - top, lines and branches
     - 99.1% (1,047 of 1,057), 97.6% (328 of 336)
     - the same
   * - gate-level runs, each from three random starts and all ones
     - 24 of 24 each level
     - 24 of 24 each level

The top's draw is also that of ``release-5``, with the same verdicts (two
mutants were first caught by another run). Its three faults are still
rejected, ``e9_detector_reset`` by ``resets`` (``FILL read 255``),
``coef_hand_over_1_2`` by ``clears_aligned`` (``MISMATCH lane 3 word 15946``,
as in ``bench-2-0-1``) and ``slot_order_1_1`` by ``clears``.

The survivors left are those of ``mutants-1`` and ``bench-2-0-1`` but lane
15: top 20 (numbered 19 in ``mutants-1``, the write pointer without its
reset), lane 22 (the acknowledge flag inverted), lane 26 (a reset bit of the
probe's line flags), lane 108 (the ring dirty flag always set) and lane 111
(the error region's enable stuck at 1). ``mutants-1`` gives what was read for
each.

Run time
========

The twelve runs one after another on one thread, with the lane run's bench
build (``so_lane_fn``) and a build of v2.0's sources made in the same way:

.. list-table::
   :header-rows: 1

   * - bench
     - all twelve runs
     - ``resets``
     - longest runs
   * - v2.0 (34ac847)
     - 17.8 s
     - 3.2 s
     - ``clears_aligned`` 4.0 s, ``resets`` 3.2 s
   * - this one
     - 19.2 s
     - 4.2 s
     - ``resets`` 4.2 s, ``clears_aligned`` 4.1 s

The four resets add about 2,100 lane words to ``resets`` and 1.0 s of run
time. Sign-off's bench item, with its build and four runs at a time, took 179
s (lane) and 166 s (top), and gave ``rtl_simulation_s`` of 21.6 s and 20.4 s
on a loaded machine (18.3 s and 18.1 s in ``release-5``).

The diff of ``tb/`` against v2.0
================================

``git diff 34ac847 HEAD -- tb/`` has eight hunks in ``tb/osorno_rce_tb.sv``.
Four come from commit 0a6f1bd, which made ``stop_lane_at`` of three lines that
four stops repeated, with every run's log unchanged; the other four are this
record's check.

The constants of the new check: four resets of 38 ns, the 14 words from the
copy edge to the first word with taps, and the 12 words checked.

.. code-block:: diff

   @@ -55,6 +55,16 @@ module osorno_rce_tb;
      // a lane reset long enough for a clear posted at its start to land inside it
      localparam int CLEAR_RESET_CYCLES = 500;

   +  // lane resets with an update in flight, each long enough for the bound on the
   +  // configuration copy to hold
   +  localparam int UPDATE_RESETS = 4;
   +  localparam real UPDATE_RESET_NS = 38.0;
   +
   +  // A configuration copy on the edge that ends lane cycle c forms output word c + 14 and
   +  // later. The words checked after a reset must all show the taps.
   +  localparam int COPY_TO_WORD = 14;
   +  localparam int TAPS_SHOWN_WORDS = 12;
   +
      // A clear is announced to the lane models this many lane cycles before its frame, and
      // its window in lane cycles is widened by this margin.
      localparam int ANNOUNCE_WORDS = 160;

``stop_lane_at`` (0a6f1bd): the three lines that stop a lane clock after a
given cycle and tell its model, which four stops had each written out.

.. code-block:: diff

   @@ -869,6 +879,13 @@ module osorno_rce_tb;
        end
      endtask

   +  // lane l's clock stops after its cycle k, and its model learns of it
   +  task automatic stop_lane_at(int l, int k);
   +    stop_at[l] = k;
   +    wait_cycle(l, k);
   +    models[l].clock_stop(k);
   +  endtask
   +
      // stop a lane at the given phase of its capture period, some words after a capture
      task automatic stop_lane_after_capture(int l, int words_after);
        int word0;

The capture-phase stop calls it (0a6f1bd).

.. code-block:: diff

   @@ -876,9 +893,7 @@ module osorno_rce_tb;
        word0 = models[l].candidates[0].word0;
        k = cycle[l] + 2;
        while ((k - word0) % CAP_PERIOD != (CAP_PERIOD - 1 + words_after) % CAP_PERIOD) k++;
   -    stop_at[l] = k;
   -    wait_cycle(l, k);
   -    models[l].clock_stop(k);
   +    stop_lane_at(l, k);
      endtask

      task automatic restart_lane(int l);

The ``resets`` run gives its four resets of lane 0 during an update right
after the lanes' first release, before the resets it already had, which
follow unchanged from the new release.

.. code-block:: diff

   @@ -1200,6 +1215,12 @@ module osorno_rce_tb;
          release_lane(3);
        join

   +    // lane 0 reset while its update is in flight, its configuration back within the bound
   +    for (int round = 0; round < UPDATE_RESETS; round++) begin
   +      wait_words(0, 64 * 5);
   +      reset_in_update(0);
   +    end
   +
        // each lane reset alone, after an odd and an even number of captures
        wait_words(0, 64 * 9 + 40);
        reset_lane(0, 40);

The check itself. ``config_back_ns`` is the bound of the interface document.
``lane_edge_time`` gives the time of a lane edge still to come, from the last
recorded one, so that the capture can be chosen before the other lanes' gaps
must start. ``at_lane_quarter`` places ``lrst_n`` a quarter cycle after a
falling lane edge, where ``reset_lane`` and the models expect it.
``reset_in_update`` chooses the capture, places the reset between its arrival
and the send, fails if the release comes too late for the send, starts the
``aclk`` reset once the set is taken, and counts the words with taps. It
prints where the taps began, from which the copy time in the table above is
read.

.. code-block:: diff

   @@ -1245,6 +1266,112 @@ module osorno_rce_tb;
        end
      endtask

   +  // The configuration is back in the lane at most 50 ns and 8 lane cycles after lrst_n
   +  // rises, for a reset of 38 ns or more (Osorno-RCE interfaces, Configuration after a
   +  // lane reset).
   +  function automatic real config_back_ns(int l);
   +    return 50.0 + 8 * lane_period[l];
   +  endfunction
   +
   +  // time of the lane clock edge that ends cycle c, for a running clock
   +  function automatic real lane_edge_time(int l, int c);
   +    int known;
   +    known = cycle[l] - 2;
   +    return models[l].stream.rise_time[known] + (c - known) * lane_period[l];
   +  endfunction
   +
   +  // first point at or after time t that lies a quarter cycle after a falling lane edge
   +  task automatic at_lane_quarter(int l, real t);
   +    wait_until(t - lane_period[l] / 4);
   +    @(negedge lclk[l]);
   +    #(lane_period[l] / 4);
   +  endtask
   +
   +  // A lane reset while the lane's update is in flight. The reset starts once the capture
   +  // has reached the engine and ends before the update's send, so the lane loads that set
   +  // after its release. An aclk reset from just after the send holds back the zero set of
   +  // the lane's re-initialization, and the set stays in use. The lane comes out of reset
   +  // with its taps disabled, so the output words show when the configuration is back.
   +  task automatic reset_in_update(int l);
   +    int n;
   +    int arrival;
   +    int start;
   +    int k;
   +    int first;
   +    int last;
   +    int shown;
   +    int from;
   +    real toggle;
   +    real send;
   +    real fall;
   +    real rise;
   +
   +    // The capture arrives in the cycle that begins on aclk edge 5 after its toggle, and
   +    // its update starts 17 edges before the send. A 38 ns reset fits between the two only
   +    // where the update starts six or seven cycles after the arrival.
   +    n = models[l].candidates[0].word0 + CAP_PERIOD - 1;
   +    while (n < cycle[l] + 80) n += CAP_PERIOD;
   +    forever begin
   +      toggle = lane_edge_time(l, n + CAPTURE_TOGGLE_WORDS);
   +      arrival = aclk_edge_at(toggle) + 4;
   +      send = send_time(toggle, 0);
   +      start = aclk_edge_at(send) - 17;
   +      if (start - arrival >= 6) break;
   +      n += CAP_PERIOD;
   +    end
   +
   +    // The other lanes' captures around this one are invalid, so that none waits ahead of
   +    // it and the update starts on the first phase 0 that it can take.
   +    for (int o = 0; o < LANES; o++) begin
   +      if (o == l) continue;
   +      gap_first[o] = cycle[o] + n - cycle[l] - 70;
   +      gap_last[o] = cycle[o] + n - cycle[l] + 30;
   +    end
   +
   +    wait_cycle(l, n + CAPTURE_TOGGLE_WORDS + 1);
   +    toggle = models[l].stream.rise_time[n + CAPTURE_TOGGLE_WORDS];
   +    arrival = aclk_edge_at(toggle) + 4;
   +    send = send_time(toggle, 0);
   +    at_lane_quarter(l, aclk_first_edge + arrival * ACLK_PERIOD + 0.3);
   +    lrst_n[l] = 1'b0;
   +    fall = $realtime;
   +    models[l].lane_reset_assert(cycle[l] - 1);
   +    at_lane_quarter(l, fall + UPDATE_RESET_NS);
   +    lrst_n[l] = 1'b1;
   +    rise = $realtime;
   +    models[l].lane_reset_release(cycle[l] - 1, held[l]);
   +    if (rise > send - 2 * ACLK_PERIOD - 0.2) begin
   +      fail($sformatf("lane %0d: reset released at %0.3f ns, too late for the send at %0.3f ns", l, rise, send));
   +    end
   +
   +    // words that a copy at the latest allowed edge forms
   +    k = cycle[l] - 2;
   +    first = k + int'($floor((rise + config_back_ns(l) - models[l].stream.rise_time[k]) / lane_period[l] + 1.0e-6));
   +    first += COPY_TO_WORD;
   +    last = first + TAPS_SHOWN_WORDS - 1;
   +
   +    // The lane loads a set only while it sees aclk out of reset, so the aclk reset starts
   +    // once the set is taken, well before the zero set's send 18 cycles later.
   +    wait_until(send + 10.0);
   +    pulse_arst(lane_edge_time(l, last + 1) - $realtime);
   +
   +    // a word that the taps reach differs from its input word
   +    wait_cycle(l, last + 6);
   +    shown = 0;
   +    for (int w = first; w <= last; w++) begin
   +      if (models[l].stream.out_sample[w] != models[l].stream.sample[w]) shown++;
   +    end
   +    if (shown < TAPS_SHOWN_WORDS) begin
   +      fail($sformatf("lane %0d: %0d of output words %0d to %0d show the taps, so the configuration was not back %0.1f ns after lrst_n rose at %0.3f ns",
   +                     l, shown, first, last, config_back_ns(l), rise));
   +    end else begin
   +      from = first;
   +      while (models[l].stream.out_sample[from - 1] != models[l].stream.sample[from - 1]) from--;
   +      $display("lane %0d reset for %0.1f ns during the update of capture word %0d: taps from word %0d, %0d words before the last that the bound allows (copy %0.1f ns after the release)",
   +               l, rise - fall, n, from, first - from, lane_edge_time(l, from - COPY_TO_WORD) - rise);
   +    end
   +  endtask
   +
      // An aclk reset with lane l's clock stopped from its start to just before its end. The
      // stop is long enough for the stop detector to see it, so the lane's fill counter must
      // restart when the clock runs again. The output words cannot show it, because the

The ``aclk`` reset with a stopped lane (E9 of ``bench-2-0-1``) calls
``stop_lane_at`` for its stop through the reset (0a6f1bd).

.. code-block:: diff

   @@ -1260,9 +1387,7 @@ module osorno_rce_tb;
        fork
          pulse_arst(ARST_STOP_NS);
          begin
   -        stop_at[l] = k;
   -        wait_cycle(l, k);
   -        models[l].clock_stop(k);
   +        stop_lane_at(l, k);
            wait_until(start + ARST_STOP_NS - ARST_RESTART_LEAD_NS);
            restart_lane(l);
          end

and for its second stop, before ``FILL`` is read (0a6f1bd).

.. code-block:: diff

   @@ -1270,9 +1395,7 @@ module osorno_rce_tb;
        $display("lane %0d clock stopped after cycle %0d through the aclk reset, running again %0.1f ns before its end",
                 l, k, ARST_RESTART_LEAD_NS);
        k += FILL_RUN_WORDS;
   -    stop_at[l] = k;
   -    wait_cycle(l, k);
   -    models[l].clock_stop(k);
   +    stop_lane_at(l, k);
        wait_time(300.0);
        ring_read(l + 1, FILL, value);
        if (value > FILL_RUN_WORDS - 2) begin

The hand-over stops of ``clears_aligned`` call it too (0a6f1bd).

.. code-block:: diff

   @@ -1906,9 +2029,7 @@ module osorno_rce_tb;
        send = send_time(toggle, l);
        c = toggle_cycle + int'($ceil((send - toggle) / lane_period[l] - 1.0e-6));
        k = c + edge_count + 1;
   -    stop_at[l] = k;
   -    wait_cycle(l, k);
   -    models[l].clock_stop(k);
   +    stop_lane_at(l, k);
        $display("lane %0d stopped after cycle %0d, edge %0d of the send of capture word %0d's set (%0.3f ns, cycle %0d)",
                 l, k, edge_count, n, send, c);
        wait_until(models[l].stream.rise_time[k - 1] + lane_period[l] * (1 + LOAD_STOP_PERIODS * CAP_PERIOD));

Not checked, and open
=====================

* Synchronizers never resolve late in simulation, so the runs show copies
  within the on-time 45.3 ns only. The 57.1 ns, the 37.3 ns and the 98.0 ns
  are worked out from the RTL.
* The check runs on lane 0 alone, the instance that the lane's design file
  names, and with 38 ns resets only. A copy after a shorter reset is not
  checked against the 98.0 ns.
* Whether the mutant is late depends on where its free-running handshake
  stands when the reset comes. All four resets met a late case. The bench's
  clocks are the same in every run, so this holds for the runs as they stand,
  but a change of the run's timing could move the handshake and let some
  resets miss it.
* The specification's 8 ns minimum for a reset does not reach the ring half
  for certain (above). It is left for the specification's owner.
* ``signoff/pending`` is empty and was left so. The layout, logic and timing
  groups were not run, since nothing that they read changed.
