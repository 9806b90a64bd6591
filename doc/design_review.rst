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
     - None within the 16 scan ports. The chains are longer than planned
       and the shift time grows by the same 9%. The item stays open.
     - the floorplan and scan check (chain lengths)

Clock tree plan
---------------

The clock tree plan in the Clock tree section of the specification (gate
copies beside their registers, the latency balance, the 60 ps clock-path
limit and the 90 ps skew budget) changes the architecture after the first
review, so it is reviewed on its own. Its findings are entered here, in
the same table form as above, once that review has been made.
