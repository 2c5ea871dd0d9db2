# One's complement arithmetic for the IPv4 and TCP checksums

from array import array
import sys


def add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def negate(value):
    return ~value & 0xFFFF


def word_sum(data):
    """One's complement sum of a byte string read as big-endian 16-bit words."""
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    words = array("H", bytes(data))
    if sys.byteorder == "little":
        words.byteswap()
    total = sum(words)
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fold(values):
    total = 0
    for value in values:
        total = add(total, value)
    return total


def finish(total):
    """Checksum field for a one's complement sum, 0x0000 when the sum is 0xFFFF."""
    return negate(total)


# IPv4 header

def ipv4_checksum(header):
    """Checksum of a 20-byte IPv4 header, computed from scratch."""
    cleared = bytes(header[:10]) + b"\x00\x00" + bytes(header[12:20])
    return finish(word_sum(cleared))


def ipv4_verifies(header):
    return word_sum(bytes(header[:20])) == 0xFFFF


def rfc1624_update(checksum, old_words, new_words):
    """RFC 1624 equation 3: HC' = ~(~HC + ~m + m'), over every changed word."""
    total = negate(checksum)
    for old, new in zip(old_words, new_words):
        total = add(total, negate(old))
        total = add(total, new)
    return negate(total)


# TCP segment

def pseudo_header_sum(source, destination, tcp_length):
    return fold([
        word_sum(source),
        word_sum(destination),
        6,
        tcp_length & 0xFFFF,
    ])


def tcp_checksum(source, destination, segment):
    """Checksum of a whole TCP segment whose checksum field holds anything."""
    cleared = bytes(segment[:16]) + b"\x00\x00" + bytes(segment[18:])
    total = add(pseudo_header_sum(source, destination, len(segment)), word_sum(cleared))
    return finish(total)


def tcp_checksum_from_sums(source, destination, header, payload_total, payload_length):
    """Checksum of a segment given its 20-byte header and the sum of its payload."""
    cleared = bytes(header[:16]) + b"\x00\x00" + bytes(header[18:20])
    total = pseudo_header_sum(source, destination, 20 + payload_length)
    total = add(total, word_sum(cleared))
    total = add(total, payload_total)
    return finish(total)


def recover_payload_sum(received_checksum, source, destination, header, tcp_length):
    """Sum of the payload that the block never sees, from the received checksum.

    The received checksum makes the whole segment sum to 0xFFFF, so the payload's
    sum is what is left once the pseudo-header and the known header words are
    taken out of ~checksum.
    """
    cleared = bytes(header[:16]) + b"\x00\x00" + bytes(header[18:20])
    known = add(pseudo_header_sum(source, destination, tcp_length), word_sum(cleared))
    return add(negate(received_checksum), negate(known))


def tcp_incremental(received_checksum, old_source, old_destination, old_header, old_tcp_length,
                    new_source, new_destination, new_header):
    """New ACK checksum as an update of the received one.

    We remove the recovered payload sum and every old word and add the new
    words, then write 0x0000 for a sum of 0xFFFF as the from-scratch rule does.
    """
    payload = recover_payload_sum(received_checksum, old_source, old_destination, old_header,
                                  old_tcp_length)
    cleared_old = bytes(old_header[:16]) + b"\x00\x00" + bytes(old_header[18:20])
    cleared_new = bytes(new_header[:16]) + b"\x00\x00" + bytes(new_header[18:20])
    total = negate(received_checksum)
    total = add(total, negate(payload))
    total = add(total, negate(pseudo_header_sum(old_source, old_destination, old_tcp_length)))
    total = add(total, negate(word_sum(cleared_old)))
    total = add(total, pseudo_header_sum(new_source, new_destination, 20))
    total = add(total, word_sum(cleared_new))
    if total == 0:
        total = 0xFFFF
    return finish(total)


def tcp_verifies(source, destination, segment):
    total = add(pseudo_header_sum(source, destination, len(segment)), word_sum(segment))
    return total == 0xFFFF
