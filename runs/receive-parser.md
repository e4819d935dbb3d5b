# Receive parser timing

The first locked runs on commit e624282 (`runs/first-locked-run.md`) missed 125 MHz on rx0 with highway seeds 1 and 4 (104.6 and 119.5 MHz)
and surround seed 1 (115.4 MHz). The failing endpoints per clock, listed by `flow/paths.py` from the routed
databases, all sit in the receive MAC of port 0:

    highway-seed1   48 endpoints, WNS -1.563 ns  receive.at -> receive.peer_mac CE     depth 4
    highway-seed4    7 endpoints, WNS -0.368 ns  receive.at -> receive.peer_mac CE     depth 4
    surround-seed1  11 endpoints, WNS -0.668 ns  receive.at -> receive.target_ip CE   depth 3

Each capture enable was decoded in its own cycle from the one-hot position, the EtherType compare and
`rx_dv`, and drove a 32- or 48-bit register, so three or four LUTs and a wide net lay in one cycle. The other
receive clocks showed the same kind of path (the record multiplexer behind the flush state into `rec_data`,
`rx_dv` into the payload word's LSR), still passing.

## Fix

`mac_rx` now parses in two stages a cycle apart, as the microarchitecture document describes. Every capture
enable, the fixed-byte checks and the checksum step are registered strobes decided from the position a byte
ahead. The byte itself is registered again after the pins and copied three times, the MAC strobes twice. The
byte's share of the CRC step is registered a stage early, and the address compares are split by byte. At the
end of a frame the FCS residue, length and total-length compares are registered before the checks are
taken, and the outcome is decoded a cycle before the record sequence starts. The record sequence is one-hot
and the payload word no longer clears its upper bytes.

## Unit alone

`flow/ooc.py mac_rx --clock clk=166 --seed N --files rtl/shell/mac_rx.v rtl/shell/mac_crc32.v`, nextpnr-ecp5
0.11 out of context, post-route figures. The seed 3 run of the old RTL took its file from 5f34f3c under the
module name `mac_rx_old`.

| RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | FF | Worst path |
|---|---|---|---|---|---|---|
| before (5f34f3c) | 147.9 | 150.7 | 157.6 | 741 | 571 | `at[25]`, `is_arp` through four LUTs into the `peer_mac` CE; `ip_len` through a subtract and compare into `udp_len_ok` |
| two stages (ae3f5a7) | 201.0 | 208.7 | not run | 691 | 665 | the 48-bit MAC compare into `mac_match`, four LUTs; the CRC step, five LUTs |
| CRC and compares split (7e2300c) | 204.8 | 203.4 | 221.7 | 737 | 709 | the `take_peer_mac` decode, four LUTs; `send_end` fanning out to `rec_data` (3.4 ns of routing) |

While taking the first row, `flow/ooc.py` printed 187.1 MHz for both seeds. nextpnr under `--timing-allow-fail`
prints a missed clock after routing as a warning, which the script did not read, so it reported the placement
estimate. The script now reads warnings as well and gives 147.9 and 150.7 MHz on the same logs. Figures in
`runs/ooc-units.md` for units that missed their target may carry the same error and were not rechecked here.

## Equivalence

Old and new `mac_rx` were run side by side in Icarus on random traffic (1,500 frames per seed, seeds 1 to 6,
with and without a stalled `rec_ready`): good datagrams of 0 to 1,472 bytes, bit errors, bad header fields,
ARP requests of 32 to 60 bytes, oversized and truncated frames, garbage, preambles of 0 to 7 bytes and gaps of
5 to 30 bytes. The record streams are identical apart from two expected differences. Records leave four
cycles later, so where `rec_ready` changes, a different record can be the one lost. A frame whose last byte is
header byte 40 keeps the previous payload length in its end record, which the receive store never reads. Three
more seeds with no preamble and a one-cycle gap between all frames gave identical records too, so the info
records are out before the next frame's source MAC overwrites them. The harness compares against the old RTL
and is not committed.

## Tests

| Test | Result |
|---|---|
| `tb/unit/gige/run.sh` | 328 passed, 0 failed (320 before, plus the new length-limit and runt checks) |
| the same with the frame limit moved to 1,523 bytes in `mac_rx` | fails: `frame of 1,523 bytes counted as an error: 0` |
| `scripts/run_cases.py --jobs 2 sparse_highway reset_rx_release_surround bad_frames_highway` on 7e2300c | pass: 1,084, 1,663 and 2,115 checks (336, 461 and 571 s) |
| `make lint` | no warning, three variants |
| `scripts/xcheck.py --variant 0` | `PASS no unknown level on any output pin after reset` (463 s of simulation) |

## Full size

`PNR_THREADS=1 flow/build.py pnr --no-lock --variant highway --seed 1` on the RTL of 7e2300c, one run on the
shared machine. It ran without the shell lock, because the committed lock names cells of the old netlist and
has to be extracted again before a locked run. The figures of the first locked run below had the lock.

| Run | rx0 | rx1 | rx2 | sys | pillar | conv |
|---|---|---|---|---|---|---|
| first locked run (e624282), highway seed 1 | 104.6 | 141.7 | 144.8 | 100.9 | 81.1 | 92.8 |
| this RTL, highway seed 1, unlocked | 147.8 | 154.8 | 161.9 | 102.3 | 73.8 | 84.5 |

    Info: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 147.78 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii1_rxc$TRELLIS_IO_IN': 154.80 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii2_rxc$TRELLIS_IO_IN': 161.92 MHz (PASS at 125.00 MHz)

The worst rx0 path is now `byte_in` into the `ip_fixed_bad` check (6.77 ns, two LUTs, 5.27 ns of it routing).
The 12 crossings stay below their bounds and all 90 RGMII and SDRAM pins keep their I/O registers. sys and
conv miss as before, from paths outside the receive MAC. Surround, the other seeds and a locked run were not
run, so the figure on the committed seed with the lock is still open.
