# Icarus build of the top-level bench, and the PHY reset in the four-state run

The runs below are on branch commits 4ac9743 (bench clocks) and 3ad0dac (PHY reset watch), with
Icarus 13.0 and Verilator 5.046, on a machine shared with other jobs.

## Top-level bench under Icarus

`make test-top-icarus` stopped at `tb/common/bench_clocks.svh` line 37, where the reference edge
is handed to the primitive models with `ecp5_sim::set_reference(ref_clk_p)`. Icarus takes no
package-qualified call as a statement, so the bench clocks now import `set_reference` and call it
by name. The `real'()` cast and the rest of that file were left alone, because Icarus takes them
there: a module with only the bench clocks ran under Icarus and gave 299 reference cycles in 2 µs.

The build still fails, now in the host model that `tb_top.sv` includes from
`tb/common/host_link.svh`. Its frames, replies, expectations and queued host jobs are unpacked
structs that hold queues of bytes and `realtime` stamps, they are kept in queues and associative
arrays, and byte queues are passed to and returned from about fifteen functions. Icarus 13 has
none of these types. We pushed a scratch copy past the parser (structs made packed with their
queue and time members dropped, plus the syntax fixes in the table) to see what elaboration says,
and tried each type alone in a small module:

| Construct | Where | Icarus 13 | Fix in place |
|---|---|---|---|
| unpacked struct | `host_link.svh` 37, 178, 279, 652, 748 | `sorry: Unpacked structs not supported.` | none |
| queue of a struct, packed or not | `host_link.svh` 197, 199, 304, 415, 486, 487, 659, 756 | `Sorry: Queue of type ... is not yet supported.` | none |
| associative array | `host_link.svh` 305, 759, 760 | `Type names are not valid expressions here` | none |
| queue as a function input | `field`, `crc32`, `udp_checksum` and others | builds, then `vvp` prints `function argument d type=8?!` and crashes | none |
| `ref` or `inout` queue argument | `put`, line 54 | `sorry: Reference ports not supported yet.`, and `inout` aborts the compiler | none |
| queue inside a class, queue of class handles | (the usual way around structs) | `sorry` for both | none |
| array of queues | `tb_top_tests.svh` 86, 87 | `Sorry: Queue of type ... is not yet supported.` | none |
| unpacked array as a task port | `tb_top_tests.svh` 1598 | `sorry: Subroutine ports with unpacked dimensions are not yet supported.` | none |
| named assignment pattern | `host_link.svh` 260 to 265 | syntax error | positional concatenation |
| `$ - 1` in a queue index | `host_link.svh` 539 | syntax error | `size() - 2` |
| `foreach` over a struct member | `host_link.svh` 405 | syntax error | indexed loop |
| select on a function call's result | `tb_top_tests.svh` 1257 | syntax error | temporary variable |
| package variable as an assignment target | `tb_top_tests.svh` 1363, 1383, 1422, 1545 | syntax error | import the variable |

The last five are a few lines each, but on their own they only move the first error further
down. The first eight are the host model's data structures. Making it build under Icarus means
rewriting the host model onto fixed-size arrays and module-level buffers, which would be a second
host model for both simulators, not a portability fix. We left the shared bench at the one import
and wrote the reason into the comment of `test-top-icarus` in `mk/toptb.mk`.

| `make test-top-icarus` | First error | Build time | Result |
|---|---|---|---|
| before | `bench_clocks.svh:37: syntax error` | 0.3 s | fails, no test run |
| after | `host_link.svh:37: sorry: Unpacked structs not supported.` | 0.3 s | fails, no test run |

The `unknowns_icarus` entry of `tb/top/tests.list` therefore still never runs. The four-state run
under Icarus remains `make test-xstate`, and `unknowns` under Verilator with drawn start values
stands in for the top-level bench.

## PHY reset's release in the four-state run

The four-state run did not watch the PHY reset's release, because the PHY is held in reset for
1,250,000 host cycles (10 ms) after power-on and after control bit 2, and the whole run is about
300 µs. The bench now adds `phy_rst_n` to the resets it counts and cuts the PHY count to 1,250
host cycles by forcing `phy_reset_count` for one cycle once the count has started. The release
then comes from the RTL's own count and register 10 µs later, and the control outputs are watched
for 10 µs after it, as after every other release. This is done twice: after PLL_HOST locks at
power-on, and after a PHY reset written to the host-port control register, which must first
assert `phy_rst_n` 4096 host cycles after the write.

A planted copy of `awg_host_port.sv` whose PHY count runs up instead of down must fail the
power-up part of the run (`make test-xstate-planted-phy`, a step of `make test-xstate`). It does:

```
FAIL PHY reset released after its power-on count at 56713100 ps
finished after power-up at 66.8 us
test-xstate-planted-phy: the PHY reset count running up was caught
```

| `make test-xstate` | Checks | Run ends at | Samples watched | Main run, wall |
|---|---|---|---|---|
| before (f5d4468) | 29 passed, 0 failed | 291.6 µs | 584,956 | 136 s |
| after (3ad0dac) | 33 passed, 0 failed | 354.4 µs | 715,876 | 153 s |

The two main runs were timed side by side on the same build of the RTL. The whole target, with
the builds, the lint and both planted runs, took 3 min 42 s after the change.

The new passing lines are:

```
PASS PHY reset released after its power-on count
PASS PHY reset asserted from its register
PASS PHY reset from its register released
PASS PHY reset released 2 times, control outputs known for 10 us after each (0 unknown)
```

## Verilator

The bench clocks are shared with the Verilator builds, so `TOPTB_JOBS=3 make test-top` was run on
3ad0dac: 36 passed, 0 failed, 640 s of tests on 3 jobs after 494 s of Verilator builds. The
`unknowns` entry gave identical digests on seeds 71, 72 and 73. The gate-level bench includes
the same bench clocks. Only its RTL form was checked, with `verilator --lint-only` and the flags
of `mk/gatesim.mk`, which gave no error, and `make gatesim` was not run.

## Not checked

The PHY count's own 10 ms run to zero was not simulated, because it is cut short by a force.
The four-state run still raises the host-port reset by forcing the control register's write
strobe, does not watch resets in mid-traffic, the microsecond before the `rst_n` release or
internal nets, and watches the PHY reset only from power-on and from its register (the `rst_n`
pin does not reset the PHY count, which runs on the monitor reset).
