# Shell release 1.1

Release 1.1 is commit 4cd7c90. It holds the shell fixes (crossing FIFO reset skew, MDIO release after a
read, register ordering, the shared block RAM wrapper), the registered shell boundary with no constants
across it, the netlist pass that leaves every LUT and LUT RAM output one flip-flop load, and a new shell lock
that binds every shell cell. Its release record, `constraints/shell_release.json`, holds the shell netlist's
hash (7aeb346a64dfd833), the hashes of the 36 frozen files and the tool versions.

## The lock

`make shell-place` placed highway without the lock on seeds 1 to 5 side by side, on the RTL of 0460cc7,
and took the lock from the seed whose slowest shell clock came out best in the placement estimate:

| Seed | rgmii0 | rgmii1 | rgmii2 | sys | Slowest / constraint |
|---|---|---|---|---|---|
| 1 | 149.1 | 139.0 | 149.3 | 104.8 | 0.839 |
| 2 | 118.0 | 133.7 | 165.4 | 108.0 | 0.864 |
| 3 | 127.6 | 110.6 | 161.2 | 92.4 | 0.739 |
| 4 | 143.2 | 177.5 | 149.3 | 126.3 | 1.011 |
| 5 | 226.2 | 140.2 | 104.0 | 93.8 | 0.750 |

```
shell placement: the lock comes from seed 4
29274 shell cells and 1156 carry cells locked, 0 shell cells released (cluster shared with the core or a constant), 0 released (cluster differs between the 3 packed variants)
shell release 1.1 recorded: netlist 7aeb346a64dfd833, 36 files
```

Release 1.0's lock released 171 cells. Here no shell cluster holds a core cell or the constant driver, and
highway, surround and highway+ pack every shell cluster alike. `make shell-check` then passed on the
committed lock, and each of its eight planted breaches was caught.

## Release run

`make full` in a clean clone of 4cd7c90 with an empty `build/` took 55 minutes, with the clean-clone CI run
and the netlist simulation on the same machine. The shell release check passed in the clone, whose path
differs from the one the record was taken in. Every run met every clock, setup and hold, on router1:

| Variant | Seed | sys | pillar | conv | rgmii0 | rgmii1 | rgmii2 | Router1 s |
|---|---|---|---|---|---|---|---|---|
| highway | 1 | 131.0 | 93.8 | 111.2 | 164.1 | 202.6 | 190.7 | 1,703 |
| highway | 2 | 141.6 | 96.8 | 111.5 | 165.7 | 194.2 | 190.7 | 1,055 |
| highway | 3 | 139.4 | 92.7 | 107.2 | 166.7 | 210.5 | 190.0 | 1,010 |
| highway | 4 | 139.8 | 92.1 | 108.8 | 161.2 | 195.3 | 190.7 | 829 |
| surround | 1 | 148.8 | 86.0 | 102.4 | 164.9 | 196.2 | 190.7 | 922 |
| surround | 2 | 149.7 | 95.0 | 111.6 | 159.6 | 201.7 | 190.2 | 745 |
| surround | 3 | 125.7 | 93.0 | 114.0 | 164.7 | 193.3 | 190.7 | 683 |
| surround | 4 | 137.5 | 93.9 | 111.6 | 171.2 | 207.0 | 190.7 | 773 |

Frequencies in MHz against sys 125, pillar 70, conv 90 and the receive clocks 125. Highway uses 52,175
LUT4, 47,440 flip-flops, 125 DP16KD and 124 MULT18X18D, surround 51,022 LUT4 and 46,724 flip-flops.

```
== shell placement, highway and surround seed 1
29274 locked shell cells, 0 placed differently in build/pnr/highway/seed1 and build/pnr/surround/seed1
== 8 bitstreams: build/pnr/highway/seed1/lidar_top.bit, ... build/pnr/surround/seed4/lidar_top.bit
== highway passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
== surround passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
```

All 12 crossings stayed below their bound and all 90 RGMII and SDRAM signals used their I/O register or DDR
cell on every run. The compare found 0 of the 29,274 locked shell cells placed differently between highway
and surround on every seed, and `make full` exited 0.

Highway seed 2 is the seed on which the fe8bc77 run missed sys at 118.9 MHz through the packetizer's pop
and the transmit mux. On this lock it meets at 141.6 MHz, and its worst sys path is a reset into the
packetizer's header crossing:

```
Info:   clk-to-q  0.46  0.46 Source core_inst.packetizer_inst.header_cross.dst_rst_TRELLIS_FF_Q.Q
Info:    routing  1.52  1.98 Net core_inst.packetizer_sys_rst (20,41) -> (21,26)
Info:    routing  3.87  6.71 Net core_inst.packetizer_inst.header_cross.dst_again_TRELLIS_FF_Q_LSR (21,26) -> (58,65)
Info:      setup  0.36  7.06 Source core_inst.packetizer_inst.header_cross.dst_again_TRELLIS_FF_Q.LSR
```

## Sys margin

The sys slack is +0.045 ns (surround seed 3) to +1.320 ns (surround seed 2), against +0.153 to +0.916 ns on
the runs of release 1.0 that met. `make paths` lists exactly one sys endpoint under 1 ns of slack on each
run, and a different one on each:

| Run | Slack ns | Endpoint |
|---|---|---|
| highway 1 | +0.368 | packetizer `end_seen` into `trailer_status` LSR, through a LUT 36 rows away |
| highway 2 | +0.937 | packetizer header crossing reset into `dst_again` LSR |
| highway 3 | +0.824 | staging descriptor crossing `rd_ack_sync` into `wr_again` LSR |
| highway 4 | +0.847 | staging `ring_head` into the `ring_tail` enable, 6 levels |
| surround 1, 2 | +1.279, +1.320 | none under 1 ns |
| surround 3 | +0.044 | staging `ring_head` into itself through its adder |
| surround 4 | +0.726 | staging write skid `in_ready` into `spare_valid` LSR |

Only surround seed 3 has a cause that lies in the design. Its `ring_head[0]` register sits at (101,37),
beside the port 0 request in the locked shell, while its adder sits at (62,17):

```
    0.460     0.460  clock (101,37)  core_inst.staging_inst.ring_head[0]_TRELLIS_FF_Q_10.Q
    3.070     3.530  route (63,17)   core_inst.staging_inst.prefer_..._CCU2C_S1_2_B0_LUT4_Z.C
    0.748     4.486  route (62,17)   core_inst.staging_inst.prefer_..._CCU2C_S1_2$CCU2_COMB0.B
    3.262     7.956  route (101,37)  core_inst.staging_inst.ring_head[0]_TRELLIS_FF_Q_10.M
```

The request address read the ring heads directly, so the placer pulled a ring head towards the port.
Commit 09af111 takes the address from a registered copy of the slot instead (microarchitecture document,
staging), with a simulation assertion that the copy equals the slot where DECIDE reads it. The staging
bench passes (2,831 checks), a planted copy that ignores head fails the assertion, and five top-level
cases passed bit-exact on it (`sparse_highway`, `reset_pillar_surround`, `packet_loss_highway`,
`bad_frames_highway`, `reset_pillar_taken_highway`). `make full` in a clean clone of 09af111 (35 minutes) met every clock, setup and hold,
on all eight runs again, with the shell release check passing and 0 of 29,274 locked cells placed
differently. All 12 crossings were bounded, all 90 I/O signals registered and all eight runs packed.

| Variant | Seed | sys on 4cd7c90 | sys on 09af111 | pillar | conv | Router1 s |
|---|---|---|---|---|---|---|
| highway | 1 | 131.0 | 148.9 | 83.3 | 114.0 | 919 |
| highway | 2 | 141.6 | 134.4 | 92.3 | 111.3 | 1,111 |
| highway | 3 | 139.4 | 138.9 | 93.8 | 103.9 | 1,057 |
| highway | 4 | 139.8 | 149.0 | 87.7 | 103.4 | 932 |
| surround | 1 | 148.8 | 151.0 | 86.3 | 111.6 | 1,283 |
| surround | 2 | 149.7 | 149.7 | 98.5 | 113.9 | 748 |
| surround | 3 | 125.7 | 149.0 | 98.6 | 105.1 | 800 |
| surround | 4 | 137.5 | 151.4 | 86.6 | 111.7 | 704 |

The sys slack is now +0.560 to +1.395 ns, against +0.044 to +1.320 ns on 4cd7c90. A single change moves
every placement, so the seeds that got slower (highway seeds 2 and 3) are not read as caused by it; the
worst run rose from 125.7 to 134.4 MHz. Pillar stays at 83.3 MHz or more against 70 and conv at 103.4 or more
against 90. The LSR endpoints are synchronous resets
and clears that Yosys maps onto the flip-flops' LSR through a LUT shared with other logic. They change from
seed to seed, and no change was made for them.

## Router tails

No run stalled. Router1 took 683 to 1,703 s a run with eight runs side by side. The longest, highway
seed 1, went down steadily from 25,777 overused wires at iteration 482,000 to none at about 555,000.
`flow/congestion.py` puts its densest 8 x 8 windows in the encoder's lanes, at 114 net bits per tile
against a mean of 47.5, most of them the multiplier products (`lanes.lane.multiplier.p`). Highway seed 2
peaks at 109 on the same buses and took 1,055 s, seed 4 at 100 in the builders and the conv loader's bitmaps
and took 829 s. The tail follows where the placer packs the encoder's products, which lies in the core.
No change was made for it.

## Units alone

The SDRAM controller was placed alone again after the netlist pass and the boundary changes
(`flow/ooc.py`, router1, targets a third above the chip clocks). Sys reached 159.5, 157.1 and 155.9 MHz
on seeds 1 to 3 against 166, where the RTL of 9994dd3 gave 155.9, 165.4 and 160.4. The worst path on
seed 1 is port 0's write FIFO block RAM read without its output register (4.85 ns clock to output) into
`incoming_word`, 6.27 ns against 6.02. The register bus met on seed 1 (sys 201.5 MHz).

## Highway+ on the lock

`make full VARIANTS=highway_plus` in a clean clone of 51d58aa (the RTL of 09af111 with records on top, 52
minutes beside a CI run) placed and routed the grown grid on the release 1.1 lock. All four seeds met
every clock, setup and hold, all 12 crossings were bounded, all 90 I/O signals registered, and all four
packed. `shell_lock.py --compare` against the highway runs of 09af111 found 0 of the 29,274 locked shell
cells placed differently on each seed.

| Seed | sys | pillar | conv | rgmii0 | rgmii1 | rgmii2 | Router1 s |
|---|---|---|---|---|---|---|---|
| 1 | 144.7 | 83.3 | 111.6 | 172.3 | 194.4 | 190.7 | 1,006 |
| 2 | 149.5 | 82.0 | 103.0 | 161.8 | 202.5 | 190.7 | 1,474 |
| 3 | 138.4 | 90.8 | 94.6 | 166.4 | 202.0 | 190.7 | 1,641 |
| 4 | 149.2 | 91.6 | 111.6 | 169.3 | 193.4 | 187.4 | 1,172 |

Highway+ uses 52,635 LUT4, 47,724 flip-flops, 133 DP16KD and 124 MULT18X18D. Conv on seed 3 has the least
room, +0.54 ns.

## Other runs on this commit

| Run | Result |
|---|---|
| `.ci/run` in a clean clone with an empty HOME | passed in 20.4 minutes beside `make full`: 26 of 26 CI cases bit-exact, unit benches 705,223 checks, 155 model tests, 9 of 9 planted faults caught, line coverage 94.7%, four-state run clean with its plant caught, the shell checks with 8 of 8 plants caught |
| `make model` | 4 of 4 Rumur models pass, both planted faults found (141 s) |
| `make formal` | bounded checks pass (28 steps from power-up, 15 from an open FIFO), every cover reached |
| `tb/formal/cdc_fifo/run.sh --plant --skew` | 12 passed: plants caught, the guard proved redundant, skew runs bounded at 15 and 28 steps, the skew plant caught at step 20 |
| `register_order_surround`, `register_order_highway_plus`, `pillar_limit_highway` | bit-exact (879, 1,167 and 1,081 checks) |
| `make netlist-sim` (netlist of 0460cc7, the same shell and core) | `sparse_highway` bit-exact on the synthesized netlist: 1,084 checks, every one of 1,056,840 output bytes equal to the model, 2,763 s |
| `make rates` | 4 runs, 0 problems, every sweep bit-exact; see below |

## Rates

`make rates` in a clean clone of 4cd7c90 took 44 minutes with four runs side by side. Every sweep was
bit-exact, and the latency figures match those of release 1.0 within 0.1 ms, so the skids at the boundary
(a cycle per word at each) cost nothing visible at the sweep level.

| Run | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|
| `rates_highway` | 64.15 | 64.14 | 62.51 | 66.6 | 80 |
| `rates_surround` | 60.75 | 60.72 | 59.23 | 63.4 | 80 |
| `back_to_back_highway` | 64.10 | 67.46 | | 70.1 | 80 |
| `back_to_back_surround` | 60.74 | 60.84 | | 63.5 | 80 |

Milliseconds from a sweep's final point packet to its last output packet. The SDRAM windows of the rate
runs: encoder 88.9 to 89.8% busy, convolution 43.0 to 45.7%, clear 84.0 to 85.0%, and the power-up clear
76.0 (surround) and 78.0% (highway) with point traffic only.

```
== back_to_back_highway (highway, 1878 s)
2107 passed, 0 failed
sweep 1: trailer at 272.308 ms, 67.46 ms after its final point packet
budget 70.1 ms, limit 80.0 ms
```

## Not run or not checked

- The Icarus netlist smoke test was not run on this commit; the Verilator netlist simulation above was.
- `full_highway`, `late_head_lost_highway` and `runs_surround` (outside CI) were not run on this commit.
- The RGMII and SDRAM clock insertion delay stays assumed in the interface budgets, as in release 1.0.
