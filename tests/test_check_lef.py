#!/usr/bin/env python3
"""scripts/check_lef.py passes the sensor LEF and fails each broken copy of it."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GOOD = ROOT / "views" / "thermal_droop_sensor.lef"

# BROKEN COPIES
EDITS = {
    "off_grid": ("RECT 11.898 4.080 12.042 4.104", "RECT 11.8985 4.080 12.042 4.104"),
    "unknown_layer": ("      LAYER M4 ;\n        RECT 11.898 4.464", "      LAYER metal4 ;\n        RECT 11.898 4.464"),
    "off_pitch": ("RECT 11.898 4.848 12.042 4.872", "RECT 11.898 4.858 12.042 4.882"),
    "pin_too_thin": ("RECT 11.898 5.232 12.042 5.256", "RECT 11.898 5.232 12.042 5.250"),
    "pin_inside": ("RECT 11.898 5.616 12.042 5.640", "RECT 11.800 5.616 11.944 5.640"),
    "pin_layer": ("      LAYER M4 ;\n        RECT 11.898 6.000", "      LAYER M3 ;\n        RECT 11.898 6.000"),
    "open_m3": ("    LAYER M3 ;\n      RECT 0.000 0.000 12.042 16.200 ;\n", ""),
    "open_m4": ("      RECT 11.802 12.336 12.042 16.200 ;\n", ""),
    "rail_width": ("RECT 0.096 0.832 11.946 1.120", "RECT 0.096 0.832 11.946 1.130"),
    "rail_layer": ("      LAYER M6 ;\n        RECT 0.096 0.832", "      LAYER M5 ;\n        RECT 0.096 0.832"),
    "off_site": ("SIZE 12.042 BY 16.200", "SIZE 12.042 BY 16.210"),
    "not_block": ("CLASS BLOCK", "CLASS CORE"),
}


def check(path):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_lef.py"), str(path)], capture_output=True, text=True)


def main():
    passed, failed = 0, 0
    text = GOOD.read_text()
    result = check(GOOD)
    if result.returncode == 0:
        passed += 1
    else:
        failed += 1
        print(f"FAIL the sensor LEF is refused:\n{result.stdout}{result.stderr}")
    with tempfile.TemporaryDirectory() as folder:
        for name, (old, new) in EDITS.items():
            if text.count(old) != 1:
                failed += 1
                print(f"FAIL {name}: the edit does not match the LEF once")
                continue
            path = Path(folder) / f"{name}.lef"
            path.write_text(text.replace(old, new))
            result = check(path)
            if result.returncode == 1 and "FAIL" in result.stdout:
                passed += 1
                print(f"ok   {name}: {result.stdout.splitlines()[0]}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}\n{result.stdout}{result.stderr}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
