#!/usr/bin/env python3
"""Drive the constant address bits of distributed RAMs from used address bits."""
import json
import sys

WORDS = 16
WIDTH = 4


def constant(bit):
    return bit in ("0", "1")


# A TRELLIS_DPR16X4 shallower than 16 words has address bits tied to a constant, and nextpnr
# routes every such pin from its one constant driver across the die. Each constant bit is tied
# instead to a used address bit, the same one on the write and read sides, so every word keeps
# a location of its own. The initial contents move with the words.
def remap(cell):
    connections = cell["connections"]
    write = list(connections["WAD"])
    read = list(connections["RAD"])
    fixed = [i for i in range(4) if constant(write[i]) and write[i] == read[i]]
    used = [i for i in range(4) if not constant(write[i]) and not constant(read[i])]
    if not fixed or not used or len(fixed) + len(used) != 4:
        return False

    def location(address):
        bits = [(address >> i) & 1 for i in range(4)]
        for number, i in enumerate(fixed):
            bits[i] = bits[used[number % len(used)]]
        return sum(bit << i for i, bit in enumerate(bits))

    # INITVAL is written most significant bit first, word w in bits 4w+3 to 4w.
    old = cell["parameters"].get("INITVAL", "x" * WORDS * WIDTH)
    if isinstance(old, int):
        old = format(old, f"0{WORDS * WIDTH}b")
    if len(old) != WORDS * WIDTH:
        raise SystemExit(f"ram_address: INITVAL of unexpected width in {cell}")
    old_words = [old[len(old) - WIDTH * (w + 1):len(old) - WIDTH * w] for w in range(WORDS)]
    new_words = ["x" * WIDTH] * WORDS
    for address in range(WORDS):
        if all(((address >> i) & 1) == int(write[i]) for i in fixed):
            new_words[location(address)] = old_words[address]
    cell["parameters"]["INITVAL"] = "".join(reversed(new_words))

    for number, i in enumerate(fixed):
        source = used[number % len(used)]
        write[i] = write[source]
        read[i] = read[source]
    connections["WAD"] = write
    connections["RAD"] = read
    return True


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flow/ram_address.py NETLIST.json")
    path = sys.argv[1]
    with open(path) as handle:
        design = json.load(handle)
    changed = 0
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] == "TRELLIS_DPR16X4" and remap(cell):
                changed += 1
    with open(path, "w") as handle:
        json.dump(design, handle)
    print(f"ram_address: {changed} distributed RAMs had constant address bits tied to used ones")


if __name__ == "__main__":
    main()
