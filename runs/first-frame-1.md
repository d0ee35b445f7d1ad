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
