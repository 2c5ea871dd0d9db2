# TCP flows and their packets as the parser and the packet buffer see them

from checksum import ipv4_checksum, tcp_checksum_from_sums, word_sum
from frl_model import FLAG_ACK, MASK32, Packet


def mac_address(random):
    first = (random.randrange(256) & 0xFC) | 0x02
    return bytes([first]) + random.randbytes(5)


def public_address(random):
    while True:
        first = random.randrange(1, 224)
        if first not in (10, 100, 127, 169, 172, 192):
            return bytes([first]) + random.randbytes(3)


class Flow:
    """One TCP connection from a peer towards a protected server."""

    def __init__(self, random, index):
        self.random = random
        self.index = index
        self.peer_mac = mac_address(random)
        self.server_mac = mac_address(random)
        self.peer_address = public_address(random)
        self.server_address = public_address(random)
        self.peer_port = random.randrange(1024, 65536)
        self.server_port = random.choice([80, 443, 443, 8080, 25, 22])
        self.ttl = random.choice([47, 52, 56, 60, 64, 113, 116, 128])
        self.tos = random.choice([0x00, 0x00, 0x00, 0x10, 0x28, 0xB8])
        self.identification = random.randrange(65536)
        self.dont_fragment = random.random() < 0.85
        self.seq = random.getrandbits(32)
        self.ack = random.getrandbits(32)
        self.window = random.choice([502, 1024, 8192, 29200, 64240, 65535])

    def packet(self, payload=None, flags=FLAG_ACK, seq=None, ack=None, length=None,
               window=None, arrival=0, reserved=0, advance=True):
        """A packet of this flow; seq advances by the payload unless told otherwise."""
        random = self.random
        if payload is None:
            payload = random.choice([0, 0, 64, 200, 512, 1024, 1448, 1460])
        seq = self.seq if seq is None else seq
        ack = self.ack if ack is None else ack
        window = self.window if window is None else window
        header, frame_length = self.header(payload, flags, seq, ack, window)
        if advance:
            self.seq = (seq + payload + (1 if flags & 0x03 else 0)) & MASK32
        return Packet(flow=self.index, length=frame_length if length is None else length,
                      seq=seq, ack=ack, flags=flags, window=window, arrival=arrival,
                      reserved=reserved, header=header)

    def header(self, payload_length, flags, seq, ack, window):
        random = self.random
        total_length = 40 + payload_length
        self.identification = (self.identification + 1) & 0xFFFF

        ip = bytearray(20)
        ip[0] = 0x45
        ip[1] = self.tos
        ip[2:4] = total_length.to_bytes(2, "big")
        ip[4:6] = self.identification.to_bytes(2, "big")
        ip[6:8] = (0x4000 if self.dont_fragment else 0).to_bytes(2, "big")
        ip[8] = self.ttl
        ip[9] = 6
        ip[12:16] = self.peer_address
        ip[16:20] = self.server_address
        ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

        tcp = bytearray(20)
        tcp[0:2] = self.peer_port.to_bytes(2, "big")
        tcp[2:4] = self.server_port.to_bytes(2, "big")
        tcp[4:8] = seq.to_bytes(4, "big")
        tcp[8:12] = ack.to_bytes(4, "big")
        tcp[12] = 0x50
        tcp[13] = flags & 0xFF
        tcp[14:16] = window.to_bytes(2, "big")

        # The checksum covers the whole payload, of which only the first ten
        # bytes reach the block, so we invent all of it.
        payload = random.randbytes(payload_length)
        checksum = tcp_checksum_from_sums(self.peer_address, self.server_address, tcp,
                                          word_sum(payload), payload_length)
        tcp[16:18] = checksum.to_bytes(2, "big")

        ethernet = self.server_mac + self.peer_mac + b"\x08\x00"
        frame = bytes(ethernet) + bytes(ip) + bytes(tcp) + payload[:10]
        frame = frame + bytes(64 - len(frame))
        return frame, max(60, 14 + total_length)

