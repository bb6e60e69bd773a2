"""Setup edits for the eco_fix plan, read from the timer's failing paths.

flow/eco_fix_plan.tcl writes the worst path to each failing endpoint at SS in the
timer's JSON format (report_checks -format json) and runs this script on it. The
script lists three kinds of edit, each at a cause that the path shows, one a line:

  tap <inst> <pin> <driver inst> <driver pin> <gain ps>
      A run of three or more buffers that winds away and back: the pin after the run
      (the last buffer's input) lies near the run's first driver, yet the signal
      reaches it through every buffer. On run p11_eco_fix, u_fetch's enable from
      _15934_ ran through seven BUFx12f over 356 um of wire to a buffer 5 um from
      where it started (350 ps). The pin goes onto the first driver's net, which
      carries the same logic value, since every cell of the run is a buffer.
  repeat <driver inst> <driver pin> <load inst> <load pin> <wire ps> <x um> <y um>
      A wire that takes over 40 ps from driver to load over more than 60 um: a
      buffer goes at its midpoint, given below.
  resize <inst> <stage ps>
      A buffer of size 2 to 4 whose stage takes over 45 ps on the path: it goes to
      the 6-drive buffer of its flavor.
  vt <inst> <stage ps>
      A logic cell of the low or regular threshold on the path: it goes to SLVT,
      which has the same layout, so no wire changes. Delay cells and clock cells keep
      their flavor. (The eco_vt stage swapped on the fill stage's extraction; the ECO
      stage's repair and route came after it.)

The Tcl plan checks each edit against hold at FF and SS before taking it.
Usage: python3 flow/eco_fix_setup.py PATHS.json
"""
import json
import sys

TAP_MIN_RUN = 3
TAP_MIN_GAIN_PS = 100.0
TAP_MAX_SHORTCUT = 0.25
REPEAT_MIN_PS = 40.0
REPEAT_MIN_UM = 60.0
RESIZE_MIN_PS = 45.0
RESIZE_FROM = ("BUFx2_", "BUFx3_", "BUFx4_", "BUFx4f_")
VT_FROM = ("_ASAP7_75t_R", "_ASAP7_75t_L")
VT_KEEP = ("HB", "DFF", "SDF", "ICG", "DHL", "DLL", "TIE")


def is_buffer(cell):
    return cell.startswith("BUF")


def is_output(point):
    return point["pin"].endswith(("/Y", "/QN", "/Q"))


def split_pin(name):
    inst, _, pin = name.rpartition("/")
    return inst, pin


def distance_um(a, b):
    return (abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])) * 1e6


def edits(checks):
    taps, repeats, resizes, swaps = {}, {}, {}, {}
    for check in checks:
        if check["slack"] >= 0:
            continue
        path = check["source_path"]
        # Runs of buffers behind a driver that is not a buffer.
        for i, point in enumerate(path):
            if not is_output(point) or is_buffer(point["cell"]) or not point["instance"]:
                continue
            j = i + 1
            run = 0
            while j + 1 < len(path) and is_buffer(path[j]["cell"]) \
                    and path[j + 1]["instance"] == path[j]["instance"]:
                run += 1
                j += 2
            if run < TAP_MIN_RUN:
                continue
            last_in = path[j - 2]
            along = sum(distance_um(a, b) for a, b in zip(path[i:j - 1], path[i + 1:j - 1]))
            gain = (last_in["arrival"] - point["arrival"]) * 1e12
            if gain >= TAP_MIN_GAIN_PS and distance_um(point, last_in) <= TAP_MAX_SHORTCUT * along:
                taps[last_in["pin"]] = (point["pin"], gain)
        # Long wires and slow buffers.
        for a, b in zip(path, path[1:]):
            if not a["instance"] or not b["instance"]:
                continue
            delay = (b["arrival"] - a["arrival"]) * 1e12
            if is_output(a) and a["instance"] != b["instance"] and a.get("net") == b.get("net"):
                if delay > REPEAT_MIN_PS and distance_um(a, b) > REPEAT_MIN_UM:
                    x = (a["x"] + b["x"]) / 2 * 1e6
                    y = (a["y"] + b["y"]) / 2 * 1e6
                    repeats[(a["pin"], b["pin"])] = (delay, x, y)
            elif a["instance"] == b["instance"] and is_output(b):
                if b["cell"].startswith(RESIZE_FROM) and delay > RESIZE_MIN_PS:
                    resizes[a["instance"]] = max(delay, resizes.get(a["instance"], 0.0))
                elif b["cell"].endswith(VT_FROM) and not b["cell"].startswith(VT_KEEP):
                    swaps[a["instance"]] = max(delay, swaps.get(a["instance"], 0.0))
    # A pin that a tap takes off its run needs no other edit on that run.
    lines = []
    for pin, (driver, gain) in sorted(taps.items()):
        lines.append("tap %s %s %s %.1f" % (*split_pin(pin), " ".join(split_pin(driver)), gain))
    for (driver, load), (delay, x, y) in sorted(repeats.items()):
        lines.append("repeat %s %s %s %s %.1f %.3f %.3f" % (
            *split_pin(driver), *split_pin(load), delay, x, y))
    for inst, delay in sorted(resizes.items()):
        lines.append("resize %s %.1f" % (inst, delay))
    for inst, delay in sorted(swaps.items()):
        if inst not in resizes:
            lines.append("vt %s %.1f" % (inst, delay))
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as file:
        report = json.load(file)
    if "checks" not in report:
        sys.exit("eco_fix_setup: no checks in %s" % sys.argv[1])
    for line in edits(report["checks"]):
        print(line)


if __name__ == "__main__":
    main()
