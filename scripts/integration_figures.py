"""Port timing figures of the hand-off views, as quoted in doc/integration.rst."""
import contextlib
import io
import re
import sys

PERIOD = 909.0
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0

# functional budgets (prefix, clock, delay in ps, load in fF)
GROUPS = [
    ("w_", "clk", 360.0, 4.0),
    ("e_", "clk", 455.0, 10.0),
    ("ras_", "clk", 410.0, 10.0),
    ("apb_", "pclk", 2500.0, 10.0),
]


def fail(message):
    sys.exit("integration_figures: " + message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_liberty(path):
    pins = {}
    pin = arc = None
    table = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        group = re.match(r'(pin|bus)\("([^"]+)"\)', text)
        if group:
            pin = None
            if group[1] == "pin":
                pin = pins[group[2]] = {"name": group[2], "arcs": [], "clock": False}
            continue
        if pin is None:
            continue
        try:
            if text.startswith("timing()"):
                arc = {}
                pin["arcs"].append(arc)
            elif text.startswith("direction"):
                pin["direction"] = text.split(":")[1].strip(" ;")
            elif text.startswith("capacitance"):
                pin["capacitance"] = float(text.split(":")[1].strip(" ;"))
            elif text.startswith("clock : true"):
                pin["clock"] = True
            elif text.startswith(("related_pin", "timing_type")):
                arc[text.split(":")[0].strip()] = text.split(":")[1].strip(' ";')
            elif re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text):
                table = arc[text.split("(")[0]] = {"index": None}
            elif re.match(r"(rise|fall)_transition\(", text):
                table = None
            elif text.startswith("index_2"):
                fail(f"{path}:{number}: two-dimensional table, only load tables are read")
            elif table is not None and text.startswith(("index_1", "values")):
                numbers = [float(value) for value in re.search(r'"(.*)"', text)[1].split(",")]
                table["index" if text.startswith("index_1") else "values"] = numbers
        except (ValueError, TypeError, IndexError, KeyError):
            fail(f"{path}:{number}: cannot read '{text}'")
    for pin in pins.values():
        if "direction" not in pin or "capacitance" not in pin:
            fail(f"{path}: pin {pin['name']} has no direction or capacitance")
    return pins


def read_clocks(path):
    flops = {}
    srams = []
    section = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            section = None if not fields else section
            continue
        if section is None:
            section = line.strip()
            continue
        if fields[0] in ("clock", "instance"):
            continue
        try:
            if section == "flops":
                flops[fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:5]]
            elif section == "SRAM clock pins":
                srams.append(float(fields[3]))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for clock in ("clk", "pclk"):
        if clock not in flops:
            fail(f"{path}: no flop row for {clock}")
    if not srams:
        fail(f"{path}: no SRAM clock pins")
    return flops, srams


def find_pin(pins, name):
    if name not in pins:
        fail(f"no pin {name} in the model")
    return pins[name]


def find_arc(pin, related, kind, tables):
    label = f"{pin['name']}: {kind} arc" + (f" to {related}" if related else "")
    for arc in pin["arcs"]:
        if arc.get("related_pin") == related and arc.get("timing_type") == kind:
            for name in tables:
                if name not in arc or "values" not in arc[name]:
                    fail(f"{label} has no {name} table")
            return arc
    fail(f"{label} is missing")


# Linear in load, with the end segments extended beyond the index as OpenSTA does.
def lookup(table, load):
    index, values = table["index"], table["values"]
    if index is None or len(index) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f"table of {len(index)} loads has {len(values)} values")
    i = 1
    while i < len(index) - 1 and load > index[i]:
        i += 1
    slope = (values[i] - values[i - 1]) / (index[i] - index[i - 1])
    return values[i - 1] + slope * (load - index[i - 1])


def constraint(pin, related, kind):
    arc = find_arc(pin, related, kind, ("rise_constraint", "fall_constraint"))
    return max(lookup(arc["rise_constraint"], 0), lookup(arc["fall_constraint"], 0))


def clock_to_output(pin, related, load):
    arc = find_arc(pin, related, "rising_edge", ("cell_rise", "cell_fall"))
    total = load + pin["capacitance"]
    delays = [lookup(arc["cell_rise"], total), lookup(arc["cell_fall"], total)]
    return min(delays), max(delays)


# Ports without a timing group are tied off or unused inside the block.
def ports(pins, prefix, direction):
    found = [pin for pin in pins.values() if pin["name"].startswith(prefix)
             and pin["direction"] == direction and pin["arcs"]]
    if not found:
        fail(f"no {direction} ports {prefix}*")
    return found


def worst(items):
    value, name = max(items)
    return f"{value:.1f}  {name}"


def report(corner, pins, flops, srams):
    print(f"{corner} corner")

    # input capacitance
    print("  pin capacitance (fF)")
    inputs = [pin for pin in pins.values() if pin["direction"] == "input" and not pin["clock"]]
    print("    largest signal input:", worst((pin["capacitance"], pin["name"]) for pin in inputs))
    tag_bits = [f"e_cpl_hdr[{bit}]" for bit in range(72, 80)]
    tags = [find_pin(pins, name)["capacitance"] for name in tag_bits]
    print(f"    e_cpl_hdr[79:72]: {min(tags):.1f} to {max(tags):.1f}")
    for prefix, ready in (("w_", "w_out_ready"), ("e_", "e_req_ready")):
        print(f"    {ready}: {find_pin(pins, ready)['capacitance']:.1f}")
        others = [(pin["capacitance"], pin["name"]) for pin in ports(pins, prefix, "input")
                  if pin["name"] != ready and pin["name"] not in tag_bits]
        print(f"    largest other {prefix}* input:", worst(others))

    # clock path in the model
    print("  clock path from the pin (ps)")
    for clock in ("clk", "pclk"):
        pin = find_pin(pins, clock)
        shortest = find_arc(pin, None, "min_clock_tree_path", ("cell_rise", "cell_fall"))
        longest = find_arc(pin, None, "max_clock_tree_path", ("cell_rise", "cell_fall"))
        low = min(lookup(shortest["cell_rise"], 0), lookup(shortest["cell_fall"], 0))
        high = max(lookup(longest["cell_rise"], 0), lookup(longest["cell_fall"], 0))
        print(f"    {clock}: {low:.1f} to {high:.1f}")

    # constraints of the clk inputs
    print("  worst arcs (ps)")
    setup, hold = {}, {}
    for prefix in ("w_", "e_"):
        for pin in ports(pins, prefix, "input"):
            setup[pin["name"]] = constraint(pin, "clk", "setup_rising")
            hold[pin["name"]] = constraint(pin, "clk", "hold_rising")
    for prefix, ready in (("w_", "w_out_ready"), ("e_", "e_req_ready")):
        value = constraint(find_pin(pins, ready), "clk", "setup_rising")
        print(f"    setup of {ready}: {value:.1f}")
        others = [(value, name) for name, value in setup.items()
                  if name.startswith(prefix) and name != ready]
        print(f"    setup of the other {prefix}* inputs:", worst(others))
    print("    hold of a clk input:", worst((value, name) for name, value in hold.items()))

    # clock to output at the outside load
    outputs = {}
    for prefix, clock, budget, load in GROUPS:
        delays = {pin["name"]: clock_to_output(pin, clock, load)
                  for pin in ports(pins, prefix, "output")}
        outputs.update(delays)
        low = min(delay[0] for delay in delays.values())
        high, name = max((delay[1], name) for name, delay in delays.items())
        print(f"    clock to {prefix}* outputs at {load:g} fF: {low:.1f} to {high:.1f}  {name}")

    # clock summary
    print("  clock arrivals after the pin (ps): count, min, mean, max")
    for clock in ("clk", "pclk"):
        count, low, mean, high = flops[clock]
        print(f"    {count} {clock} flops: {low:.1f}, {mean:.1f}, {high:.1f}")
    mean = sum(srams) / len(srams)
    print(f"    {len(srams)} SRAM clock pins: {min(srams):.1f}, {mean:.1f}, {max(srams):.1f}")

    # neighbour window on clk
    earliest, latest = [], []
    for prefix, clock, budget, load in GROUPS[:3]:
        for name in setup:
            if name.startswith(prefix):
                earliest.append((hold[name] + HOLD_UNCERTAINTY, f"hold of {name}"))
                bound = PERIOD - budget - setup[name] - SETUP_UNCERTAINTY
                latest.append((bound, f"setup of {name}"))
        for name, (shortest, longest) in outputs.items():
            if name.startswith(prefix):
                latest.append((shortest - HOLD_UNCERTAINTY, f"hold at the neighbour, from {name}"))
                bound = longest + budget + SETUP_UNCERTAINTY - PERIOD
                earliest.append((bound, f"setup at the neighbour, from {name}"))
    early, early_by = max(earliest)
    late, late_by = min(latest)
    example = PERIOD - GROUPS[0][2] - setup["w_out_ready"] - SETUP_UNCERTAINTY
    print("  neighbour clock window after the clk pin (ps)")
    print(f"    setup bound of w_out_ready: {example:.1f}")
    print(f"    earliest: {early:.1f}  {early_by}")
    print(f"    latest: {late:.1f}  {late_by}")

    # Margins are taken between the rounded figures, as the document quotes them.
    mean = flops["clk"][2]
    inside_early = mean - round(early, 1)
    inside_late = round(late, 1) - mean
    print(f"    flop mean {mean:.1f} lies {inside_early:.1f} inside the early end"
          f" and {inside_late:.1f} inside the late end")
    print()


def main():
    if len(sys.argv) != 5:
        fail("usage: integration_figures.py SLOW.lib FAST.lib SLOW_clocks.txt FAST_clocks.txt")
    slow_lib, fast_lib, slow_clocks, fast_clocks = sys.argv[1:]

    # Print nothing unless both corners are read in full.
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        report("SS", read_liberty(slow_lib), *read_clocks(slow_clocks))
        report("FF", read_liberty(fast_lib), *read_clocks(fast_clocks))
    print(output.getvalue(), end="")


main()
