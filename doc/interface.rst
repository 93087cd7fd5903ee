Iquique-CMP interface
=====================

This document gives what you see at the ports and registers of
``iquique_cmp`` and ``cmp_partition``. The function behind them is in
:doc:`specification`. Where two requests can meet on one address or resource,
the outcome is given in `Requests that meet`_.

Top ports
---------

=====================  =====  ========  ===========================================
port                   dir    clock     use
=====================  =====  ========  ===========================================
core_clk               in               117.5 MHz core clock
adc_clk                in               40 MHz ADC clock
link_clk               in               80 MHz uplink clock
hclk                   in               50 MHz AHB-Lite clock
core_rst_n             in     async     core reset, active low
adc_rst_n              in     async     ADC reset, active low
link_rst_n             in     async     link reset, active low
hresetn                in     async     AHB reset, active low
adc_bus0..3[22:0]      in     adc_clk   ``{valid, slot[1:0], sample_odd, sample_even}``
uplink_data[15:0]      out    link_clk  uplink word
uplink_valid           out    link_clk  uplink word valid
HSEL                   in     hclk      AHB-Lite slave select
HADDR[11:0]            in     hclk      address
HTRANS[1:0]            in     hclk      transfer type
HWRITE                 in     hclk      1 for a write
HSIZE[2:0]             in     hclk      transfer size, only 2 (word) is supported
HBURST[2:0]            in     hclk      burst type
HPROT[3:0]             in     hclk      protection
HMASTLOCK              in     hclk      locked transfer
HWDATA[31:0]           in     hclk      write data
HREADY                 in     hclk      previous transfer complete
HREADYOUT              out    hclk      transfer done
HRESP                  out    hclk      0 OKAY, 1 ERROR
HRDATA[31:0]           out    hclk      read data
irq                    out    hclk      interrupt, active high
scan_en                in     shift     scan shift enable
test_mode              in     static    test mode
scan_in[19:0]          in     shift     chains 0-15 go through partition p chains
                                        4p..4p+3, 16 core, 17 adc, 18 link, 19 hclk
scan_out[19:0]         out    shift     chain outputs
=====================  =====  ========  ===========================================

Port timing
~~~~~~~~~~~

Inputs are driven by ``sg13g2_buf_4``. Outputs load 10 fF except the uplink.

=====================  ======  =================================  ========
ports                  mode    budget                             load
=====================  ======  =================================  ========
``adc_bus*``           func    input delay 10 ns of 25 ns         
``uplink_*``           func    output delay 6 ns of 12.5 ns       20 fF
``H*``, ``irq``        func    input and output delay 9 ns of     10 fF
                               20 ns
every port             shift   input and output delay 10 ns of    10 fF
                               40 ns
=====================  ======  =================================  ========

Partition ports
---------------

=======================  =====  ========  ===========================================
port                     dir    clock     use
=======================  =====  ========  ===========================================
core_clk                 in               gated core clock from the top
adc_clk                  in               ADC clock
core_rst_n               in     core_clk  synchronous core reset, active low
adc_rst_n                in     adc_clk   synchronous ADC reset, active low
restart                  in     core_clk  one-cycle restart request
adc_bus[22:0]            in     adc_clk   ADC word
lane_data[LANES*16-1:0]  out    core_clk  lane stream words
lane_valid[LANES-1:0]    out    core_clk  lane stream valid
lane_ready[LANES-1:0]    in     core_clk  lane stream ready
cfg_valid                in     core_clk  configuration request
cfg_write                in     core_clk  1 for a write
cfg_addr[9:0]            in     core_clk  register address
cfg_wdata[15:0]          in     core_clk  write data
cfg_rdata[15:0]          out    core_clk  read data, 0 unless answering
cfg_rvalid               out    core_clk  answer, two cycles after the request
rate_level[1:0]          in     core_clk  rate level from the top
status_busy              out    core_clk  partition has work in flight
status_lost              out    core_clk  a sample was lost since the last clear
status_pending           out    adc_clk   burst buffer not empty, as the ADC side sees it
scan_en                  in     shift     scan shift enable
test_mode                in     static    test mode
scan_in[3:0]             in     shift     chains 0-2 ``core_clk``, 3 ``adc_clk``
scan_out[3:0]            out    shift     chain outputs
=======================  =====  ========  ===========================================

The configuration write signals (``cfg_write``, ``cfg_addr``, ``cfg_wdata``)
are broadcast to all four partitions, with one ``cfg_valid`` each. The four
``cfg_rdata`` and ``cfg_rvalid`` are ORed together in the top.

Port stages
~~~~~~~~~~~

The top's first register of every ``core_clk`` path to and from a partition
sits in that partition's port stage (``cmp_partition_port``, instance
``g_port[p].u_port``), which is placed in the north strip directly above the
partition. What the partition sees at its ports does not change. Between
the partition and the rest of the top the stages add these core edges:

=================================  ==================================  ==============  =====
path                               stage                               clock           edges
=================================  ==================================  ==============  =====
``cfg_valid``, ``cfg_write``,      request stage, after the bridge     ``core_clk``    1
``cfg_addr``, ``cfg_wdata``
``cfg_rvalid``, ``cfg_rdata``      return stage, before the OR chain   gated           1
lane word to the lane input        two-entry skid buffer per stream    gated           1
``status_busy`` to the gate        status stage                        gated           1
enable
``status_lost`` to the clear       status stage                        gated           1
window and ``IRQ_STATUS``
``rate_level``                     copy of the level register          ``core_clk``    0
``restart``                        copy of the restart register        ``core_clk``    0
=================================  ==================================  ==============  =====

A gated stage runs on the partition's own gated ``core_clk``, so it passes
the same edges as the partition. The resets and ``status_pending`` are not
staged. A partition register access therefore takes two core edges more
than in release 3.1 (see `AHB-Lite register map`_ for the wait states).

A lane stage passes one word per edge on each stream under any pattern of
back pressure, and never loses, repeats or reorders a word. It empties on
the partition's core reset and on every restart, so no lane word from
before a restart reaches the lane inputs. A word held in a lane stage counts
as work in flight, and the partition's gate stays open until the lane input
has taken it.

ADC bus
-------

======  ===============  ==================================================
bits    field            meaning
======  ===============  ==================================================
22      ``valid``        the word is a sample pair
21:20   ``slot``         channel pair, channels ``2*slot`` and ``2*slot+1``
19:10   ``sample_odd``   charge of channel ``2*slot+1``
9:0     ``sample_even``  charge of channel ``2*slot``
======  ===============  ==================================================

``adc_busN`` feeds ``u_partitionN``, which holds channels ``8N`` to ``8N+7``.

Lane stream
-----------

A word moves on ``lane_data`` in a cycle in which ``lane_valid`` and
``lane_ready`` are both high. Once ``lane_valid`` is high, it and
``lane_data`` hold until the word moves, unless a restart or a core reset
drops the word. Samples are handed to the lanes in order, so a lane whose
``lane_ready`` stays low stops every lane of its partition once its packer is
full.

The stream is a sequence of lane packets.

======  =======================================================================  =========================================
word    content                                                                  present
======  =======================================================================  =========================================
header  ``{restart, level_event, position_event, segment_end, 7'd0, n[4:0]}``    always
ext0    ``{level[1:0], slot[1:0], seq[11:0]}``                                   if any flag is set
ext1    ``{6'd0, timestamp[9:0]}``                                               if ``restart`` or ``position_event``
data    ``n`` coded words (0 to 16)                                              if ``n`` is not 0
======  =======================================================================  =========================================

The flags mean:

* ``restart``: first packet of the lane after a restart, sent with the lane's
  first sample, whose ``seq`` is the lane index.
* ``level_event``: the lane's samples from ``seq`` on use ``level``. The first
  sample of a lane after a restart or a segment end always carries one.
* ``position_event``: the sample ``seq`` belongs to a word with ``slot`` and
  ``timestamp`` that starts a position event: the first word after a
  restart (with ``LANES = 3`` the first two), a word whose slot does not
  follow, a step of 0 (1,024 cycles), or a gap outside gap mode. Both
  samples of the word carry it. In gap mode the step of each word without
  a position event is coded in the data words as gap bins, as the
  specification's word placement and binarizer give.
* ``segment_end``: the data words of this packet end the segment. ``seq`` is
  the sequence number of the lane's next sample (the last one plus
  ``LANES``), and ``level`` and ``slot`` are 0.

There are three kinds of packet:

==============  ===================================================  ============
kind            flags                                                ``n``
==============  ===================================================  ============
event packet    ``restart``, ``level_event`` or ``position_event``   0
                set, ``segment_end`` clear
data packet     none                                                 16
end packet      ``segment_end`` only                                 0 to 15
==============  ===================================================  ============

An event packet is sent for every sample that carries an event, before the
first data word that holds a bit of that sample. A data packet is sent as soon
as 16 final words are waiting, so an end packet carries the 0 to 15 words that
remain. The last data word of a segment is padded with zeros, and a stuffed
bit left alone at the end of a flush is sent as a padded ``16'h0000`` word.
A lane with no sample since its restart or its last segment end sends no end
packet. Data words are sent only when final, that is
once no carry can reach them.

Event packets and end packets leave a lane in sample order, and data words
leave in the order of the coded stream. The position of event packets among
data packets depends on timing and is free, so a decoder collects the events
of all lanes of a partition and places them by ``seq``.

Uplink
------

The framer writes each lane packet into the output buffer behind a framer
header:

=============  ================================================
16-bit word    content
=============  ================================================
framer header  ``{4'b1010, stream[3:0], len[7:0]}``
lane packet    ``len`` words: header, extension and data words
pad            ``16'h0000`` if the packet leaves an odd count
=============  ================================================

``stream`` is ``partition * LANES + lane``. 16-bit words are paired into
32-bit output-buffer words, the first in bits 31:16. A reader skips
``16'h0000`` between packets, which is never a framer header.

When ``CTRL.restart`` cuts a lane packet short, the framer fills the rest of
the ``len`` words that it has announced with ``16'h0000``, so the uplink keeps
its frame boundaries. A core or link reset can stop the uplink inside a
frame. The first word after the reset is a framer header, and a reader starts
again there.

The uplink sends bits 31:16 and then bits 15:0 of each output-buffer word on
``uplink_data``, with ``uplink_valid`` high, in the order the words were
written. With the buffer empty it drives ``uplink_valid = 0`` and
``uplink_data = 0``.

Partition configuration bus
---------------------------

``cfg_valid`` is a one-cycle request. The partition answers every request,
read or write, with a one-cycle ``cfg_rvalid`` exactly two cycles later, with
``cfg_rdata`` the register's value (0 for a write). Both are 0 otherwise.

=========  ======  ==================================================
cfg_addr   access  register
=========  ======  ==================================================
0x000-03F  RW      breakpoint ``bp[addr[5:4]][addr[3:0]]``, bits 9:0
0x040      RO      lost-sample count (snapshot through a handshake)
0x041      RO      samples read, bits 15:0 (reading it latches 0x042)
0x042      RO      samples read, bits 31:16 (latched)
0x043      RO      lane 0 bins coded, bits 15:0 (latches 0x044)
0x044      RO      lane 0 bins coded, bits 31:16
0x045      RO      lane 0 cycles with a bin waiting, bits 15:0 (latches 0x046)
0x046      RO      lane 0 cycles with a bin waiting, bits 31:16
0x047-04A  RO      the same for lane 1
0x04B-04E  RO      the same for lane 2
0x04F      RO      status ``{busy, 7'd0, fill_level[1:0], level[1:0], 4'd0}``
0x050      WO      write 1 to bit 0 to clear the counters and the lost count
=========  ======  ==================================================

Writes to read-only registers have no effect. 0x050 and the registers of a
lane that is not built read 0. The breakpoint reset values are given with the
requantizer in :doc:`specification`.

The counters are 32 bits and wrap. The samples-read counter grows by 2 for
every word read from the burst buffer. A lane's bins-coded counter grows by
one for every bin that the lane codes, and its bins-waiting counter for every
cycle in which a bin waits to be coded, whether or not it is coded in that
cycle. Neither counts the two flush steps of a segment end or the context
initialization after a restart. Writing 1 to bit 0 of 0x050 clears the
counters, their latched high halves and the lost count. An event in the cycle
of the clear is counted after it.

In 0x04F, ``busy`` is ``status_busy`` and ``level`` is the requantizer's level
register, which follows ``rate_level`` one edge behind the partition's input
register. The level used for a word, ``max(rate_level, fill_level)``, is not
shown.

The lost count (see the ADC capture in :doc:`specification`) reaches the core
domain as a snapshot through a four-phase handshake. Its adc side runs on
``adc_clk`` and its core side on the partition's gated ``core_clk``, so the
handshake runs without pause while the partition's gate is open and stops
while the gate is closed. Each request carries any clear written since the
request before it. The adc side then clears its count and ``status_lost``
and answers 0, so losses before that point are cleared with the count.

The partition's ``status_lost`` port is the adc side's flag taken through
two flops on the gated ``core_clk``, so it follows a clear only on edges that
the gate passes. In release 3.1 the top holds the partition's gate open for
40 core cycles after a clear, and ``status_lost`` falls within that window
whatever ``CTRL.gate_auto`` allows (see `Counter clear and the lost flag`_).

Counter clear and the lost flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Call C0 the ``core_clk`` edge on which the partition takes the
``cfg_valid`` that carries a clear (a write of 1 to bit 0 of 0x050). The
top's clear window for that partition starts on C0 and lasts 40 core cycles,
so it covers the edges C0+1 to C0+40. During the window:

* the partition's gate is held open, so its core side runs the lost-count
  handshake without pause;
* the flag that the ``IRQ_STATUS`` logic sees for that partition reads 0.

From C0+41 on, that flag follows the partition's ``status_lost`` again,
two core edges behind it (the port's status stage and the window's own
register). A clear written again during the window restarts it.

``status_lost`` falls no later than core edge C0+35, unless a sample is
lost after the clear. The bound is the handshake's round trip with every
crossing into ``adc_clk`` waiting a full period for its first edge. In the
worst case a request without the clear is launched on C0+1, when the clear
is already pending. That request must finish its four phases, which takes
at most 6 ``adc_clk`` periods and 6 core cycles (each crossing into
``adc_clk`` up to 3 periods, each crossing back up to 3 core cycles),
before the request that carries the clear is launched. That request reaches
the adc side within 3 ``adc_clk`` periods, where the count and the flag are
cleared, and the flag takes 2 core cycles to come back::

    C0 + 1 cycle + (6 + 3) x 25 ns + (6 + 2) x 8.51 ns = C0 + 301.6 ns = C0 + 35.4 cycles

The port's status stage takes the flag one core edge later, by C0+36
(36.4 cycles), and the window holds the partition's gate open until that
edge has passed. The window of 40 cycles leaves 3.6 cycles of the bound
unused (4.6 in release 3.1, which had no port stage).

A sample counts as lost after the clear when it is dropped on or after the
``adc_clk`` edge on which the clear reaches the adc side (a drop on that
edge counts, as in the ADC capture). Such a loss sets the partition's
``IRQ_STATUS`` bit by the third ``hclk`` edge after core edge C0+41. A
later loss reaches the window's register on the 4th core edge after the adc
side sets the flag (the partition's synchronizer, the port stage and the
register itself) and sets the bit by the third ``hclk`` edge after that. No ``IRQ_STATUS`` bit is set for a
partition unless a sample is lost after its last clear that took effect.
This holds for an ``hresetn`` at any cycle after the write of the clear has
completed, because the clear window runs on ``core_clk`` and an
``hresetn`` does not reset it.

A clear meets a loss or a core reset as follows:

* A sample lost before the clear reaches the adc side is cleared with the
  count. Its ``IRQ_STATUS`` bit is set when the partition's ``status_lost``
  rose on core edge C0-5 or earlier. When it rose on C0-4 or C0-3, the flag
  is high for only one or two core cycles before the window, and the bit
  may or may not be set, depending on the ``hclk`` phase. When it rose on
  C0-2 or later, the bit is not set. These edges are one earlier than in
  release 3.1, because of the port's status stage.
* A core reset before the request that carries the clear reaches the adc
  side (up to about C0+25) cancels the clear (see `Requests that meet`_).
  The count and the flag then keep their values, 0x040 reads the
  count after the restart, and a flag that is high sets the bit once the
  window ends.

Release 3.0 behaviour. Release 3.0 had no clear window. An idle partition
whose gate could close answered the clear and closed its gate before the
request that carries the clear could cross into ``adc_clk`` and back, so
its ``status_lost`` stayed high with the count at 0 until the gate next
opened. An ``hresetn`` in that time set the partition's ``IRQ_STATUS`` bit
with nothing lost after the clear.

While the gate is open, a read of 0x040 returns the snapshot that the
handshake last carried, which follows the count by up to one handshake.
While the gate is closed, a read returns the count that holds when the read
arrives, for these reasons:

* The gate closes only when the partition is idle, and a sample is lost only
  while the burst buffer is full. The buffer then takes at least 512 core
  cycles to drain, so the handshake has carried the final count before the
  gate closes. With the gate closed no sample arrives to change the count.
* An adc reset clears the count, and the snapshot reads 0 on every edge on
  which the partition's core side sees the adc side in reset. The reset holds
  the gate open while the adc reset pin is low and for 16 cycles after it,
  so the core side sees it. A read after an adc reset therefore never returns
  a count from before the reset, even when the gate closed before the first
  answer after the reset arrived.
* A core reset clears the snapshot but not the adc side's count. The restart
  that follows keeps the gate open for the 512 cycles of context
  initialization, which is long enough for the handshake to carry the count.

AHB-Lite register map
---------------------

Registers are 32 bits and word aligned. ``HADDR[11] = 0`` selects the top's
registers, ``HADDR[11] = 1`` the partition window. In the window
``HADDR[10:9]`` is the partition and ``HADDR[8:2]`` is ``cfg_addr[6:0]`` (the
upper ``cfg_addr`` bits are 0). Partition registers read as
``{16'd0, cfg_rdata}``. Only aligned word accesses (``HSIZE = 2``) are
supported. Other sizes, unaligned addresses and unmapped addresses get a
two-cycle ERROR response and have no effect. Top addresses above 0x020 and
window addresses with ``cfg_addr`` above 0x050 are unmapped. A write to a
read-only register completes with OKAY and has no effect.

=======  ======  ======  ===================================================
HADDR    domain  access  register
=======  ======  ======  ===================================================
0x000    hclk    RO      ID ``32'h1C0C_0002``
0x004    hclk    RO      STATUS ``{31'd0, core_in_reset}``
0x008    hclk    W1C     IRQ_STATUS ``[3:0]`` partition lost samples,
                         ``[4]`` rate level 3 reached
0x00C    hclk    RW      IRQ_ENABLE ``[4:0]``, reset 0
0x010    core    RW      CTRL ``[3:0]`` gate_auto (reset 4'hF), ``[4]``
                         level_force (reset 0), ``[6:5]`` level_value (reset
                         0), ``[8]`` restart (write 1, reads 0)
0x014    core    RW      RATE_UP ``{2'd0, rise3[9:0], rise2[9:0], rise1[9:0]}``
                         in units of 1 word (reset 768, 512, 256)
0x018    core    RW      RATE_DOWN, same layout (reset 704, 448, 192)
0x01C    core    RO      RATE_STATUS ``{occ[10:0] in bits 26:16, 14'd0, level[1:0]}``
0x020    core    RO      32-bit output-buffer words written, wraps, cleared
                         by a core reset only
=======  ======  ======  ===================================================

Bits that the table does not name read 0, and writes to them have no effect.

An IRQ_STATUS bit is set on a rising edge of a partition's lost flag or of
the level-3 signal (the top's level register at 3, forced or not), each
taken through a two-flop synchronizer into ``hclk``. The lost flag is the
partition's ``status_lost`` through the port's status stage and one
``core_clk`` register that reads 0 during the partition's clear window (see
`Counter clear and the lost flag`_). In release 3.0 the synchronizer took
``status_lost`` directly. A signal that is already
high when the hclk reset ends sets its bit. A set wins over a clear in the
same cycle. ``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` from an hclk register.

A read of an hclk register takes one wait state and a write none. A
core-domain access (0x010 and up, and the partition window) takes the request
and acknowledge bridge and holds ``HREADYOUT`` low until the core side
answers. While the hclk side's core-in-reset flag is set, any core-domain
access gets a two-cycle ERROR response and has no effect. An access refused
at its address phase gets the ERROR response with no wait state before it.
An access already in flight when the flag is set gets its wait states first.

At the clock frequencies of the specification, a core-domain access takes at
most 10 wait states for a top register and 13 for a partition register. The
bounds follow from these steps:

============================================  ========  =================
step                                          clock     edges
============================================  ========  =================
request raised in the data phase              hclk      1
request synchronizer                          core      up to 3
decode                                        core      1
partition only: pending flag, gate enable     core      up to 3
and ``cfg_valid``
partition only: request stage                 core      1
partition only: two-cycle answer              core      2
partition only: return stage                  core      1
acknowledge raised                            core      1
acknowledge synchronizer                      hclk      up to 3
``HREADYOUT`` raised                          hclk      1
============================================  ========  =================

The core side takes at most 5 core edges (42.6 ns) for a top register and 12
(102.1 ns) for a partition register. The acknowledge therefore rises before
the 3rd or the 6th hclk edge after the request, and ``HREADYOUT`` rises at
most 7 or 10 hclk edges after the address phase. An access that directly
follows another core-domain access waits up to 3 more hclk cycles, until the
previous acknowledge is seen low, which gives the bounds of 10 and 13.
Release 3.1, without the port stages, took at most 10 core edges (85.1 ns)
on the core side and 12 wait states for a partition register.

Resets
------

Each reset port is active low and asynchronous at the pin, and is
synchronized inside the block. The minimum length of every reset is 400 ns
(16 ``adc_clk`` cycles). No port accepts a transfer while the logic behind it
is in reset.

A reset ends for the block on the second edge of its clock after the pin
rises, when the two-flop synchronizer lets go. The first AHB transfer may
therefore have its address phase in the cycle after the second ``hclk`` edge
that follows the rise of ``hresetn``. A transfer presented earlier is ignored
with ``HREADYOUT`` high, as the slave is still in reset. The partitions' ADC
side leaves reset two ``adc_clk`` edges after the top's synchronizer lets go
(the stage register to the partitions and the partition's port register), and
their core logic two ``core_clk`` edges after the top's own core logic. The
word on the fifth ``adc_clk`` edge that samples ``adc_rst_n`` high (the second
that samples a partition's own ``adc_rst_n`` high) is the first one written,
with timestamp 0, in all four partitions.

A reset starts, as it ends, on the second edge of its clock that samples the
pin, and the ports work as before until then. The partitions' ADC and core
sides start two edges of their clocks later, and ``uplink_valid`` is low from
the fourth ``link_clk`` edge that samples ``link_rst_n`` low.

================  ====================================================
reset alone       effect
================  ====================================================
``core_rst_n``    Every core control flop, both FIFOs' pointers on both sides,
                  the bridge. The hclk side answers core addresses with
                  ERROR until the core side is out of reset. A restart
                  follows the reset's end.
``adc_rst_n``     ADC capture, timestamp and lost counter, both burst
                  buffer pointers. Core logic keeps running. The
                  lost-count snapshot reads 0 while the partition's
                  core side sees the reset.
``link_rst_n``    Uplink and both output-buffer pointers. The core side
                  clears the write pointer and its copy of the read
                  pointer on the same edge, so the reset never moves the
                  rate level or sets ``IRQ_STATUS[4]`` by itself. A
                  restart of every lane follows.
``hresetn``       AHB slave, hclk registers and the bridge's hclk side.
                  Core-domain configuration keeps its values.
================  ====================================================

``STATUS.core_in_reset`` shows the hclk side's core-in-reset flag. It is set
by the core reset only, and an hclk reset alone leaves it clear. It is
cleared once the core side is seen out of reset with no access in flight.

Requests that meet
------------------

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
Lane SRAM read and write of one context,       The bin uses the state of the newest earlier bin on that context,
up to three bins apart                         forwarded from L3, L4 or L5. The SRAM read at a same-edge
                                               collision is undefined and is not used. A lane codes back-to-back
                                               bins on one context at one bin per cycle.
FIFO write and read of one entry               Cannot occur. An entry is read only after its write has passed the
(burst buffer, output buffer)                  read side's pointer synchronizer, and written again only after its
                                               read has passed the write side's. A word read is the word written at
                                               that position.
Burst buffer full                              The ADC word is dropped and the lost count grows by 2.
Output buffer full                             The framer waits, and back pressure reaches the lanes through
                                               ``lane_ready``.
AHB access to a core address during a core     Two-cycle ERROR, no effect, while ``STATUS.core_in_reset`` is 1.
reset                                          hclk registers answer normally.
AHB access in the first cycle after the core   ERROR while ``STATUS.core_in_reset`` still reads 1, normal once it
reset ends                                     reads 0.
AHB access during an adc reset                 Normal. Partition registers are in the core domain and answer as
                                               usual.
AHB access during a link reset                 Normal. RATE_STATUS shows ``occ`` of 0 while both output-buffer
                                               pointers are held clear.
AHB access during ``hresetn``                  No transfer is accepted. Core-domain configuration keeps its values.
Core-domain access in flight when              The hclk side drops the access. The core side finishes an access that
``hresetn`` is asserted                        it has already taken, so a write lands in full or not at all, and it
                                               takes no new request while the hclk reset is asserted.
Core-domain access in flight when              The access ends either with a two-cycle ERROR and no effect, or with
``core_rst_n`` is asserted                     OKAY. An OKAY read returns the value that the register held when the
                                               core side executed the read, before the reset cleared it, and an
                                               OKAY write had landed before the reset. A read never returns a value
                                               that the register did not hold. A counter clear is the exception: it
                                               takes effect whole once its request has reached the adc side, so it
                                               can take effect after an ERROR and be cancelled after an OKAY (see
                                               `Counter clear and the lost flag`_).
AHB access to a partition whose gate is        The gate opens while the access is pending and ``cfg_valid`` rises
closed                                         only after the gate has passed an edge. The access completes with
                                               its normal result and more wait states.
Breakpoint write while samples are in flight   The entry changes on the second core edge after the cycle in which
                                               ``cfg_valid`` is high. A word captured from the burst buffer's SRAM
                                               on that edge or later is requantized with the new value, and an
                                               earlier word with the old one. Both samples of a word use one table.
                                               A read of the entry whose ``cfg_valid`` follows in the next cycle
                                               already returns the new value.
Counter read while it counts                   Reading the low half latches the high half of the same count, and
                                               the following read of the high half returns the latched value.
Lost-count read                                Returns the snapshot that the handshake last carried into the core
                                               domain. The 16 bits of a snapshot are from one ``adc_clk`` cycle.
Lost-count read while the partition's gate is  Returns the count that holds when the read arrives, 0 after an adc
closed                                         reset (see `Partition configuration bus`_).
Counter clear while a lost-count request is    0x040 reads 0 from the clear on. The answers to requests sent before
in flight                                      the clear are dropped, so it stays 0 until a count taken after the
                                               clear arrives.
Counter clear to an idle partition whose       0x040 reads 0. The gate stays open for the 40-cycle clear window,
gate may close                                 ``status_lost`` falls by C0+35, and no ``IRQ_STATUS`` bit is set
                                               unless a sample is lost after the clear, with or without an
                                               ``hresetn`` (see `Counter clear and the lost flag`_). In release
                                               3.0 the flag stayed high until the gate next opened.
``CTRL.restart`` while traffic runs            Every lane discards its open segment, with the samples that it has
                                               taken, without a flush and drops a lane packet that it has partly
                                               sent. It initializes its contexts for 512 cycles and starts again
                                               with a restart packet. A frame cut short is filled with
                                               ``16'h0000`` (see `Uplink`_). Samples are numbered from 0 again.
                                               The burst buffers keep their words, and words read from them but
                                               not yet handed to the lanes are kept and coded after the restart.
Two configuration accesses back to back        The bridge carries one access at a time and holds ``HREADYOUT``
                                               low until the core side answers, so accesses take effect in bus
                                               order and a read returns the value of any earlier write.
Event packets and data packets of one lane     Their relative position is free. The order within each kind is fixed
                                               (see `Lane stream`_).
Lane packets of different streams              The framer takes whole packets, round-robin over the streams with a
                                               header waiting. Packets of different streams never interleave.
=============================================  ===================================================================
