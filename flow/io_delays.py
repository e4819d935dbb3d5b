#!/usr/bin/env python3
"""Routed delays of the RGMII and SDRAM clock and data paths, for the interface timing budgets."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]

# Runs inside nextpnr (--run): one line per net user, tab separated.
QUERY = r'''
import os, re
pattern = re.compile(os.environ["IO_DELAY_NETS"])
with open(os.environ["IO_DELAY_OUT"], "w") as out:
    for name, net in ctx.nets:
        if not pattern.search(name):
            continue
        driver = "%s.%s" % (net.driver.cell.name, net.driver.port) if net.driver.cell else "-"
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            out.write("%s\t%s\t%s.%s\t%.3f\n" % (name, driver, user.cell.name, user.port, ctx.getDelayNS(delay)))
'''

NETS = r"^(rgmii\d_(rxc|rxd|rx_ctl|txc|txd|tx_ctl)|sdram_|sys_clk|\$glbnet\$)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "query.py")
        table = os.path.join(work, "delays.tsv")
        with open(script, "w") as handle:
            handle.write(QUERY)
        env = dict(os.environ, IO_DELAY_NETS=NETS, IO_DELAY_OUT=table)
        result = subprocess.run(["nextpnr-ecp5"] + DEVICE_ARGS +
                                ["--json", args.routed, "--no-pack", "--no-place", "--no-route", "--run", script],
                                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(table):
            sys.exit("io_delays: nextpnr failed on %s\n%s" % (args.routed, result.stdout[-2000:]))
        rows = [line.rstrip("\n").split("\t") for line in open(table)]

    if not rows:
        sys.exit("io_delays: no RGMII or SDRAM net found in %s" % args.routed)
    for row in rows:
        if len(row) != 4:
            sys.exit("io_delays: unparsed line %r" % row)

    # group by the kind of path
    groups = [
        ("RXC pad to its clock buffer", r"^rgmii\d_rxc\$TRELLIS_IO_IN$", r"\$gbuf\$"),
        ("RXC clock network to the IDDRX1F cells", r"^\$glbnet\$rgmii\d_rxc", r"\$IOL\.CLK$"),
        ("RXD and RX_CTL pad to the IDDRX1F cell", r"^rgmii\d_(rxd|rx_ctl)(\[\d\])?\$TRELLIS_IO_IN$", r"PADDI$"),
        ("sys clock network to the I/O registers", r"^\$glbnet\$sys_clk$", r"\$IOL\.CLK$"),
        ("90-degree clock network to the TXC cells", r"^\$glbnet\$shell_inst\.sys_clk90$", r"\$IOL\.CLK$"),
        ("SDRAM clock network to its ODDRX1F cell", r"^\$glbnet\$shell_inst\.sdram_clk_phase$", r"\$IOL\.CLK$"),
        ("I/O register to the SDRAM and TX pads", r"^(sdram_\w+(\[\d+\])?\$TRELLIS_IO_OUT|sdram_dq_o\[\d+\]|rgmii\d_t\S*\$TRELLIS_IO_OUT)$", r"IOLDO$"),
        ("DQ output-enable register to its pad", r"^sdram_dq_oe_n\[\d+\]$", r"IOLTO$"),
        ("SDRAM DQ pad to its input register", r"^sdram_dq_i\[\d+\]$", r"PADDI$"),
    ]
    print("| Path | Nets | Users | Min ns | Max ns |")
    print("|---|---|---|---|---|")
    missing = []
    for label, net_pattern, user_pattern in groups:
        delays = [float(row[3]) for row in rows
                  if re.search(net_pattern, row[0]) and re.search(user_pattern, row[2])]
        nets = {row[0] for row in rows if re.search(net_pattern, row[0]) and re.search(user_pattern, row[2])}
        if not delays:
            missing.append(label)
            continue
        print("| %s | %d | %d | %.3f | %.3f |" % (label, len(nets), len(delays), min(delays), max(delays)))
    if missing:
        sys.exit("io_delays: no routed net for: %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
