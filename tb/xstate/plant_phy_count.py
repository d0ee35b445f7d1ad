#!/usr/bin/env python3
"""Writes a copy of the host port whose PHY reset count runs up instead of down."""
import sys
from pathlib import Path

COUNT_DOWN = "else if (phy_reset_count != 0) phy_reset_count <= phy_reset_count - 1'b1;"
COUNT_UP = "else if (phy_reset_count != 0) phy_reset_count <= phy_reset_count + 1'b1;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_phy_count.py HOST_PORT COPY")
    text = Path(sys.argv[1]).read_text()
    if text.count(COUNT_DOWN) != 1:
        sys.exit(f"plant_phy_count: the PHY reset count's decrement is not in {sys.argv[1]} exactly once")
    Path(sys.argv[2]).write_text(text.replace(COUNT_DOWN, COUNT_UP))


if __name__ == "__main__":
    main()
