=========================
Lamu-ISP Design Review
=========================

Before design work began, the architecture was reviewed independently against the block's
requirements. The review worked concrete cases through it step by step (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock tree and power grid, and the
design's own hazards), recomputed its budgets, and reported only faults that it could show with a
failing case. Every finding was fixed in the architecture now given in *Lamu-ISP Specification* and
*Lamu-ISP Interface*. The last column names the testbench run, or the layout or timing run, that
covers each one.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write-back word holds groups 2m and 2m + 1, which need reads 2m to 2m + 2. A separate
       pairing stage put the word's capture 11 edges after its oldest read, over the limit of ten.
     - serious
     - Latency counts from the oldest read. The even group waits in a hold register and the buffer
       is written from it and the odd group's result, and rounding and clipping share the
       final-sum stage. The latency is 9 cycles. The lane later took the one spare stage for
       timing (see below), so the latency is now 10, the limit.
     - assertion in the top of the RTL on every word in every bench run (seen to fail at a bound
       of 9)
   * - 2
     - With H = 1080 the last tile row has 24 rows in the frame. The writer skipped rows 24 to 31,
       their slots were never freed, and the next tile stopped at row 24 with BUSY stuck. A skipped
       right-edge burst did the same.
     - serious
     - Rows below the frame are not filtered. The writer frees a slot once it has read or skipped
       every word in it.
     - edges (height not a multiple of 32, width not a multiple of 64, several tiles)
   * - 3
     - After an odd number of STARTs, a reset of ``reg_clk`` alone dropped the START toggle from
       1 to 0, and the idle core started a frame with an all-zero configuration. A ``clk`` reset
       after an odd number of frames set DONE for an abandoned frame.
     - serious
     - Each domain's reset crosses as a level that leads the toggles. A receiver holds its
       reference while it sees the sender in reset and for two cycles after.
     - resets (each domain alone, after an odd and an even number of events)
   * - 4
     - BUSY was a stored bit that nothing cleared after an abandoned frame. A START in the 18 ns
       before a ``clk`` reset was seen was never acknowledged, so configuration writes held
       ``reg_ack`` low for ever.
     - serious
     - BUSY is the core's synchronized level. Seeing the core in reset releases the capture wait
       and flags the unacknowledged START.
     - resets (``clk`` reset mid-frame, then START and a configuration write in the first cycles
       after)
   * - 5
     - ``irq`` was a core flip-flop cleared by a crossing event. A late W1C could clear the next
       frame's interrupt, and a ``reg_clk`` reset left ``irq`` high with no status bit set.
     - serious
     - The interrupt state is DONE AND IRQ_ENABLE in the register domain, synchronized into
       ``clk`` to the ``irq`` flip-flop. A set wins over a W1C in the same cycle.
     - interrupt (W1C racing the next done, ``reg_clk`` reset with ``irq`` high)
   * - 6
     - On tile (0, ty), frame columns 0 and 1 fall in word 0, which the fetcher dropped, so output
       columns 0 to 3 used stale data.
     - moderate
     - On the left frame edge word 0 comes from the first beat.
     - edges and workload, compared pixel by pixel with the left columns included
   * - 7
     - With two columns of bank pairs and the lanes east of both, 864 horizontal wires had to cross
       a macro column, where only M6 runs horizontally with about 620 usable tracks.
     - serious
     - Two rows of three bank pairs, with the window generator and lanes in the band between them,
       so that no wide bus crosses a macro.
     - global route of the first placement: no overflow (run record "First placement")
   * - 8
     - A 14 um channel less two 2 um halos left 10 um of rows, below the 14 um minimum, so the bank
       registers had no rows.
     - moderate
     - 18 um channels.
     - floorplan check ``row_width``: 1,049 rows, none under 14 um (run record "Second placement")
   * - 9
     - The SRAM views demand 50 ps of hold at every corner, and a scan flip-flop gives about 27 ps
       at FF, which would take about 3,300 hold buffers.
     - moderate
     - Each SRAM clock arrives about 40 ps before the clock of the flip-flops that drive its
       inputs. The fix was first written as 40 ps after, which adds to the hold requirement
       instead of meeting it (finding 12).
     - run record "Closure run": ``scripts/clock_report.tcl`` gives the SRAM clock lead at SS
       and FF, the whole sign-off run gives +4.8 ps of hold at FF, and the tree's repair added
       1,139 hold buffers after the scan chains were regrouped by leaf net
   * - 10
     - ``LANES`` chosen by cell count could miss throughput. Two lanes need at least 1,024 cycles a
       tile against 600, and as written would have computed half of each row.
     - moderate
     - ``LANES`` is 4 and the cell count checks the estimate. Other values are rejected at
       elaboration.
     - workload (``tile_cycles`` figure, 543)
   * - 11
     - COEF at 0x040 to 0x05C is 32 bytes for 24 coefficients, so packed and padded readings
       differed.
     - moderate
     - Phase p at 0x040 + 8p, ck in byte k, bytes 6 and 7 read 0.
     - registers (read back), arithmetic (a distinct kernel per phase)
   * - 12
     - The fix of finding 9 delayed each SRAM clock by 40 ps. A scan flip-flop's data then reaches
       the SRAM 27 ps after its own clock, 13 ps before the delayed SRAM clock, against 50 ps of
       hold plus 8 ps of uncertainty.
     - moderate
     - The SRAM clock leads the flip-flops that drive its inputs by about 40 ps. The SRAM read
       cycle gains the 40 ps, and the SRAM input paths, which have several hundred picoseconds
       to spare, give it up.
     - ``scripts/clock_report.tcl`` after the clock tree, hold at FF in the signoff timing run

Later changes
-------------

The lane's arithmetic first took four stages. At the first placement its partial sum missed the
clock by 182 ps, so the lane was given a fifth stage, with carry-save sums and the phase
coefficients registered a stage earlier. This uses the one stage that the latency budget kept
spare, and the write-back latency is now exactly the limit of ten cycles. The change was worked
through against the latency rule (the assertion in the RTL reports 10 edges on every word, and
fails when its bound is lowered to 9) and against throughput (the lane never stalls, so the tile
time stays at 543 cycles). No further stage can be added to the path from the tile-buffer read to
the write-back buffer.

Second review
-------------

A second reading of the specification against the requirements raised six more cases. Each was
given a directed test or a check and run on the design as it then stood. Two needed RTL changes,
two were already handled, and two were settled in *Lamu-ISP Interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 32 14 28 22

   * - No.
     - Case
     - Outcome
     - Design
     - Covered by
   * - 13
     - Two error responses on adjacent beats could toggle the error crossing twice between two
       ``reg_clk`` edges and cancel, and an error on the frame's last write response could be seen
       a cycle after DONE.
     - already handled
     - The core merges error beats and sends an error event at most once every 16 ``clk``
       cycles, and sends the done event only after every pending error event.
     - stalls (two error beats in adjacent cycles; an error on the last write response, with STATUS read back to back until DONE)
   * - 14
     - A ``clk`` reset of four cycles could end before ``reg_clk`` sampled it. A START sent into
       it was lost, the capture wait never ended and ``reg_ack`` stayed low.
     - fixed
     - The core reset is stretched behind its synchronizer to at least 32 ``clk`` cycles, about
       six ``reg_clk`` cycles, however short the pulse on ``rst_n``.
     - resets (a one-cycle ``rst_n`` pulse in the capture wait, and one while idle with the done toggle at 1)
   * - 15
     - A 40 ps delay of each SRAM clock would add to its input hold requirement.
     - already handled
     - The SRAM clocks lead their flip-flops by about 40 ps (finding 12).
     - ``scripts/clock_report.tcl``, SRAM clock lead at SS and FF, and hold at FF in the whole
       sign-off run (run record "Release run")
   * - 16
     - BUSY read 0 for two or three ``reg_clk`` cycles after an accepted START, so a driver
       polling BUSY could take the frame as finished.
     - fixed
     - BUSY is 1 while a capture is pending or the core's synchronized busy level is 1. A START
       is accepted only with BUSY at 0.
     - registers (START, STATUS and a second START back to back, then BUSY polled until DONE)
   * - 17
     - With DST_ADDR = SRC_ADDR the halo rows of a tile may already be filtered, depending on the
       frame width.
     - settled
     - Source and destination frames must not overlap. The output is then undefined, and the
       reference model refuses such a configuration.
     - model self-test (an in-place and an overlapping frame are refused)
   * - 18
     - The register port did not say when an access ends, so a host could hold ``reg_req`` for a
       second access or lower it a cycle late.
     - settled
     - An access ends at the edge at which ``reg_req`` and ``reg_ack`` are both high, and a request
       still high after it is a new access.
     - registers (``reg_req`` held over 18 accesses, a W1C repeated by a late request, a four-phase host)

Review of ECO 1
---------------

The replacement bypass of revision 0x0101 is made as an ECO on the routed database of release
1.0. Before the ECO script was written, the change and the way it is made were reviewed in the same
way as the architecture, and four cases were found. The run record "ECO 1" gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying the changed registers' fan-in cones from a new synthesis brings gates with other
       names: four more 25-bit margin comparators and two read-mux bits, and the 1.0 ones are left
       dead. Sweeping them removes 1.0 cells, and the copied comparators arrive unrepaired on a
       stage-5 path.
     - serious
     - The edit is made at the changed registers' pins and removes no 1.0 gate: one AND gate per
       lane at ``replace_centre``'s D pin, an AO21 into read bit 8 for a THRESHOLD read with
       BYPASS set, an OR2 into read bit 0 for an ID read, and the address decode of those two
       reads. The gate position was chosen from the 1.0 slack: +84 to +139 ps at
       ``replace_centre``'s D pin and +233 ps or more on the centre select at SS.
     - equivalence with the patched RTL's synthesis, ``[frozen]`` placement, the cells-added goal,
       setup at SS
   * - E2
     - A chain that gains an odd number of flip-flops inverts, because a scan flip-flop has only
       QN. Chain 15 already ends on an inverter, and one more flip-flop would make ``scan_out[15]``
       the complement of what the scan shift simulation expects.
     - serious
     - Each new flip-flop joins its anchor's chain with one inversion on the new link. The
       register-file and capture bits use the inverter that drives their configuration net, and
       each lane bit has an inverter of its own.
     - scan shift simulation through all 16 chains and the floorplan check on the ECO database
   * - E3
     - The release 1.0 ECO stage repairs with margins of 8 ps setup and 6 ps hold, above the
       release's own slack (+6.5 ps, +4.8 ps), so it reworks 1.0 paths before any ECO cell exists.
       Earlier rounds moved about 100 cells to legalize a few resized ones.
     - moderate
     - The ECO does not run the release 1.0 repair. Every 1.0 cell is locked while the new cells
       are legalized, and the ECO stops if any of its own endpoints or new chain links misses at the
       limits' margins, so that repair can be added at those pins alone. None missed (hold +16.0 ps
       or more), so no repair cell was added.
     - ``[frozen]`` placement, the cells-moved goal, the ECO's endpoint report
   * - E4
     - Routing only the changed nets still moves untouched neighbours (3 in an earlier run), and it
       stopped on DRT-1231 in the register file, where this change lands. The release 1.0 flow
       then routes every net again.
     - moderate
     - The bound on re-routed nets is the 70 changed nets plus an allowance of 20, and each moved net
       is listed (15 moved). On DRT-1231 the wires of the net at that pin are removed as well and the
       stage runs again. The ECO never routes every net. DRT-1231 did not occur.
     - the nets-rerouted goal and the run record "ECO 1"

Review of ECO 2
---------------

Release 1.2 adds spare cells to the routed database of release 1.1 and hands over a late and an
early timing model for each corner. The plan for both was reviewed before the scripts were written,
and five cases were found. The run records "ECO 2" and "Hand-off views" give the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flip-flop clocked from the nearest leaf of its domain can sit on the leaf of another
       clock gate. BYPASS rebuilt from a spare near THRESHOLD on WIDTH's leaf would load only on a
       WIDTH write, so a THRESHOLD write with bit 8 set would be lost.
     - serious
     - A used spare flip-flop takes a leaf net of the clock gate of the registers that it joins, and
       a bit with its own enable takes a spare clock gate (*Lamu-ISP Specification*, section Spare
       cells).
     - the spare list and the trial mapping of ECO 1's cells, with each flip-flop's leaf net and
       clock gate, in the run record "ECO 2"
   * - S2
     - A plain 20 um grid misses bank channels. With 16.72 um banks and 18.2 um channels, grid
       columns can land on the banks of one pair, and the far end of that pair's channel is then
       40 um from a cluster, up a channel whose M1 to M4 are blocked.
     - serious
     - One more cluster stands halfway along each of the six bank channels, found from the banks'
       places in the database.
     - the distance from every placed cell to its nearest cluster in the run record "ECO 2"
   * - S3
     - ``write_timing_model`` cannot write the pair: it sets the derates aside and writes
       clock-to-output from the slowest path only. A late arc that carries the derate and is
       derated again by the SoC is 29 ps pessimistic on a 556 ps arc.
     - serious
     - ``eco/views/timing_pair.tcl`` writes the pair from the block's path reports. Check arcs carry
       the block's derate, and clock-to-output arcs are written without derate.
     - the pair's read-back of every port at each corner, and the faulty copies with a twice-derated
       and an underated arc
   * - S4
     - OpenSTA maps a ``-min`` or ``-max`` library only onto the arc groups of the linked cell. A
       late model without hold groups, read first, drops the hold checks of 138 AXI, 48
       register-port and 16 scan inputs with warnings only.
     - serious
     - Both models carry every group, late values in one and early in the other. The read-back
       counts each port's setup and hold checks through the pair against the block's.
     - the pair's read-back, and a faulty copy without one hold group, which fails
   * - S5
     - The floorplan check fails every scan flip-flop that is off the chains, so 50 spare
       flip-flops would fail it.
     - moderate
     - Spares are named ``spare_NN_ROLE``, and the scan count takes in every scan flip-flop except
       them.
     - the floorplan check on the ECO 2 database, and its failure on a copy with one unchained
       flip-flop of another name (``make eco2-floorplan-case``)

Review of ECO 3
---------------

Release 1.3 adds CLEAR_ON_START (revision 0x0102) as a metal-only change on the routed database of
release 1.2, built from its spare cells. The plan was reviewed before the scripts were written. A
driver that never sets bit 2, the CTRL and ID read decode on ECO 1's nets, a START while busy or in
the capture wait, a request held one cycle too long and a reset of either domain alone gave the
specified result, and four cases were found. The run record "ECO 3" gives the figures (runs
eco3_first and eco3_record).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Stripping a changed net and routing it again on M1 to M4 deletes its wiring on M5 to M7. The
       spare flip-flop's clock joins the ``reg_clk`` leaf of ``irq_enable``, whose vertical runs are
       on M5 and M7, so the held-layer check fails on the first run, and a leaf routed again on M2
       to M4 moves the clock of every register on it. The reset and scan-enable nets that the spare
       loads are at the same risk.
     - serious
     - A changed net keeps its release 1.2 wiring. Only each new connection is routed, on M1 to M4,
       from the nearest wire or pin of its net, and only the branch to a cut pin is removed. The
       spare's clock is a short branch from the clock pin of ``irq_enable``. The edit list is
       checked for wires above M4 before the first run.
     - ``[frozen]`` layers M5 to M9 and V4 to V8 in the ``lamu_isp_eco3`` sign-off, 0 changes on
       each; port-register skew 31.4 ps, as in release 1.2; the cut removed no wire above M4, and
       every new wire lies on M1 to M4 (run record "ECO 3")
   * - C2
     - With the set winning as under W1C, the accepting cycle keeps the previous frame's status.
       The core toggles done one ``clk`` edge before it lowers busy, so in about 81% of frames the
       register side sees the done event with busy low in the same ``reg_clk`` cycle. A START
       written in that cycle is accepted, DONE stays set with BUSY, ``irq`` stays high, and an old
       error is charged to the new frame.
     - serious
     - The clear of an accepted START wins in its cycle, because every event in that cycle belongs
       to the previous frame. The new D of DONE, READ_ERROR and WRITE_ERROR is the old D AND NOT the
       clear. A W1C write keeps the rule under which the event wins.
     - the ``clear_on_start`` bench run, whose sweep writes a START in the done cycle, the row in
       *Lamu-ISP Interface*, section Requests that meet, and the fault ``event_wins``, which that
       run catches
   * - C3
     - The floorplan check's scan target leaves out every ``spare_*`` flip-flop, so once the used
       spare is on chain 15 every run reports 6,121 of 6,120 scan flip-flops on the chains.
     - moderate
     - The target leaves out only the spares that the spare list does not mark as used, and checks
       that those stay off the chains.
     - the floorplan check of release 1.3 on the ECO 3 database (6,121 flip-flops, 1 used spare),
       and its failure on a copy with a used spare left off the chains (``make eco3-floorplan-case``)
   * - C4
     - With every other net fixed and no allowance, a spare pin whose access is covered by a fixed
       neighbour stops the route. The first ECO 2 run moved 124 nets with a pin within 1 um of a
       spare (run record "ECO 2"), and the release 1.0 ECO stage stopped on DRT-1231 in the register file (run
       record "Closure run"). Raising the held layers does nothing for pin access on M1 and M2.
     - moderate
     - Pin access and a trial route of the chosen spares come first, in a scratch session with every
       other net fixed. A spare with a blocked pin is replaced by the same cell of the next cluster.
       The list of changed nets is written after that and bounds the re-routed nets with no
       allowance.
     - the trial route in the ECO 3 run record: no pin without an access point and no spare
       replaced, two anchors moved on to the net's next pin; 40 nets re-routed, the length of the
       edit list
