#!/usr/bin/env python3
# ============================================================================
# lmx_model.py: LMX reference model and testbench vector writer
# ============================================================================

import argparse
import os
import random
import sys

# ============================================================================
# Streams
# ============================================================================

STREAM_NAMES = ["vid0", "vid1", "vid2", "vid3", "eth", "aud0", "aud1", "ctl"]
BEAT_BYTES   = [8, 8, 8, 8, 8, 4, 4, 4]
CTL          = 7

# Frame mark source: video takes tuser of a packet's first beat onto its first
# payload, Ethernet takes tuser of the tlast beat onto the last payload.
MARK_NONE  = 0
MARK_FIRST = 1
MARK_LAST  = 2
MARK_KIND  = [MARK_FIRST] * 4 + [MARK_LAST, MARK_NONE, MARK_NONE, MARK_NONE]

PAYLOAD_BYTES = 6

# ============================================================================
# Hsiao (64,56) code
# ============================================================================

HSIAO_COLUMNS = [value for value in range(256) if bin(value).count("1") == 3]
COLUMN_BIT    = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}


def check_bits(info):
    check = 0
    for bit in range(56):
        if (info >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def encode(info):
    return (check_bits(info) << 56) | info


def decode(codeword):
    """Return (information word, outcome) with outcome clean, corrected or uncorrectable."""
    info     = codeword & ((1 << 56) - 1)
    syndrome = (codeword >> 56) ^ check_bits(info)
    if syndrome == 0:
        return info, "clean"
    if syndrome in COLUMN_BIT:
        return info ^ (1 << COLUMN_BIT[syndrome]), "corrected"
    if bin(syndrome).count("1") == 1:
        return info, "corrected"
    return info, "uncorrectable"


# ============================================================================
# Information word and link word
# ============================================================================

def make_info(payload, start, end, mark):
    info = 0
    for index, byte in enumerate(payload):
        info |= byte << (8 * index)
    info |= len(payload) << 48
    info |= start << 51
    info |= end << 52
    info |= mark << 53
    return info


def link_word(stream, sequence, info, error):
    word  = stream << 61
    word |= (sequence & 63) << 55
    word |= ((info >> 51) & 1) << 54
    word |= ((info >> 52) & 1) << 53
    word |= ((info >> 53) & 1) << 52
    word |= error << 51
    word |= ((info >> 48) & 7) << 48
    word |= info & ((1 << 48) - 1)
    return word


def scheduling_fill(info):
    fill = (info >> 48) & 7
    return min(max(fill, 1), 6)


# ============================================================================
# Segmentation
# ============================================================================

class Segmenter:
    """Kept-byte compaction and 6-byte payload cutting of one stream."""

    def __init__(self, stream):
        self.stream    = stream
        self.pending   = []
        self.in_packet = False
        self.started   = False
        self.first_user = 0

    def push(self, data, keep, last, user):
        """Take one beat; return the information words that it completes, or None for a null beat."""
        kept = [(data >> (8 * lane)) & 0xFF for lane in range(BEAT_BYTES[self.stream]) if (keep >> lane) & 1]
        if not kept:
            return None

        if not self.in_packet:
            self.in_packet  = True
            self.started    = False
            self.first_user = user
        self.pending.extend(kept)

        completed = []
        while len(self.pending) > PAYLOAD_BYTES or (len(self.pending) == PAYLOAD_BYTES and not last):
            completed.append(self._cut(self.pending[:PAYLOAD_BYTES], False, user))
            self.pending = self.pending[PAYLOAD_BYTES:]
        if last:
            completed.append(self._cut(self.pending, True, user))
            self.pending   = []
            self.in_packet = False
        return completed

    def _cut(self, payload, end, last_user):
        start = 0 if self.started else 1
        self.started = True
        mark = 0
        if MARK_KIND[self.stream] == MARK_FIRST and start:
            mark = self.first_user
        if MARK_KIND[self.stream] == MARK_LAST and end:
            mark = last_user
        return make_info(payload, start, 1 if end else 0, mark)


def expected_words(stream, beats, injections=None):
    """Link words of one stream from reset for its beats.

    beats: list of (data, keep, last, user). injections: {beat index: 64-bit
    flip mask} applied to the first codeword completed at or after that beat.
    Returns (words, completing beat of each word, counts).
    """
    injections = injections or {}
    segmenter  = Segmenter(stream)
    words      = []
    sources    = []
    counts     = {"corrected": 0, "uncorrectable": 0, "null": 0}
    armed      = []

    for index, (data, keep, last, user) in enumerate(beats):
        if index in injections:
            armed.append(injections[index])
        completed = segmenter.push(data, keep, last, user)
        if completed is None:
            counts["null"] += 1
            continue
        for info in completed:
            codeword = encode(info)
            if armed:
                codeword ^= armed.pop(0)
            stored, outcome = decode(codeword)
            if outcome != "clean":
                counts[outcome] += 1
            error = 1 if outcome == "uncorrectable" else 0
            words.append(link_word(stream, len(words), stored, error))
            sources.append(index)
    return words, sources, counts


# ============================================================================
# Coverage-driven choice
# ============================================================================

class Coverage:
    """Bins with goals; a choice is drawn among the bins still below their goal."""

    def __init__(self, rng):
        self.rng  = rng
        self.bins = {}

    def add(self, name, values, goal=1):
        self.bins[name] = {value: [0, goal] for value in values}

    def pick(self, name, allowed=None):
        table = self.bins[name]
        pool  = [value for value, (hits, goal) in table.items() if allowed is None or value in allowed]
        holes = [value for value in pool if table[value][0] < table[value][1]]
        if holes:
            weights = [table[value][1] - table[value][0] for value in holes]
            return self.rng.choices(holes, weights)[0]
        return self.rng.choice(pool)

    def hit(self, name, value):
        if value in self.bins[name]:
            self.bins[name][value][0] += 1

    def covered(self):
        return all(hits >= goal for table in self.bins.values() for hits, goal in table.values())

    def report(self):
        lines = []
        for name, table in self.bins.items():
            done = sum(1 for hits, goal in table.values() if hits >= goal)
            lines.append(f"{name} {done}/{len(table)}")
        return lines


# ============================================================================
# Beat pools
# ============================================================================

def keep_class(keep, lanes):
    full  = (1 << lanes) - 1
    count = bin(keep).count("1")
    if keep == 0:
        return "null"
    if keep == full:
        return "full"
    if keep == (1 << count) - 1:
        return f"low{count}"
    if keep == full ^ ((1 << (lanes - count)) - 1):
        return f"high{count}"
    return f"sparse{count}"


def class_bytes(name, lanes):
    digits = name.lstrip("abcdefghijklmnopqrstuvwxyz")
    return int(digits) if digits else lanes


def keep_classes(lanes):
    return sorted({keep_class(keep, lanes) for keep in range(1 << lanes)})


def keep_for_class(name, lanes, rng):
    matches = [keep for keep in range(1 << lanes) if keep_class(keep, lanes) == name]
    return rng.choice(matches)


def mixed_pool(stream, rng, minimum_beats, maximum_beats):
    """Packets chosen from the holes of the content coverage of one stream."""
    lanes = BEAT_BYTES[stream]
    cover = Coverage(rng)
    cover.add("keep", keep_classes(lanes), goal=2)
    cover.add("last_fill", range(1, 7), goal=3)
    cover.add("length", ["one", "two", "few", "many"], goal=2)
    cover.add("user", ["none", "marked", "stray", "null_first", "null_last"], goal=2)
    beats = []

    while len(beats) < maximum_beats and (len(beats) < minimum_beats or not cover.covered()):
        fill   = cover.pick("last_fill")
        length = cover.pick("length")
        user   = cover.pick("user")
        cover.hit("last_fill", fill)
        cover.hit("length", length)
        cover.hit("user", user)
        payloads = {"one": 1, "two": 2, "few": rng.randint(3, 5), "many": rng.randint(6, 14)}[length]
        remaining = PAYLOAD_BYTES * (payloads - 1) + fill

        packet = []
        if user == "null_first":
            packet.append([rng.getrandbits(8 * lanes), 0, rng.randint(0, 1), 1])
        while remaining > 0:
            name = cover.pick("keep", [c for c in keep_classes(lanes)
                                       if c != "null" and class_bytes(c, lanes) <= remaining])
            keep = keep_for_class(name, lanes, rng)
            cover.hit("keep", name)
            remaining -= bin(keep).count("1")
            packet.append([rng.getrandbits(8 * lanes), keep, 0, 0])
            if remaining > 0 and cover.bins["keep"]["null"][0] < cover.bins["keep"]["null"][1] and rng.random() < 0.3:
                cover.hit("keep", "null")
                packet.append([rng.getrandbits(8 * lanes), 0, rng.randint(0, 1), rng.randint(0, 1)])
        last_index = max(index for index, beat in enumerate(packet) if beat[1] != 0)
        packet[last_index][2] = 1
        first_index = min(index for index, beat in enumerate(packet) if beat[1] != 0)

        if user == "marked":
            packet[first_index][3] = 1
            packet[last_index][3] = 1
        if user == "stray" and last_index > first_index:
            for beat in packet[first_index + 1:last_index]:
                if beat[1]:
                    beat[3] = 1
        if user == "null_last":
            packet.append([rng.getrandbits(8 * lanes), 0, 1, 1])
        beats.extend(tuple(beat) for beat in packet)
    return beats, cover


def bulk_pool(stream, rng, beat_count):
    """Long packets of whole 6-byte payloads in full beats, for sustained traffic."""
    lanes = BEAT_BYTES[stream]
    full  = (1 << lanes) - 1
    beats = []
    line  = 0
    while len(beats) < beat_count:
        if stream < 4:
            packet_beats = 60
            first_user   = 1 if line % 4 == 0 else 0
            last_user    = 0
        elif stream == 4:
            packet_beats = rng.choice([9, 24, 63])
            first_user   = 0
            last_user    = 1 if line % 5 == 4 else 0
        else:
            packet_beats = rng.choice([3, 6, 12])
            first_user   = 0
            last_user    = 0
        for index in range(packet_beats):
            last = 1 if index == packet_beats - 1 else 0
            user = first_user if index == 0 else (last_user if last else 0)
            beats.append((rng.getrandbits(8 * lanes), full, last, user))
        line += 1
    end = max(index for index in range(beat_count) if beats[index][2])
    return beats[:end + 1]


# ============================================================================
# Error injection points
# ============================================================================

# Every codeword bit alone, then classes of double errors and stored fills
# that the scheduler must clamp.
INJECTION_KINDS = [f"bit{bit}" for bit in range(64)] + [
    "data_data", "data_check", "check_check", "fill_fill",
    "fill_reads_seven", "fill_reads_zero", "fill_seven_uncorrectable"]

# Kinds that need a payload of a given fill: bit 48 turns a stored fill of 6
# into 7 and a fill of 1 into 0, which the scheduler clamps to 6 and 1.
INJECTION_FILL = {"fill_reads_seven": 6, "fill_reads_zero": 1, "fill_seven_uncorrectable": 6}


def injection_bits(kind, rng):
    if kind.startswith("bit"):
        bit = int(kind[3:])
        return bit, bit, 0
    if kind in ("fill_reads_seven", "fill_reads_zero"):
        return 48, 48, 0
    if kind == "fill_seven_uncorrectable":
        return 48, rng.randrange(0, 48), 1
    data  = list(range(0, 48))
    fill  = [48, 49, 50]
    flags = [51, 52, 53, 54, 55]
    check = list(range(56, 64))
    pairs = {
        "data_data":   (data, data),
        "data_check":  (data + fill + flags, check),
        "check_check": (check, check),
        "fill_fill":   (fill, fill),
    }
    first_set, second_set = pairs[kind]
    first = rng.choice(first_set)
    if second_set is None:
        return first, first, 0
    second = rng.choice([bit for bit in second_set if bit != first])
    return first, second, 1


def injection_plan(beats, words, sources, rng, cover, count, last_beat):
    """Beat indices before which the bench arms ERROR_INJECT, with their bits.

    The injection hits the first word completed at or after its beat.
    """
    candidates = [index for index in range(8, min(last_beat, len(beats) - 8)) if beats[index][1]]
    spacing    = max(len(candidates) // (count + 1), 1)
    plan       = {}
    for slot in range(count):
        kind  = cover.pick("kind")
        cover.hit("kind", kind)
        start = min((slot + 1) * spacing, len(candidates) - 1)
        index = candidates[start]
        if kind in INJECTION_FILL:
            window = candidates[start:start + spacing // 2] or [index]
            for candidate in window:
                target = next(word for word, source in zip(words, sources) if source >= candidate)
                if (target >> 48) & 7 == INJECTION_FILL[kind]:
                    index = candidate
                    break
            else:
                kind = "bit48"
        plan[index] = injection_bits(kind, rng)
    return plan


def injection_mask(first, second, two):
    mask = 1 << first
    if two:
        mask |= 1 << second
    return mask


# ============================================================================
# Credit reload (interface specification, sections 3.5 and 6.1)
# ============================================================================

# The function switch: False is release 1.1's function (base levels lmx and
# lmx_eco), True the reload check of the fixed levels lmx_fix1 and
# lmx_eco_fix1, which the RTL builds with the define LMX_RELOAD_CHECK.
RELOAD_CHECK_BASE  = False
RELOAD_CHECK_FIXED = True


def credit_reload(mask, enable, reload_check):
    """Outcome of a CREDIT_RELOAD write of mask with STREAM_ENABLE at enable.

    Returns (response, streams loaded). With the reload check a mask that
    names an enabled stream is refused whole; without it every named stream
    is loaded.
    """
    if reload_check and mask & enable:
        return "SLVERR", 0
    return "OKAY", mask


# ============================================================================
# Scheduler (interface specification, section 5)
# ============================================================================

class Scheduler:
    """Credits, token bucket and deficit-weighted round-robin, one grant per cycle."""

    def __init__(self, quantum, limit, token_rate, token_cap, enable):
        self.quantum      = list(quantum)
        self.limit        = list(limit)
        self.token_rate   = token_rate
        self.token_cap    = token_cap
        self.enable       = enable
        self.credit       = [0] * 8
        self.deficit      = [0] * 8
        self.tokens       = 0
        self.pointer      = 0
        self.credit_error = 0

    def eligible(self, stream, head_fill, room):
        return bool((self.enable >> stream) & 1) and head_fill[stream] is not None and self.credit[stream] > 0 and room

    def step(self, head_fill, room=True, returns=0, reload=0, empty=0):
        """One cycle; head_fill[s] is the head's byte count or None. Returns (grant, priority)."""
        eligible = [self.eligible(stream, head_fill, room) for stream in range(8)]
        grant    = None
        priority = False
        order    = [(self.pointer + offset) % 8 for offset in range(8)]

        if eligible[CTL] and self.tokens >= head_fill[CTL] * 256:
            grant    = CTL
            priority = True
        else:
            competitors = [stream for stream in range(8) if eligible[stream] and self.quantum[stream] != 0]
            positive    = [stream for stream in competitors if self.deficit[stream] > 0]
            if positive:
                grant = next(stream for stream in order if stream in positive)
            elif competitors:
                for stream in competitors:
                    self.deficit[stream] += self.quantum[stream]
                grant = next(stream for stream in order if stream in competitors)
            if grant is not None:
                self.deficit[grant] -= head_fill[grant]
                self.pointer = grant

        charge = head_fill[CTL] * 256 if priority else 0
        self.tokens = min(self.tokens + self.token_rate - charge, self.token_cap * 256)

        for stream in range(8):
            granted = 1 if grant == stream else 0
            count = self.credit[stream] - granted + ((returns >> stream) & 1)
            if (reload >> stream) & 1:
                count = self.limit[stream] - granted
            elif count > self.limit[stream]:
                count = self.limit[stream]
                self.credit_error |= 1 << stream
            self.credit[stream] = count
            if (empty >> stream) & 1:
                self.deficit[stream] = 0
        return grant, priority


# Refill loop (specification, section 6): a read requested in the cycle of
# a grant loads the queue's macro input registers at the edge that ends it,
# the macro reads at the next edge, and the word is in its entry, grantable,
# at the edge after that.
REFILL_CYCLES = 3


class Prefetch:
    """Prefetch buffer of one stream: a granted entry's refill is grantable three cycles later."""

    def __init__(self, depth, fills):
        self.depth    = depth
        self.fills    = list(fills)
        self.next     = 0
        self.held     = []
        self.arriving = []

    def head(self):
        return self.held[0] if self.held else None

    def advance(self, granted):
        if granted:
            self.held.pop(0)
        self.held.extend(fill for due, fill in self.arriving if due == 1)
        self.arriving = [(due - 1, fill) for due, fill in self.arriving if due > 1]
        while len(self.held) + len(self.arriving) < self.depth and self.next < len(self.fills):
            self.arriving.append((REFILL_CYCLES - 1, self.fills[self.next]))
            self.next += 1


# ============================================================================
# Directed scheduling cases
# ============================================================================

# Every case starts from reset with all queues filled while the streams are
# disabled, the credit counts loaded and the token bucket at its cap; one
# STREAM_ENABLE write then starts every stream of the mask in the same cycle.
# ctl is disabled in the cases with stalls, so that cycles without a grant
# leave the outcome unchanged. Stalls do not enter the order.
SCHEDULE_CASES = [
    {"name": "all_eight_smallest_quanta", "enable": 0xFF, "rate": 256, "cap": 48, "grants": 600,
     "quantum": [6] * 8, "limit": [1023] * 8},
    {"name": "quanta_600_to_6", "enable": 0x11, "rate": 256, "cap": 48, "grants": 606,
     "quantum": [600, 96, 96, 96, 6, 96, 96, 96], "limit": [1023] * 8},
    {"name": "priority_and_round_robin_charges", "enable": 0x83, "rate": 64, "cap": 12, "grants": 600,
     "quantum": [6, 18, 96, 96, 96, 96, 96, 12], "limit": [1023] * 8},
    {"name": "quantum_zero", "enable": 0xA6, "rate": 32, "cap": 6, "grants": 600,
     "quantum": [96, 0, 6, 96, 96, 12, 96, 0], "limit": [1023] * 8},
    {"name": "credit_exhaust_and_reload", "enable": 0x5D, "rate": 256, "cap": 48, "grants": 330,
     "quantum": [6, 96, 12, 24, 6, 96, 12, 96], "limit": [40, 0, 25, 60, 10, 0, 33, 0]},
    {"name": "creditless_stream_collects_nothing", "enable": 0x03, "rate": 256, "cap": 48, "grants": 640,
     "quantum": [6, 60, 96, 96, 96, 96, 96, 96], "limit": [3, 300, 0, 0, 0, 0, 0, 0]},
    {"name": "phy_stall_then_shares", "enable": 0x7F, "rate": 256, "cap": 48, "grants": 1316,
     "quantum": [1536, 384, 192, 96, 768, 48, 24, 96], "limit": [1023] * 8,
     "stall_after": 300, "stall_cycles": 1000},
    {"name": "payloads_of_every_fill", "enable": 0xFF, "rate": 96, "cap": 9, "grants": 700, "part": "mixed",
     "quantum": [6, 11, 17, 7, 23, 6, 13, 9], "limit": [1023] * 8},
    {"name": "every_fill_larger_quanta", "enable": 0x7F, "rate": 256, "cap": 48, "grants": 700, "part": "mixed",
     "quantum": [29, 47, 60, 35, 52, 18, 21, 96], "limit": [1023] * 8},
]


# Cases across idle spans and for the token bucket's cap test and byte carry
# (LMX design review, sections 7 and 9.3). A case with phases starts from
# reset with every stream disabled and credit for all its payloads loaded;
# each phase fills the streams named by its word counts while they are
# disabled, writes its enable mask, and ends when those words have left, so
# a stream that empties stays empty through the span until the next phase.
# Each case names the mutants of the RTL that must change its order
# (CaseScheduler); the vector writer fails if one does not.
SCHEDULE_CASES += [
    {"name": "deficit_above_zero_across_idle_span", "enable": 0x03, "rate": 256, "cap": 48, "grants": 41,
     "quantum": [96, 96, 96, 96, 96, 96, 96, 96], "limit": [40, 40, 0, 0, 0, 0, 0, 0],
     "phases": [(0x01, [1, 0, 0, 0, 0, 0, 0, 0]), (0x03, [20, 20, 0, 0, 0, 0, 0, 0])],
     "mutants": ["clear_term_dropped", "clear_above_zero_dropped"]},
    {"name": "deficit_below_zero_across_idle_span", "enable": 0x03, "rate": 256, "cap": 48, "grants": 42,
     "quantum": [8, 8, 96, 96, 96, 96, 96, 96], "limit": [40, 40, 0, 0, 0, 0, 0, 0],
     "phases": [(0x01, [2, 0, 0, 0, 0, 0, 0, 0]), (0x03, [20, 20, 0, 0, 0, 0, 0, 0])],
     "mutants": ["clear_term_dropped", "clear_below_zero_dropped"]},
    {"name": "bucket_near_cap_after_round_robin_grant", "enable": 0xFF, "rate": 0x140, "cap": 6, "grants": 450,
     "part": "mixed", "quantum": [96, 96, 96, 96, 96, 96, 96, 0], "limit": [1023] * 8,
     "mutants": ["cap_less_rate_bit18_stuck_1"]},
    {"name": "bucket_crosses_eight_bytes_upward", "enable": 0x81, "rate": 0x280, "cap": 48, "grants": 600,
     "quantum": [96, 96, 96, 96, 96, 96, 96, 96], "limit": [1023] * 8,
     "mutants": ["bytes_high_more_bit6_stuck_1"]},
    {"name": "bucket_crosses_eight_bytes_on_four_byte_charge", "enable": 0x83, "rate": 0x520, "cap": 16,
     "grants": 56, "part": "mixed", "quantum": [96, 96, 96, 96, 96, 96, 96, 0], "limit": [1023] * 8,
     "mutants": ["bytes_high_more_bit6_stuck_1", "bytes_high_more_bit6_stuck_1_candidate_5"]},
]

# The token bucket's clamp after exactly one cycle without a ctl grant (LMX
# design review, section 7): TOKEN_RATE 0x400 (4 bytes a cycle), TOKEN_CAP
# 48, bucket full, vid0 and ctl filled while disabled, ctl's count 1 (a
# reload at a limit of 1, then the limit raised to 1023 while ctl is
# disabled, which leaves the count). One STREAM_ENABLE write starts both:
# cycle 1 of the case is the one that ends at E+2, where E is the edge at
# which the register file takes the write (LMX interface specification,
# section 6.2). ctl's priority grant there takes the count to 0 and the
# bucket to 46 bytes. ctl's returns, one a cycle, are sampled from edge
# E+2 on, so the first counts in cycle 2 (section 3.5), in which ctl has a
# count of 0 and vid0 is granted: the refill to 50 bytes is clamped to 48,
# which the mutant keeps. From cycle 3 on the return and the grant of each
# cycle leave ctl's count at 1 or above. ctl's quantum of 0 leaves it out
# of the round-robin (section 5.3), so each of its grants is a priority
# grant. "returns" gives the cycle in which the first return counts and
# the number of returns, one a cycle; "counts" the credit counts at the
# enable where they differ from the limits.
SCHEDULE_CASES += [
    {"name": "bucket_clamp_after_one_idle_ctl_cycle", "enable": 0x81, "rate": 0x400, "cap": 48, "grants": 64,
     "quantum": [96, 96, 96, 96, 96, 96, 96, 0], "limit": [1023] * 8,
     "words": [24, 0, 0, 0, 0, 0, 0, 40], "counts": {CTL: 1}, "returns": (2, 39),
     "mutants": ["cap_less_rate_bit18_stuck_1"]},
]

ORDER_STRIDE  = 2048
ORDER_RELOAD  = 0x80
ORDER_END     = 0xFF
PREFILL_CYCLES = 400


def schedule_order(case, fills, reload_check=RELOAD_CHECK_BASE, scheduler=None):
    """Grant order of a directed case for saturated streams (heads always valid, room always).

    fills: per stream, the scheduling byte count of each word of the part
    that the case runs. Where every waiting stream is out of credit, the
    order holds ORDER_RELOAD and the bench writes CREDIT_RELOAD with the
    case's enable mask. Release 1.1's function loads the counts in place.
    The reload check refuses that write, since it names enabled streams, and
    leaves every count at 0, so no stream can be granted; the bench then
    restarts the streams in the order of section 3.5: disable, reload,
    enable. Returns the order and, per reload, the responses of the writes.
    scheduler: a CaseScheduler to run instead of the model's own.
    """
    if "returns" in case:
        return return_order(case, fills, scheduler)
    if "phases" in case:
        return span_order(case, fills, scheduler)
    if scheduler is None:
        scheduler = Scheduler(case["quantum"], case["limit"], case["rate"], case["cap"], case["enable"])
    scheduler.tokens = case["cap"] * 256
    for stream in range(8):
        scheduler.credit[stream] = case["limit"][stream]
    position = [0] * 8
    order    = []
    reloads  = []
    grants   = 0
    while grants < case["grants"]:
        head = [fills[stream][position[stream]] if position[stream] < len(fills[stream]) else None
                for stream in range(8)]
        grant, _ = scheduler.step(head)
        if grant is None:
            waiting = [stream for stream in range(8) if (case["enable"] >> stream) & 1 and head[stream] is not None]
            if any(scheduler.credit[stream] > 0 for stream in waiting) or not waiting:
                raise SystemExit(f"case {case['name']}: no grant with credit left")
            order.append(ORDER_RELOAD)
            response, loaded = credit_reload(case["enable"], scheduler.enable, reload_check)
            responses = [response]
            if response == "SLVERR":
                if any(scheduler.eligible(stream, head, True) for stream in range(8)):
                    raise SystemExit(f"case {case['name']}: a stream is eligible after a refused reload")
                scheduler.enable = 0
                response, loaded = credit_reload(case["enable"], scheduler.enable, reload_check)
                responses.append(response)
                if response != "OKAY":
                    raise SystemExit(f"case {case['name']}: reload of disabled streams refused")
            for stream in waiting:
                if (loaded >> stream) & 1:
                    scheduler.credit[stream] = case["limit"][stream]
            scheduler.enable = case["enable"]
            reloads.append(responses)
            continue
        order.append(grant)
        position[grant] += 1
        grants += 1
    return order, reloads


# ============================================================================
# Cases across idle spans, and mutants of the RTL that they must catch
# ============================================================================

def bucket_by_parts(tokens, rate, cap, charge, stuck=None):
    """The token bucket's next count as rtl/lmx_sched.sv builds it, in 1/256 byte.

    The cap test compares the count with 256 * cap - rate by parts (bits
    [19:11] against [21:11] of that difference and against those plus one,
    then a 3-bit difference and the fraction), and the sum is chosen from
    three sums of bits [19:11] by a short sum of bits [10:8]. charge is the
    priority grant's byte count, 0 without one. The sum is candidate n of
    the RTL, n = charge + 1 less the fraction's carry. stuck names a mutant:
    "cap_less_rate_bit18_stuck_1" (lmx_settings, cap_less_rate_next),
    "bytes_high_more_bit6_stuck_1" (lmx_sched, bytes_high_more, for every
    candidate) or "bytes_high_more_bit6_stuck_1_candidate_5" (the same bit
    at the select of candidate 5 alone, which the sign-off's mutant draw
    holds). Without a mutant the result is the model's
    min(count + rate - charge, 256 * cap).
    """
    cap_less_rate = ((cap << 8) - rate) & ((1 << 22) - 1)
    if stuck == "cap_less_rate_bit18_stuck_1":
        cap_less_rate |= 1 << 18
    high_plus_one = (((cap << 8) + 0x800 - rate) >> 11) & 0x7FF
    high, low, fraction = (tokens >> 11) & 0x1FF, (tokens >> 8) & 7, tokens & 0xFF
    high_above = high > (high_plus_one - 0x800 if high_plus_one & 0x400 else high_plus_one)
    high_next = high == high_plus_one
    high_level = high == cap_less_rate >> 11
    low_difference = (low - ((cap_less_rate >> 8) & 7)) & 31
    low_more = (low_difference + 8) & 31
    over = (high_above or (high_next and low_more > charge)
            or (high_level and not low_difference & 16 and low_difference > charge))
    at = (high_next and low_more == charge) or (high_level and low_difference == charge)
    if over or (at and fraction > (cap_less_rate & 0xFF)):
        return cap << 8

    fraction_sum = fraction + (rate & 0xFF)
    low_sum = low + ((rate >> 8) & 7)
    high_sum = (high + (rate >> 11)) & 0x1FF
    high_more = (high_sum + 1) & 0x1FF
    high_less = (high_sum - 1) & 0x1FF
    low_charged = (low_sum - charge + (1 if fraction_sum & 0x100 else 0)) & 31
    candidate = charge + (0 if fraction_sum & 0x100 else 1)
    if stuck == "bytes_high_more_bit6_stuck_1" or (stuck == "bytes_high_more_bit6_stuck_1_candidate_5"
                                                   and candidate == 5):
        high_more |= 1 << 6
    if low_charged & 16:
        high_part = high_less
    elif low_charged & 8:
        high_part = high_more
    else:
        high_part = high_sum
    return (((high_part << 3) | (low_charged & 7)) << 8) | (fraction_sum & 0xFF)


# Stream gate of lmx_sched (u_gate): enable credit_reload | credit_return |
# eligible | (stream_empty & (deficit_positive | deficit[12])). Each mutant
# drops part of the last term; the gate of an empty stream that has no
# reload, no return and no head then stays closed and the deficit is kept.
# The numbers are those of make enable-mutants.
GATE_MUTANTS = {
    "clear_term_dropped":       lambda deficit: True,         # 87
    "clear_above_zero_dropped": lambda deficit: deficit > 0,  # 90
    "clear_below_zero_dropped": lambda deficit: deficit < 0,  # 91
}

MUTANT_NUMBERS = {
    "clear_term_dropped": "87", "clear_above_zero_dropped": "90", "clear_below_zero_dropped": "91",
    "cap_less_rate_bit18_stuck_1": "cap_less_rate_next[18] stuck at 1",
    "bytes_high_more_bit6_stuck_1": "bytes_high_more[6] stuck at 1",
    "bytes_high_more_bit6_stuck_1_candidate_5": "bytes_high_more[6] stuck at 1 in candidate 5",
}


class CaseScheduler(Scheduler):
    """The model's scheduler for one case, counting priority grants, or one mutant of the RTL."""

    def __init__(self, case, mutant=None):
        super().__init__(case["quantum"], case["limit"], case["rate"], case["cap"], case["enable"])
        self.mutant = mutant
        self.priority_grants = 0

    def step(self, head_fill, room=True, returns=0, reload=0, empty=0):
        tokens = self.tokens
        if self.mutant in GATE_MUTANTS:
            for stream in range(8):
                closed = not ((reload | returns) >> stream) & 1 and head_fill[stream] is None
                if (empty >> stream) & 1 and closed and GATE_MUTANTS[self.mutant](self.deficit[stream]):
                    empty &= ~(1 << stream)
        grant, priority = super().step(head_fill, room, returns, reload, empty)
        if priority:
            self.priority_grants += 1
        if self.mutant is not None and self.mutant not in GATE_MUTANTS:
            self.tokens = bucket_by_parts(tokens, self.token_rate, self.token_cap,
                                          head_fill[CTL] if priority else 0, self.mutant)
        return grant, priority


def span_order(case, fills, scheduler=None):
    """Grant order of a case with phases; its streams are never short of credit.

    The bench loads every credit count of the case before the first phase;
    the bucket has reached its cap by then, as the writes that configure the
    case take more cycles than its refill from empty (the cases with phases
    leave ctl disabled). Within a phase the filled words wait in
    their queues, so a stream's head is valid until its last word is
    granted; from the next cycle the stream is empty and its deficit is
    cleared. Between phases every stream is disabled and no grant is made.
    """
    if scheduler is None:
        scheduler = CaseScheduler(case)
    scheduler.enable = 0
    scheduler.tokens = case["cap"] * 256
    scheduler.credit = list(case["limit"])
    filled = [0] * 8
    position = [0] * 8
    order = []
    for enable, words in case["phases"]:
        empty = sum(1 << stream for stream in range(8) if position[stream] == filled[stream])
        scheduler.enable = 0
        scheduler.step([None] * 8, empty=empty)
        filled = [filled[stream] + words[stream] for stream in range(8)]
        scheduler.enable = enable
        while any(position[stream] < filled[stream] for stream in range(8) if (enable >> stream) & 1):
            head = [fills[stream][position[stream]] if position[stream] < filled[stream] else None
                    for stream in range(8)]
            empty = sum(1 << stream for stream in range(8) if head[stream] is None)
            grant, _ = scheduler.step(head, empty=empty)
            if grant is None:
                raise SystemExit(f"case {case['name']}: no grant with words waiting")
            order.append(grant)
            position[grant] += 1
    if len(order) != case["grants"]:
        raise SystemExit(f"case {case['name']}: {len(order)} grants, the case gives {case['grants']}")
    return order, []


def return_order(case, fills, scheduler=None):
    """Grant order of a case with credit returns of ctl from a fixed cycle.

    The streams of the case's enable mask are filled with the words that
    "words" gives while every stream is disabled; the bucket is at its cap
    and the credit counts are the limits, except for those that "counts"
    gives. One write enables the mask; cycle 1 is the first whose grants it
    decides. The returns of ctl count in the cycles that "returns" gives.
    The filled words wait in their queues, so a stream's head is valid
    until its last word is granted. The case ends when every filled word
    has been granted. Returns the order and no reloads; the scheduler
    records the bucket's count before each cycle (tokens_seen) and each
    grant's priority (priority_seen).
    """
    if scheduler is None:
        scheduler = CaseScheduler(case)
    scheduler.enable = case["enable"]
    scheduler.tokens = case["cap"] * 256
    scheduler.credit = list(case["limit"])
    for stream, count in case["counts"].items():
        scheduler.credit[stream] = count
    first, count = case["returns"]
    scheduler.tokens_seen = []
    scheduler.priority_seen = []
    position = [0] * 8
    order = []
    cycle = 1
    while any(position[stream] < case["words"][stream] for stream in range(8)):
        head = [fills[stream][position[stream]] if position[stream] < case["words"][stream] else None
                for stream in range(8)]
        returns = 1 << CTL if first <= cycle < first + count else 0
        scheduler.tokens_seen.append(scheduler.tokens)
        grant, priority = scheduler.step(head, returns=returns)
        if grant is None:
            raise SystemExit(f"case {case['name']}: no grant with words waiting in cycle {cycle}")
        if scheduler.credit_error:
            raise SystemExit(f"case {case['name']}: a return above the limit in cycle {cycle}")
        scheduler.priority_seen.append(priority)
        order.append(grant)
        position[grant] += 1
        cycle += 1
    if len(order) != case["grants"]:
        raise SystemExit(f"case {case['name']}: {len(order)} grants, the case gives {case['grants']}")
    return order, []


def burst_priority_grants(scheduler):
    """Priority grants from the first cycle without one to the next cycle without one."""
    idle = [cycle for cycle, priority in enumerate(scheduler.priority_seen) if not priority]
    if len(idle) < 2:
        raise SystemExit("the case has no burst of priority grants between two cycles without one")
    return idle[1] - idle[0] - 1


def return_fields(case, fills):
    """Words 24 to 31 of a case with returns of ctl.

    3; the count of ctl at the enable; the words, one byte per stream
    (streams 0 to 3, then 4 to 7); the cycle in which the first return of
    ctl counts (1 is the cycle that ends at E+2) and the number of returns,
    one a cycle; the model's priority grants in the burst between the first
    two cycles without one, and in the whole case.
    """
    scheduler = CaseScheduler(case)
    return_order(case, fills, scheduler)
    words = case["words"]
    first, count = case["returns"]
    return [3, case["counts"][CTL], sum(words[index] << (8 * index) for index in range(4)),
            sum(words[4 + index] << (8 * index) for index in range(4)), first, count,
            burst_priority_grants(scheduler), scheduler.priority_grants]


def case_fields(case, fills):
    """Words 24 to 31 of a case in lmx_sched.hex: 0 for the first nine cases.

    Then: 1 for a case with phases, else 2; the first phase's enable mask;
    the words of the first phase, then of the second, one byte per stream
    (streams 0 to 3, then 4 to 7); the model's count of priority grants.
    """
    if "mutants" not in case:
        return [0] * 8
    if "returns" in case:
        return return_fields(case, fills)
    scheduler = CaseScheduler(case)
    schedule_order(case, fills, RELOAD_CHECK_BASE, scheduler)
    phases = case.get("phases", [(0, [0] * 8), (0, [0] * 8)])

    def packed(words, first):
        return sum(words[first + index] << (8 * index) for index in range(4))

    return [1 if "phases" in case else 2, phases[0][0],
            packed(phases[0][1], 0), packed(phases[0][1], 4), packed(phases[1][1], 0), packed(phases[1][1], 4),
            scheduler.priority_grants, 0]


def mutant_lines(number, case, fills, order):
    """Where each mutant that a case names first changes its order; none may leave it unchanged."""
    lines = []
    for mutant in case.get("mutants", []):
        changed, _ = schedule_order(case, fills, RELOAD_CHECK_BASE, CaseScheduler(case, mutant))
        if changed == order:
            raise SystemExit(f"case {case['name']}: mutant {mutant} leaves the grant order unchanged")
        first = next(index for index in range(len(order) + 1)
                     if index >= len(changed) or index >= len(order) or changed[index] != order[index])
        lines.append(f"case {number} mutant {MUTANT_NUMBERS[mutant]}: first differs at grant {first}, "
                     f"model {STREAM_NAMES[order[first]] if first < len(order) else 'end'}, "
                     f"mutant {STREAM_NAMES[changed[first]] if first < len(changed) else 'end'}")
    return lines


# Words of a shared two-port queue stream are written at a third of the
# input rate at worst (port A serves one of three streams a cycle).
SHARED_WRITE_SHARE = 3


def word_arrival(stream, sources):
    """Earliest cycle at which each word can be queued, counted from the first beat."""
    slowdown = SHARED_WRITE_SHARE if stream >= 5 else 1
    return [(source + 4) * slowdown for source in sources]


def check_backlog(case, order, arrival):
    """Every enabled stream must still hold a queued word whenever the order grants it."""
    granted = [0] * 8
    cycle = 0
    for grant in order:
        if grant == ORDER_RELOAD:
            continue
        index = granted[grant]
        if arrival[grant][index] > PREFILL_CYCLES + cycle - 8:
            raise SystemExit(f"case {case['name']}: {STREAM_NAMES[grant]} word {index} may not be queued "
                             f"by grant {cycle}")
        granted[grant] += 1
        cycle += 1


def lone_stream_share(depth, cycles=1000):
    prefetch = Prefetch(depth, [6] * (cycles * 2))
    scheduler = Scheduler([96] + [0] * 7, [1023] * 8, 256, 48, 0x01)
    scheduler.credit[0] = 1023
    for _ in range(4):
        prefetch.advance(False)
    sent = 0
    for _ in range(cycles):
        head = [prefetch.head()] + [None] * 7
        grant, _ = scheduler.step(head, returns=1)
        sent += 1 if grant == 0 else 0
        prefetch.advance(grant == 0)
    return 100.0 * sent / cycles


def link_busy_share(depth, cycles=1000):
    prefetches = [Prefetch(depth, [6] * cycles) for _ in range(8)]
    scheduler  = Scheduler([6] * 8, [1023] * 8, 256, 48, 0xFF)
    scheduler.credit = [1023] * 8
    for prefetch in prefetches:
        for _ in range(4):
            prefetch.advance(False)
    busy = 0
    for _ in range(cycles):
        head = [prefetch.head() for prefetch in prefetches]
        grant, _ = scheduler.step(head, returns=0xFF)
        busy += 1 if grant is not None else 0
        for stream, prefetch in enumerate(prefetches):
            prefetch.advance(grant == stream)
    return 100.0 * busy / cycles


# ============================================================================
# Vector files
# ============================================================================

POOL_STRIDE   = 4096
INDEX_STRIDE  = 16


def beat_entry(beat):
    data, keep, last, user = beat
    return (user << 73) | (last << 72) | (keep << 64) | data


def word_entry(word, source):
    return (source << 64) | word


def write_hex(path, header, sections, digits):
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)}: {header}\n")
        for address, values in sections:
            handle.write(f"@{address:x}\n")
            for value in values:
                handle.write(f"{value:0{digits}x}\n")


# ============================================================================
# Decoder sweep (LMX interface specification, sections 3.3 and 6.2)
# ============================================================================

# Every codeword bit alone, then every data bit (0 to 55) with every check
# bit (56 to 63), both bit fields of ERROR_INJECT. A double error of data bit
# j and check bit k gives the syndrome h[j] XOR (1 << k), one bit away from
# column h[j], so every column comparison of the decoder meets each syndrome
# next to its own column.
SWEEP_STRIDE = 2048
SWEEP_OFFSET = POOL_STRIDE - 512


def sweep_pairs():
    """(first bit, second bit, two) of each sweep injection, in the order of the sweep."""
    singles = [(bit, bit, 0) for bit in range(64)]
    doubles = [(data, check, 1) for data in range(56) for check in range(56, 64)]
    return singles + doubles


def sweep_beats(stream, rng, count):
    """One-beat packets, each of which completes one word: 1 to 6 kept bytes, tlast, tuser drawn."""
    lanes = BEAT_BYTES[stream]
    masks = [keep for keep in range(1, 1 << lanes) if bin(keep).count("1") <= PAYLOAD_BYTES]
    return [(rng.getrandbits(8 * lanes), rng.choice(masks), 1, rng.getrandbits(1)) for _ in range(count)]


def sweep_stream(stream, rng):
    """Beats, expected link words and per-injection outcomes of one stream's sweep."""
    pairs   = sweep_pairs()
    beats   = sweep_beats(stream, rng, len(pairs))
    masks   = {index: injection_mask(*pair) for index, pair in enumerate(pairs)}
    words, sources, counts = expected_words(stream, beats, masks)
    if sources != list(range(len(pairs))):
        raise SystemExit(f"{STREAM_NAMES[stream]}: a sweep beat does not complete exactly one word")
    segmenter = Segmenter(stream)
    outcomes  = []
    for index, beat in enumerate(beats):
        info, = segmenter.push(*beat)
        outcomes.append(decode(encode(info) ^ masks[index])[1])
    if [outcomes.count("corrected"), outcomes.count("uncorrectable")] != [counts["corrected"],
                                                                        counts["uncorrectable"]]:
        raise SystemExit(f"{STREAM_NAMES[stream]}: sweep outcomes disagree with the word counts")
    return pairs, beats, words, outcomes, counts


def write_sweep(out_dir, seed, generator, index_entries, inject_entries):
    """lmx_sweep.hex: per stream at stream * SWEEP_STRIDE a header, then one triple per injection.

    The bench copies the beats and words to SWEEP_OFFSET of the stream's pool
    of lmx_beats.hex and lmx_words.hex, which the other parts must leave free.
    """
    rng      = random.Random(f"decoder sweep {seed}")
    sections = []
    summary  = []
    for address, values in index_entries:
        stream, slot = divmod(address, INDEX_STRIDE)
        if slot in (0, 4, 8) and (values[0] + values[1] > stream * POOL_STRIDE + SWEEP_OFFSET or
                                  values[2] + values[3] > stream * POOL_STRIDE + SWEEP_OFFSET):
            raise SystemExit(f"{STREAM_NAMES[stream]}: part {slot // 4} reaches the sweep's pool offset")
    for stream in range(8):
        pairs, beats, words, outcomes, counts = sweep_stream(stream, rng)
        header = ((1 << 64) | (stream << 48) | (len(pairs) << 32) | (counts["corrected"] << 16) |
                  counts["uncorrectable"])
        values = [header]
        for index, ((first, second, two), beat, word, outcome) in enumerate(zip(pairs, beats, words, outcomes)):
            flags = (2 if outcome == "uncorrectable" else 1 if outcome == "corrected" else 0) << 13
            values += [beat_entry(beat), word_entry(word, index), flags | (two << 12) | (first << 6) | second]
        sections.append((stream * SWEEP_STRIDE, values))
        summary.append(f"{STREAM_NAMES[stream]:5s} decoder sweep {len(pairs)} injections, "
                       f"{counts['corrected']} corrected {counts['uncorrectable']} uncorrectable")
    plan = [syndrome_of(injection_mask((entry >> 6) & 63, entry & 63, (entry >> 12) & 1)) for entry in inject_entries]
    sweep = [syndrome_of(injection_mask(*pair)) for pair in sweep_pairs()]
    for name, syndromes in (("decoder sweep", sweep), ("injection plan", plan)):
        mutants, pairs = separated(syndromes)
        summary.append(f"{name}: {len(set(syndromes))} syndromes, show {mutants} of {56 * 8 * 3} column comparison "
                       f"mutants, hold {pairs} of 28 syndromes of weight two")
    write_hex(os.path.join(out_dir, "lmx_sweep.hex"), generator +
              "; decoder sweep per stream: header {valid, stream, injections, corrected, uncorrectable}, then "
              "per injection beat {tuser, tlast, tkeep, tdata}, word {beat, link word} and injection "
              "{uncorrectable, corrected, two, first bit, second bit}", sections, 20)
    return summary


def syndrome_of(mask):
    return (mask >> 56) ^ check_bits(mask & ((1 << 56) - 1))


def decoder_view(syndrome, column=None, bit=0, kind=None):
    """What the link word and the counters show of a syndrome: (flag, counted as corrected, data bits
    flipped in the link word), for the decoder or for one with bit `bit` of its comparison with
    column `column` stuck at 0 (stuck0), stuck at 1 (stuck1) or inverted."""
    seen = syndrome
    if kind == "stuck0":
        seen &= ~(1 << bit)
    elif kind == "stuck1":
        seen |= 1 << bit
    elif kind == "inverted":
        seen ^= 1 << bit
    matches = [j for j in range(56) if (seen if j == column else syndrome) == HSIAO_COLUMNS[j]]
    single  = bool(matches) or bin(syndrome).count("1") == 1
    return syndrome != 0 and not single, single, tuple(j for j in matches if j < 54)


def separated(syndromes):
    """Column comparison mutants that some syndrome shows, out of 56 * 8 * 3, and syndromes of
    weight two (each one pair of the test for an uncorrectable syndrome) held, out of 28."""
    values  = set(syndromes)
    mutants = sum(1 for column in range(56) for bit in range(8) for kind in ("stuck0", "stuck1", "inverted")
                  if any(decoder_view(value, column, bit, kind) != decoder_view(value) for value in values))
    pairs   = sum(1 for value in range(256) if bin(value).count("1") == 2 and value in values)
    return mutants, pairs


def sweep_self_check():
    """Singles are corrected, doubles are not; the sweep shows every column comparison mutant and
    holds every syndrome of weight one (a check bit) and two."""
    pairs = sweep_pairs()
    assert len(pairs) == 64 + 56 * 8
    syndromes = []
    for first, second, two in pairs:
        mask = injection_mask(first, second, two)
        outcome = decode(encode(0) ^ mask)[1]
        assert outcome == ("uncorrectable" if two else "corrected")
        syndromes.append(syndrome_of(mask))
    assert all(value in syndromes for value in range(256) if bin(value).count("1") == 1)
    assert separated(syndromes) == (56 * 8 * 3, 28)


def build_vectors(out_dir, seed, command):
    rng = random.Random(seed)
    generator = f"generated by model/lmx_model.py {command}"
    beat_sections, word_sections, index_entries, inject_entries = [], [], [], []
    injection_cover = Coverage(rng)
    injection_cover.add("kind", INJECTION_KINDS)
    for kind in ("data_data", "data_check", "check_check", "fill_fill", "fill_seven_uncorrectable"):
        injection_cover.bins["kind"][kind][1] = 3
    order_sections = []
    summary = []
    bulk_fills = []
    mixed_fills = []
    mixed_arrival = []
    totals = {"corrected": 0, "uncorrectable": 0}

    for stream in range(8):
        mixed, cover = mixed_pool(stream, rng, 600, 900)
        bulk = bulk_pool(stream, rng, 1200)
        mixed_words, mixed_sources, mixed_counts = expected_words(stream, mixed)
        mixed_fills.append([scheduling_fill(word) for word in mixed_words])
        mixed_arrival.append(word_arrival(stream, mixed_sources))
        plan = injection_plan(mixed, mixed_words, mixed_sources, rng, injection_cover, 11, 240)
        masks = {index: injection_mask(*bits) for index, bits in plan.items()}

        bulk_words, bulk_sources, _ = expected_words(stream, bulk)
        injected_words, injected_sources, injected_counts = expected_words(stream, mixed, masks)
        totals["corrected"] += injected_counts["corrected"]
        totals["uncorrectable"] += injected_counts["uncorrectable"]
        bulk_fills.append([scheduling_fill(word) for word in bulk_words])

        base = stream * POOL_STRIDE
        beat_sections.append((base, [beat_entry(beat) for beat in mixed + bulk]))
        word_sections.append((base, [word_entry(word, source) for word, source in
                                     zip(mixed_words + bulk_words + injected_words,
                                         mixed_sources + bulk_sources + injected_sources)]))
        parts = [
            (base, len(mixed), base, len(mixed_words), mixed_counts["null"]),
            (base + len(mixed), len(bulk), base + len(mixed_words), len(bulk_words), 0),
            (base, len(mixed), base + len(mixed_words) + len(bulk_words), len(injected_words), mixed_counts["null"]),
        ]
        for part, (beat_base, beat_count, word_base, word_count, nulls) in enumerate(parts):
            index_entries.append((stream * INDEX_STRIDE + part * 4,
                                  [beat_base, beat_count, word_base, word_count]))
        index_entries.append((stream * INDEX_STRIDE + 12,
                              [mixed_counts["null"], injected_counts["corrected"], injected_counts["uncorrectable"]]))
        if max(len(mixed) + len(bulk), len(mixed_words) + len(bulk_words) + len(injected_words)) > POOL_STRIDE:
            raise SystemExit(f"{STREAM_NAMES[stream]}: pool exceeds {POOL_STRIDE} entries")

        for index in sorted(plan):
            first, second, two = plan[index]
            inject_entries.append((1 << 35) | (stream << 32) | (index << 16) | (two << 12) | (first << 6) | second)
        summary.append(f"{STREAM_NAMES[stream]:5s} mixed {len(mixed):4d} beats {len(mixed_words):4d} words, "
                       f"bulk {len(bulk):4d} beats {len(bulk_words):4d} words, "
                       f"injected {injected_counts['corrected']} corrected {injected_counts['uncorrectable']} "
                       f"uncorrectable, coverage " + " ".join(cover.report()))

    schedule_entries = []
    for number, case in enumerate(SCHEDULE_CASES):
        mixed = case.get("part") == "mixed"
        fills = mixed_fills if mixed else bulk_fills
        order, base_reloads = schedule_order(case, fills, RELOAD_CHECK_BASE)
        fixed_order, fixed_reloads = schedule_order(case, fills, RELOAD_CHECK_FIXED)
        # One order file serves both functions: the restart after a refused
        # reload must give the grants of the reload in place.
        if fixed_order != order:
            raise SystemExit(f"case {case['name']}: the reload check changes the grant order")
        if mixed:
            check_backlog(case, order, mixed_arrival)
        order_sections.append((number * ORDER_STRIDE, order + [ORDER_END]))
        fields = [case["enable"], case["rate"], case["cap"], case["grants"],
                  case.get("stall_after", 0), case.get("stall_cycles", 0), PREFILL_CYCLES, 1 if mixed else 0]
        schedule_entries.append((number * 32, fields + case["quantum"] + case["limit"] + case_fields(case, fills)))
        counts = [order.count(stream) for stream in range(8)]
        summary.append(f"case {number} {case['name']}: {len(order)} entries, grants per stream {counts}, "
                       f"reloads {order.count(ORDER_RELOAD)}")
        summary.extend(mutant_lines(number, case, fills, order))
        if order.count(ORDER_RELOAD):
            summary.append(f"case {number} reload writes: release 1.1 {'/'.join(r[0] for r in base_reloads)}; "
                           f"reload check {'/'.join(','.join(r) for r in fixed_reloads)} "
                           f"(refused, then disable, reload, enable)")

    os.makedirs(out_dir, exist_ok=True)
    write_hex(os.path.join(out_dir, "lmx_beats.hex"), generator + "; {tuser, tlast, tkeep, tdata} per beat",
              beat_sections, 20)
    write_hex(os.path.join(out_dir, "lmx_words.hex"), generator + "; {completing beat, link word}",
              word_sections, 20)
    write_hex(os.path.join(out_dir, "lmx_index.hex"), generator +
              "; per stream and part: beat base, beats, word base, words; then nulls, corrected, uncorrectable",
              index_entries, 8)
    inject_entries.sort(key=lambda entry: ((entry >> 16) & 0xFFFF, (entry >> 32) & 7))
    write_hex(os.path.join(out_dir, "lmx_inject.hex"), generator +
              "; {valid, stream, beat, two, first bit, second bit}, in beat order",
              [(0, inject_entries + [0])], 10)
    write_hex(os.path.join(out_dir, "lmx_order.hex"), generator +
              "; grant order per scheduling case, 80 reload, ff end", order_sections, 2)
    write_hex(os.path.join(out_dir, "lmx_sched.hex"), generator +
              "; per case: enable, rate, cap, grants, stall after, stall cycles, prefill, mixed part, quanta, limits",
              schedule_entries, 8)
    summary.extend(write_sweep(out_dir, seed, generator, index_entries, inject_entries))
    return summary


# ============================================================================
# Self check
# ============================================================================

def self_check(seed):
    rng = random.Random(seed)
    assert len(HSIAO_COLUMNS) == 56 and HSIAO_COLUMNS[0] == 0x07 and HSIAO_COLUMNS[1] == 0x0B
    assert HSIAO_COLUMNS[2] == 0x0D and HSIAO_COLUMNS[55] == 0xE0
    for _ in range(200):
        info = rng.getrandbits(56)
        codeword = encode(info)
        assert decode(codeword) == (info, "clean")
        for bit in range(64):
            assert decode(codeword ^ (1 << bit)) == (info, "corrected")
        first, second = rng.sample(range(64), 2)
        assert decode(codeword ^ (1 << first) ^ (1 << second))[1] == "uncorrectable"

    segmenter = Segmenter(0)
    words = segmenter.push(0x0807060504030201, 0xFF, 0, 1)
    assert len(words) == 1 and (words[0] >> 48) & 0x3F == 0x0E | 0x20
    words = segmenter.push(0x1817161514131211, 0x0F, 1, 0)
    assert len(words) == 1 and (words[0] >> 48) & 0x1F == 0x16 and words[0] & 0xFFFFFFFFFFFF == 0x141312110807
    assert segmenter.push(0, 0, 1, 1) is None

    scheduler = Scheduler([6] * 8, [2] * 8, 256, 48, 0x00)
    scheduler.step([None] * 8, returns=0x01)
    scheduler.step([None] * 8, returns=0x01)
    assert scheduler.credit[0] == 2 and scheduler.credit_error == 0
    scheduler.step([None] * 8, returns=0x01)
    assert scheduler.credit[0] == 2 and scheduler.credit_error == 0x01
    scheduler.step([None] * 8, reload=0x02, returns=0x02)
    assert scheduler.credit[1] == 2

    # CREDIT_RELOAD on both functions: an enabled stream named, a mixed mask,
    # disabled streams only, and an empty mask
    for mask in range(256):
        for enable in (0x00, 0x01, 0x80, 0x5A, 0xFF):
            assert credit_reload(mask, enable, RELOAD_CHECK_BASE) == ("OKAY", mask)
            fixed = credit_reload(mask, enable, RELOAD_CHECK_FIXED)
            assert fixed == (("SLVERR", 0) if mask & enable else ("OKAY", mask))
    assert credit_reload(0x03, 0x01, RELOAD_CHECK_FIXED) == ("SLVERR", 0)
    assert credit_reload(0x02, 0x01, RELOAD_CHECK_FIXED) == ("OKAY", 0x02)
    assert credit_reload(0x00, 0xFF, RELOAD_CHECK_FIXED) == ("OKAY", 0x00)

    # credit_exhaust_and_reload reloads enabled streams: loaded in place on
    # release 1.1's function, refused and restarted with the reload check
    case  = next(case for case in SCHEDULE_CASES if case["name"] == "credit_exhaust_and_reload")
    fills = [[6] * 400 for _ in range(8)]
    base_order, base_reloads = schedule_order(case, fills, RELOAD_CHECK_BASE)
    fixed_order, fixed_reloads = schedule_order(case, fills, RELOAD_CHECK_FIXED)
    assert base_reloads and all(responses == ["OKAY"] for responses in base_reloads)
    assert fixed_reloads and all(responses == ["SLVERR", "OKAY"] for responses in fixed_reloads)
    assert fixed_order == base_order

    # The bucket by parts, which the mutants of the token bucket change, is
    # the model's refill and clamp without a mutant
    for _ in range(20000):
        cap = rng.choice([6, 8, 48, 511, 1023, 1024, 4095, rng.randint(6, 4095)])
        rate = rng.choice([1, 0x140, 0x280, 0x400, 0xFFFF, rng.randint(1, 0xFFFF)])
        charge = rng.randint(0, 6)
        tokens = rng.randint(charge * 256, cap * 256)
        assert bucket_by_parts(tokens, rate, cap, charge) == min(tokens + rate - charge * 256, cap * 256)

    # The clamp after one cycle without a ctl grant: with ctl's first return
    # in cycle 2 the bucket is 48 bytes before cycle 3, 50 with the mutant of
    # cap_less_rate_next[18], which wins one more priority grant in the
    # burst; a return in cycle 1 (no such cycle) or in cycle 3 (two, the
    # second of which clamps the mutant too) leaves its order unchanged
    case = next(case for case in SCHEDULE_CASES if case["name"] == "bucket_clamp_after_one_idle_ctl_cycle")
    fills = [[6] * 64 for _ in range(8)]
    for first in (1, 2, 3):
        placed = dict(case, returns=(first, case["returns"][1] + max(0, 2 - first)))
        schedulers = [CaseScheduler(placed), CaseScheduler(placed, "cap_less_rate_bit18_stuck_1")]
        orders = [return_order(placed, fills, scheduler)[0] for scheduler in schedulers]
        if first == 2:
            assert [scheduler.tokens_seen[2] for scheduler in schedulers] == [48 * 256, 50 * 256]
            bursts = [burst_priority_grants(scheduler) for scheduler in schedulers]
            assert bursts[1] == bursts[0] + 1 and orders[0] != orders[1]
        else:
            assert orders[0] == orders[1]

    assert lone_stream_share(3) == 100.0 and lone_stream_share(4) == 100.0
    assert abs(lone_stream_share(2) - 200 / 3) < 0.1 and abs(lone_stream_share(1) - 100 / 3) < 0.1
    assert link_busy_share(3) == 100.0
    sweep_self_check()
    print("model self check passed")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="LMX reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the testbench vector files")
    vectors.add_argument("--out", default="tests/cases")
    vectors.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="check the model against the specification's rules")
    check.add_argument("--seed", type=int, default=1)
    commands.add_parser("figures", help="expected throughput figures of the scheduling model")
    arguments = parser.parse_args()

    if arguments.command == "vectors":
        command = f"vectors --seed {arguments.seed}"
        for line in build_vectors(arguments.out, arguments.seed, command):
            print(line)
    elif arguments.command == "check":
        self_check(arguments.seed)
    else:
        for depth in (1, 2, 3, 4):
            print(f"PREFETCH_DEPTH {depth}: lone stream {lone_stream_share(depth):.1f}%, "
                  f"all eight backlogged {link_busy_share(depth):.1f}%")


if __name__ == "__main__":
    sys.exit(main())
