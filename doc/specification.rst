Iquique-CMP specification
=========================

Iquique-CMP is the digital back end of a 32-channel TPC front-end chip. One
is placed on each chip, between the ADC array and the uplink serializer. It takes
sample pairs from the ADC array on the south edge, requantizes them at one of
four rate levels, codes them with adaptive binary range coders and frames the
coded streams onto a 16-bit, 80 MHz uplink on the west edge. The rate level
follows the occupancy of the output buffer and of each burst buffer, so the
coded stream fits the uplink.

The block has two levels. ``cmp_partition`` is hardened once and placed four
times (``u_partition0`` to ``u_partition3``, 8 channels each).
``iquique_cmp`` is the top, with the rate monitor, framer, output buffers,
AHB-Lite register file and the regional clock gates. The block is built in IHP
SG13G2 with OpenROAD-flow-scripts.

This document and :doc:`interface` are the contract between the reference
model (``model/``), the RTL (``rtl/``) and the testbench (``tb/``). Every bit
format in them is exact. The ports, registers, packet formats and resets, as
you see them from outside, are in :doc:`interface`. This document gives the
function behind them and the physical plan.

Clocks and modes
----------------

The four clocks are asynchronous to each other.

=============  ===========  ===========================  ======================================
clock          frequency    source                       loads
=============  ===========  ===========================  ======================================
``core_clk``   117.5 MHz    chip clock pad               requantizer, modeler, coder lanes,
                                                         packer, framer, rate monitor
``adc_clk``    40 MHz       ADC array                    ADC capture, burst-buffer write port
``link_clk``   80 MHz       uplink serializer            uplink, output-buffer read port
``hclk``       50 MHz       chip fabric                  AHB-Lite slave, hclk registers
=============  ===========  ===========================  ======================================

The block has two modes, each constrained by a separate SDC.

=========  ==========================================  =====================================
mode       clocks                                      settings
=========  ==========================================  =====================================
``func``   the four clocks above                       ``scan_en`` = 0, ``test_mode`` = 0
``shift``  all four at 25 MHz (40 ns), setup           ``scan_en`` = 1, ``test_mode`` = 1,
           uncertainty 1.2 ns                          every clock gate forced open
=========  ==========================================  =====================================

Scan is full and mux-based. The flops are ``sg13g2_sdfrbpq_1`` with the
asynchronous reset tied off, and the clock gates are ``sg13g2_slgcp_1``. A
chain holds flops of one clock only, and no chain ends on the first stage of a
synchronizer. In test mode the reset synchronizers pass the reset pin straight
to the flops, so that scan controls the reset.

Parameters
----------

==============  =======  ==================================================
name            value    meaning
==============  =======  ==================================================
``LANES``       2        coder lanes per partition (1 to 3 are legal)
``CONTEXTS``    512      contexts per lane, one 16-bit state each
``IDLE_FLUSH``  64       idle core cycles after which a lane ends its segment
``PKT_WORDS``   16       largest number of data words in one lane packet
==============  =======  ==================================================

``LANES`` is the size parameter. Each lane adds one 512x16 SRAM to each
partition and, for each partition, one lane stream to the top, so the block has
``4 * LANES + 6`` SRAMs and ``4 * LANES`` lane streams. The RTL accepts 1 to 3.
The value 2 follows from two rules:

#. The value must carry the throughput. A lane codes 1.47 bins per partition
   sample (see `Throughput`_). Level 3 can need 2 bins per sample, which one
   lane cannot carry at full occupancy, so ``LANES = 1`` is ruled out.
#. Of the rest, the value whose synthesized size comes nearest the
   specification's 80,000 placed cells is taken (see `Size`_).

Any value other than 2 changes the SRAM count, the floorplan of the lane SRAMs
and the stream count at the top, and the README must say so.

Sample path
-----------

ADC capture
~~~~~~~~~~~

``adc_busN`` is ``{valid, slot[1:0], sample_odd[9:0], sample_even[9:0]}`` on
``adc_clk``. Channel ``2*slot`` carries ``sample_even`` and channel
``2*slot+1`` carries ``sample_odd``. A 10-bit timestamp counts ``adc_clk``
cycles from the end of the adc reset and wraps. Every cycle with ``valid``
high writes the word
``{timestamp[9:0], slot[1:0], sample_odd[9:0], sample_even[9:0]}`` into the
burst buffer. The timestamp is the value of the counter in the cycle in which
the bus word is registered. If the burst buffer is full, the word is dropped
and the lost-sample counter grows by 2. The counter is 16 bits and saturates
at ``16'hFFFF``. A word is also dropped and counted while a core reset keeps
the burst buffer's write port closed. The core side reads the counter as a
snapshot, which an adc reset clears as well, so that a partition whose gate
closes right after the reset never shows the count from before it (see
:doc:`interface`).

Burst buffer
~~~~~~~~~~~~

The burst buffer is a 512-word asynchronous FIFO on one 512x32 two-port SRAM,
written on ``adc_clk`` and read on ``core_clk``, with 10-bit Gray pointers
through two-flop synchronizers. Both sides are cleared by either side's reset
and stay closed until both are out of reset.

Word order and discontinuities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side reads at most one word per cycle. The timestamp counts
``adc_clk`` cycles, and the ADC sends one slot a cycle, so a word that comes
``d`` cycles after the previous word has the previous slot plus ``d``
(mod 4). Each word is placed against the word read before it, with
``d = timestamp - previous timestamp`` (mod 1024):

=================  ==========================================================
word               when
=================  ==========================================================
contiguous         ``d = 1`` and the slot follows
gap                ``d`` is 2 to 1023, the slot follows and gap mode is on
position event     a word that holds a lane's first sample after a restart
                   (the first word, and with ``LANES = 3`` the second too),
                   a slot that does not follow, ``d = 0``, or ``d`` of 2 to
                   1023 outside gap mode
=================  ==========================================================

A position event turns *gap mode* on, and 256 contiguous words in a row turn
it off again (the 256th still codes its gap flag). While gap mode is on,
every word that is not a position event codes its step in the lanes as gap
bins (see `Binarizer`_). Sample ``2w + (w mod 2)`` of word ``w``, the
*carrier*, codes a gap flag and, for a gap, the upper 2 bits of a 4-bit
count. The word's other sample codes the count's lower 2 bits and, for a
count of 15, a 10-bit extension. The count is ``d - 2`` up to 14, and 15
beyond, with the extension holding ``d - 2``. With ``LANES = 1`` the even
sample codes all of the word's gap bins, because the decoder needs the
word's slot before either sample. A stream at full occupancy leaves gap mode 256 words
after a restart and then codes no gap bins. In gap mode a contiguous word
adds 1 bin to one lane, a gap of up to 15 missing cycles (``d`` up to 16) 3
and 2 bins to the two lanes, and a longer gap 3 and 12.

Global sample numbering
~~~~~~~~~~~~~~~~~~~~~~~

Each word gives two samples, the even one first. The partition numbers its
samples from 0 after each restart. The 12-bit sequence number ``seq`` grows
by one per sample and wraps. Sample ``n`` goes to lane ``n mod LANES``, so
the lanes get equal shares whatever ``LANES`` is. With ``LANES = 2``
lane 0 codes every even channel and lane 1 every odd channel. The channel of
sample ``n`` is ``2*slot + (n mod 2)``, where ``slot`` is its word's slot.

With ``LANES = 1`` the lane takes the two samples of a word in two cycles. A
restart between them leaves the word at the head of the queue, so the whole
word is sent again as the first word after the restart.

Rate level
~~~~~~~~~~

The level used for a word is ``max(rate_level, fill_level)``, sampled once
for the word, so both samples of a word use the same level. ``rate_level`` is
the partition input from the top. ``fill_level`` is the partition's own level
from its burst-buffer occupancy ``occ`` (words, core-side view):

=======  =================  ==================
level    rises at occ >=    falls below occ <
=======  =================  ==================
1        128                64
2        256                192
3        384                320
=======  =================  ==================

``fill_level`` and the top's rate level follow the same rule, evaluated every
cycle on the current occupancy:

.. code-block:: text

   up   = highest k in 1..3 with occ >= rise[k], else 0
   down = highest k in 1..3 with occ >= fall[k], else 0
   if up > level:     level = up
   elif down < level: level = down

Requantizer
~~~~~~~~~~~

Each partition holds a table of 4 levels x 16 breakpoints of 10 bits in
flops. For a 10-bit charge ``q`` at level ``L`` the raw code is the number of
breakpoints ``bp[L][i]`` with ``bp[L][i] <= q`` (0 to 16). The code is then
clamped to ``MAXC[L]``:

=====  ========  ==================  ====================
level  MAXC      magnitude bits M    worst bins/sample
=====  ========  ==================  ====================
0      16        4                   5
1      8         3                   4
2      4         2                   3
3      2         1                   2
=====  ========  ==================  ====================

The reset value of the table is ``bp[L][i] = min(1023, 16 + i * STEP[L])``
with ``STEP = {32, 64, 128, 256}``. Both samples of a word are requantized
in the same cycle. The timing of a table write is given in :doc:`interface`.

Context modeler
~~~~~~~~~~~~~~~

For every channel the partition keeps the clamped codes of its two previous
samples, ``h1`` (newest) and ``h2``, in flops. Both are 0 after reset and
restart. Gaps keep the history. For a sample with code
``c`` of channel ``ch``: ``a = min(h1[ch], 3)``, ``b = min(h2[ch], 3)``, then
``h2[ch] = h1[ch]`` and ``h1[ch] = c``.

Binarizer
~~~~~~~~~

Each sample gives a significance bin and, when it is not zero, ``M[L]``
magnitude bins:

* significance bin ``s = (c != 0)``, context ``{L[1:0], 1'b0, 2'b00, a[1:0], b[1:0]}``
* if ``c != 0``, ``m = c - 1`` in ``M[L]`` bits, most significant first. Bin
  ``j`` (0 first) has the value of bit ``M-1-j`` of ``m`` and the context
  ``{L[1:0], 1'b1, a[1:0], node[3:0]}``, where ``node`` is the binary-tree
  index ``(1 << j) | (the j bits of m already sent)``.

A sample that codes gap bins (see `Word order and discontinuities`_) gives
them first, on contexts of their own:

* gap flag ``g = (d != 1)``, context ``9'h010``
* count bit ``j`` (0 first, most significant first) of the 4-bit count
  ``k``, context ``{5'b00001, node[3:0]}`` with ``node = (1 << j) | (the j
  bits of k already sent)``
* extension bit ``j`` (0 first, most significant first) of the 10-bit
  extension ``e``, context ``{5'b00010, j[3:0]}``.

The carrier gives the flag and, if ``g``, count bits 0 and 1. The other
sample gives count bits 2 and 3 and, if ``k = 15``, the extension. The
sample's event packet, if it has one, still precedes its first bin.

Context indices are 9 bits. A lane codes one bin per core cycle with no bubble
between samples.

Range coder
-----------

State
~~~~~

Each context has a 16-bit state ``{p[11:0], n[3:0]}``. ``p`` is the
probability that the bin is 1, in units of 1/4096. ``n`` counts updates and
saturates at 15. The initial state of every context after reset or restart is
``16'h8000`` (``p = 2048``, ``n = 0``).

The coder has a 16-bit range ``R`` and a 16-bit low register ``low``. After a
restart or a segment end ``R = 16'hFFFF`` and ``low = 0``.

Coding one bin
~~~~~~~~~~~~~~

.. code-block:: text

   p8   = max(p[11:4], 1)
   r1   = (R[15:8]) * p8                 # 16 bits, 128 <= r1 < R
   if bin == 1:  R' = r1;       low' = low              (17 bits)
   else:         R' = R - r1;   low' = low + r1         (17 bits, carry = low'[16])
   k    = number of leading zeros of R' in 16 bits  (0 to 8)
   out  = low'[15:16-k]  (k bits, most significant first; none when k = 0)
   R    = R' << k
   low  = (low'[15:0] << k) mod 2**16

The coder passes ``(carry, k, out)`` to the packer. ``carry`` adds one to the
stream at its last bit, before ``out`` is appended.

The probability is updated with ``s = 3`` if ``n < 4``, ``s = 4`` if
``n < 12``, else ``s = 5``:

.. code-block:: text

   if bin == 1:  p = p + ((4096 - p) >> s)
   else:         p = p - (p >> s)
   n = min(n + 1, 15)

The subdivision multiplies 8 bits of the range by 8 bits of the probability,
so that the range update, renormalization and probability update fit one core
cycle at the slow corner.

Segment end (flush)
~~~~~~~~~~~~~~~~~~~

A lane ends its segment after ``IDLE_FLUSH`` core cycles with no sample to
code. It then emits all 16 bits of ``low`` with no carry, as two steps of 8
bits (``low[15:8]`` then ``low[7:0]``), sets ``R = 16'hFFFF`` and ``low = 0``,
and the packer pads the last word with zeros. Contexts keep their states
across segment ends. A restart discards the segment without a flush.

Coder lane pipeline
~~~~~~~~~~~~~~~~~~~

The range and low registers form a one-cycle loop, and so does the
probability of a context that is hit on consecutive bins. Neither loop can be
pipelined away, so the lane reads the context state early and forwards the
states that are still on their way into the SRAM.

=====  =======  ===========================================================
stage  cycle    work
=====  =======  ===========================================================
L0     k        The bin's context index drives the SRAM read port (port B).
L1     k+1      SRAM access. The index is compared with the indices of the
                bins in L2, L3 and L4, and the forwarding select is
                registered.
L2     k+2      Forwarding mux, range subdivision, range and low update,
                renormalization, probability update. Range and low are
                written at the end of this cycle.
L3     k+3      The new state drives the SRAM write port (port A).
L4     k+4      The last written state is held for forwarding.
L5     k+5      The state written before it is held for forwarding.
=====  =======  ===========================================================

The SRAM samples a read address one edge after L0 and a write one edge after
L3. A bin therefore misses the writes of the three bins ahead of it, and the
write of the third lands on the same edge as its read. The forwarding mux
takes the newest match among L3, L4 and L5, and the SRAM data only when there
is none. The SRAM read data at a same-edge collision is undefined (the macro
has no conflict handling) and is never used.

The lane never stalls inside L0 to L5. It issues a bin into L0 only when the
packer has room for the worst-case output of every bin in flight.

Packer
------

The packer collects each lane's coded bits into 16-bit words and sends them to
the top as lane packets over ``lane_data``, ``lane_valid`` and ``lane_ready``.
The packet format is in :doc:`interface`. Its buffer holds the worst-case
output of every bin in flight plus the round trip to the top, so a lane does
not lose a cycle while the top keeps reading.

Bit stream and carry
~~~~~~~~~~~~~~~~~~~~

The packer builds 16-bit words, first bit in bit 15. It holds the last
completed word (``prev``) and the partial word (``cur``). A carry adds one at
the last bit written into ``cur``. If that overflows ``cur``, it adds one to
``prev``, which can then no longer overflow. When a word completes, ``prev``
is sent and the new word becomes ``prev``. A word whose final value is
``16'hFFFF`` is followed by one stuffed 0 bit. The packer adds it when the
word completes as ``16'hFFFF``, or when a later carry turns ``prev`` into
``16'hFFFF``. In the second case ``cur`` holds only zeros after the carry, so
the stuffed bit is one more zero at its start (a decoder decides on the final
value of the word, so both cases must give the bit). The stuffed bit has
the weight of the ``16'hFFFF`` word's last bit, so a carry that reaches it
sets it to 1 instead of changing the ``16'hFFFF`` word. A decoder adds the
stuffed bit at that weight.

Data words are sent only when final, that is once no carry can reach them.

Top
---

Lane inputs and framer
~~~~~~~~~~~~~~~~~~~~~~

Each of the ``4 * LANES`` lane streams enters the top through two
registered two-entry skid buffers in series, the lane stage in its
partition's port stage (see `Partition port budgets`_) and the lane input in
the column. Lane streams are numbered
``stream = partition * LANES + lane``. The framer takes whole lane packets,
round-robin over the streams that have a header waiting, and writes them with
a framer header into the output buffer (format in :doc:`interface`).

Output buffer and uplink
~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer is a 1,024-word asynchronous FIFO on two 512x32 two-port
SRAMs, written on ``core_clk`` and read on ``link_clk``. Address bit 9 selects
the macro. The uplink reads one 32-bit word in two ``link_clk`` cycles and
sends it as two 16-bit words, and idles when the buffer is empty.

Rate monitor
~~~~~~~~~~~~

``occ`` is the output-buffer occupancy in 32-bit words (0 to 1024), from the
write pointer and the second synchronizer stage of the read pointer. The level
register rises to the highest level whose rising threshold (``RATE_UP``,
reset 256, 512, 768) ``occ`` reaches and falls to the highest level whose
falling threshold (``RATE_DOWN``, reset 192, 448, 704) ``occ`` still reaches.
``CTRL.level_force`` replaces the result with ``CTRL.level_value``. Each
partition's port stage holds a copy of the level register, loaded from the
same next-level value with the same reset, so the copy equals the level
register on every edge. The copy drives the partition's input register in
one hop, and the partition's requantizer level register follows one edge
later, so a change reaches every quantizer within 6 core cycles of the
crossing. The copies add no edge, and the latency is that of release 3.1.
The level register itself stays in the rate monitor for the top's own use
(the bridge's ``RATE_STATUS``, the level-3 flag and the rate check). Both
partition registers sit behind the partition's regional gate, which a level
change holds open for those two edges (see `Clock gating`_).

The crossing is the event that moves ``occ`` past a threshold, a framer write
at core edge ``w`` or an uplink read at link edge ``t0``. The level register
and its copies load the result of the crossing on the next core edge, as if
``occ`` went straight into them. The threshold compares themselves are
registered one edge earlier, from the values that the pointers and
thresholds take at that edge: the write pointer's next value (which the
framer gate's enable decides), ``RATE_UP`` and ``RATE_DOWN`` as the bridge
writes them, and both values that the second synchronizer stage can take,
its present value and the next Gray code (or zero while the output buffer's
write-side reset is low). ``link_clk`` is slower than ``core_clk`` and its
pointer steps once per link edge, so the stage never takes another value
as long as the pointer's bits reach the first stage within
12.5 - 8.51 = 3.99 ns of each other. The constraints bound that crossing
at 2.5 ns from the ``link_clk`` edge, which leaves 0.7 ns of clock skew in
each domain, and the rate check asserts the stage's step in every run. On the edge itself only a 2-way
choice between the two compare sets remains, made by comparing the stage
with the registered next Gray code, and the level copies across the north
strip load a shallow function of registered compares. The worst case is a
read crossing:

=============================  =================================================
core edge                      what is registered
=============================  =================================================
1st or 2nd after ``t0``        read pointer, first synchronizer stage
next                           read pointer, second synchronizer stage
next                           top level register and its four copies
next                           partition input register (``rate_level``)
next                           requantizer level register
=============================  =================================================

When the first stage catches the pointer at the second edge after ``t0``, the
requantizer changes at the sixth. A write crossing at ``w`` reaches the level
register at ``w+1`` and the quantizers at ``w+3``. All four partitions see the
same stages, so they switch in the same cycle. `Verification`_ names the
check that holds the design to this bound.

Restart
~~~~~~~

The top pulses ``restart`` into every partition when the core reset ends, when
a link reset ends and when software writes ``CTRL.restart``. The request first
opens all four partition gates (see `Clock gating`_), and the one-cycle pulse
is sent once every gate enable register is set, so every partition takes it
on a clocked edge. Each partition takes the pulse from a copy of the
restart register in its port stage, which is loaded from the same value
with the same reset, so it adds no edge.

A restart clears the context history and sample numbering, initializes all
512 contexts of every lane (512 cycles, during which the lane takes no sample)
and starts a new segment with a restart packet. Words read from the burst
buffer and not yet handed to the lanes are kept and coded after the restart.
Samples that a lane has taken are discarded with its open segment, and so
are samples of other lanes whose words' gap bins lay in that segment,
since a decoder can't place them. A lane
drops a lane packet that it has only partly sent, and ``lane_valid`` stays
low from the restart cycle until the lane's restart packet. The partition
holds ``lane_valid`` low at its ports in any cycle in which ``restart`` is
high or ``core_rst_n`` is low, and in the cycle after it, since its lanes
see both one edge late. The top flushes its lane inputs over the same cycles in
which the gates are held open. On ``CTRL.restart`` the framer completes a
frame that it has already announced (see :doc:`interface`). The output buffer
starts empty after a link reset, so a decoder starts again from the restart
packets.

Throughput
----------

Each partition takes one sample pair per ``adc_clk`` cycle, which is 80 MS/s.
A lane codes one bin per core cycle, which is 117.5 Mbin/s, or 1.47 bins for
each sample that its partition takes (117.5 / 80). ``LANES`` lanes carry
``LANES * 1.47`` bins per partition sample, 2.94 with two lanes.

The worst case for one sample is a significance bin plus ``M[L]`` magnitude
bins. With two lanes, each lane receives 40 MS/s:

=====  ================  ===================  ==========================
level  worst bins per    lane demand at       against 117.5 Mbin/s
       sample            40 MS/s
=====  ================  ===================  ==========================
0      5                 200 Mbin/s           over
1      4                 160 Mbin/s           over
2      3                 120 Mbin/s           2% over
3      2                 80 Mbin/s            68% of capacity
=====  ================  ===================  ==========================

In gap mode the gap bins come on top. At full occupancy the carrier of
every second word codes a flag, so a lane needs at most 2.5 bins per
``adc_clk`` cycle at level 3, 85% of its 2.94. A gap frees 2.94 bins of each
lane for every missing cycle and adds at most 3 bins to one lane and 12 to
the other, so the level 3 worst case stays at 2.5 bins per cycle for every
pattern of valid words.

When the samples need more bins than the lanes can code, the burst buffer
fills and ``fill_level`` rises. With two lanes the worst case fits at level
3, and the buffer drains at 18.75 Mword/s. The fill rate at level 2 is below 1 Mword/s,
so the occupancy turns back a few words above the level 3 threshold of 384,
well short of 512, and no sample is lost.

The uplink carries 16 bits at 80 MHz, which is 1.28 Gb/s, or 4.0 bits for each
of the block's 320 MS/s. A data packet carries 16 data words behind a lane
header and a framer header, so the coded data can use about 3.5 bits per
sample on average. When the output buffer fills, the rate monitor raises the
level for all four partitions.

The workload run codes full occupancy for longer than the burst buffer takes
to fill. It must print ``partition_msps`` of at least 80,
``lane_bins_per_cycle`` of 1 and ``lost_samples`` of 0.

Clock gating
------------

Each partition's ``core_clk`` comes from a regional gate at the root. Its
enable register is open while any of these holds:

* the core reset or the adc reset (synchronized into ``core_clk``) is asserted
  or has ended within the last 16 cycles
* a configuration access to the partition is pending
* the partition's counter-clear window is open (see :doc:`interface`)
* the partition reports ``status_busy`` or ``status_pending``, or its port
  stage holds a lane word
* a restart is pending, or was pulsed in this cycle or the 3 cycles before
* the top's level register takes a new level on the coming edge or took one
  on the last edge
* ``CTRL.gate_auto[p]`` is 0.

The level condition gives a partition whose gate would be closed the two
edges on which a new level enters its input register and then its
requantizer level register. Without it the quantizer of an idle partition
keeps the old level until its gate next opens.

``status_pending`` is an ``adc_clk`` output that is high while the adc side
sees the burst buffer not empty. The top synchronizes it in ungated flops, so
a partition that is turned off wakes when new ADC samples arrive. The top
masks the lane valid, lane ready and answer valid of a partition's port
stage, on the column's side, with the enable register of its gate, so no
word is taken twice or lost at the edge of a gated period. The stage's own
gated registers run on the partition's gated clock, so it needs no mask
towards the partition. ``cfg_valid`` is raised only after the gate has
passed an edge.

``status_busy`` reaches the enable register one edge later than in release
3.1, through the port's status stage, so a gate closes one edge later after
its partition goes idle. The status stage samples the partition on the
partition's own edges. Behind a closed gate it can therefore hold the value
from before the last edge that the gate passed. The only way a partition's
``status_busy`` can rise on such an edge is a burst-buffer word, and that
word also raises ``status_pending``, which opens the gate again. A word that
the partition has handed to its lane stage no longer keeps the partition
busy, so the stage's own content is one of the open conditions.

Every condition that holds a gate open for a number of edges covers the
port stages. An edge is passed when the enable register was set after the
edge before it.

================================  ===============================================================
window                            edges with the port stages
================================  ===============================================================
configuration access pending      The bridge raises ``cfg_valid`` on edge v, the request stage
                                  passes it to the partition, which takes it on v+2, answers on
                                  v+3, and the return stage takes the answer on v+4. The bridge
                                  clears the pending flag on v+5, so the gate passes every edge
                                  up to v+6, two beyond the last one needed, as in release 3.1
                                  (where the partition answered on v+2 and the gate passed every
                                  edge up to v+4).
restart and lane flush            The restart register and its copies are set on edge e. The
                                  partition takes the pulse on e+1 and its packer drops its lane
                                  words on e+2. The lane stages drop theirs on e+1 and take no
                                  word on e+2, because their ``lane_ready`` register is cleared
                                  with them. The lane inputs are flushed on every edge up to e+4,
                                  two edges after the last old word is gone, as in release 3.1.
                                  The gate passes every edge up to e+5. The staged
                                  ``status_busy`` is high from e+3 on (the restart, then the
                                  context initialization) and takes over one edge before the
                                  restart condition ends (two in release 3.1).
level change                      Unchanged. The copies take the new level on the same edge L as
                                  the level register, and the gate passes L+1 and L+2.
reset window (16 cycles)          Unchanged. The gated stages take the partition's staged core
                                  reset one edge before the partition itself, and both lie
                                  inside the window, which passes 15 more edges after them.
counter-clear window              Derived in :doc:`interface`. The window starts on the edge C0
                                  on which the partition takes the clear, the staged
                                  ``status_lost`` has fallen by C0+36, and the gate passes every
                                  edge up to C0+41, the first on which the flag is reported
                                  again.
================================  ===============================================================

The gate of the lane inputs, framer and output-buffer write logic is open
while the core or link reset is asserted or ended within 16 cycles, while any
lane input holds a word, while the framer is inside a frame or has an
output-buffer write pending, or while any partition gate is open. The
lane inputs' ready towards the port stages is low while it is closed. A
stage's ``lane_ready`` towards its partition needs no such mask, because
the stage runs on the partition's clock and keeps its words until a lane
input takes them.

The enable register of this gate takes the link reset, synchronized into
``core_clk``, on the same edge as the output buffer's write-side reset
register. The gate therefore passes the first edge of the write-side reset,
and the write pointer clears on the same edge as the ungated ``core_clk``
copy of the read pointer. A gate that opened one edge later would leave the
rate monitor one cycle with a cleared read pointer and the old write pointer,
which reads as a full buffer.

Local gates come from enables in the RTL, and they are opened by the reset in
the same way. All partition flops are behind a regional gate. The ungated
``core_clk`` flops are the enable registers, the synchronizers and the rate
monitor, from release 3.1 the 28 flops of the counter-clear windows
(see :doc:`interface`), and in each port stage the 28 flops of the request
stage and the level and restart copies (the three upper address bits are
always 0 and get no flop). The port stages' other registers run on their
partition's gated clock. At least 90% of the ``core_clk`` flops must sit
behind a regional or local gate. The share is measured on the final netlist.

Resets
------

Each domain has its own active-low reset port, asynchronous at the pin and
synchronized in the top by two flops. Every control and state flop uses it
as a synchronous reset, and a clock gate is open while its domain's reset
is asserted. Data registers that are loaded before they are read keep their
value through a reset, among them the bridge's answer and the lost count's
held count. The synchronized core and adc resets reach the four partitions
through equal register stages, so the partitions leave reset in the same cycle and their
timestamps agree.

A reset of one domain alone must not leave a FIFO between two domains half
reset. Each side's reset is therefore also synchronized into the other side's domain, both
pointers are cleared, and both ports stay closed until both sides are out of
reset. This holds for the burst buffers (adc and core), the output buffer
(core and link) and the configuration bridge (hclk and core). The hclk side
keeps a core-in-reset flag, set by the core reset and cleared when the core
side is out of reset and the bridge is idle. Configuration used by the core
logic lives in the core domain and keeps its value through an hclk reset.

The effect of each reset at the ports is in :doc:`interface`. Each minimum
reset length is 400 ns (16 ``adc_clk`` cycles). It must cover the sum of
these stages:

* the domain's own synchronizer, up to three edges of its clock with one for
  the pin's phase (75 ns for ``adc_clk``)
* the synchronizer into the slowest neighbouring domain, up to three edges of
  that clock (75 ns when ``adc_clk`` is the neighbour)
* the gate enable register and the gate, two core edges (17 ns)
* one edge of the slowest clock involved with the gates open, on which every
  flop and pipeline behind them is cleared (25 ns).

The sum is below 150 ns for each reset, so 400 ns covers it more than twice.

Memories
--------

With ``LANES = 2`` the block has 14 SRAMs, three in each partition and two in
the top.

=================  ===================================  =====================  ===============  ===============
instance           macro                                count                  port A           port B
=================  ===================================  =====================  ===============  ===============
burst buffer       ``RM_IHPSG13_2P_512x32_c2_bm_bist``  1 in each partition    write,           read,
                                                                               ``adc_clk``      ``core_clk``
lane state         ``RM_IHPSG13_2P_512x16_c2_bm_bist``  ``LANES`` in each      write,           read,
                                                        partition              ``core_clk``     ``core_clk``
output buffer      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  2 in the top           write,           read,
                                                                               ``core_clk``     ``link_clk``
=================  ===================================  =====================  ===============  ===============

Each macro is placed with its pin edge facing the logic that uses it:

=================  ==============================  ===========  ======================
instance           place                           orientation  pins face
=================  ==============================  ===========  ======================
burst buffer       partition south edge            MX           north
lane state 0       partition west edge             R90          east, to lane 0 logic
lane state 1       partition east edge             R270         west, to lane 1 logic
output buffers     top column, stacked             R90          east, to the framer
=================  ==============================  ===========  ======================

Each SRAM sits behind a wrapper (``cmp_sram_512x32``, ``cmp_sram_512x16``).
The wrapper ties the BIST ports inactive, ``A_DLY`` and ``B_DLY`` to 1 as the
datasheet requires, and the bit masks to all ones, since every write is a
whole word. Port A only writes and port B only reads.

Per their LEF, the 512x32 macro is 685.49 x 219.77 um (150,650 um²) and the
512x16 macro is 402.61 x 219.77 um (88,482 um²). All pins are on one long
edge, on Metal2. The supplies are Metal4 straps at right angles to the pin
edge, so an unturned macro is crossed by horizontal Metal5 stripes and a
turned one by vertical TopMetal1 stripes, through stacked vias. The macros
obstruct Metal1 to Metal4 only, so Metal5 and TopMetal1 signals can cross
them.

The SRAM clock pins are balanced with their registers, not ahead of them, and
SRAM input hold is met with delay cells (see `Timing budgets`_).

Floorplan
---------

The outline is an L. The notch at its north-east corner holds the front
end's bandgap and ADC reference, and the analog layout fixes it, so the
notch is an input of the flow (``flow/iquique_cmp/notch.txt``) and never
follows the partition. Its corners are those of release 3.0, from
(519.84, 1,375.92) to (5,442.24, 1,905.12) um. When the flow builds the top,
``flow/iquique_cmp/outline.tcl`` takes the die's width and height from the
notch's north-east corner and the column's width from its west edge, and
places the partitions and strips under it from the partition's abstract. It
stops when they do not fit, and the top's floorplan check holds the placed
layout to the same notch (see `Main sizes`_). The figures below are those of
run top_11, built on the partition of run part_06, which is 1,185.845 um
square. :doc:`floorplan_top` gives the same regions in more detail, and
:doc:`integration` the outline as the chip sees it.

==============  ==========================  ==========================  =========================================
region          x (um)                      y (um)                      holds
==============  ==========================  ==========================  =========================================
top column      0 to 519.84                 0 to 1,905.12               uplink and AHB-Lite port logic along the
                                                                        west edge, the two output buffers in the
                                                                        middle with a gap at the west edge center
                                                                        for the clock root and regional gates, and
                                                                        the framer, lane inputs, rate monitor and
                                                                        bridge in an east band that opens onto the
                                                                        north strip
south strip     519.84 to 5,442.24          0 to 37.80                  ADC input buffers, ``adc_clk`` root and
                                                                        trunk
partitions      from 559.68, pitch          37.80 to 1,223.645          ``u_partition0`` to ``u_partition3``, all
                1,225.44                                                R0 so that the ADC pins keep the channel
                                                                        order
channels        39.84 (column to                                        plain channels, no cells
                ``u_partition0``), 39.595
                between partitions
north strip     519.84 to 5,442.24          1,223.645 to 1,375.92       ``core_clk`` gated branches, lane streams,
                                                                        configuration bus, rate level, status and
                                                                        scan, with repeater rows
notch           519.84 to 5,442.24          1,375.92 to 1,905.12        outside the block
==============  ==========================  ==========================  =========================================

Main sizes
~~~~~~~~~~

The partition's utilization is the standard-cell area of its scan netlist
plus the SRAM area, over the core area, as the flow's floorplan counts it. The
starting utilization is 52%. The three SRAMs take
150,650 + 2 x 88,482 = 327,614 um². The flow sizes the square core from the
synthesized netlist as the square root of (cell area + 327,614 um²) / 0.52,
snapped to the site and row grid. With the 383,876 um² of cells that
:doc:`floorplan_partition` counts, that gives a core of 1,169.28 x 1,164.24 um
and a die of 1,185.845 um square (part_06).

The partitions must fit under the notch. The column is the notch's west
edge, 519.84 um, and the first partition starts one channel later at
559.68 um. The pitch is the partition and a 40 um channel, snapped down to
the 0.48 um site, 1,225.44 um. Four partitions and an east strip of at least
20 um must end at the notch's east end, the die's width:
559.68 + 3 x 1,225.44 + 1,185.845 + 20 = 5,441.845 um, within 5,442.24 um.
The south strip, a partition and a north strip of at least 150 um must end
below the notch: 37.80 + 1,185.845 + 150 = 1,373.645 um, below 1,375.92 um.
The outline script stops, and the floorplan check fails, when either sum is
over. The partition of run sign_05 is 1,185.815 um square, which leaves an
east strip of 20.425 um and a north strip of 152.305 um.

The notch's corners were set in release 3.0 from the first partition, as a
quarter of the bounding box. The notch spans the long leg's width of
5,442.24 - 519.84 = 4,922.40 um, and its height *h* solved
4,922.40 *h* = 0.25 x 5,442.24 x (1,375.92 + *h*), which gave 525.58 um and
a die height of 1,905.12 um once snapped up to a row. The notch is
4,922.40 x 529.20 um, 25.1% of the 5,442.24 x 1,905.12 um bounding box.

The column holds the two turned output buffers, 2 x 685.49 = 1,371 um of its
1,905.12 um, with a gap of 165 um around the west edge center for the clock
root. A turned buffer is 219.77 um wide, which leaves 129.60 um of the column
for the west port band and 170.47 um for the east band.

The north strip carries about 260 signal nets at its west end: the lane
streams (``4 * LANES`` x 18), the broadcast configuration write bus and the
four ``cfg_valid``, one configuration return bus (the partitions' read data
joined by an OR chain along the strip), rate level, status, restart,
the four gated clocks and resets, and the partition scan chains. The strip
runs east and west, so the nets use the horizontal layers Metal3 and Metal5,
each at a 0.42 um pitch. At 152.275 um that is 362 tracks on each, 724 in all,
and the nets take about 36% of them. The top's global route must show no
overflow and under 70% use of Metal3 and Metal5 in the strip.

The channels are at most 40 um wide, the specification's limit, and hold no
cells.

Inside a partition
~~~~~~~~~~~~~~~~~~

The burst buffer lies along the south edge with its pins facing north. The
ADC capture logic and the ADC pins sit beside it in the south-east corner. The
lane SRAMs stand on the west and east edges with their pins facing inward,
each next to its lane logic. The packer and all ports to the top are on the
north edge, with ``core_clk`` at the north edge center. ``adc_clk`` enters on
the south edge. All partition ports are registered inside the partition.

Pin sides
~~~~~~~~~

The west edge carries the uplink pins in its north part and the AHB-Lite pins
and ``irq`` in its south part, with ``core_clk``, ``link_clk`` and ``hclk`` at
its center. The south edge carries the ADC buses in channel order,
``adc_bus0`` at the west end, and ``adc_clk`` between channels 15 and 16 (the
channel between ``u_partition1`` and ``u_partition2``). The notch edges carry
no pins.

Clock tree
----------

``core_clk`` enters at the west edge center and reaches the four partitions
through a planned trunk: a port buffer, the regional gates at the root, and
four gated branches that run along the north strip, under the notch, to the
partition clock pins. ``adc_clk`` enters on the south edge and runs along the
south strip to the partitions. ``link_clk`` and ``hclk`` enter at the west
edge center and stay in the top. :doc:`clocking` gives the trunks as built,
derives the insertion and skew budgets, the trunk window and the regional
enable window from the specification's limits, and gives the measured latency
of every region.

Power
-----

The block runs from one supply. A partition's grid lies on Metal5 and
TopMetal1 over the whole partition, as the plan has it. The Metal1 rails
follow the rows, horizontal Metal5 straps (2.2 um wide, 75.6 um apart for
each net) lie each on a rail of its own net, and vertical TopMetal1 straps
(2.2 um, 75.6 um for each net) cross both and are the partition's supply
pins. The burst buffer keeps its denser Metal5 lines across its Metal4
straps, and the turned lane SRAMs' straps are joined to the TopMetal1 straps
that pass over them. A Metal5 line drawn across rails of both nets would lie
on the other net's via stacks to TopMetal1, which is why each strap keeps to
a rail of its own net (review row D1). The partition's static IR drop is
0.050% on VDD and 0.061% on VSS in run pdn_02, against its 1.0% share
below. :doc:`floorplan_partition` lists the shapes.

The top routes signals up to TopMetal1 and keeps TopMetal2 for power.
Horizontal TopMetal2 straps cross the partitions and are joined to their
TopMetal1 straps by vias. Supply enters at the TopMetal2 strap ends on the
block's edges, and sign-off is given those points as sources.

The static IR drop limit of 2% per rail is split between the levels, because
their drops add. The top may drop 1.0% from the strap ends to the partition
pins, and the partition 1.0% from its pins to its cells.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for over 50 um (the kit's rule TM2.bR). This holds for straps and rings, and
the project measures it on the layout.

Timing budgets
--------------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps. The block's port budgets are in :doc:`interface`,
and the partition's are derived in `Partition port budgets`_.

=========================================  ==========================================================
path                                       budget
=========================================  ==========================================================
lane SRAM read to capture flop             Of the 8.26 ns left after uncertainty, the 6.36 ns
                                           access with 5% derate (6.68 ns) leaves about 1.5 ns for
                                           wire, setup and skew. The capture flops sit within
                                           100 um of the pins.
burst buffer read to capture flop          The 6.56 ns access with derate (6.89 ns) leaves about
                                           1.35 ns, less with a heavy output load. Same rule.
output buffer read on ``link_clk``         6.56 ns of 12.5 ns, registered before the uplink output
                                           register.
SRAM input hold                            Address 0.85 ns and data and mask 1.07 ns at slow, 0.34
                                           and 0.44 ns at fast. Met with delay cells, about one
                                           ``sg13g2_dlygate4sd3_1`` on each address and data pin.
coder loop L2                              The whole period less uncertainty, about 7.3 ns of logic.
regional enable to gate                    About 3 ns (see :doc:`clocking`).
partition to top                           One register-to-register path from a partition port
                                           register to its port stage in the north strip above
                                           it. The stage's paths to the column, up to 4.5 mm of
                                           buffered Metal3 and Metal5, lie inside the top.
=========================================  ==========================================================

The SRAM access figures are from the macros' slow Liberty at light load.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and every
``core_clk`` port is one end of a register-to-register path to the top.
From release 4.0 the top's end of each of these paths is a register in the
partition's port stage (``cmp_partition_port``, ``g_port[p].u_port``),
which the flow places in the north strip directly above the partition's
north edge, where its ports are. Up to release 3.1 these registers sat in
the column, up to 4.5 mm from the pins of ``u_partition3``, and the top's
side of eight ``core_clk`` port groups took more than its budget (nine in
release 3.1, run sign_06; run sign_05 is in the table below). The stage is
the top's first register on the way in and its last on the way out, as
follows:

* ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are
  registered again after the bridge, on the ungated ``core_clk``, as the
  bridge's own registers are. The bridge holds the gate open with its
  pending flag from before ``cfg_valid`` until it has seen the answer, so
  the partition takes the delayed request on an edge that its gate passes.
* ``cfg_rvalid``, ``cfg_rdata``, ``status_busy`` and ``status_lost`` are
  registered once on the partition's gated clock.
* Each lane stream passes a two-entry skid buffer on the gated clock.
  ``lane_ready`` comes from the buffer's ready register, so no enable mask
  lies on the partition's side of the path.
* ``rate_level`` and ``restart`` come from copies of the level and restart
  registers, which add no edge. Synthesis would merge a copy with its
  original, so the RTL keeps both (``level_copy``, ``restart_copy``).

The masks against the gate enables and the OR chain of the answers now
follow the stages, inside the top, so the table's mask and OR chain terms
no longer lie on a partition port path. The wire term still stands for the
longest route the budget allows. The latencies that the stages add at the
top are given in :doc:`interface`.

The partition is timed alone, so its constraints give each port an input or
output delay that stands for the top's side of the path. The delay counts
from the mean clock arrival at the partition's registers, as sign-off's
``at_mean_arrival`` measures it, and it must cover everything on the top's
side that the partition alone can't see.

Clock variation on the trunk is one of those things. Alone, the partition's
reference is one of its own registers, so the 5% derates already act on its
own tree, late at the launch and early at the capture. Flat, a partition
register and a top register share only the ``core_clk`` port buffer, so the
trunk from the root to the partition pin is derated too, late for one of
the two registers and early for the other. The top's side of the budget
must therefore carry 10% of the trunk. In run sign_05 the trunk takes at
most 2.66 ns from the root to a partition pin at the slow corner (2.80 ns
as a late arrival, at ``u_partition2``), which gives 0.27 ns. This is the
part of the 0.4 ns of derate between launch and capture in :doc:`clocking`
that lies outside the partition. The flat path from
``u_clock_control.framer_enable`` to a ``lane_ready`` register of
``u_partition3`` carries 0.425 ns of derate between its clocks in sign_05,
of which the partition alone counts about 0.18 ns.

========================================  ==========  ==========
top side of a ``core_clk`` port (ns)      input       output
========================================  ==========  ==========
top register, clock to output             0.45
enable mask                               0.25
mask or read-data OR chain                            0.45
wire, 4.5 mm at 0.4 ns/mm                 1.80        1.80
top register setup                                    0.15
5% derate on the data path                0.13        0.12
port register skew                        0.35        0.35
5% derate on the trunk, both sides        0.27        0.27
sum                                       3.25        3.14
budget                                    3.3         3.3
========================================  ==========  ==========

The wire figure is an estimate for a repeated Metal3 line at the slow
corner. Both sums are rounded up to 3.3 ns. Of the 8.51 ns period, 0.26 ns
is setup uncertainty, so the partition keeps 4.95 ns for each port path.

``adc_bus`` and ``adc_rst_n`` have 10 ns of the 25 ns period at the top's
pins. The south strip adds the top's input buffer and up to 1.2 mm of
repeated wire (1.0 ns). The ``adc_clk`` trunk takes at most 1.11 ns from its
root to a partition pin in sign_05 (1.16 ns late), which adds 0.11 ns. The
sum of 11.11 ns is rounded up to 11.2 ns, and the partition keeps 13.05 ns
after the 0.75 ns of uncertainty.

The minimum delays are 0.0 ns, because an input may change at the clock
edge and the top's registers need no more than their own hold time. The
trunk term acts on hold as well, with 10% of the trunk at the fast corner
(0.11 ns for ``core_clk``, 0.05 ns for ``adc_clk``) and at the slow corner,
so the top's shortest path to or from a partition pin must be at least that
long. The ``adc_bus`` inputs fall short of it (see below), and their
minimum is therefore -0.1 ns.

The partition of releases 3.0 and 3.1 (runs sign_05 and sign_06) was built
with 3.0 ns for every ``core_clk`` port, 11.0 ns for the ADC inputs and
minima of 0.0 ns. From release 4.0 on, ``constraints/cmp_partition/func.sdc``
and the port entries of ``signoff/cmp_partition.toml`` carry the figures of
this section, and release 3.1 is built from its own release commit.

``make top-port-budget`` measures a layout against these budgets. It times
every partition port bit flat, over all four placements at sign-off's RC,
and on the partition alone with the partition's own constraints. The top's
side of a path is the budget in the partition's SDC, plus the partition's
slack alone, less the flat slack, so it includes the trunk term. Scan ports
carry no functional path, and ``status_pending`` and ``status_lost`` cross
into another clock under a delay bound, so none of them is measured here.
Run sign_05, worst bit over the four placements, in ns:

===============  ==========  =========  =========  ==================  ===========
port group       flat setup  top side   budget     partition slack at  hold margin
                 slack                             the new budget
===============  ==========  =========  =========  ==================  ===========
``core_rst_n``   +6.068      1.384      3.3        +4.151              +0.039
``restart``      +4.313      3.053      3.3        +4.066              +0.114
``lane_ready``   +1.524      5.796      3.3        +3.933              +0.081
``cfg_valid``    +4.875      1.952      3.3        +3.527              +0.098
``cfg_write``    +3.346      3.427      3.3        +3.473              +0.175
``cfg_addr``     +3.870      3.220      3.3        +3.434              +0.161
``cfg_wdata``    +3.086      3.865      3.3        +3.651              +0.169
``rate_level``   +3.507      3.721      3.3        +3.928              +0.198
``lane_data``    +2.841      3.053      3.3        +2.293              +0.009
``lane_valid``   +1.932      4.256      3.3        +2.888              +0.215
``cfg_rdata``    +0.629      6.954      3.3        +4.092              +0.486
``cfg_rvalid``   +0.081      7.265      3.3        +4.046              +0.533
``status_busy``  +1.596      5.899      3.3        +4.195              +0.435
``adc_rst_n``    +22.360     0.761      11.2       +11.921             +0.100
``adc_bus``      +12.451     11.076     11.2       +11.703             -0.032
===============  ==========  =========  =========  ==================  ===========

The hold margin is the flat hold slack less the partition's hold slack
alone, the lower of the two corners. It is what the top's shortest path
leaves above the 0.0 ns minimum after the trunk term.

Every path passes flat, and the partition's side meets the new budget on
every port. The top's side exceeds 3.3 ns on eight groups, all at
``u_partition3``, the farthest placement: the configuration return
(``cfg_rvalid`` 7.27 ns, ``cfg_rdata`` 6.95 ns, about 5 mm to the bridge)
and the handshakes that the top masks with the gate enables (``lane_ready``
5.80 ns, ``status_busy`` 5.90 ns, ``lane_valid`` 4.26 ns). They pass flat
because the partition takes only 0.8 to 2.1 ns of its 4.95 ns on those
ports. A partition that used its whole budget on ``cfg_rvalid`` would miss
flat by 3.96 ns, so the budget alone does not hold these paths, and the flat
timing check of ``make checks`` must pass on every layout. ``adc_bus``
shows the missing trunk term directly: its top side of 11.08 ns is over the
11.0 ns that the partition was built with, so an ADC path that passed the
partition alone at zero slack would miss flat by 0.08 ns. Its hold margin
is -0.032 ns at the slow corner and -0.016 ns at the fast corner, and flat
hold passes (+0.156 ns at the fast corner) only on the partition's own hold
margin.

The only crossings are these:

* the burst buffers (adc to core)
* the output buffer (core to link)
* the configuration and status bridge (hclk and core)
* the lost-count handshake and ``status_pending`` (adc to core)
* the four resets.

Pointers cross as Gray code through two-flop synchronizers. Synchronizers,
clock gates and SRAMs are wrapper modules. The four clocks are declared
asynchronous. A path between them either ends in a two-flop synchronizer or
carries data that a handshake holds stable until it is captured. The bits of
a Gray pointer must arrive within one period of the receiving clock of each
other, or the receiver could see two bits change at once, so the constraints
limit those paths with a datapath-only maximum delay.

Verification
------------

The rate bound of `Rate monitor`_ is covered by the rate-bound check
(``tb/cmp_rate_bound_check.sv``), which ``make rate-bound`` runs in every run
of the top-level testbench. It ``core_clk`` edges at the root, whether or not a partition's gate
passes them, from each crossing to the register that must follow it:

=========================  ====================================  ===============================
crossing                   counted from                          must follow within 6 edges
=========================  ====================================  ===============================
``occ`` up past a          the core edge of the framer write     every requantizer's level
``RATE_UP`` threshold                                            register
``occ`` down past a        the link edge that moved the read     every requantizer's level
``RATE_DOWN`` threshold    pointer                               register
burst-buffer occupancy     the core edge that moved the          that partition's ``fill_level``
past a fill threshold      core-side occupancy
=========================  ====================================  ===============================

A rising crossing must bring the level to the threshold's level or above it,
and a falling one below it. Output-buffer crossings count only while
``CTRL.level_force`` is 0, the thresholds are unchanged, each ``RATE_DOWN``
threshold is at most its ``RATE_UP`` threshold and the ``RATE_DOWN``
thresholds rise with the level, and neither side of the output buffer is in
reset. The plusarg ``+rate_bound=N`` sets another bound.

At the end of every run the check prints the worst count of the output-buffer
crossings and of the fill crossings against the bound, with the margin (the
bound less the worst count), and ``tb/run_probed.py`` prints the worst over
all runs. A read crossing that takes the whole bound in simulation is an
error, because the bound's last edge is kept for a synchronizer that resolves
late (see below), so the margin must be at least 1. ``make
rate-bound-bad-input`` shows the check failing at a bound of 4, and failing
on the margin at a bound of 5 in the ``backpressure_lane_sweep`` run, whose
read crossings take 5 edges.

The rate monitor's registered compares are also proved equal to the rule of
`Rate monitor`_: ``make rate-monitor-proof`` runs a k-induction proof
(SymbiYosys, smtbmc on z3, ``tb/formal/rate_monitor_proof.sby``) that the
level register, its next value and the thresholds equal those of the rule
computed straight from the pointers, on every cycle after reset, for any
writes, gate passes, resets and thresholds, with the synchronized read
pointer keeping its value or taking the next Gray code, or cleared by its
reset. ``make rate-monitor-proof-bad-input`` lets the read pointer take any
value and shows the proof failing with a counterexample. The bench's rate
check (``cmp_rate_check``) asserts the read pointer's step in every run.

The check reads these registers through probes that it binds into
``cmp_rate_monitor``, ``cmp_output_buffer``, ``cmp_requantizer`` and
``cmp_fill_level``. Sign-off's bench may not reach inside the design, so the
bench instantiates the check only when ``RATE_BOUND_CHECK`` is defined, and
``tb/run_probed.py`` builds sign-off's bench again with it and runs all
twelve runs. Sign-off's own bench, RTL and gate-level runs leave the check
out: in a gate-level netlist the flattened modules leave only the
fill-level crossings to check. In simulation the first synchronizer stage always takes a new read
pointer on the first core edge after ``t0``, so a read crossing arrives on
the 5th edge. The 6th edge of the bound covers a first stage that resolves an
edge late, which simulation does not show.

Two more checks are bound in the same way and run over every run. The lane
hold check (``tb/cmp_lane_hold_check.sv``, in ``make port-stages``) samples
each partition's ports on its own clock and fails when a word moves in a
cycle with ``restart`` high or ``core_rst_n`` low, or when the first word to
move after one is not a restart packet's header. The clear-bit check
(``tb/cmp_lost_clear_check.sv``, ``make lost-clear``) fails when the clear
bit that the adc side reads changes while the adc side's request is high.
Their bad inputs (``make port-stages-bad-input``, ``make
lost-clear-bad-input``) show each failing.

The RTL assertion ``cmp_rate_check`` checks the top's part of the path in
every RTL run. The level register and every partition's ``rate_level`` port
must follow a crossing seen at the second synchronizer stage on the next
core edge.

Size
----

The planned size is the specification's estimate, and it stays the plan:
about 17,000 cells in a partition, 12,000 in the top's own logic and 80,000
in the block, with 14 SRAMs. The measured counts stand beside it. They are
the cells of the synthesized netlist that sign-off reads (Yosys, flat, abc
mapping to the slow library, SRAMs as black boxes, ``LANES = 2``), from runs
part_06 and top_11.

=====================================  ==========  ===========  ======
level                                  planned     synthesized  SRAMs
=====================================  ==========  ===========  ======
``cmp_partition``                      17,000      19,124       3
``iquique_cmp``, own logic             12,000      4,120        2
block, four partitions and the top     80,000      80,616       14
=====================================  ==========  ===========  ======

The cell limit in each level's locked sign-off limits (34,000 for
``cmp_partition`` and 24,000 for ``iquique_cmp``) is a ceiling at twice that
level's estimate. It is set that high on purpose, because synthesis settings
alone move the count by half, and it is not the planned size.

``LANES`` was set from the first synthesis of the full RTL, before the RTL
freeze, which gave 18,512 cells a partition. Each coder lane took 5,200 to
5,600 of them. A third lane would add about 5,400 cells to each partition,
which gives about 24,000 cells a partition, about 100,000 in all and 18
SRAMs, so ``LANES = 2`` is kept.

Verification
------------

The top-level testbench (``tb/iquique_cmp_tb.sv``) drives the four ADC buses
and an AHB-Lite master, and checks every uplink word against the formats in
:doc:`interface` with a stream monitor. The model cases come from
``model/gen_cases.py`` and are compared word for word. You choose a run with
``+test=NAME``. A run starts from power-on, and some runs go on with directed
cases, each of which takes every domain through reset again first. Every run
ends with ``BENCH PASS`` or ``BENCH FAIL``. The partition's sign-off runs
the same testbench, with ``u_partition0`` as the instance under test.

============================  =========================================  ==============================================
run                           main case                                  directed cases after it
============================  =========================================  ==============================================
``workload``                  model vectors at full occupancy, with the
                              throughput figures
``occupancy``                 100 us each of a word every second cycle
                              and of random 25%, 50% and 75% occupancy,
                              each with ``lost_samples`` 0 and its uplink
                              use
``fixed_l0``                  model case at level 0                      ``word_ends``: 24 one-word segments at charge
                                                                         0, 1,024 cycles apart so that each starts a
                                                                         position event, then a full-rate burst
``fixed_l3``                  model case at level 3                      ``long_count``: 372,000 full-scale words into
                                                                         partition 0, bins counters past bit 20
``gaps_l1_same_context``      model case with gaps at level 1, then      ``segments``: 40 short segments, then even
                              model case at level 2 with back-to-back    channels at charge 0
                              bins on one context
``gating``                    model cases while ``gate_auto`` toggles    ``idle_gates``: core side out of reset with
                                                                         ``adc_rst_n`` held, idle status, wait states
                                                                         with the gates closing and held open;
                                                                         ``busy_sweep``: one word into idle partition
                                                                         0 and a status read at each core-cycle
                                                                         offset from it (see below)
``levels``                    rate level against low thresholds          ``fill``: burst buffers filled behind
                                                                         restarts, drained, lost count cleared;
                                                                         ``link_gate``: six link resets with the
                                                                         framer's gate closed and the write pointer
                                                                         at 768 or more
``resets_alone``              each reset alone in traffic                the reset sweeps (see `Reset cases`_)
``resets_together``           all four resets together, six times        ``restart_cut``: ``CTRL.restart`` in
                                                                         traffic, eight times; ``lane_hold``: 24
                                                                         restarts and 8 core resets landing inside
                                                                         lane packets
``config``                    registers, sizes, unmapped addresses,      ``halves``: samples read past bit 16, read
                              counters                                   through its latched high half;
                                                                         ``access_phases``: top and partition
                                                                         accesses at every eighth of the core period
                                                                         (see below)
``lost_clear_window``         lost count, IRQ and the clear, then        ``clear_gates``: a counter clear with two
                              ``hresetn`` across a clear's window,       gates held open and two free to close,
                              clears in continuous loss and with         then ``hresetn``; ``clear_reset_sweep``:
                              ``adc_clk`` slowed                         ``core_rst_n`` at 45 offsets into a clear's
                                                                         write
``backpressure_lane_sweep``   ``link_clk`` at 2 MHz, full output         ``lane_sweep``: a model case and random
                              buffer                                     traffic behind a full output buffer, link
                                                                         holds swept against ``core_clk`` (see
                                                                         below)
============================  =========================================  ==============================================

The ``gaps_l1_same_context`` and ``lost_clear_window`` runs hold every
check of the runs that earlier releases ran apart. The partition's sign-off
runs ``gaps_l1_same_context`` too, and keeps ``lost`` and ``backpressure``
as runs of their own. The clear-window part puts an
``hresetn`` at every core edge from 0 to 50 after the write of a clear to an
idle partition whose gate may close, checks ``IRQ_STATUS`` against the
losses after each, and times the report of a loss after the clear against
the window. It also writes clears during continuous loss, a second clear
inside the window, a write of 0xFFFE to 0x050, and clears with ``adc_clk``
slowed to a 10 us period, under which no handshake can finish inside the
window. ``clear_gates`` expects ``IRQ_STATUS`` 0x00.

The ``busy_sweep`` case holds ``status_busy`` to its definition in
:doc:`interface` in every cycle. A single word goes into idle partition 0,
whose gate ``CTRL.gate_auto`` holds open, and a read of its status register
follows at an offset that the testbench counts in ``core_clk`` edges from the
word's burst-buffer write (the second ``adc_clk`` edge after the word is
driven) to the read's request (the ``hclk`` edge after its address phase).
With the gate open, every read takes the same number of core edges, so the
offset alone decides which cycle of ``status_busy`` the read samples. The case
repeats the word at shifted times until each offset from -8 to 6 has been
read. Once an offset reads busy, no later offset may read idle, because the
word is in flight from the moment the partition first reports it until its
lanes end the segment after ``IDLE_FLUSH`` idle cycles.

Every core-domain access of every run is held to the wait-state bounds of the
interface's step table, the bound for an access alone or the one for an
access directly after another core-domain access. An access counts as alone
when its request rises after the previous acknowledge can have been seen low
by the table's maxima. The access timing (``tb/cmp_access_timing.sv``)
watches the AHB ports and ``core_clk`` only. It also predicts the exact wait
states of an access alone from the core edges that follow its request, with
the steps that a simulation takes: two edges for each synchronizer, and two
edges for the pending flag and ``cfg_valid`` while ``CTRL.gate_auto`` holds
the partition's gate open. The core side then takes 4 edges for a top
register and 10 for a partition register, and a partition whose gate may
close may take one more. Accesses within 2 us of a core or hclk reset, and
requests within 20 ps of a core edge, are held to the bound only. The
``access_phases`` case reads and writes ``RATE_UP``, a partition's status
register and its read-only lost count, alone and back to back, until each of
the four kinds has been timed exactly with its request in every eighth of
the core period, and prints the wait states that it found. The plusarg
``+wait_bounds=TOP,PARTITION`` sets other bounds for an access alone, and
``+port_stage_edges=0`` gives release 3.1's steps.

The ``lane_sweep`` case fills the output buffer while the link clock is
held, so that the back pressure reaches the lanes. It first plays the
``fixed_l3`` model case behind a buffer filled with random words, releasing
the link for 1 to 9 link cycles at a time, each release starting a swept
seventh of the core period after a core edge, while ``CTRL.gate_auto``
toggles. The monitor takes the case's streams from the first word after the
filling words, and they must match the model word for word. It then runs
120 us of random traffic behind a full buffer with releases of up to 37
cycles, the forced level and the gates toggling, each partition's words
paused in turn so that its gate may close, and phases of sparse words with
short holds. Every sample must be read or counted lost, and every word
written must leave the uplink in its stream's format.

The port-stage check (``tb/cmp_port_stage_check.sv``, ``make port-stages``)
places probes on the pins of every ``cmp_partition`` and on the handshake of
every top lane input (``g_lane[s].u_lane_input``), using port names only.
On every ``core_clk`` edge it holds each stream to these rules:

* a word that the lane input takes was handed over by the partition (with
  ``lane_valid`` and ``lane_ready`` high on an edge of its gated clock), it
  is the oldest word not yet taken, unchanged, and it left the partition at
  least one core edge earlier;
* a word waiting in the stage is taken on the first edge on which the lane
  input is ready and both gates pass the edge;
* ``lane_ready`` is high whenever the stage held fewer than two words after
  the partition's last edge, and the stage never holds more than two;
* the stage empties on an edge on which the partition sees its core reset or
  ``restart``;
* a word is not held in the stage for 512 core edges while the lane input is
  ready and the partition's gate is closed.

At each partition's pins it also checks that ``cfg_rvalid`` follows
``cfg_valid`` by exactly two edges of the gated clock and that ``cfg_rdata``
is 0 otherwise. For a partition access alone with its gate held open, the
access timing then splits the core side at the pins: ``cfg_valid`` must
reach the partition's input register on the 7th core edge after the
request, and the wait states must follow from an acknowledge one core edge
after ``cfg_rvalid`` is taken from the pins. At the end of ``lane_sweep``
each of the stage's twelve states (0, 1 or 2 words held, a word offered or
not, the lane input ready or not) must have been seen on some stream, and
the check prints for every stream the words followed, their latency in core
edges, and the back pressure by the run of words before it and by its
length. ``make port-stages-bad-input`` shows the checks failing with a
stage of two edges, an answer after three and wait-state bounds of 4 and 6.

Reset cases
~~~~~~~~~~~

Every reset below is held for the minimum length of 400 ns. A sweep steps
the reset pin one cycle of the reset's own clock at a time across a window
that holds the whole transfer, and starts at an event that the testbench
controls: the address phase of an access, an ADC word that it drives, or the
release of the reset before. The window opens early by the reset's
synchronizer and stage registers, so that the reset reaches the logic on both
sides of the crossing in each cycle of the transfer. The output-buffer window
is placed from the time between an ADC word and its first uplink word, which
the sweep measures twice beforehand and requires to repeat. A reset of a
domain that a transfer does not touch is not swept, because that transfer
has no logic in the domain.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - case
     - run
     - checked against :doc:`interface`
   * - Each reset alone in traffic, three times each, at offsets inside a
       cycle of its own clock
     - ``resets_alone``
     - ERROR for core-domain addresses during a core reset and OKAY for hclk
       registers, restart packets after a core or link reset, no lost or
       twice-read sample and a new timestamp after an adc reset, a write cut
       by ``hresetn`` lands whole or not at all
   * - ``hresetn`` in each hclk cycle of the bridge handshake, for a top
       register write and a partition register write
     - ``resets_alone``
     - the write lands whole or not at all, core-domain registers keep their
       values, hclk registers reset, ``STATUS.core_in_reset`` stays 0
   * - ``core_rst_n`` in each core cycle of the bridge handshake, for a top
       register read and a partition register read
     - ``resets_alone``
     - a read answered OKAY returns the register's value, registers reset
   * - ``adc_rst_n`` in each adc cycle around a burst-buffer pointer step
     - ``resets_alone``
     - the word is read at most once, the next word exactly once with a
       timestamp counted from the end of the reset, lost count 0
   * - ``core_rst_n`` in each core cycle around a burst-buffer pointer step
     - ``resets_alone``
     - no word from before the reset is read after it, the lost count grows
       by 0 or 2, the next word is read exactly once, every stream restarts
   * - ``link_rst_n`` in each link cycle around an output-buffer pointer step
     - ``resets_alone``
     - no uplink word from 200 ns into the reset, ``occ`` 0 during the reset,
       every stream restarts, each word written afterwards is sent once
   * - ``core_rst_n`` in each core cycle around an output-buffer pointer step
     - ``resets_alone``
     - as for the link reset, and the words-written count matches the uplink
   * - ``core_rst_n`` in each core cycle of the first lost-count handshake
       after a core reset
     - ``resets_alone``
     - the lost count equals the words dropped while the burst buffer's
       write port was closed
   * - ``adc_rst_n`` in each adc cycle of the first lost-count handshake
       after a core reset
     - ``resets_alone``
     - during the reset the count is the last one carried or 0, after it 0
   * - ``adc_rst_n`` with idle partitions and every gate held open by
       ``gate_auto``
     - ``resets_alone``
     - the lost count of every partition returns to 0
   * - AHB access in the first hclk cycle after ``hresetn`` ends
     - ``resets_alone``, in every ``hresetn`` case
     - OKAY with the values kept through the reset
   * - AHB access in the first hclk cycle after ``core_rst_n`` ends
     - ``resets_alone``, in the bridge, burst-buffer and output-buffer sweeps
     - ERROR and no effect while ``STATUS.core_in_reset`` reads 1, full
       effect once it reads 0
   * - AHB access in the first hclk cycle after ``adc_rst_n`` ends
     - ``resets_alone``, burst-buffer and lost-count sweeps
     - OKAY, lost count 0 or the last one carried
   * - AHB access in the first hclk cycle after ``link_rst_n`` ends
     - ``resets_alone``, output-buffer sweep
     - OKAY, ``occ`` 0
   * - All four resets together from a random traffic and access state, six
       times across an adc cycle
     - ``resets_together``
     - known control outputs, ID, lost count 0 and CTRL at reset, then a
       model case compared word for word
   * - ``hresetn`` after a counter clear, with the gates of partitions 0 and
       1 held open by ``gate_auto`` and those of the idle partitions 2 and 3
       closing
     - ``lost`` (``clear_gates``)
     - ``IRQ_STATUS`` reads 0x00 in release 3.1, since the clear window
       holds every gate open until ``status_lost`` has fallen (release 3.0
       read 0x0C, the flag still high behind the closed gates)
   * - ``hresetn`` at each core edge from 0 to 50 after the write of a
       clear to an idle partition whose gate may close (release 3.1)
     - ``clear_window``
     - ``IRQ_STATUS`` holds exactly the partitions not yet cleared
   * - Core, link and hclk resets released with ``adc_rst_n`` still held
     - ``gating`` (``idle_gates``)
     - lost count 0 before the first adc cycle
   * - ``link_rst_n`` with the output buffer empty, the framer's gate
       closed and the write pointer at 768 or more, six times across a link
       cycle
     - ``levels`` (``link_gate``)
     - ``occ`` 0 and level 0 during the reset, and ``IRQ_STATUS[4]`` clear
       and ``irq`` low from the reset until 2 us after it ends (in the
       rate-bound build also no requantizer at level 3)

The bridge's answer register keeps its value through a core reset. When the
core side raises its acknowledge on the edge at which the synchronized core
reset goes low, the acknowledge is high for one core cycle, which the hclk
synchronizer can still catch, and the read then returns the value that the
register held when the read was executed (see the interface's table of
cases). The bridge sweep of ``resets_alone`` steps ``core_rst_n`` across
that edge.
