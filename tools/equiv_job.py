import argparse
import pathlib
import re
import shutil
import sys


# The reference has no scan_out, so the netlist keeps it as a wire.
def without_scan_outputs(text):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("equiv_job: the netlist has no scan_out port")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("equiv_job: no single scan_out declaration in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its working folder.
    folder = pathlib.Path(args.folder)
    if folder.resolve() != folder or not folder.is_absolute():
        sys.exit(f"equiv_job: {folder} is no real absolute path")
    inputs = folder / "in"
    for name in ("ref.v", "ref.v.boxes"):
        if not (inputs / name).is_file():
            sys.exit(f"equiv_job: {inputs / name} is missing")

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_scan_outputs(netlist))
    if (inputs / "stages").exists():
        shutil.rmtree(inputs / "stages")
    shutil.copytree(args.stages, inputs / "stages")
    libraries = []
    for lib in args.lib:
        target = inputs / pathlib.Path(lib).name
        shutil.copyfile(lib, target)
        libraries.append(f"'in/{target.name}'")

    clocks = ", ".join(args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{", ".join(libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
