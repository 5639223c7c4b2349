#!/usr/bin/env python3
# Test of hold_gates_open.py on a routed slice DEF: its check refuses a layout whose tie net does
# not extract with its pins connected, it refuses a tie net with another load, and it holds the
# gates open with every edited net connected.
#
# usage: test_hold_gates_open.py [DEF]   (default build/hhd_slice/6_final.def)
# Each case prints PASS or FAIL; the last line counts them, and the exit code is 1 on any FAIL.

import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "hold_gates_open.py")
WAY_GATE = r"^g_way\[{}\]\.u_way\.u_ram\.u_write_gate\.u_icg$"


def tie_net(text, way):
    """Name and statement of the net that ties the test enable of way's write gate"""
    gate = re.escape(f"g_way\\[{way}\\].u_way.u_ram.u_write_gate.u_icg")
    match = re.search(r"\n\s*- (\S+) (\( [^;]*\( " + gate + r" SE \)[^;]*);", text) or \
        re.search(r"\n\s*- (\S+) ([^;]*\( " + gate + r" SE \)[^;]*);", text)
    if not match:
        raise SystemExit(f"test_hold_gates_open: no tie net of way {way}'s write gate in the DEF")
    return match


def with_second_load(text, way):
    """The DEF with a second load on way's tie net: the gate's enable pin, as if tied low too"""
    match = tie_net(text, way)
    gate = f"g_way\\[{way}\\].u_way.u_ram.u_write_gate.u_icg"
    pins_end = match.start(2) + match.group(2).index(f"( {gate} SE )") + len(f"( {gate} SE )")
    return text[:pins_end] + f" ( {gate} ENA )" + text[pins_end:]


# name, how the DEF is changed first, the script's arguments, whether it must pass, what it must say
CASES = [
    ("old behaviour on way 3 (no connection at all, STA-1670)", None, ["--no-patch", WAY_GATE.format(3)],
     False, r"STA-1670|without .*:H"),
    ("old behaviour on way 5 (the tie-high cell lost from the net)", None, ["--no-patch", WAY_GATE.format(5)],
     False, r"net \S+ came out of extraction without \S+:H"),
    ("tie net of way 3 with a second load", lambda text: with_second_load(text, 3), [WAY_GATE.format(3)],
     False, r"is not a tie-low net"),
    ("way 3 held open, its wire joined to the tie-high pin", None, [WAY_GATE.format(3)],
     True, r"M1 wire drawn to .*\n(.*\n)*.*check: 1 edited net extracted"),
]


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else "build/hhd_slice/6_final.def"
    if not os.path.exists(source):
        raise SystemExit(f"test_hold_gates_open: no DEF {source}")
    original = open(source).read()
    folder = tempfile.mkdtemp(prefix="held_open_test.")
    passed = failed = 0
    try:
        for name, change, args, must_pass, must_say in CASES:
            text = change(original) if change else original
            path = os.path.join(folder, "slice.def")
            with open(path, "w") as handle:
                handle.write(text)
            print(f"test_hold_gates_open: {name}: hold_gates_open.py {' '.join(args)}", flush=True)
            result = subprocess.run([sys.executable, SCRIPT, *args[:-1], path, args[-1]],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            output = result.stdout
            for line in output.splitlines():
                print(f"    {line}")
            after = open(path).read()
            faults = []
            if (result.returncode == 0) != must_pass:
                faults.append(f"exit {result.returncode}, where it should {'pass' if must_pass else 'fail'}")
            if not re.search(must_say, output):
                faults.append(f"it did not say /{must_say}/")
            if not must_pass and after != text:
                faults.append("it changed the DEF although it failed")
            if must_pass and ("TIEHI" not in after or after == text):
                faults.append("it left the DEF without a tie-high cell")
            if faults:
                failed += 1
                print(f"FAIL  {name}: {'; '.join(faults)}", flush=True)
            else:
                passed += 1
                print(f"PASS  {name}", flush=True)
            for entry in os.listdir(folder):
                if entry.startswith(".held_open."):
                    shutil.rmtree(os.path.join(folder, entry))
    finally:
        shutil.rmtree(folder)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
