# First frame after a pin reset

`resets` on seed 62 lost the frame that the bench sends in the first receive clock cycle after
an `rst_n` host reset, while seeds 61, 63 and 103 answered it (`runs/top-3.md`). The port was
right and the bench was wrong. The runs below are on commit c764801 and the bench changes after
it, Verilator 5.046, on a machine shared with other jobs.

## Cause

We reran seed 62 on a copy of the bench with prints on the receive side (not committed). At the
release of the pin reset the PHY model was in the middle of a frame that the network had queued
before the reset and that started on the wire during it. The old first-frame task then flushed
the PHY, which cut that frame after its first bytes, and queued the new frame with no gap. So the
new preamble followed the old frame's bytes with RX_DV high throughout:

```
PROBE 604112057 release 1: phy_in_frame 0 current 000101010111 queue 78 frames_cut 1 receive_rst_n 0
PROBE 604120427 rxc: rst 0 ptr 0 valid 1 err 0 data 02 mac 0
PROBE 604128427 rxc: rst 1 ptr 1 valid 1 err 0 data 00 mac 0
PROBE 604136427 rxc: rst 1 ptr 1 valid 1 err 0 data 57 mac 3
PROBE 604144426 rxc: rst 1 ptr 1 valid 1 err 0 data 55 mac 3
PROBE 604200423 rxc: rst 1 ptr 1 valid 1 err 0 data d5 mac 3
```

The symbol on the wire at the release is 0x57, a byte of the old frame's destination MAC. In its
first cycle out of reset the MAC saw a data byte (0x00) where a preamble byte must start a frame,
so it went to its wait state (3) until RX_DV falls. RX_DV never fell, and the whole new frame went
by as part of the old one. That is what the clocking document ("Resets") gives for the RGMII
receive side, where frames in flight at a reset are dropped, and what the host protocol document
("Processing and resets") gives, where frames being received are lost. No stage behind the MAC
ever saw the frame. On the same seed the command reset found the wire idle and its first frame
was answered. Seeds 61, 63 and 103 had no frame on the wire at the pin reset's release.

A real link cannot do this, because a frame ends with RX_DV low and the next one starts after an
inter-frame gap. The bench's flush made a cut without an end of carrier.

## Fix

The fix is in the bench, because the RTL does what the documents say. When a host reset starts
(the `rst_n` pin, the control register's bit 1 in `resets` and in `host_registers`), the bench's
network now loses everything it holds and cuts the frame on the wire at once, while the receive
side is in reset. The wire is idle at the release, and the first frame still goes onto the pins
in the first receive clock cycle after `host_rst_n` rises. The first-frame task now checks both:

| Check | Fails when |
|---|---|
| wire idle when the reset ends, so the first frame stands alone | a frame is on the wire at the release |
| first frame on the pins in the first receive clock cycle after the reset ends | its first symbol comes later than 10.5 ns after the release |
| first frame refused with bad-session and the new session at number 0 | unchanged |

The outcome at the boundary was not written down anywhere, so the interface document has a new
row in "Where requests meet": a frame whose start-of-frame delimiter reaches the pins after the
release is taken, and one whose delimiter came before is dropped up to the next cycle with RX_DV
low, together with anything that follows it without such a cycle. The receive side leaves its
reset two receive clock cycles after the host domain and the pins reach it three cycles late, so
a frame that starts after the release always finds it running.

To keep the case that seed 62 met by chance, `resets` has a new step. A command of the old session
starts on the pins 100 ns into a pin reset, so its delimiter is out 161 to 348 ns before the
release and the frame is still on the wire after it. It must get no answer within 100 µs, the
resend behind it must be refused with bad-session and the new session at number 0, and the next
command must execute.

## Before and after

| Run | Before (c764801) | After |
|---|---|---|
| `resets` seed 62 | 229 passed, 1 failed | 242 passed, 0 failed |
| `resets` seed 61 | pass | 238 passed, 0 failed |
| `resets` seed 139 | first frame not answered, then the watchdog | first frames answered, 2 other checks fail (below) |
| `make test-top` | | 35 passed, 0 failed |

The runs of seeds 139, 140 and 145 before the fix used the copy with prints, whose bench and RTL
are otherwise those of c764801.

Seed 62 on c764801:

```
host reset from rst_n: first frame answered 0, status 0, session 0, state 0000000000000000
FAIL host reset from rst_n: first frame refused with bad-session and the new session at number 0 at 754772057 ps
resets: 229 passed, 1 failed, simulated 3297.9 us
```

Seed 62 after the fix:

```
host reset from rst_n: first frame on the pins 6.871 ns after host_rst_n rose, its first byte at the MAC 23.999 ns after the receive side left reset
host reset from rst_n: first frame answered 1, status 4, session 1, state 0002000000000000
frame across a reset: delimiter on the pins 234.282 ns before host_rst_n rose
host reset by command: first frame answered 1, status 4, session 3, state 0004000000000000
monitor reset: first frame answered 1, status 4, session 4, state 0005000000000000
resets: 242 passed, 0 failed, simulated 3064.2 us
```

## Checks seen to fail

The new bench with the three flushes at the reset's start taken out, which is the old bench with
the new checks, fails on seed 62 at both host resets that met a frame on the wire. The extra step
moves the network's later draws, so here the command reset met one too:

```
FAIL host reset from rst_n: wire idle when the reset ends, so the first frame stands alone at 604112057 ps
FAIL host reset from rst_n: first frame refused with bad-session and the new session at number 0 at 754772057 ps
FAIL host reset by command: wire idle when the reset ends, so the first frame stands alone at 914240323 ps
FAIL host reset by command: first frame refused with bad-session and the new session at number 0 at 1064900323 ps
resets: 238 passed, 4 failed, simulated 3334.2 us
```

The new step was run on a copy of the RTL whose receive side does not take the host reset
(`receive_arst_n` from the receive clock monitor alone, built apart and not committed). There the
frame across the reset is taken whole and answered, and seed 62 fails:

```
FAIL host link: reply 82 session 2 number 1 status 4 matches no frame sent at 628509463 ps
FAIL frame across a reset: not answered within 100 us at 727243495 ps
resets: 240 passed, 2 failed, simulated 3064.2 us
```

## Seeds

The four rows of the `resets` case were run on the bench after the fix, 24 seeds on 2 jobs
(3,257 s wall, with other jobs loading the machine to 40 to 70). Every seed that reached them met
the first-frame checks at the pin, command and monitor resets (three first frames answered with
bad-session in the new session), and the frame across the reset's end was dropped and its resend
refused on all 24.

| Row | Seeds | Result |
|---|---|---|
| `resets` | 61 | pass |
| `resets_seeds` | 62, 63 | pass |
| `network_resets` (`+network=300`) | 103 | pass, 7,400.6 µs simulated |
| `resets_first_frame` (new) | 131 to 138, 141 to 144, 146, 147, 149, 150 | pass |
| `resets_first_frame` | 139, 140 | first frames pass, the forced accesses at the engine reset's end fail |
| `resets_first_frame` | 145 | first frames pass, `ARP requests answered (4 of 5)` fails |
| `resets_first_frame` | 148 | first frame at the pin reset and the frame across a reset pass, then `response to write 30080` fails and the watchdog ends the run |

None of the four misses is in the first-frame checks, and none was fixed here:

- Seeds 139 and 140 give `engine reset request ended: forced access refused busy`. The forced
  reads wait for the fall of the engine reset request, but the bench only starts waiting once the
  answer of the control write is in, and a network stall or a lost answer can hold it past the
  request and the engine's clearing, so the read is served. Seed 140 fails the same way on the
  bench before the fix. Seed 139 never got there before the fix, because it also lost its first
  frame at the pin reset (a frame on the wire at the release, as on seed 62) and then hit the
  watchdog.
- Seed 145 gives `ARP requests answered (4 of 5)` with one frame from the port cut by a reset. An
  ARP request taken before a host reset stays counted as owed when the reset drops its reply.
  Found by reading `tb/common/host_link.svh`, not traced. The bench before the fix passes this
  seed, because its network draws differ.
- Seed 148 timed out in the runner (600 s wall on the loaded machine) and was run again outside
  it with no time limit.
  The answer of the control write that starts the command's host reset was lost by the network
  (drawn at 3%), so the host resent it 150 µs later, after the host reset, and got bad-session.
  The interface document ("Host port registers", control bit 1) says a host must send nothing
  after setting bit 1 until the new session's broadcast, so the bench's `reset_command` should not
  run on a lossy network. Seen in a run with `+frame_trace`.

## Not run

- The boundary itself was not swept. Frames are placed on the two sides of it (first symbol in the
  first receive clock cycle after the release, delimiter 161 to 348 ns before it), not at a
  delimiter within a cycle or two of the release.
- With the flush at each host reset's start, the `resets` case no longer lets frames that the
  network holds arrive during a host reset, apart from the one placed across the reset's end.
- `make test-top` was run with `TOPTB_JOBS=2` beside the seed run, to stay within four jobs:
  35 passed, 0 failed, 1,560 s wall. `make lint-host`, `make lint-top` and `make test-host`
  (29 passed, 0 failed, host-port registers 11 passed) pass. `make test-top-long` as a whole, the
  gate-level bench and the other CI steps were not run.
- The seed 148 run in the runner never reached the command and monitor resets, and the run alone
  stopped at the watchdog before them.

## The four misses of seeds 139, 140, 145 and 148

All four were bench faults, and the RTL is unchanged. We traced them on a copy of the bench at
f5d4468 with prints at the engine reset's edges, the host resets, the network's draws and every
ARP request and reply (not committed), run with `+frame_trace`. That copy failed exactly as the
list above says.

### Forced reads at the engine reset (139, 140)

The bench started waiting for the edges only once the control write's answer was in. On both
seeds the network lost that answer, so the host resent the write 150 µs later, got the saved
response and placed the three reads after the clearing had ended:

```
1594488000 send 01 session 4 number 50, 16 bytes, FRAME_GOOD
PROBE 1594488000 answer lost by the network (3)
PROBE 1597890304 engine_reset rose
PROBE 1598018303 engine_reset fell
PROBE 1598079151 engine_rst_n rose
1598656297 reply 81 session 4 status 0 number 50, 8 bytes
PROBE 1611986146 engine_blocked fell
1750567254 reply 81 session 4 status 0 number 50, 8 bytes
FAIL engine reset request ended: forced access refused busy at 1750805252 ps
```

The trace also shows a weakness on every seed. The answer reaches the host about 640 ns after the
16-cycle request ends, and after `engine_rst_n` rises, so even on a clean network the first two
reads never landed on their edges (seed 145: request ended at 1,372,058 ns, answer at
1,372,696 ns). They were refused busy only because the engine was still clearing.

The fix waits for the edges in a process started beside the control write, so a stalled or lost
answer no longer moves the reads. Each read is forced at the first falling host clock edge after
its edge, and a new check fails when it is later than one host cycle
(`forced access in the first host cycle after the edge`). Each read also gets an engine reset of
its own. On the traced seeds `engine_rst_n` rose 61 ns after the request ended and a forced read
takes about 52 ns, and by reading `awg_reset_sync` the rise can come up to one engine cycle
sooner at another clock phase, which would push the second read past its edge. The busy and
served checks are unchanged.

### ARP reply dropped by a host reset (145)

The ARP request's last byte was on the wire 175 ns before the command's host reset began, and the
loader had not yet taken it from the receive FIFO:

```
PROBE 637862184 ARP request taken, arp 0 of 1
PROBE 638036993 host_rst_n fell, arp 0 of 1
PROBE 638172988 host_rst_n rose, arp 0 of 1
```

The ARP request goes through the receive FIFO and the loader like a command, and the host
protocol document ("Processing and resets") drops the frames held there at a host-port reset. So
the port is right. The bench now keeps the time of every ARP request it owes an answer to, and a
host reset forgives a request owed for up to 100 µs, the bound the bench already sets on every
answer. One owed for longer stays missing, so a port that never answers still fails. The check
reads `ARP requests answered (5 of 6, 1 dropped by host resets)` on seed 145 now.

### Lost answer to the host-reset write (148)

The network lost the answer to the write of control bit 1 (session 3, number 1). The port sent it
at 635.2 µs and reset 32 µs later, the host resent the write at 783.7 µs and got bad-session, and
`reset_command` failed on that. Its caller then waited for a reset that had already happened
until the watchdog:

```
620880000 send 01 session 3 number 1, 16 bytes, FRAME_GOOD
PROBE 620880000 answer lost by the network (2)
635192678 reply 81 session 3 status 0 number 1, 8 bytes
PROBE 667193967 host_rst_n fell, arp 1 of 1
783668000 send 01 session 3 number 1, 16 bytes, FRAME_GOOD
786013367 reply 81 session 3 status 4 number 1, 8 bytes
FAIL response to write 30080 at 786017307 ps
```

The port did what the interface document ("Host port registers", control bit 1) gives. The bench
now times the reset's delay from the answer on the wire, whether or not the host hears it, and
checks it as before. The host drops its wait when the reset starts, as it does for the traffic.
Its first frame in the old session, still sent in the first receive clock cycle after the reset,
is refused with bad-session, and the host takes the new session from that refusal. Where the
answer never reached the host, it then reads back the control register, as the host protocol
document ("Exactly-once rule") asks after bad-session, and the bench checks that the session moved
by exactly one and bit 1 reads 0, so the reset ran once and nothing waits. Bit 2 reads 1 there,
because the power-on PHY reset lasts 10 ms and the run ends at 6 ms.

### Checks seen to fail

Each new or changed check was run once on a bad input, built apart and not committed. A copy of
the bench that forces each read 80 host cycles after its edge, which is about where the old bench
put them on a clean network, fails seed 140:

```
engine reset request ended: forced access 643.995 ns after the edge
FAIL engine reset request ended: forced access in the first host cycle after the edge at 1907591079 ps
FAIL engine reset ended: forced access in the first host cycle after the edge at 2061518625 ps
FAIL engine descriptors cleared: forced access in the first host cycle after the edge at 2091182570 ps
resets: 249 passed, 3 failed, simulated 3275.4 us
```

A copy of the loader that skips every ARP record fails seed 145. The two requests owed when a host
reset began are forgiven and the other four stay missing:

```
FAIL ARP requests answered (0 of 6, 2 dropped by host resets) at 3530425115 ps
```

A copy of the host port whose host-port reset starts 16 cycles after the write, before its answer
can leave, fails seed 131:

```
host reset by command: answer on the wire 0, at the host 0, reset 0 host cycles after it left
FAIL host reset by command: after the answer is out, within 4,096 cycles at 636846426 ps
```

A copy of the bench whose host resends the write blindly in the new session, which the host
protocol document forbids, fails seed 148. The resend executes, so a second host reset drops the
read-back and the session moves by two:

```
FAIL response to read 30080 at 843389964 ps
host reset by command: answer lost, session 5 after 3, control register 0000000000000000
FAIL host reset by command: answer lost, the write settled by the new session with no reset waiting at 843389964 ps
```

### Before and after

The runs before are on the bench copy with prints at f5d4468, whose checks are those of f5d4468.
The runs after are on commit adb2fba in the runner, four jobs, 853 s wall for the 22 runs.

| Seed | Before | After |
|---|---|---|
| 139 | 242 passed, 2 failed (first two forced reads served) | 251 passed, 0 failed |
| 140 | 243 passed, 2 failed (first two forced reads served) | 252 passed, 0 failed |
| 145 | 247 passed, 1 failed (`ARP requests answered (4 of 5)`) | 255 passed, 0 failed (`5 of 6, 1 dropped by host resets`) |
| 148 | `response to write 30080`, then the watchdog at 6,000 µs | 245 passed, 0 failed |
| 131 to 138, 141 to 144, 146, 147, 149, 150 | pass (table above) | pass, 244 to 258 checks each |
| `resets_seeds` 62, 63 | pass (table above) | 249 and 253 passed, 0 failed |

On all 22 runs the 66 forced reads landed 0.92 to 7.88 ns after their edges, and the command's
host reset began 4,001 host cycles after its answer left the port. Only seed 148 took the path
where the host lost that answer, and only seed 145 had an ARP reply dropped by a host reset.

`TOPTB_JOBS=4 make test-top` on adb2fba gives 36 passed, 0 failed, 540 s wall, with `resets`
seed 61 at 245 passed, 0 failed. The `network_resets` row (seed 103, `+network=300`) also passes
with 245 passed, 0 failed, 8,103.1 µs simulated.

### Not run

- The lost-answer path of the command's host reset ran on seed 148 alone, and the ARP reply
  dropped by a host reset on seed 145 alone. Neither is placed by the bench, and both depend on
  the network's draws.
- The bench's host stops waiting for the write's answer when the host reset starts, which a real
  host cannot see. It learns the new session from the refusal of its first frame rather than from
  the session's first broadcast, because that frame must go out before the broadcast.
- The forgiveness bound of 100 µs for an ARP reply is the bench's own answer bound, and no
  document gives one for ARP.
- Bit 2 of the control register is never seen to clear in this case, because the power-on PHY
  reset outlasts the 6 ms run, so the read-back checks bit 1 only.
- `make test-top-long` as a whole, the gate-level bench (which includes the changed
  `tb/common/host_link.svh`), `make lint-top` and the other CI steps were not run.
