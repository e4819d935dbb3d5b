# Verification runs before release 1.2, by topic

These runs are superseded by later ones. The verification document keeps the current method and the
latest figures, and each section below keeps what an earlier run found, with its commit and command.

## Top-level testbench, first runs

With the real shell and an empty core, `sparse_highway` ran for its first 6.5 ms and all 55 register
replies and 3 ARP replies matched the model. Icarus could not compile the common library then, because two
of its files used a signal before declaring it. With the declarations moved, the same shell showed no
unknown control output after reset. The SDRAM clock phase that followed is in "Top-level cases, first
runs".

The rate runs on 8974e31 (RTL of 9605122, before port 5 made its zeros in sys) passed bit-exact:

| Run, ms | Sweep 1 | Sweep 2 | Sweep 3 |
|---|---|---|---|
| `rates_highway` | 63.9 | 63.9 | 62.5 |
| `rates_surround` | 60.5 | 60.5 | 59.2 |
| `back_to_back_highway` | 63.8 | 67.2 | |
| `back_to_back_surround` | 60.5 | 60.6 | |

Their middle-sweep SDRAM load, before and after the clear change (the release 1.0 figures are in "Full-length
rate runs of release 1.0"):

| Window, highway | 9605122 | d6b1031 |
|---|---|---|
| Encoder, length and busy | 11.3 ms, 88.9% | 11.6 ms, 89.0% |
| Convolution, length and busy | 52.3 ms, 45.5% | 52.3 ms, 45.7% |
| Clear, length and busy | 15.2 ms, 99.4% | 15.2 ms, 84.2% |
| Point traffic in the clear window, cycles a ms | 11,700 | 33,065 |

With its write data from pillar, the clear wrote one word a pillar cycle and held the controller's slot for
99% of its window, so ports 0 to 2 got a quarter to a third of their usual cycles there. No sweep was late
or wrong in either run.

## Reset matrix

The reset cases first ran on the RTL of their branch (`scripts/run_cases.py --no-make --jobs 2`, one or two
at a time on the shared machine). A failing case runs to its end time.

| Case | Result | Wall |
|---|---|---|
| `reset_rx_release_surround` | passed, 1,663 checks | 256 s |
| `reset_sys_sending_surround` | passed, 862 checks, one frame cut with a wrong FCS, 421 payloads of the cut sweep taken while resynchronizing | 512 s |
| `reset_conv_highway` | passed, 1,085 checks, its first sweep taken whole as a cut sweep | 319 s |
| `reset_pillar_taken_highway` | failed from output payload 274 (row 68), the cleared input coming out as the bias-only value | 492 s |
| `reset_conv_queued_surround` | failed, the queued sweep never came out (`missing: 1604 out`) | 778 s |
| `reset_rx2_bus_highway` | failed, `missing: 0 out, 2 reply`, one held frame never sent | 617 s |

The three failures went into `tests/cases/known_misses.txt`. At the time the specification said that
`SOFT_RESET` bit 2 held port 2 in reset until cleared, which locks out the register bus, so the model followed
the requirement instead. The specification and the interface document now describe the pulse. After the
fixes the list was empty, and the clean-clone CI run of 735ec78 passed every reset case bit-exact:

| Case | Checks |
|---|---|
| `reset_rx_highway` | 3,135 |
| `reset_rx_release_surround` | 1,663 |
| `reset_rx2_bus_highway` | 1,084 |
| `reset_pillar_surround` | 862 |
| `reset_pillar_taken_highway` | 2,110 |
| `reset_conv_highway` | 1,085 |
| `reset_conv_queued_surround` | 1,663 |
| `reset_sys_surround` | 862 |
| `reset_sys_sending_surround` | 862 |

## Unit benches of the MDIO master and the transmit mux

`make unit JOBS=2` on cf639ea: the `mdio` bench passed 510 checks and caught its five planted faults in
48 s, the register bus bench passed 336 checks and the `frontend` bench 23,586 in each variant. The sixth
plant (`short_gap`) came with the extra low half after a read.

`sh tb/unit/tx_mux/run.sh` on 91f8617:

| Run | Result |
|---|---|
| Bench | 303,113 passed, 0 failed; 9,800 replies and 8,961 output packets sent, 839 dropped, 60,043 beats in 164,720 cycles |
| Coverage | 16,508 picks delayed by the skid (8,954 on a held word), 8,672 picks with both sources waiting, 3,545 packets ending with both skid words full |
| Planted copy | caught with 38,420 failures: 9,178 packets started with a word in the skid, 10,386 against the pick, 18,856 with another packet's length and addresses |
| Time | 38 s from an empty build folder at a load of 30 on 15 cores, 4.2 and 3.4 s for the two simulations alone |

Seeds 2, 7 and 1234 passed as well, and the planted copy failed under each. With replies no longer ahead of
a waiting output packet, 8,639 packets started against the pick. With the spare word never sent, 11,500
beats were lost or duplicated and 3,122 interleaved. With a source let in while the spare word was full,
the bench timed out.

## Simulation speed

Simulated milliseconds per second of wall time, on the shared machine:

| Top level | Verilator | Icarus |
|---|---|---|
| Loopback stand-in | 1.2 to 1.7 | 0.06 |
| Shell, empty core | 0.3 to 0.5 | |
| Full design, highway | about 0.2 | |
| Full design, surround | about 0.3 | |

`-O2` gained about a third over Verilator's default, and two threads made a run slower (3.1 s against
1.8 s).

## CI time

| Commit | `.ci/run` | Cases | Notes |
|---|---|---|---|
| 1ae179e | 23.7 min (`make sim` 22.9) | | `make -j3 ci`, `JOBS=6`, five reset cases not yet in CI |
| 735ec78 | 56.6 min (`make sim` 56.1) | 27 | load 19 to 41 on 15 cores, each case 45 to 90% of a core |
| e624282 | 23.2 min | 25 | beside the rate runs, a gate-level build and two place-and-route runs |
| 5f34f3c | 19.4 min | 25 | the CI service, RTL of e624282 |
| 31a275e | 45.5 min | 25 | 84,880 unit checks, 8 of 8 planted faults, coverage 95.1%, beside eight place-and-route runs |
| d0d81fd | 45.4 min | 25 | 9 of 9 planted faults, coverage 94.9%, the same load |
| 582c950 | 57.5 min | 25 | MDIO bench added, 85,425 unit checks, coverage 95.0%, the same load |

In the 735ec78 run the 27 cases took 11,154 s of CPU time and the 25 kept in CI 10,394 s. Packed onto six
workers, the 25 end after 1,969 s longest first against 1,898 s in alphabetical order, so the order gains
nothing with these times and only keeps a growing case from running on alone. The cases simulated at about
0.1 ms per CPU second against 0.15 to 0.2 in the 1ae179e run. How much of that came from the load and how
much from the larger design was not separated. The case files' `ci_seconds` come from this run.

## Planted faults in the datapaths

`scripts/mutants.py check --jobs 2` on 735ec78 (m010 and m011 with `--only`), two checks side by side on the
loaded machine:

| Row | Line | Fault | Time | Outcome |
|---|---|---|---|---|
| m005 | `conv_loader.v` 119 | `h < 2` to `<=` | 36 s | missed, equivalent |
| m006 | `encoder_divider.v` 126 | `check < 3` to `<=` | 89 s | missed, equivalent |
| m007 | `builder.v` 785 | `point_free` resets to 0 | 255 s | caught |
| m008 | `sdram_ctrl.v` 640 | `&` to `\|` in `fresh` | 26 s | missed |
| m009 | `assembler.v` 313 | `head` resets to 1 | 25 s | missed |
| m010 | `conv_output.v` 51 | `&&` to `\|\|` | 45 s | caught |
| m011 | `encoder.v` 1395 | `8'd0` to `8'd1` | 600 s | missed, time-out |

m011 kept the encoder's walk from finishing, and the encoder bench then had no cycle limit outside `perf`.
m008 and m011 were later retired (line gone) and m009 shown equivalent (see `tests/cases/mutants.csv`).

One clean-clone CI run timed out m007 at the old 600 s limit, because the builder bench ran its five
configurations one after another (558 s on the unmodified tree beside `make sim`). The script now runs them
side by side (74 s alone against 306 s), and the check sets `UNIT_STOP_ON_FAIL=yes`. With that,
`--jobs 4 --only m007 m015` caught m007 in 121 s and m015 in 70 s against baselines of 106 and 215 s, and
the limit went to 1,200 s.

## Line coverage, four-state run and netlist smoke test

The first coverage run on highway reached 95.5% of 3,866 lines (`sparse_highway`, `reset_conv_highway`,
and `bad_frames_highway`, which then failed 18 checks), about 5 to 6 minutes a case:

| File | Coverage | Lines not reached |
|---|---|---|
| `mdio_master.v` | 40.0% | every MDIO transaction, none was started |
| `regbus_bridge.v` | 77.8% | answers into a domain in reset |
| `assembler.v` | 86.5% | lost-head timeout, forced close of a third sweep |
| `regbus.v` | 87.4% | error statuses, soft and PHY resets, MDIO and `LOCAL_IP` writes |
| `tx_mux.v` | 88.6% | output dropped while disabled |
| `encoder.v` | 93.9% | parameter read-back, sweeps with a head absent, join counts |

The first four-state run failed: `sdram_a` and `sdram_ba` were unknown from 21 us until the controller's
first commands, because the command register's bank and address bits had neither reset nor initial value.
With them reset to 0 the run passed on 3b6089b (and in the clean-clone CI of 1ae179e), and the planted WE_n
copy failed as it must. Each run took 150 to 200 s of Icarus time for 0.74 ms.

The netlist smoke test on e624282 first failed to build (the primitive models' DP16KD clashed with the
netlist's own, and Verilator refused the library pad model's test for z on the new DQ pads). With both fixed,
the netlist matched the RTL's 39 register replies on the 4 ms cut in 380 s, but sent a frame with a bad
preamble on every port 10.3 us after power-up. That was TX_EN powering up high ("Timing closure, second pass"). On
05523a5 the gate-level build took 90 minutes, and the script lost the quoting of the testbench's
`-MAKEFLAGS`; with the quoting kept it passed:

```
rtl      39       1045           47  39 passed, 1045 failed, exit 1
netlist  39       1045          390  39 passed, 1045 failed, exit 1
PASS the netlist has the RTL's outcome: 39 passed, 1045 failed, the same failure lines
```

An earlier smoke test reached the cut with 2,071 lines outstanding on both sides in 403 s.

`make netlist-sim` on the netlist of 0460cc7 (release 1.1's netlist): `sparse_highway` passed 1,084 checks,
8 and 9 point packets through the SDRAM to 1,026 output payloads, 32.6 ms simulated at 16.2 us a second in
2,763 s; `--corrupt-expected 500` failed as it must (1,083 passed, 1 failed) in 1,982 s.

## Clock crossing check

On the first four routed full-size runs (highway seed 1, surround seeds 1, 2 and 4) the check found 8 of 12
cross-clock delays within bound and 4 over it, all of them domain resets entering a crossing's shared
asynchronous reset. Every release run since has all 12 within bound.

## Formal check of the crossing FIFO

The no-loss rule first counted 8 edges of each clock. PDR found a sequence from power-up (step 54, commit
3eeddaa) in which a one-cycle read reset came while the read side's power-up release was still crossing,
the write side took two pushes, and the held-back reset emptied them more than 8 edges of each clock after
the reset input fell. The rule then counted rounds. With 8 rounds PDR found the same kind of sequence at
step 53, so the rule waits 16.

The first skew model (down level only, commit 0d67617) found a stale word at step 6 from the open start: the
FIFO was empty at pointer 7, a write reset zeroed the write pointer, and `rd_valid` rose with the old word at
the read pointer before the flush arrived. The third pointer flip-flop of 02bd606 fixed it.

## Not kept

The per-case wall times of the 735ec78 CI run and the earlier estimates of `make sim` on an idle machine
(34 and 26 minutes) are not carried over.
