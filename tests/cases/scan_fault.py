import fnmatch
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)

# kind: (cell pattern, instance pattern, position among the matches, pin, new connection)
FAULTS = {
    "link":   ("SDFH*", "*", 1000, "SI", "1'b0"),          # the chain is cut
    "enable": ("SDFH*", "*", 500, "SE", "1'b0"),           # one flop takes D in shift
    "clock":  ("SDFH*", "*", 200, "CLK", "1'b0"),          # one flop has no clock
    "gate":   ("ICG*", "*", 1, "SE", "1'b0"),              # a clock gate stays closed in shift
    "domain": ("SDFH*", "*u_counters*", 1, "CLK", "apb_pclk"),  # a core_clk flop moves to apb_pclk
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: scan_fault.py {{{'|'.join(FAULTS)}}} NETLIST OUT")
    kind, source, target = sys.argv[1:]
    cell_pattern, name_pattern, wanted, pin, connection = FAULTS[kind]
    text = open(source).read()
    pin_match = re.compile(rf"\.{pin}\(([^()]*)\)")

    # Spares and flops fed straight from a scan input are left alone
    count = 0
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if not fnmatch.fnmatch(cell, cell_pattern) or not fnmatch.fnmatch(name, name_pattern):
            continue
        scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
        if name.startswith("spare_") or (scan_input and scan_input.group(1).startswith("scan_in")):
            continue
        count += 1
        if count == wanted:
            break
    else:
        sys.exit(f"scan_fault: {source} has fewer than {wanted} instances of {cell_pattern} named {name_pattern}")

    connected = pin_match.search(match.group(3))
    if connected is None:
        sys.exit(f"scan_fault: {name} has no {pin} pin")
    start = match.start(3) + connected.start()
    end = match.start(3) + connected.end()
    with open(target, "w") as out:
        out.write(text[:start] + f".{pin}({connection})" + text[end:])
    print(f"scan_fault: {kind}: {name} ({cell}) {pin} moved from {connected.group(1)} to {connection}")


if __name__ == "__main__":
    main()
