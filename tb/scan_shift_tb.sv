`timescale 1ns/1ps
module scan_shift_tb;

  // SETTINGS
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;
  string stimulus_file;
  string response_file;
  int    cycles;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [0:MAX_CYCLES-1];

  // Functional inputs are held at zero and both resets inactive, so every
  // flop sees only its scan input.
  balta_frm dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .txs_payload  (128'd0),
    .txs_carrier  (5'd0),
    .txs_valid    (1'b0),
    .txs_ready    (),
    .txl0_data    (),
    .txl0_k       (),
    .txl0_valid   (),
    .txl1_data    (),
    .txl1_k       (),
    .txl1_valid   (),
    .txl2_data    (),
    .txl2_k       (),
    .txl2_valid   (),
    .txl3_data    (),
    .txl3_k       (),
    .txl3_valid   (),
    .txl4_data    (),
    .txl4_k       (),
    .txl4_valid   (),
    .txl5_data    (),
    .txl5_k       (),
    .txl5_valid   (),
    .txl6_data    (),
    .txl6_k       (),
    .txl6_valid   (),
    .txl7_data    (),
    .txl7_k       (),
    .txl7_valid   (),
    .rxl0_data    (16'd0),
    .rxl0_k       (2'd0),
    .rxl0_valid   (1'b0),
    .rxl1_data    (16'd0),
    .rxl1_k       (2'd0),
    .rxl1_valid   (1'b0),
    .rxl2_data    (16'd0),
    .rxl2_k       (2'd0),
    .rxl2_valid   (1'b0),
    .rxl3_data    (16'd0),
    .rxl3_k       (2'd0),
    .rxl3_valid   (1'b0),
    .rxl4_data    (16'd0),
    .rxl4_k       (2'd0),
    .rxl4_valid   (1'b0),
    .rxl5_data    (16'd0),
    .rxl5_k       (2'd0),
    .rxl5_valid   (1'b0),
    .rxl6_data    (16'd0),
    .rxl6_k       (2'd0),
    .rxl6_valid   (1'b0),
    .rxl7_data    (16'd0),
    .rxl7_k       (2'd0),
    .rxl7_valid   (1'b0),
    .rxs_payload  (),
    .rxs_carrier  (),
    .rxs_valid    (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_si      (1'b0),
    .ring_so      (),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT
  // Each cycle drives scan_in, samples scan_out before the rising edge and
  // then pulses both clocks together. The sample of cycle t shows what the
  // chains held after t shifts.
  initial begin
    int response;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: needs +stimulus=, +response= and +cycles=");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (int t = 0; t < cycles; t++) begin
      scan_in = stimulus[t];
      #(0.4 * PERIOD);
      $fdisplay(response, "%b", scan_out);
      #(0.1 * PERIOD);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(0.5 * PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule
