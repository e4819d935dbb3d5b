# Reference model

`lidarbev` is the bit-exact model of the front end that the top-level testbench is checked against. It takes
the frames that go into the three ports, each with the time its last byte reaches the pin, and gives the
register replies, ARP replies and output payloads that must come out of the FPGA. Everything that decides an
output bit is integer arithmetic (NumPy and `zlib.crc32`), written to follow the specification rule by rule.

## Running

From the repository root:

```
PYTHONPATH=model python3 -m lidarbev.case tests/cases/sparse_highway.json build/cases/sparse_highway
PYTHONPATH=model python3 -m lidarbev.batch tests/cases build/cases --ci
PYTHONPATH=model python3 -m lidarbev.selfcheck tests/cases/sparse_highway.json tests/cases/full_highway.json
```

The first writes `stimulus.txt` and `expected.txt` for one case, the second does it for every case (only the
CI ones with `--ci`), and the third runs the model's own checks. A case file holds the variant, the scene, a
seed and a few settings, and `"ci": true` marks the cases that are cheap enough for CI. The full-sweep cases
take about a second each.

## Modules

| Module | Contents |
|---|---|
| `variants.py` | grid sizes of highway, surround and highway+ |
| `ethernet.py` | Ethernet, IPv4 and UDP framing with FCS, frame parsing and filtering, ARP |
| `packets.py` | head point packets, register commands and replies, sweep header, data packets, trailer |
| `params.py` | the banked tables and their register layout, random legal parameter sets |
| `registers.py` | register file, banks, commit, status codes |
| `arith.py` | rigid transform, ROI, grid index, builders, join, features, encoder, requantizer, convolution |
| `device.py` | the FPGA over time: frame filter, sweep assembly, timeouts, bank locks, resets, output order |
| `scenes.py` | scene generator and the catalogue of scenes that the case files name |
| `case.py`, `batch.py` | case runner writing the testbench files |
| `selfcheck.py` | framing checks and the direct against the decomposed encoder on real scenes |

## Timing in the model

The model takes a frame's arrival as the end of its FCS at the pin and measures the lost-head timeout, the
join window and the close gap from those times, scaled by the board oscillator's offset. Whatever the RTL
adds (descriptor latency, SDRAM load) is a few microseconds, so a scene must keep every such decision at least
100 us from its threshold. The model checks this and stops with `TimingHazard` when a scene breaks it, and it
does the same when a banked register access, a commit or a reset lands where the outcome depends on how long
the hardware takes (for example a write between a sweep's close and the latest time its trailer can leave).

A discarded packet less than 100 us before or after the close of a system sweep that holds a sweep of its head
is a `TimingHazard` as well, because the order of the two decides which header counts the packet. Two closes
are exempt. One is set off by a packet of the same head, since the RTL handles one head's packets and the
closes they cause in order. The other is a forced close that ended the packet's own head sweep, since the
packet would have joined that sweep had it come first. A write of `SOFT_RESET` bit 2 is taken to hold rx2 in
reset for up to 1 ms, and a frame on port 2 inside that window is a `TimingHazard`.

Register commands are paced at 4 us plus 0.5 us a word (`register_ns_per_word` in a case's settings), so the
command path never has to queue. Every case starts with a read of ID and GRID, the DEST_* registers, the
scaled timers, NET_CONTROL, every table of the write bank, a commit and a read of COMMIT, from 300 us on.

## Rules the specification leaves open

The model settles these as follows, and the specification is to be read the same way.

- A conv reset cuts every closed sweep that the convolution may hold. A closed sweep queued behind one that the
  convolution cannot have finished (its close less than one sweep's output time at line rate before the reset)
  is not in conv, and it is sent whole after the reset.
- A pillar reset lets a closed sweep go out as usual when the convolution has certainly taken it, and aborts one
  queued behind a convolution that is certainly busy. Anything in between is a `TimingHazard`. The bound on the
  take is 4 ms plus 4.8 cycles a point at 70 MHz after the close, at least 25 ms after the last reset for the
  first sweep after it and 50 ms for later ones, and after the sweep before it has been sent.
- A frame that the testbench holds until a domain leaves reset (`frame_at_release`) is taken at the time the
  scene gives it, shortly after the release, without the reset-edge checks.
