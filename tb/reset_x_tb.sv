`timescale 1ns/1ps
module reset_x_tb;

  // SETTINGS
  localparam real CLK_PERIOD = 0.904;
  localparam real RING_PERIOD = 20.0;
  localparam int  RESET_RING_CYCLES = 4;       // minimum low time of both resets
  int core_cycles = 1000;
  int ring_cycles = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DUT PORTS
  // Inputs are idle and defined from time zero. Every flop starts unknown.
  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [7:0]          txl_valid;
  logic [7:0][1:0]     txl_k;
  logic [7:0][15:0]    txl_data;
  logic                txs_ready;
  logic                rxs_valid;
  logic [4:0]          rxs_carrier;
  logic [127:0]        rxs_payload;
  logic                ring_so;
  logic [15:0]         scan_out;

  balta_frm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .txs_payload  (128'd0),
    .txs_carrier  (5'd0),
    .txs_valid    (1'b0),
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
    .rxs_payload  (rxs_payload),
    .rxs_carrier  (rxs_carrier),
    .rxs_valid    (rxs_valid),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (1'b0),
    .ring_so      (ring_so),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  // txs_ready, txl*_valid, txl*_k, rxs_valid, rxs_carrier, scan_out and
  // ring_so, which is every output port except the payload bits. txl*_data
  // carries message characters and rxs_payload the IQ samples read from the
  // SRAM, whose content is unknown until written, so those two are counted
  // under "payload" for the report only. The carrier tag counts as control
  // because it routes the released beat.
  localparam int PORTS = 8;
  localparam int RING_PORT = 6;
  logic [PORTS-1:0] unknown;
  logic [PORTS-1:0] active;
  int               unknown_count [PORTS];
  int               active_count [PORTS];
  int               reset_unknown_count [PORTS];
  real              first_unknown [PORTS];
  string            port_name [PORTS];
  int               core_samples = 0;
  int               ring_samples = 0;
  logic             checking = 1'b0;

  assign unknown[0] = ^txs_ready === 1'bx;
  assign unknown[1] = ^txl_valid === 1'bx;
  assign unknown[2] = ^txl_k === 1'bx;
  assign unknown[3] = ^rxs_valid === 1'bx;
  assign unknown[4] = ^rxs_carrier === 1'bx;
  assign unknown[5] = ^scan_out === 1'bx;
  assign unknown[6] = ^ring_so === 1'bx;
  assign unknown[7] = (^txl_data === 1'bx) || (^rxs_payload === 1'bx);

  assign active[0] = txs_ready === 1'b1;
  assign active[1] = |txl_valid === 1'b1;
  assign active[2] = |txl_k === 1'b1;
  assign active[3] = rxs_valid === 1'b1;
  assign active[4] = |rxs_carrier === 1'b1;
  assign active[5] = |scan_out === 1'b1;
  assign active[6] = ring_so === 1'b1;
  assign active[7] = (|txl_data === 1'b1) || (|rxs_payload === 1'b1);

  // Core ports are sampled at the falling edge of clk, ring_so at the
  // falling edge of ring_clk, each half a period after the register edge.
  // Samples taken while the resets are low only show that the flops start
  // unknown.
  task automatic sample(input int p);
    if (!checking) begin
      reset_unknown_count[p] += unknown[p];
    end else begin
      if (unknown[p] && unknown_count[p] == 0) first_unknown[p] = $realtime;
      unknown_count[p] += unknown[p];
      active_count[p] += active[p];
    end
  endtask

  always @(negedge clk) begin
    core_samples += checking;
    for (int p = 0; p < PORTS; p++) begin
      if (p != RING_PORT) sample(p);
    end
  end

  always @(negedge ring_clk) begin
    ring_samples += checking;
    sample(RING_PORT);
  end

  // RESET AND RUN
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    port_name[0] = "txs_ready";
    port_name[1] = "txl_valid";
    port_name[2] = "txl_k";
    port_name[3] = "rxs_valid";
    port_name[4] = "rxs_carrier";
    port_name[5] = "scan_out";
    port_name[6] = "ring_so";
    port_name[7] = "payload";
    for (int p = 0; p < PORTS; p++) begin
      unknown_count[p] = 0;
      active_count[p] = 0;
      reset_unknown_count[p] = 0;
      first_unknown[p] = 0.0;
    end

    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_x: both resets released at %0.3f ns", $realtime);

    wait (core_samples >= core_cycles && ring_samples >= ring_cycles);
    for (int p = 0; p < PORTS; p++) begin
      $display("reset_x: port %s unknown %0d first %0.3f high %0d in_reset %0d", port_name[p], unknown_count[p],
               first_unknown[p], active_count[p], reset_unknown_count[p]);
    end
    $display("reset_x: samples core %0d ring %0d", core_samples, ring_samples);
    $finish;
  end

endmodule
