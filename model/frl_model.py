# Reference model of Crockett-FRL: flow banks, top merge and ACK builder

import heapq
from collections import deque
from dataclasses import dataclass

from checksum import (ipv4_checksum, ipv4_verifies, rfc1624_update, tcp_checksum,
                      tcp_incremental, tcp_verifies)

MASK16 = 0xFFFF
MASK26 = (1 << 26) - 1
MASK32 = 0xFFFFFFFF
REFILL_LIMIT = 1 << 24

PASS, DROP, TARPIT = 0, 1, 2
ACTION_PASS, ACTION_DROP, ACTION_TARPIT, ACTION_DROP_ALL = 0, 1, 2, 3

FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_PSH, FLAG_ACK = 0x01, 0x02, 0x04, 0x08, 0x10

BUCKETS = 512
PROFILES = 32
SLOTS = 256
HEADER_SLOTS = 64

# Stage offsets, counted from a descriptor's transfer edge at the top. The
# lane issues at B2 (edge n+3), B7 is edge n+8 and the tarpit unit takes the
# packet at B8 (edge n+9). The merge hands the job over with the verdict
# output register (n+13) and the queue manager takes the verdict at n+14.
LANE_OFFSET = 3
UNIT_AFTER_LANE = 6
JOB_OFFSET = 13
VERDICT_OFFSET = 14

UNIT_BUSY = 3
RELEASE_ENQUEUE = 2
RELEASE_RETURN = 8
RELEASE_QUEUE = 4
WALK_FORCE = 64

# A bucket written before traffic has a last update time that we cannot relate
# to the lane's, and the case makes sure that it is full at its first packet.
# This elapsed time saturates any rate that is not zero.
ELAPSED_SATURATED = REFILL_LIMIT

# Verdict bits set by the ACK-requested decision
REQUEST_BITS = 0x1C
REASON_BITS = 0x18


class ModelError(Exception):
    pass


# Packets

@dataclass
class Packet:
    flow: int
    length: int
    seq: int
    ack: int
    flags: int = FLAG_ACK
    window: int = 0
    arrival: int = 0
    reserved: int = 0
    header: bytes = b""

    @property
    def bank(self):
        return self.flow & 3

    @property
    def bucket(self):
        return self.flow >> 2

    @property
    def syn(self):
        return bool(self.flags & FLAG_SYN)

    @property
    def rst(self):
        return bool(self.flags & FLAG_RST)

    def descriptor(self):
        value = self.flow & 0x7FF
        value |= (self.length & MASK16) << 11
        value |= (self.seq & MASK32) << 27
        value |= (self.ack & MASK32) << 59
        value |= (self.window & MASK16) << 91
        value |= (self.flags & 0xFF) << 107
        value |= (self.arrival & MASK32) << 115
        value |= (self.reserved & ((1 << 45) - 1)) << 147
        return value

    def header_numbers(self):
        return (int.from_bytes(self.header[38:42], "big"),
                int.from_bytes(self.header[42:46], "big"))


@dataclass
class Response:
    verdict: int
    reason: int
    job: tuple = None
    uncertain: int = 0


def verdict_word(packet, verdict, requested, reason):
    value = verdict & 3
    value |= (requested & 1) << 2
    value |= (reason & 3) << 3
    value |= (packet.flow & 0x7FF) << 5
    value |= (packet.length & MASK16) << 16
    value |= (packet.arrival & MASK32) << 32
    return value


# Memory entry formats

def bucket_entry_word(tokens, last, profile, flag, slot):
    return ((tokens & 0xFFFFFF) | ((last & MASK26) << 24) | ((profile & 31) << 50)
            | ((flag & 1) << 55) | ((slot & 0xFF) << 56))


def bucket_entry_fields(word):
    return (word & 0xFFFFFF, (word >> 24) & MASK26, (word >> 50) & 31, (word >> 55) & 1,
            (word >> 56) & 0xFF)


@dataclass
class Bucket:
    tokens: int = 0
    last: object = None
    profile: int = 0
    flag: int = 0
    slot: int = 0
    fill_floor: int = 0
    assumed: bool = False


@dataclass
class TarpitEntry:
    valid: bool
    expected: int
    own: int
    window: int
    retry: int
    age: int
    bucket: int


@dataclass
class Scenario:
    """Timing that the model cannot know, one choice of it per run."""
    name: str = "nominal"
    shift: object = None
    release_delay: int = 0
    tick_phase: int = 0


# Flow bank

class Bank:
    def __init__(self, index, scenario):
        self.index = index
        self.scenario = scenario
        self.tarpit_window = 0x400
        self.retry_limit = 3
        self.age_tick = 0
        self.age_limit = 4
        self.profiles = [(0, 0, 0)] * PROFILES
        self.profile_wait = [0] * PROFILES
        self.buckets = [Bucket() for _ in range(BUCKETS)]
        self.entries = [None] * SLOTS
        self.in_use = [False] * SLOTS
        self.returns = []
        self.counts = {"pass": 0, "drop": 0, "tarpit": 0, "skip": 0}
        self.count_uncertain = False
        self.warnings = []

        self.lane_time = None
        self.unit_time = None
        self.schedule = {}
        self.unit_needs = {}
        self.last_take = -100
        self.releases = deque()
        self.ending = None
        self.pending_release = {}
        self.release_window = {}
        self.responses = {}

        self.walk_active = False
        self.walk_again = False
        self.walk_next_slot = 0
        self.walk_wait_since = 0
        self.next_tick = None

    # Configuration before traffic

    def start(self, time):
        self.lane_time = time - 1
        self.unit_time = time - 1 + UNIT_AFTER_LANE
        if self.age_tick:
            period = self.age_tick * 1024
            self.next_tick = time + (self.scenario.tick_phase % period)

    # Free map

    def settle_returns(self, time):
        kept = []
        for when, slot in self.returns:
            if when <= time:
                self.in_use[slot] = False
            else:
                kept.append((when, slot))
        self.returns = kept

    def free_count(self):
        return self.in_use.count(False)

    def lowest_free(self):
        for slot in range(SLOTS):
            if not self.in_use[slot]:
                return slot
        return None

    # Release queue

    def queue_depth(self, time):
        return sum(1 for release in self.releases if release[0] <= time)

    # Tarpit unit

    def unit_idle(self, time):
        return self.last_take + UNIT_BUSY <= time and self.queue_depth(time) < RELEASE_QUEUE

    def unit_free_at(self, time):
        if not self.unit_idle(time):
            return False
        if self.ending is not None and self.ending[0] <= time:
            return False
        if self.walk_active and time >= self.walk_wait_since + WALK_FORCE:
            return False
        return True

    def take_tick(self, time):
        if self.next_tick is None or time < self.next_tick:
            return
        self.next_tick += self.age_tick * 1024
        if self.walk_active:
            self.walk_again = True
        else:
            self.begin_walk(time)

    def begin_walk(self, time):
        self.walk_active = True
        self.walk_next_slot = 0
        self.walk_wait_since = time
        self.skip_idle_slots()

    def skip_idle_slots(self):
        while self.walk_next_slot < SLOTS and not self.in_use[self.walk_next_slot]:
            self.walk_next_slot += 1
        if self.walk_next_slot >= SLOTS:
            self.walk_active = False
            if self.walk_again:
                self.walk_again = False
                self.walk_active = True
                self.walk_next_slot = 0
                self.skip_idle_slots()

    def walk_step(self, time):
        slot = self.walk_next_slot
        self.last_take = time
        entry = self.entries[slot]
        if entry is not None and entry.valid:
            entry.age += 1
            if entry.age >= max(1, self.age_limit):
                entry.valid = False
                self.queue_release(time, slot, entry.bucket)
        self.walk_next_slot += 1
        self.walk_wait_since = time + UNIT_BUSY
        self.skip_idle_slots()

    def end_entry(self, time):
        """The end of a connection that a ring write asked for, read like a walk step."""
        _, bucket, slot = self.ending
        self.ending = None
        self.last_take = time
        entry = self.entries[slot]
        if entry is not None and entry.valid and entry.bucket == bucket:
            entry.valid = False
            self.queue_release(time, slot, bucket)

    def queue_release(self, unit_time, slot, bucket):
        enqueue = unit_time + RELEASE_ENQUEUE
        self.releases.append([enqueue, slot, bucket])
        self.pending_release[bucket] = self.pending_release.get(bucket, 0) + 1

    def advance_unit(self, until):
        while self.unit_time < until:
            if not self.walk_active and self.next_tick is None and self.ending is None:
                upcoming = [time for time in self.unit_needs if time <= until]
                if not upcoming:
                    self.unit_time = until
                    return
                self.unit_time = min(upcoming) - 1
            time = self.unit_time + 1
            self.unit_time = time
            self.take_tick(time)
            self.settle_returns(time)
            if self.ending is not None and self.ending[0] <= time and self.unit_idle(time):
                self.end_entry(time)
            need = self.unit_needs.pop(time, None)
            if need is not None:
                self.unit_update(time, need)
            elif (self.walk_active and self.last_take + UNIT_BUSY <= time
                  and self.queue_depth(time) < RELEASE_QUEUE):
                self.walk_step(time)

    def unit_update(self, time, need):
        kind, index, packet, slot = need
        bucket = packet.bucket
        if kind == "new":
            if self.last_take + UNIT_BUSY > time:
                raise ModelError(f"bank {self.index}: new slot found the unit busy")
            self.last_take = time
            entry = TarpitEntry(True, packet.seq, packet.ack, self.tarpit_window, 0, 0, bucket)
            self.entries[slot] = entry
            self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))
            return
        forced = self.walk_active and time >= self.walk_wait_since + WALK_FORCE
        if self.last_take + UNIT_BUSY > time or self.queue_depth(time) >= RELEASE_QUEUE:
            self.respond(index, TARPIT, 1)
            return
        if forced:
            self.respond(index, TARPIT, 1)
            self.walk_step(time)
            return
        self.last_take = time
        entry = self.entries[slot]
        if entry is None or not entry.valid:
            self.respond(index, TARPIT, 3)
            return
        entry.age = 0
        if packet.rst:
            entry.valid = False
            self.queue_release(time, slot, bucket)
            self.respond(index, TARPIT, 3)
        elif packet.syn:
            entry.expected = packet.seq
            entry.own = packet.ack
            entry.window = self.tarpit_window
            entry.retry = 0
            self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))
        elif packet.seq == entry.expected:
            entry.retry += 1
            if entry.retry > self.retry_limit:
                entry.valid = False
                self.queue_release(time, slot, bucket)
                self.respond(index, TARPIT, 3)
            else:
                entry.window = 0
                self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))
        else:
            self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))

    def respond(self, index, verdict, reason, job=None, uncertain=0):
        self.responses[index] = Response(verdict, reason, job, uncertain)
        if verdict == PASS:
            self.counts["pass"] += 1
        elif verdict == DROP:
            self.counts["drop"] += 1
        else:
            self.counts["tarpit"] += 1
            if reason in (1, 2):
                self.counts["skip"] += 1
        if uncertain:
            self.count_uncertain = True

    # Lane

    def advance_lane(self, until):
        while self.lane_time < until:
            if not self.releases and not self.walk_active and self.next_tick is None:
                upcoming = [time for time in self.schedule if time <= until]
                target = (min(upcoming) if upcoming else until + 1) - 1
                if self.unit_needs:
                    target = min(target, min(self.unit_needs) - UNIT_AFTER_LANE)
                if self.ending is not None:
                    target = min(target, self.ending[0] - UNIT_AFTER_LANE)
                if target > self.lane_time:
                    self.advance_unit(target + UNIT_AFTER_LANE - 1)
                    self.lane_time = target
                    continue
            time = self.lane_time + 1
            self.advance_unit(time + UNIT_AFTER_LANE - 1)
            self.settle_returns(time)
            item = self.schedule.pop(time, None)
            if item is None:
                self.lane_release(time)
            elif item[0] == "write":
                self.lane_write(time, *item[1:])
            else:
                if self.releases and time - self.releases[0][0] >= 12:
                    self.warnings.append((time, "a release may force a lane cycle"))
                self.lane_packet(time, *item[1:])
            self.lane_time = time

    def lane_release(self, time):
        if not self.releases:
            return
        if self.queue_depth(time - 1) >= RELEASE_QUEUE - 1:
            self.warnings.append((time, "release queue nearly full"))
        enqueue, slot, bucket_index = self.releases[0]
        if enqueue + 1 + self.scenario.release_delay > time:
            return
        self.releases.popleft()
        bucket = self.buckets[bucket_index]
        if bucket.flag and bucket.slot == slot:
            bucket.flag = 0
        self.returns.append((time + RELEASE_RETURN, slot))
        left = self.pending_release[bucket_index] - 1
        if left:
            self.pending_release[bucket_index] = left
        else:
            del self.pending_release[bucket_index]
        self.release_window[bucket_index] = time + 4

    def write_bucket(self, index, tokens, profile, flag, time=None):
        """A ring bucket write, in the lane at the given time once traffic has started."""
        if time is None:
            self.lane_write(None, index, tokens, profile, flag)
            return
        if time <= self.lane_time or time in self.schedule:
            raise ModelError(f"bank {self.index}: no free lane cycle at {time} for a bucket write")
        self.advance_lane(time - 1)
        self.schedule[time] = ("write", index, tokens, profile, flag)

    def lane_write(self, time, index, tokens, profile, flag):
        # The host sets tokens, time and profile. The flag can only be
        # cleared, and the slot is the lane's, so a write never hands out a
        # slot. Clearing a set flag ends the connection in the tarpit unit.
        bucket = self.buckets[index]
        kept = flag & bucket.flag
        if bucket.flag and not kept:
            if self.ending is not None:
                raise ModelError(f"bank {self.index}: a bucket write while an end waits")
            self.ending = (time + UNIT_AFTER_LANE, index, bucket.slot)
        self.buckets[index] = Bucket(tokens, None, profile, kept, bucket.slot)

    # Sweeps are not modelled. The refill is exact and capped, so refilling in
    # two steps gives the tokens of one, and a sweep never reaches the tarpit
    # unit, whose age it would otherwise clear.

    def lane_packet(self, time, index, packet):
        bucket = self.buckets[packet.bucket]
        rate, burst, action = self.profiles[bucket.profile]
        if bucket.last is None and not bucket.assumed:
            floor = max(0, min(bucket.fill_floor, self.profile_wait[bucket.profile]) - 16)
            if rate and bucket.tokens < burst and rate * floor < burst - bucket.tokens:
                raise ModelError(f"bank {self.index} bucket {packet.bucket} may not be full "
                                 f"at its first packet")
        if bucket.last is None:
            elapsed = ELAPSED_SATURATED
        else:
            elapsed = (time - bucket.last) & MASK26
        refill = min(rate * elapsed, REFILL_LIMIT)
        available = min(burst, bucket.tokens + refill)
        need = packet.length * 1024
        bucket.last = time
        bucket.tokens = available

        if bucket.flag:
            self.unit_needs[time + UNIT_AFTER_LANE] = ("update", index, packet, bucket.slot)
            return
        if action == ACTION_DROP_ALL:
            self.respond(index, DROP, 1)
        elif available >= need:
            bucket.tokens = available - need
            self.respond(index, PASS, 0)
        elif action == ACTION_PASS:
            self.respond(index, PASS, 1)
        elif action == ACTION_DROP:
            self.respond(index, DROP, 0)
        elif packet.rst:
            self.respond(index, DROP, 0)
        else:
            self.new_slot(time, index, packet, bucket)

    def new_slot(self, time, index, packet, bucket):
        unit_time = time + UNIT_AFTER_LANE
        decision = time + UNIT_AFTER_LANE - 1
        busy = not self.unit_free_at(unit_time)
        self.settle_returns(decision - 1)
        close = [when for when, _ in self.returns if decision - 3 <= when <= decision + 1]
        if busy:
            uncertain = REASON_BITS if (self.free_count() == 0) else 0
            self.respond(index, TARPIT, 1, uncertain=uncertain)
            return
        slot = self.lowest_free()
        if slot is None:
            self.respond(index, TARPIT, 2, uncertain=REASON_BITS if close else 0)
            return
        if self.free_count() == 1 and close:
            self.warnings.append((time, "slot offer depends on a release"))
        self.in_use[slot] = True
        bucket.flag = 1
        bucket.slot = slot
        self.unit_needs[unit_time] = ("new", index, packet, slot)

    # Lockstep queries for the generator

    def bucket_settled(self, bucket_index, lane_time):
        """True when a packet of this bucket at lane_time cannot meet a release."""
        if self.pending_release.get(bucket_index):
            return False
        if self.ending is not None and self.ending[1] == bucket_index:
            return False
        if self.release_window.get(bucket_index, -100) + 3 >= lane_time:
            return False
        for kind, _, packet, slot in self.unit_needs.values():
            if packet.bucket != bucket_index or kind != "update":
                continue
            entry = self.entries[slot]
            if packet.rst or (entry is not None and packet.seq == entry.expected):
                return False
        return not self.walk_active

    def push(self, lane_time, index, packet):
        if lane_time <= self.lane_time:
            raise ModelError(f"bank {self.index}: lane time {lane_time} is not after "
                             f"{self.lane_time}")
        self.advance_lane(lane_time - 1)
        self.schedule[lane_time] = ("packet", index, packet)

    def finish(self, until):
        self.advance_lane(until)
        self.advance_unit(until + UNIT_AFTER_LANE)
        self.settle_returns(until)


# Ring registers

TOP_REGISTERS = {0: "CONTROL", 1: "DESC_COUNT", 2: "VERDICT_COUNT", 3: "ACK_REQUEST_COUNT",
                 4: "ACK_DENIED_COUNT", 5: "HEADER_CREDITS"}
BANK_REGISTERS = {0: "TARPIT_WINDOW", 1: "RETRY_LIMIT", 2: "AGE_TICK", 3: "AGE_LIMIT",
                  4: "FREE_SLOTS", 5: "PASS_COUNT", 6: "DROP_COUNT", 7: "TARPIT_COUNT",
                  8: "SKIP_COUNT", 0x10: "BUCKET_INDEX", 0x11: "BUCKET_LOW",
                  0x12: "BUCKET_HIGH", 0x13: "BUCKET_COMMAND", 0x18: "PROFILE_INDEX",
                  0x19: "PROFILE_RATE", 0x1A: "PROFILE_BURST", 0x1B: "PROFILE_ACTION",
                  0x1C: "PROFILE_COMMAND"}
ACK_REGISTERS = {0: "LANES", 1: "JOB_TIMEOUT", 2: "ACK_COUNT", 3: "MISMATCH_COUNT",
                 4: "TIMEOUT_COUNT", 5: "PASSED_COUNT"}


def register_address(hop, name):
    table = TOP_REGISTERS if hop == 0 else ACK_REGISTERS if hop == 5 else BANK_REGISTERS
    for address, register in table.items():
        if register == name:
            return address
    raise KeyError(name)


# ACK frames

_frames = {}


def build_ack(header, job):
    """ACK frame for a stored header and a job (ack number, seq number, window)."""
    key = (bytes(header), job)
    if key not in _frames:
        _frames[key] = make_ack(header, job)
    return _frames[key]


def make_ack(header, job):
    expected, own, window = job
    frame = bytearray(64)
    frame[0:6] = header[6:12]
    frame[6:12] = header[0:6]
    frame[12:14] = header[12:14]
    frame[14] = 0x45
    frame[15] = header[15]
    frame[16:18] = (40).to_bytes(2, "big")
    frame[18:20] = header[18:20]
    frame[20:22] = (0x4000).to_bytes(2, "big")
    frame[22] = 64
    frame[23] = 6

    old_words = [int.from_bytes(header[offset:offset + 2], "big") for offset in (14, 16, 20, 22)]
    new_words = [int.from_bytes(frame[offset:offset + 2], "big") for offset in (14, 16, 20, 22)]
    received_ip = int.from_bytes(header[24:26], "big")
    ip_incremental = rfc1624_update(received_ip, old_words, new_words)

    frame[26:30] = header[30:34]
    frame[30:34] = header[26:30]
    frame[34:36] = header[36:38]
    frame[36:38] = header[34:36]
    frame[38:42] = own.to_bytes(4, "big")
    frame[42:46] = expected.to_bytes(4, "big")
    frame[46:48] = (0x5010).to_bytes(2, "big")
    frame[48:50] = window.to_bytes(2, "big")

    ip_scratch = ipv4_checksum(frame[14:34])
    frame[24:26] = ip_incremental.to_bytes(2, "big")
    if not ipv4_verifies(frame[14:34]):
        raise ModelError("RFC 1624 update does not verify")
    frame[24:26] = ip_scratch.to_bytes(2, "big")
    if not ipv4_verifies(frame[14:34]):
        raise ModelError("IPv4 checksum from scratch does not verify")
    if ip_incremental != ip_scratch:
        raise ModelError("IPv4 checksums differ")

    source, destination = bytes(frame[26:30]), bytes(frame[30:34])
    tcp_scratch = tcp_checksum(source, destination, frame[34:54])
    received_tcp = int.from_bytes(header[50:52], "big")
    total_length = int.from_bytes(header[16:18], "big")
    tcp_update = tcp_incremental(received_tcp, bytes(header[26:30]), bytes(header[30:34]),
                                 header[34:54], total_length - 20, source, destination,
                                 frame[34:54])
    frame[50:52] = tcp_scratch.to_bytes(2, "big")
    if not tcp_verifies(source, destination, frame[34:54]):
        raise ModelError("TCP checksum does not verify")
    if tcp_update != tcp_scratch:
        raise ModelError("incremental TCP checksum differs from the specified one")
    return bytes(frame)


# Bounds on the bench's header and ACK timing, used only to decide which
# header slot credits are certain. They are generous on purpose.

@dataclass
class AckBounds:
    header_latency: int = 200
    header_beat: int = 2
    frame_cycles: int = 12
    free_slack: int = 80
    quickest_free: int = 12
    credit_margin: int = 0


@dataclass
class Job:
    index: int
    packet: Packet
    fields: tuple
    handover: int
    verdict_time: int
    state: str
    free_min: int = 0
    free_max: int = 0


# The whole block

class Block:
    def __init__(self, scenario=None, bounds=None):
        self.scenario = scenario or Scenario()
        self.bounds = bounds or AckBounds()
        self.banks = [Bank(index, self.scenario) for index in range(4)]
        self.control = 1
        self.job_timeout = 64
        self.registers = {hop: {} for hop in range(6)}
        self.packets = []
        self.transfers = []
        self.lane_times = []
        self.started = False
        self.results = None
        self.read_masks = {}

    # Ring accesses before and after traffic

    def ring_write(self, hop, address, data, time=None):
        """A register write; once traffic has started, a bucket write takes the lane at time."""
        data &= MASK32
        if hop == 0:
            if address == 0:
                self.control = data & 1
            return
        if hop == 5:
            if address == 1:
                self.job_timeout = data & MASK16
            return
        if not 1 <= hop <= 4:
            raise ModelError(f"no node at hop {hop}")
        bank = self.banks[hop - 1]
        registers = self.registers[hop]
        masks = {0: 0xFFFF, 1: 0xFF, 2: 0xFFFF, 3: 0xFF, 0x10: 0x1FF, 0x11: MASK32,
                 0x12: MASK32, 0x18: 0x1F, 0x19: 0xFFFF, 0x1A: 0xFFFFFF, 0x1B: 3}
        if address in masks:
            value = data & masks[address]
            registers[address] = value
            if address == 0:
                bank.tarpit_window = value
            elif address == 1:
                bank.retry_limit = value
            elif address == 2:
                bank.age_tick = value
            elif address == 3:
                bank.age_limit = value
        elif address == 0x13:
            self.bucket_command(bank, registers, data, time)
        elif address == 0x1C:
            self.profile_command(bank, registers, data)

    def bucket_command(self, bank, registers, data, time=None):
        index = registers.get(0x10, 0)
        if data == 1:
            if self.started and time is None:
                raise ModelError("a bucket write during traffic needs its lane time")
            word = registers.get(0x11, 0) | (registers.get(0x12, 0) << 32)
            tokens, _, profile, flag, _ = bucket_entry_fields(word)
            bank.write_bucket(index, tokens, profile, flag, time if self.started else None)
        elif data == 0:
            # The sweeper may have refilled the entry since it was written, at a
            # time we cannot know, so only a full bucket or one that cannot
            # refill reads back exactly.
            bucket = bank.buckets[index]
            rate, burst, _ = bank.profiles[bucket.profile]
            tokens = min(burst, bucket.tokens) if rate else bucket.tokens
            exact = bucket.tokens == burst or (rate == 0 and bucket.tokens < burst)
            word = bucket_entry_word(tokens, 0, bucket.profile, bucket.flag, bucket.slot)
            mask = ~(MASK26 << 24) & ((1 << 64) - 1)
            if not exact:
                mask &= ~0xFFFFFF
            registers[0x11] = word & MASK32
            registers[0x12] = word >> 32
            self.read_masks[bank.index] = (mask & MASK32, mask >> 32)

    def profile_command(self, bank, registers, data):
        index = registers.get(0x18, 0)
        if data == 1:
            bank.profiles[index] = (registers.get(0x19, 0), registers.get(0x1A, 0),
                                    registers.get(0x1B, 0))
            bank.profile_wait[index] = 0
        elif data == 0:
            rate, burst, action = bank.profiles[index]
            registers[0x19] = rate
            registers[0x1A] = burst
            registers[0x1B] = action

    def wait(self, cycles):
        for bank in self.banks:
            bank.profile_wait = [wait + cycles for wait in bank.profile_wait]
            for bucket in bank.buckets:
                if bucket.last is None:
                    bucket.fill_floor += cycles

    def ring_read(self, hop, address, after_traffic=False):
        """Expected data and mask for a read, given what the model knows."""
        if hop == 0:
            if address == 0:
                return self.control, MASK32
            if address in (1, 2, 3, 4, 5):
                if not after_traffic:
                    return {1: 0, 2: 0, 3: 0, 4: 0, 5: HEADER_SLOTS}[address], MASK32
                return self.results["top"][address]
            return 0, MASK32
        if hop == 5:
            if address == 0:
                return 0, 0xFFFFFFF8
            if address == 1:
                return self.job_timeout, MASK32
            if address in (2, 3, 4, 5):
                if not after_traffic:
                    return 0, MASK32
                return self.results["ack"][address]
            return 0, MASK32
        bank = self.banks[hop - 1]
        registers = self.registers[hop]
        if address == 4:
            if after_traffic:
                bank.settle_returns(bank.lane_time)
                if bank.releases or bank.returns:
                    return bank.free_count(), 0
            return bank.free_count(), MASK32
        if address in (5, 6, 7, 8):
            if not after_traffic:
                return 0, MASK32
            return self.results["bank"][bank.index][address]
        if address in (0, 1, 2, 3):
            default = {0: 0x400, 1: 3, 2: 0, 3: 4}[address]
            return registers.get(address, default), MASK32
        if address in (0x11, 0x12):
            masks = self.read_masks.get(bank.index, (MASK32, MASK32))
            return registers.get(address, 0), masks[address - 0x11]
        if address in (0x10, 0x18, 0x19, 0x1A, 0x1B):
            return registers.get(address, 0), MASK32
        return 0, MASK32

    def assume_full(self, bank, bucket):
        """A bucket whose first packet the case knows to find it full."""
        self.banks[bank].buckets[bucket].assumed = True

    def apply_config(self, operations):
        lines = []
        for operation in operations:
            kind = operation[0]
            if kind == "W":
                _, hop, address, data = operation
                self.ring_write(hop, address, data)
                lines.append(f"W {hop} {address:04X} {data & MASK32:08X}")
            elif kind == "R":
                _, hop, address = operation[:3]
                expect, mask = self.ring_read(hop, address)
                lines.append(f"R {hop} {address:04X} {expect & MASK32:08X} {mask & MASK32:08X}")
            elif kind == "T":
                self.wait(operation[1])
                lines.append(f"T {operation[1]}")
            elif kind == "#":
                lines.append("# " + operation[1])
            else:
                raise ModelError(f"unknown ring operation {operation}")
        return lines

    # Traffic

    def lane_of(self, index, transfer):
        shift = self.scenario.shift(index) if self.scenario.shift else 0
        return transfer + shift

    def push(self, packet, transfer):
        if not self.started:
            for bank in self.banks:
                bank.start(transfer + LANE_OFFSET - 8)
            self.started = True
        index = len(self.packets)
        time = self.lane_of(index, transfer)
        if self.lane_times and time <= self.lane_times[-1]:
            raise ModelError(f"descriptor {index}: issue times must increase")
        self.packets.append(packet)
        self.transfers.append(transfer)
        self.lane_times.append(time)
        self.banks[packet.bank].push(time + LANE_OFFSET, index, packet)
        return index

    def advance(self, transfer):
        if not self.started:
            return
        for bank in self.banks:
            bank.advance_lane(transfer + LANE_OFFSET - 1)

    def settled(self, flow, transfer):
        if not self.started:
            return True
        bank = self.banks[flow & 3]
        return bank.bucket_settled(flow >> 2, transfer + LANE_OFFSET)

    def finish(self):
        end = (self.lane_times[-1] if self.lane_times else 0) + LANE_OFFSET + 200
        for bank in self.banks:
            bank.finish(end)
        missing = [index for index in range(len(self.packets))
                   if index not in self.banks[self.packets[index].bank].responses]
        if missing:
            raise ModelError(f"no response for descriptors {missing[:8]}")
        self.results = self.merge()
        return self.results

    def idle(self, cycles):
        """Let the banks run on with no traffic, as during after-traffic waits."""
        for bank in self.banks:
            bank.advance_lane(bank.lane_time + cycles)
            bank.advance_unit(bank.lane_time + UNIT_AFTER_LANE)
            bank.settle_returns(bank.lane_time)

    def run_to(self, lane_time):
        """Let the banks run on with no new traffic up to a lane time."""
        for bank in self.banks:
            bank.advance_lane(lane_time)
            bank.advance_unit(lane_time + UNIT_AFTER_LANE)
            bank.settle_returns(lane_time)

    # Merge, header slot credits and the ACK builder

    def merge(self):
        bounds = self.bounds
        verdicts = []
        jobs = []
        counts = {"verdict": 0, "requested": 0, "denied": 0}
        uncertain_request = False
        previous_header = -10 ** 9
        previous_done = -10 ** 9
        timeout_cycles = self.job_timeout * 64
        self.credit_heaps = ([], [])

        for index, packet in enumerate(self.packets):
            response = self.banks[packet.bank].responses[index]
            verdict, reason, requested = response.verdict, response.reason, 0
            mask = ~response.uncertain & ((1 << 64) - 1)
            counts["verdict"] += 1
            if response.job is not None:
                handover = self.lane_times[index] + JOB_OFFSET
                verdict_time = self.lane_times[index] + VERDICT_OFFSET
                state = self.credit_state(jobs, handover)
                job = Job(index, packet, response.job, handover, verdict_time, state)
                if state == "denied":
                    reason = 3
                    counts["denied"] += 1
                else:
                    requested = 1
                    reason = 0
                    counts["requested"] += 1
                    if state == "uncertain":
                        mask &= ~REQUEST_BITS
                        uncertain_request = True
                    arrival = max(verdict_time + bounds.header_latency,
                                  previous_header + 2 * bounds.header_beat)
                    previous_header = arrival
                    if packet.header_numbers() == (packet.seq & MASK32, packet.ack & MASK32):
                        done = max(arrival + 4, previous_done) + bounds.frame_cycles
                        previous_done = done
                        job.free_max = done + bounds.free_slack
                    else:
                        job.free_max = handover + timeout_cycles + 66 + bounds.free_slack
                    job.free_min = handover + bounds.quickest_free
                    jobs.append(job)
                    self.hold_credit(job)
            verdicts.append((verdict_word(packet, verdict, requested, reason), mask))

        frames, ack_counts, ack_uncertain = self.pair_headers(jobs)
        self.jobs = jobs
        top = {
            1: (len(self.packets), MASK32),
            2: (counts["verdict"], MASK32),
            3: (counts["requested"], 0 if uncertain_request else MASK32),
            4: (counts["denied"], 0 if uncertain_request else MASK32),
            5: (HEADER_SLOTS, MASK32),
        }
        ack = {
            2: (ack_counts["ack"], 0 if (uncertain_request or ack_uncertain) else MASK32),
            3: (ack_counts["mismatch"], 0 if ack_uncertain else MASK32),
            4: (ack_counts["timeout"], 0 if ack_uncertain else MASK32),
            5: (ack_counts["passed"], 0 if ack_uncertain else MASK32),
        }
        bank_counts = {}
        free = {}
        for bank in self.banks:
            exact = MASK32 if not bank.count_uncertain else 0
            bank_counts[bank.index] = {5: (bank.counts["pass"], exact),
                                       6: (bank.counts["drop"], exact),
                                       7: (bank.counts["tarpit"], exact),
                                       8: (bank.counts["skip"], exact)}
            free[bank.index] = (bank.free_count(), MASK32)
        return {"verdicts": verdicts, "frames": frames, "top": top, "ack": ack,
                "bank": bank_counts, "free": free}

    def credit_state(self, jobs, handover):
        """Whether a job surely gets a header slot credit, surely not, or either.

        Credits held by earlier jobs are bounded by their earliest and latest
        release times, and handovers only grow, so we keep both as heaps.
        """
        if not self.control:
            return "denied"
        latest, earliest = self.credit_heaps
        while latest and latest[0] <= handover:
            heapq.heappop(latest)
        while earliest and earliest[0] <= handover:
            heapq.heappop(earliest)
        if len(latest) < HEADER_SLOTS - self.bounds.credit_margin:
            return "accepted"
        if len(earliest) >= HEADER_SLOTS:
            return "denied"
        return "uncertain"

    def hold_credit(self, job):
        latest, earliest = self.credit_heaps
        heapq.heappush(latest, job.free_max)
        if job.state == "accepted":
            heapq.heappush(earliest, job.free_min)

    def pair_headers(self, jobs):
        """Pair headers with waiting jobs as the header store does.

        Headers arrive in job order, one for each job that was sent. We take
        a job whose header matched none as passed when a younger job matches,
        and as timed out when no later header comes within the timeout.
        """
        bounds = self.bounds
        timeout_cycles = self.job_timeout * 64
        frames = {}
        counts = {"ack": 0, "mismatch": 0, "timeout": 0, "passed": 0}
        uncertain = False
        waiting = deque()
        latest = -10 ** 9
        for job in jobs:
            waiting.append(job)
            header = job.packet.header
            earliest = job.verdict_time + 1
            latest = max(job.verdict_time + bounds.header_latency,
                         latest + 2 * bounds.header_beat)
            while waiting and waiting[0] is not job:
                oldest = waiting[0]
                limit = oldest.handover + timeout_cycles
                if earliest > limit + 66:
                    waiting.popleft()
                    counts["timeout"] += 1
                elif latest < limit:
                    break
                else:
                    raise ModelError(f"job of descriptor {oldest.index} may or may not time out")
            numbers = job.packet.header_numbers()
            matched = None
            for position, candidate in enumerate(waiting):
                if (candidate.packet.seq & MASK32, candidate.packet.ack & MASK32) == numbers:
                    matched = position
                    break
            if matched is None:
                counts["mismatch"] += 1
                continue
            for _ in range(matched):
                waiting.popleft()
                counts["passed"] += 1
            winner = waiting.popleft()
            certain = winner.state == "accepted" and job.state == "accepted"
            frames[winner.index] = (build_ack(header, winner.fields), certain)
            counts["ack"] += 1
        counts["timeout"] += len(waiting)
        if any(job.state == "uncertain" for job in jobs) and counts["mismatch"]:
            uncertain = True
        return frames, counts, uncertain
