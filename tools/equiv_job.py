"""Write the eqcheck job for the netlist in FOLDER against the reference beside it."""

import sys
from pathlib import Path

folder, wall, threads, *libraries = sys.argv[1:]
inputs = Path(folder).name
hints = Path(folder, "stages").is_dir()

lines = [
    "input_paths:",
    f"  - ['{inputs}/ref.v', '{inputs}/ref.v.boxes']",
    f"  - ['{inputs}/leveret.v', '{inputs}/ref.v.boxes']",
    "verilog_design1_top: 'leveret'",
    "verilog_design2_top: 'leveret'",
    "liberty_files: [" + ", ".join(f"'{Path(lib).resolve()}'" for lib in libraries) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk', 'ring_clk']",
    # Two unrelated clocks: glitches and crossings are left to the crossing check.
    "control_rule: off",
    "constants: {scan_en: 0}",
    f"budget_wall_s: {wall}",
    f"threads: {threads}",
    "report_json: 'report.json'",
]
if hints:
    lines.append(f"hints: ['{inputs}/stages']")
print("\n".join(lines))
