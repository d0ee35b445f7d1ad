# Top-level bench through the host port

The top-level bench used to load the engine by forcing the host port's bus signals, so UDP
frames reached the loader only in the host port's own bench and the gate-level bench. It now
talks to `awg_top` only through its RGMII pins for every case of the ci group: descriptors,
waveforms and registers are written, channels armed and stopped, status and trace read with
commands in UDP frames, and every DAC sample is still compared with the model. The runs below are
on branch commits from c4bbafc on, Verilator 5.046, on a machine shared with other jobs.

## How the bench talks to the port

`tb/common/host_link.svh` holds the PHY's two halves, the frame builder and parser, a host with
one command outstanding and a faulty network in front of the port. It predicts the answer of
every frame from the session and sequence rules of the host protocol document ("Exactly-once
rule"): execute, repeat from the saved response (compared byte for byte), bad-session or
bad-sequence with the state payload, the state for a ping, and the status block (session, next
number, drop count) for a read status. Frames that the MAC, UDP or header checks must drop get
no answer, and the drop count is checked where the loader counts them. Every frame from the port
is checked for preamble, FCS, minimum size, addresses, IP and UDP checksums, ports and the packet
header, and broadcasts for their session and consecutive numbers. A frame that a host-port reset
cuts on either side is not judged, and answers owed for frames taken before a reset become
optional. The old task names (`bus_write`, `bus_read`, `bus_access`, `load_case`, `start_case`,
...) keep their meaning over frames. `load_case` puts consecutive addresses into one command of up
to 128 words.

Verilator inlines a task at every call, and with the host's command task called from about fifty
places the front end ran for over 38 minutes before we stopped it. The host now runs in one
process of its own and callers queue commands for it. A `wait` on a queue size cost a factor of
four in run time, so those waits poll every 20 ns.

`tb/common/bench_clocks.svh` holds the reference, the oscillator and the PHY's receive clock,
which both benches use. The receive clock now wanders by 20 ppm around an offset of up to
80 ppm, so its phase against the host clock moves during a run. `tb/gatesim/tb_gatesim.sv` uses
both files and drops its own copies. `make gatesim-rtl` was run on them (below); `make gatesim`
was not, because it needs a full synthesis.

## Frame mix

`+network=100`, used by every ci case, draws these per command attempt: a faulty copy of the
command 30%, a copy in a stale session 8%, an earlier command delayed in the network 8%, a ping
or read status 5%, an ARP request 3%, a duplicate right behind the command 8%, a nonzero correct
UDP checksum 20%, the command lost 3%, its answer lost 3%, and a 5 to 30 µs stall 10%. Gaps
between frames are 12 to 51 bytes. Totals over the ci group of the run below:

| Frames to the port | Count |
|---|---|
| good, checksum zero | 1,737 |
| good, UDP checksum set | 172 |
| UDP payload shorter than the header | 25 |
| bad magic | 28 |
| bad FCS | 24 |
| another MAC | 17 |
| another IP | 23 |
| another UDP port | 24 |
| runt, 60 bytes with a good FCS | 28 |
| fragment, cut at 40 bytes | 26 |
| bad IP header checksum | 26 |
| bad UDP checksum | 18 |
| IP options | 27 |
| PHY error (RX_ER) in the frame | 26 |

The network resent 53 commands, lost 24 commands and 33 answers, sent 83 duplicates, 70 delayed
earlier commands, 74 stale sessions and 144 stalls. The loader executed 1,541 commands, answered
135 repeats from the saved response and refused 121 frames with bad-session or bad-sequence, all
as predicted. 2,208 frames came from the port, all well formed. The worst answer came 53.2 µs
after the command's last byte, inside the 100 µs that the host protocol document gives.

## Resets through the port

`resets` takes each domain's reset alone, in a running tone with reads going on, and checks the
outcome against the clocking document ("Resets").

| Reset | Driven by | First access after it ends | Result |
|---|---|---|---|
| host, pin | `rst_n` low 50 to 500 ns | frame in the first receive clock cycle after `host_rst_n` rises, old session: bad-session with the new session at number 0, then the next command executes | pass, DAC ports play on unchanged |
| host, command | control register bit 1 | as above | pass, reset 4,001 host cycles after the answer arrived |
| engine | control register bit 0 | reads answer engine-in-reset (3), then serve; forced reads in the exact cycles where the request ends, the engine leaves reset and the descriptors are cleared: busy, busy, served | pass |
| port | forced (see below) | read over the port | pass, full synchronization follows |
| RGMII receive | receive clock stopped 1 µs in a frame | the resend in the first receive clock cycle after the receive reset ends executes once | pass, cut frame not answered |
| reference monitor and clock select | oscillator stopped 20 µs, so PLL_HOST loses lock | frame in the first cycle after `host_rst_n` rises: bad-session with the new session | pass, select back on PLL_LOC, counts cleared, uptime kept, relock follows |

A reset of the monitor alone cannot happen. Its only sources are power-on and PLL_HOST lock, and
both also reset the host and engine domains, so the bench drives the one that can happen through a
pin.

`hold_overtake` drives the window in which a hold overtakes an executed request (clocking
document, "Resets"). A write goes over the port and `hold` is forced at host-cycle offsets from
the engine taking the word. Seed 67 gave:

| Hold | Answer | Memory | Offsets |
|---|---|---|---|
| before the request | engine-in-reset | old | 6 |
| 1 to 22 host cycles after the engine took the word | engine-in-reset | new | 22 |
| 23 or more cycles after | ok | new | 19 |

No write answered with the error was written later (each word is read twice, 2 µs apart). So the
window is 22 host cycles wide on this seed, and the answer in it is the error that the document
gives.

## Forced where frames cannot reach

| Test | What is forced | Why |
|---|---|---|
| `resets` | the port domain's reset synchronizer | its only source is a synchronization, so no pin or frame reaches it alone |
| `resets` | three reads on the host port's request registers | they must land in an exact host cycle, and the loader's delay from a frame to its bus request moves with the receive clock's phase |
| `write_reset` | the engine reset request at host-cycle offsets from a write's bus request | the loader takes one command at a time, so a reset command can never meet a write. The write itself goes over the port |
| `hold_overtake` | `hold` at host-cycle offsets from the engine taking a word | a reference loss cannot be placed to a cycle. The write goes over the port |

`write_reset` and `hold_overtake` run with a clean network, because they time the forced signal
from the write's frame.

## Results

`make test-top` (ci group, 6 jobs): 34 passed, 0 failed. Run wall time 409 s on 6 jobs after an
8-minute build on the shared machine. Before this change the group took about 4 minutes on
15 jobs. The long poles are the cases of 6,000 to 7,400 set-up words (`jump_every4_*`,
`repeat_seeds`), 3.7 to 4.2 ms simulated and 210 to 260 s each, because every word takes its own
handshake through the loader. `jump_every4_phase3` moved to the long group for that reason, and
phase 1 and the three seeds of phase 2 stay in ci.

| Test | Seed | Simulated | Wall | Result |
|---|---|---|---|---|
| primitives | 1, 2, 3 | 19 to 29 µs | 0 s | pass |
| bad_expectation (must fail) | 1 | 283 µs | 14 s | pass, caught as a mismatch |
| one_word_back_to_back | 1 | 283 µs | 19 s | pass |
| nested_loops | 2 | 286 µs | 16 s | pass |
| trigger_waits | 3 | 453 µs | 27 s | pass |
| hops | 4 | 603 µs | 26 s | pass |
| crossfades | 5 | 322 µs | 16 s | pass |
| ecc_injection | 6 | 666 µs | 36 s | pass |
| loops_three_deep | 7 | 183 µs | 12 s | pass |
| xfade_cut_by_one_word | 8 | 174 µs | 10 s | pass |
| hop_on_wait | 9 | 179 µs | 8 s | pass |
| jump_end_taken | 10 | 199 µs | 11 s | pass |
| loop_jump_out_and_back | 11 | 177 µs | 10 s | pass |
| long_tone | 12 | 765 µs | 43 s | pass |
| jump_every4_phase1 | 22 | 3,821 µs | 229 s | pass |
| repeat_seeds | 31, 32, 33 | 3,711 to 4,167 µs | 210 to 259 s | pass, identical digests |
| latency | 41 | 3,687 µs | 218 s | pass, 134 reference cycles every iteration |
| reference_loss | 51 | 2,218 µs | 102 s | pass |
| wrong_divider | 55 | 148 µs | 7 s | pass |
| resets | 61 | 3,256 µs | 132 s | pass |
| write_reset | 64 | 1,065 µs | 62 s | pass, 49 served, 8 refused |
| hold_overtake | 67 | 832 µs | 48 s | pass |
| trace_capture | 81 | 3,029 µs | 120 s | pass, 208 packets, 45 read during capture |
| host_registers | 91 | 599 µs | 24 s | pass |
| unknowns | 71, 72, 73 | 249 µs | 10 to 12 s | pass, identical digests |

`make test-top-long` (6 jobs, commit da0cd59): 52 passed, 3 failed, run wall time 933 s. Every
case, latency, reference-loss, write-reset, hold, trace, network and unknowns run passed:

| Test | Seeds | Simulated | Result |
|---|---|---|---|
| the ci cases and primitives | as above | as above | pass |
| jump_every4_phase0 to phase3 | 21 to 24 | 3,457 to 3,859 µs | pass |
| latency_seeds, latency_late_restart | 42 to 46 | 3,109 to 4,653 µs | pass, 134 reference cycles |
| reference_loss_seeds | 52, 53, 54 | 1,997 to 2,471 µs | pass |
| write_reset_seeds | 65, 66 | 1,071 to 1,078 µs | pass |
| hold_overtake_seeds | 68, 69 | 831 to 833 µs | pass |
| network_nested, network_hops (`+network=400`) | 101, 102 | 1,260 to 1,305 µs | pass |
| trace_capture_seeds | 82, 83 | 1,264 to 1,880 µs | pass |
| resets_seeds | 62, 63 | | fail, bench (below) |
| network_resets (`+network=300`) | 103 | | fail, bench (below) |

The three failures were the bench's. An answer to a frame taken before a host reset was matched
against the frame that the bench sends in the first cycle after it, because both carried the same
session and number, and the bench then waited for ever on the second. Nothing taken before a reset
is answered after it, so the bench now drops what it owed at the reset's end. On seed 62 the
command's host reset also ended before the bench had stopped its traffic, and the bench then waited
for a release that had passed. The first frame now goes straight onto the wire. With
`+network=300` the read of the status block after an engine reset came after the 13.7 µs of
descriptor clearing, so that step now runs on a clean network. After these fixes (commit ec59e03 and the
one after it) `resets` passed on seeds 61 and 63 and `network_resets` on seed 103 (7,055 µs
simulated), `host_registers` and `nested_loops` passed again, and seed 62 fails one check:

```
host reset from rst_n: first frame answered 0, status 0, session 0, state 0000000000000000
FAIL host reset from rst_n: first frame refused with bad-session and the new session at number 0 at 753496088 ps
resets: 229 passed, 1 failed, simulated 3293.5 us
```

The frame sent in the first receive clock cycle after the pin reset ends got no answer, where the
host protocol document checks the first frame after the release against the new session. The other
seeds answer it. We have not found whether the port drops it (the receive side leaves its reset two
receive clock cycles after the host domain) or the bench does, so it stays in the long group as a
listed miss. `make test-top` on commit 4fd7374 then passed the whole ci group again, 33 passed, 0 failed (one
test fewer, as `jump_every4_phase3` moved to the long group).

Other fixes on the way, all in the bench: `hold` is forced low for a cycle before its release,
because the sequencer's register keeps a released value until it next loads. The refused trace
read is sent before the run starts, since over the port the first packet could complete before the
read arrived. The watchdog is longer for the cases with large loads.

## Checks seen to fail

A copy of the tree whose loader executes a repeat again, in place of answering it from the saved
response (the self-check variant of the host protocol document's model), was built apart and run
on `nested_loops` with `+network=400`. The answer checks caught it at the first repeat and kept
failing as the numbers drifted apart:

```
FAIL host link: repeat of number 2 not answered with the saved response at 212436568 ps
FAIL host link: number 1 session 1: status 5, state 1000000000004, expected status 5 with state 1, 3 at 224380647 ps
FAIL every answer as the protocol gives it (20 not) at 1068392982 ps
```

The first ci run also failed `unknowns` on seeds 71 and 73 with `FAIL frame from the port:
preamble at 130598 ps`. With every register drawn at random, the transmit pins toggle before the
first reset, and the frame check saw it. Frames that leave while the port is in reset are now not
judged, like frames cut by a reset.

## Not checked

- The bench's PHY passes frames while `phy_rst_n` is low. The port holds it low for 10 ms after
  power-on, which would cost minutes of run time per test.
- The host does not read back after a bad-session answer, as the protocol asks. The bench knows
  which commands a reset can have taken and the tests that meet one read the state they need.
- Trace packets and broadcasts are never lost by the network, only commands and answers.
- `make gatesim` on a synthesized netlist was not run. `make test-host` was not rerun, because no
  file it reads changed.
