`timescale 1ns/1ps
module inside_tb;

  import frm_tb_pkg::*;

  // SETTINGS
  localparam real CLK_PERIOD = 0.904;
  localparam real RING_PERIOD = 20.0;
  localparam int  RESET_RING_PERIODS = 4;        // minimum low time of rst_n
  localparam int  MAPPED_BASE = 13'h0100;        // carrier c at MAPPED_BASE + 37c, map entry c
  localparam int  RANGE_ENTRY = 16;
  localparam int  RANGE_ADDRESS = 13'h0A00;      // map entry RANGE_ENTRY, carrier C + 3
  localparam int  UNMAPPED_BASE = 13'h0F00;      // plus the lane, in no map entry
  localparam int  LOCK_CYCLES = 3000;
  localparam int  HUNT_CYCLES = 4000;
  localparam int  WATCHDOG_CYCLES = 150000;
  localparam int  PRINT_LIMIT = 20;

  typedef enum int {
    KIND_PASS,
    KIND_NOMATCH,
    KIND_RANGE,
    KIND_IDLE
  } kind_t;

  // CLOCKS
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37 * RING_PERIOD);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic                    rst_n = 1'b0;
  logic [127:0]            txs_payload = '0;
  logic [4:0]              txs_carrier = '0;
  logic                    txs_valid = 1'b0;
  logic                    txs_ready;
  logic [LANES-1:0][15:0]  txl_data;
  logic [LANES-1:0][1:0]   txl_k;
  logic [LANES-1:0]        txl_valid;
  logic [LANES-1:0][15:0]  rxl_data = '0;
  logic [LANES-1:0][1:0]   rxl_k = '0;
  logic [LANES-1:0]        rxl_valid = '0;
  logic [127:0]            rxs_payload;
  logic [4:0]              rxs_carrier;
  logic                    rxs_valid;
  logic                    ring_rst_n = 1'b0;
  logic                    ring_si = 1'b0;
  logic                    ring_so;
  logic                    ring_shift = 1'b0;
  logic                    ring_update = 1'b0;
  logic                    ring_capture = 1'b0;
  logic [15:0]             scan_out;

  balta_frm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .txs_payload  (txs_payload),
    .txs_carrier  (txs_carrier),
    .txs_valid    (txs_valid),
    .txs_ready    (txs_ready),
    .txl0_data    (txl_data[0]),
    .txl0_k       (txl_k[0]),
    .txl0_valid   (txl_valid[0]),
    .txl1_data    (txl_data[1]),
    .txl1_k       (txl_k[1]),
    .txl1_valid   (txl_valid[1]),
    .txl2_data    (txl_data[2]),
    .txl2_k       (txl_k[2]),
    .txl2_valid   (txl_valid[2]),
    .txl3_data    (txl_data[3]),
    .txl3_k       (txl_k[3]),
    .txl3_valid   (txl_valid[3]),
    .txl4_data    (txl_data[4]),
    .txl4_k       (txl_k[4]),
    .txl4_valid   (txl_valid[4]),
    .txl5_data    (txl_data[5]),
    .txl5_k       (txl_k[5]),
    .txl5_valid   (txl_valid[5]),
    .txl6_data    (txl_data[6]),
    .txl6_k       (txl_k[6]),
    .txl6_valid   (txl_valid[6]),
    .txl7_data    (txl_data[7]),
    .txl7_k       (txl_k[7]),
    .txl7_valid   (txl_valid[7]),
    .rxl0_data    (rxl_data[0]),
    .rxl0_k       (rxl_k[0]),
    .rxl0_valid   (rxl_valid[0]),
    .rxl1_data    (rxl_data[1]),
    .rxl1_k       (rxl_k[1]),
    .rxl1_valid   (rxl_valid[1]),
    .rxl2_data    (rxl_data[2]),
    .rxl2_k       (rxl_k[2]),
    .rxl2_valid   (rxl_valid[2]),
    .rxl3_data    (rxl_data[3]),
    .rxl3_k       (rxl_k[3]),
    .rxl3_valid   (rxl_valid[3]),
    .rxl4_data    (rxl_data[4]),
    .rxl4_k       (rxl_k[4]),
    .rxl4_valid   (rxl_valid[4]),
    .rxl5_data    (rxl_data[5]),
    .rxl5_k       (rxl_k[5]),
    .rxl5_valid   (rxl_valid[5]),
    .rxl6_data    (rxl_data[6]),
    .rxl6_k       (rxl_k[6]),
    .rxl6_valid   (rxl_valid[6]),
    .rxl7_data    (rxl_data[7]),
    .rxl7_k       (rxl_k[7]),
    .rxl7_valid   (rxl_valid[7]),
    .rxs_payload  (rxs_payload),
    .rxs_carrier  (rxs_carrier),
    .rxs_valid    (rxs_valid),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // INTERNAL PROBES
  logic                   core_reset;
  logic [LANES-1:0]       lane_hunting;
  logic [LANES-1:0]       lane_checking;
  logic [LANES-1:0][1:0]  lane_run_count;
  logic [LANES-1:0]       lane_locked;
  logic                   take;
  logic [12:0]            take_address;
  logic [5:0]             take_ts;
  logic                   judge_valid;
  logic                   nomatch_flag;
  logic                   range_flag;
  logic                   judge_next;
  logic                   nomatch_next;
  logic                   range_next;
  logic                   map_loaded;
  logic                   write_cycle;
  logic                   grant_entry;
  logic                   lookup_entry;
  logic                   release_cycle;
  logic [4:0]             prepare_pair;
  logic [5:0]             prepare_tick;
  logic [5:0]             prepare_delay;
  logic [9:0]             prepare_base;

  assign core_reset = dut.core_rst;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_probe
    assign lane_hunting[l] = dut.u_rx.g_lane[l].u_lane.mode == 2'b00;    // HUNT
    assign lane_checking[l] = dut.u_rx.g_lane[l].u_lane.mode == 2'b01;   // CHECK
    assign lane_run_count[l] = dut.u_rx.g_lane[l].u_lane.run_count;
  end

  assign lane_locked = dut.u_rx.lane_locked;
  assign take = dut.u_rx.u_lookup.take;
  assign take_address = dut.u_rx.u_lookup.take_address;
  assign take_ts = dut.u_rx.u_lookup.take_ts;
  assign judge_valid = dut.u_rx.u_lookup.judge_valid;
  assign nomatch_flag = dut.u_rx.u_lookup.ev_rx_nomatch;
  assign range_flag = dut.u_rx.u_lookup.ev_rx_range;
  assign map_loaded = dut.u_rx.u_lookup.cfg_map[0][18];

  // Next values of the three flags, as the SELECT stage gives them.
  assign judge_next = dut.u_rx.u_lookup.pass;
  assign nomatch_next = dut.u_rx.u_lookup.matched_valid && !dut.u_rx.u_lookup.matched_idle
                        && !dut.u_rx.u_lookup.any_hit;
  assign range_next = dut.u_rx.u_lookup.matched_valid && !dut.u_rx.u_lookup.matched_idle
                      && dut.u_rx.u_lookup.any_hit
                      && !(dut.u_rx.u_lookup.carrier_in_range && dut.u_rx.u_lookup.ts_in_range);

  assign write_cycle = dut.u_tx.u_arbiter.write_cycle;
  assign grant_entry = dut.u_tx.u_arbiter.grant_entry;
  assign lookup_entry = dut.u_tx.u_arbiter.lookup_entry;

  assign release_cycle = dut.u_rx.u_store.release_cycle;
  assign prepare_pair = dut.u_rx.u_store.prepare_pair;
  assign prepare_tick = dut.u_rx.u_store.prepare_tick;
  assign prepare_delay = dut.u_rx.u_store.prepare_delay;
  assign prepare_base = dut.u_rx.u_store.prepare_base;

  // REPORTING
  int errors = 0;
  int prints = 0;

  function automatic void fail(input string message);
    errors += 1;
    if (prints < PRINT_LIMIT) begin
      prints += 1;
      $display("inside: FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // RECEIVE LANES
  // Every lane runs at line rate, beat b of a group floor(9b/5) cycles into
  // it, lane l 45l cycles after lane 0, and keeps running through core
  // resets.
  int beat_of_phase [GROUP_CYCLES];
  int lane_phase [LANES];
  int lane_group [LANES];

  initial begin
    for (int p = 0; p < GROUP_CYCLES; p++) begin
      beat_of_phase[p] = beat_at_phase(p);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_phase[l] = (GROUP_CYCLES - LANE_OFFSET_CYCLES * l) % GROUP_CYCLES;
      lane_group[l] = 0;
    end
  end

  function automatic kind_t message_kind(input int lane, input int group, input int slot);
    case ((slot + 3 * lane + 5 * group) % 8)
      3:       return KIND_IDLE;
      4:       return KIND_NOMATCH;
      5, 6:    return KIND_RANGE;
      default: return KIND_PASS;
    endcase
  endfunction

  function automatic logic [7:0] message_char(input int lane, input int group, input int slot, input int index);
    kind_t kind;
    int    carrier;
    int    address;
    int    ts;
    logic [31:0] word;

    kind = message_kind(lane, group, slot);
    carrier = (slot + lane) % CARRIERS;
    if (kind == KIND_IDLE) begin
      return index < 3 ? header_char(index, IDLE_ADDRESS, 0, 0) : 8'h00;
    end
    address = MAPPED_BASE + 37 * carrier;
    ts = (SLOTS * group + slot) % ENTRIES;
    if (kind == KIND_NOMATCH) begin
      address = UNMAPPED_BASE + lane;
    end else if (kind == KIND_RANGE && slot % 2 == 0) begin
      address = RANGE_ADDRESS;
    end else if (kind == KIND_RANGE) begin
      ts = ENTRIES + 2;
    end
    if (index < 3) begin
      return header_char(index, address, carrier % 32, ts);
    end
    word = mix(32'(1000003 * lane + 997 * group + 31 * slot + (index - 3) / 4));
    return word[8 * ((index - 3) % 4) +: 8];
  endfunction

  int   beat;
  int   position;
  logic [7:0] value;

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      beat = beat_of_phase[lane_phase[l]];
      rxl_valid[l] = beat >= 0;
      rxl_data[l] = '0;
      rxl_k[l] = '0;
      for (int half = 0; half < 2 && beat >= 0; half++) begin
        position = 2 * beat + half;
        if (position == 0) begin
          value = (lane_group[l] % FRAME_GROUPS == 0) ? K28_7 : K28_5;
          rxl_k[l][half] = 1'b1;
        end else begin
          value = message_char(l, lane_group[l], (position - 1) / MESSAGE_CHARS, (position - 1) % MESSAGE_CHARS);
        end
        rxl_data[l][8 * half +: 8] = value;
      end
      if (lane_phase[l] == GROUP_CYCLES - 1) begin
        lane_phase[l] = 0;
        lane_group[l] += 1;
      end else begin
        lane_phase[l] += 1;
      end
    end
  end

  // Kind of the message that the lookup takes in this cycle, by the map of
  // lookup_image.
  function automatic kind_t take_kind();
    int offset;
    if (take_address == IDLE_ADDRESS) begin
      return KIND_IDLE;
    end
    if (take_address == RANGE_ADDRESS) begin
      return KIND_RANGE;
    end
    offset = int'(take_address) - MAPPED_BASE;
    if (offset >= 0 && offset % 37 == 0 && offset / 37 < CARRIERS) begin
      return take_ts >= ENTRIES ? KIND_RANGE : KIND_PASS;
    end
    return KIND_NOMATCH;
  endfunction

  // TRANSMIT SOURCE
  // One beat every two cycles, carriers in a fixed rotation.
  logic ready_before = 1'b0;
  int   beats_sent = 0;

  always @(negedge clk) begin
    if (txs_valid && ready_before) begin
      beats_sent += 1;
      txs_carrier <= 5'((int'(txs_carrier) + 1) % CARRIERS);
      txs_payload <= make_payload(beats_sent, (int'(txs_carrier) + 1) % CARRIERS);
      txs_valid <= 1'b0;
    end else begin
      txs_valid <= 1'b1;
    end
    ready_before = txs_ready;
  end

  // CONFIGURATION RING
  task automatic ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic shift_image(input image_t image);
    @(negedge ring_clk);
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_si = image[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic request_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_edges(RING_WAIT_EDGES);
  endtask

  // Map entries 0 to C - 1 give carrier c its address, one more maps an
  // address to carrier C + 3, and there is no reference lane, so the
  // receive time base is aligned.
  function automatic image_t lookup_image();
    image_t image;
    image = reset_image();
    for (int c = 0; c < CARRIERS; c++) begin
      set_header(image, c, MAPPED_BASE + 37 * c, c % 32);
      set_map(image, c, 1'b1, MAPPED_BASE + 37 * c, c);
      set_delay(image, c, 8);
    end
    set_map(image, RANGE_ENTRY, 1'b1, RANGE_ADDRESS, CARRIERS + 3);
    return image;
  endfunction

  // CHECKS
  // Each check reads the registers at the falling edge, half a cycle after
  // the rising edge that loaded them. reset_edge tells whether that rising
  // edge sampled the core reset.
  logic           reset_edge = 1'b0;
  logic           armed = 1'b0;
  logic           write_before = 1'b0;
  logic           entry_before = 1'b0;
  logic [LANES-1:0] holding = '0;

  string after_reset_edge = "after an edge in reset";
  string while_hunting = "while hunting after reset";

  typedef enum int {
    RUN_COUNT_RESET,
    LOOKUP_FLAGS_RESET,
    WRITE_CYCLE_PARITY,
    GRANT_ENTRY_WRITE,
    PREPARE_HOLD,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"run_count_reset", "lookup_flags_reset", "write_cycle_parity", "grant_entry_write",
                                   "prepare_hold"};
  int    samples [CHECK_COUNT] = '{default: 0};
  int    failures [CHECK_COUNT] = '{default: 0};
  int    entry_changes = 0;
  int    pair_changes = 0;

  logic       release_before = 1'b0;
  logic [4:0] pair_before;
  logic [5:0] tick_before;
  logic [5:0] delay_before;
  logic [9:0] base_before;

  // Failures are counted here rather than in the action blocks, because
  // release 5.032 of Verilator moves an increment there out of the else
  // branch.
  function automatic void miss(input check_t check, input string message);
    failures[check] += 1;
    fail(message);
  endfunction

  int resets = 0;
  int lane_counting [LANES];               // reset edges met by a count other than 0
  int judge_high = 0;
  int nomatch_high = 0;
  int range_high = 0;
  int judge_rising = 0;                    // first reset edge met by a next value of 1
  int nomatch_rising = 0;
  int range_rising = 0;
  int judge_held = 0;                      // flag high in the cycle of the first reset edge
  int nomatch_held = 0;
  int range_held = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_counting[l] = 0;
    end
  end

  always @(negedge clk) begin
    // MARKER COUNT FROM RESET TO THE FIRST CANDIDATE
    for (int l = 0; l < LANES; l++) begin
      if (reset_edge) begin
        holding[l] = 1'b1;
      end else if (holding[l] && !lane_hunting[l]) begin
        holding[l] = 1'b0;
      end
      if (holding[l]) begin
        samples[RUN_COUNT_RESET] += 1;
        assert (lane_run_count[l] == 2'd0)
          else miss(RUN_COUNT_RESET, $sformatf("lane %0d run_count is %0d %s, its reset value is 0", l,
                                               lane_run_count[l], reset_edge ? after_reset_edge : while_hunting));
      end
    end

    // LOOKUP FLAGS IN RESET
    if (reset_edge) begin
      samples[LOOKUP_FLAGS_RESET] += 1;
      assert (!judge_valid && !nomatch_flag && !range_flag)
        else miss(LOOKUP_FLAGS_RESET, $sformatf("judge_valid %b ev_rx_nomatch %b ev_rx_range %b after an edge in reset",
                                                judge_valid, nomatch_flag, range_flag));
    end else if (!core_reset) begin
      judge_high += judge_valid;
      nomatch_high += nomatch_flag;
      range_high += range_flag;
    end

    // Stimulus met by the first reset edge, which ends this cycle
    if (core_reset && !reset_edge) begin
      resets += 1;
      for (int l = 0; l < LANES; l++) begin
        lane_counting[l] += lane_run_count[l] != 2'd0;
      end
      judge_rising += judge_next;
      nomatch_rising += nomatch_next;
      range_rising += range_next;
      judge_held += judge_valid;
      nomatch_held += nomatch_flag;
      range_held += range_flag;
    end

    // GRANT ENTRY IN WRITE CYCLES
    // Armed after the first edge in reset, since the register has no reset.
    if (armed && write_cycle) begin
      samples[WRITE_CYCLE_PARITY] += 1;
      samples[GRANT_ENTRY_WRITE] += 1;
      assert (!write_before) else miss(WRITE_CYCLE_PARITY, "two write cycles in a row");
      assert (grant_entry == lookup_entry)
        else miss(GRANT_ENTRY_WRITE, $sformatf("grant_entry %b, lookup_entry %b in a write cycle", grant_entry,
                                               lookup_entry));
      entry_changes += lookup_entry != entry_before;
      entry_before = lookup_entry;
    end
    write_before = write_cycle;

    // PREPARE REGISTERS ACROSS RELEASE CYCLES
    // A load at the end of a release cycle shows at no port, since ADDRESS,
    // the only stage that reads these registers, is that release cycle.
    if (armed && release_before) begin
      samples[PREPARE_HOLD] += 1;
      assert (prepare_pair == pair_before)
        else miss(PREPARE_HOLD, $sformatf("prepare_pair went from %0d to %0d at the end of a release cycle",
                                          pair_before, prepare_pair));
      assert (prepare_tick == tick_before)
        else miss(PREPARE_HOLD, $sformatf("prepare_tick went from %0d to %0d at the end of a release cycle",
                                          tick_before, prepare_tick));
      assert (prepare_delay == delay_before)
        else miss(PREPARE_HOLD, $sformatf("prepare_delay went from %0d to %0d at the end of a release cycle",
                                          delay_before, prepare_delay));
      assert (prepare_base == base_before)
        else miss(PREPARE_HOLD, $sformatf("prepare_base went from %0d to %0d at the end of a release cycle",
                                          base_before, prepare_base));
    end else if (armed) begin
      pair_changes += prepare_pair != pair_before;
    end
    release_before = release_cycle;
    pair_before = prepare_pair;
    tick_before = prepare_tick;
    delay_before = prepare_delay;
    base_before = prepare_base;

    armed = armed || reset_edge;
    reset_edge = core_reset;
  end

  // The design's own assertions read registers that only the reset
  // defines, and from a random start the core can be out of reset for the
  // first edges. Assertions are therefore off until the core reset is first
  // seen. Verilator applies $assertoff to the whole bench, and every check
  // of this bench samples later than that.
  initial begin
    $assertoff;
    wait (core_reset);
    $asserton;
  end

  // SEQUENCE
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_RING_PERIODS * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The staged chain survives a core reset, so one update request restores
  // the map.
  task automatic restart(input bit wait_lock);
    int waited;
    ring_edges(4);
    request_update();
    if (!map_loaded) begin
      fail("the map is empty after the update");
    end
    waited = 0;
    while (wait_lock && lane_locked != '1 && waited < LOCK_CYCLES) begin
      wait_cycles(1);
      waited += 1;
    end
    if (wait_lock && lane_locked != '1) begin
      fail($sformatf("lanes locked %b %0d cycles after the update", lane_locked, LOCK_CYCLES));
    end
  endtask

  // A reset whose first edge meets a message of that kind in SELECT, or,
  // when late, one cycle after it, so the flag is high at that edge.
  task automatic reset_at_take(input kind_t kind, input bit late);
    int waited;
    waited = 0;
    do begin
      wait_cycles(1);
      waited += 1;
    end while (!(take && take_kind() == kind) && waited < HUNT_CYCLES);
    if (waited >= HUNT_CYCLES) begin
      fail($sformatf("no take of kind %s in %0d cycles", kind.name(), HUNT_CYCLES));
    end
    if (late) begin
      wait_cycles(1);
    end
    core_reset_pulse();
    restart(1'b1);
    wait_cycles(400);
  endtask

  initial begin
    int waited;

    // Power-up reset of both domains, then the configuration
    #(RESET_RING_PERIODS * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_edges(4);
    shift_image(lookup_image());
    restart(1'b1);
    wait_cycles(1000);

    // Reset while every lane checks candidate markers
    core_reset_pulse();
    restart(1'b0);
    waited = 0;
    while (lane_checking != '1 && waited < LOCK_CYCLES) begin
      wait_cycles(1);
      waited += 1;
    end
    if (lane_checking != '1) begin
      fail("the lanes never checked markers together");
    end
    core_reset_pulse();
    restart(1'b1);
    wait_cycles(400);

    // Resets against each kind of message in the lookup
    for (int late = 0; late < 2; late++) begin
      reset_at_take(KIND_PASS, late[0]);
      reset_at_take(KIND_NOMATCH, late[0]);
      reset_at_take(KIND_RANGE, late[0]);
    end

    // One reset at an arbitrary point of the traffic
    wait_cycles(123);
    core_reset_pulse();
    restart(1'b1);
    wait_cycles(400);

    report();
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog at %0d cycles", WATCHDOG_CYCLES));
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    string counts;
    bit    reached;

    counts = "";
    reached = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      counts = {counts, $sformatf(" %0d", lane_counting[l])};
      reached = reached && lane_counting[l] > 0;
    end
    $display("inside: cycles %0d resets %0d transmit beats %0d", cycle, resets, beats_sent);
    $display("inside: lanes with run_count other than 0 at a first reset edge, per lane:%s", counts);
    $display("inside: flag judge_valid high %0d rising %0d held %0d", judge_high, judge_rising, judge_held);
    $display("inside: flag ev_rx_nomatch high %0d rising %0d held %0d", nomatch_high, nomatch_rising, nomatch_held);
    $display("inside: flag ev_rx_range high %0d rising %0d held %0d", range_high, range_rising, range_held);
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("inside: check %s samples %0d failures %0d", check_name[c], samples[c], failures[c]);
    end
    $display("inside: lookup_entry changed in %0d write cycles", entry_changes);
    $display("inside: prepare_pair changed at the end of %0d read cycles", pair_changes);

    // The checks above mean nothing unless the stimulus reached them.
    if (!reached) begin
      fail("a lane met no reset edge with run_count other than 0");
    end
    if (judge_rising == 0 || nomatch_rising == 0 || range_rising == 0) begin
      fail("a flag met no first reset edge with its next value at 1");
    end
    if (judge_held == 0 || nomatch_held == 0 || range_held == 0) begin
      fail("a flag was never high at a first reset edge");
    end
    if (entry_changes == 0) begin
      fail("lookup_entry never changed");
    end
    if (pair_changes == 0) begin
      fail("prepare_pair never changed");
    end
    $display("inside: %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
  endtask

endmodule
