import struct
import zlib

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b"\xff" * 6
MIN_FRAME = 60


def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip_bytes(text):
    return bytes(int(part) for part in text.split("."))


def port_mac(k):
    return bytes([0x02, 0x4C, 0x42, 0x00, 0x00, k])


def port_ip(k):
    return bytes([192, 168, 10, 10 + k])


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet_frame(dst, src, ethertype, payload):
    body = dst + src + struct.pack(">H", ethertype) + payload
    if len(body) < MIN_FRAME:
        body += bytes(MIN_FRAME - len(body))
    return body + fcs(body)


def ipv4_header(src_ip, dst_ip, payload_length):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + payload_length, 0, 0x4000,
                                   64, 17, 0, src_ip, dst_ip))
    struct.pack_into(">H", header, 10, ip_checksum(header))
    return bytes(header)


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload):
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_IPV4, ipv4_header(src_ip, dst_ip, len(udp)) + udp)


def arp_payload(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation,
                       sender_mac, sender_ip, target_mac, target_ip)


def arp_request(sender_mac, sender_ip, target_ip):
    payload = arp_payload(1, sender_mac, sender_ip, bytes(6), target_ip)
    return ethernet_frame(BROADCAST, sender_mac, ETHERTYPE_ARP, payload)


class Datagram:
    def __init__(self, src_mac, src_ip, src_port, dst_port, payload):
        self.src_mac = src_mac
        self.src_ip = src_ip
        self.src_port = src_port
        self.dst_port = dst_port
        self.payload = payload


class ArpRequest:
    def __init__(self, sender_mac, sender_ip, target_ip):
        self.sender_mac = sender_mac
        self.sender_ip = sender_ip
        self.target_ip = target_ip


def parse_frame(frame, local_mac, local_ip):
    """Return a Datagram, an ArpRequest or None for a frame that the port drops."""
    if len(frame) < 64 or fcs(frame[:-4]) != frame[-4:]:
        return None
    dst = frame[0:6]
    ethertype = struct.unpack_from(">H", frame, 12)[0]
    body = frame[14:-4]

    if ethertype == ETHERTYPE_ARP:
        if dst not in (BROADCAST, local_mac) or len(body) < 28:
            return None
        htype, ptype, hlen, plen, operation = struct.unpack_from(">HHBBH", body, 0)
        sender_mac, sender_ip, _, target_ip = struct.unpack_from(">6s4s6s4s", body, 8)
        if (htype, ptype, hlen, plen, operation) != (1, ETHERTYPE_IPV4, 6, 4, 1) or target_ip != local_ip:
            return None
        return ArpRequest(sender_mac, sender_ip, target_ip)

    if ethertype != ETHERTYPE_IPV4 or dst != local_mac or len(body) < 28:
        return None
    header = body[:20]
    version_ihl, _, total_length, _, fragment, _, protocol = struct.unpack_from(">BBHHHBB", header, 0)
    if version_ihl != 0x45 or ip_checksum(header) != 0 or protocol != 17:
        return None
    if fragment & 0x3FFF or header[16:20] != local_ip or total_length > len(body) or total_length < 28:
        return None
    src_port, dst_port, udp_length = struct.unpack_from(">HHH", body, 20)
    if udp_length != total_length - 20:
        return None
    return Datagram(frame[6:12], header[12:16], src_port, dst_port, bytes(body[28:20 + udp_length]))
