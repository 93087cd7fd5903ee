Design review
=============

The plan was reviewed before design work, against the requirements alone.
Every finding came with a case that fails, worked through the plan step by
step, and the plan was fixed before the RTL was started. Rows R1 to R10, M1
and M2 are the review's findings. Rows X1 to X6 are cases found in the plan
afterwards, rows C1 to C3 are faults in the contract that came up while
the RTL was written, rows T1 and T2 are faults that the top-level testbench
found after the RTL freeze (T2 on a question that the contract had left
open), and rows L1 to L5 are classes of layout fault that the sign-off of
run top_11 found, the later L rows those that later runs and own checks
found. Rows H1 to H3 and L12 to L14 come from a reading of release 3.0's
hand-off, row D1 is a deviation from the plan that the same reading found,
and rows T6 and T7 come from the review of the T5 fix. Rows T8 and L16 are
release 4.0's changes to the mainline RTL: T8 takes release 3.1's patch into
it, and L16 removes the cause of row L13. Row L15 comes from the timing of
release 3.1's databases. Rows T9 to T12 are faults in release 4.0's RTL and
constraints, found by simulation and by reading them against the contract,
and row T13 is a weakness that the review of their fixes found. Row
L20 comes from the own checks of release 4.0's run sign_08. That
review, made apart from their writing, worked ``LANES`` of 1 to 3, steps
around each boundary and the timestamp wrap, gap mode turning on and off,
restarts and resets in gap mode, segment ends between a word's two
samples, a held lane, the decoder's order, and lane loads and uplink use
at many patterns of valid words through the RTL and the model. It found
the level 3 loss of the first design (now in row T9), a decoder that
stopped with an error where a restart cut a lane (it now ends the epoch
there), a read-pointer bound that left no room for skew (now 2.5 ns) and
row T13. The split of the gap bins and the extension came after that
review and had a second one of the same kind, which compared the RTL with
the model bin for bin at every ``LANES``, swept patterns of valid words
and restarts in simulation, and found no fault in the coding. It found
that a restart also loses samples of other lanes whose gap bins lay in the
discarded segment (now in the specification's restart text) and five
wrong statements in the documents, since corrected. The last change, which
packs the gap fields and the timestamp into one field of the lanes'
sample queues, counts ``seq`` in each lane and makes every word that holds
a lane's first sample after a restart a position event, came after both
reviews. It took the partition back under the size at which it fits the
top's floorplan. The three RTL changes after the freeze (the fixes of T1,
T2 and T3) had the same review as the plan, made apart from their writing,
which worked the write and read crossings, back-to-back level changes,
forced levels, threshold writes and each reset alone and together through
the RTL by hand and found no fault in them. That review found row T4 beside
them, in logic that the changes do not touch. The fix of T4 came after
that review and has not had one of its own. The fix of T5 (release 3.1)
had a review of the same kind, which worked the bound, back-to-back
clears, clears against the gate, losses and resets around the clear through
the RTL, and simulated them at the top; it found rows T6 and T7 and no
fault in the window itself. The changes of rows T8 and L16 had a review of the same kind,
made apart from their writing, which worked partition accesses, the lane
stages under back-pressure at every offset with both gates and with
restarts and resets, the staged busy and lost flags, the level and restart
copies and shift mode through the RTL, ran the top testbench and a random
bench of its own on the lane stage, and found no fault. It found the
wording of the late-loss latency in ``doc/interface.rst`` loose (now
corrected), and one timing risk that only the layout can settle: each
level copy takes the rate monitor's whole next-level logic and the wire to
its partition in one cycle.
An L row whose fix has not landed reads open, with its key in
``signoff/pending``. The last column names the testbench run, assertion or
flow run in this project that checks the case. Results are in the README and
in ``runs/``, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partition's gate closes while ``lane_valid`` is high. The top, still
       clocked, takes the same word every cycle, and a closed framer gate with
       ``lane_ready`` stuck high loses words.
     - serious
     - A partition is turned off only after it reports idle, and the top masks
       its ``lane_valid``, ``lane_ready`` and ``cfg_rvalid`` with the enable
       register of its gate. The framer gate closes only when every lane input
       is empty, and ``lane_ready`` is low while it is closed.
     - gating run, which clears and sets each partition enable at every cycle
       offset of a packet in sustained traffic
   * - R2
     - A gate that is closed during reset keeps its flops from seeing the
       synchronous reset. A configuration access to a disabled partition is
       never answered and ``HREADYOUT`` stays low.
     - serious
     - Every regional and local gate is open while its domain's reset is
       asserted. A partition's gate opens while an access to it is pending,
       and ``cfg_valid`` rises only after the gate has passed an edge.
     - four-state reset simulation with every enable at its reset value, and
       the config run, which writes and reads back the tables of a disabled
       partition
   * - R3
     - A link reset alone clears the read pointer while the core side keeps
       its write pointer, so the uplink sends stale words and the framer
       overwrites unread ones. The burst buffer fails the same way on an adc
       or core reset alone.
     - serious
     - Each side's reset is also synchronized into the other side's domain.
       Both pointers are cleared, and both ports stay closed until both sides
       are out of reset. The minimum reset length covers that handshake.
     - resets_alone and resets_together runs, at the minimum length, from a
       random start and in each cycle of a transfer
   * - R4
     - An AHB write to a core register during a core reset stalls the bus for
       the whole reset and then lands or not, depending on when the reset
       ended.
     - serious
     - The hclk side keeps a core-in-reset flag and answers core-domain
       addresses with a two-cycle ERROR while it is set.
     - resets_alone run, with accesses in each hclk cycle around assertion and
       release and in the first cycle after each reset
   * - R5
     - A falling crossing from an uplink read passed two synchronizer stages
       before an occupancy register, so a level change took 7 to 9 core
       cycles to reach the quantizers.
     - serious
     - The second synchronizer stage is compared straight into the level
       register, which drives the partition input registers in one hop. The
       worst case is 6 core edges. Since release 4.0 the compares are
       registered one edge ahead for both values that the stage can take
       (row L18), with the same edge count.
     - the rate-bound check of the top-level testbench, which counts core
       edges from each crossing to every requantizer's level register in
       every run (write and read crossings in the levels and backpressure
       runs)
   * - R6
     - A 100 um north strip needed about 390 to 475 nets on its 476 Metal3 and
       Metal5 tracks.
     - serious
     - The strip is 150 um. Configuration writes are broadcast, read data
       returns on one OR chain, status is read over the configuration bus and
       the data path is 16 bits, which leaves about 260 nets.
     - top global route run, with no overflow and under 70% use of Metal3 and
       Metal5 in the strip
   * - R7
     - Two 512x32 output buffers (685 um wide) did not fit a 560 um column
       with halos, and a turned buffer covered the strip entry.
     - serious
     - The column is 520 um, with both buffers turned and stacked, pins
       facing an east band that opens onto the strip, and a gap at the west
       edge center for the clock root.
     - top floorplan run and top global route run, with no overflow at the
       strip entry
   * - R8
     - The SRAM supply straps are vertical Metal4. Turned by 90 degrees they
       run parallel to horizontal Metal5 stripes and are not connected.
     - serious
     - Unturned SRAMs are crossed by Metal5 stripes and turned ones by
       TopMetal1 stripes, through stacked vias.
     - power grid checks of the partition and top sign-off, and the supply
       check of the CI placement run
   * - R9
     - A 0.4 ns SRAM clock lead plus the trunk window and tree spread gave
       about 0.9 ns of skew against the 0.7 ns limit.
     - serious
     - SRAM clock pins get no lead, and SRAM input hold is met with delay
       cells. The window is split as 0.15 ns at the partition pins, 0.35 ns
       inside a partition and 0.2 ns for the top's sinks.
     - the project's skew script over every flop and SRAM clock pin of each
       domain, flat, at the slow corner
   * - R10
     - One lane cannot carry 80 MS/s if a sample can need more than 1.47 bins.
       Three lanes with channel-based assignment load one lane with 30 MS/s
       and the top was fixed at 8 streams.
     - serious
     - Samples go to lanes in arrival order. ``LANES = 1`` only if the worst
       case fits 1.47 bins per sample. The top has ``4 * LANES`` streams, and
       the packer holds the in-flight worst case, so a lane does not lose a
       cycle.
     - workload run, longer than the burst buffer's fill time, printing
       ``partition_msps``, ``lane_bins_per_cycle`` and ``lost_samples``
   * - M1
     - The SRAM data and mask hold is 1.07 ns at slow and 0.44 ns at fast,
       more than the plan's 0.85 and 0.34 ns.
     - minor
     - Hold is budgeted from the datasheet tables, and the bit masks are tied
       to all ones.
     - partition sign-off hold at the slow and fast corners
   * - M2
     - The regional enable has about 3 ns of the period, not 5.3 ns, because
       its register is balanced to about 4.8 ns.
     - minor
     - The budget was corrected. A register with no logic after it still
       meets it.
     - top sign-off setup of every enable-to-gate path at the slow corner
   * - X1
     - Rate control watched only the output buffer, while equiprobable codes
       need more than 4 bins per sample and overflow the burst buffers before the
       output buffer fills.
     - serious
     - Each partition raises its own ``fill_level`` from burst-buffer
       occupancy, and ``MAXC`` and ``M`` are set per level, so level 3 needs
       at most 2 bins per sample.
     - workload run
   * - X2
     - An adc or link reset while a regional gate is closed leaves a FIFO half
       reset, because the core side of the FIFO sees no edge.
     - serious
     - A gate is also open while a neighbouring domain's reset is asserted or
       ended within 16 cycles.
     - resets_alone run
   * - X3
     - A link reset alone makes later data undecodable, because the lanes'
       coder state and contexts no longer match a decoder that starts at the
       reset.
     - serious
     - The end of a link reset restarts every lane, with context
       initialization and restart packets.
     - resets_alone run
   * - X4
     - A partition gated off when idle cannot see new ADC samples, because
       its burst-buffer state is behind the closed gate.
     - serious
     - The partition reports ``status_pending`` from the adc side, and the top
       synchronizes it in ungated flops and opens the gate.
     - gating run
   * - X5
     - The coded stream carried no slot or timestamp, so a decoder could not
       place samples after a gap.
     - serious
     - Position events carry ``slot``, ``timestamp`` and ``seq`` for every
       word that is not contiguous with the one before.
     - gaps_l1 run, and the decoder in ``model/``
   * - X6
     - The lost-sample counter crossed from ``adc_clk`` to ``core_clk`` with
       no defined crossing.
     - serious
     - The count reaches the core domain as a snapshot through a handshake,
       and a loss is flagged by a level signal (``status_lost``).
     - lost run
   * - C1
     - The word-contiguity rule kept the timestamp for slots 1 to 3. The
       timestamp counts ``adc_clk`` cycles and the ADC sends one slot a
       cycle, so at full occupancy three words in four would have started a
       position event.
     - serious
     - A word is contiguous when its slot is the previous slot plus one and
       its timestamp the previous timestamp plus one.
     - gaps_l1 run, and the round trips of ``model/test_model.py``
   * - C2
     - Stuffing decided only when a word completes cannot be decoded when a
       later carry turns a ``16'hFFFE`` word into ``16'hFFFF``, because a
       decoder decides on the final value of the word.
     - serious
     - The packer also adds the stuffed bit at that carry, as one more zero
       at the start of the partial word.
     - lane_carry vectors in the lane unit bench and in
       ``model/test_model.py``
   * - C3
     - A restart in the middle of a lane packet leaves the packet half sent,
       while the framer has announced its full length, so the uplink loses
       its frame boundaries.
     - serious
     - The lane drops the packet and holds ``lane_valid`` low in the restart
       cycle. The top flushes its lane inputs, and the framer fills the
       announced frame with ``16'h0000`` words.
     - resets_alone and lost runs
   * - T1
     - A partition whose gate is closed takes no edge, so its input
       register and requantizer kept the old rate level after a crossing
       (partition 2 still at level 2, 6 core edges after a rising write
       crossing for level 3 in the levels run).
     - serious
     - A level change holds every partition gate open for the two edges
       that carry the new level into the input register and the
       requantizer.
     - the rate-bound check in the levels and backpressure runs, whose
       crossings come while partitions sleep
   * - T2
     - An adc reset clears the lost count, but the partition's gate closes
       16 cycles after the reset, before the first answer of the lost-count
       handshake arrives. A read of 0x040 with the gate closed then returned
       the count from before the reset (22 where 0 was right).
     - minor
     - The interface says that a read with the gate closed returns the count
       that holds when the read arrives. The snapshot reads 0 while the
       partition's core side sees the adc side in reset.
     - lost run, whose last case reads partition 3's lost count with its
       gate closed before and after an adc reset, and checks before each
       read that its gated clock has stopped
   * - T3
     - A core-domain read cut by the core reset 5 to 9 core cycles after its
       address phase (10 to 13 for a partition register) was answered OKAY
       with 0: the acknowledge rose on the edge at which the synchronized
       reset fell, the hclk synchronizer caught the one-cycle pulse before
       the core-in-reset flag, and the reset had cleared the answer.
     - serious
     - The answer register keeps its value through a core reset, so an OKAY
       read returns what the register held when the read was executed.
     - resets_alone run, core_rst_n in each core cycle of a top and a
       partition register read
   * - T4
     - A link reset while the framer's gate is closed and the write pointer
       is at 768 or more: the read-pointer synchronizer clears at once, but
       the write pointer clears only when the framer's gate next passes an
       edge, so for one core cycle the occupancy reads the whole write
       pointer. The level register goes to 3 for one cycle and IRQ_STATUS
       reports level 3 (seen in a directed run: level 3 at 68432.782 ns,
       ``irq`` set), with no word in the buffer.
     - minor
     - The framer gate's enable register takes the link reset, synchronized
       into ``core_clk``, on the same edge as the write-side reset register,
       so the write pointer clears on the same edge as the read-pointer
       synchronizer. The gate had opened one edge late, through the 16-cycle
       hold counter, against the rule that a gate is open while a reset that
       clears logic behind it is asserted. Taking the occupancy as 0 in the
       rate monitor would have hidden the level but left the write side one
       edge out of reset behind a closed gate. No sample was affected, since
       the framer's gate closes only when every partition is idle.
     - levels run, ``link_gate`` case: six link resets across a link cycle
       with the framer's gate closed and the write pointer at 768 or more,
       ``IRQ_STATUS[4]`` and ``irq`` must stay clear
   * - T5
     - A counter clear to an idle partition whose gate may close: the
       partition answers the clear and closes its gate before the clear's
       request has crossed into ``adc_clk`` and back, so its
       ``status_lost`` stays high with the count at 0 until the gate next
       opens. An ``hresetn`` in that time sets the partition's
       ``IRQ_STATUS`` bit with nothing lost. Found while a test was written
       for the lost flag.
     - minor
     - fixed in release 3.1 by a functional ECO on the top
       (``eco/release_3_1.patch``). The cause is the top's regional gate,
       which closes on the partition's idle status before the handshake
       has carried the clear, so the fix is in the top and the partition is
       unchanged. ``cmp_clear_window`` holds the partition's gate open for
       40 core cycles after a clear and gives ``IRQ_STATUS`` the lost flag
       through a core register that reads 0 for those cycles. The bound of
       35.4 cycles is derived in ``doc/interface.rst``; the 3.0 behaviour is
       kept there, marked as such.
     - patched bench: lost run, ``clear_gates`` case (``IRQ_STATUS`` 0x00),
       and the ``clear_window`` run, an ``hresetn`` at every core cycle of
       the window; both fail on release 3.0's RTL (``make
       eco-bench-released``) and pass in release 3.1's sign-off (sign_06)
   * - T6
     - A sample lost in the last core cycles before a clear (``status_lost``
       rising on C0-3 or C0-2) leaves the top's lost flag high for one or
       two core cycles before the clear window forces it to 0, shorter than
       an ``hclk`` period, so its ``IRQ_STATUS`` bit is set or not by the
       ``hclk`` phase (17 of 63 one-cycle cases unset in a sweep). Release
       3.0 always set it. Found by the review of the T5 fix.
     - minor
     - documented, no RTL change: the clear erases the loss from the count,
       so either outcome agrees with the count, and
       ``doc/interface.rst`` states the outcome by the edge of the loss.
     - review simulation of the T5 fix (pulse sweep); no testbench run
   * - T7
     - A core reset before the request that carries a clear reaches the adc
       side (up to about C0+25) cancels the clear: the count and the flag
       keep their values, and the flag sets ``IRQ_STATUS`` after the
       window. This was so in release 3.0 as well. Found by the review of
       the T5 fix against the new text in ``doc/interface.rst``.
     - minor
     - documented, no RTL change: ``doc/interface.rst`` now says that such
       a clear is cancelled, as the row for ``core_rst_n`` in flight does.
     - review simulation of the T5 fix; no testbench run
   * - T8
     - ``make signoff`` builds the top from the mainline sources, which
       kept release 3.0's RTL. Release 3.1's counter clear window lived
       only in ``eco/release_3_1.patch``, which ``make top-feco`` applies to
       a copy, so every new layout of the top would bring back row T5's
       case: a clear to an idle partition whose gate may close leaves
       ``status_lost`` high with the count at 0, and an ``hresetn`` then
       sets its ``IRQ_STATUS`` bit with nothing lost.
     - minor
     - fixed in release 4.0: the patch is part of the mainline RTL,
       testbench and ``design.json``, ``cmp_clear_window`` is in every
       source list, and the top's crossing list names the window's
       ``lost_reported`` register as the lost flags' source into
       ``hclk``. Release 3.1 is still built from its own release commit
       (``3886d20``).
     - the ``clear_window`` run and the lost run's ``clear_gates`` case on
       the mainline RTL (all twelve runs pass before the port stages);
       release 4.0 run
   * - L1
     - Setup misses by 0.166 ns at sign-off's maximum RC on the 5 mm
       configuration return from ``u_partition3/cfg_rvalid`` to
       ``u_bridge.response_data``. The ECO's setup repair timed the net on
       placement estimates, which read it 0.21 ns faster than its extraction.
     - serious
     - The ECO's timing rounds each extract the routed layout, scale it to
       sign-off's RC, and repair setup at the slow corner by sizing only, so
       that every net keeps its extracted wire. Long wires get repeaters
       every 441 um, the delay-optimal spacing on Metal5, and global routing
       weighs layer resistance for critical nets. The wire takes a fifth of
       the period, so the return stays one register-to-register path.
     - top sign-off, run top_12 (+0.029 ns); ``make top-long-nets``
   * - L2
     - Shift hold misses by 0.079 ns at the fast corner from ``scan_in[16]``
       to ``u_clock_control.framer_enable/SCD``.
     - serious
     - The ECO's timing rounds repair hold at the fast corner with minimum RC
       in both modes, each in a session with one corner loaded and the SPEF
       read before the SDC, as sign-off does. Their last report is within
       1 ps of sign-off's, and the hold margin is 0.03 ns.
     - top sign-off, run top_12 (+0.033 ns)
   * - L3
     - The framer's regional gate drives 305.9 fF against 300 fF. The tree
       builder moved the framer tree's root buffer from beside its gate to
       the centre of the framer's sinks, which the placer had spread along
       the north strip (x from 458 to 2,816 um).
     - serious
     - The root buffer stands FIRM beside the gate, which the tree builder
       leaves in place, and feeds a buffered branch to a tap in each cluster
       of the tree's loads. The clusters are brought to one arrival after the
       tree. A placement region in the column was tried and dropped, since
       global placement counted the notch inside it.
     - top sign-off, run top_12 (capacitance passes); ``make clock-regions``
   * - L4
     - Clock pin slew reaches 418.5 ps at the typical corner, against 150 ps,
       on 18 sparse leaves of the top. The tree builder stops splitting a
       region at 8 sinks whatever their spread.
     - serious
     - Each partition's reset stages stand beside the partition on branches
       of their own (top_12: 350.0 ps on 13 pins). After the tree, each leaf
       whose sinks span over 120 um gets a leaf buffer per 60 um cluster,
       and every clock point is brought to one arrival. The project's clock
       slew check reads every tree pin at each corner and mode.
       In top_14 four pins still read 558 ps: every pin over the bar sat
       behind a long unbuffered wire (taps moved by the tree builder, one
       tap for the whole strip, a shared leaf the split skipped, 700 um
       trunk stages). The roots now feed a tap per column and per 450 um of
       the strip over buffered branches, trunk stages are 500 um apart, and
       no root net is given to the tree builder.
     - fixed: ``make checks-clock-slew`` on sign_01, worst 111.2 ps at
       typical over 32,451 tree pins
   * - L5
     - The project's flat timing check read the flow's nominal extraction
       and passed setup at +0.325 ns, where sign-off at maximum RC read
       -0.166 ns on the same layout, so the check could not see L1.
     - serious
     - The flat checks read both levels' SPEF scaled to sign-off's RC per
       corner, and the partition's timing views are written at their
       corner's RC. On top_11 the flat check then read -0.253 ns and sign-off
       -0.260 ns.
     - ``make checks-flat-timing``, runs top_11 and top_12
   * - L6
     - Three outputs of one coder lane's state memory in the partition drive
       up to 71.81 fF at the slow corner's maximum RC against the SRAM's
       64 fF (sign_01). The partition's ECO buffers pins only and never
       times the layout at sign-off's RC.
     - serious
     - fixed in run sign_02: the partition's ECO puts a buffer beside each
       SRAM output whose load at the flow's extraction is over 44 fF, which
       leaves room for the 11.5% that sign-off's maximum RC adds. It
       buffered the 5 outputs of that memory over the bound, which now
       drive 7.3 to 9.5 fF, and sign-off's electrical check passes. The
       ECO's timing rounds, tried first, left the outputs over the limit,
       since ``repair_design`` does not buffer these SRAM outputs.
     - partition sign-off
   * - L7
     - Sign-off's crossing check finds ``u_buffer.read_pointer[9]`` feeding
       an adc_clk synchronizer with no entry (sign_01): synthesis keeps one
       register for the binary and Gray top bits of the read pointer, as
       it already did for the write pointer.
     - minor
     - fixed: the crossing entry names the shared register; the structure
       is the listed Gray synchronizer.
     - ``signoff run --only crossings`` on sign_01's netlist
   * - L8
     - The top's ECO stopped after two timing rounds at -0.029 ns on one
       endpoint (``g_lane[7].u_lane_input.count[1]`` to
       ``u_framer.write_data[21]``), which sign-off read too (sign_01).
     - serious
     - fixed in run sign_02: the ECO runs at most three rounds. Sign-off
       read setup +0.007 ns and hold +0.032 ns after the third, a thin
       setup margin.
     - top sign-off
   * - L9
     - Own clock checks on sign_01: ``core_clk`` skew 0.837 ns against
       0.7 ns, the earliest sink an ungated top flop on the top's tap
       (3.916 ns from the port, the partitions' latest 4.753 ns), and the
       partition's own ``core_clk`` skew 0.383 ns against its 0.35 ns budget
       in all four placements.
     - serious
     - ``core_clk`` skew fixed in run sign_02 (0.457 ns): the top's ECO
       now pads the top's own groups, after the framer's regional gate and
       at the ungated group's start, to the partitions' mean register
       arrival at sign-off's maximum RC, and pads any leaf still 0.15 ns
       early. The partition's own skew was fixed in run sign_03: its stock
       tree spread the sinks evenly, and the partition's ECO now pads each
       group of sinks more than 0.30 ns early at the slow corner's maximum
       RC, with a hold guard at the fast corner (91 pads, 0.381 to 0.303 ns
       on the partition alone, run part_07).
     - ``make checks-clock-tree``, ``make checks-partition-clocks``
   * - L10
     - The top's setup misses by 0.107 ns at the four partition-enable
       registers after three ECO rounds (sign_03). A ``sg13g2_nand4_1``
       drives 336 um of wire at 1.63 ns of slew on the way from the output
       buffer's read-pointer synchronizers to the enable registers, whose
       clock is 0.42 ns earlier. The ECO's setup step only sizes and swaps,
       and the kit has no stronger four-input NAND, so each round swapped
       pins and read worse once routed.
     - serious
     - The ECO's setup step first buffers every driver under the setup
       margin with more than 0.6 ns of slew (``sg13g2_buf_8`` beside it).
       One round on sign_03's layout buffered five drivers and gave
       +0.121 ns in sign-off's slack check (run top_16). Fixed in run
       sign_04: the first round buffered 17 drivers and sign-off reads
       +0.010 ns, a thin margin. In sign_05 two rounds buffered 9 and 4
       drivers and sign-off reads +0.071 ns.
     - top sign-off
   * - L11
     - Antenna ratios read per metal with only the diffusion already joined
       (own check ``make antenna-strict``, sign_03): 2 top buffers beside
       partition outputs at 429.7, whose input is the partition's own
       Metal4 route to its pin, and gates inside the top's SRAMs (201 to
       248) and the partition's state memories (205.6 to 225.0) behind
       input pins whose routes run 140 to 190 um before their drivers join.
       The kit's deck in sign-off and OpenROAD's repair both pass them.
     - serious
     - Both levels' ECOs put an ``sg13g2_antennanp`` beside every SRAM
       input and, at the top, beside every cell input that a partition
       output drives (``flow/common/eco_diodes.tcl``). On sign_03's layouts
       the top's own gates pass (run top_17) and so do the partition's
       (run part_08). Fixed in run sign_05, a clean signing run: no gate
       over 200 at any metal at either level, and sign-off passes at both.
     - ``make antenna-strict``
   * - H1
     - The integration notes and the trunk plan of release 3.0 carry the
       latency and region tables of sign_02 (``core_clk`` 4.351 to
       4.808 ns where sign_05 reads 4.392 to 4.831 ns, ``link_clk`` 0.865
       to 1.410 ns against 0.862 to 1.156 ns), and the top floorplan gives
       700 um trunk stages where the script lays one every 500 um. The
       notes tell the chip to balance its registers to the middle of the
       block's range. For ``link_clk`` that is 1.138 ns as written, while
       the uplink's budgets count from the reference register at 0.906 ns
       early and 1.002 ns late (sign_05, slow, maximum RC), so a serializer
       register balanced as told captures 0.23 ns after the early
       reference, against a 0.0 ns hold budget and 0.505 ns of hold slack
       at the uplink at that corner.
     - serious
     - Every latency, region, trunk, pin and strap table of the notes and
       the trunk plan is generated from the release's own run by a make
       target that names it (``make doc-tables DOC_RUN=sign_05``), into
       committed ``doc/*.inc`` files. A new table gives the reference
       arrival, early and late, of each clock at each corner and mode, and
       the slack of each port group above its budgets. The notes tell the
       chip to balance to the reference arrival and say what a register
       clocked later or earlier takes from the hold margin. The text quotes
       no figure that a table gives. The 30 ps of the trunk script and the
       ECO's 40 ps are both written down.
     - ``make doc-tables``, and ``make eco-doc-tables DOC_RUN=sign_06``
       for release 3.1; ``make clocking-tables`` stops on tables of
       another run and on a row that goes into no table; ``make
       floorplan-tables`` writes the top floorplan's port and north strip
       tables too, and stops on a port in no group
   * - H2
     - The hand-off Liberty is written from the functional SDC, which holds
       ``scan_in``, ``scan_en`` and ``test_mode`` constant, so chip-level
       shift timing finds no check at the scan ports: in sign_05's slow
       Liberty ``scan_in[16]`` has a capacitance and no timing arc.
     - serious
     - The hand-off writes a shift Liberty at each corner at both levels
       (``NAME_shift_CORNER.lib``), the top's over the partition's shift
       Liberty, and the notes say which mode each view models. On sign_05's
       layouts every ``scan_in`` has setup and hold and every ``scan_out``
       a clock-to-output arc at every corner. The shift views leave
       ``scan_en`` free, with ``test_mode`` held at 1, so that every shift
       Liberty gives ``scan_en`` a setup and a hold to the clock of every
       chain (on sign_06's layouts, at the slow corner, 45.90 ns setup to
       ``adc_clk`` at the top). The sign-off command's modes can time such a
       shift mode (``runs/shift_scan_en.rst``): the partition passes, and
       the top misses setup by 23.45 ns from ``scan_en`` to
       ``u_partition3`` with two tree buffers over the fanout limit,
       because ``scan_en`` runs through about 75 ``sg13g2_buf_1`` in series
       that no mode times. The sign-off shift mode keeps ``scan_en`` held,
       the tree is open until the next layout, and the notes ask for
       ``scan_en`` to change with the clocks stopped and its setup before
       the next edge.
     - ``make handoff-check`` (arcs items); ``make
       handoff-check-bad-input`` on a missing shift Liberty, on the func
       Liberty renamed and on a shift Liberty whose ``scan_en`` has lost
       its arcs
   * - H3
     - The hand-off LEFs of both levels come from ``write_abstract_lef``
       and state no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on any pin
       (the top's has no antenna statement at all), so the chip's router
       counts no gate behind the block's inputs and no driver behind its
       outputs.
     - serious
     - ``flow/common/lef_antenna.tcl`` writes on every signal pin the gate
       area of the cell inputs on its net inside the block and the
       diffusion of its diodes and drivers, read from the cell LEFs and the
       routed database; the notes say how the chip's router uses them. The
       release 3.1 ECO puts an ``sg13g2_antennanp`` beside the first cell of
       each top input port that the logic reads, so the LEF states its
       diffusion. The script also writes each pin's partial metal and side
       area on every routing layer and its cut area on every cut layer,
       merged from the net's wires, vias and pins inside the block, with
       the partition's own partial areas in the top's LEF. They count the
       whole finished net, as the notes say.
     - ``make handoff-check`` (antenna and metal items); ``make
       handoff-check-bad-input`` on the top's LEF without them and on a
       partition LEF whose ``scan_en`` pin has lost its partial areas
   * - L12
     - A partition port path that passes the partition alone at zero slack
       misses flat. The top-side sums in
       ``constraints/cmp_partition/func.sdc`` (2.98 and 2.87 ns, rounded to
       3.0 ns) and the 11.0 ns of the ADC inputs derate the data path only.
       Flat, the trunk from the root to the partition pin (2.66 ns for
       ``core_clk`` in sign_05, 1.11 ns for ``adc_clk``) is derated late for
       one register and early for the other, 0.27 ns and 0.11 ns, which the
       partition alone never sees. In sign_05 the ADC inputs' top side is
       11.08 ns against the 11.0 ns that the partition was built with, and
       their hold margin is -0.032 ns.
     - serious
     - release 4.0's sources: the specification's budgets carry the trunk
       term (3.3 ns for every ``core_clk`` port, 11.2 ns and a minimum of
       -0.1 ns for ``adc_bus``, which leaves the partition 4.95 and
       13.05 ns), and ``constraints/cmp_partition/func.sdc`` and the port
       entries of ``signoff/cmp_partition.toml`` take them (commit
       ``baf9739``). Run part_09 closes the partition against them (setup
       +0.631 ns, hold +0.045 ns), and release 4.0's run sign_07 signs it
       off and releases it (setup +0.707 ns, hold +0.043 ns); release 4.0's
       run sign_08 signs off and releases its partition (setup +0.626 ns,
       hold +0.067 ns). Open until a top built on that partition passes
       ``make top-port-budget``: on release 4.1's top (run sign_09)
       ``adc_bus`` passes and six ``core_clk`` groups of row L13 do not;
       release 3.1 keeps 3.0 and 11.0 ns.
     - ``make top-port-budget`` on sign_05 (partition side meets the new
       budget on every group, by +2.293 ns or more), run part_09,
       ``make checks-flat-timing``
   * - L13
     - The top's side of eight ``core_clk`` port groups is over its 3.3 ns
       budget in sign_05, all at ``u_partition3``: ``cfg_rvalid`` 7.27 ns,
       ``cfg_rdata`` 6.95 ns, ``status_busy`` 5.90 ns, ``lane_ready``
       5.80 ns, ``lane_valid`` 4.26 ns, ``cfg_wdata`` 3.87 ns,
       ``rate_level`` 3.72 ns and ``cfg_write`` 3.43 ns. These paths pass
       flat (``cfg_rvalid`` +0.081 ns) only because the registered ports
       take 0.8 to 2.1 ns of the partition's 4.95 ns. A partition that used
       its whole budget on ``cfg_rvalid`` would miss flat by 3.96 ns.
     - serious
     - open: the top is routed. On release 3.1's top (sign_06) a ninth
       group is over, ``status_lost`` at 5.64 ns, which now ends at the
       clear window's register in the column. The
       partition's next budgets for these groups must follow the top's
       measured sides, or the top must bring them within 3.3 ns. Until
       then only the flat timing check holds these paths.
     - ``make top-port-budget`` (fails on these eight groups, sign_05),
       ``make checks-flat-timing``. Row L16 puts the top's first
       register of each group above its partition. Release 4.1 (run
       sign_09): 58 of 64 checks; the top side of six groups is over
       3.3 ns (``cfg_rdata`` 4.428, ``status_lost`` 4.116, ``cfg_rvalid``
       4.019, ``status_busy`` 3.683, ``cfg_valid`` 3.617, ``lane_data``
       3.340 ns), every hold margin is met and every flat slack is
       positive (these six groups' worst +2.094 ns). The worst path, from
       ``u_partition3/cfg_rdata[5]`` to ``g_port[3].u_port.answer_data[5]``,
       spends 3.6 ns in a NAND and ten buffers of wire after the
       partition's output buffer. The row stays open
       (``signoff/pending``).
   * - D1
     - The plan puts the partition's grid on Metal5 and TopMetal1 over the
       whole partition. A Metal5 line over the cells that spans rails of both
       nets lies on the rails' via stacks to TopMetal1 and cuts off every rail
       of the other net (``pdngen``: ``PDN-0179 Unable to repair all
       channels``), so that grid cannot be built that way.
     - minor
     - fixed (run pdn_02), with the grid on Metal5 and TopMetal1 as planned.
       Metal5 straps run along the rails, each centred on a rail of its own
       net, 2.2 um wide and 75.6 um (20 rows) apart for each net, with VSS
       9 rows above VDD, so that no strap lies on the other net's stacks.
       The TopMetal1 columns (2.2 um, 75.6 um for each net) cross them with
       2 by 2 TopVia1 arrays. A rail under a strap is joined to it by
       single-cut stacks 18.9 um apart, because ``pdngen`` drops any stack
       with a grid shape in its way. Both nets are connected, Metal5 use at
       global route is 3.13% (2.82% in sign_06) with no overflow, DRC is
       clean, and the static IR drop is 0.050% on VDD and 0.061% on VSS
       (sign_06: 0.052% and 0.046%) against the partition's 1.0% share.
       ``doc/floorplan_partition.rst`` derives the sizes.
     - ``make partition-floorplan``, partition sign-off (grid, macros,
       routing, power, IR drop, DRC), runs pdn_02 and sign_07 (IR drop
       0.051%, sign-off and release pass)
   * - L14
     - The analog layout fixes the notch, but ``flow/iquique_cmp/outline.tcl``
       derived it from the partition's size. A partition of 1,190 um square
       would have moved the notch from (519.84, 1,375.92)-(5,442.24,
       1,905.12) to (519.84, 1,379.70)-(5,459.04, 1,908.90) um, and the
       analog site with it.
     - serious
     - fixed: the notch's corners are an input (``flow/iquique_cmp/notch.txt``,
       release 3.0's, read from sign_05's database). The outline takes the
       die and the column from it and stops when the partitions, a 150 um
       north strip and a 20 um east strip do not fit. The top's floorplan
       check holds the placed layout to the file (``notch corner``,
       ``notch keep-out``, ``notch fit``). Replayed on sign_05's synthesized
       top, the floorplan scripts give the die, core, notch blockage and
       obstructions, 6 macro places, 2,136 rows and 254 pins of sign_05's
       databases exactly.
     - ``make top-check`` (35 of 35 on sign_05's placed top),
       ``make top-bad-notch``
   * - L15
     - Release 3.1's ``link_clk`` and ``hclk`` sinks arrive 18.9 and
       15.2 ps earlier than release 3.0's (latest sink at the slow corner,
       sign-off's SPEF of each database, run sign_06), although the ECO's
       ``clock_tree`` keep reads no change. The keep compares clock cells
       only. The ECO put a port diode on each clock port's net, and the
       incremental route then took the whole net apart and routed it again:
       ``link_clk`` went from Metal5 and TopMetal1 (79.35 fF) to Metal3
       (68.14 fF), ``hclk`` from 40.92 to 33.67 fF, and the port driver's
       delay fell with the load. The port routes explain -18.8 and
       -16.8 ps, the diode pins +2.8 and +2.3 ps, and other clock nets that
       the router touched or that gained coupling the rest. Over the ECO,
       372 of the 1,008 clock nets changed in route or capacitance. The
       same coupling moved the ``core_clk`` partition pins 5.8 to 38.9 ps
       later (the trunk net ``clock_trunk_8_out`` gained 29.2 fF from the
       1,013 um tie net of a new clear-window register).
     - minor
     - no change to release 3.1: sign-off timed the ECO'd layout from its
       own extraction and passed (insertion 1.137 and 1.041 ns, skew
       0.293 and 0.283 ns, trunk spread 35 ps). From release 4.0 the clear
       window, its registers and the port diodes are part of the base
       layout, so no incremental route touches a clock net. An ECO that
       keeps a clock tree must also keep its nets' routes, which the
       ``clock_tree`` keep does not read.
     - STA of both sign_06 databases with sign-off's SPEF, Liberty and
       SDC, and what-if timing with release 3.1's parasitics swapped in
       net by net (reproduces release 3.1's arrivals exactly)
   * - L16
     - The cause of row L13: the top's first register of every
       ``core_clk`` path to and from a partition sits in the column, up to
       4.5 mm from the pins of ``u_partition3``. The top's side of nine
       port groups is then up to 7.23 ns (``cfg_rvalid``, sign_06) against
       its 3.3 ns share, and the paths pass flat only on the part of its
       budget that the partition leaves unused.
     - serious
     - release 4.0 RTL: a port stage for each partition
       (``cmp_partition_port``, ``g_port[p].u_port``) for the north strip
       above it. It holds a request stage on the ungated ``core_clk``,
       the return and status stages and a two-entry skid buffer for each
       lane stream on the partition's gated clock, and copies of the
       level and restart registers. A partition register access takes two
       core edges more (13 wait states at most), a lane word and
       ``status_busy`` and ``status_lost`` one more, and the clear
       window's bound becomes 36.4 of its 40 cycles. Rate level, restart
       and resets keep their latency. The specification derives every
       window that holds a gate open again with the stages, and a word
       held in a lane stage keeps its partition's gate open. Release
       4.0's layout (run sign_08) places each port module in the north
       strip above its partition; row L13 gives the top's sides that it
       measures.
     - top testbench on the RTL: ten of twelve runs pass. ``lost`` and
       ``resets_alone`` fail on timing that the testbench assumed, which
       the longer partition access moves (the lost run's reads no longer
       end inside a restart's context initialization, and an ``adc_rst_n``
       sweep word becomes contiguous with the word before it); release 4.0
       run (``make top-port-budget``, ``make checks-flat-timing``)

   * - L17
     - Release 3.1's spare cells were made by its functional ECO on the
       routed top, 90 of them at the top and none in the partition, so a
       base layout carried none, and the input-port diodes of row H3 came
       only with that ECO.
     - minor
     - release 4.0's flow: ``flow/common/spares.tcl`` makes about 1% of a
       level's cells as spares after global placement and scan
       stitching, in clusters of release 3.1's mix, tied, ``dont_touch``
       and off the chains; the partition's clusters sit by query among the
       ADC capture, the lane coders and the lane packers, the top's in the
       column and above each partition's pins; the top's base flow puts a
       diode beside the first cell of each read input port after the
       clock tree. ``make integration-spare-tables`` lists them. Run
       spares_01: the partition with 250 spares passes 22 of 22 sign-off
       items outside the function and project groups. Run spares_02: the
       top's hooks on sign_06's top give 70 spares and 171 port diodes
       through global route. Run sign_08 routes and signs off both levels
       with them (release 4.0).
     - ``make spares-bad-input`` (in ``make ci``), runs spares_01,
       spares_02, sign_07 (the partition's spares) and sign_08 (both
       levels' spares in the layouts of both sign-off runs)
   * - L18
     - On release 4.0's sources the top does not yet reach detailed
       routing (run top_18, on release 3.1's partition views). The repair
       at global route leaves setup at -0.416 ns on four endpoints, the
       worst ``g_port[3].u_port.level_copy[0]/D``: each level copy takes
       the rate monitor's whole next-level logic (about 4.5 ns before any
       wire) and the wire to its partition's port module in one cycle, the
       risk that the review of row L16 named. The incremental global route
       after the repair then overflows by one track in three gcells at
       x = 3,564 um, above ``u_partition2``'s pins (capacity 20, usage
       21), and the stage stops (``GRT-0232``). The first global route had
       no overflow.
     - serious
     - fixed in the sources. Three causes were found and fixed (run
       top_19): the level copies' logic is now a 2-way choice between
       compares registered one edge ahead (the rate monitor compares both
       values that the read pointer's second synchronizer stage can take,
       and the rate check asserts that it takes no other; rate bound still
       worst 5 of 6 edges); the clock balance was moved to Metal5's clock
       wire, since the global router's parasitics read the port modules
       0.6 to 0.85 ns early, but sign-off's maximum-RC extraction of the
       routed top (sign_07) follows the platform's wire within 0.08 ns and
       the Metal5 balance left the column's groups 0.77 ns apart, so the
       balance is back on the platform's wire (``3befd58``); and 1,175 tie cells stood over 50 um from their loads,
       40 of them piled in the south strip where the first global route
       overflowed, and are now moved beside their loads. On release 3.1's
       partition views the top then routes globally with no overflow
       (Metal3 30.6%, Metal5 17.1%), no setup repair and setup +0.30 ns,
       level_copy[0] +0.45 ns at global-route parasitics.
     - runs top_18 and top_19 (``runs/top_18.rst``, ``runs/top_19.rst``);
       run sign_08 routes the top with no overflow and signs it off
   * - L19
     - Release 3.1's ECO hung the clear window's registers on clock leaves
       up to 938 um from their data, and its strict antenna reading had two
       gates at 200.7, over the kit's 200; release 3.0's top ECO stopped at
       zero failing endpoints, short of the 0.05 ns setup aim that the
       top's ECO states.
     - minor
     - release 4.0's sources: the clear window and every new register are
       placed by the base flow and clocked by the tree; the top's ECO runs
       to the 0.05 ns aim in at most five rounds. Release 4.0 (run
       sign_08): the ECO stops at +0.097 ns after its third round, and the
       strict reading finds no gate over 200 at either level (sign_07's
       partition had 2 at 203.1).
     - ``make antenna-strict`` (partition part run by hand in sign_07),
       runs sign_07 and sign_08
   * - L20
     - In release 4.0's layout (run sign_08) the flat ``core_clk`` skew
       across partitions and top was 0.912 ns, against the specification's
       0.7 ns a domain, with both extremes in the port modules: the
       earliest sink ``g_port[3].u_port.level_copy[0]`` (3.958 ns) and the
       latest ``g_port[0].u_port.answer_data[11]`` (4.870 ns). Sign-off's
       clocks item has no skew limit and passed.
     - serious
     - The top's trunk ECO (``flow/iquique_cmp/eco_trunk.tcl``) pads a
       ``core_clk`` partition pin behind a ``sg13g2_buf_8`` of the pin's
       own, so that the pads no longer delay the port module's gated
       group on the same tap, and brings every top group, on the root
       and on each partition's tap, to the partitions' mean register
       arrival. Its walk from the clock port skips antenna cells, and the
       stage stops if it finds no group on the root or none on a tap.
       Release 4.1 (run sign_09): skew 0.558 ns, sinks 4.261 to 4.819 ns,
       partition pins within 73 ps.
     - ``make checks-clock-tree`` (fails on sign_08, passes on sign_09)

   * - T9
     - ADC words with gaps, for example a valid word in every second
       ``adc_clk`` cycle, each started a position event for both of their
       samples, four uplink words a sample, so the uplink saturated and
       9,360 of 16,000 samples were lost in 100 us at half the rated rate.
     - serious
     - Gaps are coded in the lanes as gap bins while gap mode is on, split
       between the word's two samples, with a 10-bit extension for steps
       up to 1,023 cycles. Only the words that hold a lane's first sample
       after a restart, a slot that does not follow, a step of 1,024 cycles
       and a gap outside gap mode start a position event, and a full-rate
       stream leaves gap mode after 256 contiguous words.
       The split keeps the level 3 worst case at 2.5 bins per lane and
       cycle; the first design, with all gap bins on one sample, lost
       samples at level 3 with valid words in two of every three cycles.
     - occupancy run (every second word, random 25%, 50%, 75%), exact gap
       bin counts in ``segments`` and ``halves``, model cases
       ``top_gaps_l1`` and the lane cases, ``model/test_model.py`` round
       trips with long gaps, slot jumps, lane ends and restarts; in
       sign_08's bench item at both levels ``lost_samples`` is 0 for every
       occupancy pattern
   * - T10
     - ``cmp_partition`` registers ``restart`` and ``core_rst_n`` before its
       lanes see them, so ``lane_valid`` stayed high and a word moved in
       the restart cycle, the cycle after it and the first two cycles of a
       core reset.
     - moderate
     - ``lane_valid`` is masked at the partition's ports with both inputs
       and their registered copies. The path from ``restart`` and
       ``core_rst_n`` to ``lane_valid`` crosses the partition and takes what
       the two 3.3 ns port budgets leave.
     - lane hold check in every run (``make port-stages``), ``lane_hold``
       case of ``resets_together``
   * - T11
     - A core reset that lands while the adc side reads the lost-count
       clear bit cleared that bit, so the 33 registers behind it could see
       its fall at different times and apply half a clear.
     - moderate
     - The clear bit has no reset and is loaded only with a new request.
       The minimum reset length lets the adc side see the request fall
       before the next launch.
     - clear-bit check in every run (``make lost-clear``),
       ``clear_reset_sweep`` case of ``lost_clear_window``
   * - T12
     - The read pointer's crossing into ``core_clk`` was bounded at 8.0 ns,
       so two pointer steps 12.5 ns apart could reach one core edge together
       and the rate monitor would use compares two words too high.
     - moderate
     - The crossing is bounded at 2.5 ns in both modes, below
       12.5 - 8.51 = 3.99 ns with 0.7 ns of skew in each domain.
     - sign-off's slack (sign_08: both modes, SIGNOFF PASS),
       ``make read-pointer-bound``
   * - T13
     - Sparse words, one every 28 to 39 ``adc_clk`` cycles, make every lane
       end its segment after each sample. The end and level event packets
       fill the uplink to 99.5%, the output buffer stays full and the rate
       level rises to 3 (at 28 to 34), which cannot help.
     - minor
     - Open. No sample is lost, because the lanes stop ending segments while
       the output buffer holds them back, and a word every 27 or 50 cycles
       keeps the uplink at 75 and 78%. A longer ``IDLE_FLUSH`` would move
       the peak to rates at which it fits.
     - scratch simulations of the RTL for 2 and 10 ms (not in the
       testbench)

The coder lane's forwarding (same context on consecutive bins) and the fixed
levels are not review findings. They are checked by the same_context
(``gaps_l1_same_context`` in release 3.1's testbench), fixed_l0 and
fixed_l3 runs.
