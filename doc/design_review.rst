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
found. The three RTL changes after the freeze (the fixes of T1,
T2 and T3) had the same review as the plan, by a reviewer with no part in
them, who worked the write and read crossings, back-to-back level changes,
forced levels, threshold writes and each reset alone and together through
the RTL by hand and found no fault in them. That review found row T4 beside
them, in logic that the changes do not touch. The fix of T4 came after
that review and has not had one of its own.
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
       worst case is 6 core edges.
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
     - open: the behaviour is written down in ``doc/interface.rst`` and
       held by the test, and the RTL is unchanged. Keeping the gate open
       until the flag has followed the clear would remove it.
     - lost run, ``clear_gates`` case: ``IRQ_STATUS`` reads 0x0C after the
       clear and an ``hresetn``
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

The coder lane's forwarding (same context on consecutive bins) and the fixed
levels are not review findings. They are checked by the same_context,
fixed_l0 and fixed_l3 runs.
