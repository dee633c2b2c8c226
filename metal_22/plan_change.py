#!/usr/bin/env python3
"""Gate change of release 2.2 planned on the 2.1 netlist.

plan_change.py candidates NETLIST DEF MAP PLAN_DIR   lists the nets that carry each tapped function
plan_change.py plan NETLIST DEF MAP PLAN_DIR         picks groups and nets, writes change.tsv and plan.txt
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

LIBERTY = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
MAX_FANOUT = 8
SETUP_FLOOR_NS = 1.0
HOLD_FLOOR_NS = 0.05
# A spare flop's clock must be within these of the registers' mean arrival, or
# the paths it launches lose that much hold (slow, fast).
CLOCK_WINDOW_NS = (0.10, 0.04)
CAPTURE_STRIP_UM = (20.16, 360.68, 56.16, 1024.38)
CANDIDATE_REACH_UM = 400.0


def fail(message):
    sys.exit("PLAN FAIL: " + message)


class Design:
    def __init__(self, netlist_path, def_path, map_path):
        self.instances, assigns = netlist_sim.read_netlist(netlist_path)
        if assigns:
            fail("the netlist has assign statements")
        self.liberty = netlist_sim.read_liberty(LIBERTY)
        self.master = {name: master for name, master, _ in self.instances}
        self.pins = {name: pins for name, _, pins in self.instances}
        self.loads = {}
        self.drivers = {}
        for name, master, pins in self.instances:
            cell = self.liberty.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.place = {}
        with open(def_path) as file:
            scale = 1000.0
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    self.place[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                if line.startswith("END COMPONENTS"):
                    break
        self.def_path = def_path
        self.scale = scale
        self.read_map(map_path)
        self.simulate()

    def wire_lengths(self, names):
        """Routed wire of each named net in the start DEF, in um."""
        wanted = {name.replace("\\", ""): name for name in names}
        lengths = {}
        current = None
        inside = False
        with open(self.def_path) as file:
            for line in file:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not inside:
                    continue
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                    current = name if name in wanted else None
                    if current:
                        lengths[current] = 0.0
                if current is None or not any(word in ("ROUTED", "NEW") for word in words):
                    continue
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        lengths[current] += (abs(x - previous[0]) + abs(y - previous[1])) / self.scale
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
        missing = set(wanted) - set(lengths)
        if missing:
            fail(f"nets missing from the DEF: {' '.join(sorted(missing)[:5])}")
        return lengths

    def read_map(self, path):
        self.map_rows = []
        self.header = {}
        for line in open(path):
            if line.startswith("#"):
                match = re.match(r"# mean clock arrival of the (\w+) registers: ([\d.]+) ns slow, ([\d.]+) ns fast", line)
                if match:
                    self.header[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                match = re.match(r"# \d+ groups, scan chains of ([\d, ]+) flops", line)
                if match:
                    self.chains = [int(n.replace(",", "")) for n in match.group(1).split(", ")]
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "group":
                continue
            self.map_rows.append(fields)
        if "clk_core" not in self.header or not getattr(self, "chains", None):
            fail(f"{path} lacks the clock means or the chain lengths")

    def simulate(self):
        bits = 4096
        simulation = netlist_sim.Simulation(self.liberty, self.instances, [], bits=bits, seed=3)
        # The APB address decodes need addresses near 0 to show up at all.
        generator = netlist_sim.random.Random(5)
        for bit in range(12):
            word = 0
            for position in range(bits):
                if generator.random() < 0.08:
                    word |= 1 << position
            simulation.value[f"apb_paddr[{bit}]"] = word
        simulation.run()
        self.value = simulation.value
        self.mask = simulation.mask

    def instance(self, pattern):
        hits = [name for name in self.pins if re.fullmatch(pattern, name)]
        if len(hits) != 1:
            fail(f"{len(hits)} instances match {pattern}")
        return hits[0]

    def pin_net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            fail(f"{instance}/{pin} is not connected")
        return net

    def register_q(self, pattern):
        return self.value[self.pin_net(self.instance(pattern), "Q")]

    def nets_with(self, word):
        return sorted(net for net, value in self.value.items()
                      if value == word and net in self.drivers and not net.startswith("clknet"))

    def group_rows(self, group, item, domain=None):
        return [row for row in self.map_rows if row[0] == group and row[1] == item
                and (domain is None or row[2] == domain)]

    def centroid(self, group):
        row = self.group_rows(group, "centroid")[0]
        return float(row[5]), float(row[6])

    def groups(self):
        return sorted({row[0] for row in self.map_rows if row[1] == "centroid"})

    def net_distance(self, net, point):
        pins = [self.drivers[net][0]] + [name for name, _ in self.loads.get(net, [])]
        return min(abs(self.place[name][0] - point[0]) + abs(self.place[name][1] - point[1])
                   for name in pins if name in self.place)


def functions(design):
    """Every 2.1 function that the change taps, as a simulation word."""
    mask = design.mask
    q = design.register_q
    capturing = q(r"u_core\.u_capture\.capturing_q\$.*")
    abort = q(r"u_core\.u_capture\.abort_q\$.*")
    arm_delayed = q(r"u_core\.u_capture\.arm_delayed_q\$.*")
    kill = abort | (mask ^ arm_delayed)
    address = [design.value[f"apb_paddr[{bit}]"] for bit in range(12)]
    address_zero = mask
    for word in address:
        address_zero &= mask ^ word
    pready = q(r"u_apb_regs\.apb_pready\$.*")
    state = [q(rf"u_apb_regs\.apb_state_q\[{bit}\]\$.*") for bit in range(2)]
    transfer_start = design.value["apb_psel"] & (mask ^ pready) & (mask ^ state[0]) & (mask ^ state[1])
    capturing_flop = design.instance(r"u_core\.u_capture\.capturing_q\$.*")
    return {
        "core_reset": design.value[design.pin_net(capturing_flop, "RESET_B")],
        "scan_enable": design.value[design.pin_net(capturing_flop, "SCE")],
        "arm": q(r"u_core\.u_capture\.arm_q\$.*"),
        "arm_delayed": arm_delayed,
        "not_capturing_unkilled": mask ^ (capturing & (mask ^ kill)),
        "valid": q(r"u_core\.u_capture\.bus_valid_q\$.*"),
        "read_stage": q(r"u_core\.request_stage_q\[1\]\$.*"),
        "answer_status": q(r"u_core\.answer_status_q\$.*"),
        "status_bit_7_next": design.value[design.pin_net(design.instance(r"u_core\.register_word_q\[7\]\$.*"), "D")],
        "transfer_start": transfer_start,
        "id_read": address_zero & (mask ^ design.value["apb_pwrite"]),
        "id_bit_8_next": design.value[design.pin_net(design.instance(r"u_apb_regs\.apb_prdata\[8\]\$.*"), "D")],
        "id_bit_12_next": design.value[design.pin_net(design.instance(r"u_apb_regs\.apb_prdata\[12\]\$.*"), "D")],
    }


def read_slack(plan_dir):
    slack = {}
    for corner in ("slow", "fast"):
        path = os.path.join(plan_dir, f"candidate_nets_{corner}.tsv")
        if not os.path.exists(path):
            fail(f"no slack table {path}")
        for line in open(path).read().splitlines()[1:]:
            net, _, _, setup, hold = line.split("\t")
            entry = slack.setdefault(net, {})
            entry[corner] = (float(setup) if setup != "-" else None, float(hold) if hold != "-" else None)
    return slack


def capture_registers(design):
    """Registers loaded from a cap_* port through buffers alone."""
    found = set()
    frontier = [net for net in design.loads if net.startswith("cap_")]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in design.loads.get(net, []):
            cell = design.liberty.get(design.master[name], {})
            if cell.get("sequential"):
                found.add(name)
            elif design.master[name].startswith("sg13g2_buf"):
                out = design.pins[name].get("X")
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    return found


def clock_sinks(design, net):
    sinks = []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for name, pin in design.loads.get(current, []):
            master = design.master[name]
            if master.startswith(("sg13g2_buf", "sg13g2_inv")):
                frontier.append(design.pins[name].get("X") or design.pins[name].get("Y"))
            else:
                sinks.append(name)
    return sinks


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("candidates", "plan"):
        sys.exit(__doc__)
    command, netlist_path, def_path, map_path, plan_dir = sys.argv[1:]
    design = Design(netlist_path, def_path, map_path)
    os.makedirs(plan_dir, exist_ok=True)
    words = functions(design)

    # Groups
    mean_slow, mean_fast = design.header["clk_core"]
    anchor_names = [design.instance(p) for p in (r"u_core\.u_capture\.capturing_q\$.*",
                                                 r"u_core\.u_capture\.bus_valid_q\$.*",
                                                 r"u_core\.u_capture\.arm_q\$.*",
                                                 r"u_core\.u_capture\.arm_delayed_q\$.*")]
    anchor = tuple(sum(design.place[n][axis] for n in anchor_names) / len(anchor_names) for axis in (0, 1))
    capture = capture_registers(design)
    if not capture:
        fail("no capture registers found from the cap_* ports")
    gap_choices = []
    for group in design.groups():
        clock = design.group_rows(group, "clock", "clk_core")
        if not clock or clock[0][3] == "-":
            continue
        slow, fast = float(clock[0][9]), float(clock[0][10])
        early = (mean_slow - slow, mean_fast - fast)
        sinks = clock_sinks(design, clock[0][3])
        leads_to_capture = any(sink in capture for sink in sinks)
        centre = design.centroid(group)
        distance = abs(centre[0] - anchor[0]) + abs(centre[1] - anchor[1])
        fits = abs(early[0]) <= CLOCK_WINDOW_NS[0] and abs(early[1]) <= CLOCK_WINDOW_NS[1] and not leads_to_capture
        gap_choices.append((not fits, distance, group, clock[0][3], early, len(sinks), leads_to_capture))
    gap_choices.sort()
    if not gap_choices or gap_choices[0][0]:
        fail("no group has a clk_core net within the clock window that leads to no capture register")
    gap_group, clock_net = gap_choices[0][2], gap_choices[0][3]

    def nearest_group(names):
        point = tuple(sum(design.place[n][axis] for n in names) / len(names) for axis in (0, 1))
        return min(design.groups(), key=lambda g: abs(design.centroid(g)[0] - point[0])
                   + abs(design.centroid(g)[1] - point[1])), point

    status_register = design.instance(r"u_core\.register_word_q\[7\]\$.*")
    id_registers = [design.instance(r"u_apb_regs\.apb_prdata\[8\]\$.*"),
                    design.instance(r"u_apb_regs\.apb_prdata\[12\]\$.*")]
    status_group, _ = nearest_group([status_register])
    id_group, _ = nearest_group(id_registers)
    if len({gap_group, status_group, id_group}) != 3:
        fail(f"groups overlap: {gap_group} {status_group} {id_group}")

    # Reset, scan enable and stitch of the spare flop
    reset_row = design.group_rows(gap_group, "reset", "clk_core")[0]
    capturing = design.instance(r"u_core\.u_capture\.capturing_q\$.*")
    if design.value[reset_row[3]] != design.value[design.pin_net(capturing, "RESET_B")]:
        fail(f"reset net {reset_row[3]} is not the capture front's reset")
    enable_row = design.group_rows(gap_group, "scan_enable")[0]
    if design.value[enable_row[3]] != design.value[design.pin_net(capturing, "SCE")]:
        fail(f"scan enable net {enable_row[3]} is not the scan enable")
    shortest = min(design.chains)
    stitch_rows = [row for index, length in enumerate(design.chains) if length == shortest
                   for row in design.group_rows(gap_group, f"stitch_{index}", "clk_core") if row[3] != "-"]
    if not stitch_rows:
        fail(f"group {gap_group} has no clk_core stitch point on a chain of {shortest} flops")

    candidates = {}
    for name, word in words.items():
        if name.endswith("_next"):
            continue
        nets = [net for net in design.nets_with(word) if len(design.loads.get(net, [])) < MAX_FANOUT]
        if name in ("core_reset", "scan_enable"):
            # These trees have hundreds of nets; only those near the group count.
            nets = [net for net in nets if design.net_distance(net, design.centroid(gap_group)) <= CANDIDATE_REACH_UM]
        if not nets:
            fail(f"no net of the 2.1 netlist carries {name} with a free load")
        candidates[name] = nets


    if command == "candidates":
        with open(os.path.join(plan_dir, "candidate_nets.txt"), "w") as file:
            names = set()
            for nets in candidates.values():
                names.update(nets)
            for row in stitch_rows:
                names.add(design.pin_net(row[3].replace("\\", ""), "Q"))
            for net in sorted(names):
                file.write(net + "\n")
        print(f"PLAN: {sum(len(v) for v in candidates.values())} candidate nets for {len(candidates)} functions")
        return

    slack = read_slack(plan_dir)

    def slack_ok(net):
        if net not in slack:
            fail(f"net {net} has no slack in the tables")
        for corner in ("slow", "fast"):
            setup, hold = slack[net][corner]
            if setup is not None and setup < SETUP_FLOOR_NS:
                return False
            if hold is not None and hold < HOLD_FLOOR_NS:
                return False
        return True

    report = []
    chosen = {}
    group_of = {"core_reset": gap_group, "scan_enable": gap_group, "arm": gap_group, "arm_delayed": gap_group, "not_capturing_unkilled": gap_group, "valid": gap_group,
                "read_stage": status_group, "answer_status": status_group,
                "transfer_start": id_group, "id_read": id_group}
    # A tapped net is routed again as a whole, which moves its old wire away
    # from its neighbours as well as adding the new branch. The copy that
    # disturbs the least wire is taken: its own wire plus the branch.
    wires = design.wire_lengths([net for nets in candidates.values() for net in nets])
    for name, nets in candidates.items():
        centre = design.centroid(group_of[name])
        ranked = sorted((not slack_ok(net), wires[net.replace("\\", "")] + design.net_distance(net, centre),
                         design.net_distance(net, centre), net) for net in nets)
        if ranked[0][0]:
            fail(f"no net for {name} meets {SETUP_FLOOR_NS} ns setup and {HOLD_FLOOR_NS} ns hold")
        chosen[name] = ranked[0][3]
        for bad, disturbed, distance, net in ranked:
            report.append((name, net, len(design.loads.get(net, [])), round(distance, 1), round(disturbed, 1),
                           slack[net]["slow"][0], slack[net]["fast"][1], "chosen" if net == chosen[name] else
                           ("slack" if bad else "more wire")))

    ranked = []
    for row in stitch_rows:
        flop = row[3].replace("\\", "")
        net = design.pin_net(flop, "Q")
        scan_loads = [(name, pin) for name, pin in design.loads[net] if pin == "SCD"]
        if len(scan_loads) != 1:
            continue
        ranked.append((not slack_ok(net), float(row[8]), flop, net, scan_loads[0]))
    ranked.sort()
    if not ranked or ranked[0][0]:
        fail("no stitch flop meets the slack floors")
    _, _, stitch_flop, stitch_net, next_scan = ranked[0]

    # Changes: cell, pin, net. New nets are named metal22_*. Every spare input
    # that is used only leaves its tie net, so the tie nets keep their wiring
    # but the branches to those inputs; none takes a new pin.
    g = {"gap": f"spare_{gap_group}", "status": f"spare_{status_group}", "id": f"spare_{id_group}"}
    status_next = design.pin_net(status_register, "D")
    id_next = [design.pin_net(name, "D") for name in id_registers]
    change = [
        # capture gap register and its logic
        (f"{g['gap']}_inv_0", "A", chosen["arm_delayed"]),
        (f"{g['gap']}_inv_0", "Y", "metal22_arm_delayed_n"),
        (f"{g['gap']}_nor2_0", "A", chosen["not_capturing_unkilled"]),
        (f"{g['gap']}_nor2_0", "B", chosen["valid"]),
        (f"{g['gap']}_nor2_0", "Y", "metal22_gap_set"),
        (f"{g['gap']}_nor2_1", "A", "metal22_gap_set"),
        (f"{g['gap']}_nor2_1", "B", "metal22_gap"),
        (f"{g['gap']}_nor2_1", "Y", "metal22_gap_kept_n"),
        (f"{g['gap']}_a21oi", "A1", chosen["arm"]),
        (f"{g['gap']}_a21oi", "A2", "metal22_arm_delayed_n"),
        (f"{g['gap']}_a21oi", "B1", "metal22_gap_kept_n"),
        (f"{g['gap']}_a21oi", "Y", "metal22_gap_next"),
        (f"{g['gap']}_flop_0", "D", "metal22_gap_next"),
        (f"{g['gap']}_flop_0", "CLK", clock_net),
        (f"{g['gap']}_flop_0", "RESET_B", chosen["core_reset"]),
        (f"{g['gap']}_flop_0", "SCE", chosen["scan_enable"]),
        (f"{g['gap']}_flop_0", "SCD", stitch_net),
        (f"{g['gap']}_flop_0", "Q", "metal22_gap"),
        (next_scan[0], next_scan[1], "metal22_gap"),
        (f"{g['gap']}_buffer", "A", "metal22_gap"),
        (f"{g['gap']}_buffer", "X", "metal22_gap_status"),
        # STATUS[7]: the old next state OR read stage AND status answer AND gap
        (f"{g['status']}_nand2_0", "A", chosen["read_stage"]),
        (f"{g['status']}_nand2_0", "B", chosen["answer_status"]),
        (f"{g['status']}_nand2_0", "Y", "metal22_status_read_n"),
        (f"{g['status']}_inv_0", "A", "metal22_status_read_n"),
        (f"{g['status']}_inv_0", "Y", "metal22_status_read"),
        (f"{g['status']}_a21oi", "A1", "metal22_status_read"),
        (f"{g['status']}_a21oi", "A2", "metal22_gap_status"),
        (f"{g['status']}_a21oi", "B1", status_next),
        (f"{g['status']}_a21oi", "Y", "metal22_status_bit_7_n"),
        (f"{g['status']}_inv_1", "A", "metal22_status_bit_7_n"),
        (f"{g['status']}_inv_1", "Y", "metal22_status_bit_7"),
        (status_register, "D", "metal22_status_bit_7"),
        # ID bits 8 and 12 read 1: the old next state OR an ID read. The ID
        # read is decoded once, since every branch in the APB block's crowded
        # decode logic slows its neighbours; bit 8 takes an o21ai with both
        # A inputs on one net, as a NAND2.
        (f"{g['id']}_nand2_0", "A", chosen["transfer_start"]),
        (f"{g['id']}_nand2_0", "B", chosen["id_read"]),
        (f"{g['id']}_nand2_0", "Y", "metal22_id_read_n"),
        (f"{g['id']}_inv_1", "A", id_next[0]),
        (f"{g['id']}_inv_1", "Y", "metal22_id_bit_8_old_n"),
        (f"{g['id']}_o21ai", "A1", "metal22_id_bit_8_old_n"),
        (f"{g['id']}_o21ai", "A2", "metal22_id_bit_8_old_n"),
        (f"{g['id']}_o21ai", "B1", "metal22_id_read_n"),
        (f"{g['id']}_o21ai", "Y", "metal22_id_bit_8"),
        (id_registers[0], "D", "metal22_id_bit_8"),
        (f"{g['id']}_inv_0", "A", id_next[1]),
        (f"{g['id']}_inv_0", "Y", "metal22_id_bit_12_old_n"),
        (f"{g['id']}_nand2_1", "A", "metal22_id_bit_12_old_n"),
        (f"{g['id']}_nand2_1", "B", "metal22_id_read_n"),
        (f"{g['id']}_nand2_1", "Y", "metal22_id_bit_12"),
        (id_registers[1], "D", "metal22_id_bit_12"),
    ]

    # Every cell must exist with the pin, and no net may pass the fanout limit.
    touched = set()
    fanout = {}
    for cell, pin, net in change:
        if cell not in design.pins:
            fail(f"no cell {cell}")
        master = design.liberty[design.master[cell]]
        if pin not in master["inputs"] and pin not in master["outputs"]:
            fail(f"{cell} has no pin {pin}")
        old = design.pins[cell].get(pin)
        if old is not None:
            touched.add(old)
        touched.add(net)
    loads = {net: [load for load in design.loads.get(net, [])] for net in touched}
    for cell, pin, net in change:
        old = design.pins[cell].get(pin)
        if old in loads and (cell, pin) in loads[old]:
            loads[old].remove((cell, pin))
        if pin in design.liberty[design.master[cell]]["inputs"]:
            loads.setdefault(net, []).append((cell, pin))
    for net, items in loads.items():
        if len(items) > MAX_FANOUT:
            fail(f"net {net} would have {len(items)} loads")
    for cell, _, _ in change:
        if cell in design.place:
            x, y = design.place[cell]
            x0, y0, x1, y1 = CAPTURE_STRIP_UM
            if x0 <= x <= x1 and y0 <= y <= y1:
                fail(f"cell {cell} lies in the capture strip")
    for net in touched:
        for name in [design.drivers.get(net, ("", ""))[0]] + [name for name, _ in loads.get(net, [])]:
            if name in design.place:
                x, y = design.place[name]
                x0, y0, x1, y1 = CAPTURE_STRIP_UM
                if x0 <= x <= x1 and y0 <= y <= y1:
                    fail(f"touched net {net} has a pin in the capture strip ({name})")

    with open(os.path.join(plan_dir, "change.tsv"), "w") as file:
        file.write("# gate change of release 2.2 on the 2.1 netlist, written by metal_22/plan_change.py\n")
        file.write("cell\tpin\tnet\n")
        for row in change:
            file.write("\t".join(row) + "\n")
    used = sorted({cell for cell, _, _ in change if cell.startswith("spare_")})
    with open(os.path.join(plan_dir, "used_spares.tsv"), "w") as file:
        file.write("# spare cells used by release 2.2, written by metal_22/plan_change.py\n")
        file.write("cell\tmaster\tgroup\tuse\n")
        uses = {"gap": "capture gap register and logic", "status": "STATUS bit 7", "id": "ID bits 8 and 12"}
        for cell in used:
            role = next(key for key, prefix in g.items() if cell.startswith(prefix + "_"))
            file.write(f"{cell}\t{design.master[cell]}\t{cell.split('_')[1]}\t{uses[role]}\n")
    with open(os.path.join(plan_dir, "touched_nets.txt"), "w") as file:
        for net in sorted(touched):
            file.write(net + "\n")
    with open(os.path.join(plan_dir, "plan.txt"), "w") as file:
        file.write("Release 2.2 gate change, planned on the 2.1 netlist\n\n")
        file.write(f"groups: capture gap {gap_group}, STATUS {status_group}, ID {id_group}\n")
        file.write("clock candidates (fits, distance um, group, net, early slow/fast ns, sinks, leads to capture):\n")
        for choice in gap_choices[:8]:
            file.write(f"  {not choice[0]} {choice[1]:.0f} {choice[2]} {choice[3]} "
                       f"{choice[4][0]:+.3f}/{choice[4][1]:+.3f} {choice[5]} {choice[6]}\n")
        file.write(f"clock {clock_net}; the spare map's reset {reset_row[3]} and scan enable {enable_row[3]}\n")
        file.write(f"stitch after {stitch_flop} on a chain of {shortest} flops, before {next_scan[0]}\n")
        file.write("tapped functions (function, net, loads, distance um, wire moved um, setup slow ns, hold fast ns, verdict):\n")
        for row in report:
            file.write("  " + "\t".join(str(item) for item in row) + "\n")
        file.write(f"spare cells used: {len(used)} ({', '.join(used)})\n")
        file.write(f"nets touched: {len(touched)}\n")
    print(f"PLAN: groups {gap_group} {status_group} {id_group}, clock {clock_net}, {len(used)} spare cells, "
          f"{len(touched)} nets touched")


if __name__ == "__main__":
    main()
