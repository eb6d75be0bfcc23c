import argparse
import re
import sys


def chain_registers(description, chain):
    registers = {}
    current = None
    with open(description) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 2 or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
            elif current == chain and fields[0].isdigit():
                registers[int(fields[0])] = fields[3]
    return registers


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# the span of the net name in the instance's .SI( ) connection
def si_span(text, name):
    start = re.search(r"(?m)^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not start:
        sys.exit(f"swap_si: instance {name} not in the netlist")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"swap_si: {name} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SI nets of two neighbours in one scan chain swapped.")
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int)
    parser.add_argument("output")
    options = parser.parse_args()

    registers = chain_registers(options.description, options.chain)
    first = registers.get(options.position)
    second = registers.get(options.position + 1)
    if first is None or second is None:
        sys.exit(f"swap_si: chain {options.chain} has no registers at {options.position} and {options.position + 1}")

    with open(options.netlist) as source:
        text = source.read()
    spans = sorted([si_span(text, first), si_span(text, second)])
    nets = [text[begin:end] for begin, end in spans]
    (begin_a, end_a), (begin_b, end_b) = spans
    text = text[:begin_a] + nets[1] + text[end_a:begin_b] + nets[0] + text[end_b:]
    with open(options.output, "w") as target:
        target.write(text)
    print(f"swap_si: chain {options.chain}, {first} and {second} swapped their SI nets {nets[0]} and {nets[1]}")


if __name__ == "__main__":
    main()
