#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_faults.py  Bad place-and-route results for the flow self-test
# ----------------------------------------------------------------------------

import json
import os
import shutil
import sys

directory = sys.argv[1]
good = os.path.join(directory, "good")

with open(os.path.join(good, "routed.json")) as handle:
    cells = next(iter(json.load(handle)["modules"].values()))["cells"]


def flip_flop_nets(report):
    """Nets from a flip-flop straight into flip-flops of the same clock."""
    for net in report["detailed_net_timings"]:
        if cells.get(net["driver"], {}).get("type") != "TRELLIS_FF":
            continue
        endpoints = [endpoint for endpoint in net["endpoints"]
                     if endpoint["event"] == net["event"]
                     and cells.get(endpoint["cell"], {}).get("type") == "TRELLIS_FF"]
        if endpoints:
            yield net, endpoints[0]


def copy_seed(name):
    target = os.path.join(directory, name)
    os.makedirs(target, exist_ok=True)
    for file_name in ("status", "pnr.log", "routed.json"):
        shutil.copy(os.path.join(good, file_name), target)
    with open(os.path.join(good, "report.json")) as handle:
        return target, json.load(handle)


def save(target, report):
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(report, handle)


# Slow: one clock below its constraint, one crossing net past its bound
target, report = copy_seed("slow")
clock = sorted(report["fmax"])[0]
report["fmax"][clock]["achieved"] = report["fmax"][clock]["constraint"] * 0.9
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if endpoint["cell"].startswith("toggle_sync.chain"):
            endpoint["delay"] = [endpoint["delay"][0], 20.0]
save(target, report)

# Hold: one same-clock endpoint reached almost at once
target, report = copy_seed("hold")
planted = False
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if not planted and endpoint["event"] == net["event"]:
            endpoint["delay"] = [0.05, endpoint["delay"][1]]
            planted = True
save(target, report)

# Bare: a report without the detailed net timings
target, report = copy_seed("bare")
del report["detailed_net_timings"]
save(target, report)

# Double count: a flip-flop to flip-flop arrival of 0.45 ns, below the 0.569 ns
# of hold time and skew, that passes if the clock-to-output is added again
target, report = copy_seed("double_count")
net, endpoint = next(flip_flop_nets(report))
endpoint["delay"] = [0.45, endpoint["delay"][1]]
save(target, report)

# Other event: a same-clock endpoint reached at once, on a net that carries
# the other clock's event, as nextpnr gives a net the launch of its first entry
target, report = copy_seed("other_event")
net, endpoint = next(flip_flop_nets(report))
events = sorted({entry["event"] for entry in report["detailed_net_timings"]} - {net["event"], "<async>"})
net["event"] = events[0]
endpoint["delay"] = [0.05, endpoint["delay"][1]]
save(target, report)

# No hold result: every endpoint of one clock left out, its maximum frequency kept
target, report = copy_seed("no_hold_result")
clock = sorted(report["fmax"])[-1]
for net in report["detailed_net_timings"]:
    net["endpoints"] = [endpoint for endpoint in net["endpoints"] if endpoint["event"] != "posedge " + clock]
save(target, report)

