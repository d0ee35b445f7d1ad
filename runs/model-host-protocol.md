# Host command protocol model

`make model` ran `model/murphi/host_protocol.m` through rumur v2025.02.02 with
`--deadlock-detection stuck`, compiled it with `cc -O2 -mcx16` and ran the
verifier on 15 threads. The model has one host, one loader, three commands, two
loader resets and at most two packets in flight each way, which the network can
lose, duplicate and reorder. It passed.

```
State Space Explored:

	195008 states, 1326092 rules fired in 3s.
```

The same count came out on every run, in 2 or 3 s. A state takes 140 bits. The
whole target, with both compiles and the self-check below, took 14 s. The model has 13 rules, 20 once the slot and outcome rulesets are expanded. Packet
slots are a scalarset, so states that differ only in slot order count once,
and fields that a packet kind or loader phase does not use are undefined.

## What the checks mean

| Property | Kind | Holds when |
|---|---|---|
| executes a command twice | assertion | the loader never executes a command that has executed before |
| executes a command the host has settled | assertion | a command executes only while the host waits for it, never after the host has moved on |
| executes out of order | assertion | commands execute in the host's order |
| response carries another command's outcome | assertion | an outcome that matches the host's session and number is for the command the host sent under them |
| awaited command refused as out of sequence | error | bad-sequence never answers the command the host waits for |
| response for a command not yet sent | assertion | every response the host discards is for an older command |
| command response before any command | assertion | no command response reaches a host that has sent none |
| executed at most once | invariant | no execution count above one |
| host believes what was executed | invariant | a command the host takes as executed ran once, with the outcome the host saw |
| commands not yet sent are not executed | invariant | nothing runs ahead of the host |
| host settles every command | liveness | from every state the host can still settle all three commands |
| deadlock | rumur | no state without an enabled rule |

A command is "settled" when the host has its outcome or has been told by
bad-session that the loader was reset, in which case it is unknown and the host
reads the state back.

## Variants run during development

Each variant was a copy of the model with one rule changed, run once by hand
with the same options. Only the first is repeated by `make model`. Their state
counts vary from run to run, because the threads reach the error in different
orders.

| Variant | Result | Steps | Case |
|---|---|---|---|
| loader executes a repeat again | `executes a command twice`, 476 states | 11 | `cex_reexecute_repeat` |
| session counter cleared by the host-port reset | `executes a command twice`, 200 states | 11 | `cex_session_cleared_by_reset` |
| one-bit session | `executes a command twice`, 1,685 states | 11 | `cex_session_toggle` |
| host resends its command under the new session | `executes a command twice`, 225 states | 13 | `cex_resend_in_new_session` |
| host takes next from a ping reply between commands | `response carries another command's outcome`, 1,689 states | 15 | `cex_ping_between_commands` |
| loader responds before the engine has taken the words | `host believes what was executed` failed, 56 states | 7 | `cex_respond_before_execute` |
| host ignores bad-session | liveness violated, 79,511 states | 22 | none, a host fault |
| new session keeps the old next number | no error, 275,054 states in 3 s | | none |
| loader answers any older number from the saved response | no error, 181,216 states in 2 s | | none |

The broken variant that `make model` plants sets `REEXECUTE_REPEAT` so that a
repeat goes back to execution. Its trace is short. The host pings, the loader
is reset twice, the host sends command 0 in session 3, the network duplicates
it, and the loader executes the first copy, saves its response and then
executes the duplicate.

```
Rule "loader receives", s: slot_t_0 fired.
Rule "loader executes", ok: false fired.
Rule "loader saves and responds" fired.
Rule "loader receives", s: slot_t_1 fired.
	Assertion failed: build/murphi/reexecute.m:304.5-55: executes a command twice
```

The session variants show the fault that the session exists for. With the
counter cleared by the host-port reset, command 0 of session 1 was accepted
after one reset and again after a second. With a one-bit session it ran in
session 1, was refused in session 2, and ran again when the toggle came back to
1. Both are why the counter takes no reset and is 16 bits wide. The ping
variant is why a host takes its numbers from a ping only at start-up. The
last two variants passed, and the specification records the choice made there.

Each counterexample was replayed against the Python reference as a case file,
where the loader answers as the specification says. With a copy of the
reference changed so that a repeat executes again, 7 of the 20 cases failed,
`cex_reexecute_repeat` among them.

## Size

| Commands | Resets | In flight | States | Time |
|---|---|---|---|---|
| 2 | 1 | 2 | 10,369 | 0.1 s |
| 2 | 2 | 2 | 32,081 | 0.3 s |
| 3 | 2 | 2 | 195,008 | 2.3 s |
| 3 | 3 | 2 | 511,624 | 5.4 s |
| 4 | 2 | 2 | 970,000 | 13 s |
| 3 | 2 | 3 | not finished | cut at 300 s, 907 MB |

We kept three commands, two resets and two in flight. Two resets give three
sessions, so number 0 is in use three times and a session that wraps can be
seen, and three commands put one between two others for the order checks. Two
packets each way are the fewest that can be duplicated and reordered. Three in
flight did not finish within the five minutes, so the model is cut down to two.

## Checks of the checks

| Bad input | Outcome |
|---|---|
| `REEXECUTE_REPEAT` set in the model itself | `make model` exit 2, verifier exited with 1 |
| `make model RUMUR=/nonexistent/rumur` | exit 2, "not found" |
| `make model MODEL_TIMEOUT=1` | exit 2, "timed out after 1 s" |
| a case expecting bad-session for a valid command | runner exit 1, the case fails at its `expect` line |
| a case with a misspelt field (`adress=`) | runner exit 1, the case fails with "missing address=" |
| a reference that executes repeats again | runner exit 1, `13 passed, 7 failed` |

A model file that rumur reads without a start state also passes rumur's own
check, with 0 states. `make model` therefore fails when no states are
explored.

## Not covered

The model leaves out a second host, reconfiguration, session wrap, payloads,
lengths, addresses, partial word counts, trace bursts, capture, broadcasts and
time. The reference cases cover payloads, lengths, addresses, partial counts,
session wrap, trace bursts and the status block, but not the RGMII, IPv4 and UDP
layers, the receive FIFO, the broadcast interval or the broadcast at the start
of a session. Those wait for the loader RTL and its testbench. No cycle-level
model of the loader pipeline was written, because the loader takes no frame
between reading and writing the protocol state.
