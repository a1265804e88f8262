#!/usr/bin/env python3
"""Bad exit from shift for scripts/scan_shift_sim.py: scan_mode falls 1 ns after
the last reset pin rises, so every reset is asserted and released in shift,
where the synchronisers' clear is held off.

  python3 tests/cases/scan/exit_order.py NETLIST.v|.odb [scan_shift_sim.py options]
                                                   (must print SCAN EXIT FAIL)
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift_sim  # noqa: E402


def main():
    schedule = scan_shift_sim.exit_schedule()
    schedule["mode_fall"] = max(schedule[reset] for reset in scan_shift_sim.RESETS) + 1.0
    print("exit schedule: " + ", ".join(f"{event} {moment:.2f} ns" for event, moment in schedule.items()))
    return scan_shift_sim.main(sys.argv[1:], schedule=schedule)


if __name__ == "__main__":
    sys.exit(main())
