#!/usr/bin/env python3
"""Print the quarter-wave case entries of rtl/sine_table.sv.

Entry i holds T[i] = round(8191 * sin(2 * pi * i / 512)) in bits 19:7 and the
difference D[i] = T[i + 1] - T[i] (with T[128] = 8191) in bits 6:0.
"""

import math


def main():
    value = [round(8191 * math.sin(2 * math.pi * i / 512)) for i in range(128)]
    value.append(8191)
    for i in range(128):
        step = value[i + 1] - value[i]
        label = f"7'd{i}:"
        print(f"      {label:<9}entry = {{13'd{value[i]}, 7'd{step}}};")


if __name__ == "__main__":
    main()
