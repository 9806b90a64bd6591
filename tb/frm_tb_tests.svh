  // TEST HELPERS
  // A bench built for another carrier count names its figures after it, so
  // that they stay apart from those of the design as built.
  function automatic void figure(input string name, input real value);
    if (CARRIERS != 16) begin
      name = $sformatf("%s_c%0d", name, CARRIERS);
    end
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // Waits until every queued transmit message has left or expired.
  task automatic drain_transmit(input longint limit);
    longint start;
    start = core_cycle;
    while (pending_messages() > 0 && core_cycle < start + limit) begin
      wait_cycles(16);
    end
    if (pending_messages() > 0) begin
      fail($sformatf("%0d messages still queued %0d cycles after the source stopped", pending_messages(), limit));
    end
    wait_cycles(64);
  endtask

  function automatic void expect_no_loss(input string label);
    if (tx_expired != 0) begin
      fail($sformatf("%s: %0d messages expired", label, tx_expired));
    end
    if (tx_sent != tx_written) begin
      fail($sformatf("%s: %0d messages written, %0d sent", label, tx_written, tx_sent));
    end
  endfunction

  // TRANSMIT CAPACITY
  // A saturating burst in a fixed rotation, shorter than the time the
  // calendar takes to fill, then a drain.
  task automatic test_tx_capacity();
    longint burst;
    longint start;
    real    cycles_per_message;

    burst = 8 * GROUP_CYCLES;
    start = core_cycle + 1;
    source_rate(SOURCE_ROTATION, 1, 1);
    wait_cycles(burst);
    source_mode = SOURCE_OFF;
    cycles_per_message = real'(burst) / real'(accept_count);
    note($sformatf("burst took %0d beats in %0d cycles from cycle %0d", accept_count, burst, start));
    figure("tx_cycles_per_message", cycles_per_message);
    if (stall_cycles != 0) begin
      fail($sformatf("fixed rotation stalled %0d cycles", stall_cycles));
    end
    drain_transmit(4 * GROUP_CYCLES);
    expect_no_loss("tx capacity");
    capture_and_check("tx capacity", 1'b0);
  endtask

  // SOURCES
  task automatic test_sources();
    longint stalls_before;

    // random order at half load
    source_first = 0;
    source_span = CARRIERS;
    source_rate(SOURCE_RANDOM, 1, 4);
    wait_cycles(3 * GROUP_CYCLES);
    note($sformatf("random order: %0d beats, %0d stall cycles", accept_count, stall_cycles));
    if (stall_cycles == 0) begin
      fail("random order produced no stall, so the stall rule went unchecked");
    end

    // jittered rotation near full rate
    source_rate(SOURCE_ROTATION, 9, 10);
    source_jitter = 30;
    stalls_before = stall_cycles;
    wait_cycles(3 * GROUP_CYCLES);
    source_jitter = 0;
    note($sformatf("jittered rotation: %0d stall cycles", stall_cycles - stalls_before));

    // one carrier three times in a row, and tags of C or more
    source_mode = SOURCE_OFF;
    wait_cycles(2 * TICK_CYCLES);
    wait_for_count(TICK_CYCLES * 7 + 10);
    source_list = {5, 5, 5, 9, CARRIERS, CARRIERS + 1, 31, 0, 1, CARRIERS + 6, 0};
    source_rate(SOURCE_LIST, 1, 1);
    wait_cycles(6 * TICK_CYCLES);
    drain_transmit(4 * GROUP_CYCLES);
    expect_no_loss("sources");
    capture_and_check("sources", 1'b0);
  endtask

  // Loopback image: carrier c sends with address base + 37c, the map
  // returns it to carrier c, every delay is the same, and lane 0 is the
  // reference with the offset that makes r equal n.
  function automatic image_t loopback_image(input int base, input int delay);
    image_t image;
    image = reset_image();
    set_loopback(image, base, delay);
    set_reference(image, 1'b1, 0, link_delay);
    return image;
  endfunction

  task automatic start_loopback();
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_LOOPBACK;
      rx_skew[l] = 2 * l;
    end
  endtask

  task automatic wait_aligned(input longint limit);
    longint start;
    start = core_cycle;
    while (!(rx_aligned && copy_applied) && core_cycle < start + limit) begin
      wait_cycles(8);
    end
    if (!rx_aligned) begin
      fail("the receive time base did not align");
    end
  endtask

  // WORKLOAD
  // Line-rate loopback of all eight lanes with a standing backlog, so that
  // every slot of the measured frame finds a message.
  task automatic test_workload();
    real fill;

    start_loopback();
    configure(loopback_image(13'h0100, 8));
    wait_aligned(2 * FRAME_CYCLES);
    source_rate(SOURCE_ROTATION, 1, 1);
    wait_cycles(4 * GROUP_CYCLES);
    source_rate(SOURCE_ROTATION, 7, 15);
    wait_cycles(GROUP_CYCLES);
    note($sformatf("backlog of %0d messages before the measured frame", pending_messages()));
    fill_window = 1'b1;
    wait_cycles(FRAME_CYCLES);
    fill_window = 1'b0;
    fill = 100.0 * real'(fill_carried) / real'(fill_slots);
    note($sformatf("%0d of %0d slots carried a message", fill_carried, fill_slots));
    figure("tx_slot_fill_pct", fill);
    source_mode = SOURCE_OFF;
    drain_transmit(4 * GROUP_CYCLES);
    wait_cycles(10 * TICK_CYCLES);
    expect_no_loss("workload");
    if (rx_released != tx_sent) begin
      fail($sformatf("%0d messages sent, %0d released", tx_sent, rx_released));
    end
    capture_and_check("workload", 1'b0);
  endtask

  // RECEIVE CAPACITY
  // Every lane at the envelope with two carriers each, so each carrier
  // arrives once per tick and the store releases one payload every two
  // cycles.
  task automatic test_rx_capacity();
    image_t image;
    longint start;
    real    cycles_per_message;

    image = reset_image();
    set_loopback(image, 13'h0200, 4);
    configure(image);
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_STREAM;
      rx_pace[l] = PACE_ENVELOPE;
      rx_token_cap[l] = STEADY_TOKENS;
      rx_auto[l] = AUTO_IDLE;
      rx_hold[l] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_cycles(5);
      rx_hold[l] = 1'b0;
    end
    wait_cycles(5 * 336);
    for (int l = 0; l < LANES; l++) begin
      rx_auto[l] = AUTO_CAPACITY;
    end
    wait_cycles(2 * 336 + 8 * TICK_CYCLES);
    start = core_cycle;
    release_window = 1'b1;
    wait_cycles(30 * TICK_CYCLES);
    release_window = 1'b0;
    cycles_per_message = real'(30 * TICK_CYCLES) / real'(release_window_count);
    note($sformatf("%0d releases in %0d cycles from cycle %0d", release_window_count, 30 * TICK_CYCLES, start));
    figure("rx_cycles_per_message", cycles_per_message);
    capture_and_check("rx capacity", 1'b0);
  endtask

  function automatic longint shift_cycles();
    return longint'(real'(CHAIN_BITS + 2) * ring_period / clk_period);
  endfunction

  // ARBITRATION
  // Queues fill while every weight is 0, then a table and weights arrive
  // with all carriers backlogged: lane 0 slots 0 to 6 belong to carrier 3
  // at weight 1, and the other slots follow the weights.
  task automatic test_arbitration();
    image_t image;
    int     weights[CARRIERS];
    longint total;
    longint rounds;
    int     weight_sum;

    image = reset_image();
    set_loopback(image, 13'h0300, 8);
    for (int c = 0; c < CARRIERS; c++) begin
      set_weight(image, c, 0);
    end
    configure(image);

    weight_sum = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      weights[c] = (c % 5 == 4) ? 0 : 1 + (c * 7) % 4;
      weight_sum += weights[c];
    end
    weights[3] = 1;
    weight_sum = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      set_weight(image, c, weights[c]);
      weight_sum += weights[c];
    end
    for (int s = 0; s < 7; s++) begin
      set_slot(image, 0, s, 1'b1, 3);
    end
    set_slot(image, 5, 20, 1'b1, CARRIERS + 3);

    // The shift takes several hundred ticks; the queues fill in its last
    // E - 11, so that the heads of the low-weight carriers reach the expiry
    // age inside the measured window and grants meet expiring messages.
    fork
      shift_image(image);
      begin
        wait_cycles(shift_cycles() - (EXPIRY_TICKS - 11) * TICK_CYCLES);
        source_rate(SOURCE_ROTATION, 1, 1);
      end
    join
    if (idle_slots == 0 || carried_slots != 0) begin
      fail($sformatf("with every weight 0: %0d idle slots, %0d carried", idle_slots, carried_slots));
    end
    note($sformatf("%0d messages queued before the weights arrive", pending_messages()));
    send_update();
    note($sformatf("weights copied in cycles %0d to %0d", copy_first, copy_last));
    wait_cycles(2 * TICK_CYCLES);

    clear_grant_counts();
    grant_window = 1'b1;
    wait_cycles(12 * TICK_CYCLES);
    grant_window = 1'b0;
    total = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      total += rr_grants[c];
    end
    rounds = total / weight_sum;
    note($sformatf("%0d round-robin grants, %0d rounds of %0d; carrier 3 took %0d table slots", total, rounds,
                   weight_sum, table_grants[3]));
    for (int c = 0; c < CARRIERS; c++) begin
      longint expected;
      expected = total * weights[c] / weight_sum;
      if (rr_grants[c] < expected - weights[c] - 1 || rr_grants[c] > expected + weights[c] + 1) begin
        fail($sformatf("carrier %0d of weight %0d took %0d round-robin grants, expected about %0d", c, weights[c],
                       rr_grants[c], expected));
      end
    end
    if (table_grants[3] < 7 * (12 * TICK_CYCLES / GROUP_CYCLES)) begin
      fail($sformatf("carrier 3 took %0d of lane 0 slots 0 to 6", table_grants[3]));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (weights[c] > 0 && carrier_pending(c) == 0) begin
        fail($sformatf("carrier %0d ran dry inside the measured window", c));
      end
    end

    // Drain: idle slots only once no eligible carrier has data, and the
    // messages of weight-0 carriers expire.
    source_mode = SOURCE_OFF;
    wait_cycles((EXPIRY_TICKS + 2) * TICK_CYCLES);
    if (pending_messages() != 0) begin
      fail($sformatf("%0d messages neither sent nor expired", pending_messages()));
    end
    if (tx_expired == 0) begin
      fail("no message of a weight-0 carrier expired");
    end
    capture_and_check("arbitration", 1'b0);
    if (picks_round_robin < 500 || picks_table < 20 || picks_idle < 100) begin
      fail("bench: too few slots of each kind judged pick by pick");
    end
  endtask

  // LANES
  // Each lane follows its own script of groups, paced at line rate.
  function automatic void script(input int lane, input string markers, input int address);
    for (int i = 0; i < markers.len(); i++) begin
      rx_group_t group;
      group.lane = lane;
      group.address = address;
      case (markers[i])
        "G":     group.marker = MARK_K28_5;
        "F":     group.marker = MARK_K28_7;
        "K":     group.marker = MARK_DATA_BC;
        default: group.marker = MARK_DATA;
      endcase
      rx_script.push_back(group);
    end
  endfunction

  task automatic expect_locks(input bit [7:0] expected, input string label);
    capture_and_check(label, 1'b0);
    if (capture_locks != expected) begin
      fail($sformatf("bench: %s lane model locks %b, planned %b", label, capture_locks, expected));
    end
  endtask

  task automatic test_lanes();
    longint completed;
    status_t status;
    int before_nomatch;
    int before_drop;

    // lock after four good markers, not on three; drop after four bad, not
    // three, on lanes 0 and 2; markers in the upper character, K28.7 on
    // lane 6; a lone candidate
    script(0, "GGGGGBBBGGGGGGGG", 13'h0A00);
    script(1, "GGGBGGGGGGGGGGGG", IDLE_ADDRESS);
    script(2, "GGGGBBBGGGGGGGGG", 13'h0A02);
    script(3, "GGGGKKKKGGGGGGGG", IDLE_ADDRESS);
    script(4, "GGGGGGGGGGGGGGGG", 13'h0A04);
    script(5, "FGGGGGGGGGGGGGGF", IDLE_ADDRESS);
    script(6, "FFFFBBBBBBBBGGGG", 13'h0A06);
    script(7, "GBBGGGGGGGGGGGGG", 13'h0A07);
    push_char(4, 8'h00, 1'b0);
    push_char(6, 8'h00, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_STREAM;
      rx_pace[l] = PACE_LINE;
      rx_auto[l] = AUTO_SCRIPT;
    end
    wait_cycles(4 * GROUP_CYCLES + 60);
    expect_locks(8'b0111_1101, "lanes after four groups");
    wait_until_cycle(reset_exit_cycle + 14 * GROUP_CYCLES + 60);
    expect_locks(8'b1011_1111, "lanes after fourteen groups");
    wait_until_cycle(reset_exit_cycle + 18 * GROUP_CYCLES);

    // all eight lanes pause, then burst at the envelope
    for (int l = 0; l < LANES; l++) begin
      rx_auto[l] = AUTO_SCRIPT;
      script(l, "GGGGGGGGGGGG", 13'h0B00 + l);
      rx_pace[l] = PACE_ENVELOPE;
      rx_token_cap[l] = BURST_TOKENS;
      rx_tokens[l] = 0;
      rx_hold[l] = 1'b1;
    end
    wait_cycles(GROUP_CYCLES);
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b0;
    end
    wait_cycles(3 * GROUP_CYCLES);
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b1;
    end
    wait_cycles(GROUP_CYCLES / 2);
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b0;
    end
    wait_cycles(6 * GROUP_CYCLES);
    capture_and_check("lanes after the bursts", 1'b0);

    // past the envelope the FIFOs drop, and every message is either looked
    // up or counted as dropped
    read_status(status);
    before_nomatch = status.counter[RX_NOMATCH];
    before_drop = status.counter[RX_FIFO_DROP];
    completed = rx_completed;
    for (int l = 0; l < LANES; l++) begin
      script(l, "GGGG", 13'h0C00 + l);
      rx_pace[l] = PACE_FULL;
    end
    wait_cycles(6 * GROUP_CYCLES);
    read_status(status);
    print_status(status, "lanes past the envelope");
    if (status.counter[RX_FIFO_DROP] == before_drop) begin
      fail("no FIFO drop past the envelope");
    end
    if (status.counter[RX_NOMATCH] - before_nomatch + status.counter[RX_FIFO_DROP] - before_drop !=
        rx_completed - completed) begin
      fail($sformatf("%0d messages completed, %0d looked up and %0d dropped", rx_completed - completed,
                     status.counter[RX_NOMATCH] - before_nomatch, status.counter[RX_FIFO_DROP] - before_drop));
    end
    check_status(status, "lanes past the envelope");

    // all eight lanes in step at full rate, so that they complete together
    wait_cycles(GROUP_CYCLES);
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b1;
      script(l, "GGGGGGGGGG", 13'h0C10);
    end
    wait_cycles(2);
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b0;
    end
    wait_cycles(5 * GROUP_BEATS + 100);
    capture_and_check("lanes in step past the envelope", 1'b0);
    note($sformatf("in step: %0d FIFO drops, at most %0d in one cycle", fifo_drops, fifo_drops_peak));
    if (fifo_drops_peak < RX_FIFO_DEPTH) begin
      fail($sformatf("bench: lanes in step dropped at most %0d messages in a cycle", fifo_drops_peak));
    end

    // core resets part way through a candidate run, then exactly four
    // good markers lock
    for (int l = 0; l < LANES; l++) begin
      script(l, "GGGGGGGGGGGGGGGGGGGGGGGGGGGG", IDLE_ADDRESS);
      rx_pace[l] = PACE_LINE;
    end
    wait_cycles(GROUP_CYCLES + GROUP_CYCLES / 2);
    for (int trial = 0; trial < 2; trial++) begin
      core_reset_pulse(reset_length_ns());
      wait_cycles(4);
      while (core_in_reset) begin
        @(negedge clk);
      end
      if (trial == 0) begin
        wait_cycles(GROUP_CYCLES + GROUP_CYCLES / 2);
        if (!lock_chain[0] || lock_state[0] != HUNT) begin
          fail("bench: lane 0 not part way through a candidate run at the second reset");
        end
      end
    end
    while (!(lock_chain[0] && lock_count[0] == LOCK_MARKERS - 1)) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    expect_locks(8'b0000_0000, "lanes three markers after a reset");
    while (lock_state[0] != LOCKED) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    expect_locks(8'b1111_1111, "lanes four markers after a reset");
  endtask

  // ERRORS
  function automatic void queue_rx(input int lane, input int address, input bit relative, input int ts, input int carrier);
    rx_message_t message;
    message = carrier_message(address, 0, relative, ts, carrier);
    message.lane = lane;
    rx_queue.push_back(message);
  endfunction

  function automatic int rx_address(input int carrier);
    return cfg_address[NOW][carrier];
  endfunction

  task automatic test_errors();
    image_t image;
    status_t status;
    int delay;
    int twice[4] = '{2, 4, 12, 15};       // carriers sent twice from lane 3

    delay = 6;
    image = reset_image();
    set_loopback(image, 13'h0400, delay);
    set_map(image, 30, 1'b1, 13'h0F00, CARRIERS + 3);
    set_map(image, 31, 1'b1, 13'h0F01, 31);
    set_delay(image, 3, 30);
    set_reference(image, 1'b1, 0, 1234);
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_STREAM;
      rx_pace[l] = PACE_LINE;
      rx_auto[l] = AUTO_QUEUE;
      rx_hold[l] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_cycles(7);
      rx_hold[l] = 1'b0;
    end
    configure(image);
    wait_cycles(2 * GROUP_CYCLES);

    // unaligned: no K28.7 on the reference lane yet
    for (int i = 0; i < 3; i++) begin
      queue_rx(1, 13'h1ABC, 1'b1, 0, 0);
      queue_rx(2, 13'h0F00, 1'b1, 0, 0);
      queue_rx(2, 13'h0F01, 1'b1, 0, 0);
      queue_rx(4, rx_address(5), 1'b1, 0, 5);
    end
    queue_rx(3, rx_address(3), 1'b0, ENTRIES + 2, 3);
    queue_rx(3, rx_address(3), 1'b0, 63, 3);
    queue_rx(3, rx_address(3), 1'b0, ENTRIES, 3);
    wait_cycles(3 * GROUP_CYCLES);
    if (judged_kinds[JUDGE_UNALIGNED] == 0 || judged_kinds[JUDGE_NOMATCH] == 0 || judged_kinds[JUDGE_RANGE] < 9) begin
      fail($sformatf("bench: unaligned phase judged %0d unaligned, %0d no-match, %0d range",
                     judged_kinds[JUDGE_UNALIGNED], judged_kinds[JUDGE_NOMATCH], judged_kinds[JUDGE_RANGE]));
    end
    capture_and_check("errors before alignment", 1'b0);

    // a K28.7 on the reference lane aligns the time base
    rx_groups[0] = 0;
    rx_frames[0] = 1'b1;
    wait_aligned(3 * GROUP_CYCLES);

    // stored, late, the pair rule at age = delay, and duplicates
    for (int i = 0; i < 8; i++) begin
      queue_rx(6, rx_address(14), 1'b1, delay, 14);
      queue_rx(6, rx_address(13), 1'b1, delay, 13);
    end
    for (int i = 0; i < 4; i++) begin
      queue_rx(4, rx_address(5), 1'b1, 0, 5);
      queue_rx(5, rx_address(7), 1'b1, delay + 2, 7);
      queue_rx(7, rx_address(1), 1'b1, delay, 1);
      queue_rx(1, rx_address(8 + i), 1'b1, 2, 8 + i);
      queue_rx(2, rx_address(8 + i), 1'b1, 2, 8 + i);
      queue_rx(3, rx_address(twice[i]), 1'b1, 1, twice[i]);
      queue_rx(3, rx_address(twice[i]), 1'b1, 1, twice[i]);
    end
    wait_cycles(3 * GROUP_CYCLES);
    note($sformatf("judged: %0d stored (%0d in their own tick), %0d late (%0d at age = delay), %0d duplicates",
                   judged_kinds[JUDGE_STORE], judged_store_same_tick, judged_kinds[JUDGE_LATE],
                   judged_late_same_delay, judged_duplicates));
    if (judged_store_same_tick == 0 || judged_late_same_delay == 0 || judged_duplicates == 0 ||
        judged_kinds[JUDGE_LATE] == 0) begin
      fail("bench: the aligned phase missed a case");
    end
    capture_and_check("errors after alignment", 1'b0);

    // a K28.7 ten cycles late keeps the time base; one far off clears the
    // store and realigns
    for (int i = 0; i < 12; i++) begin
      queue_rx(4, rx_address(5), 1'b1, 0, 5);
      queue_rx(5, rx_address(6), 1'b1, 0, 6);
    end
    rx_hold[0] = 1'b1;
    wait_cycles(10);
    rx_hold[0] = 1'b0;
    while (rx_groups[0] % FRAME_GROUPS != 1) begin
      wait_cycles(GROUP_CYCLES / 4);
    end
    wait_cycles(GROUP_CYCLES);
    if (align_kept == 0) begin
      fail("bench: no K28.7 within the tolerance");
    end
    capture_and_check("errors after a K28.7 within the tolerance", 1'b0);
    for (int i = 0; i < 12; i++) begin
      queue_rx(4, rx_address(5), 1'b1, 0, 5);
      queue_rx(5, rx_address(6), 1'b1, 0, 6);
    end
    wait_cycles(GROUP_CYCLES);
    rx_groups[0] = 0;
    wait_cycles(3 * GROUP_CYCLES);
    capture_and_check("errors after a K28.7 far off", 1'b0);

    // carrier 0 taken in pair 15 at age delay - 1 leaves in pair 0 of the
    // next tick from the forward, also when it replaces an earlier payload
    for (int i = 0; i < 96; i++) begin
      queue_rx(6, rx_address(0), 1'b1, delay - i % 2, 0);
      queue_rx(7, rx_address(0), 1'b1, delay - i % 2, 0);
    end
    wait_cycles(6 * GROUP_CYCLES);
    note($sformatf("carrier 0 from pair 15: %0d forwarded, %0d of them over an earlier payload", judged_tick_forward,
                   judged_forward_duplicates));
    if (judged_tick_forward == 0 || judged_forward_duplicates == 0) begin
      fail("bench: no carrier 0 message forwarded across the tick boundary");
    end
    capture_and_check("errors after the forward across the tick", 1'b0);

    // The reference settings for the last case shift in while the lanes run.
    fork
      begin
        image_t image_off;
        image_off = image;
        set_reference(image_off, 1'b0, 0, 1234);
        shift_image(image_off);
      end
      begin
        int in_flight_before;
        int cleared_before;
        int loads_before;

        // the last message before a K28.7 far off is taken one or two cycles
        // after the marker and is late, not stored
        for (int l = 1; l < LANES; l++) begin
          rx_hold[l] = 1'b1;
        end
        wait_cycles(GROUP_CYCLES);
        rx_pace[0] = PACE_FULL;
        rx_tail[0] = carrier_message(rx_address(3), 0, 1'b1, 1, 3);
        rx_tail[0].lane = 0;
        rx_tail_valid[0] = 1'b1;
        in_flight_before = judged_in_flight;
        cleared_before = late_cleared;
        rx_groups[0] = FRAME_GROUPS - 1;
        wait_cycles(3 * GROUP_BEATS + 40);
        if (judged_in_flight == in_flight_before || late_cleared == cleared_before) begin
          fail("bench: no message in flight at the load of the count");
        end

        // the reference lane drops lock with entries stored and relocks on a
        // K28.7, which clears them
        rx_hold[5] = 1'b0;
        for (int i = 0; i < 30; i++) begin
          queue_rx(5, rx_address(3), 1'b1, 0, 3);
        end
        cleared_before = late_cleared;
        loads_before = loads_unaligned;
        rx_groups[0] = FRAME_GROUPS - 7;
        rx_bad_markers[0] = 4;
        wait_cycles(10 * GROUP_BEATS);
        note($sformatf("relock: %0d stored entries cleared", late_cleared - cleared_before));
        if (loads_unaligned == loads_before || late_cleared == cleared_before) begin
          fail("bench: the relock on a K28.7 cleared no stored entry");
        end
      end
    join

    // the reference lane turned off with entries stored, after the load
    // that line rate on lane 0 brings
    begin
      int cleared_before;
      int loads_before;
      longint start;
      loads_before = loads;
      rx_pace[0] = PACE_LINE;
      start = core_cycle;
      while (loads == loads_before && core_cycle < start + FRAME_CYCLES + GROUP_CYCLES) begin
        wait_cycles(8);
      end
      for (int i = 0; i < 20; i++) begin
        queue_rx(5, rx_address(3), 1'b1, 0, 3);
      end
      start = core_cycle;
      while (stored_entries() < 8 && core_cycle < start + 3 * GROUP_CYCLES) begin
        wait_cycles(8);
      end
      cleared_before = late_cleared;
      if (stored_entries() == 0) begin
        fail("bench: no entry stored before the reference lane is turned off");
      end
      send_update();
      wait_cycles(4 * TICK_CYCLES);
      note($sformatf("reference off: %0d stored entries cleared", late_cleared - cleared_before));
      if (late_cleared == cleared_before) begin
        fail("bench: turning the reference lane off cleared no stored entry");
      end
    end
    for (int l = 0; l < LANES; l++) begin
      rx_hold[l] = 1'b0;
    end
    wait_cycles(2 * GROUP_CYCLES);
    capture_and_check("errors after the reference lane is turned off", 1'b0);
  endtask

  // DELAYS
  // Receive lanes at the envelope keep every carrier stored. One carrier's
  // delay is lowered and then raised in mid-traffic, and a carrier of
  // weight 0 holds a message past its expiry before it gets weight 1.
  task automatic test_delays();
    image_t image;
    int     late_before;

    image = reset_image();
    set_loopback(image, 13'h0500, 10);
    set_weight(image, 12, 0);
    configure(image);
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_STREAM;
      rx_pace[l] = PACE_ENVELOPE;
      rx_token_cap[l] = STEADY_TOKENS;
      rx_auto[l] = AUTO_IDLE;
      rx_hold[l] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_cycles(3);
      rx_hold[l] = 1'b0;
    end
    source_list = {12, 4, 11};
    source_rate(SOURCE_LIST, 1, 1);
    wait_cycles(5 * 336);
    for (int l = 0; l < LANES; l++) begin
      rx_auto[l] = AUTO_CAPACITY;
    end

    // lowered from 10 to 4, weight 1 for carrier 12
    set_delay(image, 5, 4);
    set_weight(image, 12, 1);
    configure(image);
    wait_cycles(4 * TICK_CYCLES);
    late_before = counted_total[RX_LATE];
    note($sformatf("%0d entries of carrier 5 cleared by the lower delay", late_before));
    if (late_before < 8) begin
      fail("bench: too few stored entries cleared by the delay change");
    end
    if (tx_expired != 1) begin
      fail($sformatf("%0d transmit messages expired, expected the one of carrier 12", tx_expired));
    end

    // raised from 4 to 12
    set_delay(image, 5, 12);
    configure(image);
    wait_cycles(14 * TICK_CYCLES);
    note($sformatf("%0d entries cleared by the higher delay", counted_total[RX_LATE] - late_before));
    capture_and_check("delays", 1'b0);
  endtask

  // CONFIGURATION
  // An update request at edge E and a second request at edge E + gap. The
  // ring sees the core's answer rise at E + 2 at the earliest and fall at
  // E + 5 at the earliest, so the first request is still pending at every
  // gap from 1 to 5 and the second is refused.
  localparam int PENDING_EDGES = 5;

  task automatic request_while_pending(input int gap, input bit second_update);
    longint first_edge;
    expect_staged_copy();
    @(negedge ring_clk);
    first_edge = ring_edge;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_edges(gap - 1);
    ring_update = second_update;
    ring_capture = !second_update;
    @(negedge ring_clk);
    if (ring_edge != first_edge + gap + 1) begin
      fail("bench: second request edge not where it was placed");
    end
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_edges(RING_WAIT_EDGES);
  endtask

  // Both kinds of second request at each gap: every first update is copied
  // once and every second request is refused. The configuration run calls it
  // after its first update, so the core has then made 2 * PENDING_EDGES + 1
  // copies since reset.
  task automatic requests_while_pending();
    status_t status;
    for (int gap = 1; gap <= PENDING_EDGES; gap++) begin
      request_while_pending(gap, 1'b1);
    end
    for (int gap = 1; gap <= PENDING_EDGES; gap++) begin
      request_while_pending(gap, 1'b0);
    end
    read_status(status);
    print_status(status, "requests while another is pending");
    check_status(status, "requests while another is pending");
    if (!status.update_refused || !status.capture_refused || status.update_count != 2 * PENDING_EDGES + 1) begin
      fail($sformatf("requests while another is pending: flags %b%b and %0d copies, expected both flags and %0d copies",
                     status.capture_refused, status.update_refused, status.update_count, 2 * PENDING_EDGES + 1));
    end
  endtask

  // Loopback at line rate while a new table, weights and headers arrive,
  // with captures while the counters move.
  task automatic test_configuration();
    image_t image;
    int     table_before;

    image = loopback_image(13'h0600, 8);
    for (int c = 0; c < 8; c++) begin
      set_map(image, CARRIERS + c, 1'b1, 13'h0E00 + c, c);
    end
    start_loopback();
    configure(image);
    requests_while_pending();
    wait_aligned(2 * FRAME_CYCLES);
    source_first = 0;
    source_span = CARRIERS + 1;
    source_rate(SOURCE_ROTATION, 1, 1);
    wait_cycles(3 * GROUP_CYCLES);
    source_rate(SOURCE_ROTATION, 7, 15);
    capture_and_check("configuration, first capture", 1'b0);
    wait_cycles(GROUP_CYCLES);
    capture_and_check("configuration, second capture", 1'b0);

    for (int c = 0; c < 8; c++) begin
      set_header(image, c, 13'h0E00 + c, 31 - c);
    end
    for (int s = 0; s < SLOTS; s++) begin
      set_slot(image, 2, s, 1'b1, 7);
      set_slot(image, 6, s, 1'b1, 13);
    end
    for (int c = 8; c < 16; c++) begin
      set_weight(image, c, 2);
    end
    clear_grant_counts();
    grant_window = 1'b1;
    configure(image);
    wait_cycles(3 * GROUP_CYCLES);
    grant_window = 1'b0;
    table_before = table_grants[7] + table_grants[13];
    note($sformatf("after the update carriers 7 and 13 took %0d table slots", table_before));
    if (table_before == 0) begin
      fail("the new timing table was not applied");
    end
    capture_and_check("configuration, capture after the update", 1'b0);
    source_mode = SOURCE_OFF;
    drain_transmit(6 * GROUP_CYCLES);
    wait_cycles(10 * TICK_CYCLES);
    expect_no_loss("configuration");
    if (rx_released != tx_sent) begin
      fail($sformatf("%0d messages sent, %0d released", tx_sent, rx_released));
    end
    capture_and_check("configuration, final capture", 1'b0);
  endtask

  // REALIGNMENT
  // Loopback with a core reset alone in mid-traffic. The staged chain
  // survives, one update restores the configuration, and after the
  // reference lane relocks payloads leave at the programmed delay again.
  task automatic test_realignment();
    longint sent_before;
    longint released_before;

    start_loopback();
    configure(loopback_image(13'h0700, 8));
    wait_aligned(2 * FRAME_CYCLES);
    source_rate(SOURCE_ROTATION, 7, 15);
    wait_cycles(2 * GROUP_CYCLES + $urandom_range(GROUP_CYCLES));
    core_reset_pulse(reset_length_ns());
    wait_cycles(4);
    while (core_in_reset) begin
      @(negedge clk);
    end
    ring_edges(4);
    send_update();
    wait_aligned(2 * FRAME_CYCLES);
    sent_before = tx_sent;
    released_before = rx_released;
    wait_cycles(3 * GROUP_CYCLES);
    source_mode = SOURCE_OFF;
    drain_transmit(4 * GROUP_CYCLES);
    wait_cycles(10 * TICK_CYCLES);
    note($sformatf("after the reset %0d sent, %0d released", tx_sent - sent_before, rx_released - released_before));
    if (rx_released - released_before < 100) begin
      fail("too few payloads released after the realignment");
    end
    capture_and_check("realignment", 1'b0);
  endtask

  // RESETS
  localparam int CORE = 1;
  localparam int RING = 2;
  localparam int BOTH = 3;

  function automatic string reset_name(input int kind);
    return kind == CORE ? "core" : (kind == RING ? "ring" : "both");
  endfunction

  task automatic reset_pulses(input int kind);
    fork
      if (kind & CORE) core_reset_pulse(reset_length_ns());
      if (kind & RING) ring_reset_pulse(reset_length_ns());
    join
  endtask

  task automatic wait_out_of_reset();
    wait_cycles(4);
    while (core_in_reset || ring_in_reset) begin
      @(negedge clk);
    end
    ring_edges(6);
  endtask

  // Shifts a full image starting in the first ring cycle out of a ring
  // reset, and checks that the reset left the whole chain at zero. Called
  // as the reset port rises: edge R samples it high, and the first shift is
  // sampled at edge R + 3, the end of the first cycle out of reset.
  task automatic shift_after_ring_reset(input image_t image);
    image_t old_image;
    while (ring_rst_n !== 1'b1) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    shift_bits(image, CHAIN_BITS, old_image);
    if (old_image != '0) begin
      fail("the chain was not all zero after a ring reset");
    end
    staged_image = image;
    staged_valid = 1'b1;
  endtask

  // A request edge with a reset starting (point - 0.3) ring periods after it.
  // The request goes out two ring cycles in, so the reset may come first.
  task automatic handshake_trial(input bit update, input int kind, input int point, input bit uncertain);
    @(negedge ring_clk);
    if (update) begin
      copy_image = staged_image;
      copy_expected = 1'b1;
      copy_uncertain = uncertain;
    end
    fork
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_update = update;
        ring_capture = !update;
        @(negedge ring_clk);
        ring_update = 1'b0;
        ring_capture = 1'b0;
        ring_edges(RING_WAIT_EDGES);
      end
      begin
        #((point + 2.2) * ring_period);
        reset_pulses(kind);
      end
    join
    copy_expected = 1'b0;
    copy_uncertain = 1'b0;
    wait_out_of_reset();
  endtask

  // An image that differs from zero only in map entry 31, so that after a
  // ring reset it takes 36 shifts.
  localparam int SPARSE_BITS = CHAIN_BITS - (MAP_BASE + 19 * 31);

  function automatic image_t sparse_image(input int index);
    image_t image;
    image = '0;
    set_map(image, 31, 1'b1, 13'h1000 + index, 30);
    return image;
  endfunction

  task automatic shift_sparse(input image_t image);
    image_t old_image;
    shift_bits(image >> (CHAIN_BITS - SPARSE_BITS), SPARSE_BITS, old_image);
    staged_image = image;
    staged_valid = 1'b1;
  endtask

  task automatic test_resets();
    image_t  image_a;
    image_t  image_b;
    image_t  sparse_old;
    image_t  sparse_new;
    status_t status;
    int      updates;

    image_a = reset_image();
    set_loopback(image_a, 13'h0100, 8);
    image_b = reset_image();
    set_loopback(image_b, 13'h0900, 8);
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_STREAM;
      rx_pace[l] = PACE_LINE;
      rx_auto[l] = l == 7 ? AUTO_QUEUE : AUTO_IDLE;
    end
    configure(image_a);
    source_rate(SOURCE_RANDOM, 1, 4);
    wait_cycles($urandom_range(2 * GROUP_CYCLES));

    // core reset alone in mid-traffic; an update during it is refused, and a
    // beat is taken in the first cycle out of reset
    source_rate(SOURCE_RANDOM, 1, 1);
    fork
      core_reset_pulse(reset_length_ns());
      begin
        ring_edges(2);
        ring_request(1'b1, 1'b0);
      end
    join
    wait_out_of_reset();
    if (!exit_accepted) begin
      fail("no beat was taken in the first cycle after the core reset");
    end
    source_rate(SOURCE_RANDOM, 1, 4);
    send_update();
    read_status(status);
    print_status(status, "after a core reset");
    check_status(status, "after a core reset");
    if (!status.update_refused || !status.core_reset_seen || status.update_count != 1) begin
      fail("after a core reset: expected the refused update, the reset flag and one copy");
    end

    // ring reset alone in mid-traffic, with requests and shifts ignored in it
    wait_cycles($urandom_range(2 * GROUP_CYCLES));
    fork
      ring_reset_pulse(reset_length_ns());
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_update = 1'b1;
        ring_capture = 1'b1;
        ring_si = 1'b1;
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b0;
        ring_capture = 1'b0;
        ring_si = 1'b0;
      end
    join
    shift_after_ring_reset(image_b);
    send_update();
    wait_cycles(GROUP_CYCLES);
    capture_and_check("after a ring reset", 1'b0);

    // both resets together
    wait_cycles($urandom_range(2 * GROUP_CYCLES));
    reset_pulses(BOTH);
    shift_after_ring_reset(image_a);
    ring_edges(4);
    send_update();
    wait_cycles(GROUP_CYCLES);
    capture_and_check("after both resets", 1'b0);

    // a core reset in every ring cycle of an update and of a capture; the
    // update must never land after the reset
    shift_image(image_b);
    for (int point = -2; point < RING_WAIT_EDGES; point++) begin
      handshake_trial(1'b1, CORE, point, 1'b0);
      wait_cycles(GROUP_CYCLES / 2);
    end
    for (int point = -2; point < RING_WAIT_EDGES; point++) begin
      handshake_trial(1'b0, CORE, point, 1'b0);
      wait_cycles(GROUP_CYCLES / 4);
    end
    read_status(status);
    print_status(status, "after the core resets");
    check_status(status, "after the core resets");
    if (status.update_count != 0 || !status.core_reset_seen) begin
      fail("a copy reached the core after a core reset, or the reset went unseen");
    end

    // a ring reset alone and both resets in every ring cycle of an update
    // and of a capture, with small images
    source_mode = SOURCE_OFF;
    ring_reset_pulse(reset_length_ns());
    wait_out_of_reset();
    sparse_old = active_image;
    updates = 0;
    for (int kind = RING; kind <= BOTH; kind++) begin
      for (int point = -2; point < RING_WAIT_EDGES; point++) begin
        sparse_new = sparse_image(16 * kind + point + 2);
        shift_sparse(sparse_new);
        handshake_trial(1'b1, kind, point, 1'b1);
        read_status(status);
        check_status(status, $sformatf("%s reset at point %0d of an update", reset_name(kind), point));
        if (kind == BOTH) begin
          updates = 0;
          sparse_old = active_image;
        end else if (status.update_count == (updates + 1) % 256) begin
          updates++;
          sparse_old = sparse_new;
        end else if (status.update_count == updates) begin
          settle_config(sparse_old);
        end else begin
          fail($sformatf("%s reset at point %0d of an update: update_count %0d after %0d", reset_name(kind), point,
                         status.update_count, updates));
        end
        for (int i = 0; i < 3; i++) begin
          queue_rx(7, 13'h1000 + 16 * kind + point + 2, 1'b1, 0, 0);
          queue_rx(7, 13'h1000 + 16 * kind + point + 1, 1'b1, 0, 0);
        end
        wait_cycles(2 * GROUP_CYCLES);
        capture_and_check($sformatf("map after a %s reset at point %0d of an update", reset_name(kind), point), 1'b1);
      end
      for (int point = -2; point < RING_WAIT_EDGES; point++) begin
        handshake_trial(1'b0, kind, point, 1'b0);
        capture_and_check($sformatf("%s reset at point %0d of a capture", reset_name(kind), point), 1'b1);
      end
    end
  endtask

  // REPLAY
  // Vectors from the reference model: the chain image, the receive lanes
  // cycle by cycle, the releases and the final counters.
  localparam int REPLAY_LINES = 65536;
  localparam int REPLAY_RELEASES = 16384;

  logic [0:0]   replay_chain[CHAIN_BITS];
  logic [159:0] replay_lanes[REPLAY_LINES];
  logic [167:0] replay_expect[REPLAY_RELEASES];
  logic [15:0]  replay_counts[COUNTERS];
  int           replay_length = 0;
  longint       replay_start = -1;

  function automatic bit replay_files_present();
    int handle;
    string names[4];
    names = '{"tests/cases/replay_config.hex", "tests/cases/replay_lanes.hex", "tests/cases/replay_expect.hex",
              "tests/cases/replay_counts.hex"};
    foreach (names[i]) begin
      handle = $fopen(names[i], "r");
      if (handle == 0) begin
        fail($sformatf("replay vectors missing: %s", names[i]));
        return 1'b0;
      end
      $fclose(handle);
    end
    return 1'b1;
  endfunction

  task automatic test_replay();
    image_t  image;
    status_t status;
    int      releases;
    int      index;
    longint  last_release;

    if (!replay_files_present()) begin
      return;
    end
    for (int i = 0; i < REPLAY_LINES; i++) begin
      replay_lanes[i] = '1;
    end
    for (int i = 0; i < REPLAY_RELEASES; i++) begin
      replay_expect[i] = '1;
    end
    $readmemh("tests/cases/replay_config.hex", replay_chain);
    $readmemh("tests/cases/replay_lanes.hex", replay_lanes);
    $readmemh("tests/cases/replay_expect.hex", replay_expect);
    $readmemh("tests/cases/replay_counts.hex", replay_counts);
    while (replay_length < REPLAY_LINES && replay_lanes[replay_length] !== '1) begin
      replay_length++;
    end
    releases = 0;
    while (releases < REPLAY_RELEASES && replay_expect[releases] !== '1) begin
      releases++;
    end
    note($sformatf("replay of %0d cycles with %0d releases", replay_length, releases));
    image = '0;
    for (int i = 0; i < CHAIN_BITS; i++) begin
      image[i] = replay_chain[i][0];
    end
    configure(image);

    // replay cycle 0 is the next cycle with even n
    @(negedge clk);
    while (modulo(core_cycle + 2 + tx_offset, 2) != 0) begin
      @(negedge clk);
    end
    replay_start = core_cycle + 2;
    for (int l = 0; l < LANES; l++) begin
      rx_mode[l] = RX_REPLAY;
    end

    index = 0;
    last_release = -1;
    while (core_cycle < replay_start + replay_length + 600) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (core_cycle < replay_start) begin
        continue;
      end
      begin
        longint cycle;
        bit     expected;
        cycle = core_cycle - replay_start;
        expected = index < releases && longint'(replay_expect[index][167:136]) == cycle;
        if (expected) begin
          if (rxs_valid_seen !== 1'b1 || rxs_carrier_seen != replay_expect[index][132:128] ||
              rxs_payload_seen != replay_expect[index][127:0]) begin
            fail($sformatf("replay cycle %0d: expected carrier %0d payload %h, got valid %b carrier %0d payload %h",
                           cycle, replay_expect[index][132:128], replay_expect[index][127:0], rxs_valid_seen,
                           rxs_carrier_seen, rxs_payload_seen));
          end
          index++;
        end else if (rxs_valid_seen === 1'b1) begin
          fail($sformatf("replay cycle %0d: release of carrier %0d not in the vectors", cycle, rxs_carrier_seen));
        end
      end
    end
    if (index != releases) begin
      fail($sformatf("replay: %0d of %0d releases seen", index, releases));
    end
    read_status(status);
    print_status(status, "replay");
    for (int i = 0; i < COUNTERS; i++) begin
      if (status.counter[i] != int'(replay_counts[i])) begin
        fail($sformatf("replay: %s is %0d, the reference model gives %0d", counter_name(i), status.counter[i],
                       replay_counts[i]));
      end
    end
  endtask

  // MAIN
  initial begin
    wait_cycles(1);
    case (test_name)
      "tx_capacity": watchdog_cycles = 40000;
      "sources":     watchdog_cycles = 60000;
      "workload":    watchdog_cycles = 60000;
      "rx_capacity": watchdog_cycles = 40000;
      "arbitration": watchdog_cycles = 60000;
      "lanes":       watchdog_cycles = 90000;
      "errors":      watchdog_cycles = 90000;
      "delays":      watchdog_cycles = 80000;
      "configuration": watchdog_cycles = 80000;
      "realignment": watchdog_cycles = 80000;
      "resets":      watchdog_cycles = 400000;
      "replay":      watchdog_cycles = 200000;
      default:       watchdog_cycles = 200000;
    endcase
    // A slower ring clock stretches every chain load, so the limit grows with it.
    if (ring_period > 5.3) begin
      watchdog_cycles = longint'(watchdog_cycles * ring_period / 5.3);
    end
    power_up();
    case (test_name)
      "tx_capacity": test_tx_capacity();
      "sources":     test_sources();
      "workload":    test_workload();
      "rx_capacity": test_rx_capacity();
      "arbitration": test_arbitration();
      "lanes":       test_lanes();
      "errors":      test_errors();
      "delays":      test_delays();
      "configuration": test_configuration();
      "realignment": test_realignment();
      "resets":      test_resets();
      "replay":      test_replay();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end
