"""Reference of the loader's command acceptance, register bus and trace burst."""

import host_protocol as hp


class Engine:
    def __init__(self):
        self.memory = {}
        self.running = [False] * hp.CHANNELS
        self.in_reset = False
        self.error = False
        self.reset_after = None

    def access(self, address, value=None):
        if self.in_reset:
            return "engine-in-reset", None
        if self.error:
            return "engine-error", None

        channel = (address >> 18) & 3
        region = (address >> 16) & 3
        memory_region = region in (hp.REGION_DESCRIPTORS, hp.REGION_WAVEFORM)
        if memory_region and self.running[channel]:
            return "refused-busy", None

        if value is None:
            result = self.memory.get(address, 0)
        else:
            self.memory[address] = value
            result = value

        # Stand-in for an engine reset that lands in the middle of a command
        if self.reset_after is not None:
            self.reset_after -= 1
            if self.reset_after == 0:
                self.in_reset = True
                self.reset_after = None
        return "ok", result


class Loader:
    def __init__(self):
        # Loaded at configuration and never cleared by the host-port reset
        self.session_counter = 0

        self.engine = Engine()
        self.reference_lost = False
        self.loss_count = 0
        self.uptime_ms = 0
        self.executions = 0
        self.reset()

    def reset(self):
        self.session_counter = (self.session_counter + 1) % hp.SESSION_MODULUS
        if self.session_counter == 0:
            self.session_counter = 1
        self.session = self.session_counter
        self.next = 0
        self.saved = None
        self.saved_command = None

        self.dropped = 0
        self.broadcast_number = 0
        self.capture_running = False
        self.capture_channel = 0
        self.captured = 0
        self.burst = None
        self.last_executed = False
        self.last_replayed = False

    # Frame acceptance

    def receive(self, frame):
        self.last_executed = False
        self.last_replayed = False
        self.sent_trace = []

        if len(frame) < hp.HEADER_BYTES:
            self.dropped += 1
            return []
        request = hp.unpack(frame)
        if request["magic"] != hp.MAGIC or request["version"] != hp.VERSION:
            self.dropped += 1
            return []

        command = request["command"]
        if command in (hp.COMMANDS["ping"], hp.COMMANDS["status"]):
            return [self.answer_unsequenced(request)]

        if request["session"] != self.session:
            return [self.refuse(request, "bad-session")]

        if request["sequence"] == self.next:
            response = self.execute(request)
            self.saved = response
            self.saved_command = command
            self.next = (self.next + 1) % hp.SEQUENCE_MODULUS
            self.executions += 1
            self.last_executed = True
            return [response] + self.sent_trace

        previous = (self.next - 1) % hp.SEQUENCE_MODULUS
        if (self.saved is not None and request["sequence"] == previous
                and command == self.saved_command):
            self.last_replayed = True
            return [self.saved]

        return [self.refuse(request, "bad-sequence")]

    def respond(self, request, status, payload=b""):
        return hp.pack(request["command"] | hp.RESPONSE_FLAG,
                       request["session"], request["sequence"], payload,
                       hp.STATUS_CODES[status])

    def refuse(self, request, status):
        payload = hp.STATE_PAYLOAD.pack(self.session, 0, self.next)
        return self.respond(request, status, payload)

    def answer_unsequenced(self, request):
        if request["length"] != 0 or len(request["payload"]) != 0:
            return self.respond(request, "bad-length")
        if request["command"] == hp.COMMANDS["ping"]:
            payload = hp.STATE_PAYLOAD.pack(self.session, 0, self.next)
        else:
            payload = self.status_block()
        return self.respond(request, "ok", payload)

    # Execution

    def execute(self, request):
        handlers = {
            hp.COMMANDS["write"]: self.execute_write,
            hp.COMMANDS["read"]: self.execute_read,
            hp.COMMANDS["capture"]: self.execute_capture,
            hp.COMMANDS["trace-read"]: self.execute_trace_read,
        }
        handler = handlers.get(request["command"])
        if handler is None:
            return self.respond(request, "bad-command")
        if request["length"] != len(request["payload"]):
            if request["command"] in (hp.COMMANDS["write"], hp.COMMANDS["read"]):
                return self.refuse_access(request, "bad-length")
            return self.respond(request, "bad-length")
        return handler(request)

    def access_fields(self, request):
        payload = request["payload"]
        if len(payload) < hp.ACCESS_PAYLOAD.size:
            return None
        address, count, _ = hp.ACCESS_PAYLOAD.unpack_from(payload)
        return address, count

    def address_valid(self, address, count):
        if address >> 20:
            return False
        region = (address >> 16) & 3
        offset = address & 0xFFFF
        return offset + count <= hp.REGION_WORDS[region]

    # Write and read answers always carry the count of words moved
    def refuse_access(self, request, status):
        return self.respond(request, status, hp.RESULT_PREFIX.pack(0, 0, 0))

    def execute_write(self, request):
        fields = self.access_fields(request)
        if fields is None:
            return self.refuse_access(request, "bad-length")
        address, count = fields
        words = request["payload"][hp.ACCESS_PAYLOAD.size:]
        if not 1 <= count <= hp.MAX_WORDS or len(words) != 8 * count:
            return self.refuse_access(request, "bad-length")
        if not self.address_valid(address, count):
            return self.refuse_access(request, "bad-address")

        done = 0
        status = "ok"
        for index in range(count):
            value = int.from_bytes(words[8 * index:8 * index + 8], "big")
            status, _ = self.engine.access(address + index, value)
            if status != "ok":
                break
            done += 1
        return self.respond(request, status, hp.RESULT_PREFIX.pack(done, 0, 0))

    def execute_read(self, request):
        fields = self.access_fields(request)
        if fields is None or len(request["payload"]) != hp.ACCESS_PAYLOAD.size:
            return self.refuse_access(request, "bad-length")
        address, count = fields
        if not 1 <= count <= hp.MAX_WORDS:
            return self.refuse_access(request, "bad-length")
        if not self.address_valid(address, count):
            return self.refuse_access(request, "bad-address")

        data = b""
        status = "ok"
        for index in range(count):
            status, value = self.engine.access(address + index)
            if status != "ok":
                break
            data += value.to_bytes(8, "big")
        done = len(data) // 8
        return self.respond(request, status,
                            hp.RESULT_PREFIX.pack(done, 0, 0) + data)

    def execute_capture(self, request):
        if len(request["payload"]) != hp.CAPTURE_PAYLOAD.size:
            return self.respond(request, "bad-length")
        action, channel, _ = hp.CAPTURE_PAYLOAD.unpack(request["payload"])
        if action not in (0, 1):
            return self.respond(request, "bad-command")
        if channel >= hp.CHANNELS:
            return self.respond(request, "bad-address")

        # Stop halts the SDRAM writer even when the trace register write fails
        if action == 0:
            self.capture_running = False
            status, _ = self.engine.access(hp.TRACE_REGISTER, channel)
            return self.respond(request, status)

        if self.capture_running:
            return self.respond(request, "refused-busy")
        status, _ = self.engine.access(hp.TRACE_REGISTER,
                                       hp.TRACE_ENABLE | channel)
        if status != "ok":
            return self.respond(request, status)
        self.capture_running = True
        self.capture_channel = channel
        self.captured = 0

        # Capture owns the SDRAM, so a burst still running is cut short
        if self.burst is not None:
            self.sent_trace.append(self.trace_end("refused-busy"))
            self.burst = None
        return self.respond(request, "ok")

    def execute_trace_read(self, request):
        if len(request["payload"]) != hp.TRACE_REQUEST.size:
            return self.respond(request, "bad-length")
        first, count = hp.TRACE_REQUEST.unpack(request["payload"])
        if count == 0:
            return self.respond(request, "bad-length")
        if first + count > hp.TRACE_PACKETS:
            return self.respond(request, "bad-address")
        if self.burst is not None:
            return self.respond(request, "refused-busy")
        if self.capture_running and first + count > self.captured:
            return self.respond(request, "refused-busy")

        self.burst = {
            "session": request["session"],
            "sequence": request["sequence"],
            "next": first,
            "end": first + count,
        }
        return self.respond(request, "ok", request["payload"])

    # Trace burst

    def trace_end(self, status):
        payload = hp.TRACE_REQUEST.pack(self.burst["next"], 0)
        return hp.pack(hp.TRACE_DATA, self.burst["session"],
                       self.burst["sequence"], payload,
                       hp.STATUS_CODES[status])

    def transmit(self, limit):
        frames = []
        while self.burst is not None and len(frames) < limit:
            number = self.burst["next"]
            data = bytes((number + index) & 0xFF
                         for index in range(hp.TRACE_PACKET_BYTES))
            payload = hp.TRACE_REQUEST.pack(number, 0) + data
            frames.append(hp.pack(hp.TRACE_DATA, self.burst["session"],
                                  self.burst["sequence"], payload))
            self.burst["next"] += 1
            if self.burst["next"] == self.burst["end"]:
                frames.append(self.trace_end("ok"))
                self.burst = None
        return frames

    def capture_progress(self, packets):
        if not self.capture_running:
            return
        self.captured = max(self.captured, min(packets, hp.TRACE_PACKETS))
        if self.captured == hp.TRACE_PACKETS:
            self.capture_running = False

    # Status

    def status_block(self):
        flags = 0
        if self.reference_lost:
            flags |= hp.FLAG_REFERENCE_LOST
        if self.engine.in_reset:
            flags |= hp.FLAG_ENGINE_RESET
        if self.capture_running:
            flags |= hp.FLAG_CAPTURE_RUNNING
        if self.captured == hp.TRACE_PACKETS:
            flags |= hp.FLAG_CAPTURE_FULL
        if self.burst is not None:
            flags |= hp.FLAG_BURST_ACTIVE
        for channel, running in enumerate(self.engine.running):
            if running:
                flags |= 1 << (hp.FLAG_CHANNEL_RUNNING_SHIFT + channel)
        flags |= self.capture_channel << hp.FLAG_CAPTURE_CHANNEL_SHIFT

        burst_next = self.burst["next"] if self.burst is not None else 0
        return hp.STATUS_BLOCK.pack(
            self.session, flags, self.next, self.captured, burst_next,
            self.loss_count, self.dropped, self.broadcast_number,
            self.uptime_ms, 0)

    def broadcast(self):
        frame = hp.pack(hp.BROADCAST, self.session, self.broadcast_number,
                        self.status_block())
        self.broadcast_number = (self.broadcast_number + 1) % hp.SEQUENCE_MODULUS
        return frame

    def set_reference(self, lost):
        if lost and not self.reference_lost:
            self.loss_count = (self.loss_count + 1) & 0xFFFF
        self.reference_lost = lost
