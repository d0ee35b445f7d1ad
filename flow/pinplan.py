#!/usr/bin/env python3
"""Pin and bank plan for the LFE5U-85F-8 CABGA756, written as constraints/pins.lpf."""
import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

BANKS = {
    0: ("top", 3.3),
    1: ("top", 3.3),
    2: ("right, upper", 2.5),
    3: ("right, lower", 3.3),
    4: ("bottom", 3.3),
    6: ("left, lower", 2.5),
    7: ("left, upper", 2.5),
    8: ("bottom, configuration", None),
}
IO_VOLTAGE = {"LVDS": 2.5, "LVCMOS33": 3.3}
SIDE_BANKS = (2, 3, 6, 7)
FREQUENCIES = {"ref_clk_p": 150, "osc_25m": 25, "rgmii_rxc": 125}

# Ports that use a special-function pin for that function
CLOCK_FUNCTIONS = {"ref_clk_p": r"GPLL0T_IN$", "osc_25m": r"^PCLKT|GPLL\dT_IN$", "rgmii_rxc": r"^PCLKT"}

# Banks 7 and 2 have nine A/B pairs without a special function and a DAC port needs ten. The tenth takes
# row 41, whose A pin is a general-routing clock input, because the other spare row has a PCLKT pair with
# a dedicated route into the corner PLL.
WAIVED = {
    "N3": "GR_PCLK7_1 carries dac_a_d_p[7], bank 7 has nine ordinary A/B pairs for ten",
    "N30": "GR_PCLK2_1 carries dac_b_d_p[7], bank 2 has nine ordinary A/B pairs for ten",
}


class PlanError(Exception):
    pass


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def load_pins(path):
    database = json.loads(path.read_text())
    metadata = {(item["row"], item["col"], item["pio"]): item for item in database["pio_metadata"]}
    pins = {}
    for site, place in database["packages"][PACKAGE].items():
        info = metadata.get((place["row"], place["col"], place["pio"]))
        if info is None:
            raise PlanError(f"pin {site} has no PIO metadata in {path}")
        pins[site] = {
            "site": site, "bank": info["bank"], "row": place["row"], "col": place["col"],
            "pio": place["pio"], "function": info.get("function", ""),
        }
    return pins


def ordinary(pin, waived=()):
    return pin["function"] == "" or pin["site"] in waived


def partner(pins, pin):
    pio = {"A": "B", "C": "D"}.get(pin["pio"])
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], pio):
            return other
    return None


class Planner:
    def __init__(self, pins):
        self.pins = pins
        self.used = {}
        self.ports = []

    def take(self, port, site, io_type, group):
        if site not in self.pins:
            raise PlanError(f"{port}: no pin {site} in {PACKAGE}")
        self.ports.append({"port": port, "site": site, "io_type": io_type, "group": group})
        self.used.setdefault(site, []).append(port)
        if io_type == "LVDS":
            mate = partner(self.pins, self.pins[site])
            if mate is not None:
                self.used.setdefault(mate["site"], []).append(port + " (negative leg)")

    def free(self, bank, pio=None, key=None):
        candidates = [pin for pin in self.pins.values()
                      if pin["bank"] == bank and ordinary(pin, WAIVED) and pin["site"] not in self.used
                      and (pio is None or pin["pio"] in pio)]
        return sorted(candidates, key=key or (lambda pin: (pin["row"], pin["col"], pin["pio"])))

    def lvds_rows(self, bank):
        # free A pins whose B pin is also free, one differential pair per row, neither with a special function
        rows = []
        for pin in sorted(self.pins.values(), key=lambda pin: pin["row"]):
            if pin["bank"] != bank or pin["pio"] != "A":
                continue
            mate = partner(self.pins, pin)
            if (mate and pin["site"] not in self.used and mate["site"] not in self.used
                    and ordinary(pin, WAIVED) and ordinary(mate, WAIVED)):
                rows.append(pin)
        return rows

    def site_of(self, port):
        return next(item["site"] for item in self.ports if item["port"] == port)


def plan(pins, overrides):
    planner = Planner(pins)

    def by_function(name):
        return next(pin["site"] for pin in pins.values() if pin["function"] == name)

    # reference and trigger, bank 7
    planner.take("ref_clk_p", by_function("ULC_GPLL0T_IN"), "LVDS", "reference")
    trigger = planner.free(7, pio="C")[0]
    planner.take("trig_p", trigger["site"], "LVDS", "trigger")

    # readout state and strobe, the first three ordinary pairs of bank 6
    readout = [*bus("readout_state_p", 2), "readout_strobe_p"]
    rows = planner.lvds_rows(6)
    if len(rows) < len(readout):
        raise PlanError(f"bank 6 has {len(rows)} free LVDS pairs, {len(readout)} needed")
    for name, pin in zip(readout, rows):
        planner.take(name, pin["site"], "LVDS", "readout")

    # DAC ports, ten true LVDS output pairs each, from the top of the bank down
    port_a = ["dac_a_clk_p", "dac_a_frame_p", *bus("dac_a_d_p", 8)]
    port_b = ["dac_b_clk_p", "dac_b_frame_p", *bus("dac_b_d_p", 8)]
    for bank, names in ((7, port_a), (2, port_b)):
        rows = planner.lvds_rows(bank)
        if len(rows) < len(names):
            raise PlanError(f"bank {bank} has {len(rows)} free LVDS pairs, {len(names)} needed")
        for name, pin in zip(names, rows):
            planner.take(name, pin["site"], "LVDS", "DAC port A" if bank == 7 else "DAC port B")

    # oscillator on PCLKT1_0, which has a dedicated route into the upper-right PLL (PLL_HOST)
    planner.take("osc_25m", by_function("PCLKT1_0"), "LVCMOS33", "oscillator")

    # RGMII receive clock on PCLKT0_0, the rest of the PHY nearest to it in bank 0
    receive_clock = pins[by_function("PCLKT0_0")]
    planner.take("rgmii_rxc", receive_clock["site"], "LVCMOS33", "RGMII receive")
    near_receive = lambda pin: (abs(pin["col"] - receive_clock["col"]), pin["col"], pin["pio"])
    phy = [("rgmii_rx_ctl", "RGMII receive")] + [(name, "RGMII receive") for name in bus("rgmii_rxd", 4)]
    phy += [("rgmii_txc", "RGMII transmit"), ("rgmii_tx_ctl", "RGMII transmit")]
    phy += [(name, "RGMII transmit") for name in bus("rgmii_txd", 4)]
    phy += [("mdc", "PHY management"), ("mdio", "PHY management"), ("phy_rst_n", "PHY management")]
    for name, group in phy:
        planner.take(name, planner.free(0, key=near_receive)[0]["site"], "LVCMOS33", group)

    # reset and status in bank 1, nearest the oscillator
    oscillator = pins[planner.site_of("osc_25m")]
    near_oscillator = lambda pin: (abs(pin["col"] - oscillator["col"]), pin["col"], pin["pio"])
    for name in ["rst_n", *bus("led", 4)]:
        planner.take(name, planner.free(1, key=near_oscillator)[0]["site"], "LVCMOS33", "reset and status")

    # SDRAM: clock, command and the low half of the data bus fill bank 4
    bottom = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n",
              *bus("sdram_dq", 16)[:8], "sdram_dqm[0]", *bus("sdram_dq", 16)[8:], "sdram_dqm[1]"]
    side = [*bus("sdram_a", 13), *bus("sdram_ba", 2),
            *[f"sdram_dq[{index}]" for index in range(16, 24)], "sdram_dqm[2]",
            *[f"sdram_dq[{index}]" for index in range(24, 32)], "sdram_dqm[3]"]
    bank4 = planner.free(4, key=lambda pin: (-pin["col"], pin["pio"]))
    if len(bank4) < len(bottom):
        raise PlanError(f"bank 4 has {len(bank4)} free pins, {len(bottom)} needed")
    for name, pin in zip(bottom, bank4):
        planner.take(name, pin["site"], "LVCMOS33", "SDRAM")

    # the rest of the SDRAM on the lower right, from the bottom corner up
    bank3 = planner.free(3, key=lambda pin: (-pin["row"], pin["pio"]))
    if len(bank3) < len(side):
        raise PlanError(f"bank 3 has {len(bank3)} free pins, {len(side)} needed")
    for name, pin in zip(side, bank3):
        planner.take(name, pin["site"], "LVCMOS33", "SDRAM")

    # overrides exist to show that the checks catch a bad plan
    for item in overrides:
        port, _, site = item.partition("=")
        entry = next((entry for entry in planner.ports if entry["port"] == port), None)
        if entry is None:
            raise PlanError(f"override names no port: {port}")
        planner.used[entry["site"]].remove(port)
        entry["site"] = site
        planner.used.setdefault(site, []).append(port)

    return planner


def check(planner, waived):
    pins = planner.pins
    errors = []
    for site, users in planner.used.items():
        if len(users) > 1:
            errors.append(f"pin {site} used by {', '.join(users)}")

    for entry in planner.ports:
        port, site, io_type = entry["port"], entry["site"], entry["io_type"]
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: no pin {site} in {PACKAGE}")
            continue
        bank = pin["bank"]
        if bank == 8:
            errors.append(f"{port}: {site} is a configuration pin (bank 8)")
        voltage = BANKS.get(bank, (None, None))[1]
        if voltage != IO_VOLTAGE[io_type]:
            errors.append(f"{port}: {io_type} needs {IO_VOLTAGE[io_type]} V, bank {bank} of {site} is at {voltage} V")
        if io_type == "LVDS":
            output = not port.startswith(("ref_clk", "trig", "readout"))
            roots = ("A",) if output else ("A", "C")
            if bank not in SIDE_BANKS:
                errors.append(f"{port}: LVDS on {site} in bank {bank}, true LVDS is on the left and right banks only")
            if pin["pio"] not in roots:
                errors.append(f"{port}: LVDS {'output' if output else 'input'} on PIO {pin['pio']} of {site}, "
                              f"must be on {' or '.join(roots)}")
            if partner(pins, pin) is None:
                errors.append(f"{port}: {site} has no negative leg in {PACKAGE}")

    # clock pins
    for port, pattern in CLOCK_FUNCTIONS.items():
        site = planner.site_of(port)
        function = pins[site]["function"] if site in pins else ""
        if not re.search(pattern, function):
            errors.append(f"{port}: {site} ({function or 'no clock function'}) is not a dedicated clock input")

    # special-function pins, negative legs included, serve only their own function
    for site, users in planner.used.items():
        pin = pins.get(site)
        if pin is None or pin["function"] == "" or site in waived:
            continue
        for user in users:
            port = user.removesuffix(" (negative leg)")
            if port not in CLOCK_FUNCTIONS:
                errors.append(f"{user}: {site} is a special-function pin ({pin['function']})")

    # banks named for each interface
    sides = {"reference": {7}, "trigger": {7}, "readout": {6}, "DAC port A": {7}, "DAC port B": {2},
             "oscillator": {0, 1}, "RGMII receive": {0, 1}, "RGMII transmit": {0, 1},
             "PHY management": {0, 1}, "reset and status": {0, 1}, "SDRAM": {3, 4}}
    for entry in planner.ports:
        pin = pins.get(entry["site"])
        if pin and pin["bank"] not in sides[entry["group"]]:
            errors.append(f"{entry['port']}: {entry['site']} is in bank {pin['bank']}, "
                          f"{entry['group']} belongs in bank {' or '.join(map(str, sorted(sides[entry['group']])))}")
    if errors:
        raise PlanError("pin plan check failed:\n  " + "\n  ".join(errors))


def write_lpf(planner, path):
    lines = ["# Generated by flow/pinplan.py from the Trellis database, do not edit.",
             f"# LFE5U-85F-8 {PACKAGE}. Bank VCCIO: 0, 1, 3, 4 at 3.3 V, 2, 6 and 7 at 2.5 V."]
    lines += [f"# Special-function pin {site} waived: {reason}." for site, reason in WAIVED.items()]
    lines.append("")
    lines.append("# clocks")
    for port, frequency in FREQUENCIES.items():
        lines.append(f'FREQUENCY PORT "{port}" {frequency} MHZ;')
    group = None
    for entry in planner.ports:
        if entry["group"] != group:
            group = entry["group"]
            lines += ["", f"# {group}"]
        lines.append(f'LOCATE COMP "{entry["port"]}" SITE "{entry["site"]}";')
        lines.append(f'IOBUF PORT "{entry["port"]}" IO_TYPE={entry["io_type"]};')
    path.write_text("\n".join(lines) + "\n")


def bank_table(planner):
    pins = planner.pins
    rows = [("Bank", "Side", "VCCIO", "Pins", "Used", "Free", "Contents")]
    for bank, (side, voltage) in sorted(BANKS.items()):
        total = [site for site, pin in pins.items() if pin["bank"] == bank]
        used = [site for site in total if planner.used.get(site)]
        groups = []
        for entry in planner.ports:
            if pins.get(entry["site"], {}).get("bank") == bank and entry["group"] not in groups:
                groups.append(entry["group"])
        if bank == 8:
            groups.append("configuration only")
        rows.append((str(bank), side, f"{voltage} V" if voltage else "set by use", str(len(total)),
                     str(len(used)), str(len(total) - len(used)),
                     ", ".join(groups) or "spare"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def check_placed(planner, routed):
    # every port of the plan placed by nextpnr on its planned site
    cells = json.loads(routed.read_text())["modules"]["top"]["cells"]
    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if cell["type"] == "TRELLIS_IO" and match:
            placed[name.removesuffix("$tr_io")] = (int(match[2]), int(match[1]), match[3])
    errors = []
    for entry in planner.ports:
        pin = planner.pins[entry["site"]]
        where = placed.get(entry["port"])
        if where != (pin["row"], pin["col"], pin["pio"]):
            errors.append(f"{entry['port']}: planned {entry['site']}, placed at {where}")
    if errors:
        raise PlanError("placement check failed:\n  " + "\n  ".join(errors))
    print(f"all {len(planner.ports)} ports placed on their planned pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, default=DATABASE)
    parser.add_argument("--lpf", type=Path, help="constraints file to write")
    parser.add_argument("--override", action="append", default=[], metavar="PORT=SITE",
                        help="move one port, to exercise the checks")
    parser.add_argument("--check-placed", type=Path, metavar="ROUTED_JSON",
                        help="compare nextpnr's placement with the plan")
    parser.add_argument("--no-waivers", action="store_true",
                        help="check the waived special-function pins like any other")
    args = parser.parse_args()

    try:
        waived = {} if args.no_waivers else WAIVED
        planner = plan(load_pins(args.database), args.override)
        check(planner, waived)
        if args.check_placed:
            check_placed(planner, args.check_placed)
            return
        if args.lpf:
            write_lpf(planner, args.lpf)
        print(bank_table(planner))
        print(f"{len(planner.ports)} ports")
        for site, reason in waived.items():
            print(f"waived: special-function pin {site}, {reason}")
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
