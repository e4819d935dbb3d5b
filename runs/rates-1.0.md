# Full-length rate runs of release 1.0

## Third closure pass (RTL of commit d6b1031)

`make rates` in a clean clone of commit d6b1031, the RTL of the third closure pass with the transmit framer's
registered ready (`scripts/run_rates.py --jobs 4`), with the same stimulus as below. The machine also ran eight
place-and-route runs, a gate-level build and a clean-clone CI, so the simulations ran at 0.035 to 0.042 ms a
second and took 2.1 to 2.5 hours each. `4 runs, 0 problems`.

| Run | Checks | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|---|
| rates_highway | 3,133 passed, 0 failed | 64.15 | 64.14 | 62.52 | 66.6 | 80 |
| rates_surround | 2,461 passed, 0 failed | 60.75 | 60.72 | 59.23 | 63.4 | 80 |
| back_to_back_highway | 2,107 passed, 0 failed | 64.10 | 67.47 | | 70.1 | 80 |
| back_to_back_surround | 1,659 passed, 0 failed | 60.74 | 60.84 | | 63.5 | 80 |

The latencies are those of the second release cut to within 0.01 ms. In the middle highway sweep the encoder
window is 11.6 ms at 89.0% busy (43,426 point cycles a ms), the convolution 52.3 ms at 45.7% (36,277) and the
clear 15.2 ms at 84.2% (33,065); surround 89.8%, 43.6% and 85.0%.

## Second release cut (RTL of commit 05523a5)

`make rates` in a worktree of commit 05523a5, the RTL of the second release cut (`scripts/run_rates.py --jobs
4`), with the same stimulus as below. The machine also ran the release place and route, a gate-level build and
a clean-clone CI, so the simulations ran at 0.061 to 0.070 ms a second. `4 runs, 0 problems`.

| Run | Checks | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|---|
| rates_highway | 3,133 passed, 0 failed | 64.15 | 64.14 | 62.52 | 66.6 | 80 |
| rates_surround | 2,461 passed, 0 failed | 60.76 | 60.73 | 59.23 | 63.4 | 80 |
| back_to_back_highway | 2,107 passed, 0 failed | 64.10 | 67.47 | | 70.1 | 80 |
| back_to_back_surround | 1,659 passed, 0 failed | 60.75 | 60.85 | | 63.5 | 80 |

Every latency is within 0.02 ms of the rate runs on commit e624282, and the SDRAM windows of the middle highway sweep
are within half a point of it: encoder 11.6 ms at 89.0% busy (43,420 point cycles a ms), convolution 52.3 ms
at 45.7% (36,274), clear 15.2 ms at 84.2% (33,057); surround 89.9%, 43.6% and 85.0%. The timing work added
cycles inside units (the staging head skid, the packetizer's fill pause, the loader's row advance, the scan's
pick steps), and none of them shows at this scale.

## Commit e624282, the first locked run

`make rates` in a fresh clone of commit e624282 (`scripts/run_rates.py --jobs 4`, Verilator, the top-level
testbench with the SDRAM load monitor bound in). Both heads send 80,000 points a sweep at 10 Hz with drifting
clocks. The rate runs have three sweeps per variant, and the back-to-back runs two closes 49.2 ms apart with
every grid row occupied (the second sweep from head 0 alone). Every payload of every sweep was compared with
the reference model. The machine was shared with the release place and route and a clean-clone CI, so the
simulations ran at 0.079 to 0.089 ms a second.

| Run | Checks | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|---|
| rates_highway | 3,133 passed, 0 failed | 64.15 | 64.14 | 62.51 | 66.6 | 80 |
| rates_surround | 2,461 passed, 0 failed | 60.75 | 60.73 | 59.23 | 63.4 | 80 |
| back_to_back_highway | 2,107 passed, 0 failed | 64.10 | 67.47 | | 70.1 | 80 |
| back_to_back_surround | 1,659 passed, 0 failed | 60.73 | 60.83 | | 63.5 | 80 |

Latency in ms from each sweep's final point packet to its trailer, against the budget of the specification's
Latency section and the 80 ms limit. No sweep mixed with the next. The last sweep of each rate run is shorter
because no next sweep loads the SDRAM meanwhile.

## SDRAM load per window

The monitor splits the run into windows by client activity and counts the controller's busy cycles per client.
Middle sweep of each rate run, thousands of cycles and cycles a millisecond:

| Window | Highway: length | Own cycles | Point traffic a ms | Busy | Surround: length | Busy |
|---|---|---|---|---|---|---|
| Encoder | 11.6 ms | 785 k | 43,331 | 89.0% | 11.4 ms | 89.9% |
| Convolution | 52.3 ms | 1,091 k | 36,273 | 45.7% | 49.0 ms | 43.7% |
| Clear | 15.2 ms | 1,096 k | 33,069 | 84.2% | 11.8 ms | 85.0% |

Cycles per word: encoder 1.97, convolution 1.04, clear 1.04. Over the whole highway rate run: staging 1,004 k
cycles, builders 4,648 k and 4,779 k, encoder 2,353 k, convolution 3,264 k, clear 4,971 k, idle 26,159 k.

Against the rate runs of the RTL before the release work (commit 9605122, `doc/verification.rst`), the clear
window now holds the controller for 84% of its cycles instead of 99%, and point traffic gets 33,000 cycles a
millisecond in it instead of 11,700, because the clear port now writes its zeros from sys. The specification's
per-window figures for highway+ (encoder 94.5% in 12 ms, convolution 60%, 46,000 cycles a millisecond of point
traffic in every window) stay above what these runs need. The clear windows (15.2 and 11.8 ms) are shorter than
the specification's 20.2 and 31.6 ms because only the rows the sweep wrote are cleared.
