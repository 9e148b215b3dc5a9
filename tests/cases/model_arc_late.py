import re
import sys

PIN = "col_valid"
SHIFT = 0.5                                     # ns added to every value of the arc


# Copies a timing model with the setup arc from col_valid to clk_core made 0.5 ns later, both
# tables of that one timing group and nothing else.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_arc_late.py MODEL OUT")
    source, out = sys.argv[1:]
    text = open(source).read()

    pin = re.search(rf'\n    pin\("{re.escape(PIN)}"\) \{{\n(.*?)\n    \}}\n', text, re.S)
    if not pin:
        sys.exit(f"{source} has no pin {PIN}")
    groups = [group for group in re.finditer(r"      timing\(\) \{\n.*?\n      \}\n", pin[1] + "\n", re.S)
              if 'related_pin : "clk_core";' in group[0] and "timing_type : setup_rising;" in group[0]]
    if len(groups) != 1:
        sys.exit(f"{source}: pin {PIN} has {len(groups)} setup arcs to clk_core, not one")
    group = groups[0][0]

    def later(values):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number[0]) + SHIFT:g}", values[1])
        return f'values({numbers});'

    changed, count = re.subn(r"values\((.*?)\);", later, group, flags=re.S)
    if count != 2:
        sys.exit(f"{source}: the setup arc of {PIN} has {count} tables, not two")
    start = pin.start(1) + groups[0].start()
    with open(out, "w") as file:
        file.write(text[:start] + changed + text[start + len(group):])
    print(f"{out}: setup arc {PIN} to clk_core {SHIFT:+} ns in {count} tables")


if __name__ == "__main__":
    main()
