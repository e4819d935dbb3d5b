# Shell release 1.3

Release 1.3 is commit fc54c6a. It changes two shell files. In `rtl/shell/regbus.v` the wait counter of the
`SOFT_RESET` bit 8 request cleared whenever the command state left `ST_HEAD0`, and that state decode joined
the command reset on the counter's reset input. The register bus alone then missed its 166 MHz unit target
on seed 1. The count now clears on the registered `reply_start` pulse and runs in `ST_HEAD0` while armed.
Every command ends in a reply, so a command answered in the wait still restarts the 16,384 idle cycles. In
`rtl/shell/sdram_ctrl.v` the refresh interval counter had the same coding (reload on `state != S_RUN` or a
refresh). It now reloads from a registered `in_run` flag or `do_ref`, which is the same function, and the
scheduler's simulation check compares `in_run` with the state. The release record holds netlist
24655f78eacbc7d6, 36 files and the same tool versions as release 1.2. No ECO or metal-change scripts or
patches exist for this or any earlier release.

## Units alone

`flow/ooc.py` with router1, sys at 166 MHz (a third above 125), pillar 93 and conv 120, on 247a1d2
(release 1.2 plus records) and on fc54c6a:

| Unit | Seed | Before, sys MHz | After, sys MHz |
|---|---|---|---|
| register bus | 1 | **156.1** | 182.9 |
| register bus | 2 | 182.3 | 209.6 |
| register bus | 3 | 167.1 | 201.6 |
| SDRAM controller | 1 | **159.5** | **161.0** |
| SDRAM controller | 2 | **157.1** | **165.5** |
| SDRAM controller | 3 | **155.9** | **165.7** |

The register bus command was
`flow/ooc.py regbus --clock sys_clk=166 --clock pillar_clk=93 --clock conv_clk=120 --seed N`. Its conv clock
rose with it (150.9, 144.2 and 162.7 MHz before, 197.3, 189.9 and 181.5 after). The SDRAM controller
command was that of the record "SDRAM controller alone" with `--clock sdram_clk_phase=166` added. It still
misses. On seeds 1 and 3 its worst path is port 0's write FIFO block RAM read without its output register:

```
Info:   clk-to-q  5.05  5.05 Source port[0].adapter.genblk1.write_path.write_fifo.mem.0.0.DOB12
Info:    routing  1.17  6.21 Net port[0].adapter.genblk1.write_path.fifo_wdata[30] (60,46) -> (56,47)
Info:      setup  0.00  6.21 Source port[0].adapter.genblk1.write_path.incoming_word_TRELLIS_FF_Q_9.M
```

On seed 2 it is port 1's write FIFO `rd_closed` into `prefetch_reserved` (2.41 ns of logic, 3.63 ns of
routing).

The register bus bench passes 398 checks on fc54c6a. Its plants fail it as on 1.2: `idle-pause` (the count
that only pauses) 5, `plant` 6, `stale-read` 25, `posted-write` 19, `late-start` 2, `restrobe` 46 and
`identity-sys` 7. The SDRAM bench passes 44 checks, and a copy with `in_run` loaded from `S_MODE` fails it
with "sequencer flags out of step".

## The lock

`make shell-place` placed highway without the lock on ten seeds side by side in 12 minutes 52 seconds and
took seed 3 (slowest clock at 0.914 of its constraint, conv 82.2 MHz in the placement estimate; table in the
floorplan document, "Shell release"):

```
shell placement: the lock comes from seed 3
29240 shell cells and 1156 carry cells locked, 0 shell cells released (cluster shared with the core or a constant), 0 released (cluster differs between the 3 packed variants)
shell release 1.3 recorded: netlist 24655f78eacbc7d6, 36 files
```

The shell has 47 cells fewer than on 1.2 (29,287). `flow/shell_extent.py` puts ports 0 to 2 a median 19,
24 and 23 tiles from their pins (20, 18 and 42 on 1.2) and the register bus between x = 9 and 33.

## Release run

`make full VARIANTS="highway surround highway_plus" PNR_JOBS=12` in a clean clone of fc54c6a with an empty
`build/` took 42 minutes, beside the clean-clone CI run. The shell release check passed.

| Variant | Seed | sys | pillar | conv | rgmii0 | rgmii1 | rgmii2 | Router1 s |
|---|---|---|---|---|---|---|---|---|
| highway | 1 | 159.8 | 85.1 | 110.9 | 221.4 | 207.4 | 208.6 | 655 |
| highway | 2 | 145.4 | 93.0 | 118.0 | 215.3 | 203.3 | 203.8 | 956 |
| highway | 3 | 139.0 | 87.6 | 100.4 | 212.2 | 207.3 | 195.1 | 843 |
| highway | 4 | 145.0 | 90.5 | 104.3 | 220.8 | 200.5 | 197.7 | 738 |
| surround | 1 | 149.5 | 92.7 | 125.1 | 215.8 | 208.3 | 200.3 | 1,092 |
| surround | 2 | 154.6 | 93.0 | 118.4 | 214.3 | 211.9 | 188.4 | 604 |
| surround | 3 | **65.8** | 89.7 | 100.3 | 220.8 | 211.8 | 187.8 | 852 |
| surround | 4 | 153.7 | 97.6 | 107.6 | 213.8 | 208.3 | 194.5 | 1,052 |
| highway+ | 1 | 154.7 | 81.7 | 99.9 | 220.8 | 207.4 | 202.1 | 963 |
| highway+ | 2 | 136.0 | 85.6 | 118.6 | 221.4 | 206.6 | 196.3 | 1,090 |
| highway+ | 3 | 135.1 | 87.4 | 112.0 | 215.3 | 201.3 | 194.4 | 897 |
| highway+ | 4 | 146.3 | 85.3 | 114.1 | 215.8 | 211.0 | 195.2 | 813 |

Frequencies in MHz against sys 125, pillar 70, conv 90 and the receive clocks 125. Hold is met on every run.
Highway uses 52,088 LUT4, 47,451 flip-flops, 125 DP16KD and 124 MULT18X18D, surround 51,026 LUT4 and 46,735
flip-flops, highway+ 52,600 LUT4, 47,725 flip-flops and 133 DP16KD.

```
== highway passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
== surround passes the release rule (committed seed 1; seeds passing: 1, 2, 4; seed 3 misses timing (exit code 1))
== highway_plus passes the release rule (committed seed 1; seeds passing: 1, 2, 3, 4; every seed passes)
```

All 12 crossings stayed below their bound and all 90 RGMII and SDRAM signals used their I/O register or DDR
cell on every run. `shell_lock.py --compare` found 0 of the 29,240 locked shell cells placed differently
between highway and surround and between highway and highway+ on every seed. Eleven runs packed, and
`make full` exited 0.

## Surround seed 3

Surround seed 3 misses sys at 65.8 MHz, with 19 failing endpoints, all in staging. The static placer's
strict legalisation left one flip-flop of staging's ring head 0 (bit 9) at (10, 80), among port 2's locked
cells, while the rest of that register and its incrementer sit near (67, 6):

```
Info:   clk-to-q  0.46  0.46 Source core_inst.staging_inst.ring_head[0]_TRELLIS_FF_Q_2.Q
Info:    routing  6.49  6.95 Net core_inst.staging_inst.ring_head[0][9] (10,80) -> (66,6)
Info:      logic  0.21  7.15 Source core_inst.staging_inst.prefer_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_S1_4_B1_LUT4_Z.F
Info:    routing  0.91  8.06 Net core_inst.staging_inst.prefer_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_S1_4_B1 (66,6) -> (68,6)
Info:      logic  0.21  8.27 Source core_inst.staging_inst.prefer_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_S1_4$CCU2_COMB1.F
Info:    routing  6.93 15.19 Net core_inst.staging_inst.prefer_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z[9] (68,6) -> (10,80)
Info: 0.88 ns logic, 14.32 ns routing
```

The placement estimate after legalisation already gave sys 44.5 MHz (`Strict legalising 37618 cells`, HPWL
delta 60,294). Staging's cells spread from x = 2 to 105 on this run, against x = 23 to 95 on surround seed 1,
where the ring heads sit at the same place. The core is that of release 1.2, on whose lock surround seed 3
met at 136.6 MHz, so the stray cell comes with the new lock's occupancy, not with a core change. No change
was made for it; the variant passes the release rule on seeds 1, 2 and 4.

## Sys margin

`make paths` (with the summary fix of 79bdbc8) lists every endpoint within 1 ns of its constraint. Pillar
and conv have none on any run. On sys, seven of the eleven runs that meet have none either:

| Endpoint | Run | Slack ns |
|---|---|---|
| packetizer `end_seen` into `trailer_status` LSR | highway+ 3 | +0.60 |
| staging `desc1_crossing.rd_ack_sync` into `wr_again` LSR | highway+ 2 | +0.65 |
| staging `ring_head` into `ring_tail` CE | highway 3 | +0.81 |
| SDRAM port 3 `incoming` into `word_ok` | surround 3 | +0.69 |

The locked SDRAM port 3 write path that set the sys margin on eleven of twelve runs of release 1.2 (+0.51 to
+0.87 ns) is above 1 ns on every run here except that one endpoint of surround seed 3. The worst sys slack of
the runs that meet is +0.60 to +1.74 ns (+0.30 to +0.87 on 1.2).

## Other runs on this commit

| Run | Result |
|---|---|
| `.ci/run` in a clean clone with an empty HOME | passed in 18.7 minutes beside `make full`: 27 of 27 CI cases bit-exact, unit benches 705,244 checks, 160 model tests, 9 of 9 planted faults caught, line coverage 94.7%, four-state run clean with its plant caught, shell checks on 26,442 shell cells and 761 boundary nets per variant with 8 of 8 plants caught |
| `run_cases.py` on the 11 cases outside CI | 11 of 11 bit-exact in 22 minutes: `full_highway` 1,081 checks, `full_highway_plus_lost` 1,145, `long_sweep_highway` 4,159, `late_head_lost_highway` 3,133, `pillar_limit_highway` 1,081, `register_order_surround` 879, `register_order_highway_plus` 1,167, `runs_surround`, `boundary_surround` and `overfull_surround` 1,659 each, `sparse_surround` 1,662 |
| `make rates` | 4 runs, 0 problems, every sweep bit-exact, 45 minutes; latencies below |
| `make netlist-sim` | `sparse_highway` on the synthesized highway netlist: 1,084 checks, every one of 1,056,840 output bytes equal to the model, 58 replies, 2,452 s |
| `make netlist-smoke` | the netlist has the RTL's outcome on `sparse_highway` cut at 4 ms: 39 passed and the same 1,045 expected lines outstanding on both sides; builds 2,746 s, runs 269 s |
| `make io-delays` on highway seed 1 | the same figures as on e624282 (interface document, "Timing budgets") |
| `flow/ooc.py regbus` and `sdram_ctrl`, seeds 1 to 3 | see "Units alone" |
| `make model` | 4 of 4: both Rumur models pass (port model 38,128,236 states in 23 s, builder model 416,755 in 5 s) and each finds its planted fault |
| `make formal` and `tb/formal/cdc_fifo/run.sh --plant --skew` | 4 passed (28 steps from power-up, 15 from an open FIFO, every cover reached) and 12 passed (the skew plant caught at step 20) |

A second clean-clone `.ci/run` with an empty HOME on c6c6e2b, which adds the path summary fix and these
records to fc54c6a, passed in 16.3 minutes on an idle machine: 27 of 27 cases, 705,244 unit checks and 163
model and flow tests (the three new summary tests among them).

## Rates

The latencies are those of release 1.2 to the 0.01 ms:

| Run | Sweep 1 | Sweep 2 | Sweep 3 | Budget | Limit |
|---|---|---|---|---|---|
| `rates_highway` | 64.15 | 64.14 | 62.51 | 66.6 | 80 |
| `rates_surround` | 60.75 | 60.72 | 59.23 | 63.4 | 80 |
| `back_to_back_highway` | 64.10 | 67.46 | | 70.1 | 80 |
| `back_to_back_surround` | 60.74 | 60.84 | | 63.5 | 80 |

Milliseconds from a sweep's final point packet to its last output packet. In the rate runs the encoder
windows were 88.9 to 89.8% busy, convolution 43.0 to 45.7% and clear 84.0 to 85.0%, and the power-up clear
76.0% (surround) and 78.0% (highway) with point traffic only, as on 1.2. The refresh count of a 374 ms
surround run is 48,900.

## Not run or not checked

- The netlist simulation's planted faults (`--corrupt-expected`, `--plant-lut`) were not run on this commit;
  they last ran on 181777a and 09af111.
- `make ooc-units` for the units other than the register bus and the SDRAM controller and the congestion
  analysis of the router tails were not run on this commit. `make utilization` was: highway's encoder
  takes 9,460 LUT4 and its SDRAM controller 4,548.
- Router2 was not tried on this lock.
- Surround seed 3's stray flip-flop was not investigated inside nextpnr's legaliser.
