#!/usr/bin/env python3
import argparse
import re
import sys

RING_PERIOD = 5000.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 10.0
BUDGETS = [
    ("west", ("req_", "rsp_"), "clk", 380.0),
    ("east", ("rdd_", "mrq_", "wrd_"), "clk", 470.0),
    ("ring", ("ring_in_", "ring_out_"), "ring_clk", 2250.0),
]

# the clock pins are taken as ideal, as for the insertion delays, and the other ports at a 40 ps transition and the
# 10 fF load of the sign-off constraints
CLOCK_TRANSITION = 0.0
TRANSITION = 40.0
LOAD = 10.0

# the models carry the block's derates in their checks but not in their clock-to-output arcs, which the top level
# derates with its own cells, so those arcs are derated here
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# the derated arcs and the checks are held to the block's own derated timing at an ideal clock edge, no input
# transition and the same load
TIMING_TOLERANCE = 2.0


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ("west", "east", "south", "north") or not words[1].isdigit():
            raise Fault(f"{path}:{number}: not 'edge place port layer'")
        edge, place, name, layer = words
        if name in pins:
            raise Fault(f"{path}:{number}: {name} is listed twice")
        pins[name] = (edge, int(place), layer)
    if not pins:
        raise Fault(f"{path}: no pins")
    return pins


def read_lef(path):
    words = re.sub(r"#[^\n]*", "", read(path)).replace(";", " ; ").split()
    position = 0
    size = None
    pins = {}
    ended = False

    def take():
        nonlocal position
        if position >= len(words):
            raise Fault(f"{path}: ends inside a statement or a pin")
        position += 1
        return words[position - 1]

    def statement():
        result = []
        while (word := take()) != ";":
            result.append(word)
        return result

    while position < len(words):
        word = take()
        if word == "MACRO" and take() != "nma":
            raise Fault(f"{path}: the macro is not nma")
        elif word == "SIZE":
            values = statement()
            if len(values) != 3 or values[1] != "BY":
                raise Fault(f"{path}: SIZE is not 'width BY height'")
            size = (float(values[0]), float(values[2]))
        elif word == "PIN":
            name = take()
            pin = {"use": "SIGNAL", "shapes": []}
            layer = None
            while True:
                word = take()
                if word == "END" and position < len(words) and words[position] == name:
                    take()
                    break
                if word == "USE":
                    pin["use"] = statement()[0]
                elif word == "LAYER":
                    layer = statement()[0]
                elif word == "RECT":
                    values = [float(value) for value in statement()]
                    if layer is None or len(values) != 4:
                        raise Fault(f"{path}: pin {name} has a RECT without a layer or four corners")
                    pin["shapes"].append((layer, *values))
                elif word == "PIN":
                    raise Fault(f"{path}: pin {name} is not closed")
            pins[name] = pin
        elif word == "END" and position < len(words) and words[position] == "LIBRARY":
            ended = True
    if size is None or not pins or not ended:
        raise Fault(f"{path}: the size, the pins or END LIBRARY is missing")
    return size, pins


def edge_of(shape, width, height):
    _, left, bottom, right, top = shape
    sides = {"west": abs(left) < 1e-6, "east": abs(right - width) < 1e-6,
             "south": abs(bottom) < 1e-6, "north": abs(top - height) < 1e-6}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def check_lef(path, order, die):
    faults = []
    (width, height), pins = read_lef(path)
    if abs(width - die[0]) > 1e-6 or abs(height - die[1]) > 1e-6:
        faults.append(f"size {width} x {height} um, not the level's die {die[0]} x {die[1]} um")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals.keys() - order.keys()):
        faults.append(f"pin {name} is not in the pin order")
    for name in sorted(order.keys() - signals.keys()):
        faults.append(f"pin {name} of the pin order is missing")
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        layers = {shape[0] for shape in pins.get(net, {"shapes": []})["shapes"]}
        if pins.get(net, {}).get("use") != use or layers != {"M8", "M9"}:
            faults.append(f"{net} is not a {use.lower()} pin on M8 and M9")

    # place along each edge, west and east from the north, south and north from the west
    places = {"west": [], "east": [], "south": [], "north": []}
    for name in sorted(signals.keys() & order.keys()):
        shapes = signals[name]["shapes"]
        edges = {edge_of(shape, width, height) for shape in shapes}
        layers = {shape[0] for shape in shapes}
        edge, _, layer = order[name]
        if not shapes or edges != {edge}:
            faults.append(f"pin {name} is not on the {edge} edge alone")
            continue
        if layers != {layer}:
            faults.append(f"pin {name} is on {' '.join(sorted(layers))}, not {layer}")
        x = sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes))
        y = sum(shape[2] + shape[4] for shape in shapes) / (2 * len(shapes))
        places[edge].append((-y if edge in ("west", "east") else x, name))
    for edge, found in places.items():
        for place, (_, name) in enumerate(sorted(found), 1):
            if order[name][1] != place:
                faults.append(f"pin {name} is place {place} on the {edge} edge, not {order[name][1]}")
    return faults, len(signals)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, name):
        if name not in self.attributes:
            raise Fault(f"{self.kind} {' '.join(self.names)} has no {name}")
        return self.attributes[name]

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read(path)
    tokens = re.findall(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+', text, re.S)
    tokens = [token for token in tokens if not token.startswith("/*") and token != "\\"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Fault(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                value = take()
                group.attributes[name] = value.strip('"')
                if tokens[position:position + 1] == [";"]:
                    take(";")
            elif following == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                if tokens[position:position + 1] == ["{"]:
                    take("{")
                    group.groups.append(body(Group(name, arguments)))
                else:
                    group.attributes[name] = arguments
                    if tokens[position:position + 1] == [";"]:
                        take(";")
            else:
                raise Fault(f"{path}: attribute {name} is followed by '{following}'")

    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    if position != len(tokens):
        raise Fault(f"{path}: text after the library")
    return library


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def lookup(table, templates, variables):
    template = templates.get(table.names[0]) if table.names else None
    values = numbers(table.get("values"))
    if table.names == ["scalar"]:
        return values[0]
    if template is None:
        raise Fault(f"table template {table.names} is missing")
    axes = []
    for axis in ("1", "2"):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = numbers(table.attributes.get(f"index_{axis}") or template.get(f"index_{axis}"))
        axes.append((index, variables[variable]))
    if len(values) != (len(axes[0][0]) * (len(axes[1][0]) if len(axes) > 1 else 1)):
        raise Fault(f"a table of template {table.names[0]} has {len(values)} values")

    def weights(index, point):
        if len(index) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= point) - 1))
        share = (point - index[low]) / (index[low + 1] - index[low])
        return [(low, 1.0 - share), (low + 1, share)]

    if len(axes) == 1:
        return sum(values[i] * w for i, w in weights(*axes[0]))
    columns = len(axes[1][0])
    return sum(values[i * columns + j] * wi * wj for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def arcs(path, transition=TRANSITION):
    library = read_liberty(path)
    if library.get("time_unit") != "1ps" or library.get("capacitive_load_unit") != ["1", "fF"]:
        raise Fault(f"{path}: times are not in ps or loads not in fF")
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.names == ["nma"]]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell nma")
    variables = {"related_pin_transition": CLOCK_TRANSITION, "constrained_pin_transition": transition,
                 "input_net_transition": CLOCK_TRANSITION}

    # {pin: (direction, {(timing_type, related pin): [values]})}
    found = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        # an output's own capacitance is the wire from its last cell, which the top level adds to the load
        load = LOAD + float(pin.attributes.get("capacitance", 0.0))
        timings = {}
        for timing in pin.find("timing"):
            key = (timing.get("timing_type"), timing.attributes.get("related_pin", ""))
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    value = lookup(table, templates, variables | {"total_output_net_capacitance": load})
                    timings.setdefault(key, []).append(value)
        found[pin.names[0]] = (pin.get("direction"), timings)
    return found


def arrivals(path):
    found = {}
    for clock, late, early in re.findall(r"^(\w+) \{late ([-\d.]+) early ([-\d.]+) mean", read(path), re.M):
        found[f"{clock}_arrival_late"] = float(late)
        found[f"{clock}_arrival_early"] = float(early)
    missing = [clock for clock in ("clk", "ring_clk") if f"{clock}_arrival_late" not in found]
    if missing:
        raise Fault(f"{path}: no arrival of {' '.join(missing)}")
    return found


def check_budgets(slow, slow_arrivals, fast, fast_arrivals, order, periods):
    faults = []
    lines = []
    for name in sorted(order.keys() - slow.keys()):
        faults.append(f"{name} has no pin in the slow model")
    for name in sorted(order.keys() - fast.keys()):
        faults.append(f"{name} has no pin in the fast model")
    for name in sorted((slow.keys() | fast.keys()) - order.keys()):
        faults.append(f"model pin {name} is not in the pin order")
    for group, prefixes, clock, outside in BUDGETS:
        inside = periods[clock] - SETUP_UNCERTAINTY - outside
        late = slow_arrivals[f"{clock}_arrival_late"]
        early = slow_arrivals[f"{clock}_arrival_early"]
        fast_late = fast_arrivals[f"{clock}_arrival_late"]
        fast_early = fast_arrivals[f"{clock}_arrival_early"]
        used = []
        held = []
        for name in sorted(order.keys() & slow.keys() & fast.keys()):
            if not name.startswith(prefixes):
                continue
            direction, timings = slow[name]
            _, fast_timings = fast[name]
            if direction == "input":
                setup = timings.get(("setup_rising", clock))
                hold = fast_timings.get(("hold_rising", clock))
                if not setup or not hold:
                    faults.append(f"input {name} has no setup arc at SS or hold arc at FF from {clock}")
                    continue
                used.append((max(setup) + late, name))
                held.append((fast_early - HOLD_UNCERTAINTY - max(hold), name))
            elif direction == "output":
                delay = timings.get(("rising_edge", clock))
                fast_delay = fast_timings.get(("rising_edge", clock))
                if not delay or not fast_delay:
                    faults.append(f"output {name} has no clock-to-output arc from {clock}")
                    continue
                used.append((max(delay) * LATE_DERATE - early, name))
                held.append((min(fast_delay) * EARLY_DERATE - fast_late - HOLD_UNCERTAINTY, name))
            else:
                faults.append(f"{name} has direction {direction}")
        if not used:
            faults.append(f"no port of the {group} budget has an arc")
            continue
        worst, port = max(used)
        least, held_port = min(held)
        lines.append(f"{group}: {len(used)} ports, {port} uses {worst:.1f} of {inside:.0f} ps inside at SS, "
                     f"{held_port} holds {least:.1f} ps at FF")
        if worst > inside:
            faults.append(f"{port} uses {worst:.1f} ps inside at SS, over the {inside:.0f} ps that the "
                          f"{outside:.0f} ps outside leave")
        if least < 0:
            faults.append(f"{held_port} misses hold at FF by {-least:.1f} ps")
    return faults, lines


def port_timing(path):
    found = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) == 7 and words[1] == "input" and words[3] == "setup" and words[5] == "hold":
            found[words[0]] = ("input", words[2], float(words[4]), float(words[6]))
        elif len(words) == 6 and words[1] == "output" and words[2] == "late" and words[4] == "early":
            found[words[0]] = ("output", None, float(words[3]), float(words[5]))
        else:
            raise Fault(f"{path}:{number}: not 'port input clock setup S hold H' or 'port output late L early E'")
    if not found:
        raise Fault(f"{path}: no ports")
    return found


def check_timing(corner, model, timing):
    faults = []
    worst = {}
    for name in sorted(timing.keys() - model.keys()):
        faults.append(f"{name} has timing at {corner} but no pin in the model")
    for name in sorted(timing.keys() & model.keys()):
        direction, clock, first, second = timing[name]
        arcs_of_pin = model[name][1]
        if direction == "input":
            # the layout's checks hold the clock's uncertainty, which the models leave to the top level
            first -= SETUP_UNCERTAINTY
            second -= HOLD_UNCERTAINTY
            setup = arcs_of_pin.get(("setup_rising", clock))
            hold = arcs_of_pin.get(("hold_rising", clock))
            if not setup or not hold:
                faults.append(f"input {name} has no setup or hold check from {clock} at {corner}")
                continue
            pairs = (("setup", max(setup), first), ("hold", max(hold), second))
        else:
            delay = [value for (kind, _), values in arcs_of_pin.items() if kind == "rising_edge" for value in values]
            if not delay:
                faults.append(f"output {name} has no clock-to-output arc at {corner}")
                continue
            pairs = (("late arrival", max(delay) * LATE_DERATE, first), ("early arrival", min(delay) * EARLY_DERATE, second))
        for kind, modelled, measured in pairs:
            difference = modelled - measured
            if abs(difference) > abs(worst.get(kind, (0.0, ""))[0]):
                worst[kind] = (difference, name)
            if abs(difference) > TIMING_TOLERANCE:
                faults.append(f"{name} {kind} at {corner} is {modelled:.1f} ps in the derated model and {measured:.1f} ps "
                              f"in the layout, {difference:+.1f} ps")
    lines = [f"{corner} {kind}: the derated model is within {difference:+.1f} ps of the layout ({name})"
             for kind, (difference, name) in sorted(worst.items())]
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, nargs=2, type=float, help="width and height of the level's die in um")
    parser.add_argument("--slow", required=True, help="liberty at SS")
    parser.add_argument("--fast", required=True, help="liberty at FF")
    parser.add_argument("--slow-insertion", required=True, help="register arrivals from the clock pins at SS")
    parser.add_argument("--fast-insertion", required=True, help="register arrivals from the clock pins at FF")
    parser.add_argument("--slow-timing", required=True, help="derated port timing of the layout at SS")
    parser.add_argument("--fast-timing", required=True, help="derated port timing of the layout at FF")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--grade", required=True, help="speed grade, for the report")
    parser.add_argument("--period", required=True, type=float, help="period of clk in ps")
    arguments = parser.parse_args()
    periods = {"clk": arguments.period, "ring_clk": RING_PERIOD}
    try:
        order = read_pin_order(arguments.pins)
        faults, count = check_lef(arguments.lef, order, arguments.die)
        budget_faults, lines = check_budgets(arcs(arguments.slow), arrivals(arguments.slow_insertion),
                                             arcs(arguments.fast), arrivals(arguments.fast_insertion), order, periods)
        for corner, model, timing in (("SS", arguments.slow, arguments.slow_timing),
                                      ("FF", arguments.fast, arguments.fast_timing)):
            timing_faults, timing_lines = check_timing(corner, arcs(model, 0.0), port_timing(timing))
            budget_faults += timing_faults
            lines += timing_lines
    except (Fault, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        print(f"check-views: cannot read the views: {error}")
        return 1
    faults += budget_faults
    print(f"check-views: {arguments.grade}, clk at {arguments.period:.0f} ps")
    print(f"check-views: {arguments.lef} has {count} signal pins against {len(order)} in {arguments.pins}")
    for line in lines:
        print(f"check-views: {line}")
    for fault in faults:
        print(f"check-views: FAIL {fault}")
    print(f"check-views: {arguments.grade} {'FAIL' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
