"""Host command packet layout and codes."""

import struct

COMMAND_PORT = 7400
BROADCAST_PORT = 7401

MAGIC = 0x5741
VERSION = 1
HEADER = struct.Struct(">HBBHHIHH")
HEADER_BYTES = HEADER.size

RESPONSE_FLAG = 0x80

COMMANDS = {
    "ping": 0x00,
    "write": 0x01,
    "read": 0x02,
    "status": 0x03,
    "capture": 0x04,
    "trace-read": 0x05,
}
TRACE_DATA = 0x86
BROADCAST = 0x87
COMMAND_NAMES = {code: name for name, code in COMMANDS.items()}
COMMAND_NAMES[TRACE_DATA] = "trace-data"
COMMAND_NAMES[BROADCAST] = "broadcast"

STATUS_CODES = {
    "ok": 0,
    "refused-busy": 1,
    "bad-address": 2,
    "bad-length": 3,
    "bad-session": 4,
    "bad-sequence": 5,
    "engine-in-reset": 6,
    "engine-error": 7,
    "bad-command": 8,
}
STATUS_NAMES = {code: name for name, code in STATUS_CODES.items()}

# Sizes
SEQUENCE_MODULUS = 1 << 32
SESSION_MODULUS = 1 << 16
MAX_WORDS = 128
TRACE_PACKET_BYTES = 1024
TRACE_PACKETS = 65536
CHANNELS = 4

# Register bus regions and their depth in 64-bit words
REGION_REGISTERS = 0
REGION_DESCRIPTORS = 1
REGION_WAVEFORM = 2
REGION_GLOBAL = 3
REGION_WORDS = {
    REGION_REGISTERS: 256,
    REGION_DESCRIPTORS: 1024,
    REGION_WAVEFORM: 6144,
    REGION_GLOBAL: 256,
}

TRACE_REGISTER = (REGION_GLOBAL << 16) | 0x02
TRACE_ENABLE = 1 << 8

# Status block
STATUS_BLOCK = struct.Struct(">HHIIIHHIII")
FLAG_REFERENCE_LOST = 1 << 0
FLAG_ENGINE_RESET = 1 << 1
FLAG_CAPTURE_RUNNING = 1 << 2
FLAG_CAPTURE_FULL = 1 << 3
FLAG_BURST_ACTIVE = 1 << 4
FLAG_CHANNEL_RUNNING_SHIFT = 8
FLAG_CAPTURE_CHANNEL_SHIFT = 12

STATE_PAYLOAD = struct.Struct(">HHI")
RESULT_PREFIX = struct.Struct(">HHI")
ACCESS_PAYLOAD = struct.Struct(">IHH")
CAPTURE_PAYLOAD = struct.Struct(">BBH")
TRACE_REQUEST = struct.Struct(">II")


def pack(command, session, sequence, payload=b"", status=0):
    header = HEADER.pack(MAGIC, VERSION, command, session, status,
                         sequence, len(payload), 0)
    return header + payload


def unpack(frame):
    magic, version, command, session, status, sequence, length, _ = \
        HEADER.unpack_from(frame)
    return {
        "magic": magic,
        "version": version,
        "command": command,
        "session": session,
        "status": status,
        "sequence": sequence,
        "length": length,
        "payload": frame[HEADER_BYTES:],
    }


def word_address(channel, region, offset):
    return (channel << 18) | (region << 16) | offset
