import argparse
import gzip
import re
from pathlib import Path

CAP_SCALE = 1.10
SCALED_METALS = {1, 2, 3, 4}


def scale_rules(source, target):
    metal = None
    resistance_section = False
    out = []
    for line in source.read_text().splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            metal = int(header.group(1))
            resistance_section = header.group(2) == "RESOVER"
            out.append(line)
            continue
        fields = line.split()
        # Table rows are distance, coupling, fringe and resistance.
        if metal in SCALED_METALS and not resistance_section and len(fields) == 4:
            try:
                values = [float(field) for field in fields]
            except ValueError:
                out.append(line)
                continue
            values[1] *= CAP_SCALE
            values[2] *= CAP_SCALE
            out.append(" ".join(f"{value:.6g}" for value in values))
            continue
        out.append(line)
    target.write_text("\n".join(out) + "\n")


def scale_layer_rc(source, target):
    out = []
    for line in source.read_text().splitlines():
        match = re.match(r"(set_layer_rc -layer M([1-4]) -resistance \S+ -capacitance )(\S+)", line)
        if match:
            line = f"{match.group(1)}{float(match.group(3)) * CAP_SCALE:.6g}"
        out.append(line)
    target.write_text("\n".join(out) + "\n")


def banned_cells(lib_dir):
    """Drive-1 AOI and OAI cells of three or more inputs, and SLVT flip-flops."""
    names = set()
    for lib in sorted(lib_dir.glob("asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell \((\w+)\)", line)
                if found:
                    names.add(found.group(1))
    banned = []
    for name in sorted(names):
        gate = re.match(r"(AOI|OAI)(\d+)x1_ASAP7_75t_(L|R|SL)$", name)
        if gate and sum(int(digit) for digit in gate.group(2)) >= 3:
            banned.append(name)
        if re.match(r"(DFF|SDF)\w*_ASAP7_75t_SL$", name):
            banned.append(name)
    return banned


def main():
    parser = argparse.ArgumentParser(description="Write the kit update: M1 to M4 capacitance raised by 10%, and the banned cells")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    scale_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    scale_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    banned = banned_cells(platform / "lib" / "NLDM")
    (out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    print(f"{len(banned)} banned cells, M1 to M4 capacitance times {CAP_SCALE}")


if __name__ == "__main__":
    main()
