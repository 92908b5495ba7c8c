"""Write an eqcheck job: reference and netlist one folder below, several clocks, held inputs."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--libs", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, default=8)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--memory", type=int)
parser.add_argument("--report")
parser.add_argument("--hints", default="in/stages")
args = parser.parse_args()

libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
clocks = ", ".join(args.clocks.split())
constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/net.v', 'in/ref.v.boxes']")
print(f"verilog_design1_top: '{args.top}'")
print(f"verilog_design2_top: '{args.top}'")
print(f"liberty_files: [{libs}]")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print(f"clock: [{clocks}]")
# several clocks: glitches and crossings stay unchecked
print("control_rule: off")
resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
if resets:
    print(f"reset: {{{resets}}}")
    print(f"reset_cycles: {args.reset_cycles}")
if constants:
    print(f"constants: {{{constants}}}")
hints = ", ".join(f"'{folder}'" for folder in args.hints.split())
print(f"hints: [{hints}]")
print(f"threads: {args.threads}")
print(f"budget_wall_s: {args.wall}")
if args.memory:
    print(f"budget_rss_gb: {args.memory}")
if args.report:
    print(f"report_json: '{args.report}'")
