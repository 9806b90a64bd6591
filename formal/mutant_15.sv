module mutant_15
  import frm_pkg::*;
#(
  parameter int NUM_CARRIERS = 16,
  localparam int C = NUM_CARRIERS
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [LANES-1:0][15:0]           rxl_data,
  input  logic [LANES-1:0][1:0]            rxl_k,
  input  logic [LANES-1:0]                 rxl_valid,
  input  logic [C-1:0][DELAY_BITS-1:0]     cfg_delay,
  input  logic [MAP_ENTRIES-1:0][18:0]     cfg_map,
  input  logic                             cfg_ref_valid,
  input  logic [2:0]                       cfg_ref_lane,
  input  logic [OFFSET_BITS-1:0]           cfg_rx_offset,
  input  logic                             cfg_copy,
  input  logic [C-1:0]                     cfg_delay_changed,
  input  logic                             cfg_ref_changed,
  input  logic [12:0]                      tx_count
);

  // DESIGN AND MUTANT
  // The lane receivers, time base, lookup and store are black boxes, so the
  // drop flags are free in every cycle.
  logic [3:0] fifo_drop_count [2];

  frm_rx #(
    .NUM_CARRIERS (C)
  ) u_design (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rxl_data          (rxl_data),
    .rxl_k             (rxl_k),
    .rxl_valid         (rxl_valid),
    .rxs_payload       (),
    .rxs_carrier       (),
    .rxs_valid         (),
    .cfg_delay         (cfg_delay),
    .cfg_map           (cfg_map),
    .cfg_ref_valid     (cfg_ref_valid),
    .cfg_ref_lane      (cfg_ref_lane),
    .cfg_rx_offset     (cfg_rx_offset),
    .cfg_copy          (cfg_copy),
    .cfg_delay_changed (cfg_delay_changed),
    .cfg_ref_changed   (cfg_ref_changed),
    .tx_count          (tx_count),
    .ev_rx_nomatch     (),
    .ev_rx_range       (),
    .ev_rx_late        (),
    .ev_rx_duplicate   (),
    .ev_rx_fifo_drop   (fifo_drop_count[0]),
    .ev_rx_unaligned   (),
    .st_rx_aligned     (),
    .st_rx_lane_locked ()
  );

  frm_rx_mutant #(
    .NUM_CARRIERS (C)
  ) u_mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rxl_data          (rxl_data),
    .rxl_k             (rxl_k),
    .rxl_valid         (rxl_valid),
    .rxs_payload       (),
    .rxs_carrier       (),
    .rxs_valid         (),
    .cfg_delay         (cfg_delay),
    .cfg_map           (cfg_map),
    .cfg_ref_valid     (cfg_ref_valid),
    .cfg_ref_lane      (cfg_ref_lane),
    .cfg_rx_offset     (cfg_rx_offset),
    .cfg_copy          (cfg_copy),
    .cfg_delay_changed (cfg_delay_changed),
    .cfg_ref_changed   (cfg_ref_changed),
    .tx_count          (tx_count),
    .ev_rx_nomatch     (),
    .ev_rx_range       (),
    .ev_rx_late        (),
    .ev_rx_duplicate   (),
    .ev_rx_fifo_drop   (fifo_drop_count[1]),
    .ev_rx_unaligned   (),
    .st_rx_aligned     (),
    .st_rx_lane_locked ()
  );

  // SHARED DROP FLAGS
  always_comb begin
    assume (u_design.lane_fifo_drop == u_mutant.lane_fifo_drop);
  end

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // DROP SUM AND COUNT
  always_comb begin
    drop_sum_equal: assert (u_design.drop_sum == u_mutant.drop_sum);
    if (started) begin
      fifo_drop_equal: assert (fifo_drop_count[0] == fifo_drop_count[1]);
    end
  end

endmodule
