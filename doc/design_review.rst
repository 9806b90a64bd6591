Design review
=============

The plan was reviewed against the requirements before any design work, in
passes that each hunted one class of fault: ordinary operation, limits and
mode changes, and budgets. A second reading of the plan added cases S1 to S6.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At line rate both directions carry 168 messages per 360 cycles, so a
       sustained run reads 2.14 cycles per message and can never show 2.0.
       With a ready that ignores queue state the sample bus reads 2.0 while
       queues grow, and after about 7,200 cycles every looped-back message is
       late.
     - serious
     - The 2.0 figures come from capacity runs (a transmit burst in a fixed
       rotation shorter than the calendar fill time, and receive lanes at 21
       messages per 336 cycles), each with no loss. The line-rate workload is
       judged by slot fill of 100% with no overflow, late or FIFO drop.
     - ``tx_capacity``, ``rx_capacity``, ``workload``
   * - R2
     - Lane 0 slot 11 starts at character 210 and its payload byte 0 rides
       beat 106. A grant that passes a first-character check loads the payload
       one cycle late. A merge register leaves 8 slots with no legal grant.
     - serious
     - The transmit valid pattern is the evenly spread 5-in-9 one. The grant
       schedule generator proves the first character and the payload-byte-0
       beat for all 168 slots and fails on a miss. Merge and lane-buffer load
       share one cycle.
     - schedule generator and its check on a schedule with one slot moved;
       assertions in ``frm_lane_tx`` on every slot of every run
   * - R3
     - Lane 0 slots 0 to 6 assigned to carrier 3 at weight 1, all carriers
       backlogged. After one credit the other six slots went to round-robin.
     - moderate
     - An assigned slot always goes to its carrier when it has data, and
       table grants use no credit.
     - ``arbitration``
   * - R4
     - Random carrier order at half load: about 20% of messages hit a
       calendar bit already set in the same tick and replace the earlier one.
     - serious
     - The builder holds such a beat and drops ``txs_ready`` until the next
       tick. Stalls are counted. A fixed rotation never stalls. See also S1.
     - ``sources``
   * - R5
     - A ring reset alone cleared a request toggle, and the core copied the
       cleared chain. A core reset alone could copy a half-shifted chain.
     - serious
     - Four-phase level handshakes, a synchronized core-reset flag that
       refuses and drops requests, ``rst_n`` held at least four ring periods,
       and a copy within five core cycles.
     - ``resets`` (each reset in every ring cycle of both handshakes)
   * - R6
     - A core reset restarted the local tick at an arbitrary moment. For 29 of
       40 offsets every message was late.
     - serious
     - The transmit time base starts each master frame at tick 0. The receive
       time base aligns to the K28.7 of a configured reference lane plus an
       offset. D divides the ticks of a master frame, which restricts C to
       16, 18, 20, 24, 30 or 32.
     - ``realignment``; elaboration at C = 16 and 32
   * - R7
     - A transmit tag of 25 at C = 24 wrote carrier 0's entries. A received
       ts of 45 landed in the next carrier's entries.
     - moderate
     - Tags of C or more, timestamps of D or more and map carriers of C or
       more are dropped and counted.
     - ``sources``, ``errors``
   * - R8
     - A delay lowered from 10 to 5 stranded entries for a calendar turn or
       released them 45 ticks late.
     - moderate
     - The copy cycle clears the receive entries of every carrier whose delay
       changes and counts them as late.
     - Murphi store model; ``delays``
   * - R9
     - Grid stacks to 267 of 1,074 rails landed on reserved M6 tracks.
     - serious
     - M1 rails, M2 followpins and M5 straps tie every rail below M6. Stacks
       from M5 to M8 stand only clear of reserved M6 tracks, and M7 via arrays
       are clipped off reserved M7 tracks.
     - conformance report (zero shapes on reserved tracks); sign-off grid and
       IR checks on the routed layout
   * - R10
     - The 10 ns ring budget was taken to bind in shift mode at 5 ns.
     - none
     - No change. The limit applies to the functional mode only, and shift
       holds every port to 2.5 ns.
     - sign-off timing in both modes
   * - R11
     - The cell ceiling of 100,000 lets the size check pass up to 150,000.
     - moderate
     - No change to the ceiling. ``NUM_CARRIERS`` is set at the first
       synthesis and the count is reported against the planned 50,000.
     - the synthesis record in ``runs/``
   * - S1
     - A carrier's message is granted and its calendar bit cleared within the
       tick, so a second beat in the same tick found the bit clear and took
       the same timestamp. In the reverse case a carrier with weight 0 filled
       all its entries and the stall rule held ``txs_ready`` low forever.
     - serious
     - The builder keeps an accepted-this-tick flag per carrier and stalls
       only on that flag. Old entries expire at age D - 4 (S3), so a write
       never meets an unsent entry and nothing stalls on the calendar.
     - ``sources``; Murphi transmit calendar model
   * - S2
     - After a far-end restart the lanes relock well before the next K28.7,
       and messages were judged against the old phase. A K28.7 one cycle
       early cut a tick short.
     - serious
     - Messages are stored only while the receive time base is aligned. It
       becomes unaligned when the reference lane drops lock. An arrival
       within 16 cycles of the expected count keeps the phase. A larger error
       clears the receive calendar before realigning.
     - ``realignment``, ``replay``
   * - S3
     - A message queued for 90 ticks arrived with an age that wrapped modulo
       40 and was released as fresh.
     - serious
     - Transmit entries expire at the start of the tick in which their age
       reaches E = D - 4 and are counted as transmit overflow. A message must
       take under four ticks from its grant to the far end's receive lookup.
     - ``delays``; Murphi transmit calendar model
   * - S4
     - Lanes bursting after a pause complete a message every 9.5 cycles while
       the lookup serves each lane every 16 cycles, and a two-entry FIFO
       overflowed.
     - serious
     - The interface states the burst envelope (at most floor(25m/42) + 16
       beats in any m cycles). Each lane FIFO holds four messages, sized for
       all eight lanes bursting together.
     - ``lanes`` (all eight lanes at the envelope)
   * - S5
     - An asynchronously asserted ring reset reached the chain's synchronous
       resets with different delays, and the core copied a mix of staged
       values and zeros.
     - serious
     - Both resets are synchronized on both edges before they drive any
       synchronous reset, so each is an ordinary timed path. The added cycles
       are in the minimum reset lengths.
     - sign-off timing of the reset nets; ``resets``
   * - S6
     - A core reset edge coincided with the ring loading the status snapshot,
       and the ring read a mix of old and cleared bits.
     - moderate
     - The snapshot registers have no reset and change only when the core
       takes a capture request.
     - ``resets`` (core reset in every ring cycle of the capture handshake)
   * - M1
     - Found by the store model after the plan was fixed: with the reference
       lane lost and found again, or turned off, the receive count was loaded
       while entries stayed stored, and they left at times unrelated to
       their timestamps, or D ticks late.
     - serious
     - Every load of the receive count, and every change of the reference
       settings, clears the receive calendar and counts the cleared entries
       as late.
     - Murphi store model (its fault run without the clear);
       ``errors`` (relock and reference off, each with entries stored)
   * - P1
     - Found at the first synthesis: at C = 16 the block holds 17,778 flops,
       15,520 of them in the core domain, against 16 chains of at most 1,100.
       Chains keep to one clock domain and the ring needs three, so 13 core
       chains hold 1,194 flops each.
     - moderate
     - None within the 16 scan ports. The plan now asks for 13 core chains
       balanced to within one flop (1,193 or 1,194) and 3 ring chains, and
       the shift time is 9% longer than first planned.
     - the floorplan and scan check (chain lengths)

Clock tree plan
---------------

The clock tree plan changes the architecture after the first review, so it
was reviewed on its own against the requirements and the sign-off limits.
The Clock tree section of the Balta-FRM specification was read with its
clock-path limit and skew budget, together with the sections it relies on
(Clocks and modes, Resets, Scan and clock gating, Crossings, Ports,
Technology rules and Floorplan), the reserved tracks and power grid of the
Balta-FRM floorplan and power grid note, and the clock gate tables of the
unit chapters. The reading was made in three passes. The first took normal
operation of both trees, the SRAM clock pins and the port registers, the
second corners, modes and scan, and the third the arithmetic of both
derivations with its effect on hold repair, gate enables, equivalence and
the clock layer rules. No flow or tool was run for it. The run records of
the tree stage and of the gate copies were read afterwards, only for the
covered-by column.

Cell figures below are read from the kit's LVT Liberty tables at 20 ps
input slew. A BUFx2 takes about 35 ps at SS and 19 ps at FF into 5.76 fF,
an SDFHx1 has about 39 ps of clock to output at FF, and its SI hold is
about -3 ps at FF. The area of the copies gives no finding. The 373 added
ICGx1 cells (0.262 um2 each) take about 98 um2, under 1% of the 12,479 um2
of counted cells, and with four signal pins they need no padding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The port check measures each port register from the mean of all port
       registers, and the mean is not the middle of the spread. If the 134
       ``rxs_*`` output registers in the south-west corner arrive 60 ps
       before the other 439 sample and lane port registers, the spread is
       60 ps, well inside the 90 ps budget, but the mean lies 14.0 ps below
       the late group and the ``rxs_*`` registers are 46.0 ps from it, over
       45.2 ps. The balance only brings the latest sink of each subtree
       within 40 ps of the clock's latest sink, at SS, and nothing ties the
       port registers to their own mean at any corner. In ``func`` the 452
       ps budgets of ``scan_en``, ``scan_in`` and ``rst_n`` also end at
       registers (``scan_en`` at every scan flop), and the plan does not
       say whether the check takes them.
     - serious
     - The port registers form a group of their own in the tree. Every
       sample and lane port register, the builder payload copies included,
       is balanced to one target, and the group's spread is held under 45.2
       ps less a routing margin at SS and FF, which bounds every distance
       from the mean whatever the distribution. The own clock-skew check
       reports the worst distance from the mean per corner and mode, and
       the specification states which ports' registers the check takes.
     - Not fixed: the port registers have no group of their own. Sign-off's
       port check on ``full5_c16``'s final database reads 28.2 ps at SS
       against 45.2 ps (612 port registers, worst
       ``u_tx/u_builder/hold_base[7]``), 24.0 at TT and 22.1 at FF, and the
       same in ``full8_c16``. In ``full11_c16`` it reads 28.8, 24.9 and
       22.9 ps (worst ``u_tx/u_builder/txs_ready``). The own clock-skew check does not report
       distance from the mean. In ``full8_c16`` the flow's sessions, which
       read the constraints with SS and FF loaded, took another reference
       register for the port budgets than sign-off's SS session, and read
       the worst setup path 5.9 ps better than sign-off
       (runs/full8_c16.rst)
   * - T2
     - Each SRAM clock pin joins beside the nearest leaf buffer of ungated
       registers and adds one buffer per 40 um of the way, while the
       registers that take its read data (the gated TX channel registers
       and the ``rxs_*`` output registers) hang elsewhere in the tree. The
       balance only delays early subtrees, so a bank whose chain runs two
       or more stages becomes the clock's latest sink, and every other
       subtree is then raised to within 40 ps of it. Every ps of that
       lateness also comes off the RELEASE cycle, which carries the read
       data from the banks to the ``rxs_*`` output registers in the
       south-west corner after the macro's clock to output.
     - minor
     - Each SRAM clock pin is tapped at the level of its channel registers'
       leaf, or a stated amount ahead of it, and the balance matches the
       SRAM pins instead of taking its target from them. The own clock-skew
       check reports each SRAM pin against its channel registers. SRAM path
       figures stay estimates on the abstract model.
     - In part. In ``tree3_c16`` the latest sink was an ungated time base
       register. The own clock-skew check reports the SRAM clock pins'
       arrivals beside the registers': in ``full12_c16`` (``func``, core
       clock) 355.0 to 376.3 ps at SS against 339.1 to 391.6 ps at the
       registers, and 220.7 to 229.3 ps at FF against 202.8 to 242.5 ps, so
       no bank is the clock's latest sink there. No check reports each SRAM
       pin against its own channel registers
   * - T3
     - The specification states that the timer passes no rising edge
       through a gate whose test enable is held at 1, and ``shift`` holds
       ``scan_en`` at 1 by case analysis. If sign-off's ``shift`` timing
       behaves the same way, every register under the 625 gate copies has
       no clock there. The FIFO entries of the eight lane receivers alone
       are 4,704 such flops, and the ring domain is gated apart from its
       handshake and synchronizer flops. Shift paths into and out of these
       registers get no setup or hold check, and their clock pins no slew
       reading in ``shift``, although the requirements ask for every clock
       pin at each corner and mode. Only the own clock-skew check works
       around it.
     - serious
     - The ``shift`` constraints keep ``scan_mode`` at 1 and leave
       ``scan_en`` free as a 2.5 ns input, so the gated clocks propagate
       and every path, shift paths included, is timed at 5 ns. The number
       of register clock pins without a clock is reported in each mode and
       must be zero, and the own clock-slew check reads ``shift`` the way
       the skew check does.
     - Sign-off's timing group ran in ``shift`` on ``full5_c16``'s final
       database, a tree of this plan, and passed (setup +741.1 ps at SS,
       hold +5.9 ps at FF). The command's help on closing (ASAP7 part) says that it times the
       registers behind a gate whose enable or test enable is held at 1.
       The own clock-slew check reads 23,260 clock-network pins in
       ``shift`` as in ``func``, and the skew check lifts the case analysis
       on ``scan_en``. No check reports the number of register clock pins
       without a clock in each mode
   * - T4
     - Chains are stitched by location and gate groups are cut by location
       at 64 registers, so a core chain of 1,194 flops changes gate group
       or leaf at least 18 times, and far more wherever stitch order and
       group edges disagree. The ring chain is also a functional shift
       register (bit i takes bit i + 1), and its 2,245 bits sit under two
       gates that become at least 36 copies. A direct hop from Q to SI or D
       has about 34 ps of hold margin at FF (39 ps clock to output, -3 ps
       SI hold, 8 ps hold uncertainty), while the balance alone allows 40
       ps between subtrees. Every hop into a later subtree then needs hold
       buffers, in ``shift`` and, on the ring chain, in ``func``. The plan
       has no lockup latch and no rule for chain order against gate groups.
     - moderate
     - The ring sections are cut into gate groups along the chain, as runs
       of consecutive bits. Scan chains are stitched after the gate copies
       so that a chain takes the registers of each group in one run. A hop
       between subtrees whose arrivals differ by more than its hold margin
       gets a lockup latch, which costs nothing at 5 ns. The plan states
       how many such hops remain.
     - ``tree3_c16`` shows the case. Its worst hold endpoint, never cleared
       by the repair, is the SI pin of
       ``u_tx/u_timebase/expire_column[7]``, fed by a gated transmit queue
       row register at 313.2 ps and clocked by an ungated register at 410.8
       ps (-58.8 ps). Part of the fix is made (b301cfc): after the
       latency balance each chain keeps its flops and takes them leaf by
       leaf, which on ``full5_c16``'s built tree cut hops between clock
       nets from 14,015 to 2,804, the hold repair's endpoints under its
       15 ps margin from 14,025 to 4,691 and its buffers to 1,985 (8,064 in
       ``full4_c16``; runs/trials/restitch_trial.tcl). The ring sections
       are not cut along the chain, and no lockup latch is used
   * - T5
     - Copying multiplies the loads of every enable. The enables of
       ``u_config.u_active_gate`` (core reset or ``copy_go``) and
       ``u_ring.u_config_gate`` (ring reset or ``ring_shift``) each served
       2,081 flops from one gate and now reach at least 33 gates spread
       over up to 107 um. A copy's clock arrives one or two buffer levels
       ahead of its registers, and the clock gating setup check is taken
       against that earlier edge. Enables built from logic lose the same,
       among them the calendar row gates, whose head clear follows the head
       search, one of the tightest paths. The first full pass already
       missed setup by 0.8 ps at a gate enable with one gate per enable.
       The specification does not say how enable nets are buffered after
       the copies or which check closes them.
     - moderate
     - The plan states that enable nets are rebuilt as buffered trees after
       the copies and that the gating setup and hold checks of every copy
       are part of sign-off timing in both modes at SS and FF. Gates whose
       enable comes from logic (calendar rows, FIFO entries) are copied
       only as far as their enable slack allows, and the plan gives that
       slack.
     - ``tree1_c16`` (a NAND2x1 driving 64 copies, -753.0 ps),
       ``tree2_c16`` (41 buffers on 7 enable nets, still -199.4 ps, because
       a copy's clock pin leads its registers by about 136 ps) and
       ``tree3_c16`` (setup repair of the tree stage ends at +5.0 ps at
       SS). Gating hold checks are not reported in these records
   * - T6
     - The skew budget counts arrivals with the same late derate on every
       sink and says that the 5% derates cover insertion delay. They charge
       for it instead, since every check pays 5% of the launch clock's
       uncommon path and 5% of the capture clock's. The cycle-5 path from a
       TX bank's channel register to a lane buffer at the west edge, and
       the RELEASE path from an RX bank to the ``rxs_*`` registers, share
       little more than the root. For example, with 300 ps of uncommon
       latency on each side the derates take 30 ps, a third of the budget,
       so the 87% of the period left to the logic is overstated by that
       much, and hold at FF pays the same. Insertion delay has no budget
       and is not measured, although the balance raises every subtree
       towards the latest sink and chip integration needs the figure.
     - moderate
     - Insertion delay gets a budget per clock and mode. The skew budget is
       derived with the derate term (spread plus 5% of the uncommon latency
       on each side, with the 27 ps uncertainty) against the period. The
       own clock-skew check reports insertion delay and the uncommon
       latency of the worst setup and hold path into each register. The two
       ends of the one-cycle paths across the block branch from a shared
       trunk net as close to them as the layout allows.
     - ``tree3_c16`` shows the case: insertion delay 348.2 to 422.9 ps at
       SS on global routes, and on its worst hold pair the derates on about
       350 ps of uncommon path add about 35 ps. The own clock-skew check
       reports insertion delay per clock, mode and corner: in ``full12_c16``
       339.1 to 391.6 ps at SS and 202.8 to 242.5 ps at FF for the core
       clock, 338.3 to 391.3 and 204.8 to 242.2 ps for the ring clock, the
       same in both modes. No insertion budget is set, and no check
       reports the uncommon latency of the worst paths
   * - T7
     - The derivation gives hold no figure beyond the 3,604 buffers of
       ``full2_c16``, and the specification states that the tree stage's
       hold repair does not finish on this tree. At FF a direct hop has
       about 34 ps of margin, so a pair 90 ps apart needs about 56 ps of
       delay. Three BUFx2 give that at FF and cost about 105 ps at SS, 12%
       of the period. Where that delay sits on a net that a long path into
       the same register also uses, the long path loses it at SS with no
       skew to pay it back. The balance is set at SS on placement estimates
       only. Cell delays fall by about 45% from SS to FF and wire delays,
       with one set of RC rules for every corner, do not, so gated and
       ungated subtrees that match at SS can part at FF, where the budget
       also applies. No FF skew of this tree is given.
     - serious
     - The budget is split. The spread stays at 90 ps for the port and
       setup arguments, and a second budget bounds the launch-to-capture
       difference on hold-critical pairs at FF (direct hops, SRAM inputs,
       scan and ring chains), derived from their margin and the SS cost of
       the repair. The balance is checked at SS and FF. Hold repair keeps
       setup slack at SS above zero, lists the endpoints it leaves, and the
       plan states how those are closed.
     - In ``tree3_c16`` to ``tree5_c16`` hold repair was stopped while
       its TNS stood at -581.2 ps. The plateau was the repair at work on
       endpoints between 0 and its 15 ps margin, which TNS does not count.
       In ``full4_c16`` it ended by itself on 14,222 endpoints with 8,064
       hold buffers (3,604 with the stock tree in ``full3_c16``), setup at
       -3.9 ps at SS after the stage. The split budget is not made. FF skew
       only on ``tree3_c16`` (61.6 ps)
   * - T8
     - The limit's derivation starts from a sign-off limit of 60 ps at TT
       on register clock pins, which the specification traces to no check
       or limit, and takes its lowest ratio (1.01) from a trunk buffer
       input, which that limit does not cover (1.06 is the lowest on
       register pins). The binding corner is FF. A pin set by its wire
       reads 2% more at FF than at SS (127.8 against 125.2 ps), so a pin at
       59.0 ps at SS reads 60.2 ps at FF and fails the own check. The plan
       asks for some margin but sets no build target below 60 ps, and on
       the global routes of ``tree6_c16`` eight gate and buffer inputs are
       already over at SS by up to 2.5 ps, with no fix named. The ratios
       come from ``full3_c16``, a tree without copies or 40 um repeaters,
       and the own check names no mode.
     - moderate
     - The derivation cites the check behind its premise and uses the
       ratios of register clock pins. The tree is built to 58.5 ps at SS
       (60 ps less the 2% that a wire-set pin gains at FF, rounded down),
       the own check runs in both modes, and the plan names the fix for the
       gate-tree leaf that is over. The ratios are measured again on the
       first routed tree of this plan.
     - ``tree3_c16`` (12, 6 and 5 clock-network pins over at SS, TT and
       FF), ``tree6_c16`` (8 at SS on ``clknet_leaf_55_clk``, up to 62.5
       ps) and ``tree7_c16`` (tighter gate clusters moved the miss to a row
       register, 67.6 ps at SS). Since 7ee18ba every tree buffer that
       drives a gate is a BUFx12f (82 in ``full5_c16``): the gate leaf
       read 47.0 ps at SS on global routes, and on the final database the
       worst clock-network pin is 43.0 ps at SS, 33.8 at TT and 30.2 at FF
       in both modes, none over. The 58.5 ps build target and the measured
       ratios are not made
   * - T9
     - The RTL elaborates to 252 ``frm_clock_gate`` instances and the
       netlist after the copies holds 625 ICG cells, each with its own
       enable latch. The 373 added latches have no counterpart in the RTL,
       and a flop now takes its clock from a gate whose name the RTL does
       not have. The plan does not say whether sign-off's equivalence pairs
       the copies, or that it has been run on a netlist taken after them.
     - moderate
     - Each copy is named after its original with a group index so that a
       matching rule can pair it, and sign-off's equivalence is run on a
       netlist taken after the copies. Where it cannot pair them, the miss
       is written down with its cause, and the testbench on that netlist
       covers the copies meanwhile.
     - Sign-off's equiv, structure and crossings groups pass on the tree
       database of ``full4_c16`` (625 gates), with the final stage's net
       renaming applied and the copies under their ``u_icg_clone_N``
       names. In ``full5_c16`` the rtl group (17,784 of 17,787 registers
       proved, 3 on random cycles) and the gate-level bench (24 of 24 runs)
       passed on the final netlist with the copies
   * - T10
     - The copies turn 252 gate nets into 625, and every net above the leaf
       buffers (cluster nets, gate outputs, repeaters every 40 um and BUFx2
       balance stages) is trunk, on M6 and M7 at double spacing. With one
       track in four reserved, a double-spaced wire fits only on the middle
       track of a group and takes all three free tracks. Under the M8
       straps (3.2 um of every 8.64 um) the grid's M6 pads stand on tracks
       1 and 3 at every M5 strap, 2.7 um apart, and leave track 2 at single
       spacing, so no double-spaced M6 trunk runs along those bands. Over a
       bank M6 also carries the lane buses. A short trunk net such as a
       balance chain needs a stack from M1 to M6 and back at every pin. The
       plan gives no trunk wire demand, and the floorplan's overflow-free
       figure is from the first tree, which had 252 gates.
     - moderate
     - The plan gives the trunk wire length of the new tree per layer
       against the free double-spaced capacity (middle tracks, outside the
       M8 bands on M6), and the M6 and M7 overflow at global route of a
       tree with the copies. It states how the clock-layer conformance
       figure counts the pin access of trunk nets on M2 to M5.
     - ``tree2_c16``, ``tree3_c16`` and ``tree6_c16`` show no overflow at
       global route (28, 18 and 13 extra iterations). On the detailed
       routes of ``full5_c16`` the trunk is 98.03% on M6/M7
       (runs/trunk_loss.rst): the trunk pass left 87 trunk nets in
       violations, almost all against the grid's VDD or VSS shapes on M5
       and M6, and the main route's repair of them took 130.3 um off
       M6/M7; 175.4 um more are pass wires through the openings of
       neighbouring trunk cells' pins, on nets such as balance chains
       whose pins stand within 5 um. With the trunk pass split by tree-level
       parity and a repair pass, ``full11_c16`` has 99.38% on M6/M7
       (103.8 um off), and what is left runs through the openings of
       neighbouring pins of the same pass (runs/trunk_openings.rst). The
       ECO's trunk mend routes those nets again with M2 to M5 fenced round
       their pins, and ``full13_c16`` has 99.54% (75.8 um off,
       runs/trunk_mend.rst). The plan still gives no trunk wire demand against the free
       double-spaced capacity
   * - T11
     - Twin buffers for ungated leaves that cross a bank or reach beyond 60
       um are added at the start of global routing, after the balance has
       run on placement estimates, so the leaves they split are not
       balanced again. Such a leaf should not exist under the rule that a
       leaf buffer drives at most 16 registers within 30 um, and the plan
       does not say why it can.
     - minor
     - Leaves are split before the balance, or the balance runs once more
       on the global routes after the split. The plan says which leaves
       break the 30 um rule and why.
     - ``tree2_c16`` (2 leaves split) and ``tree3_c16`` (1 split, 1 moved),
       whose skews on global routes include the split. On ``full12_c16``'s
       final database ``runs/trials/leaf_rule.tcl`` finds 2,217 leaves, none
       over 16 registers and four with a register beyond 30 um of the
       buffer: ``clknet_leaf_97_clk_regs`` (37.9 um),
       ``clknet_leaf_133_clk_regs`` (35.5 um), ``net20203`` (31.0 um) and
       ``net20204`` (38.7 um), Manhattan distance between pin centres. No
       record explains why they break the rule
