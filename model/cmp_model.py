"""Iquique-CMP reference model."""

import math

LANES = 2
CONTEXTS = 512
IDLE_FLUSH = 64
PKT_WORDS = 16
PARTITIONS = 4
CHANNELS = 8

MAXC = (16, 8, 4, 2)
MAG_BITS = (4, 3, 2, 1)
STEP = (32, 64, 128, 256)

FILL_RISE = (128, 256, 384)
FILL_FALL = (64, 192, 320)

BURST_WORDS = 512
OUTPUT_WORDS = 1024
CORE_MHZ = 117.5
ADC_MHZ = 40.0
LINK_MHZ = 80.0
CORE_PER_ADC = CORE_MHZ / ADC_MHZ

# The end packet holds the segment's last group of 1 to 16 words
# ("last_group"). "remainder" sends every full group of 16 as a data packet,
# which leaves 0 to 15 words for the end packet.
END_PACKET = "remainder"

CONTEXT_INIT = 0x8000
GAP_CONTEXT = 0x010
EXTEND_CONTEXT = 0x020
GAP_BITS = 4
EXTEND_BITS = 10
GAP_SHORT = 15
GAP_RUN = 256
SEQ_MASK = 0xFFF
TIMESTAMP_MASK = 0x3FF


# Requantizer and level rule

def reset_table():
    return [[min(1023, 16 + i * STEP[level]) for i in range(16)] for level in range(4)]


def requantize(table, level, charge):
    raw = sum(1 for breakpoint in table[level] if breakpoint <= charge)
    return min(raw, MAXC[level])


def bins_per_sample(level, code):
    return 1 if code == 0 else 1 + MAG_BITS[level]


def level_step(level, occupancy, rise, fall):
    up = max([k for k in (1, 2, 3) if occupancy >= rise[k - 1]], default=0)
    down = max([k for k in (1, 2, 3) if occupancy >= fall[k - 1]], default=0)
    if up > level:
        return up
    if down < level:
        return down
    return level


def word_step(previous, slot, timestamp):
    """Place a burst-buffer word against the word read before it.

    The timestamp counts adc_clk cycles and the slot steps once a cycle, so a
    word d cycles after the previous one has slot + d. Returns "contiguous"
    for d = 1, ("gap", d - 2) for d = 2 to 1023 and "position" for the first
    word, a slot that does not follow, or d = 0.
    """
    if previous is None:
        return "position", 0
    previous_slot, previous_timestamp = previous
    step = (timestamp - previous_timestamp) & TIMESTAMP_MASK
    if slot != (previous_slot + step) % 4 or step == 0:
        return "position", 0
    if step == 1:
        return "contiguous", 0
    return "gap", step - 2


class WordPlacer:
    """Word placement of one partition with its gap mode.

    A position event turns gap mode on, and GAP_RUN contiguous words in a
    row turn it off. Only in gap mode is a gap coded in the lanes; otherwise
    it starts a position event.
    """

    def __init__(self):
        self.previous = None
        self.gap_mode = False
        self.run = 0

    def place(self, slot, timestamp, lead=False):
        """Returns (kind, skip, gap_mode) for the next word. A lead word, one
        that holds a lane's first sample after a restart, is a position event."""
        kind, skip = word_step(self.previous, slot, timestamp)
        if lead or (kind == "gap" and not self.gap_mode):
            kind = "position"
        gap_mode = self.gap_mode
        self.advance(kind)
        self.previous = (slot, timestamp)
        return kind, skip, gap_mode

    def advance(self, kind):
        if kind != "contiguous":
            self.gap_mode = True
            self.run = 0
        elif self.run == GAP_RUN - 1:
            self.gap_mode = False
            self.run = 0
        else:
            self.run += 1


def gap_role(number, lanes):
    """Part of its word's gap bins that sample number codes: "carrier" for
    sample 2w + (w mod 2) of word w (the even sample with a single lane),
    "low" for the word's other sample."""
    word = number >> 1
    if lanes == 1:
        return "carrier" if number % 2 == 0 else None
    return "carrier" if number % 2 == word % 2 else "low"


def gap_code(skip):
    """Skip count as the 4-bit count and, for a count of 15, the extension,
    which is the whole skip count."""
    if skip < GAP_SHORT:
        return skip, 0
    return GAP_SHORT, skip


def gap_positions(flag, low, gap, count, lanes):
    """Positions of the gap bins that a sample codes. Position 0 is the flag,
    1 to 4 the count's bits and 5 to 14 the extension's bits."""
    extension = list(range(5, 5 + EXTEND_BITS)) if count == GAP_SHORT else []
    if flag:
        if not gap:
            return [0]
        if lanes == 1:
            return [0, 1, 2, 3, 4] + extension
        return [0, 1, 2]
    if low and gap:
        return [3, 4] + extension
    return []


def gap_bin(position, gap, count, extend):
    """Context and value of the gap bin at a position."""
    if position == 0:
        return GAP_CONTEXT, int(gap)
    if position <= GAP_BITS:
        j = position - 1
        node = (1 << j) | (count >> (GAP_BITS - j))
        return GAP_CONTEXT | node, (count >> (GAP_BITS - 1 - j)) & 1
    j = position - 1 - GAP_BITS
    return EXTEND_CONTEXT | j, (extend >> (EXTEND_BITS - 1 - j)) & 1


def significance_context(level, a, b):
    return (level << 7) | (a << 2) | b


def magnitude_context(level, a, node):
    return (level << 7) | (1 << 6) | (a << 4) | node


def sample_bins(level, a, b, code):
    """Bins of one sample as (context, bin) pairs."""
    bins = [(significance_context(level, a, b), int(code != 0))]
    if code:
        magnitude = code - 1
        width = MAG_BITS[level]
        for j in range(width):
            sent = magnitude >> (width - j)
            node = (1 << j) | sent
            bins.append((magnitude_context(level, a, node), (magnitude >> (width - 1 - j)) & 1))
    return bins


# Packets

class Packet:
    def __init__(self, restart=False, level_event=False, position_event=False,
                 segment_end=False, level=0, slot=0, seq=0, timestamp=0, data=()):
        self.restart = restart
        self.level_event = level_event
        self.position_event = position_event
        self.segment_end = segment_end
        self.level = level
        self.slot = slot
        self.seq = seq
        self.timestamp = timestamp
        self.data = list(data)

    @property
    def flagged(self):
        return self.restart or self.level_event or self.position_event or self.segment_end

    def header_words(self):
        header = (self.restart << 15) | (self.level_event << 14) | (self.position_event << 13)
        header |= (self.segment_end << 12) | len(self.data)
        words = [header]
        if self.flagged:
            words.append((self.level << 14) | (self.slot << 12) | (self.seq & SEQ_MASK))
        if self.restart or self.position_event:
            words.append(self.timestamp & TIMESTAMP_MASK)
        return words

    def words(self):
        return self.header_words() + self.data


def frame(packets):
    """Uplink words for (stream, packet) pairs in the order the framer takes them."""
    uplink = []
    for stream, packet in packets:
        body = packet.words()
        chunk = [0xA000 | (stream << 8) | len(body)] + body
        if len(chunk) % 2:
            chunk.append(0x0000)
        uplink.extend(chunk)
    return uplink


def words_value(words):
    """Code value of a word sequence with each stuffed bit at its own weight."""
    value = 0
    bits = 0
    previous = None
    for word in words:
        first = 15
        if previous == 0xFFFF:
            value += word >> 15
            first = 14
        for i in range(first, -1, -1):
            value = (value << 1) | ((word >> i) & 1)
            bits += 1
        previous = word
    return value, bits


# Packer

def trailing_ones(value):
    count = 0
    while value & 1:
        value >>= 1
        count += 1
    return count


class Packer:
    """Carry-resolving word builder for one lane.

    A carry that turns prev into 16'hFFFF after it was completed (from
    16'hFFFE, either directly or out of an all-ones cur) also gives cur a
    stuffed 0 bit. cur holds only zeros at that moment, so the bit pattern is
    the same with the stuffed bit at its front. Without it a decoder that
    stuffs after every 16'hFFFF word would lose the bit alignment. Set
    stuff_on_carry to False for the bare wording, which stuffs only on the
    value at completion.
    """

    def __init__(self, stats, stuff_on_carry=True):
        self.stats = stats
        self.stuff_on_carry = stuff_on_carry
        self.clear()

    def clear(self):
        self.prev = None
        self.cur = 0
        self.count = 0
        self.stuffed_front = False
        self.final = []
        self.segment = []

    def _stuff(self):
        self.stats["stuffed_bits"] += 1
        self.stuffed_front = True
        self.put(0)

    def _complete(self):
        if self.prev is not None:
            self._send(self.prev)
        self.prev = self.cur
        self.cur = 0
        self.count = 0
        self.stuffed_front = False
        if self.prev == 0xFFFF:
            self._stuff()

    def _send(self, word):
        if word == 0xFFFF:
            self.stats["ffff_words"] += 1
        self.final.append(word)
        self.segment.append(word)

    def put(self, bit):
        self.cur = (self.cur << 1) | bit
        self.count += 1
        if self.count == 16:
            self._complete()

    def carry(self):
        self.stats["carries"] += 1
        into_prev = False
        if self.count == 0:
            into_prev = True
            reach = 0
        else:
            ones = trailing_ones(self.cur)
            if ones < self.count:
                reach = ones + 1
                if self.stuffed_front and ones == self.count - 1:
                    self.stats["stuffed_bits_set"] += 1
                self.cur += 1
            else:
                assert not self.stuffed_front, "carry out of a stuffed word"
                into_prev = True
                reach = self.count
                self.cur = 0
        if into_prev:
            assert self.prev is not None and self.prev != 0xFFFF, "carry out of prev"
            self.stats["carries_into_prev"] += 1
            reach += trailing_ones(self.prev) + 1
            self.prev += 1
            if self.prev == 0xFFFF:
                self.stats["ffff_by_carry"] += 1
                if self.stuff_on_carry:
                    self._stuff()
        self.stats["longest_carry"] = max(self.stats["longest_carry"], reach)

    def flush(self, low):
        for i in range(15, -1, -1):
            self.put((low >> i) & 1)
        if self.count == 1 and self.stuffed_front:
            self.stats["lone_stuffed_flushes"] += 1
        if self.count:
            self.cur <<= 16 - self.count
            self.count = 16
            self._complete()
        self._send(self.prev)
        self.prev = None


# Coder lane

STAT_NAMES = ("samples", "bins", "coded_bits", "segments", "data_words", "event_packets",
              "data_packets", "end_packets", "carries", "carries_into_prev", "longest_carry",
              "stuffed_bits", "stuffed_bits_set", "ffff_words", "ffff_by_carry",
              "group_end_packets", "flush_data_packets", "lone_stuffed_flushes")


class Lane:
    def __init__(self, index=0, lanes=LANES, log=None, stuff_on_carry=True, end_packet=None):
        self.index = index
        self.lanes = lanes
        self.full_end = (end_packet or END_PACKET) == "last_group"
        self.log = log if log is not None else []
        self.stats = dict.fromkeys(STAT_NAMES, 0)
        self.packer = Packer(self.stats, stuff_on_carry)
        self.restart()

    def restart(self):
        self.contexts = [CONTEXT_INIT] * CONTEXTS
        self.range = 0xFFFF
        self.low = 0
        self.exact = 0
        self.position = 0
        self.packer.clear()
        self.after_restart = True
        self.segment_samples = 0
        self.level = None
        self.last_seq = None
        self.segment_index = 0

    def _emit(self, packet):
        self.log.append((self.index, packet))
        if packet.flagged and not packet.segment_end:
            self.stats["event_packets"] += 1
        elif packet.segment_end:
            self.stats["end_packets"] += 1
        else:
            self.stats["data_packets"] += 1
        self.stats["data_words"] += len(packet.data)

    def _drain(self, end=False):
        final = self.packer.final
        while len(final) >= PKT_WORDS and (len(final) > PKT_WORDS or not end or not self.full_end):
            self._emit(Packet(data=final[:PKT_WORDS]))
            del final[:PKT_WORDS]
            self.stats["flush_data_packets"] += end
        if end:
            self.stats["group_end_packets"] += len(final) == (PKT_WORDS if self.full_end else 0)
            next_seq = (self.last_seq + self.lanes) & SEQ_MASK
            self._emit(Packet(segment_end=True, seq=next_seq, data=final))
            final.clear()

    def code_bin(self, context, bin_value):
        state = self.contexts[context]
        probability = state >> 4
        updates = state & 15
        r1 = (self.range >> 8) * max(probability >> 4, 1)
        if bin_value:
            new_range = r1
            new_low = self.low
        else:
            new_range = self.range - r1
            new_low = self.low + r1
            self.exact += r1
        shift = 16 - new_range.bit_length()
        if new_low >> 16:
            self.packer.carry()
        for i in range(shift):
            self.packer.put((new_low >> (15 - i)) & 1)
        self.range = new_range << shift
        self.low = (new_low << shift) & 0xFFFF
        self.exact <<= shift
        self.position += shift
        self.stats["bins"] += 1
        self.stats["coded_bits"] += shift

        rate = 3 if updates < 4 else 4 if updates < 12 else 5
        if bin_value:
            probability += (4096 - probability) >> rate
        else:
            probability -= probability >> rate
        self.contexts[context] = (probability << 4) | min(updates + 1, 15)

    def sample(self, seq, level, a, b, code, position=False, slot=0, timestamp=0, gap_flag=False, gap_low=False,
               gap=False, count=0, extend=0):
        assert 0 <= code <= MAXC[level] and 0 <= a <= 3 and 0 <= b <= 3
        restart = self.after_restart
        level_event = restart or self.segment_samples == 0 or level != self.level
        packet = Packet(restart=restart, level_event=level_event, position_event=bool(position),
                        level=level, slot=slot, seq=seq, timestamp=timestamp)
        if packet.flagged:
            self._emit(packet)
        self.after_restart = False
        bins = [gap_bin(p, gap, count, extend) for p in gap_positions(gap_flag, gap_low, gap, count, self.lanes)]
        bins += sample_bins(level, a, b, code)
        for context, bin_value in bins:
            self.code_bin(context, bin_value)
        self.level = level
        self.last_seq = seq & SEQ_MASK
        self.segment_samples += 1
        self.stats["samples"] += 1
        self._drain()

    def end_segment(self):
        """Flush after IDLE_FLUSH idle cycles. A segment without samples has no end."""
        if self.segment_samples == 0:
            return False
        self.packer.flush(self.low)
        self.stats["coded_bits"] += 16
        self._drain(end=True)

        # check the words against the exact interval arithmetic
        if self.packer.stuff_on_carry:
            value, bits = words_value(self.packer.segment)
            assert bits >= self.position + 16, "segment shorter than its code"
            assert value == self.exact << (bits - self.position - 16), "packed value differs"

        self.range = 0xFFFF
        self.low = 0
        self.exact = 0
        self.position = 0
        self.packer.segment = []
        self.segment_samples = 0
        self.segment_index += 1
        self.stats["segments"] += 1
        return True

    def snapshot(self):
        packer = self.packer
        return (list(self.contexts), self.range, self.low, self.exact, self.position,
                packer.prev, packer.cur, packer.count, packer.stuffed_front, list(packer.final),
                list(packer.segment), self.after_restart, self.segment_samples, self.level,
                self.last_seq, self.segment_index, len(self.log), dict(self.stats))

    def restore(self, state):
        packer = self.packer
        (self.contexts, self.range, self.low, self.exact, self.position,
         packer.prev, packer.cur, packer.count, packer.stuffed_front, packer.final,
         packer.segment, self.after_restart, self.segment_samples, self.level,
         self.last_seq, self.segment_index, log_length, stats) = state
        self.contexts = list(self.contexts)
        packer.final = list(packer.final)
        packer.segment = list(packer.segment)
        del self.log[log_length:]
        self.stats.clear()
        self.stats.update(stats)


# Partition

class Partition:
    """Sample path of one cmp_partition from the burst buffer read on.

    word() takes one burst-buffer word with the level sampled for it.
    end_segments() stands for IDLE_FLUSH idle cycles at the lanes named.
    """

    def __init__(self, index=0, lanes=LANES, table=None, stuff_on_carry=True, end_packet=None):
        self.index = index
        self.lane_count = lanes
        self.table = table if table is not None else reset_table()
        self.log = []
        self.lanes = [Lane(i, lanes, self.log, stuff_on_carry, end_packet) for i in range(lanes)]
        self.records = []
        self.restart_count = 0
        self.closed_segments = {}
        self.restart()

    def restart(self):
        self.closed_segments[self.restart_count] = [lane.segment_index for lane in self.lanes]
        for lane in self.lanes:
            lane.restart()
        self.number = 0
        self.history = [[0, 0] for _ in range(CHANNELS)]
        self.placer = WordPlacer()
        self.restart_count += 1

    def word(self, timestamp, slot, sample_odd, sample_even, level):
        timestamp &= TIMESTAMP_MASK
        kind, skip, gap_mode = self.placer.place(slot, timestamp, lead=self.number < self.lane_count)
        position = kind == "position"
        for parity, charge in ((0, sample_even), (1, sample_odd)):
            code = requantize(self.table, level, charge)
            channel = 2 * slot + parity
            newest, older = self.history[channel]
            a = min(newest, 3)
            b = min(older, 3)
            self.history[channel] = [code, newest]
            lane = self.lanes[self.number % self.lane_count]
            role = gap_role(self.number, self.lane_count) if gap_mode and not position else None
            gap_flag = role == "carrier"
            gap_low = role == "low" and kind == "gap"
            count, extend = gap_code(skip)
            lane.sample(self.number & SEQ_MASK, level, a, b, code, position, slot, timestamp,
                        gap_flag, gap_low, kind == "gap", count, extend)
            self.records.append({
                "epoch": self.restart_count, "number": self.number, "channel": channel,
                "timestamp": timestamp, "level": level, "code": code, "charge": charge,
                "lane": lane.index, "segment": lane.segment_index, "a": a, "b": b,
                "position": position, "slot": slot, "gap_flag": gap_flag, "gap_low": gap_low,
                "gap": kind == "gap", "count": count, "extend": extend})
            self.number += 1

    def end_segments(self, lanes=None):
        for index in (range(self.lane_count) if lanes is None else lanes):
            self.lanes[index].end_segment()

    def ended(self, record):
        """True if the record's lane segment has been ended in this epoch."""
        if record["epoch"] < self.restart_count:
            closed = self.closed_segments[record["epoch"]][record["lane"]]
        else:
            closed = self.lanes[record["lane"]].segment_index
        return record["segment"] < closed

    def stats(self):
        total = dict.fromkeys(STAT_NAMES, 0)
        for lane in self.lanes:
            for name, value in lane.stats.items():
                total[name] = max(total[name], value) if name == "longest_carry" else total[name] + value
        return total


def lane_streams_of(log, lanes):
    """Each lane's own packet word stream from a packet log."""
    streams = [[] for _ in range(lanes)]
    for lane, packet in log:
        streams[lane].extend(packet.words())
    return streams


def lane_streams(partition):
    return lane_streams_of(partition.log, partition.lane_count)


# Throughput estimate

def partition_timing(words, rate_level=0, lanes=LANES, table=None, read_latency=4):
    """Queue estimate of one partition on core cycles.

    words holds (adc_line, slot, sample_odd, sample_even) per valid bus word.
    Every lane codes one bin per core cycle and holds one sample ahead of the
    one in coding, and a word is read once every lane has taken its previous
    sample. The level of each word is max(rate_level, fill_level) with
    fill_level from the estimated burst-buffer occupancy. The figures are an
    estimate of the RTL's pipeline, not a cycle model of it.
    """
    table = table if table is not None else reset_table()
    lane_finish = [0.0] * lanes
    lane_start = [0.0] * lanes
    arrivals = [line * CORE_PER_ADC + read_latency for line, *_ in words]
    fill_level = 0
    previous_read = -1.0
    arrived = 0
    read = 0
    peak = 0
    lost = 0
    levels = [0, 0, 0, 0]
    bins_total = 0
    busy = [0] * lanes
    gaps = []
    number = 0
    placer = WordPlacer()
    for index, (line, slot, odd, even) in enumerate(words):
        kind, skip, gap_mode = placer.place(slot, line & TIMESTAMP_MASK, lead=number < lanes)
        earliest = max(arrivals[index], previous_read + 1, max(lane_start[lane] for lane in range(lanes)))
        read_time = math.ceil(earliest)
        while arrived < len(words) and arrivals[arrived] <= read_time:
            arrived += 1
        occupancy = arrived - read
        if occupancy > BURST_WORDS:
            lost += occupancy - BURST_WORDS
        peak = max(peak, occupancy)
        fill_level = level_step(fill_level, occupancy, FILL_RISE, FILL_FALL)
        level = max(rate_level, fill_level)
        levels[level] += 1
        for charge in (even, odd):
            lane = number % lanes
            bins = bins_per_sample(level, requantize(table, level, charge))
            role = gap_role(number, lanes) if gap_mode and kind != "position" else None
            bins += len(gap_positions(role == "carrier", role == "low", kind == "gap", gap_code(skip)[0], lanes))
            start = max(read_time + 1, lane_finish[lane])
            gaps.append((number, lane, start - lane_finish[lane] if number >= lanes else None))
            lane_start[lane] = start
            lane_finish[lane] = start + bins
            busy[lane] += bins
            bins_total += bins
            number += 1
        previous_read = read_time
        read += 1
    span = max(lane_finish) if words else 0
    return {
        "samples": number, "bins": bins_total, "peak_occupancy": peak, "lost_words": lost,
        "levels": levels, "gaps": gaps, "span_cycles": span,
        "lane_busy": [b / span if span else 0.0 for b in busy],
    }


def uplink_backlog(packet_times, words_per_line=2.0):
    """Peak output-buffer backlog in 16-bit words from (adc_line, words) pairs."""
    backlog = 0.0
    peak = 0.0
    last_line = 0
    for line, count in sorted(packet_times):
        backlog = max(0.0, backlog - (line - last_line) * words_per_line)
        last_line = line
        backlog += count
        peak = max(peak, backlog)
    return peak


def throughput(stats, adc_lines=None, uplink_words=None):
    """Bins per sample, coded bits per bin and the uplink load of a case."""
    samples = max(stats["samples"], 1)
    bins = max(stats["bins"], 1)
    figures = {
        "bins_per_sample": stats["bins"] / samples,
        "bits_per_bin": stats["coded_bits"] / bins,
        "bits_per_sample": stats["coded_bits"] / samples,
        "lane_bins_per_sample_capacity": CORE_PER_ADC * LANES / 2,
    }
    if adc_lines and uplink_words is not None:
        figures["uplink_words_per_adc_cycle"] = uplink_words / adc_lines
        figures["uplink_capacity_words_per_adc_cycle"] = LINK_MHZ / ADC_MHZ
    return figures
