#!/usr/bin/env python3
"""Runs host protocol case files against the loader reference."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model", "host"))

import host_protocol as hp  # noqa: E402
from loader import Loader  # noqa: E402


class CaseError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"not a number: {text}")


def split_fields(tokens):
    fields = {}
    for token in tokens:
        if "=" not in token:
            raise CaseError(f"expected key=value, got {token}")
        key, value = token.split("=", 1)
        if key in fields:
            raise CaseError(f"{key} given twice")
        fields[key] = value
    return fields


def take(fields, key, default=None):
    if key in fields:
        return fields.pop(key)
    if default is None:
        raise CaseError(f"missing {key}=")
    return default


# Request frames

def build_request(fields):
    name = take(fields, "command")
    if name not in hp.COMMANDS:
        raise CaseError(f"unknown command {name}")
    code = number(take(fields, "code", str(hp.COMMANDS[name])))
    session = number(take(fields, "session"))
    sequence = number(take(fields, "sequence"))

    payload = b""
    if name == "write":
        address = number(take(fields, "address"))
        if "data" in fields:
            words = [number(word) for word in take(fields, "data").split(",")]
        else:
            count = number(take(fields, "words", "1"))
            words = [0x1000 + address + index for index in range(count)]
        count = number(take(fields, "count", str(len(words))))
        payload = hp.ACCESS_PAYLOAD.pack(address, count, 0)
        payload += b"".join(word.to_bytes(8, "big") for word in words)
    elif name == "read":
        address = number(take(fields, "address"))
        count = number(take(fields, "count", "1"))
        payload = hp.ACCESS_PAYLOAD.pack(address, count, 0)
    elif name == "capture":
        actions = {"stop": 0, "start": 1}
        action = take(fields, "action")
        action = actions[action] if action in actions else number(action)
        channel = number(take(fields, "channel", "0"))
        payload = hp.CAPTURE_PAYLOAD.pack(action, channel, 0)
    elif name == "trace-read":
        first = number(take(fields, "first"))
        count = number(take(fields, "count"))
        payload = hp.TRACE_REQUEST.pack(first, count)

    payload += bytes(number(take(fields, "pad", "0")))
    length = number(take(fields, "length", str(len(payload))))
    magic = number(take(fields, "magic", str(hp.MAGIC)))
    version = number(take(fields, "version", str(hp.VERSION)))
    frame = hp.HEADER.pack(magic, version, code, session, 0, sequence,
                           length, 0) + payload
    if "truncate" in fields:
        frame = frame[:number(take(fields, "truncate"))]
    if fields:
        raise CaseError(f"unused fields: {' '.join(sorted(fields))}")
    return frame


# Response checks

def state_fields(frame):
    command = frame["command"]
    payload = frame["payload"]
    if command in (hp.COMMANDS["status"] | hp.RESPONSE_FLAG, hp.BROADCAST):
        block = hp.STATUS_BLOCK.unpack(payload)
        session, flags, next_number, captured, burst_next, loss_count, \
            dropped, broadcast_number, _, _ = block
        return {
            "current-session": session,
            "next": next_number,
            "reference": "lost" if flags & hp.FLAG_REFERENCE_LOST else "locked",
            "engine-reset": "yes" if flags & hp.FLAG_ENGINE_RESET else "no",
            "capture": "running" if flags & hp.FLAG_CAPTURE_RUNNING else "idle",
            "burst": "active" if flags & hp.FLAG_BURST_ACTIVE else "idle",
            "captured": captured,
            "burst-next": burst_next,
            "loss-count": loss_count,
            "dropped": dropped,
            "broadcast-number": broadcast_number,
        }
    refusal = frame["status"] in (hp.STATUS_CODES["bad-session"],
                                  hp.STATUS_CODES["bad-sequence"])
    ping = command == hp.COMMANDS["ping"] | hp.RESPONSE_FLAG
    if len(payload) == hp.STATE_PAYLOAD.size and (refusal or ping):
        session, _, next_number = hp.STATE_PAYLOAD.unpack(payload)
        return {"current-session": session, "next": next_number}
    return {}


def result_fields(frame):
    command = frame["command"] & ~hp.RESPONSE_FLAG
    payload = frame["payload"]
    fields = {}
    if command in (hp.COMMANDS["write"], hp.COMMANDS["read"]) and \
            len(payload) >= hp.RESULT_PREFIX.size:
        done, _, _ = hp.RESULT_PREFIX.unpack_from(payload)
        fields["done"] = done
        data = payload[hp.RESULT_PREFIX.size:]
        fields["data"] = [int.from_bytes(data[i:i + 8], "big")
                          for i in range(0, len(data), 8)]
    if command == hp.COMMANDS["trace-read"] and \
            len(payload) == hp.TRACE_REQUEST.size:
        fields["first"], fields["count"] = hp.TRACE_REQUEST.unpack(payload)
    return fields


def check_response(loader, response, fields):
    if response is None:
        raise CaseError("no response to check")
    frame = hp.unpack(response)
    actual = {
        "command": hp.COMMAND_NAMES.get(frame["command"] & ~hp.RESPONSE_FLAG
                                        if frame["command"] != hp.BROADCAST
                                        else frame["command"], "unknown"),
        "status": hp.STATUS_NAMES.get(frame["status"], "unknown"),
        "session": frame["session"],
        "sequence": frame["sequence"],
        "executed": "yes" if loader.last_executed else "no",
        "replayed": "yes" if loader.last_replayed else "no",
    }
    actual.update(state_fields(frame))
    actual.update(result_fields(frame))

    for key, wanted in fields.items():
        if key not in actual:
            raise CaseError(f"response has no {key}")
        value = actual[key]
        if key == "data":
            wanted_value = [number(word) for word in wanted.split(",")]
        elif isinstance(value, int):
            wanted_value = number(wanted)
        else:
            wanted_value = wanted
        if value != wanted_value:
            raise CaseError(f"{key}: expected {wanted}, got {value}")


def check_trace(frames, fields):
    numbers = []
    end = "none"
    for raw in frames:
        frame = hp.unpack(raw)
        if frame["command"] != hp.TRACE_DATA:
            continue
        number_sent, _ = hp.TRACE_REQUEST.unpack_from(frame["payload"])
        if frame["length"] == hp.TRACE_REQUEST.size:
            end = hp.STATUS_NAMES[frame["status"]]
            end_at = number_sent
        else:
            numbers.append(number_sent)

    wanted = take(fields, "packets")
    if wanted == "none":
        wanted_numbers = []
    else:
        low, _, high = wanted.partition("-")
        wanted_numbers = list(range(number(low), number(high or low) + 1))
    if numbers != wanted_numbers:
        shown = f"{numbers[0]}-{numbers[-1]}" if numbers else "none"
        raise CaseError(f"packets: expected {wanted}, got {shown}")

    wanted_end = take(fields, "end", "none")
    if end != wanted_end:
        raise CaseError(f"end: expected {wanted_end}, got {end}")
    if "at" in fields and end != "none":
        wanted_at = number(take(fields, "at"))
        if end_at != wanted_at:
            raise CaseError(f"at: expected {wanted_at}, got {end_at}")
    if fields:
        raise CaseError(f"unused fields: {' '.join(sorted(fields))}")


# Case execution

def run_case(path):
    loader = Loader()
    response = None
    trace = []
    checks = 0

    with open(path) as handle:
        lines = handle.readlines()

    for line_number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        event, arguments = text[0], text[1:]
        try:
            if event == "reset":
                count = number(arguments[0]) if arguments else 1
                for _ in range(count):
                    loader.reset()
                response, trace = None, []

            elif event == "request":
                frames = loader.receive(build_request(split_fields(arguments)))
                response = frames[0] if frames else None
                trace = frames[1:]

            elif event == "expect":
                if arguments == ["none"]:
                    if response is not None:
                        raise CaseError("expected no response")
                else:
                    check_response(loader, response, split_fields(arguments))
                checks += 1

            elif event == "expect-trace":
                check_trace(trace, split_fields(arguments))
                checks += 1

            elif event == "expect-executions":
                if len(arguments) != 1:
                    raise CaseError("expect-executions takes one count")
                if loader.executions != number(arguments[0]):
                    raise CaseError(f"executions: expected {arguments[0]}, "
                                    f"got {loader.executions}")
                checks += 1

            elif event == "engine":
                fields = split_fields(arguments)
                if "running" in fields:
                    running = take(fields, "running")
                    channels = [] if running == "none" else \
                        [number(channel) for channel in running.split(",")]
                    loader.engine.running = [channel in channels
                                             for channel in range(hp.CHANNELS)]
                if "reset" in fields:
                    loader.engine.in_reset = take(fields, "reset") == "on"
                if "error" in fields:
                    loader.engine.error = take(fields, "error") == "on"
                if "reset-after" in fields:
                    loader.engine.reset_after = number(take(fields, "reset-after"))
                if fields:
                    raise CaseError(f"unused fields: {' '.join(sorted(fields))}")

            elif event == "reference":
                if arguments not in (["lost"], ["locked"]):
                    raise CaseError("reference takes lost or locked")
                loader.set_reference(arguments[0] == "lost")

            elif event == "capture-progress":
                loader.capture_progress(number(arguments[0]))

            elif event == "transmit":
                trace = loader.transmit(number(arguments[0]))

            elif event == "broadcast":
                response, trace = loader.broadcast(), []

            else:
                raise CaseError(f"unknown event {event}")

        except (CaseError, IndexError, KeyError, ValueError) as error:
            if isinstance(error, CaseError):
                message = str(error)
            else:
                message = f"malformed line ({type(error).__name__}: {error})"
            return f"{path}:{line_number}: {message}"

    if checks == 0:
        return f"{path}: no expectations"
    return None


def main(arguments):
    paths = []
    for argument in arguments or [os.path.join(HERE, "..", "cases", "host_protocol")]:
        if os.path.isdir(argument):
            paths += sorted(os.path.join(argument, name)
                            for name in os.listdir(argument)
                            if name.endswith(".case"))
        else:
            paths.append(argument)

    passed = failed = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            failure = run_case(path)
        except OSError as error:
            failure = f"{path}: {error}"
        except Exception as error:
            failure = f"{path}: crashed with {type(error).__name__}: {error}"
        if failure:
            failed += 1
            print(f"FAIL {name}: {failure}")
        else:
            passed += 1
            print(f"PASS {name}")

    if passed + failed == 0:
        print("no case files found")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
