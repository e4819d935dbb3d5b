# Timing closure, third pass

The second release cut (`runs/closure-2.md`) routed all eight locked runs but missed sys on every run
(105.6 to 118.7 MHz), conv on seven of eight and pillar on highway seed 2. Its failing groups were few, so
this pass started from the near-critical endpoints instead of the failing ones: `flow/paths.py --margin 1.0`
lists every endpoint with less than 1 ns of slack, and `flow/paths_summary.py` sets the register groups of
all runs side by side (`make paths`). On the eight runs of the second cut that was 219 sys groups, 164 conv
groups and 8 pillar groups under 1 ns. Two rounds of fixes followed, each merged, locked again with
`make shell-place` and run on both variants and four seeds with `make full` (`PNR_JOBS=8 PNR_THREADS=2`,
`--placer static --router router2`, on a machine shared with the test runs). Router2 then stopped converging
on most runs, and router1, which routed them, closed the pass.

## First round

The fixes, by unit (the microarchitecture document's timing sections give the detail):

| Unit | Group, worst slack in the second cut | Fix |
|---|---|---|
| staging | local sys reset used as logic: free crossing, ring pointer enables, SDRAM port 0 request skid (-1.47 to -0.43 ns) | kept reset copy per group; port 0 valids from intake registers only |
| staging | head skid enable from `words_more` (-1.11 ns) | ready decode kept in registered flags per head, one LUT from the port's ready |
| packetizer | header copy load and shift enables (-0.62, -0.41 ns) | own copy state, enables straight from flip-flops |
| register bus, port 2 | reply queue count into the transmit store (-0.52 ns) | two-word skid register between the reply queue and the store |
| receive buffers, MDIO, framer | ring reset as logic (-0.31), MDIO pin enables, frame-open decode | own reset copies, registered strobes |
| SDRAM controller | row compare, refresh, pick and issue decodes (-0.33 to +0.4 ns) | registered halves, per-port issue flags, second register on read returns |
| convolution | `busy` into every bitmap's load copies (-3.31 ns) | a registered arm decision per bitmap, a cycle ahead |
| convolution | requantizer products through unregistered MULT18X18D (-3.22 ns) | instantiated with their own input and output registers |
| convolution | loader row registers reset from the conv reset and the start copy (-1.57 ns) | out of reset, start copy per side |
| encoder, pillar parameters | register bridge address into the read-back data (-1.02 ns) | register access registered at each reader, one cycle more per access |
| assembler | queue reset into the sweep table's enables | join tests a cycle ahead, table data out of reset |

Release run of this round, commit 4d06ef4 (RTL and the lock made from it; 27,696 shell cells and 1,156 carry
cells locked, 97 released against 195 before). Frequencies in MHz from nextpnr; slack from `flow/paths.py`:

| Variant | Seed | sys | pillar | conv | rx0 | rx1 | rx2 | sys WNS | conv WNS |
|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | not routed | | | | | | | |
| highway | 2 | 122.0 | 82.5 | 81.3 | 171.1 | 200.6 | 172.5 | -0.196 | -1.182 |
| highway | 3 | **137.8** | **73.3** | **99.2** | 180.8 | 194.5 | 166.3 | +0.741 | +1.035 |
| highway | 4 | 123.3 | 82.6 | 81.4 | 166.8 | 194.8 | 171.4 | -0.109 | -1.181 |
| surround | 1 | 119.8 | 78.7 | 98.6 | 184.1 | 195.0 | 195.0 | -0.347 | +0.967 |
| surround | 2 | **128.3** | 82.1 | 76.1 | 177.4 | 190.5 | 201.3 | +0.203 | -2.030 |
| surround | 3 | 122.1 | 73.7 | 95.0 | 175.1 | 192.8 | 195.7 | -0.190 | +0.589 |
| surround | 4 | 114.7 | 72.7 | 78.4 | 183.2 | 205.0 | 188.6 | -0.717 | -1.651 |

Highway seed 3 met every clock, the first run to do so, and ecppack packed its configuration (1,481,829
bytes, not kept). Highway seed 1 did not route: router2's overuse fell to 1,152 wires at iteration 16 and then
rose again to 5,288 at iteration 37, where the run was stopped. Its overuse sat at x 44 to 60, y 76 to 94, where
the placer had packed the convolution's parameter tables (962 cells of LUT RAM and their registers), the
sweep assembler and both register bridges, and the nets with the most overused wires were `conv_accept` and
the tables' access index. The other seven runs converged in 16 to 20 iterations. Hold met on every routed run,
the crossings stayed within their bounds, and the shell compare found 0 of 27,696 locked cells placed
differently on every seed.

The remaining groups were again few, and most were one reset net. The conv reset flip-flop in `core.v` fed the
whole convolution (`conv_conv_reset.rst` into `prime_count`, `bank`, `header_sent`, the loader's write
registers and the output start copy, -2.03 to -0.06 ns on four runs, with a 5.9 ns route). The rest were the
handshake crossing's held-word enables (`src_again` into `hold[k].idle`, -0.39 ns conv, -0.11 ns sys), staging's
head ready through its reset input into the receive buffers (-0.48 ns), a staging acknowledge counter indexed
by the head (-0.72 ns), the packetizer's full flags (-0.35 ns), SDRAM port 0's write FIFO (-0.23 ns) and
port 2's issue into its room flag (-0.20 ns), and the transmit framer's reset into its header enables
(-0.19 ns).

Two of nextpnr's conv figures (81.3 and 81.4 MHz on highway seeds 2 and 4) named a convolution multiplier's
product register as the critical sink. `flow/paths.py` listed nine convolution multipliers that shared a DSP
block with pillar-clock multipliers: nextpnr had moved their clock to the block's CLK1 line but timed them
from CLK0, the pillar clock (see the floorplan document, "DSP blocks and clocks").

## Second round

| Unit | Group | Fix |
|---|---|---|
| convolution | conv reset into the control, loader and output registers | four kept reset copies, one per part, a cycle later; row slots and write counters out of reset; row end registered a cycle early; write data copied per half of the array |
| crossing library | held-word enable of the handshake crossing | the idle flip-flop per group replaced by a kept LUT4 of the request, acknowledge and closed flags (exactly its value) |
| crossing library | read-during-write bypass of a same-clock FIFO into the block RAM pins | `no_rw_check` on the FIFO memory, since the read side never uses the slot being written |
| staging | head ready and acknowledge counter | ready from its own flip-flop, one registered acknowledge strobe per head |
| packetizer | full flags | turn to the other half from a flag per half, set by the write before the last word |
| SDRAM ports | issue into the write prefetch and room flags | a kept issue copy per port |
| transmit framer, word ring, MDIO | reset into header enables, queue fill, frame shift | state-only reset, thermometer fill, registered shift strobe |
| flow | multipliers of two clocks in one DSP block | tried and withdrawn (below) |

Release run of this round, `make full` on commit d0d81fd (the merged RTL and its lock: 27,584 shell cells and
1,156 carry cells locked, 104 released, 0 trimmed), with the DSP hook of commit 18f73c3 first. The hook moved
23 to 34 multipliers per run, but on four runs it found no free site in a block of the right clock and stopped
nextpnr, and on highway seed 1 the global router then failed on a moved multiplier's clock pin
(`failed to route HPBX0500 to X101/Y34/MULT18_5.CLK0`). The hook was taken out (commit febb2dd) and the eight
runs were started again on the same netlists and lock:

| Variant | Seed | sys | pillar | conv | rx0 | rx1 | rx2 | Router2 |
|---|---|---|---|---|---|---|---|---|
| highway | 1 to 4 | | | | | | | overuse fell to 965, 371, 238 and 626 wires (iterations 26 to 40), then rose past 5,500; stopped |
| surround | 1 | | | | | | | overuse 574 at iteration 33, then 3,927 at 57; stopped |
| surround | 2 | | | | | | | overuse 178 at iteration 44, then 4,627 at 86; stopped |
| surround | 3 | **135.3** | **71.4** | **107.1** | 178.3 | 202.1 | 137.9 | converged |
| surround | 4 | 120.6 | **76.3** | **103.0** | 187.5 | 177.7 | 147.2 | converged |

Surround seed 3 meets every clock, with hold met, 12 of 12 crossings within their bound, 90 of 90 I/O
registers, and ecppack packed it (`build/pnr/surround/seed3/lidar_top.bit`, 1,483,594 bytes, not committed).
`flow/paths.py` agrees (worst slack sys +0.607, conv +1.772, pillar +0.281, rx2 +0.747 ns) and times the 32
convolution multipliers that nextpnr placed on another DSP line on their own clock. Surround seed 4 misses sys by
0.294 ns, on one group: port 0's transmit framer state into its queue's fill register enable and `tq_valid`
(depth 5), the new thermometer fill of the word ring. The shell compare found 0 of 27,584 locked cells placed
differently between highway and surround on every seed, and 0 shell cells trimmed.

Six of the eight runs did not route. In each, router2's overuse fell for 26 to 44 iterations and then grew
again without bound, the failure that highway seed 1 alone showed in the first round. The overuse sat in the
pillar domain this time (x 60 to 80, y 24 to 48 on highway seeds 1 and 2, x 80 to 88, y 40 to 56 on surround
seed 1), among the encoder's and the builders' logic (`encoder_rst`, the join FIFO's read index, the builders'
item counters), which this round did not change. Surround grew by 81 LUT4 and lost 123 flip-flops against the first round, so we
read the change as the placer's answer to a slightly different netlist on a device that is 60% full, not as
a new hot net. The cause of the divergence is not fixed.

Highway seeds 5 to 8 of d0d81fd were started with router2 as well, to see how often highway routes, but the
machine that ran them was replaced before they finished, and none of their figures was kept.

## Router1

Router2 had now failed the same way on six runs whose congested regions lay in different places, so we
routed the same placements with nextpnr's other router. On a new machine, the six runs that had not routed
were placed again from the netlists of d0d81fd with their lock and seeds and routed with router1
(`PNR_ROUTER=router1`). Highway seed 1 was also routed with router2 again as a control. Its overuse fell to
967 wires at iteration 26, against 965 on the first machine, and rose to 7,753 at iteration 46, where it was
stopped, so the placement of a seed repeats and the difference lies in the router.

Router1 routed all six in 21 to 24 minutes each, and nextpnr reported every clock met, with hold met, on all
six. Frequencies in MHz from nextpnr, worst slack in ns from `flow/paths.py`, which passed its calibration
against nextpnr's report on every run:

| Variant | Seed | Router1 time | sys | pillar | conv | rx0 | rx1 | rx2 | sys WNS | pillar WNS | conv WNS |
|---|---|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | 1,312 s | 141.5 | 93.0 | 127.6 | 197.1 | 217.3 | 166.3 | +0.934 | +3.532 | +3.273 |
| highway | 2 | 1,381 s | 141.8 | 92.1 | 111.4 | 213.0 | 217.5 | 158.4 | +0.950 | +3.426 | +2.137 |
| highway | 3 | 1,295 s | 144.4 | 89.2 | 122.8 | 197.6 | 208.9 | 167.6 | +1.075 | +3.076 | +2.969 |
| highway | 4 | 1,237 s | 143.1 | 82.3 | 116.1 | 209.6 | 217.4 | 152.3 | +1.013 | +2.140 | +2.498 |
| surround | 1 | 1,266 s | 148.8 | 97.0 | 111.5 | 201.9 | 208.9 | 158.8 | +1.281 | +3.972 | +2.138 |
| surround | 2 | 1,411 s | 140.5 | 94.6 | 113.7 | 190.4 | 200.4 | 164.2 | +0.882 | +3.719 | +2.315 |

The routes are also faster than router2's on the same commit (sys 120.6 and 135.3 MHz on the two runs
router2 finished). We have not found why, and nextpnr's log gives no figure that explains it. The worst sys
endpoint on highway seed 1 is staging's ring pointer enable (`ring_head` into `ring_tail`, +0.934 ns).
Router1 became the release router (commit 99ff998), and the crossing, I/O and shell checks of these six runs
were left to the release run below.

## Release runs

With router1 as the release router, `make full` in a clean clone of commit 99ff998 (the RTL and lock of
d0d81fd) met every clock, setup and hold, on all eight runs, and ecppack packed all eight (1,468,147 to
1,489,813 bytes). The six runs of the table above repeated exactly, iteration for iteration, and the two new
ones, surround seeds 3 and 4, reached sys 149.0 and 148.8, pillar 94.5 and 96.1, conv 122.8 and 119.5 and
rx2 150.7 and 162.5 MHz. All 12 crossings stayed within their bound, all 90 I/O signals used their I/O cells,
and the compare found 0 of 27,584 locked shell cells placed differently on every seed. Router1 took 1,359 to
1,905 s a run with the eight runs, the rate runs and a CI run side by side.

The transmit framer's fix (commit d6b1031, `runs/ooc-units.md`) changes shell cells, so the lock was taken
again with `make shell-place` on seed 1 (commit 4ed5133) and `make full` run in a clean clone of it. Every
run that finished missed rx0, by the same path (nextpnr's report of highway seed 2, sink and logic lines left
out):

```
Info: Critical path report for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source shell_inst.port0.crossing_rx_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  3.81  4.27 Net shell_inst.port0.crossing_rx_rst (54,83) -> (7,62)
Info:    routing  2.95  7.83 Net shell_inst.port0.rx_crossing.wr_again_TRELLIS_FF_Q_LSR (7,62) -> (44,78)
Info:      setup  0.36  8.19 Source shell_inst.port0.rx_crossing.wr_again_TRELLIS_FF_Q.LSR
Info: 1.23 ns logic, 6.95 ns routing
```

| Variant | Seed | sys | pillar | conv | rx0 | rx1 | rx2 |
|---|---|---|---|---|---|---|---|
| highway | 2 | 138.9 | 84.7 | 104.8 | 122.1 | 175.0 | 149.3 |
| highway | 3 | 142.8 | 90.4 | 111.6 | 121.6 | 175.7 | 150.5 |
| surround | 2 | 135.8 | 98.3 | 116.7 | 123.1 | 177.3 | 148.4 |
| surround | 3 | 142.7 | 98.0 | 119.0 | 122.6 | 175.2 | 147.2 |
| surround | 4 | 135.7 | 95.3 | 119.0 | 122.1 | 177.3 | 149.8 |

Port 0's crossing reset sat at x 54, y 83, its gating LUTs at x 7 beside the pins, and the receive FIFO's write
flag back at x 44. The lock fixes all three, so every seed gets the path, and the other three runs were stopped
once that was clear. The lock run's own placement estimate had shown it (rgmii0 82.7 MHz, against 170.9 MHz in
the estimate of the d0d81fd lock). We placed highway without the lock on seeds 2 to 5 as well and took the
lock from the one whose shell clocks came out best in nextpnr's placement estimate:

| Seed | rgmii0 | rgmii1 | rgmii2 | sys |
|---|---|---|---|---|
| 1 | 82.7 | 127.6 | 113.2 | 91.8 |
| 2 | 111.5 | 127.6 | 85.2 | 77.6 |
| 3 | 125.4 | 144.7 | 103.2 | 104.8 |
| 4 | 143.2 | 130.0 | 93.0 | 87.8 |
| 5 | **192.0** | **200.2** | **155.9** | 100.3 |

The lock of seed 5 (commit 9074d45, `SHELL_SEED` in the Makefile) binds 28,681 cells and releases 2 shared
and 169 varying shell cells, the same counts as seed 1's.

`make full` in a clean clone of commit 9074d45 (run C) then gave:

| Variant | Seed | Router1 time | sys | pillar | conv | rx0 | rx1 | rx2 | sys WNS | pillar WNS | conv WNS |
|---|---|---|---|---|---|---|---|---|---|---|---|
| highway | **1** | 1,770 s | **129.9** | **92.5** | **102.8** | 210.2 | 213.4 | 192.3 | +0.302 | +3.469 | +1.383 |
| highway | 2 | 3,735 s | **140.4** | **87.5** | **103.0** | 202.2 | 219.3 | 210.2 | +0.876 | +2.859 | +1.398 |
| highway | 3 | 2,193 s | **127.4** | **81.1** | **116.1** | 202.2 | 207.3 | 201.6 | +0.153 | +1.955 | +2.498 |
| highway | 4 | 1,102 s | 118.9 | 81.8 | 95.7 | 207.3 | 219.1 | 208.3 | -0.411 | +2.053 | +0.658 |
| surround | **1** | 2,075 s | **139.0** | **87.1** | **119.5** | 211.6 | 215.0 | 206.1 | +0.804 | +2.803 | +2.741 |
| surround | 2 | 3,761 s | **141.2** | **78.9** | **117.3** | 200.3 | 212.4 | 212.7 | +0.916 | +1.612 | +2.589 |
| surround | 3 | stopped | | | | | | | | | |
| surround | 4 | 1,088 s | **127.7** | **97.5** | **131.1** | 202.2 | 204.0 | 202.5 | +0.168 | +4.024 | +3.481 |

Both variants meet every clock, setup and hold, on their committed seed 1 and on one other seed (highway 3,
surround 4), which is the release rule. Highway seed 2 and surround seed 2 finished later and meet every clock too, so
each variant meets on three of its seeds. ecppack packed the six runs that met (1,453,415 to 1,479,727 bytes with
`--compress`, none committed). `flow/paths.py` passed its calibration on the seven routed
runs and agrees with nextpnr on each. The receive clocks now meet with 2.8 ns or more to spare, against 1.4 ns
on the lock of d0d81fd. Highway seed 4 misses sys by 0.411 ns on one endpoint, staging's push strobe, whose
path from the head register runs through a LUT that the placer put 45 rows away (x 71, y 33):

```
Info:   clk-to-q  0.46  0.46 Source core_inst.staging_inst.head_TRELLIS_FF_Q.Q
Info:    routing  3.48  3.94 Net core_inst.staging_inst.fields_ok_LUT4_B_Z[2] (60,78) -> (71,33)
Info:    routing  2.44  6.59 Net core_inst.staging_inst.fields_ok_LUT4_B_D[3] (71,33) -> (71,73)
Info:      setup  0.00  8.41 Source core_inst.staging_inst.push_strobe_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 7.12 ns routing
```

Surround seed 3 did not finish routing. Router1 got it down to 137 unrouted arcs after 2,238 s and to 61 after
3,513 s, with over 20 minutes per thousand iterations at the end, and it was stopped after 90 minutes of
nextpnr to leave time for the checks; the flow then counted it as failed. So seven of eight runs routed, and six
of them met every clock. On every routed run the 12 crossings stayed within their bound, all 90 I/O signals used their
I/O cells, and no hold violation was reported. The compare found 0 of the 27,525 locked shell cells placed
differently between highway and surround on all four seeds (on seed 3 from surround's placement, written
before routing). `make full` ended with three failed checks, all from the stopped run and highway seed 4:

```
release run: 3 checks failed: timing and utilization; crossings, surround seed 3; I/O registers, surround seed 3
```

## Staging verdict

Staging's push strobe was the worst sys path on four of run C's seven routed runs (highway seeds 1, 3 and 4,
surround seed 4): from the intake's `head` register through the multiplexer of the per-head fill flags into
the verdict, four LUT levels, with one LUT pulled 41 to 45 rows away by `head`'s wide fan-out. Two changes
were tried, each with `make full` in a clean clone.

The first (commit 03efd1b, run D) registered the fill flags already selected by `head` and merged the
header checks into one register. It put the ring compare, the queue compare and the head multiplexer into
one cone from `ring_tail`, which the placer keeps beside the slot-free crossing, and the first two runs to
finish missed sys on that cone, so the run was stopped:

```
Info:   clk-to-q  0.46  0.46 Source core_inst.staging_inst.ring_tail[1]_TRELLIS_FF_Q_1.Q
Info:    routing  3.18  6.89 Net core_inst.staging_inst.free_crossing.read_word_..._LUT4_D_Z[2] (106,25) -> (78,45)
Info:      setup  0.00  9.56 Source core_inst.staging_inst.room_sel_TRELLIS_FF_Q.DI
Info: 1.92 ns logic, 7.64 ns routing
```

| Run | Variant | Seed | sys | pillar | conv |
|---|---|---|---|---|---|
| D (03efd1b) | highway | 4 | 104.6 | 83.2 | 116.3 |
| D (03efd1b) | surround | 4 | 96.5 | | |

The second (commit fe8bc77, run E) keeps the per-head fill flags registered as in run C and selects them
with `head_verdict`, a copy of `head` one cycle late, which equals `head` in CHECK and DECIDE because `head`
changes only when the intake leaves IDLE (a simulation assertion checks it, and a copy stuck at 0 makes the
staging bench fail). Staging alone reached 190.3 to 195.7 MHz against 177.9 to 186.2 for the first form
(`runs/ooc-units.md`). Of the three highway runs that finished, seeds 3 and 4 met every clock, seed 4 being
the one that missed in run C, and seed 2 missed sys on another path: the packetizer's queue flag leaves as
`out_valid`, and the pop LUT that combines it with the transmit mux's ready sits beside the locked mux of port
2, 51 rows from the queue, so the flag goes out and the pop comes back (3.02 and 2.77 ns of route):

| Run | Variant | Seed | Router1 time | sys | pillar | conv | rx0 | rx1 | rx2 | Worst sys path |
|---|---|---|---|---|---|---|---|---|---|---|
| E (fe8bc77) | highway | 2 | 2,702 s | 118.9 (C: 140.4) | 89.3 | 111.2 | 213.0 | 205.3 | 198.7 | packetizer queue flag out to the pop LUT beside the transmit mux and back |
| E (fe8bc77) | highway | 3 | 2,008 s | 138.2 (C: 127.4) | 92.8 | 126.2 | 204.1 | 210.6 | 212.5 | staging push strobe to the ring head's clock enable |
| E (fe8bc77) | highway | 4 | 1,060 s | 138.8 (C: 118.9) | 87.0 | 106.0 | 209.2 | 207.9 | 201.8 | SDRAM port 0, `take_open` to `prefetch_reserved` |

Highway seed 1 was still routing when the run was ended (router1 past 3,600 s, 18,000 arcs left, with a CI
run beside it). So the fix removes the staging path but leaves the sys margin thin on some seeds, now on the
path between the core's packetizer and the shell's transmit mux. Surround did not start: with the new
core, its packer put four locked shell cells (three bits of SDRAM port 4's read skid and one bit of the
transmit mux's output word) into clusters with core cells, and the lock refused all four surround runs:

```
RuntimeError: shell_lock: 0 missing, 0 not in the lock file, 4 would split a cluster; regenerate the lock with make shell-place
```

A new lock and another full run did not fit in this pass, so commit 1393f37 returns staging to the RTL of
d6b1031, which the lock and run C were made with. The fix is ready for the next lock. The lock's cluster
check also shows that a change in the core alone can change which shell cells the packer pairs with core
cells, so every core change needs the surround packing checked against the lock before a release run.

## Outcome

Both variants close on commit 9074d45 under the release rule: every clock, setup and hold, met on the committed
seed 1 and on one other seed, with the crossings bounded, every I/O signal in its I/O cell, the locked shell
placed identically in both variants and the bitstreams packed. The same flow on the RTL and lock of d0d81fd met
on all eight runs. Three steps did it: the two rounds of RTL fixes brought sys, conv and pillar within reach,
router1 routed the placements that router2 could not, and the lock is now chosen by its shell timing. The sys
margin on the final lock is small on some runs (+0.153 to +0.916 ns on the runs that met), and router1's long
tails on some seeds make a full run take up to two hours.

The placement pictures of this run are no longer kept. `runs/placement-highway.png` and `runs/placement-surround.png` show the latest release's committed seed (`runs/release-1.1.md`).

## Not run or not checked

- Highway+ was packed for the lock's cluster check but not placed and routed.
- The first round's routed databases were read with `flow/paths.py` and then removed to make room for the
  second round; only the figures above and the path lists were kept.
- The unit runs alone (`runs/ooc-units.md`) use router2 and were not repeated with router1.
- Surround seed 3 of run C was stopped unrouted (61 arcs left), so its timing, crossings and I/O cells were not
  checked.
