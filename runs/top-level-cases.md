# Top-level cases, first runs

Command: `scripts/run_cases.py --ci --jobs 10` (Verilator 5.046, both variants, every CI case of tests/cases).

## SDRAM read capture

The first run of sparse_highway on the full design matched every register and ARP reply but not the output
data. With the SDRAM clock at 180 degrees, read data from the memory model (valid 5.4 ns after its clock edge,
held 2.7 ns after the next) fell between two sys edges. A run with the clock at 90 degrees and capture at the
third edge passed 2,110 of 2,110 checks with zero pad delays. The controller's own budget assumes 4.5 ns from
the I/O register to the pad and 0.5 ns of board, which gives 135 degrees and the fourth edge; the testbench
was then given those delays so that the simulated and assumed timing agree.

## First full CI run (commit 7100a79 with the core units as they stood)

23 of 25 cases passed bit-exact. Two failed:

| Case | Passed | Failed | First difference |
|---|---|---|---|
| bad_frames_highway | 2,097 | 18 | header flags: head 0 lost where the model has it present |
| silence_resume_surround | 1,657 | 2 | header offset 52: head 1 discarded 11 where the model has 20 |

Both came from the assembler's 16-entry work queues. While a builder waited for its buffer set or for the map
clear after reset, the queue filled, the assembler stopped taking descriptors, and its lost-head timer and its
order of events no longer followed the packets' arrival. The work queues now hold 2,048 items each, more than
a head's ring has slots, so the assembler never waits on a builder.

## Second full CI run (commit 7ebd2f0)

With the deeper work queues, the SDRAM clock at 135 degrees and the testbench's 5.0 ns out and 0.5 ns back on
the SDRAM pins, every CI case passes bit-exact against the model (`scripts/run_cases.py --ci --jobs 8`, about
20 minutes on the loaded machine, 3.5 to 8 minutes per case).

| Variant | Cases | Checks |
|---|---|---|
| highway | 14 | 37,602 |
| surround | 10 | 17,001 |
| highway+ | 1 | 2,238 |

    25 passed, 0 failed

The cases cover the sparse scene, overfull pillars, boundary points, empty rows before occupied ones over two
sweeps, runs of one cell and X, Y, X patterns, full 128-point packets, random SDRAM power-up contents (every
case), packet 0 lost, a silence past the lost-head timeout with the head resuming, the later head lost early,
drift across the join window, antiphase heads, a head lost before its partner joins, a short sweep, bad
frames, a commit racing a close and a write to a locked bank, the conv reset and weight-write sequence, and a
reset of rx, pillar, conv and sys in mid-traffic each followed by a clean sweep.

## Non-CI cases (binaries of commit 7ebd2f0)

| Case | What it checks | Result |
|---|---|---|
| pillar_limit_highway | more than 8,192 occupied cells: pillar limit drops and the exact dropped-pillar count from both heads' bitmaps | 1,081 passed, 0 failed |
| long_sweep_highway | a third system sweep forcing the oldest closed, two closes coinciding | 4,159 passed, 0 failed |
