# Full-depth trace capture and readback over UDP

`make trace-full` on commit ee79d36, Verilator 5.046, one thread. The run captured channel 1 at full
rate until the 64 MB SDRAM was full, then read all 65,536 packets back with trace read commands
through the host port and compared every word with the reference model's trace records. It passed.

## Bench

`tb/trace_full/tb_trace_full.sv` holds the smallest set of units that still carries the data
through every stage the release has to show.

| Part | Real or modelled |
|---|---|
| trace FIFO `awg_trace_fifo`, engine clock to host clock | real |
| trace store `awg_trace`: packer, write buffer, SDRAM controller, refresh, readback | real |
| SDRAM pins `awg_sdram_pins` on the primitive models of `tb/primitives/` | real RTL, modelled I/O cells |
| SDRAM | `tb/trace/sdram_model.sv`, with its timing checks |
| host port `awg_host_port`: bus split, loader, UDP, MAC, RGMII pin registers | real |
| engine | stand-in that sends the model's records, one per engine cycle, from the write that enables capture |
| bus crossing | stand-in that answers every register request with ok after six cycles |
| clocking | fixed 125 MHz host clock, 37.5 MHz engine clock and 125 MHz PHY clock, no drift |
| PHY and host | bench tasks that build command frames with FCS and IPv4 checksum, and check every frame sent |

The records come from `awg_model` on `tests/cases/trace/full_depth.case`: an outer loop of 65,535
passes over plain segments, an inner loop of one-word segments, a second inner loop and two hops
with the mixer on. The run reads the same file twice, once for the stand-in and once to pack the
expected words, so the comparison covers the FIFO, the packer, the SDRAM and its pins, the loader's
packet buffer and the MAC, and not the engine.

The host pings for the session, starts capture with the capture command (action 1, channel 1),
polls the status block every 1 ms until the memory is full, and then sends 16 trace reads of 4,096
packets. Each trace packet must be the next in order and match the model word for word, and each
burst must close with an end packet that names the first packet not sent. The run fails on a wrong
word, a packet out of order, a missing end packet, a frame with a bad FCS, an SDRAM timing error, a
record dropped by the FIFO before the memory is full, or a time-out.

## Results

```
capture: 65536 packets in 211.422 ms (by status polls every 1 ms), 7903213 records sent
status block: session 1, flags 00001208, next sequence 17, captured 65536, burst next 0,
status block: reference losses 0, frames dropped 0, broadcast 80, uptime 796 ms
trace store: capture_packets 65536, full 1, running 0
SDRAM: 4194304 activates, 2097152 writes, 2097152 reads, 113289 refreshes, 32768 of 32768 rows written, 32768 read, 0 errors
host port: 65862 frames, 65536 trace packets, 16 end packets, 80 broadcasts
records: 7903213 sent by the stand-in, 7895161 compared, 16777216 words compared, 0 wrong, 0 FIFO drops
times: capture 211.422 ms, readback 584.714 ms, end at 796.343 ms simulated
readback rate: 8.92 us a packet, 918 Mb/s of trace data
PASS trace_full: 65536 packets read back over UDP and compared
- Verilator: $finish at 796ms; walltime 1114.970 s; speed 715.068 us/s
trace-full: 1116 s wall, exit status 0
```

| Figure | Value |
|---|---|
| Records compared | 7,895,161 (7,895,160 whole and the low 32 bits of the next) |
| Words compared | 16,777,216, none wrong |
| Trace packets | 65,536 in order, in 16 bursts, each closed by its end packet |
| Capture time to full | 211.4 ms simulated, by 1 ms status polls (210.5 ms from the rate) |
| Readback time | 584.7 ms simulated, 8.92 µs a packet with capture stopped |
| Rows written and read | all 8,192 rows of all 4 banks, both ways |
| Refreshes | 113,289 in 796 ms, one every 7.03 µs |
| SDRAM timing errors | 0 |
| Wall time | 1,116 s for 796 ms simulated, plus 21 s for the model's records |

The 7,903,213 records sent are 8,052 more than fit. The store dropped them after it raised
`capture_full`, as specified, and the FIFO dropped none before that.

A short run (`make trace-full TRACE_FULL_PACKETS=1024`, 15.8 ms simulated) took 32 s, which put
the full run at about 20 minutes before it was started.

## Shown to fail

Each of these ran on the same binary with `+packets=256` and failed as it should:

| Input | First error |
|---|---|
| `+flip_record=5000`, one bit of record 5,000 flipped in the path | `packet 41 word 129: read fdc9fe79, model fdcbfe79` |
| `+skip_record=20000`, record 20,000 lost in the path | `packet 166 word 4: read 4e44d14e, model 530c490b` |
| records file cut to 5,000 records | `41 packets captured after 7.0 ms, full 0` (time-out) |

## Not checked

The run has no clock drift, no host reset, no readback during capture and no lost or repeated
frames, which `make test-trace`, `make test-host` and the top-level bench cover at smaller depth.
The engine and the bus crossing are stand-ins, so the engine's trace tags and its start of
recording are taken from the model rather than from the RTL. Only channel 1 was captured.
