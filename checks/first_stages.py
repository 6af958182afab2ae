#!/usr/bin/env python3
# ===========================================================================
# first_stages.py : synchronizer first stages listed from the RTL
# ===========================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Synchronizer wrappers, with each first stage and the pin at which it
# takes its asynchronous input. The clocked output of reset_sync_dual
# samples the other output, which falls at once.
WRAPPERS = {
    "sync_bit.sv": [("meta", "D")],
    "reset_sync.sv": [("meta", "RESET_B")],
    "reset_sync_dual.sv": [("meta", "RESET_B"), ("sync_meta", "D")],
}


def elaborate(design, libraries, work):
    """Flat design of the RTL, with the kit's cells and SRAM as black boxes."""
    with open(design) as description:
        files = json.load(description)
    script = [f"read_liberty -lib {library}" for library in libraries]
    script.append(f"read_slang --top {files['top']} {' '.join(files['files'])}")
    script.append(f"write_json {work}/design.json")
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)
    with open(f"{work}/design.json") as netlist:
        return files["top"], json.load(netlist)["modules"][files["top"]]


def first_stages(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)

    stages = []
    for cell in module["cells"].values():
        source = os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])
        if source not in WRAPPERS or "dff" not in cell["type"]:
            continue
        for name in names.get(cell["connections"]["Q"][0], []):
            for stage, pin in WRAPPERS[source]:
                if name.endswith("." + stage):
                    stages.append((name, pin))
    return sorted(stages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description with top and files")
    parser.add_argument("output")
    parser.add_argument("libraries", nargs="+", help="Liberty of the cells and macros instantiated in the RTL")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        top, module = elaborate(args.design, args.libraries, work)
    stages = first_stages(module)
    if not stages:
        sys.exit(f"first_stages.py: no first stage found in {top}")

    with open(args.output, "w") as output:
        output.write(f"# Generated from the RTL of {top} by checks/first_stages.py (make first-stages).\n")
        output.write("# Not edited by hand. Each synchronizer first stage, and the pin of its\n")
        output.write("# asynchronous input.\n")
        for name, pin in stages:
            output.write(f"{name:<64} {pin}\n")
    print(f"first_stages.py: {len(stages)} first stages of {top} in {args.output}")


if __name__ == "__main__":
    main()
