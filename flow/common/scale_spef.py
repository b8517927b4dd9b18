# SPEF capacitance scaling

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Scale the net totals and every ground and coupling capacitance
section = None
with open(source) as spef_in, open(target, "w") as spef_out:
    for line in spef_in:
        text = line.strip()
        if text.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            section = None
        elif text.startswith("*CAP"):
            section = "cap"
        elif text.startswith("*"):
            section = None
        elif section == "cap" and text:
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        spef_out.write(line)
print(f"scale_spef: {target} at {factor} times the capacitance of {source}")
