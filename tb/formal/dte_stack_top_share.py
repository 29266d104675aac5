#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

TOP = "dte_stack_top_proof"
KEPT = re.compile(r"^mutant\.(top_index|g_level\[\d\]\.saved_target)$")
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$ff"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def owner(name):
    for side in ("original", "mutant"):
        if name.startswith(side + "."):
            return side
    return None


def main(source, target):
    design = json.load(open(source))
    module = design["modules"][TOP]
    cells = module["cells"]
    nets = module["netnames"]

    # NAMES OF EACH BIT
    bit_names = defaultdict(list)
    hidden_names = defaultdict(list)
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                if name.startswith("$"):
                    hidden_names[bit].append(name)
                else:
                    bit_names[bit].append((name, index))

    # DRIVEN BITS
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    # OWNER OF EACH CELL
    # A cell takes its side from its source file, or else from the names of the bits it connects, where
    # a cell that joins both sides is the harness's. Logic of the harness inputs alone can be shared by
    # both copies, and reads no register.
    sources = {"dte_stack_top_proof.sv": "harness", "dte_walker.v": "original", "dte_walker_mutant.v": "mutant"}

    def cell_owner(cell):
        source = cell["attributes"].get("src", "").split(":")[0]
        if source in sources:
            return sources[source]
        sides = set()
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_sides = {owner(name) for name, _ in bit_names.get(bit, []) if owner(name)}
                    bit_sides |= {side for side in ("original", "mutant")
                                  if any(f"\\{side}." in name for name in hidden_names.get(bit, []))}
                    if len(bit_sides) == 1:
                        sides |= bit_sides
        if len(sides) == 2:
            return "harness"
        return sides.pop() if sides else None

    cell_side = {name: cell_owner(cell) for name, cell in cells.items()}

    def initial_value(bit):
        for name, index in bit_names.get(bit, []):
            value = nets[name]["attributes"].get("init")
            if value is not None:
                return value[len(value) - 1 - index]
        return None

    # COUNTERPART OF A MUTANT BIT
    def counterpart(bit):
        for name, index in bit_names.get(bit, []):
            if owner(name) == "mutant":
                other = nets.get("original." + name[len("mutant."):])
                if other:
                    return other["bits"][index]
        return None

    # SHARED REGISTERS
    # Every register of the mutant but the stack top index and the saved targets is tied: its flop stays,
    # but the mutant's logic reads the original's flop, so identical logic merges and the induction only
    # follows the logic that reads the two kept registers. An assertion below keeps the tie honest.
    tied = {}
    checks = []
    starts = []
    kept = []
    for name, cell in cells.items():
        if cell_side.get(name) != "mutant":
            continue
        if cell["type"] not in FLOPS:
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                fail(f"flop {name} of type {cell['type']} not handled")
            continue
        q_bits = cell["connections"]["Q"]
        names = {n for bit in q_bits for n, _ in bit_names.get(bit, []) if owner(n) == "mutant"}
        original_bits = [counterpart(bit) for bit in q_bits]
        for bit, other in zip(q_bits, original_bits):
            if not isinstance(other, int) or cell_side.get(driver.get(other)) != "original":
                fail(f"flop {name} bit {bit} has no original counterpart")
            if cells[driver[other]]["type"] != cell["type"]:
                fail(f"flop {name} differs in type from {driver[other]}")
            if initial_value(bit) != initial_value(other):
                fail(f"flop {name} bit {bit} starts apart from its counterpart")
        starts.append((name, q_bits, original_bits))
        if any(KEPT.match(n) for n in names):
            kept.append(name)
            continue
        for bit, other in zip(q_bits, original_bits):
            tied[bit] = other
        checks.append((name, q_bits, original_bits))

    if len(kept) != 8:
        fail(f"expected the stack top index and 7 saved targets kept apart, found {len(kept)}")

    # CUT-UNIT OUTPUTS
    # Harness inputs reach both copies on the same bit and need no tie.
    for bit, names in bit_names.items():
        if bit in driver or not any(owner(name) == "mutant" for name, _ in names):
            continue
        other = counterpart(bit)
        if other == bit:
            continue
        if not isinstance(other, int) or other in driver:
            fail(f"free mutant bit {names[0][0]}[{names[0][1]}] has no free original counterpart")
        tied[bit] = other

    # REWIRE THE MUTANT'S READERS
    # The harness's own cells keep reading the mutant's flops.
    rewired = 0
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            bits = cell["connections"][port]
            new = [tied.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
            if new == bits or cell_side[name] == "harness":
                continue
            if cell_side[name] != "mutant":
                fail(f"cell {name} ({cell['type']}) of side {cell_side[name]} reads a mutant register")
            cell["connections"][port] = new
            rewired += 1

    # ASSERTIONS
    # Both copies start from the same state, which is otherwise free. Every tied register is then asserted
    # equal to its counterpart in every cycle.
    next_bit = max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)) + 1
    initial = next_bit
    next_bit += 1
    cells["shared_initial"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [initial]},
    }

    def check(flavor, label, left, right, enable):
        nonlocal next_bit
        width = len(left)
        source = {"src": f"dte_stack_top_share.py:{label}"}
        cells[f"shared_{flavor}_eq_{label}"] = {
            "hide_name": 0, "type": "$eq",
            "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1},
            "attributes": source, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": left, "B": right, "Y": [next_bit]},
        }
        cells[f"shared_{flavor}_{label}"] = {
            "hide_name": 0, "type": "$check",
            "parameters": {"ARGS_WIDTH": 0, "FLAVOR": flavor, "FORMAT": "", "PRIORITY": 2**32 - 1,
                           "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
            "attributes": source,
            "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
            "connections": {"A": [next_bit], "ARGS": [], "EN": [enable], "TRG": []},
        }
        next_bit += 1

    for cell_name, q_bits, original_bits in starts:
        check("assume", cell_name.replace("$driver$", ""), q_bits, original_bits, initial)
    for cell_name, q_bits, original_bits in checks:
        check("assert", cell_name.replace("$driver$", ""), q_bits, original_bits, "1")

    json.dump(design, open(target, "w"))
    print(f"tied {len(checks)} mutant registers ({sum(len(q) for _, q, _ in checks)} bits), "
          f"kept {len(kept)} apart, rewired {rewired} ports")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: dte_stack_top_share.py MODEL_IN.json MODEL_OUT.json")
    main(sys.argv[1], sys.argv[2])
