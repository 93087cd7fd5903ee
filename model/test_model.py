#!/usr/bin/env python3
"""Iquique-CMP model self-check."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cmp_decoder as decoder  # noqa: E402
import cmp_model as model  # noqa: E402
import gen_cases  # noqa: E402

KEYS = ("number", "channel", "timestamp", "level", "code")
failures = []


def report(name, ok, detail=""):
    print(f"{'ok  ' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
    if not ok:
        failures.append(name)


def compare(expected, decoded, keys=KEYS):
    """Empty string when both lists agree on every key, else the first difference."""
    for index, (want, got) in enumerate(zip(expected, decoded)):
        for key in keys:
            if want[key] != got[key]:
                return f"sample {index} {key}: expected {want[key]}, decoded {got[key]}"
    if len(expected) != len(decoded):
        return f"{len(expected)} samples expected, {len(decoded)} decoded"
    return ""


def decodable(partition):
    """Model records that a decoder can rebuild: each epoch up to its first
    unended sample, or its first word whose gap bins lie in an unended sample."""
    by_number = {(r["epoch"], r["number"]): r for r in partition.records}
    result = []
    epoch = None
    stopped = False
    for record in partition.records:
        if record["epoch"] != epoch:
            epoch = record["epoch"]
            stopped = False
        word = record["number"] // 2
        coders = [by_number.get((epoch, n)) for n in (2 * word, 2 * word + 1)]
        unplaced = any(r is None or ((r["gap_flag"] or r["gap_low"]) and not partition.ended(r))
                       for r in coders if r is None or r["gap_flag"] or r["gap_low"])
        if stopped or not partition.ended(record) or unplaced:
            stopped = True
            continue
        result.append(dict(record, epoch=epoch))
    return result


def decode_records(partition, streams=None):
    streams = streams if streams is not None else model.lane_streams(partition)
    try:
        return decoder.decode_partition(streams, partition.lane_count), ""
    except decoder.DecodeError as error:
        return [], f"decoder error: {error}"


def flip_bit(streams, rng):
    """Flip one bit of a data word of lane 0 in the middle of its stream."""
    words = list(streams[0])
    positions = []
    index = 0
    while index < len(words):
        header = words[index]
        extensions = decoder.extension_count(header)
        count = header & 0x1F if header >> 12 in (0, 1) else 0
        positions.extend(range(index + 1 + extensions, index + 1 + extensions + count))
        index += 1 + extensions + count
    target = positions[len(positions) // 2]
    words[target] ^= 1 << rng.randrange(16)
    return [words] + list(streams[1:]), target


# Random partition inputs

def random_partition(seed, words, level_mode, lanes=model.LANES, valid_rate=1.0, skip_rate=0.0,
                     end_rate=0.0, restart_rate=0.0, pedestal=0.5, end_packet=None, longest_skip=30,
                     slot_rate=0.0):
    rng = random.Random(seed)
    partition = model.Partition(lanes=lanes, end_packet=end_packet)
    level = rng.randrange(4) if level_mode == "runs" else level_mode
    line = 0
    written = 0
    while written < words:
        line += 1
        if rng.random() >= valid_rate:
            continue
        if rng.random() < skip_rate:
            line += rng.randint(1, longest_skip)
        if level_mode == "runs" and rng.random() < 0.01:
            level = rng.randrange(4)
        elif level_mode == "every":
            level = rng.randrange(4)
        if rng.random() < end_rate:
            partition.end_segments(rng.sample(range(lanes), rng.randint(1, lanes)))
        if rng.random() < restart_rate:
            partition.restart()
        charges = [rng.randrange(16) if rng.random() < pedestal else rng.randrange(1024) for _ in range(2)]
        slot = rng.randrange(4) if rng.random() < slot_rate else line % 4
        partition.word(line, slot, charges[1], charges[0], level)
        written += 1
    partition.end_segments()
    return partition


def check_roundtrip(name, partition):
    expected = decodable(partition)
    decoded, error = decode_records(partition)
    detail = error or compare(expected, decoded)
    stats = partition.stats()
    report(name, not detail, detail or f"{len(expected)} samples, {stats['segments']} segments, "
           f"{stats['bins']} bins, {stats['carries']} carries, {stats['stuffed_bits']} stuffed bits")
    return partition


def random_suite(corrupt):
    for level in range(4):
        check_roundtrip(f"level {level}, full occupancy", random_partition(10 + level, 2500, level))
    check_roundtrip("level runs", random_partition(20, 4000, "runs"))
    check_roundtrip("level change on every word", random_partition(21, 3000, "every"))
    check_roundtrip("gaps and slot skips", random_partition(22, 3000, "runs", valid_rate=0.8, skip_rate=0.05))
    check_roundtrip("segment ends", random_partition(23, 3000, "runs", skip_rate=0.02, end_rate=0.02))
    check_roundtrip("segment end on one lane", random_partition(24, 2000, 1, end_rate=0.05))
    check_roundtrip("restarts", random_partition(25, 4000, "runs", end_rate=0.005, restart_rate=0.003))
    check_roundtrip("no pedestal", random_partition(26, 2000, 0, pedestal=0.0))
    check_roundtrip("pedestal only", random_partition(27, 3000, 0, pedestal=1.0))
    check_roundtrip("LANES = 1", random_partition(28, 2000, "runs", lanes=1, end_rate=0.01))
    check_roundtrip("LANES = 3", random_partition(29, 2000, "runs", lanes=3, end_rate=0.01, skip_rate=0.02))
    check_roundtrip("gap mode on and off", random_partition(31, 4000, "runs", skip_rate=0.003, longest_skip=3))
    for lanes in (1, 2, 3):
        check_roundtrip(f"long gaps, slot jumps, lane ends and restarts, LANES = {lanes}", random_partition(
            32 + lanes, 3000, "runs", lanes=lanes, valid_rate=0.7, skip_rate=0.05, longest_skip=1100,
            slot_rate=0.01, end_rate=0.03, restart_rate=0.004))
    for rule in ("last_group", "remainder"):
        partition = check_roundtrip(f"end packets as {rule}", random_partition(
            23, 3000, "runs", skip_rate=0.02, end_rate=0.02, end_packet=rule))
        sizes = [len(p.data) for _, p in partition.log if p.segment_end]
        report(f"end packets as {rule} reach their edge size", (16 if rule == "last_group" else 0) in sizes,
               f"sizes {min(sizes)} to {max(sizes)}")

    # corrupted stream on purpose
    partition = random_partition(30, 2000, "runs", end_rate=0.01)
    streams = model.lane_streams(partition)
    if corrupt:
        streams, target = flip_bit(streams, random.Random(1))
        print(f"     --corrupt: bit flipped in lane 0 word {target}", flush=True)
    decoded, error = decode_records(partition, streams)
    detail = error or compare(decodable(partition), decoded)
    report("round trip" + (" of the corrupted stream" if corrupt else " kept for --corrupt"), not detail, detail)


def negative_suite():
    partition = random_partition(31, 2000, "runs", end_rate=0.01)
    streams, target = flip_bit(model.lane_streams(partition), random.Random(2))
    decoded, error = decode_records(partition, streams)
    detail = error or compare(decodable(partition), decoded)
    report("one flipped data bit is caught", bool(detail), f"word {target}: {detail or 'not caught'}")

    streams = model.lane_streams(partition)
    words = list(streams[1])
    header = next(i for i, w in enumerate(words) if w & 0x2000 and not w & 0x8000)
    words[header + 2] ^= 0x001
    decoded, error = decode_records(partition, [streams[0], words])
    detail = error or compare(decodable(partition), decoded)
    report("one flipped timestamp bit is caught", bool(detail), detail or "not caught")


# Uplink

def uplink_suite():
    rng = random.Random(40)
    partitions = [random_partition(41 + p, 1500, "runs", skip_rate=0.02, end_rate=0.01) for p in range(4)]
    queues = {}
    for partition_index, partition in enumerate(partitions):
        for lane, packet in partition.log:
            queues.setdefault(partition_index * model.LANES + lane, []).append(packet)
    order = []
    while any(queues.values()):
        stream = rng.choice([s for s, q in queues.items() if q])
        order.append((stream, queues[stream].pop(0)))
    words = model.frame(order)
    try:
        decoded = decoder.decode_uplink(words)
    except decoder.DecodeError as error:
        report("uplink with random packet order", False, str(error))
        return
    details = [compare(decodable(partitions[p]), decoded.get(p, [])) for p in range(4)]
    detail = next((d for d in details if d), "")
    report("uplink with random packet order", not detail,
           detail or f"{len(words)} uplink words, {sum(1 for w in words if w == 0)} padding")


def positions_of(samples, word):
    """Slot and timestamp of a lane-0 sample's word, one word per sample."""
    sample = samples[word]
    return sample["slot"], sample["timestamp"]


def classes_of(samples, number):
    index = number // model.LANES
    if index >= len(samples):
        raise decoder.DecodeError(f"sample {number} is past the lane input")
    return samples[index]["a"], samples[index]["b"]


def bare_stuffing_suite():
    samples = gen_cases.carry_samples(gen_cases.CARRY_SEED)
    lane = model.Lane(index=0, lanes=model.LANES, stuff_on_carry=False)
    for sample in samples:
        gen_cases.lane_sample(lane, sample)
        if sample["idle_after"]:
            lane.end_segment()
    try:
        epoch = decoder.parse_lane_stream(model.lane_streams_of(lane.log, 1)[0])[0]
        decoded = decoder.decode_lane(epoch, 0, model.LANES, lambda n: classes_of(samples, n),
                                     lambda w: positions_of(samples, w))
        expected = [{"number": 2 * i, "channel": 2 * s["slot"], "timestamp": s["timestamp"],
                     "level": s["level"], "code": s["code"]} for i, s in enumerate(samples)]
        detail = compare(expected, decoded)
    except decoder.DecodeError as error:
        detail = f"decoder error: {error}"
    report("stuffing on the completed value alone is not decodable", bool(detail),
           f"{lane.stats['ffff_by_carry']} words made 16'hFFFF by a carry, {detail or 'decoded'}")


# Written cases

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or lines[0] != gen_cases.HEADER:
        raise ValueError(f"{path} lacks the generator line")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def unpack_lane_input(value):
    fields = {}
    for name, width in reversed((("gap_flag", 1), ("gap_low", 1), ("idle_after", 1), ("position", 1), ("slot", 2),
                                 ("place", 10), ("seq", 12), ("level", 2), ("a", 2), ("b", 2), ("code", 5))):
        fields[name] = value & ((1 << width) - 1)
        value >>= width
    return fields


def lane_timestamps(inputs):
    """Timestamps of lane-0 inputs, one word per sample, from the place field:
    the timestamp of a position event, else the step minus 2 (all ones for a
    contiguous word)."""
    timestamp = None
    for sample in inputs:
        if sample["position"]:
            timestamp = sample["place"]
        elif timestamp is None:
            raise ValueError("lane input starts without a position event")
        else:
            step = 1 if sample["place"] == 0x3FF else sample["place"] + 2
            timestamp = (timestamp + step) % 1024
        sample["timestamp"] = timestamp
    return inputs


def lane_case_suite(folder, results):
    for name, (_, lane) in results["lane"].items():
        inputs = lane_timestamps([unpack_lane_input(v) for v in read_hex(os.path.join(folder, f"{name}.in.hex"))])
        events = read_hex(os.path.join(folder, f"{name}.events.hex"))
        data = [(v >> 16, v & 0xFFFF) for v in read_hex(os.path.join(folder, f"{name}.data.hex"))]
        try:
            epoch = decoder.parse_events_and_data(events, data)
            decoded = decoder.decode_lane(epoch, 0, model.LANES, lambda n: classes_of(inputs, n),
                                         lambda w: positions_of(inputs, w))
        except decoder.DecodeError as error:
            report(f"{name} files", False, str(error))
            continue
        expected = [{"number": i * model.LANES, "channel": 2 * s["slot"], "timestamp": s["timestamp"],
                     "level": s["level"], "code": s["code"]} for i, s in enumerate(inputs)]
        detail = compare(expected, decoded)
        stats = lane.stats
        report(f"{name} files", not detail, detail or
               f"{len(inputs)} samples, {stats['segments']} segments, {stats['data_words']} data words")
        if name == "lane_carry":
            report("lane_carry holds carry-made 16'hFFFF words", stats["ffff_by_carry"] > 0,
                   f"{stats['ffff_by_carry']}")
        if name in ("lane_carry", "lane_stuffing"):
            report(f"{name} holds stuffed bits set by a carry", stats["stuffed_bits_set"] > 0,
                   f"{stats['stuffed_bits_set']} of {stats['stuffed_bits']}")
            report(f"{name} holds a carry through cur into prev", stats["longest_carry"] > 16,
                   f"{stats['longest_carry']} bits")
        if name == "lane_mixed":
            report("lane_mixed holds a segment of whole 16-word groups", stats["group_end_packets"] > 0,
                   f"{stats['group_end_packets']}")
            report("lane_mixed holds a data packet sent during a flush", stats["flush_data_packets"] > 0,
                   f"{stats['flush_data_packets']}")
        if name == "lane_stuffing":
            report("lane_stuffing has no carry-made 16'hFFFF word", stats["ffff_by_carry"] == 0,
                   f"{stats['ffff_by_carry']}")


def top_case_suite(folder, results):
    table = model.reset_table()
    for name, (level, lines, partitions) in results["top"].items():
        adc = read_hex(os.path.join(folder, name, "adc.hex"))
        if len(adc) != len(lines):
            report(f"{name} adc.hex", False, f"{len(adc)} lines for {len(lines)} cycles")
            continue
        if partitions is None:
            report(f"{name} adc.hex", True, f"{len(adc)} lines, no expected streams")
            continue
        for index in range(model.PARTITIONS):
            expected = []
            number = 0
            for line, value in enumerate(adc):
                bus = (value >> (23 * index)) & ((1 << 23) - 1)
                if not bus >> 22:
                    continue
                slot = (bus >> 20) & 3
                for parity, charge in ((0, bus & 0x3FF), (1, (bus >> 10) & 0x3FF)):
                    expected.append({"number": number, "channel": 2 * slot + parity, "timestamp": line % 1024,
                                     "level": level, "code": model.requantize(table, level, charge)})
                    number += 1
            epochs = []
            for lane in range(model.LANES):
                stream = index * model.LANES + lane
                events = read_hex(os.path.join(folder, name, f"s{stream}.events.hex"))
                data = [(v >> 16, v & 0xFFFF)
                        for v in read_hex(os.path.join(folder, name, f"s{stream}.data.hex"))]
                epochs.append(decoder.parse_events_and_data(events, data))
            try:
                decoded, leftover = decoder.decode_epoch(epochs, model.LANES)
                detail = compare(expected, decoded) or (f"{leftover} events left over" if leftover else "")
            except decoder.DecodeError as error:
                detail = str(error)
            report(f"{name} partition {index} files", not detail, detail or f"{len(expected)} samples")


def stale_suite(generated, committed):
    if not os.path.isdir(committed):
        report(f"{committed} matches the generator", False, "folder missing, run model/gen_cases.py")
        return
    differences = []
    for root, _, files in os.walk(generated):
        for file in files:
            path = os.path.join(root, file)
            relative = os.path.relpath(path, generated)
            other = os.path.join(committed, relative)
            if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                differences.append(relative)
    report(f"{committed} matches the generator", not differences,
           f"{len(differences)} files differ, first {differences[0]}" if differences else "")


def main():
    parser = argparse.ArgumentParser(description="Check the Iquique-CMP model against its decoder.")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit in a round-trip stream")
    parser.add_argument("--cases", default="tests/cases", help="committed vectors to compare")
    args = parser.parse_args()

    print("round trips", flush=True)
    random_suite(args.corrupt)
    negative_suite()
    uplink_suite()
    bare_stuffing_suite()

    with tempfile.TemporaryDirectory() as folder:
        print(f"vectors, written to {folder}", flush=True)
        results = gen_cases.generate(folder)
        lane_case_suite(folder, results)
        top_case_suite(folder, results)
        stale_suite(folder, args.cases)

    if failures:
        print(f"FAIL: {len(failures)} checks failed: " + ", ".join(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
