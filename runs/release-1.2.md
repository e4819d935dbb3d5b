# Shell release 1.2

Release 1.2 is commit 181777a. It changes one shell file, `rtl/shell/regbus.v`: after a write of
`SOFT_RESET` bit 8, a command in the wait used to pause the 16,384-cycle count without clearing it, so the
idle gaps before and after the command added up and the sys reset came early. The count now clears while a
command is in progress, and the reset comes 16,384 idle sys cycles after the last reply. The register bus
bench checks this with three reads in the wait (398 checks), and its plant `idle-pause`, the old count,
fails 5 of them with the reset 20 cycles after the last reply. The release record,
`constraints/shell_release.json`, holds netlist 69d2ece8d53a9c2f, 36 files and the same tool versions as
release 1.1.

## The lock

`make shell-place SHELL_SEEDS="1 2 3 4 5 6 7 8 9 10"` placed highway without the lock on ten seeds. The
first choice scored a seed by its shell clocks alone and took seed 2 (sys 118.0, 0.944 of 125). That lock,
commit 238fc44, failed its release run (below). The flow now scores a seed by its slowest clock of all,
because the core must close around the frozen shell, and takes seed 9:

| Seed | rgmii0 | rgmii1 | rgmii2 | sys | pillar | conv | Slowest / constraint |
|---|---|---|---|---|---|---|---|
| 2 | 119.0 | 191.6 | 184.3 | 118.0 | 71.9 | 79.0 | 0.877 |
| 9 | 203.3 | 225.4 | 186.9 | 117.2 | 82.8 | 90.7 | 0.938 |

Placement estimates in MHz. The other eight seeds scored 0.628 to 0.872 (floorplan document, "Shell
release"). `flow/shell_extent.py` shows why seed 2 hurt the core:

| Unit | Seed 2, median distance to own pins | Seed 9 |
|---|---|---|
| port 0 | 35 tiles, x 4 to 36 | 20 tiles, x 2 to 23 |
| port 1 | 30 tiles, x 15 to 42 | 18 tiles, x 7 to 29 |
| port 2 | 56 tiles, x 3 to 48 | 42 tiles, x 3 to 28 |
| register bus | x 21 to 60 | x 14 to 42 |

```
shell placement: the lock comes from seed 9
29287 shell cells and 1156 carry cells locked, 0 shell cells released (cluster shared with the core or a constant), 0 released (cluster differs between the 3 packed variants)
shell release 1.2 recorded: netlist 69d2ece8d53a9c2f, 36 files
```

## The failed lock (238fc44)

`make full VARIANTS="highway surround highway_plus" PNR_JOBS=12` in a clean clone of 238fc44, beside the
clean-clone CI run, the rate runs and the netlist simulation:

| Variant | Seed | sys | pillar | conv | Router1 s |
|---|---|---|---|---|---|
| highway | 1 | **116.6** | 75.7 | **89.1** | 1,878 |
| highway | 2 | **117.7** | 84.0 | 109.1 | 1,143 |
| highway | 3 | 152.7 | 88.5 | 107.0 | 814 |
| highway | 4 | **115.6** | 78.6 | 104.0 | 936 |
| surround | 1, 2, 4 | 148.4 to 153.9 | 84.8 to 91.2 | 114.5 to 123.3 | 892 to 1,469 |
| highway+ | 1 to 4 | 128.2 to 153.6 | 88.0 to 95.7 | 122.5 to 127.6 | 874 to 1,435 |

Surround seed 3 was stopped in its router tail after 1,809 s, when the highway result was clear. Each
highway miss was a packetizer sys path with 7.2 to 7.6 ns of routing, its cells spread over the die:

```
Info:   clk-to-q  0.46  0.46 Source core_inst.packetizer_inst.header_cross.dst_rst_TRELLIS_FF_Q.Q
Info:    routing  2.10  2.56 Net core_inst.packetizer_sys_rst (40,41) -> (39,69)
Info:      logic  0.21  2.77 Source core_inst.packetizer_inst.trailer_status_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  5.45  8.22 Net core_inst.packetizer_inst.trailer_status_TRELLIS_FF_Q_LSR (39,69) -> (87,12)
```

The core is that of 09af111 (release 1.1 with staging's registered request slot), on which every highway
run met, so the lock was taken again rather than the core changed. Both locks put the transmit mux near
(24, 75), so the difference lies in how far the rest of the shell spreads, not in that one unit.

## Release run

`make full VARIANTS="highway surround highway_plus" PNR_JOBS=12` in a clean clone of 181777a with an
empty `build/` took 57 minutes, beside the clean-clone CI run and the netlist simulation. The shell release
check passed. Every run met every clock, setup and hold, on router1:

| Variant | Seed | sys | pillar | conv | rgmii0 | rgmii1 | rgmii2 | Router1 s |
|---|---|---|---|---|---|---|---|---|
| highway | 1 | 136.4 | 94.2 | 129.7 | 220.2 | 219.7 | 199.4 | 1,029 |
| highway | 2 | 137.8 | 96.8 | 118.4 | 217.0 | 214.0 | 191.8 | 978 |
| highway | 3 | 136.8 | 86.0 | 110.2 | 208.7 | 219.5 | 186.2 | 1,177 |
| highway | 4 | 136.6 | 102.8 | 112.2 | 224.2 | 215.2 | 192.8 | 907 |
| surround | 1 | 140.2 | 101.0 | 129.3 | 222.3 | 207.3 | 198.4 | 949 |
| surround | 2 | 136.6 | 92.3 | 123.5 | 223.8 | 200.8 | 196.4 | 1,133 |
| surround | 3 | 136.6 | 82.5 | 128.1 | 224.2 | 213.0 | 199.4 | 1,041 |
| surround | 4 | 136.8 | 81.2 | 121.6 | 216.8 | 220.9 | 191.8 | 1,001 |
| highway+ | 1 | 137.5 | 86.3 | 119.4 | 214.1 | 216.1 | 192.8 | 1,093 |
| highway+ | 2 | 133.5 | 90.2 | 128.7 | 222.0 | 207.6 | 180.5 | 1,019 |
| highway+ | 3 | 140.0 | 93.7 | 127.5 | 219.3 | 202.7 | 198.4 | 979 |
| highway+ | 4 | 129.8 | 83.9 | 117.8 | 200.5 | 223.0 | 199.4 | 1,425 |

Frequencies in MHz against sys 125, pillar 70, conv 90 and the receive clocks 125. Highway uses 52,147
LUT4, 47,439 flip-flops, 125 DP16KD and 124 MULT18X18D, surround 51,085 LUT4 and 46,723 flip-flops,
highway+ 52,659 LUT4, 47,713 flip-flops and 133 DP16KD.

```
== highway passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
== surround passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
== highway_plus passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
```

All 12 crossings stayed below their bound and all 90 RGMII and SDRAM signals used their I/O register or DDR
cell on every run. `shell_lock.py --compare` found 0 of the 29,287 locked shell cells placed differently
between highway and surround and between highway and highway+ on every seed, all twelve runs packed, and
`make full` exited 0.

## Sys margin

On eleven of the twelve runs the worst sys path is the same locked shell path, port 3's write path in the
SDRAM controller. `make paths` lists every sys endpoint under 1 ns of slack:

| Endpoint | Runs | Slack ns |
|---|---|---|
| staging `write_skid.in_ready` into `spare_valid` LSR | highway+ 4 | +0.30 |
| SDRAM port 3 `incoming` into `word_ok` | highway+ 1 and 4, surround 1 to 3 | +0.33 (highway+ 4), +0.98 |
| SDRAM port 3 `head_write` into `level_three` | eleven runs | +0.51 to +0.87 |
| SDRAM port 3 `issue_copy` into `level_three` | highway 1 | +0.67 |

The worst of them on highway seed 2:

```
Info:   clk-to-q  0.46  0.46 Source shell_inst.sdram_ctrl.port[3].adapter.head_write_TRELLIS_FF_Q.Q
Info:    routing  2.06  2.52 Net shell_inst.sdram_ctrl.candidate_next_LUT4_Z_2_D_LUT4_Z_D_LUT4_B_Z[0] (119,19) -> (122,45)
Info:    routing  2.36  5.09 Net shell_inst.sdram_ctrl.port[3].adapter.genblk1.write_path.prefetch_pop (122,45) -> (123,12)
```

Its cells are fixed by the lock, so the figure changes only with the routing. Highway+ seed 4 has its worst
sys path in the core, staging's write skid `in_ready` into the `spare_valid` LSR through a LUT 66 rows away
(7.70 ns), one of the synchronous resets on LSR that move from seed to seed. No register bus endpoint comes
within 1 ns on any run.

## Register bus alone

`flow/ooc.py regbus` (router1, sys at 166 MHz, a third above 125) on seeds 1 to 3, on this commit and on
4cd7c90 of release 1.1:

| Seed | 1.1 sys | 1.2 sys | 1.2 worst sys path |
|---|---|---|---|
| 1 | 201.5 | **156.1** | `state` through `target_down` and `mdio_busy` into the `state` clock enable, 4 LUTs, 6.41 ns |
| 2 | 182.5 | 182.3 | |
| 3 | 193.6 | 167.1 | the same path, 5.98 ns |

The path does not pass the mended wait counter. The change moved the synthesis of the command decode, and
with it the placement of a LUT 11 columns away from the state register. The miss stays listed; a change
would need another shell release.

## Other runs on this commit

| Run | Result |
|---|---|
| `.ci/run` in a clean clone with an empty HOME | passed in 24.2 minutes beside `make full` and the netlist simulation: 27 of 27 CI cases bit-exact, unit benches 705,244 checks (register bus 398), 160 model tests, 9 of 9 planted faults caught, line coverage 94.7%, four-state run clean with its plant caught, shell checks with 8 of 8 plants caught |
| `tb/unit/regbus/run.sh` with each plant | `idle-pause` 5 failed, `plant` 6, `stale-read` 25, `posted-write` 19, `late-start` 2, `restrobe` 46, `identity-sys` 7; the bench alone 398 passed |
| `make model` | 4 of 4 Rumur models pass, both planted faults found (57 s) |
| `make formal` | bounded checks pass (28 steps from power-up, 15 from an open FIFO), every cover reached |
| `tb/formal/cdc_fifo/run.sh --plant --skew` | 12 passed, the skew plant caught at step 20 |
| `register_order_surround`, `register_order_highway_plus`, `pillar_limit_highway` | bit-exact (879, 1,167 and 1,081 checks) |
| `make netlist-sim` | `sparse_highway` on the synthesized highway netlist: 1,084 checks, every one of 1,056,840 output bytes equal to the model, 3,358 s |
| `make rates` | 4 runs, 0 problems, every sweep bit-exact; 55 minutes with four runs side by side; see below |
| `make netlist-smoke` | the netlist has the RTL's outcome on `sparse_highway` cut at 4 ms: 39 passed and the same 1,045 expected lines outstanding on both sides; builds 3,095 s, netlist run 356 s |
| `flow/ooc.py regbus`, seeds 1 to 3 | sys 156.1 (missed), 182.3 and 167.1 MHz against 166; see above |

## Rates

The latencies are those of release 1.1 to the 0.01 ms:

| Run | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|
| `rates_highway` | 64.15 | 64.14 | 62.51 | 66.6 | 80 |
| `rates_surround` | 60.75 | 60.72 | 59.23 | 63.4 | 80 |
| `back_to_back_highway` | 64.10 | 67.46 | | 70.1 | 80 |
| `back_to_back_surround` | 60.74 | 60.84 | | 63.5 | 80 |

Milliseconds from a sweep's final point packet to its last output packet. The SDRAM windows of the rate
runs: encoder 88.9 to 89.8% busy, convolution 43.0 to 45.7%, clear 84.0 to 85.0%, and the power-up clear
76.0 (surround) and 78.0% (highway) with point traffic only.

## Not run or not checked

- The netlist simulation's planted requantizer LUT was started on this commit, but the run goes on to its
  90 ms end and had not ended when this record was written. At 30 ms of simulated time it had 15 failures,
  the first `out payload 1 differs at byte 10`, as on the netlist of 09af111. Its final verdict on this
  commit is therefore not recorded. The flipped expected byte fails on this commit (1,083 passed, 1
  failed, 2,371 s).
- `make io-delays`, `make ooc-units` for the units other than the register bus, and the congestion
  analysis of the router tails were not run on this commit.
- `full_highway`, `late_head_lost_highway` and `runs_surround` were not run on this commit.
- Router2 was not tried on the release 1.2 lock.
