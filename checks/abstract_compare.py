import os
import re
import sys

SUPPLIES = ("POWER", "GROUND")


def fail(reason):
    print(f"FAIL abstract_compare: {reason}")
    sys.exit(1)


# ABSTRACT
# Outline and signal pins of the single macro of a LEF. Shapes are kept as text
# rounded to the database unit, so that 0.084 and 0.0840 compare equal.
def read_abstract(path):
    macros = []
    outline = {}
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macros.append(words[1])
            elif pin is None and key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN"):
                outline[key] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                try:
                    rect = tuple(f"{float(value):.4f}" for value in values)
                except ValueError:
                    fail(f"{path} line {number}: unreadable RECT")
                if len(rect) != 4:
                    fail(f"{path} line {number}: a RECT needs four numbers")
                pin["shapes"].append((layer, rect))
            elif pin is not None and key in ("POLYGON", "VIA"):
                fail(f"{path} line {number}: {key} in pin {pin['name']} is not compared")
            elif pin is not None and key == "END" and words[1:] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    if "SIZE" not in outline:
        fail(f"{path} gives no SIZE")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES}
    if not signals:
        fail(f"{path} holds no signal pin")
    return outline, signals


if len(sys.argv) != 3:
    fail("usage: abstract_compare.py REFERENCE_LEF CHECKED_LEF")
reference_path, checked_path = sys.argv[1:]
for path in (reference_path, checked_path):
    if not os.path.isfile(path):
        fail(f"cannot run: no file {path}")

reference_outline, reference_pins = read_abstract(reference_path)
checked_outline, checked_pins = read_abstract(checked_path)

def shown(shapes):
    return "; ".join(f"{layer} {' '.join(rect)}" for layer, rect in sorted(shapes))


# COMPARISON
faults = []
for key in sorted(set(reference_outline) | set(checked_outline)):
    if reference_outline.get(key) != checked_outline.get(key):
        faults.append(f"{key} {checked_outline.get(key, 'missing')}, reference {reference_outline.get(key, 'missing')}")
for name in sorted(set(reference_pins) - set(checked_pins)):
    faults.append(f"{name} missing")
for name in sorted(set(checked_pins) - set(reference_pins)):
    faults.append(f"{name} not in the reference")
for name in sorted(set(reference_pins) & set(checked_pins)):
    reference, checked = reference_pins[name], checked_pins[name]
    if checked["direction"] != reference["direction"]:
        faults.append(f"{name} {checked['direction']}, reference {reference['direction']}")
    if sorted(checked["shapes"]) != sorted(reference["shapes"]):
        faults.append(f"{name} at {shown(checked['shapes'])}, reference {shown(reference['shapes'])}")

if faults:
    listed = ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
    fail(f"{len(faults)} of the compared items differ from {reference_path}: {listed}")
layers = sorted({layer for pin in checked_pins.values() for layer, rect in pin["shapes"]})
print(f"PASS abstract_compare: {len(checked_pins)} signal pins and the outline ({reference_outline['SIZE']}) "
      f"equal to {reference_path}, on {' '.join(layers)}")
