# NCO phase error and spurs from the reference model

The figures come from `make nco-metrics`, which builds `build/model/nco_metrics`
and runs it with 16 chains and seed 1. The tool drives the model through its
library interface only.

## Phase error across hops

Each chain has 500 descriptors on channel 0 with lengths of 1 to 24 words. Four
in five hop to a random frequency word and one in five waits for a trigger,
which comes 1 to 31 port cycles after the wait opens. The tool works out the
segment times and the exact phase of the frequency sequence from the chain and
the trigger times, apart from the sequencer, and compares it at every covered
sample with the centre of the table bin the model used.

```
phase error: 16 chains, 6373 hops (1248 after a wait), 1573 waits, 156580 samples
phase error: 0 samples whose table index differs from that of the exact phase
phase error: worst 3.834951970e-04 rad (0.500000000 of pi/4096), target 7.669903939e-04 rad: met
```

The model's index matches the exact phase at every sample, so the phase stays
continuous across hops and waits. The worst case is exactly half a bin of the
13-bit index (pi/8192 rad, 0.022 degree), reached when the phase falls on a bin
edge. With the first, 12-bit index it was pi/4096 rad, exactly the target.

## Spurs

Each record is 2^16 samples of the mixer output on a constant input of 32,767
with unity gain. The frequency word is a whole number of cycles times 2^16, so
the record is coherent, and the worst spur is the largest bin other than the
carrier from DC to half the sample rate. The main set is 24 words spread over
the band with odd cycle counts. A second set sorts words by the number of
trailing zero bits, since the low phase bits are dropped before the table.

The first run used a 12-bit table index (1,024-entry quarter table). It missed
the target for words whose bits 19:0 are exactly 0x80000. The dropped phase
bits then alternate between zero and half a bin, which modulates the carrier at
half the sample rate and gives one spur at fs/2 - f0 of 20 log10(8192/pi) =
68.3 dB below the carrier. We widened the index to 13 bits (2,048-entry quarter
table, 4 EBR per channel instead of 2), which moves that worst case to 74.3 dB.
The target was not changed.

| Set | 12-bit index | 13-bit index | Target |
|---|---|---|---|
| 24 words over the band, odd cycle counts | -72.19 dBc | -78.04 dBc | -70 dBc |
| 16 trailing zero bits | -72.19 dBc | -78.04 dBc | -70 dBc |
| 17 trailing zero bits | -72.02 dBc | -77.35 dBc | -70 dBc |
| 18 trailing zero bits | -71.33 dBc | -74.35 dBc | -70 dBc |
| 19 trailing zero bits | -68.32 dBc (missed) | -103.38 dBc | -70 dBc |
| 20 trailing zero bits | -102.36 dBc | -103.37 dBc | -70 dBc |

```
spur: worst over the band -78.04 dBc, target -70.0 dBc: met
spur: worst over all classes -74.35 dBc, target -70.0 dBc: met
```

Both targets are met with the 13-bit index.

## Not covered

Words with arbitrary low bits were not measured, since their records cannot be
made coherent at this length. The phase chains use fall-through, hops and waits
but no jumps or loops, because the exact phase is worked out from the chain.
We checked that the phase test fails by moving the hop one sample early in a
copy of the model, which gave 4,816 wrong indices and a worst error of 3.14 rad.
