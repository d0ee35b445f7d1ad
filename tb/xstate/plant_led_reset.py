#!/usr/bin/env python3
"""Writes a copy of the top with the reset of the LED registers removed."""
import sys
from pathlib import Path

RESET_BLOCK = """  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      channel_running <= '0;
      channel_faulted <= '0;
    end else
      for (int ch = 0; ch < 4; ch++) begin"""

NO_RESET = """  always_ff @(posedge engine_clk)
      for (int ch = 0; ch < 4; ch++) begin"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_led_reset.py TOP COPY")
    text = Path(sys.argv[1]).read_text()
    if text.count(RESET_BLOCK) != 1:
        sys.exit(f"plant_led_reset: the LED registers' reset block is not in {sys.argv[1]} exactly once")
    Path(sys.argv[2]).write_text(text.replace(RESET_BLOCK, NO_RESET))


if __name__ == "__main__":
    main()
