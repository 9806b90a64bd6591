module mutant_91
  import frm_pkg::*;
#(
  parameter int NUM_CARRIERS = 16,
  localparam int C = NUM_CARRIERS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0]                    group,
  input  logic [7:0]                    upcoming_opportunity,
  input  logic                          first_frame,
  input  logic                          second_frame,
  input  logic [TABLE_ENTRIES-1:0][5:0] cfg_table,
  input  logic [C-1:0][WEIGHT_BITS-1:0] cfg_weight,
  input  logic [C-1:0]                  nonempty
);

  // TIME BASE
  // The design's own time base drives write_cycle, so its alternation after
  // reset is proven here rather than assumed.
  logic write_cycle;

  frm_timebase #(
    .NUM_CARRIERS (C)
  ) u_timebase (
    .clk                  (clk),
    .rst                  (rst),
    .count                (),
    .write_cycle          (write_cycle),
    .tick_start           (),
    .tick_before          (),
    .tick_end             (),
    .tick_ts              (),
    .expire_column        (),
    .search_from          (),
    .lookup_live          (),
    .group                (),
    .upcoming_opportunity (),
    .first_frame          (),
    .second_frame         ()
  );

  // DESIGN AND MUTANT
  logic                 early [2];
  logic                 grant_valid [2];
  logic [C-1:0]         grant_carrier [2];
  logic                 header_load [2];
  logic [2:0]           header_lane [2];
  logic                 header_entry [2];
  logic                 header_idle [2];

  frm_arbiter #(
    .NUM_CARRIERS (C)
  ) u_design (
    .clk                  (clk),
    .rst                  (rst),
    .write_cycle          (write_cycle),
    .group                (group),
    .upcoming_opportunity (upcoming_opportunity),
    .first_frame          (first_frame),
    .second_frame         (second_frame),
    .cfg_table            (cfg_table),
    .cfg_weight           (cfg_weight),
    .early                (early[0]),
    .nonempty             (nonempty),
    .grant_valid          (grant_valid[0]),
    .grant_carrier        (grant_carrier[0]),
    .header_load          (header_load[0]),
    .header_lane          (header_lane[0]),
    .header_entry         (header_entry[0]),
    .header_idle          (header_idle[0])
  );

  frm_arbiter_mutant #(
    .NUM_CARRIERS (C)
  ) u_mutant (
    .clk                  (clk),
    .rst                  (rst),
    .write_cycle          (write_cycle),
    .group                (group),
    .upcoming_opportunity (upcoming_opportunity),
    .first_frame          (first_frame),
    .second_frame         (second_frame),
    .cfg_table            (cfg_table),
    .cfg_weight           (cfg_weight),
    .early                (early[1]),
    .nonempty             (nonempty),
    .grant_valid          (grant_valid[1]),
    .grant_carrier        (grant_carrier[1]),
    .header_load          (header_load[1]),
    .header_lane          (header_lane[1]),
    .header_entry         (header_entry[1]),
    .header_idle          (header_idle[1])
  );

  // POWER-UP
  // Both copies start from one arbitrary state, and the first cycle is in
  // reset. A register left out of this list starts free in each copy, which
  // only widens the proof.
  logic started = 1'b0;
  logic write_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    write_before <= write_cycle;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_design.slot == u_mutant.slot);
      assume (u_design.table_index == u_mutant.table_index);
      assume (u_design.lookup_valid == u_mutant.lookup_valid);
      assume (u_design.lookup_lane == u_mutant.lookup_lane);
      assume (u_design.lookup_entry == u_mutant.lookup_entry);
      assume (u_design.lookup_assigned == u_mutant.lookup_assigned);
      assume (u_design.lookup_carrier == u_mutant.lookup_carrier);
      assume (u_design.lookup_from == u_mutant.lookup_from);
      assume (u_design.lookup_last_credit == u_mutant.lookup_last_credit);
      assume (u_design.lookup_weight_nonzero == u_mutant.lookup_weight_nonzero);
      assume (u_design.lookup_weight_one == u_mutant.lookup_weight_one);
      assume (u_design.pointer == u_mutant.pointer);
      assume (u_design.credit == u_mutant.credit);
      assume (u_design.grant_valid == u_mutant.grant_valid);
      assume (u_design.grant_live == u_mutant.grant_live);
      assume (u_design.grant_carrier == u_mutant.grant_carrier);
      assume (u_design.grant_lane == u_mutant.grant_lane);
      assume (u_design.grant_entry == u_mutant.grant_entry);
      assume (u_design.head_live == u_mutant.head_live);
      assume (u_design.head_granted == u_mutant.head_granted);
      assume (u_design.header_lane == u_mutant.header_lane);
      assume (u_design.header_entry == u_mutant.header_entry);
    end
  end

  // TABLE READ PAST THE END
  // An index of 168 or more, held only from power-up to the first read
  // cycle, reads an undefined word. The netlist resolves it the same way in
  // both copies, so the proof gives both the same free word.
  always_comb begin
    if (u_design.table_index >= 8'(TABLE_ENTRIES)) begin
      assume (u_design.table_word == u_mutant.table_word);
    end
  end

  // PORTS
  always_comb begin
    early_equal: assert (early[0] == early[1]);
    grant_valid_equal: assert (grant_valid[0] == grant_valid[1]);
    grant_carrier_equal: assert (grant_carrier[0] == grant_carrier[1]);
    header_load_equal: assert (header_load[0] == header_load[1]);
    header_lane_equal: assert (header_lane[0] == header_lane[1]);
    header_entry_equal: assert (header_entry[0] == header_entry[1]);
    header_idle_equal: assert (header_idle[0] == header_idle[1]);
  end

  // REGISTERS
  // The registers that are not ports are compared too, all but grant_entry.
  // A long reset holds the lookup registers, so the induction needs them.
  always_comb begin
    slot_same: assert (u_design.slot == u_mutant.slot);
    table_index_same: assert (u_design.table_index == u_mutant.table_index);
    lookup_valid_same: assert (u_design.lookup_valid == u_mutant.lookup_valid);
    lookup_lane_same: assert (u_design.lookup_lane == u_mutant.lookup_lane);
    lookup_entry_same: assert (u_design.lookup_entry == u_mutant.lookup_entry);
    lookup_assigned_same: assert (u_design.lookup_assigned == u_mutant.lookup_assigned);
    lookup_carrier_same: assert (u_design.lookup_carrier == u_mutant.lookup_carrier);
    lookup_from_same: assert (u_design.lookup_from == u_mutant.lookup_from);
    lookup_last_credit_same: assert (u_design.lookup_last_credit == u_mutant.lookup_last_credit);
    lookup_weight_nonzero_same: assert (u_design.lookup_weight_nonzero == u_mutant.lookup_weight_nonzero);
    lookup_weight_one_same: assert (u_design.lookup_weight_one == u_mutant.lookup_weight_one);
    pointer_same: assert (u_design.pointer == u_mutant.pointer);
    credit_same: assert (u_design.credit == u_mutant.credit);
    grant_live_same: assert (u_design.grant_live == u_mutant.grant_live);
    grant_lane_same: assert (u_design.grant_lane == u_mutant.grant_lane);
    head_live_same: assert (u_design.head_live == u_mutant.head_live);
    head_granted_same: assert (u_design.head_granted == u_mutant.head_granted);
  end

  // CYCLE PARITY
  always_comb begin
    if (started) begin
      write_cycle_parity: assert (!(write_before && write_cycle));
    end
  end

  // REACH
  // The mutant's grant_entry can differ from the design's after a power-up
  // write cycle. A header load shows that the assumptions leave the grant
  // pipeline running.
  always_comb begin
    grant_entry_differs: cover (u_design.grant_entry != u_mutant.grant_entry);
    header_loaded: cover (started && header_load[0] && header_entry[0]);
  end

endmodule
