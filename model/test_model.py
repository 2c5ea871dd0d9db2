import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from checksum import (add, ipv4_checksum, ipv4_verifies, recover_payload_sum, rfc1624_update,
                      tcp_checksum, tcp_checksum_from_sums, tcp_incremental, tcp_verifies,
                      word_sum)
from frl_model import (ACTION_DROP, ACTION_PASS, ACTION_TARPIT, DROP, FLAG_RST, PASS, TARPIT,
                       Block, bucket_entry_word, build_ack)
from traffic import Flow

BYTE = 1024


def block_with(profiles, buckets=(), wait=5000):
    """A block configured by ring writes: profiles[(bank, index)] and bucket entries."""
    block = Block()
    operations = []
    for (bank, index), (rate, burst, action) in profiles.items():
        hop = bank + 1
        operations += [("W", hop, 0x18, index), ("W", hop, 0x19, rate), ("W", hop, 0x1A, burst),
                       ("W", hop, 0x1B, action), ("W", hop, 0x1C, 1)]
    for bank, index, tokens, profile in buckets:
        hop = bank + 1
        operations += [("W", hop, 0x10, index), ("W", hop, 0x11, tokens),
                       ("W", hop, 0x12, profile << 18), ("W", hop, 0x13, 1)]
    operations.append(("T", wait))
    block.apply_config(operations)
    return block


def make(flow, length, seq, ack, flags=0x10):
    """A packet with a real header, so that its ACK can be built."""
    source = Flow(random.Random(flow), flow)
    return source.packet(payload=max(0, min(length, 1514) - 54), seq=seq, ack=ack, length=length,
                         flags=flags)


def outcome(block, index):
    value, _ = block.results["verdicts"][index]
    return value & 3, (value >> 3) & 3, (value >> 2) & 1


class RefillTest(unittest.TestCase):
    def run_flow(self, rate, burst, lengths, times, action=ACTION_DROP):
        block = block_with({(0, 1): (rate, burst, action)}, [(0, 5, burst, 1)])
        for length, time in zip(lengths, times):
            block.push(make(5 << 2, length, time, 0), time)
        block.finish()
        return block

    def test_tokens_follow_transfer_edges(self):
        rate, burst, length = 3000, 200 * BYTE, 64
        times = [0, 1, 2, 3, 4, 10, 11, 40, 41, 42, 43, 44, 45, 46, 47]
        block = self.run_flow(rate, burst, [length] * len(times), times)
        tokens, last = burst, None
        for index, time in enumerate(times):
            if last is not None:
                tokens = min(burst, tokens + min(rate * (time - last), 1 << 24))
            last = time
            expected = PASS if tokens >= length * BYTE else DROP
            if expected == PASS:
                tokens -= length * BYTE
            self.assertEqual(outcome(block, index)[0], expected, f"packet {index}")

    def test_refill_in_two_steps_equals_one(self):
        for rate, burst, length in [(7, 5000, 1), (65535, 0xFFFFFF, 9000), (513, 1 << 20, 900)]:
            direct = self.run_flow(rate, burst, [length, length, length], [0, 1, 600])
            stepped = self.run_flow(rate, burst, [length, length, 0, length], [0, 1, 137, 600])
            tokens = [block.banks[0].buckets[5].tokens for block in (direct, stepped)]
            self.assertEqual(tokens[0], tokens[1])
            self.assertEqual(outcome(direct, 2), outcome(stepped, 3))

    def test_elapsed_wraps_modulo_2_26(self):
        block = block_with({(1, 2): (1, 1 << 20, ACTION_DROP)}, [(1, 9, 0, 2)])
        bucket = block.banks[1].buckets[9]
        bucket.last = (1 << 26) - 100
        block.push(make((9 << 2) | 1, 1, 1, 0), 1000)
        block.finish()
        # Issued at lane time 1003, the elapsed time is 1003 + 100 cycles modulo 2^26
        self.assertEqual(outcome(block, 0)[0], PASS)
        self.assertEqual(bucket.tokens, 1103 - 1024)

    def test_refill_is_capped_and_need_exceeds_24_bits(self):
        block = self.run_flow(0xFFFF, 0xFFFFFF, [16383, 16384, 65535, 0], [0, 400, 800, 801])
        self.assertEqual(outcome(block, 0), (PASS, 0, 0))
        self.assertEqual(outcome(block, 1), (DROP, 0, 0))
        self.assertEqual(outcome(block, 2), (DROP, 0, 0))
        self.assertEqual(outcome(block, 3), (PASS, 0, 0))

    def test_over_limit_actions(self):
        block = block_with({(0, 0): (0, 0, ACTION_PASS), (1, 0): (0, 0, ACTION_DROP),
                            (2, 0): (0, 0, 3), (3, 0): (0, 0, ACTION_TARPIT)})
        for bank in range(4):
            block.push(make(bank, 60, bank, 0), 4 * bank)
        block.push(make((1 << 2) | 3, 60, 7, 0, FLAG_RST), 20)
        block.push(make((2 << 2) | 2, 0, 7, 0), 24)
        block.push(make((2 << 2) | 3, 0, 7, 0), 28)
        block.finish()
        self.assertEqual(outcome(block, 0), (PASS, 1, 0))
        self.assertEqual(outcome(block, 1), (DROP, 0, 0))
        self.assertEqual(outcome(block, 2), (DROP, 1, 0))
        self.assertEqual(outcome(block, 3), (TARPIT, 0, 1))
        self.assertEqual(outcome(block, 4), (DROP, 0, 0))
        self.assertEqual(outcome(block, 5), (DROP, 1, 0))
        self.assertEqual(outcome(block, 6), (PASS, 0, 0))


class ChecksumTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(7)

    def headers(self, count):
        for index in range(count):
            flow = Flow(self.random, index)
            payload = self.random.choice([0, 1, 10, 11, 500, 1460, 9000, 65535 - 54])
            yield flow, flow.packet(payload=payload), payload

    def test_ipv4_update_and_scratch_both_verify(self):
        for _, packet, _ in self.headers(200):
            header = packet.header
            self.assertTrue(ipv4_verifies(header[14:34]))
            frame = bytearray(header[14:34])
            old = [int.from_bytes(frame[k:k + 2], "big") for k in (0, 2, 6, 8)]
            frame[0] = 0x45
            frame[2:4] = (40).to_bytes(2, "big")
            frame[6:8] = (0x4000).to_bytes(2, "big")
            frame[8] = 64
            frame[9] = 6
            new = [int.from_bytes(frame[k:k + 2], "big") for k in (0, 2, 6, 8)]
            updated = rfc1624_update(int.from_bytes(header[24:26], "big"), old, new)
            scratch = ipv4_checksum(frame)
            for value in (updated, scratch):
                frame[10:12] = value.to_bytes(2, "big")
                self.assertTrue(ipv4_verifies(frame))
            self.assertEqual(updated, scratch)

    def test_received_tcp_checksum_covers_the_invented_payload(self):
        rng = random.Random(3)
        source, destination = bytes([10, 1, 2, 3]), bytes([192, 0, 2, 9])
        for length in (0, 1, 9, 10, 11, 1460, 3001):
            payload = rng.randbytes(length)
            header = bytearray(rng.randbytes(20))
            header[12] = 0x50
            checksum = tcp_checksum_from_sums(source, destination, header, word_sum(payload), length)
            header[16:18] = checksum.to_bytes(2, "big")
            segment = bytes(header) + payload
            self.assertTrue(tcp_verifies(source, destination, segment))
            self.assertEqual(checksum, tcp_checksum(source, destination, segment))
            recovered = recover_payload_sum(checksum, source, destination, header, 20 + length)
            self.assertEqual(recovered % 0xFFFF, word_sum(payload) % 0xFFFF)

    def test_ack_checksums_as_specified_and_incremental(self):
        for _, packet, payload in self.headers(300):
            header = packet.header
            job = (self.random.getrandbits(32), self.random.getrandbits(32),
                   self.random.choice([0, 0x400, 0xFFFF]))
            frame = build_ack(header, job)
            source, destination = frame[26:30], frame[30:34]
            self.assertTrue(ipv4_verifies(frame[14:34]))
            self.assertTrue(tcp_verifies(source, destination, frame[34:54]))
            incremental = tcp_incremental(int.from_bytes(header[50:52], "big"), header[26:30],
                                          header[30:34], header[34:54], 20 + payload, source,
                                          destination, frame[34:54])
            self.assertEqual(incremental, int.from_bytes(frame[50:52], "big"))

    def test_sum_of_ffff_is_written_as_zero(self):
        flow = Flow(self.random, 1)
        header = flow.packet(payload=100).header
        job = (0x01020304, 0x05060708, 0)
        frame = build_ack(header, job)
        total = add(word_sum(frame[26:34]), add(6, 20))
        total = add(total, word_sum(frame[34:50] + frame[52:54]))
        window = 0xFFFF - total
        frame = build_ack(header, (0x01020304, 0x05060708, window))
        self.assertEqual(frame[50:52], b"\x00\x00")
        self.assertTrue(tcp_verifies(frame[26:30], frame[30:34], frame[34:54]))


class SlotTest(unittest.TestCase):
    def tarpit_block(self):
        return block_with({(2, 0): (0, 0, ACTION_TARPIT)})

    def test_ten_new_flows_on_consecutive_cycles(self):
        block = self.tarpit_block()
        for k in range(10):
            block.push(make(((40 + k) << 2) | 2, 100, k, 0), k)
        for position, k in enumerate((1, 2, 4, 5, 7, 8)):
            block.push(make(((40 + k) << 2) | 2, 100, k + 100, 0),
                       40 + 4 * position)
        block.finish()
        reasons = [outcome(block, index)[1] for index in range(10)]
        self.assertEqual(reasons, [0, 1, 1, 0, 1, 1, 0, 1, 1, 0])
        self.assertTrue(all(outcome(block, index) == (TARPIT, 0, 1) for index in range(10, 16)))
        self.assertEqual(block.banks[2].free_count(), 256 - 10)

    def test_back_to_back_over_limit_takes_one_slot(self):
        block = block_with({(2, 1): (0, 300 * BYTE, ACTION_TARPIT)}, [(2, 8, 300 * BYTE, 1)])
        for time in range(6):
            block.push(make((8 << 2) | 2, 100, time, 0), time)
        block.finish()
        self.assertEqual([outcome(block, index)[:2] for index in range(6)],
                         [(PASS, 0), (PASS, 0), (PASS, 0), (TARPIT, 0), (TARPIT, 1), (TARPIT, 1)])
        self.assertEqual(block.banks[2].free_count(), 255)

    def test_release_returns_the_lowest_slot(self):
        block = self.tarpit_block()
        first, second, third = (1 << 2) | 2, (2 << 2) | 2, (3 << 2) | 2
        block.push(make(first, 60, 1, 0), 0)
        block.push(make(second, 60, 2, 0), 4)
        block.push(make(first, 60, 3, 0, FLAG_RST), 8)
        block.push(make(third, 60, 4, 0), 40)
        block.push(make(first, 60, 5, 0), 44)
        block.finish()
        bank = block.banks[2]
        self.assertEqual(outcome(block, 2), (TARPIT, 3, 0))
        self.assertEqual(bank.buckets[3].slot, 0)
        self.assertEqual(bank.buckets[2].slot, 1)
        self.assertEqual(bank.buckets[1].slot, 2)
        self.assertEqual(bank.free_count(), 253)

    def test_retry_limit_and_syn(self):
        block = self.tarpit_block()
        flow = (6 << 2) | 2
        block.push(make(flow, 60, 500, 900), 0)
        for time in (4, 8, 12, 16):
            block.push(make(flow, 60, 500, 901 + time), time)
        block.push(make(flow, 60, 700, 77), 60)
        block.push(make(flow, 60, 800, 88, 0x02), 64)
        block.finish()
        jobs = [block.banks[2].responses[index].job for index in range(7)]
        self.assertEqual(jobs[0], (500, 900, 0x400))
        self.assertEqual(jobs[1:4], [(500, 900, 0)] * 3)
        self.assertIsNone(jobs[4])
        self.assertEqual(outcome(block, 4), (TARPIT, 3, 0))
        self.assertEqual(jobs[5], (700, 77, 0x400))
        self.assertEqual(jobs[6], (800, 88, 0x400))

    def test_no_free_slot(self):
        block = self.tarpit_block()
        for bucket in range(257):
            block.push(make((bucket << 2) | 2, 60, bucket, 0), 4 * bucket)
        block.finish()
        self.assertEqual(outcome(block, 255)[1], 0)
        self.assertEqual(outcome(block, 256), (TARPIT, 2, 0))
        self.assertEqual(block.banks[2].free_count(), 0)


def write_bucket(block, bank, index, profile, flag=0, slot=0, time=None):
    """A ring bucket write; once traffic has started it takes the lane at time."""
    hop = bank + 1
    word = bucket_entry_word(0, 0, profile, flag, slot)
    block.ring_write(hop, 0x10, index)
    block.ring_write(hop, 0x11, word & 0xFFFFFFFF)
    block.ring_write(hop, 0x12, word >> 32)
    block.ring_write(hop, 0x13, 1, time)


class BucketWriteTest(unittest.TestCase):
    def block(self):
        return block_with({(1, 1): (0, 0, ACTION_TARPIT), (1, 2): (0, 0, ACTION_DROP)})

    def test_moving_open_flows_to_a_drop_profile_returns_every_slot(self):
        block = self.block()
        bank = block.banks[1]
        for bucket in range(1, 257):
            time = 100 * bucket
            write_bucket(block, 1, bucket, 1, time=time if block.started else None)
            block.push(make((bucket << 2) | 1, 100, bucket, 0), time + 10)
            write_bucket(block, 1, bucket, 2, time=time + 60)
        block.run_to(100 * 257 + 2000)
        self.assertEqual(bank.free_count(), 256)
        self.assertFalse(any(entry.valid for entry in bank.entries if entry is not None))
        write_bucket(block, 1, 450, 1, time=100 * 257 + 2001)
        block.push(make((450 << 2) | 1, 100, 450, 0), 100 * 257 + 2010)
        block.finish()
        self.assertTrue(all(outcome(block, index) == (TARPIT, 0, 1) for index in range(257)))
        self.assertEqual(bank.free_count(), 255)
        self.assertEqual((bank.buckets[256].flag, bank.buckets[256].profile), (0, 2))

    def test_an_old_copy_gives_no_slot(self):
        block = self.block()
        bank = block.banks[1]
        for bucket in (10, 20):
            write_bucket(block, 1, bucket, 1)
        first, second = (10 << 2) | 1, (20 << 2) | 1
        block.push(make(first, 100, 0x1000, 0x2000), 0)
        block.run_to(100)
        copy = (bank.buckets[10].flag, bank.buckets[10].slot)
        self.assertEqual(copy, (1, 0))
        block.push(make(first, 60, 0x1064, 0x2000, FLAG_RST | 0x10), 100)
        block.push(make(second, 100, 0x3000, 0x4000), 400)
        block.run_to(500)
        self.assertEqual((bank.buckets[20].flag, bank.buckets[20].slot), (1, 0))
        write_bucket(block, 1, 10, 1, *copy, time=501)
        block.run_to(600)
        self.assertEqual((bank.buckets[10].flag, bank.buckets[10].slot), (0, 0))
        block.push(make(first, 100, 0x5000, 0x6000), 600)
        block.push(make(second, 100, 0x3100, 0x4100), 700)
        block.finish()
        jobs = [bank.responses[index].job for index in range(5)]
        self.assertEqual(outcome(block, 1), (TARPIT, 3, 0))
        self.assertEqual(jobs[3], (0x5000, 0x6000, 0x400))
        self.assertEqual(jobs[4], (0x3000, 0x4000, 0x400))
        self.assertEqual((bank.buckets[10].flag, bank.buckets[10].slot), (1, 1))
        self.assertEqual(bank.entries[0].bucket, 20)
        self.assertEqual(bank.free_count(), 254)

    def test_a_write_never_sets_a_flag_or_a_slot(self):
        block = self.block()
        bank = block.banks[1]
        write_bucket(block, 1, 7, 1, flag=1, slot=9)
        self.assertEqual((bank.buckets[7].flag, bank.buckets[7].slot), (0, 0))
        block.push(make((7 << 2) | 1, 100, 1, 2), 0)
        block.finish()
        self.assertEqual(outcome(block, 0), (TARPIT, 0, 1))
        self.assertEqual((bank.buckets[7].flag, bank.buckets[7].slot), (1, 0))

    def test_a_slot_that_rst_or_the_retry_limit_ended_is_released_once(self):
        for flags, sequence in ((FLAG_RST | 0x10, 0x77), (0x10, 0x10)):
            for gap in range(0, 12):
                block = self.block()
                block.apply_config([("W", 2, 1, 0)])
                bank = block.banks[1]
                write_bucket(block, 1, 3, 1)
                write_bucket(block, 1, 4, 1)
                block.push(make((3 << 2) | 1, 100, 0x10, 0x20), 0)
                block.push(make((3 << 2) | 1, 100, sequence, 0x21, flags), 40)
                write_bucket(block, 1, 3, 2, time=40 + 3 + 1 + gap)
                block.push(make((4 << 2) | 1, 100, 0x30, 0x40), 80)
                block.finish()
                self.assertEqual(outcome(block, 1)[:2], (TARPIT, 3), f"gap {gap}")
                self.assertEqual(bank.free_count(), 255, f"gap {gap}")
                self.assertEqual((bank.buckets[4].flag, bank.buckets[4].slot), (1, 0))
                self.assertTrue(bank.entries[0].valid)

    def test_a_write_before_rst_ends_the_entry_and_rst_is_dropped(self):
        block = self.block()
        bank = block.banks[1]
        write_bucket(block, 1, 3, 1)
        block.push(make((3 << 2) | 1, 100, 0x10, 0x20), 0)
        write_bucket(block, 1, 3, 1, time=42)
        block.push(make((3 << 2) | 1, 100, 0x77, 0x21, FLAG_RST | 0x10), 40)
        block.finish()
        self.assertEqual(outcome(block, 1), (DROP, 0, 0))
        self.assertEqual(bank.free_count(), 256)

    def test_packets_wait_for_the_end(self):
        block = self.block()
        bank = block.banks[1]
        for bucket in (3, 4):
            write_bucket(block, 1, bucket, 1)
        block.push(make((3 << 2) | 1, 100, 0x10, 0x20), 0)
        block.push(make((4 << 2) | 1, 100, 0x30, 0x40), 10)
        write_bucket(block, 1, 3, 2, time=60)
        block.push(make((4 << 2) | 1, 100, 0x31, 0x40), 58)
        block.push(make((4 << 2) | 1, 100, 0x32, 0x40), 62)
        block.finish()
        self.assertEqual(outcome(block, 2), (TARPIT, 1, 0))
        self.assertEqual(outcome(block, 3), (TARPIT, 0, 1))
        self.assertEqual(bank.free_count(), 255)


if __name__ == "__main__":
    unittest.main()
