#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_tables.py
# Writes the NCO sine table and PSS coefficient signs
# ----------------------------------------------------------------------------
"""Usage: gen_tables.py OUTPUT.sv

The same functions serve the reference model, so RTL and model share one
definition of both tables.
"""

import cmath
import math
import sys

PSS_ROOTS = (25, 29, 34)


def sine_quarter():
    """Quarter-wave table, entry k = round(32767 sin(2 pi (k + 0.5) / 1024))."""
    return [int(round(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024))) for k in range(256)]


def pss_time_domain(root):
    """64-point time-domain PSS at 0.96 Msps, DC left empty."""
    sequence = []
    for n in range(62):
        if n <= 30:
            sequence.append(cmath.exp(-1j * math.pi * root * n * (n + 1) / 63))
        else:
            sequence.append(cmath.exp(-1j * math.pi * root * (n + 1) * (n + 2) / 63))
    samples = []
    for m in range(64):
        total = 0
        for n in range(62):
            subcarrier = n - 31 if n <= 30 else n - 30
            total += sequence[n] * cmath.exp(2j * math.pi * subcarrier * m / 64)
        samples.append(total)
    return samples


def pss_signs(root):
    """Bit m is 1 where the real (imaginary) part of sample m is negative."""
    samples = pss_time_domain(root)
    real = sum(1 << m for m, value in enumerate(samples) if value.real < 0)
    imag = sum(1 << m for m, value in enumerate(samples) if value.imag < 0)
    return real, imag


def main():
    table = sine_quarter()
    signs = [pss_signs(root) for root in PSS_ROOTS]
    lines = []
    lines.append("// " + "-" * 76)
    lines.append("// sync_tables_pkg.sv")
    lines.append("// NCO sine table and PSS signs, written by model/gen_tables.py")
    lines.append("// " + "-" * 76)
    lines.append("")
    lines.append("package sync_tables_pkg;")
    lines.append("")
    lines.append("  // PSS roots 25, 29 and 34 in slices 0, 1 and 2, bit m for sample m")
    real_words = ", ".join("64'h%016x" % signs[r][0] for r in reversed(range(3)))
    imag_words = ", ".join("64'h%016x" % signs[r][1] for r in reversed(range(3)))
    lines.append("  localparam logic [2:0][63:0] PSS_REAL_NEGATIVE = {%s};" % real_words)
    lines.append("  localparam logic [2:0][63:0] PSS_IMAG_NEGATIVE = {%s};" % imag_words)
    lines.append("")
    lines.append("  // sine quarter wave")
    lines.append("  function automatic logic [15:0] sine_quarter(input logic [7:0] index);")
    lines.append("    case (index)")
    for k, value in enumerate(table):
        lines.append("      8'd%-3d: sine_quarter = 16'd%d;" % (k, value))
    lines.append("      default: sine_quarter = 16'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
