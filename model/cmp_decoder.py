"""Iquique-CMP stream decoder."""

SEQ_WRAP = 4096
TIMESTAMP_WRAP = 1024
MAG_BITS = (4, 3, 2, 1)
GAP_CONTEXT = 0x010
EXTEND_CONTEXT = 0x020
GAP_BITS = 4
EXTEND_BITS = 10
GAP_SHORT = 15
GAP_RUN = 256


class DecodeError(Exception):
    pass


# Lane packets

class Event:
    def __init__(self, header, ext0=None, ext1=None):
        self.restart = bool(header & 0x8000)
        self.level_event = bool(header & 0x4000)
        self.position_event = bool(header & 0x2000)
        self.segment_end = bool(header & 0x1000)
        self.count = header & 0x1F
        self.level = ext0 >> 14 if ext0 is not None else None
        self.slot = (ext0 >> 12) & 3 if ext0 is not None else None
        self.seq = ext0 & 0xFFF if ext0 is not None else None
        self.timestamp = ext1 & 0x3FF if ext1 is not None else None

    def __repr__(self):
        flags = "".join(name for name, on in (("R", self.restart), ("L", self.level_event),
                                               ("P", self.position_event), ("E", self.segment_end)) if on)
        return f"Event({flags} seq={self.seq} level={self.level} slot={self.slot} ts={self.timestamp})"


def check_header(header):
    if header & 0x0FE0:
        raise DecodeError(f"reserved header bits set in {header:04x}")
    flags = header >> 12
    count = header & 0x1F
    if count > 16:
        raise DecodeError(f"packet length {count} in {header:04x}")
    if flags == 0 and count != 16:
        raise DecodeError(f"data packet with {count} words")
    if flags & 1 and flags != 1:
        raise DecodeError(f"segment end with other flags in {header:04x}")
    if flags and not flags & 1 and count:
        raise DecodeError(f"event packet with data in {header:04x}")
    return flags, count


def extension_count(header):
    flags = header >> 12
    return (1 if flags else 0) + (1 if flags & 0xA else 0)


class Epoch:
    """Events and ended segments of one lane between restarts."""

    def __init__(self):
        self.events = []
        self.segments = []
        self.open_words = []


def parse_lane_stream(words):
    """Split one lane's packet words into epochs, one per restart packet."""
    epochs = []
    index = 0
    while index < len(words):
        header = words[index]
        flags, count = check_header(header)
        extensions = extension_count(header)
        end = index + 1 + extensions + (count if flags in (0, 1) else 0)
        if end > len(words):
            raise DecodeError(f"packet at word {index} runs past the stream")
        ext = words[index + 1:index + 1 + extensions]
        event = Event(header, *ext) if flags else None
        data = words[index + 1 + extensions:end]
        if event is not None and event.restart:
            epochs.append(Epoch())
        if not epochs:
            raise DecodeError("stream does not start with a restart packet")
        epoch = epochs[-1]
        epoch.open_words.extend(data)
        if event is not None:
            epoch.events.append(event)
            if event.segment_end:
                epoch.segments.append(epoch.open_words)
                epoch.open_words = []
        index = end
    return epochs


def parse_events_and_data(event_words, data_entries):
    """Rebuild one epoch from the flagged headers and the data words of a lane.

    data_entries holds (segment_last, word) pairs.
    """
    epoch = Epoch()
    index = 0
    while index < len(event_words):
        header = event_words[index]
        flags, _ = check_header(header)
        if flags == 0:
            raise DecodeError("data packet header among the event words")
        extensions = extension_count(header)
        if index + 1 + extensions > len(event_words):
            raise DecodeError("event words end inside a packet")
        event = Event(header, *event_words[index + 1:index + 1 + extensions])
        if event.restart and index:
            raise DecodeError("second restart needs the packet stream")
        epoch.events.append(event)
        index += 1 + extensions
    if not epoch.events or not epoch.events[0].restart:
        raise DecodeError("events do not start with a restart packet")
    segment = []
    for last, word in data_entries:
        segment.append(word)
        if last:
            epoch.segments.append(segment)
            segment = []
    epoch.open_words = segment
    ends = [event for event in epoch.events if event.segment_end]
    if len(ends) != len(epoch.segments):
        raise DecodeError(f"{len(ends)} end packets for {len(epoch.segments)} segments")
    for event, words in zip(ends, epoch.segments):
        if event.count > len(words):
            raise DecodeError(f"end packet with {event.count} words closes a segment of {len(words)}")
    return epoch


def split_uplink(words):
    """Lane packet words of every stream from the uplink word sequence."""
    streams = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == 0x0000:
            index += 1
            continue
        if word >> 12 != 0xA:
            raise DecodeError(f"word {index} ({word:04x}) is not a framer header")
        stream = (word >> 8) & 0xF
        length = word & 0xFF
        if index + 1 + length > len(words):
            raise DecodeError(f"framer packet at word {index} is cut short")
        body = words[index + 1:index + 1 + length]
        if not body:
            raise DecodeError(f"empty framer packet at word {index}")
        flags, count = check_header(body[0])
        if length != 1 + extension_count(body[0]) + (count if flags in (0, 1) else 0):
            raise DecodeError(f"framer length {length} does not match the lane header {body[0]:04x}")
        streams.setdefault(stream, []).extend(body)
        index += 1 + length
    return streams


# Code value and bit reader

class SegmentReader:
    """The code value of one segment, stuffed bits added at their weight."""

    def __init__(self, words):
        value = 0
        bits = 0
        stuff_next = False
        for word in words:
            width = 16
            if stuff_next:
                value += word >> 15
                width = 15
            value = (value << width) | (word & ((1 << width) - 1))
            bits += width
            stuff_next = word == 0xFFFF
        if value >> bits:
            raise DecodeError("stuffed bit carries out of the segment")
        self.value = value
        self.bits = bits
        self.position = 0

    def read(self, count):
        start = self.position
        self.position += count
        if self.position <= self.bits:
            return (self.value >> (self.bits - self.position)) & ((1 << count) - 1)
        available = max(0, self.bits - start)
        head = self.value & ((1 << available) - 1) if available else 0
        return head << (count - available)

    def finished(self):
        """True when the read position sits on the flush with only padding behind it."""
        rest = self.bits - self.position
        return 0 <= rest <= 15 and self.value & ((1 << rest) - 1) == 0


# Lane decoder

class LaneDecoder:
    def __init__(self, index, epoch):
        self.index = index
        self.events = list(epoch.events)
        self.segments = list(epoch.segments)
        self.contexts = [(2048, 0)] * 512
        self.reader = None
        self.level = None
        self.prepared = None

    def head(self):
        return self.events[0] if self.events else None

    def prepare(self, number):
        """Take the sample's own event and open a segment, once per sample."""
        if self.prepared == number:
            return
        self.prepared = number
        seq = number % SEQ_WRAP
        level_event = False
        event = self.head()
        if event is not None and not event.segment_end and event.seq == seq:
            self.events.pop(0)
            if event.level_event:
                self.level = event.level
                level_event = True
        if self.reader is None:
            if not level_event:
                raise DecodeError(f"segment of lane {self.index} starts at {number} without a level event")
            self.open_segment()
        if self.level is None:
            raise DecodeError("no level before the first sample")

    def gap_bits(self, count, first, last):
        """Count bits first to last of the tree that the carrier starts."""
        for j in range(first, last + 1):
            node = (1 << j) | count
            count = (count << 1) | self.bin(GAP_CONTEXT | node)
        return count

    def extension(self):
        extend = 0
        for j in range(EXTEND_BITS):
            extend = (extend << 1) | self.bin(EXTEND_CONTEXT | j)
        return extend

    def peek_sample_event(self, seq):
        for event in self.events:
            if event.segment_end:
                continue
            return event if event.seq == seq else None
        return None

    def can_decode(self):
        return self.reader is not None or bool(self.segments)

    def open_segment(self):
        self.reader = SegmentReader(self.segments.pop(0))
        self.span = 0xFFFF
        self.offset = self.reader.read(16)

    def bin(self, context):
        probability, updates = self.contexts[context]
        split = (self.span >> 8) * max(probability >> 4, 1)
        if self.offset < split:
            bit = 1
            self.span = split
        else:
            bit = 0
            self.offset -= split
            self.span -= split
        while self.span < 0x8000:
            self.span <<= 1
            self.offset = (self.offset << 1) | self.reader.read(1)
        shift = 3 if updates < 4 else 4 if updates < 12 else 5
        probability = probability + ((4096 - probability) >> shift) if bit else probability - (probability >> shift)
        self.contexts[context] = (probability, min(updates + 1, 15))
        return bit

    def code(self, level, a, b):
        if not self.bin((level << 7) | (a << 2) | b):
            return 0
        width = MAG_BITS[level]
        magnitude = 0
        for j in range(width):
            node = (1 << j) | magnitude
            magnitude = (magnitude << 1) | self.bin((level << 7) | 64 | (a << 4) | node)
        return magnitude + 1

    def try_end(self, next_seq):
        """Close the segment if its end packet names next_seq and the code is used up."""
        event = self.head()
        if event is None or not event.segment_end or event.seq != next_seq:
            return False
        if self.offset != 0 or not self.reader.finished():
            return False
        self.events.pop(0)
        self.reader = None
        return True


def carrier_of(word, lanes):
    """Sample numbers that code the gap bins of a word: the carrier, which
    codes the flag and the count's upper bits, and the other sample, which
    codes the rest (None with a single lane, whose carrier codes all)."""
    if lanes == 1:
        return 2 * word, None
    carrier = 2 * word + word % 2
    return carrier, 4 * word + 1 - carrier


def read_step(decoders, word, lanes):
    """Step in adc_clk cycles from the word before, read from the gap bins,
    or None where a lane ends before the bins."""
    carrier, other = carrier_of(word, lanes)
    owner = decoders[carrier % lanes]
    if not owner.can_decode():
        return None
    owner.prepare(carrier)
    if not owner.bin(GAP_CONTEXT):
        return 1
    if other is None:
        count = owner.gap_bits(0, 0, GAP_BITS - 1)
        rest = owner
    else:
        count = owner.gap_bits(0, 0, 1)
        rest = decoders[other % lanes]
        if not rest.can_decode():
            return None
        rest.prepare(other)
        count = rest.gap_bits(count, 2, GAP_BITS - 1)
    if count == GAP_SHORT:
        count = rest.extension()
    return count + 2


def check_step(decoders, word, lanes, step):
    """Read the gap bins of the lanes that are given for a word whose step is
    known, and check them against it."""
    carrier, other = carrier_of(word, lanes)
    gap = step != 1
    skip = step - 2
    count = min(skip, GAP_SHORT) if gap else 0
    read = []
    owner = decoders[carrier % lanes]
    if owner is not None:
        owner.prepare(carrier)
        read.append(owner.bin(GAP_CONTEXT) == gap)
        if gap:
            last = GAP_BITS - 1 if other is None else 1
            read.append(owner.gap_bits(0, 0, last) == count >> (GAP_BITS - 1 - last))
            if other is None and count == GAP_SHORT:
                read.append(owner.extension() == skip)
    rest = decoders[other % lanes] if other is not None else None
    if rest is not None and gap:
        rest.prepare(other)
        read.append(rest.gap_bits(count >> 2, 2, GAP_BITS - 1) == count)
        if count == GAP_SHORT:
            read.append(rest.extension() == skip)
    if not all(read):
        raise DecodeError(f"gap bins of word {word} differ from its position")


def decode_epoch(epochs, lanes, classes=None, positions=None):
    """Samples of one partition epoch in sequence order.

    epochs has one Epoch per lane, or None for a lane that is not given. With
    lanes missing, classes(number) must give each sample's (a, b), and
    positions(word) the (slot, timestamp) of a word whose gap bins lie in a
    missing lane.
    """
    decoders = [LaneDecoder(i, epoch) if epoch is not None else None for i, epoch in enumerate(epochs)]
    if classes is None and None in decoders:
        raise DecodeError("context history needs every lane")
    history = {}
    words = {}
    records = []
    number = 0
    gap_mode = False
    run = 0
    while True:
        lane = number % lanes
        decoder = decoders[lane]
        if decoder is None:
            number += 1
            continue
        if not decoder.can_decode():
            break
        seq = number % SEQ_WRAP

        # word position, from a position event or from the word's gap bins
        word = number // 2
        if word not in words:
            position = None
            for candidate in (2 * word, 2 * word + 1):
                owner = decoders[candidate % lanes]
                if owner is None:
                    continue
                event = owner.peek_sample_event(candidate % SEQ_WRAP)
                if event is not None and event.position_event:
                    if position is not None and position != (event.slot, event.timestamp):
                        raise DecodeError(f"word {word} has two positions")
                    position = (event.slot, event.timestamp)
            contiguous = False
            if position is None:
                if word - 1 not in words:
                    raise DecodeError("first word has no position event")
                slot, timestamp = words[word - 1]
                if not gap_mode:
                    step = 1
                elif None in [decoders[n % lanes] for n in carrier_of(word, lanes) if n is not None]:
                    if positions is None:
                        raise DecodeError(f"gap of word {word} lies in a lane that is not given")
                    step = (positions(word)[1] - timestamp) % TIMESTAMP_WRAP
                    check_step(decoders, word, lanes, step)
                else:
                    step = read_step(decoders, word, lanes)
                    if step is None:
                        break
                position = ((slot + step) % 4, (timestamp + step) % TIMESTAMP_WRAP)
                contiguous = step == 1

            # gap mode from the words placed so far
            if not contiguous:
                gap_mode = True
                run = 0
            elif run == GAP_RUN - 1:
                gap_mode = False
                run = 0
            else:
                run += 1
            words[word] = position
            words.pop(word - 2, None)
        slot, timestamp = words[word]

        # lane events
        decoder.prepare(number)

        # sample
        channel = 2 * slot + number % 2
        if classes is not None:
            a, b = classes(number)
        else:
            newest, older = history.get(channel, (0, 0))
            a = min(newest, 3)
            b = min(older, 3)
        code = decoder.code(decoder.level, a, b)
        if decoder.reader.position > decoder.reader.bits:
            raise DecodeError(f"lane {lane} reads past its segment at sample {number} without an end")
        history[channel] = (code, history.get(channel, (0, 0))[0])
        records.append({"number": number, "seq": seq, "lane": lane, "channel": channel,
                        "timestamp": timestamp, "level": decoder.level, "code": code})
        decoder.try_end((number + lanes) % SEQ_WRAP)
        number += 1
    leftover = sum(len(d.events) for d in decoders if d is not None)
    return records, leftover


def decode_partition(lane_streams, lanes=2, complete=True):
    """Samples of every epoch from each lane's packet word stream."""
    parsed = [parse_lane_stream(words) for words in lane_streams]
    count = max(len(epochs) for epochs in parsed)
    results = []
    for index in range(count):
        epochs = [epochs[index] if index < len(epochs) else Epoch() for epochs in parsed]
        records, leftover = decode_epoch(epochs, lanes)
        if complete and index == count - 1 and leftover:
            raise DecodeError(f"{leftover} events left over")
        for record in records:
            record["epoch"] = index
        results.extend(records)
    return results


def decode_uplink(words, lanes=2, partitions=4):
    streams = split_uplink(words)
    decoded = {}
    for partition in range(partitions):
        lane_streams = [streams.get(partition * lanes + lane, []) for lane in range(lanes)]
        if any(lane_streams):
            decoded[partition] = decode_partition(lane_streams, lanes)
    return decoded


def decode_lane(epoch, lane_index, lanes, classes, positions=None):
    """Samples of a single lane, with the context classes given per sample number
    and the positions of the words whose gap bins lie in other lanes."""
    epochs = [epoch if i == lane_index else None for i in range(lanes)]
    records, leftover = decode_epoch(epochs, lanes, classes, positions)
    if leftover:
        raise DecodeError(f"{leftover} events left over")
    return records
