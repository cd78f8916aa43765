"""Self-test of the reference model (python3 -m model.selftest)."""

import re
import sys
import traceback
from pathlib import Path

from . import layout
from .cases import read_case
from .generate import CASES, limit_case, tree7_case, tree7_rays
from .layout import (ARRIVE_CHILD as C, ARRIVE_PARENT as P, ARRIVE_SIBLING as S,
                     KIND_BOX, STATUS_FINISHED, STATUS_SUSPENDED, STATUS_TERMINATED,
                     Completion, Dispatch, Node, local_of, node_at, slice_of)
from .loadstream import LoadStream
from .rate import simulate
from .traverse import RayTable, is_near_child, near_child, run_ray

ROOT = Path(__file__).resolve().parent.parent
FIN, TERM, SUSP = STATUS_FINISHED, STATUS_TERMINATED, STATUS_SUSPENDED
FULL = "B1 B2 B4 B5 P2 B3 B6 B7 P3"

# Seven-node tree: fetch order over all dispatches and the final completion
# (status, node, arrival, total), worked by hand from the rule table.
TREE7 = {
    "root_miss": ("B1", (FIN, 1, C, 1)),
    "subtree": ("B2 B4 B5", (FIN, 2, C, 3)),
    "full_walk": (FULL, (FIN, 1, C, 9)),
    "culled_leaf": (FULL, (FIN, 1, C, 9)),
    "terminate_at_limit": ("B1 B2 B4", (TERM, 4, P, 3)),
    "start_root_child": ("", (FIN, 1, C, 5)),
    "root_at_limit": (FULL, (FIN, 1, C, 9)),
    "full_walk_back": ("B1 B3 B6 B7 P3 B2 B5 B4 P2", (FIN, 1, C, 9)),
    "axis_none_terminate": ("B1 B3 B6", (TERM, 6, P, 3)),
    "subtree_miss": ("B3", (FIN, 3, C, 1)),
    "partial_walk": ("B1 B2 B4 B5 P2 B3", (FIN, 1, C, 6)),
    "suspend_each": (FULL, (FIN, 1, C, 9)),
    "suspend_four": (FULL, (FIN, 1, C, 9)),
    "total_saturates": (FULL, (FIN, 1, C, 1023)),
    "limit_zero": (FULL, (FIN, 1, C, 9)),
    "terminate_interior": ("B1 B2 B4 B5 P2 B3", (TERM, 3, S, 6)),
    "parent_start": ("P6 B7 P3 B2 B5 B4 P2", (FIN, 1, C, 7)),
    "culled_root": ("B1", (FIN, 1, C, 1)),
    "culled_interior": ("B1 B2 B4 B5 P2 B3", (FIN, 1, C, 6)),
    "sibling_start": ("B3 B6 B7 P3", (FIN, 1, C, 4)),
}

# Completions of every dispatch of the suspending rays
SUSPENSIONS = {
    "suspend_each": [(SUSP, 2, P, 1), (SUSP, 4, P, 2), (SUSP, 5, S, 3), (SUSP, 2, C, 4),
                     (SUSP, 3, S, 5), (SUSP, 6, P, 6), (SUSP, 7, S, 7), (SUSP, 3, C, 8),
                     (FIN, 1, C, 9)],
    "suspend_four": [(SUSP, 2, C, 4), (SUSP, 3, C, 8), (FIN, 1, C, 9)],
}

CULLED = {"culled_leaf": {4}, "culled_interior": {5, 3}, "culled_root": {1}}


def walk_text(result):
    return " ".join(("B" if fetch.kind == KIND_BOX else "P") + str(fetch.node)
                    for step in result.dispatches for fetch in step.fetches)


def state(completion):
    return (completion.status, completion.node, completion.arrival, completion.total)


def tree7_results():
    case = tree7_case()
    names = [name for name, _ray, _terms in tree7_rays()]
    return case, dict(zip(names, case.results()))


def check_package_layout():
    text = (ROOT / "rtl" / "rtu_pkg.sv").read_text()
    found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    names = [name for name in found if name.endswith(("_LSB", "_BIT"))
             and name.startswith(("NODE_", "RAY_", "DONE_", "LINK_", "HIT_"))]
    assert len(names) > 25, "too few field positions found in rtu_pkg"
    for name in names:
        assert getattr(layout, name) == int(found[name]), f"{name} differs from rtu_pkg"
    for name in ("SLICES", "BOX_QUEUE_DEPTH", "PARENT_QUEUE_DEPTH", "LINK_CREDITS",
                 "DONE_QUEUE_DEPTH"):
        assert getattr(layout, name) == int(found[name]), f"{name} differs from rtu_pkg"


def check_words():
    node = Node(bounds=(0.5, -1.0, 2.0, 3.0, 4.0, layout.float32(1e30)), parent=2047,
                sibling=5, child=1024, leaf=0, axis=2, parent_axis=3, mask=0xA5,
                prim_base=0x3FFF, prim_count=15)
    assert Node.decode(node.encode()) == node
    assert node.encode() >> 252 == 15
    assert (node.encode() >> 192) & 0x7FF == 2047
    ray = Dispatch(tag=95, query=3, signs=5, root=2047, start=1, arrival=2, mask=0x81,
                   limit=1023, spent=512)
    assert Dispatch.decode(ray.encode()) == ray
    assert ray.encode() >> 54 == 512
    done = Completion(tag=1, status=2, node=2046, arrival=1, total=1023)
    assert Completion.decode(done.encode()) == done
    assert done.encode() >> 22 == 1023
    assert layout.hit_word(3, 127, 1, 0) == 3 | 127 << 7 | 1 << 14
    assert layout.link_word(0, 1, 2, 3) >> 256 == 1 | 2 << 7 | 3 << 14


def check_placement():
    assert [slice_of(node) for node in range(8)] == [0, 1, 2, 3, 1, 0, 3, 2]
    assert local_of(2047) == 511 and layout.bank_of(1023) == 0 and layout.bank_of(1024) == 1
    held = [[] for _ in range(4)]
    for node in range(2048):
        held[slice_of(node)].append(local_of(node))
        assert node_at(slice_of(node), local_of(node)) == node
    assert all(sorted(locals_) == list(range(512)) for locals_ in held)
    for first in range(0, 2048, 2):
        assert slice_of(first) != slice_of(first + 1), "siblings share a slice"
    assert {slice_of(node) for node in range(0, 16, 2)} == {0, 1, 2, 3}


def check_near_child():
    assert near_child(Node(child=10, axis=0), 0b001) == 11
    assert near_child(Node(child=10, axis=1), 0b101) == 10
    assert near_child(Node(child=10, axis=2), 0b100) == 11
    assert near_child(Node(child=10, axis=3), 0b111) == 10
    assert is_near_child(11, Node(parent_axis=2), 0b100)
    assert not is_near_child(10, Node(parent_axis=2), 0b100)
    assert is_near_child(10, Node(parent_axis=3), 0b111)
    assert not is_near_child(11, Node(parent_axis=3), 0b111)


def check_tree7_hits():
    case = tree7_case()
    names = [name for name, _ray, _terms in tree7_rays()]
    hit_sets = {name: {int(node) for node in row.nonzero()[0]}
                for name, row in zip(names, case.hits)}
    assert hit_sets["full_walk"] == set(range(1, 8))
    assert hit_sets["full_walk_back"] == set(range(1, 8))
    assert hit_sets["root_miss"] == set()
    assert hit_sets["partial_walk"] == {1, 2, 4}
    assert case.scene.nodes[3].axis == 3 and case.scene.nodes[6].parent_axis == 3
    for index, node in enumerate(case.scene.nodes):
        assert node.prim_base == index
        if index > 1:
            assert node.parent == index >> 1 and node.sibling == index ^ 1


def check_tree7_rules():
    _case, results = tree7_results()
    assert set(results) == set(TREE7)
    for name, (walk, final) in TREE7.items():
        result = results[name]
        assert walk_text(result) == walk, f"{name}: walk {walk_text(result)!r}, expected {walk!r}"
        assert state(result.completion) == final, f"{name}: completion {state(result.completion)}"
        assert result.completion.tag == list(TREE7).index(name)
    for name, steps in SUSPENSIONS.items():
        got = [state(step.completion) for step in results[name].dispatches]
        assert got == steps, f"{name}: dispatch completions {got}"
    for name in TREE7:
        if name not in SUSPENSIONS:
            assert len(results[name].dispatches) == 1, f"{name}: suspended"
    for name, nodes in CULLED.items():
        culled = {fetch.node for step in results[name].dispatches for fetch in step.fetches
                  if fetch.culled}
        assert culled == nodes, f"{name}: culled {culled}"
    used = {fetch.rule for result in results.values() for step in result.dispatches
            for fetch in step.fetches}
    assert used == set(range(2, 9)), f"rules used {sorted(used)}"


def check_serials():
    _case, results = tree7_results()
    serials = [fetch.serial for step in results["total_saturates"].dispatches
               for fetch in step.fetches]
    assert serials == [124, 125, 126, 127, 0, 1, 2, 3, 4]
    serials = [fetch.serial for step in results["suspend_each"].dispatches
               for fetch in step.fetches]
    assert serials == list(range(9))
    resumed = results["suspend_four"].dispatches[1].dispatch
    assert (resumed.start, resumed.arrival, resumed.spent) == (2, C, 4)


def check_long_walk():
    case = limit_case()
    rays = {index: run_ray(case.scene.nodes, ray.dispatch(), case.hits[index].__getitem__,
                           case.terms[index].__getitem__) for index, ray in enumerate(case.rays)}
    full = rays[0]
    assert (full.box_fetches, full.parent_fetches) == (2047, 1022)
    assert len(full.dispatches) == 12
    assert [len(step.fetches) for step in full.dispatches] == [256] * 11 + [253]
    assert full.completion.total == 1023 and full.completion.status == FIN
    # Limit 0 allows 1024 fetches, and the total saturates rather than wraps.
    assert [state(step.completion)[3] for step in rays[1].dispatches] == [1023, 1023, 1023]
    assert [len(step.fetches) for step in rays[1].dispatches] == [1024, 1024, 1021]
    # 3069 fetches at limit 1023: the last return to the root lands on the limit.
    assert [step.completion.status for step in rays[2].dispatches] == [SUSP, SUSP, FIN]
    exact = rays[4]
    assert len(exact.dispatches) == 1 and exact.completion.status == FIN
    assert exact.completion.total == case.rays[4].limit
    assert [step.completion.status for step in rays[5].dispatches] == [SUSP, FIN]


def check_dispatch_drops():
    table = RayTable(48)
    word = Dispatch(tag=5, root=1, start=1).encode()
    assert table.dispatch(word) is not None
    assert table.dispatch(word) is None
    assert table.dispatch(Dispatch(tag=48).encode()) is None
    assert table.dispatch(Dispatch(tag=6, arrival=3).encode()) is None
    assert table.dropped == 3
    table.complete(5)
    assert table.dispatch(word) is not None and table.dropped == 3


def check_load_stream():
    first = tree7_case().scene.words
    second = [word ^ (0xFF << 64) for word in first]
    stream = LoadStream()
    stream.load(first)
    assert [stream.memory.read(node) for node in range(8)] == first
    assert stream.status() == 8

    stream.restart(4)
    stream.load(second[4:])
    assert [stream.memory.read(node) for node in range(8)] == first[:4] + second[4:]

    stream.restart(2)
    stream.beat(second[2] & ((1 << 128) - 1))
    assert stream.status() == 2 | 1 << 11
    stream.restart(3)
    stream.beat(0)
    stream.beat(0)
    assert stream.memory.read(2) == first[2], "a held low beat was written after a restart"
    assert stream.memory.read(3) == 0

    stream.restart(2047)
    stream.load([7, 9])
    assert stream.memory.read(2047) == 7 and stream.memory.read(0) == 9


def check_rate_loops():
    program = [[[(0, 1, False), (1, 0, False), (2, 0, True)]], [[(3, 0, False)]]]
    result = simulate(program, 1)
    # 7 + 15 + 7 cycles, 7 to the next dispatch, then 15 and the final 6.
    assert result["cycles"] == 1 + 7 + 15 + 7 + 7 + 15 + 6, result["cycles"]
    assert result["fetches"] == 4


def check_case_files():
    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    assert total < 2 * 1024 * 1024, f"tests/cases holds {total} bytes"
    for name in ("tree7", "octant", "workload", "limit", "load"):
        case = read_case(CASES / name)
        assert not case.mismatches(), f"{name}: expect.hex disagrees with the model"
        assert all(node.prim_base == index for index, node in enumerate(case.nodes))
    second = read_case(CASES / "load", suffix="2")
    assert not second.mismatches(), "load: expect2.hex disagrees with the model"
    assert read_case(CASES / "octant").flags == 1


CHECKS = [check_package_layout, check_words, check_placement, check_near_child,
          check_tree7_hits, check_tree7_rules, check_serials, check_long_walk,
          check_dispatch_drops, check_load_stream, check_rate_loops, check_case_files]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except Exception as error:
            failed += 1
            where = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL  {check.__name__}: line {where.lineno}: {where.line}")
            print(f"      {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
