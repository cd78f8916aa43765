"""Cycle-level estimate of the sustained fetch rate (python3 -m model.rate)."""

import argparse
import sys
import textwrap
from collections import deque
from dataclasses import dataclass
from pathlib import Path

from .cases import read_case
from .layout import (BOX_QUEUE_DEPTH, KIND_BOX, KIND_PARENT, LINK_CREDITS,
                     PARENT_QUEUE_DEPTH, SLICES, slice_of)

ROOT = Path(__file__).resolve().parent.parent
RAYS_SWEEP = (48, 64, 80, 96)
GOAL_PER_64 = 2.5
MARGIN = 1.10


@dataclass(frozen=True)
class Timing:
    """Cycle offsets of the pipeline, counted from the cycle of the event named first."""
    grant_to_read: int = 3         # issue, channel and request registers
    read_to_update: int = 4        # read data, return register, table update
    read_to_link: int = 3          # read data and link registers, then the port
    lane_buffer: int = 1           # the lane's input buffer
    box_test_cycles: int = 6
    hit_to_update: int = 2         # hit register and staged select
    request_credit: int = 2        # slice credit register and top register
    link_credit: int = 3           # lane pulse, top register, slice counter
    turnaround: int = 6            # completion out to the next dispatch in the table

    @property
    def parent_loop(self):
        return self.grant_to_read + self.read_to_update

    @property
    def box_loop(self):
        return (self.grant_to_read + self.read_to_link + self.lane_buffer
                + self.box_test_cycles + self.hit_to_update)


class Slot:
    __slots__ = ("ray", "dispatch", "position", "eligible", "age")

    def __init__(self):
        self.ray = None


def programs(case):
    """Per ray, per dispatch, the fetches as (slice, kind, culled)."""
    result = []
    for ray in case.results():
        result.append([[(slice_of(fetch.node), fetch.kind, fetch.culled) for fetch in step.fetches]
                       for step in ray.dispatches])
    return result


def simulate(rays_programs, rays, timing=Timing()):
    slots = [Slot() for _ in range(rays)]
    order = []
    fresh = deque(range(len(rays_programs)))
    arrivals = deque((0, None) for _ in range(rays))
    box_credit = [BOX_QUEUE_DEPTH] * SLICES
    parent_credit = [PARENT_QUEUE_DEPTH] * SLICES
    link_credit = [LINK_CREDITS] * SLICES
    box_queue = [deque() for _ in range(SLICES)]
    parent_queue = [deque() for _ in range(SLICES)]
    lane = [deque() for _ in range(SLICES)]
    events = {}
    done = []
    reads = [0] * SLICES
    window_reads = [0] * SLICES
    age = 0
    start = None
    end = None
    cycle = 0

    def later(when, action, *args):
        events.setdefault(when, []).append((action, args))

    def advance(slot, when):
        slot.position += 1
        if slot.position == len(rays_programs[slot.ray][slot.dispatch]):
            done.append((when, slot))
        else:
            slot.eligible = when

    def free_credit(kind, index):
        if kind == KIND_BOX:
            box_credit[index] += 1
        else:
            parent_credit[index] += 1

    def free_link(index):
        link_credit[index] += 1

    while True:
        for action, args in events.pop(cycle, ()):
            action(*args)

        # Slices: one SRAM read each, parent queue first
        for index in range(SLICES):
            queue = None
            if parent_queue[index] and parent_queue[index][0][0] <= cycle:
                queue = parent_queue[index]
            elif box_queue[index] and box_queue[index][0][0] <= cycle and link_credit[index]:
                queue = box_queue[index]
            if queue is None:
                continue
            _, slot, kind, culled = queue.popleft()
            reads[index] += 1
            if start is not None and end is None:
                window_reads[index] += 1
            later(cycle + timing.request_credit, free_credit, kind, index)
            if kind == KIND_BOX and not culled:
                link_credit[index] -= 1
                lane[index].append((cycle + timing.read_to_link + timing.lane_buffer, slot))
            else:
                later(cycle + timing.read_to_update, advance, slot, cycle + timing.read_to_update)

        # Lanes: one box test starts per cycle
        for index in range(SLICES):
            if lane[index] and lane[index][0][0] <= cycle:
                _, slot = lane[index].popleft()
                later(cycle + timing.link_credit, free_link, index)
                ready = cycle + timing.box_test_cycles + timing.hit_to_update
                later(ready, advance, slot, ready)

        # Pickers: oldest first, parent fetches ahead of box fetches
        best_parent = [None] * SLICES
        best_box = [None] * SLICES
        for slot in order:
            if slot.eligible is None or slot.eligible > cycle:
                continue
            index, kind, _ = rays_programs[slot.ray][slot.dispatch][slot.position]
            if kind == KIND_PARENT:
                if best_parent[index] is None:
                    best_parent[index] = slot
            elif best_box[index] is None:
                best_box[index] = slot
        for index in range(SLICES):
            if best_parent[index] is not None and parent_credit[index]:
                slot, queue = best_parent[index], parent_queue[index]
                parent_credit[index] -= 1
            elif best_box[index] is not None and box_credit[index]:
                slot, queue = best_box[index], box_queue[index]
                box_credit[index] -= 1
            else:
                continue
            _, kind, culled = rays_programs[slot.ray][slot.dispatch][slot.position]
            queue.append((cycle + timing.grant_to_read, slot, kind, culled))
            slot.eligible = None

        # Completions, one per cycle. The bench answers each with a dispatch, the
        # resume of a suspended ray or else a new ray.
        ready = [entry for entry in done if entry[0] <= cycle]
        if ready:
            entry = min(ready, key=lambda item: item[1].age)
            done.remove(entry)
            slot = entry[1]
            resume = None
            if slot.dispatch + 1 < len(rays_programs[slot.ray]):
                resume = (slot.ray, slot.dispatch + 1)
            arrivals.append((cycle + timing.turnaround, resume))
            order.remove(slot)
            slot.ray = None

        # Dispatch, one per cycle into a free tag
        if arrivals and arrivals[0][0] <= cycle:
            _, resume = arrivals.popleft()
            if resume is None and fresh:
                resume = (fresh.popleft(), 0)
            if resume is None:
                end = cycle if end is None else end
            else:
                free = next(slot for slot in slots if slot.ray is None)
                free.ray, free.dispatch = resume
                free.position, free.age = 0, age
                age += 1
                order.append(free)
                if rays_programs[free.ray][free.dispatch]:
                    free.eligible = cycle
                else:
                    free.eligible = None
                    done.append((cycle + 1, free))
                if start is None and age == rays:
                    start = cycle + 1

        if end is not None and not order and not any(resume for _, resume in arrivals):
            break
        cycle += 1

    window = end - start
    return {
        "rays": rays,
        "window": window,
        "rate": sum(window_reads) / window,
        "share": [count / sum(window_reads) for count in window_reads],
        "fetches": sum(reads),
        "cycles": cycle,
    }


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(),
             rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip()
              for row in rows]
    lines.append(rule)
    return lines


def spoken(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def report(workload, octant, timing):
    header = ["RAYS", "Fetches per cycle", "Slices 0 / 1 / 2 / 3 (%)", "Goal", "Goal + 10%",
              "Met", "Window (cycles)"]
    rows = []
    for result in workload:
        goal = GOAL_PER_64 * result["rays"] / 64
        rows.append([
            result["rays"], f"{result['rate']:.3f}",
            " / ".join(f"{100 * share:.1f}" for share in result["share"]),
            f"{goal:.3f}", f"{goal * MARGIN:.3f}",
            "yes" if result["rate"] >= goal * MARGIN else "no", result["window"],
        ])
    octant_rows = [[result["rays"], f"{result['rate']:.3f}",
                    " / ".join(f"{100 * share:.1f}" for share in result["share"]),
                    f"{100 * max(result['share']):.1f}"] for result in octant]
    met = [str(result["rays"]) for result in workload
           if result["rate"] >= GOAL_PER_64 * result["rays"] / 64 * MARGIN]
    lines = [
        ".. Generated by python3 -m model.rate from tests/cases. Do not edit.",
        "",
        "Reference model fetch rate",
        "==========================",
        "",
        *textwrap.wrap(
            "The reference model replays a case through a cycle-level model of the "
            "scheduler, slices and lanes. A parent fetch or a culled box fetch comes back "
            f"to its ray {timing.parent_loop} cycles after issue, and an unculled box fetch "
            f"after {timing.box_loop} cycles (a {timing.box_test_cycles}-cycle lane behind a "
            "one-cycle input buffer). Each slice takes one request per cycle, with 8 box and "
            "2 parent request credits and 12 link credits. When a completion is picked, the "
            "next dispatch takes the free tag and can issue "
            f"{timing.turnaround + 1} cycles later. A suspended ray is resumed the same way. "
            "The rate is counted from the cycle when the first RAYS dispatches are all "
            "accepted until the case runs out of rays. The model leaves out load traffic and "
            "the longer link credit loop of the far slices, which the 12 link credits cover.",
            width=88),
        "",
        "Workload case",
        "-------------",
        "",
        *table(rows, header),
        "",
        f"RAYS of {spoken(met)} meet the goal with 10% to spare." if met
        else "No RAYS value meets the goal with 10% to spare.",
        "",
        "Single-octant case",
        "------------------",
        "",
        *table(octant_rows, ["RAYS", "Fetches per cycle", "Slices 0 / 1 / 2 / 3 (%)",
                             "Largest share (%)"]),
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--out", type=Path, default=ROOT / "runs" / "model_rate.rst")
    args = parser.parse_args()
    timing = Timing()

    loaded = {}
    for name in ("workload", "octant"):
        case = read_case(args.cases / name)
        wrong = case.mismatches()
        if wrong:
            print(f"{name}: expect.hex disagrees with the model on rays {wrong[:8]}",
                  file=sys.stderr)
            return 1
        loaded[name] = programs(case)

    workload = [simulate(loaded["workload"], rays, timing) for rays in RAYS_SWEEP]
    octant = [simulate(loaded["octant"], 64, timing)]
    text = report(workload, octant, timing)
    args.out.write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
