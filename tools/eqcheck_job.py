#!/usr/bin/env python3
"""Job file of eqcheck for a layout netlist against its RTL reference, both under in/."""
import sys


def main():
    top, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{', '.join(f"'{name}'" for name in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: 1500
report_json: 'report.json'""")


if __name__ == "__main__":
    main()
