# Alyara-CFE test frames

import zlib

VLAN_ETHERTYPE = 0x8100
AVTP_ETHERTYPE = 0x22F0
CVF_SUBTYPE = 0x03
DEFAULT_FORMAT = 0x0201
MINIMUM_FRAME = 64

DEFAULT_DESTINATION = bytes.fromhex("91e0f0000e80")
DEFAULT_SOURCE = bytes.fromhex("020000a10001")


def ramp(start, length):
    return bytes((start + index) & 0xFF for index in range(length))


def payload_bytes(description):
    # Accept a hex string or a ramp description
    if isinstance(description, str):
        return bytes.fromhex(description)
    if isinstance(description, dict) and set(description) == {"ramp", "length"}:
        return ramp(int(description["ramp"]), int(description["length"]))
    raise ValueError(f"payload must be a hex string or {{ramp, length}}, not {description!r}")


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def avtp_header(stream_id, seq, length, *, tv=True, ptime=0, format_code=DEFAULT_FORMAT,
                subtype=CVF_SUBTYPE, sv=True):
    header = bytearray(24)
    header[0] = subtype
    header[1] = (0x80 if sv else 0) | (0x01 if tv else 0)
    header[2] = seq & 0xFF
    header[4:12] = stream_id.to_bytes(8, "big")
    header[12:16] = (ptime & 0xFFFFFFFF).to_bytes(4, "big")
    header[16] = (format_code >> 8) & 0xFF
    header[17] = format_code & 0xFF
    header[20:22] = (length & 0xFFFF).to_bytes(2, "big")
    return bytes(header)


def build_frame(stream_id, seq, payload, *, tv=True, ptime=0, format_code=DEFAULT_FORMAT,
                vlan=None, second_vlan=None, ethertype=AVTP_ETHERTYPE, subtype=CVF_SUBTYPE,
                sv=True, stream_data_length=None, pad_to=MINIMUM_FRAME, pad_byte=0,
                cut=None, bad_fcs=False, destination=DEFAULT_DESTINATION,
                source=DEFAULT_SOURCE):
    if stream_data_length is None:
        stream_data_length = len(payload)

    # Assemble Ethernet and VLAN header
    frame = bytearray(destination + source)
    for tag in (vlan, second_vlan):
        if tag is not None:
            frame += VLAN_ETHERTYPE.to_bytes(2, "big") + (tag & 0xFFFF).to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")

    # Append AVTP header and payload
    frame += avtp_header(stream_id, seq, stream_data_length, tv=tv, ptime=ptime,
                         format_code=format_code, subtype=subtype, sv=sv)
    frame += payload

    # Pad to the requested length before the FCS
    if len(frame) < pad_to - 4:
        frame += bytes([pad_byte]) * (pad_to - 4 - len(frame))

    # Cut a fragment short, then close it with its own FCS
    if cut is not None:
        del frame[cut:]

    check = bytearray(fcs(bytes(frame)))
    if bad_fcs:
        check[0] ^= 0x01
    return bytes(frame + check)
