"""Turn the port record of one tile into the stimulus of the tile replay.

The record lists every change of the tile's clock (c), inputs (d) and outputs (o) with its time in ps, and a value
may change several times within one time step. The stimulus holds one line per event, ordered by the time at which
the replay applies it: the clock at its own time, new inputs 1 ps later (they come from flops of the same edge and
must miss it), and a check of the outputs 1 ps before every rising clock edge and at the end.
"""
import argparse
import sys

CLOCK, INPUTS, CHECK = 0, 1, 2


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--ports", required=True, help="the tile's port record")
    parser.add_argument("--to-ns", type=float, required=True, help="the end of the window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    end = round(args.to_ns * 1000) + 1000

    # the settled value of each kind at each time step
    steps = {}
    with open(args.ports) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in ("c", "d", "o") or not words[1].isdigit():
                fail(f"{args.ports} line {number}: cannot read '{line.strip()}'")
            try:
                value = int(words[2], 2 if words[0] == "c" else 16)
            except ValueError:
                fail(f"{args.ports} line {number}: '{words[2]}' is not a value")
            steps.setdefault(int(words[1]), {})[words[0]] = value
    if not steps:
        fail(f"{args.ports} is empty")
    times = sorted(steps)
    first = steps[times[0]]
    if set(first) != {"c", "d", "o"}:
        fail(f"{args.ports} does not begin with all ports")
    if times[-1] < end:
        fail(f"{args.ports} ends at {times[-1]} ps, before {end} ps")

    events = []
    clock, inputs, outputs = None, None, None
    for time in times:
        if time > end:
            break
        step = steps[time]
        if "c" in step and step["c"] != clock:
            if step["c"] == 1 and clock == 0:
                events.append((time - 1, CHECK, outputs))
            clock = step["c"]
            events.append((time, CLOCK, clock))
        if "d" in step and step["d"] != inputs:
            inputs = step["d"]
            events.append((time + 1, INPUTS, inputs))
        if "o" in step:
            outputs = step["o"]
    events.append((end, CHECK, outputs))

    # the 1 ps shifts must keep the events of different time steps in their order
    for before, after in zip(events, events[1:]):
        if after[0] < before[0]:
            fail(f"events at {before[0]} and {after[0]} ps are too close to be replayed in order")

    checks = sum(kind == CHECK for _, kind, _ in events)
    with open(args.out, "w") as file:
        for time, kind, value in events:
            file.write(f"{kind} {time} {value:x}\n")
    print(f"STIMULUS {len(events)} events, {checks} checks, to {end} ps")


if __name__ == "__main__":
    main()
