#!/usr/bin/env python3
# Hand-off views

import hashlib
import shutil
import sys
import tomllib
from pathlib import Path

build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build")
out = build / "handoff"
corners = ["SS", "TT", "FF"]
partitions = ["l2p_bank", "l2p_merger"]

# files of each level, from its final stage and its views
views = build / "l2p_top" / "views"
wanted = {}
for level in partitions + ["l2p_top"]:
    final = build / level
    files = {
        f"{level}.gds": final / "6_final.gds",
        f"{level}.v": final / "6_final.v",
        f"{level}.spef": final / "6_final.spef",
        f"{level}.func.sdc": Path("constraints") / f"{level}.func.sdc",
        f"{level}.scan_shift.sdc": Path("constraints") / f"{level}.scan_shift.sdc",
        f"{level}.lef": views / f"{level}.lef",
    }
    for corner in corners:
        files[f"{level}_{corner}.lib"] = views / f"{level}_{corner}.lib"
    if level in partitions:
        files[f"{level}.pins.txt"] = final / "reports" / "pins.txt"
    wanted[level] = files

# stop on any missing view before copying
missing = [str(source) for files in wanted.values() for source in files.values() if not source.is_file()]
if missing:
    for source in missing:
        print(f"handoff: FAIL missing {source}")
    sys.exit(1)

# copy the views
if out.exists():
    shutil.rmtree(out)
manifest = []
for level, files in wanted.items():
    (out / level).mkdir(parents=True)
    for name, source in files.items():
        target = out / level / name
        shutil.copyfile(source, target)
        digest = hashlib.sha256(target.read_bytes()).hexdigest()
        manifest.append(f"{digest}  {level}/{name}  from {source}")
        print(f"handoff: {level}/{name} from {source}")

# Write each partition's port budgets from its sign-off configuration, the
# outside delay that the top leaves for its own wire.
for level in partitions:
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    ports = config.get("timing", {}).get("port", [])
    if not ports:
        print(f"handoff: FAIL no port budgets in signoff/{level}.toml")
        sys.exit(1)
    lines = ["# Port budgets of " + level + ", outside delay in ns, written by scripts/handoff.py",
             "# mode  ports  input_min input_max  output_min output_max  driver  load_ff"]
    for port in ports:
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        for mode in port["modes"]:
            lines.append(f"{mode}  {' '.join(names)}  {port['input_ns'][0]} {port['input_ns'][1]}"
                         f"  {port['output_ns'][0]} {port['output_ns'][1]}  {port['driver']}  {port['load_ff']}")
    target = out / level / f"{level}.budgets.txt"
    target.write_text("\n".join(lines) + "\n")
    digest = hashlib.sha256(target.read_bytes()).hexdigest()
    manifest.append(f"{digest}  {level}/{level}.budgets.txt  from signoff/{level}.toml")
    print(f"handoff: {level}/{level}.budgets.txt, {len(lines) - 2} budget rows")

(out / "MANIFEST").write_text("\n".join(manifest) + "\n")
print(f"handoff: {len(manifest)} files in {out}")
