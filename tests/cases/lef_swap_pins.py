# Writes a copy of a LEF abstract in which two pins trade places (make check-pin-order-selftest)
import sys
from pathlib import Path

source, first, second, target = sys.argv[1:5]
lines = Path(source).read_text().splitlines(keepends=True)


def port_lines(name):
    """Line range of the pin's PORT block, END line included."""
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        sys.exit(f"lef_swap_pins: no pin {name} in {source}")
    port = next(i for i in range(start, len(lines)) if lines[i].strip() == "PORT")
    end = next(i for i in range(port, len(lines)) if lines[i].strip() == "END")
    return port, end + 1


ranges = sorted([port_lines(first), port_lines(second)])
(a0, a1), (b0, b1) = ranges
if lines[a0:a1] == lines[b0:b1]:
    sys.exit(f"lef_swap_pins: {first} and {second} have the same shapes")
swapped = lines[:a0] + lines[b0:b1] + lines[a1:b0] + lines[a0:a1] + lines[b1:]
Path(target).write_text("".join(swapped))
print(f"{first} and {second} swapped in {target}")
