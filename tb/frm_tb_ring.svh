  // RING SIDE
  longint ring_edge = 0;
  bit [2:0] ring_rst_history = 3'b111;
  bit     ring_in_reset = 1'b1;
  bit     ring_reset_seen = 1'b0;
  longint update_edge_cycle = -1;       // core cycle at the last update request edge
  longint capture_edge_cycle = -1;
  bit [LANES-1:0] capture_locks;        // lane model at the capture request
  bit     capture_aligned;
  bit     staged_valid = 1'b0;          // the chain holds the last image shifted in
  image_t staged_image = '0;
  bit     copy_expected = 1'b0;         // the next update request is to be taken
  bit     copy_uncertain = 1'b0;        // a reset may stop the next copy
  image_t copy_image = '0;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_in_reset = !ring_rst_history[2];
    if (ring_in_reset) begin
      ring_reset_seen = 1'b1;
    end
    if (ring_reset_seen && ring_in_reset && ring_so !== 1'b0) begin
      fail("ring_so is high while the ring side is in reset");
    end
    if (ring_update === 1'b1) begin
      update_edge_cycle = core_cycle;
      if (copy_expected) begin
        copy_expected = 1'b0;
        expect_copy(copy_image);
      end
    end
    if (ring_capture === 1'b1) begin
      capture_edge_cycle = core_cycle;
      for (int l = 0; l < lane_count; l++) begin
        capture_locks[l] = lock_state[l] == LOCKED;
      end
      capture_aligned = rx_aligned;
    end
    ring_rst_history = {ring_rst_history[1:0], ring_rst_n};
  end

  // CONTROLLER
  task automatic ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Shifts count bits of image in, bit 0 first, and reads the old chain.
  task automatic shift_bits(input image_t image, input int count, output image_t old_image);
    old_image = '0;
    @(negedge ring_clk);
    for (int i = 0; i < count; i++) begin
      old_image[i] = ring_so;
      ring_si = image[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  // One request edge, then the wait. Leaves the controller at the falling
  // edge before the first edge after the wait.
  task automatic ring_request(input bit update, input bit capture);
    longint first_edge;
    @(negedge ring_clk);
    first_edge = ring_edge;
    ring_update = update;
    ring_capture = capture;
    @(negedge ring_clk);
    if (ring_edge != first_edge + 1) begin
      fail("bench: request edge not seen");
    end
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_edges(RING_WAIT_EDGES);
  endtask

  task automatic shift_image(input image_t image);
    image_t old_image;
    shift_bits(image, CHAIN_BITS, old_image);
    staged_image = image;
    staged_valid = 1'b1;
  endtask

  // ACTIVE CONFIGURATION MODEL
  // The active copy and the one it replaced, decoded once per update so
  // that the monitors never touch a whole image. Index 0 is the active copy.
  localparam int NOW = 0;
  localparam int BEFORE = 1;

  image_t active_image;
  bit     cfg_assigned[2][TABLE_ENTRIES];
  int     cfg_table[2][TABLE_ENTRIES];
  int     cfg_weight[2][CARRIERS];
  int     cfg_delay[2][CARRIERS];
  int     cfg_address[2][CARRIERS];
  int     cfg_type[2][CARRIERS];
  bit     cfg_map_valid[2][MAP_ENTRIES];
  int     cfg_map_address[2][MAP_ENTRIES];
  int     cfg_map_carrier[2][MAP_ENTRIES];
  bit     cfg_ref_valid[2];
  int     cfg_ref_lane[2];
  int     cfg_offset[2];
  longint copy_first = -1;              // window in which the core copies
  longint copy_last = -1;
  bit     copy_applied = 1'b1;

  function automatic void decode_config(input image_t image);
    for (int i = 0; i < table_count; i++) begin
      cfg_assigned[BEFORE][i] = cfg_assigned[NOW][i];
      cfg_table[BEFORE][i] = cfg_table[NOW][i];
      cfg_assigned[NOW][i] = image[TABLE_BASE + 6 * i + 5];
      cfg_table[NOW][i] = int'(image[TABLE_BASE + 6 * i +: 5]);
    end
    for (int c = 0; c < carrier_count; c++) begin
      cfg_weight[BEFORE][c] = cfg_weight[NOW][c];
      cfg_delay[BEFORE][c] = cfg_delay[NOW][c];
      cfg_address[BEFORE][c] = cfg_address[NOW][c];
      cfg_type[BEFORE][c] = cfg_type[NOW][c];
      cfg_weight[NOW][c] = int'(image[WEIGHT_BASE + 4 * c +: 4]);
      cfg_delay[NOW][c] = int'(image[DELAY_BASE + 6 * c +: 6]);
      cfg_type[NOW][c] = int'(image[HEADER_BASE + 18 * c +: 5]);
      cfg_address[NOW][c] = int'(image[HEADER_BASE + 18 * c + 5 +: 13]);
    end
    for (int m = 0; m < map_count; m++) begin
      cfg_map_valid[BEFORE][m] = cfg_map_valid[NOW][m];
      cfg_map_address[BEFORE][m] = cfg_map_address[NOW][m];
      cfg_map_carrier[BEFORE][m] = cfg_map_carrier[NOW][m];
      cfg_map_carrier[NOW][m] = int'(image[MAP_BASE + 19 * m +: 5]);
      cfg_map_address[NOW][m] = int'(image[MAP_BASE + 19 * m + 5 +: 13]);
      cfg_map_valid[NOW][m] = image[MAP_BASE + 19 * m + 18];
    end
    cfg_ref_valid[BEFORE] = cfg_ref_valid[NOW];
    cfg_ref_lane[BEFORE] = cfg_ref_lane[NOW];
    cfg_offset[BEFORE] = cfg_offset[NOW];
    cfg_ref_valid[NOW] = image[REF_VALID_BIT];
    cfg_ref_lane[NOW] = int'(image[REF_LANE_BASE +: 3]);
    cfg_offset[NOW] = int'(image[OFFSET_BASE +: 13]);
    active_image = image;
  endfunction

  function automatic void config_reset();
    decode_config(reset_image());
    decode_config(reset_image());
    copy_first = -1;
    copy_last = -1;
    copy_applied = 1'b1;
  endfunction

  // Expects a copy of the staged image at the request edge just sampled.
  function automatic void expect_copy(input image_t image);
    if (core_in_reset) begin
      return;
    end
    decode_config(image);
    copy_first = update_edge_cycle + 1;
    copy_last = update_edge_cycle + COPY_CORE_CYCLES + 2;
    copy_applied = 1'b0;
    count_event(UPDATE_COUNT, copy_first, copy_last, copy_uncertain);
  endfunction

  // Sets the model to one copy after an update whose outcome was read back.
  function automatic void settle_config(input image_t image);
    decode_config(image);
    decode_config(image);
  endfunction

  // The copy in force in a cycle that may lie before the last update.
  function automatic int config_at(input longint cycle);
    return (copy_first >= 0 && cycle < copy_first) ? BEFORE : NOW;
  endfunction

  function automatic int map_index(input int which, input int address);
    for (int m = 0; m < map_count; m++) begin
      if (cfg_map_valid[which][m] && cfg_map_address[which][m] == address) begin
        return m;
      end
    end
    return -1;
  endfunction

  function automatic bit near_copy(input longint first, input longint last, input int margin);
    return copy_first >= 0 && last >= copy_first - margin && first <= copy_last + margin;
  endfunction

  // Sets the model to expect a copy of the chain at the next update edge.
  function automatic void expect_staged_copy();
    if (!staged_valid) begin
      fail("bench: update requested with no image in the chain");
    end
    copy_image = staged_image;
    copy_expected = 1'b1;
  endfunction

  // Update with an image already in the chain.
  task automatic send_update();
    expect_staged_copy();
    ring_request(1'b1, 1'b0);
  endtask

  task automatic configure(input image_t image);
    shift_image(image);
    send_update();
  endtask

  // STATUS
  longint snapshot_first;
  longint snapshot_last;

  task automatic read_status(output status_t status);
    image_t old_image;
    ring_request(1'b0, 1'b1);
    snapshot_first = capture_edge_cycle + 1;
    snapshot_last = capture_edge_cycle + COPY_CORE_CYCLES + 1;
    shift_bits('0, STATUS_BITS, old_image);
    staged_valid = 1'b0;
    status = decode_status(old_image[STATUS_BITS-1:0]);
  endtask

  // Compares every counter and update_count with the expected events.
  function automatic void check_status(input status_t status, input string label);
    int low;
    int high;
    for (int i = 0; i < counter_count; i++) begin
      expected_count(i, snapshot_first, snapshot_last, low, high);
      if (status.counter[i] < low || status.counter[i] > high) begin
        fail($sformatf("%s: %s is %0d, expected %0d to %0d", label, counter_name(i), status.counter[i], low, high));
      end
    end
    expected_count(UPDATE_COUNT, snapshot_first, snapshot_last, low, high);
    if (status.update_count < low % 256 || status.update_count > high % 256) begin
      fail($sformatf("%s: update_count is %0d, expected %0d to %0d", label, status.update_count, low, high));
    end
  endfunction

  function automatic void print_status(input status_t status, input string label);
    string line;
    line = $sformatf("%s: flags %b%b%b aligned %b locked %b updates %0d", label, status.core_reset_seen,
                     status.capture_refused, status.update_refused, status.rx_aligned, status.lane_locked,
                     status.update_count);
    for (int i = 0; i < counter_count; i++) begin
      if (status.counter[i] != 0) begin
        line = {line, $sformatf(" %s %0d", counter_name(i), status.counter[i])};
      end
    end
    note(line);
  endfunction

  task automatic capture_and_check(input string label, input bit refused_ok);
    status_t status;
    read_status(status);
    print_status(status, label);
    check_status(status, label);
    check_flags(status, label);
    if (!refused_ok && (status.update_refused || status.capture_refused)) begin
      fail($sformatf("%s: a request was refused (flags %b%b)", label, status.capture_refused, status.update_refused));
    end
  endtask
